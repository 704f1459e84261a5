Run 12: release run of releases 1.0 and 1.1 from an empty build folder
=======================================================================

This run pointed the build folder at an empty folder and ran ``make signoff SIGNOFF_FLAGS=--release
RUN=12`` on the release commit 0d56460. It built release 1.0 from synthesis to GDS, its hand-off,
its whole sign-off with the release bars and its own checks, and then release 1.1: the patched
copy, the resynthesis, the ECO stage on release 1.0's routed database, the final stage, the GDS,
the hand-off, the sign-off of ``signoff/attock_pic_eco1.toml`` with the release bars and every
own check on the ECO layout. It took 79 minutes. Both hand-off manifests name run 12, commit
0d56460 and a clean tree.

Release 1.0
-----------

::

    PASS  drc          3 of 3 items passed, 770 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 461 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS attock_pic: 32 passed; not applicable: frozen, levels

The layout came out as in runs 08, 09 and 11 (setup +0.795 ns, hold +0.054 ns at the fast
corner, 33,951 cells, 20.71 mW, IR drop 0.104%), and every own check passed, idle power at 4.2%
with the VCD reader's fix of the tool layer.

Release 1.1
-----------

The ECO stage added the same 1,064 cells with the same figures as in run 11. The sign-off ran
every check, and all passed but one item of ``faults``::

    PASS  drc          3 of 3 items passed, 987 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR faults       10 of 11 items passed, 498 s
            error eco1_cut_scan_link: the command fails without the fault: grep -E '^chain|SCAN SHIFT|ERROR|Error' build/eco1/checks/scan/shift.log; ...
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL attock_pic_eco1 (not signed off): 32 passed; failed: faults; not applicable: levels

The clean run of the scan-shift fault, the unchanged scan-shift check in sign-off's copy of the
project, exited with an error and printed no line of the simulation's log, so the copy's log
does not say why. The same check passed in run 11's faults, in this run's own checks on the real
build (``SCAN SHIFT PASS: 8 chains``), in a copy made by hand with the same files, and in six such
copies at once. The other ten faults, the two release-only ones included, were caught. The
cause was not found. The check's rule prints only the simulation log's matching lines, so a
failure without them leaves nothing to read. That is listed as a weakness.

The release sign-off of release 1.1 was then run again by itself on this run's build, unchanged,
with ``signoff run signoff/attock_pic_eco1.toml --release --out build/signoff/eco1-rerun``
(30 minutes). Every check passed, the scan-shift fault's clean run included::

    PASS  frozen       6 of 6 items passed, 297 s
    PASS  drc          3 of 3 items passed, 971 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       11 of 11 items passed, 414 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS attock_pic_eco1: 33 passed; not applicable: levels

So the whole ``make signoff`` of run 12 ended with release 1.0 passed and release 1.1's sign-off
failed on that one fault's clean run, and the rerun on the same build passed with the release
bars. The frozen figures, goals and record equal run 11's (1,064 cells added, 0 removed, moved
or resized, 1,807 nets rerouted).

Every own check passed on both layouts::

    CHECK lef PASS: 254 of 254 checks pass (both releases)
    CHECK lef-unchanged PASS: outline 2129.48 x 1064.74 um, 117 pins and the obstructions as in views/attock_pic.lef
    CHECK xcheck, latency, gated-flops PASS (both releases; 92.2%, 4 cycles)
    SCAN SHIFT PASS: 8 chains (both releases)
    161 of 161 checks pass (both releases)
    CHECK idle-power PASS 4.2% (both releases; load 21.099 and 21.102 mW)
    row: models and netlists agree within 100 ps, and the ring meets setup and hold, at every corner (both)
    models: PASS at every corner (both; worst +70 / +47 / +31 ps)
    Verdict: EQUIVALENT (exit 0)   the ECO netlist against the patched RTL
    clear path: setup +0.658 / +3.672 / +5.351 ns, hold +1.334 / +0.791 / +0.486 ns
