Run 14: release run of releases 1.0, 1.1 and 1.1.1 from an empty build folder
==============================================================================

This run pointed the build folder at an empty folder and ran ``make signoff SIGNOFF_FLAGS=--release
RUN=14`` on the release commit a7e881f. It built release 1.0 from synthesis to GDS, its hand-off,
its whole sign-off with the release bars and its own checks. It then built release 1.1's layout
(the patched copy, the resynthesis, the ECO stage on release 1.0's routed database, the final
stage and the GDS), ran its idle-power check, wrote its hand-off with release 1.1.1's shift
models and models with power, made every built file that a fault names, and ran the sign-off of
``signoff/attock_pic_eco1.toml`` with the release bars and every own check on that layout. It
took 95 minutes. Both hand-off manifests name run 14, commit a7e881f and a clean tree.

Verdicts
--------

::

    release 1.0   PASS  rebuilt      4 of 4 items passed
                  PASS  faults       9 of 9 items passed, 415 s
                  PASS  record       26 of 26 items passed, 0 s
                  SIGNOFF PASS attock_pic: 32 passed; not applicable: frozen, levels

    release 1.1   PASS  rebuilt      10 of 10 items passed, 3 s
                  PASS  frozen       6 of 6 items passed, 279 s
                  PASS  drc          3 of 3 items passed, 932 s
                  PASS  goals        7 of 7 items passed, 0 s
                  PASS  faults       15 of 15 items passed, 515 s
                  PASS  record       26 of 26 items passed, 0 s
                  SIGNOFF PASS attock_pic_eco1: 33 passed; not applicable: levels

The ECO configuration's ``rebuilt`` now holds ten views: release 1.1's abstract and three models
in ``views/1.1`` and release 1.1.1's six models in ``views/1.1.1``, each equal to the one rebuilt
here. Its fifteen faults include the four new ones, all caught with the check's own message:
the layout check with a line added to the abstract, the shift model's clock-to-output of chains
0 to 6 made 20% late (a release-only fault) and the same damage in the shift row, and the slow
model's leakage set to 1 W. The scan-shift fault's clean run passed, as it did in run 13.

The sign-off figures of both layouts equal runs 12 and 13: release 1.0 setup +0.795 ns and hold
+0.054 ns, release 1.1 setup +0.661 ns and hold +0.055 ns (fast corner), 35,015 cells, 20.73 mW,
IR drop 0.104%, coverage 98.77% of lines and 98.30% of branches, mutants 28 of 30 and 20 of 20
with the same two survivors. The bench's fingers run now carries the case that settles every
estimate one LSB under its target, and passed on RTL and on both netlists (``gatesim``, 24 of 24
for release 1.1).

Own checks
----------

::

    release 1.0   CHECK xcheck, latency, gated-flops PASS (0 unknown values, 4 cycles, 92.2%)
                  SCAN SHIFT PASS: 8 chains
                  CHECK idle-power PASS 4.2% (limit 15%), idle 0.887 mW, load 21.099 mW
                  row: models and netlists agree within 100 ps, and the ring meets setup and hold, at every corner
                  models: PASS at every corner, worst +70 / +47 / +31 ps
    release 1.1   CHECK idle-power PASS 4.2% (limit 15%), idle 0.887 mW, load 21.102 mW (ahead of the hand-off)
                  CHECK lef PASS: 254 of 254 checks pass
                  CHECK xcheck, latency, gated-flops PASS (RTL, and the synthesized netlist for xcheck)
                  SCAN SHIFT PASS: 8 chains
                  row: models and netlists agree within 100 ps, and the ring meets setup and hold, at every corner
                  models: slow_1p08V_125C: 876 figures of 224 arcs, worst difference +70 ps
                  models: shift_slow_1p08V_125C: 940 figures of 242 arcs, worst difference +70 ps
                  models: shift_typ_1p20V_25C: 940 figures of 242 arcs, worst difference +47 ps
                  models: shift_fast_1p32V_m40C: 940 figures of 242 arcs, worst difference +31 ps
                  CHECK lef-unchanged PASS: outline 2129.48 x 1064.74 um, 117 pins and the obstructions as in views/attock_pic.lef
                  Verdict: EQUIVALENT (exit 0)   the ECO netlist against the patched RTL
                  clear path: setup +0.658 / +3.672 / +5.351 ns, hold +1.334 / +0.791 / +0.486 ns
                  CHECK layout-unchanged PASS: 6 of 6 layout views equal to the release
                  row: models and netlists agree within 100 ps, and the scan ports meet setup and hold, at every corner
                  CHECK model-power PASS: 3 of 3 models held to their reports, the timer and the notes, 0 differences

The shift row read the same figures as the hand-off build of commit af62cf4: within 16 ps of
the netlists at every corner, worst setup +1.015 / +2.054 / +2.695 ns and worst hold +0.083 /
+0.051 / +0.030 ns at the slow, typical and fast corners, both at ``scan_en`` of the east
instance's ring node. The models with power gave leakage of 42.23 / 8.90 / 20.63 uW and 197.5 /
242.8 / 303.6 pJ a cycle on ``clk``, as in the integration notes, which the power check compares.

The layout check compares the rebuilt hand-off with the sums of run 12's release 1.1 hand-off,
so release 1.1.1's GDS (dates taken as zero), abstract, routed netlist and SPEF are release
1.1's. The committed views of releases 1.0 and 1.1 were held to the rebuilt ones by ``rebuilt``
and passed.

Not run or not covered
----------------------

The extra mutant draw with seed 2 is not part of the sign-off and was not repeated in this run.
Its figures (mutant 8 caught in both releases, 27 of 30 and 18 of 20 with five other survivors)
come from the bench's own runs of the draw with the new case. Metal fill, ATPG and an at-speed
capture view remain outside the flow, as listed in the release notes.
