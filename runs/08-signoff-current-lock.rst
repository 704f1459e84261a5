Run 08: whole sign-off under the current lock
=============================================

This run rebuilt the layout from the scan stage on commit fe8ef8b, where the scan port buffers are
dont_touch (commit dae6669), and ran ``make signoff SIGNOFF_FLAGS=--record RUN=08``: the hand-off,
the whole sign-off, the own checks, the row timing and the model check. It took 50 minutes, 42
of them in DRC. The sign-off command ended in::

    SIGNOFF PASS attock_pic: 31 passed; not applicable: frozen, levels, record

``runs/signoff.csv`` was rewritten by this run. The checks that are new since run 06 passed::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 110 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 53 s
            note: 2 faults are planted only at a release

The goals are the window cycles per pass (2,063.3 against 2,070), the lanes (5) and the die area
(2,267,343 um2 against 2,270,000). The two faults left to a release are the idle-power and the
model-accuracy faults. The own checks::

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

Flow
----

Global routing started from 396 overflowing tracks on 335 gcell edges and reached zero in two
rounds, so detailed routing started from zero overflow (run 06: 1,685 tracks on 1,173 edges,
eight rounds). The engineering-change stage measured setup +0.672 ns at the slow corner and hold
+0.170 / +0.046 ns (slow / fast) on the spread extraction, with no slew, capacitance or fanout
violation, and passed the routed database on unchanged. The same stage, tried on this routed
database with the compute clock cut to 7.6 ns, closed setup from -0.191 to +0.068 ns in its
repair rounds (commit eb7ed78), which shows that the repair side works.

==================================  ===============  ===============
figure                              run 06           run 08
==================================  ===============  ===============
setup slack, func, slow             +1.064 ns        +0.795 ns
hold slack, func, slow / fast       +0.191 / +0.030  +0.163 / +0.054
setup slack, shift, slow            +1.621 ns        +1.818 ns
clock latency / skew (sign-off)     1.383 / 0.175    1.398 / 0.159
port skew                           83 ps            92 ps
ring west entry hold, row, slow     -0.369 ns        +0.502 ns
hold cells / on macro inputs        248 / 241        320 / 276
placed cells, cell area (um2)       33,570, 549,266  33,951, 553,866
wire length                         1,676,670 um     1,628,740 um
static IR drop                      0.024%           0.104% (1.25 mV)
power (sign-off, workload)          20.65 mW         20.71 mW
==================================  ===============  ===============

The layout changed from the scan stage on, so the slack moved. Setup lost 0.27 ns at the slow
corner, still +0.795 ns. Of the 72 more hold cells, 35 sit on macro inputs, and the ring inputs'
new padding is among the rest. The IR drop rose with the narrower rail via stacks and is still far under the
2.5% limit.

Worst endpoints
---------------

Setup at the slow corner, func mode::

    +0.795  u_seek.residue_q[4]/D   from u_seek.residue_q[11]
    +0.815  u_seek.residue_q[6]/D   from u_seek.residue_q[11]
    +0.824  u_seek.residue_q[10]/D  from u_seek.residue_q[11]
    +0.827  u_seek.residue_q[5]/D   from u_seek.residue_q[11]
    +0.868  u_seek.residue_q[11]/D  from u_seek.residue_q[11]

All five are the seek's residue update, one cycle of its modular step. The path is logic depth:
20 gates (XOR, XNOR and AOI) take 7.05 ns from Q to D, mostly single-strength cells at fanouts of 3
to 8 with 0.3 to 0.44 ns slews. Launch and capture share a leaf of the tree, so skew takes
nothing, and the scan flop's setup (0.38 ns) and the 0.25 ns uncertainty take the rest.

Hold at the fast corner, func mode::

    +0.054  u_sum[2].u_ram.u_macro/B_DIN[20]  from u_sum[2].total[20]
    +0.055  u_sum[3].u_ram.u_macro/B_DIN[28]  from u_sum[3].total[28]
    +0.063  u_sum[3].u_ram.u_macro/B_DIN[29]  from u_sum[3].total[29]
    +0.068  u_sum[2].u_ram.u_macro/B_DIN[22]  from u_sum[2].total[22]
    +0.070  u_sum[3].u_ram.u_macro/B_DIN[16]  from u_sum[3].total[16]

These are the sum ports' write data into the two south sum-buffer macros. The requirement at
those pins is 0.90 ns after the edge at the ``clk`` pin, the macro clock's arrival plus the macro's
hold time, while the macro clocks run 0.32 to 0.40 ns ahead of the port registers. Hold repair padded these inputs to a 0.1 ns margin on the flow's
estimated wires, and extraction took about 0.05 ns of it back. The next group, the ring inputs
behind their new padding, reads +0.104 ns (``u_ring.capture_data[5]``).

The fast hold slack of +0.054 ns is still the thinnest figure of the run, though thicker than run
06's +0.030 ns. No other figure is closer to its limit: the shift mode's fast hold is +0.080 ns and
the port skew 92 ps against 300.

The engineering-change stage's margins changed while this run was in its sign-off (commit
eb7ed78), so the own checks' make calls ran the eco and final stages again. Both found the same
inputs' layout, the eco stage again had nothing to repair, and the final netlist, DEF and the
hand-off files came out identical to those that sign-off had read (same checksums).

Not run or not covered: metal fill and the density rules, and a scan ATPG pattern set. The
mutant check still leaves its two survivors (see the testbench notes), and the release-only faults
did not run here.
