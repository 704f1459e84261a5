Run 06: whole sign-off from a clean build
=========================================

This run rebuilt the block from an empty build folder on commit 98155b3 (RTL of commit 0a9f47d,
with the path enables as packed vectors and the mailbox crossings listed) and ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis to GDS, the whole sign-off, the own checks,
the hand-off views and their timing checks. It took 48 minutes, 38 of them in DRC.

The sign-off command ended in ``SIGNOFF PASS attock_pic: 29 passed``, with frozen, rebuilt,
levels, faults and record not applicable (the last because this run wrote
``runs/signoff.csv``). The two checks that failed in run 05 now pass::

    PASS  rtl          7 of 7 items passed, 1343 s
    PASS  crossings    7 of 7 items passed, 111 s

The own checks::

    CHECK xcheck PASS 0 unknown values in 11942 clk and 2530 ring samples, 2 windows, 4096 beats (RTL)
    CHECK latency PASS 4 cycles (limit 5), least 4, even 4, odd 4, 4096 samples in 2 windows
    CHECK gated-flops PASS 92.2% (limit 90%), 3671 of 3983 flops behind a clock gate
    SCAN SHIFT PASS: 8 chains
    161 of 161 checks pass
    CHECK idle-power PASS 3.9% (limit 15%), idle 0.817 mW, load 21.023 mW, macros excluded (workload on build/flow/final.v)
    row: models and netlists agree within 100 ps at every corner
    models: slow_1p08V_125C: PASS, every figure within 100 ps   (worst +69 ps)
    models: typ_1p20V_25C: PASS, every figure within 100 ps    (worst +45 ps)
    models: fast_1p32V_m40C: PASS, every figure within 100 ps  (worst +29 ps)

Compared with run 05:

===============================  ===============  ===============
figure                           run 05           run 06
===============================  ===============  ===============
verdict                          FAIL (3 checks)  PASS
setup slack, func, slow          +1.184 ns        +1.064 ns
hold slack, func, fast           +0.062 ns        +0.030 ns
clock latency / skew (sign-off)  1.321 / 0.152    1.383 / 0.175
hold cells / on macro inputs     306 / 256        248 / 241
placed cells, cell area (um2)    33,833, 550,796  33,570, 549,266
static IR drop                   0.05%            0.024%
===============================  ===============  ===============

The layout moved a little with the RTL change, so the slack and the hold cells differ. The fast
hold slack of +30 ps is the thinnest figure of the run. Forty of the macros' 296 driven inputs
needed no hold cell.

Not run or not covered: metal fill and the density rules, a scan ATPG pattern set, and the
row's west entry against the baseband's own clock (the row is timed from the clock at its pins,
where the west hold reads -0.369 ns for both models and netlists at the slow corner; the block's
own constraints count that budget from the mean clock arrival and pass).
