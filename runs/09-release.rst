Run 09: release run from an empty build folder
==============================================

This run emptied the build folder and ran ``make signoff SIGNOFF_FLAGS=--release RUN=09`` on the
release commit 105f57d: synthesis to GDS, the hand-off, the whole sign-off with the release bars
and every fault, the own checks, the row timing and the model check. It took 38 minutes. The
sign-off command ended in::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  drc          3 of 3 items passed, 972 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 365 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS attock_pic: 32 passed; not applicable: frozen, levels

The release bars ran every check, the idle-power and model-accuracy faults included, and held the
main figures to run 08's record (26 of 26 within their bounds). The layout came out the same as
run 08's: global routing started from 396 overflowing tracks on 335 gcell edges and reached zero
in two rounds, the engineering-change stage had nothing to repair, the final stage read setup
+0.722 ns and hold +0.141 / +0.065 ns, and sign-off's figures equal run 08's (setup +0.795 ns at
the slow corner, hold +0.054 ns at the fast corner, IR drop 0.104%, 20.71 mW). The rebuilt views
equal the committed ones in ``views/``.

Every own check passed::

    CHECK lef PASS: 254 of 254 checks pass, 115 signal pins and 10 ring pairs
    CHECK xcheck PASS 0 unknown values in 11942 clk and 2530 ring samples, 2 windows, 4096 beats (RTL)
    CHECK latency PASS 4 cycles (limit 5), least 4, even 4, odd 4, 4096 samples in 2 windows
    CHECK gated-flops PASS 92.2% (limit 90%), 3671 of 3983 flops behind a clock gate
    SCAN SHIFT PASS: 8 chains
    161 of 161 checks pass
    CHECK idle-power PASS 4.2% (limit 15%), idle 0.887 mW, load 21.099 mW, macros excluded
    row: models and netlists agree within 100 ps, and the ring meets setup and hold, at every corner
    models: slow_1p08V_125C: PASS, every figure within 100 ps   (worst +70 ps)
    models: typ_1p20V_25C: PASS, every figure within 100 ps    (worst +47 ps)
    models: fast_1p32V_m40C: PASS, every figure within 100 ps  (worst +31 ps)

The row's west entry, timed from the row's pins, held +0.502 / +0.283 / +0.158 ns at the slow,
typical and fast corners on the models (+0.516 / +0.296 / +0.171 ns on the netlists), and the
ring's worst setup through the row was +2.809 / +3.226 / +3.405 ns.

Not run or not covered, as in run 08: metal fill and the density rules, and a scan ATPG pattern
set. The mutant check's two survivors stand as in the testbench notes.
