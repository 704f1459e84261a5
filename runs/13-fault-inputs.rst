Run 13: the cause of run 12's failed fault, and a whole run with the fix
=========================================================================

In run 12 the sign-off of release 1.1 failed one item, the clean run of the scan-shift fault
``eco1_cut_scan_link``. That run is the unchanged ``make scan-shift`` in a copy of the project
and its build folder, and it exited with an error without printing a line of the simulation log.
The rule printed only the log's lines that matched a pattern, and the simulator reports in lines
that begin with ``FATAL`` or contain ``error:``, which the pattern did not take.

Cause
-----

The copy had no ``build/eco1/flow/scan_lengths.mem``. In release 1.1's build that file is a copy
of release 1.0's chain lengths, made only by the rule of the own scan-shift check, and in
``make signoff`` that check runs after the sign-off. The fault's command passes the file to make
with ``-o``, so make in the copy took it as present and did not make it, and the testbench found
no chain lengths. Run 12's build folder shows the order::

    faults/clean-c50a8b60.log.cmd    written 20:14 (all eleven clean runs started then)
    build/eco1/flow/scan_lengths.mem written 20:21:51, by the own scan-shift check after sign-off

Run 11 and the rerun of run 12 were made on build folders that already held the file from an
earlier own check, and so were the copies made by hand, which is why all of them passed.

The same failure was set up on purpose. In a copy of run 12's build folder without the file,
the fault's clean command failed as in run 12. With the new failure report it now gives the
simulator's exit status, 1, and the end of its log::

    build/eco1/tree/tests/scan/scan_shift_tb.sv:32: warning: $readmemh(build/eco1/flow/scan_lengths.mem): Unable to open the file for reading.
    FATAL: build/eco1/tree/tests/scan/scan_shift_tb.sv:36: chain 0 has no length in build/eco1/flow/scan_lengths.mem

Run through sign-off itself (``signoff run signoff/attock_pic_eco1.toml --only faults``) on the
same folder, the failure came back with the same clean-run log name as in run 12::

    ERROR faults       9 of 10 items passed, 33 s
            error eco1_cut_scan_link: the command fails without the fault: FATAL: build/eco1/tree/tests/scan/scan_shift_tb.sv:36: chain 0 has no length in build/eco1/flow/scan_lengths.mem; see .../faults/clean-c50a8b60.log

After the fix below had made the fault's inputs, the same command passed all ten faults.

The other suspects were read against run 12 and found clear:

* Absolute paths. Two rules resolve a real path, the layout picture (``realpath .`` inside
  ``build/flow``) and the equivalence check (it runs in the real folder of its inputs). Sign-off
  copies a build folder that is a link, so both resolve inside the copy, and neither is on the
  scan-shift path.
* A shared cache or temporary folder. A system-call trace of ``make scan-shift`` shows that the
  simulator opens for writing only its own log, and no cache or temporary file.
* Memory and disk. The kernel log since the machine's start, which covers run 12, has no
  out-of-memory or kill message, and the build folder's disk had over 100 GB free.

Fix
---

``make signoff`` now makes every built file that a fault takes as given, before sign-off runs.
``scripts/fault_inputs.py`` lists them from the configuration and its includes: each fault's
``needs`` and every ``-o FILE`` in its command. A configuration that cannot be read, a variable
that is not set or an ``-o`` without a file stops it, and a file that make cannot make fails the
target. Both scan-shift faults now also list the lengths file in ``needs``.

Every own check that runs a tool into a log now prints the tool's exit status and the last 30
lines of its log when it fails (the simulation and power checks print the end of theirs), so
no failure in a copy is silent again. No retry was added anywhere.

A whole run with the fix
------------------------

Run 13 is ``make signoff SIGNOFF_FLAGS=--release RUN=13`` on commit e48904c, in a separate
checkout whose build folder started empty. That commit holds the fix and the failure reports and
nothing else new, so the run shows the fix on its own before release 1.1.1's views were added.

It took 83 minutes. Both sign-offs passed, the scan-shift fault's clean run included, and so did
every own check of both releases::

    release 1.0   PASS  faults       9 of 9 items passed, 414 s
                  SIGNOFF PASS attock_pic: 32 passed; not applicable: frozen, levels
    release 1.1   PASS  faults       12 of 12 items passed, 464 s
                  SIGNOFF PASS attock_pic_eco1: 33 passed; not applicable: levels

    SCAN SHIFT PASS: 8 chains (both releases)
    CHECK idle-power PASS 4.2% (load 21.099 and 21.102 mW)
    models: PASS at every corner (both), row: agree within 100 ps at every corner (both)
    Verdict: EQUIVALENT (exit 0)   the ECO netlist against the patched RTL
    clear path: setup +0.658 / +3.672 / +5.351 ns, hold +1.334 / +0.791 / +0.486 ns
    CHECK layout-unchanged PASS: 6 of 6 layout views equal to the release

The last line holds the rebuilt release 1.1 hand-off to run 12's: the GDS (dates taken as zero),
abstract, routed netlist and the three SPEF files came out identical, so a build from an empty
folder repeats release 1.1's layout exactly. The twelfth fault is the new one of that check,
which adds a line to the abstract. The sign-off figures equal run 12's (release 1.1: setup
+0.661 ns, hold +0.055 ns at the fast corner, 35,015 cells, 20.73 mW, IR drop 0.104%).

=================================  ===========================  ===========================
item                               run 12                       run 13
=================================  ===========================  ===========================
release 1.0 sign-off               PASS, 32 passed              PASS, 32 passed
release 1.1 sign-off               FAIL, faults 10 of 11        PASS, 33 passed, faults 12
                                                                of 12
release 1.1 ``scan_lengths.mem``   made after sign-off          made before sign-off
failing tool's output              matched lines only           exit status and log tail
=================================  ===========================  ===========================

Run 13 did not hold release 1.1.1's views, which came in later commits. Its run is run 14.
