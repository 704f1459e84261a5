Run 20: release run of release 2.0 from an empty build folder
==============================================================

This run pointed the build folder at an empty folder and ran ``make signoff SIGNOFF_FLAGS=--release
RUN=20`` on commit a41bacd with a clean tree. It built release 1.0 from synthesis to GDS and its
hand-off, release 1.1's ECO layout and hand-off, and release 2.0's copy, layout, hand-off and
sign-off's slow-corner parasitics, and ran the three sign-offs with the release bars and every own
check of the three. It took 148.5 minutes (``real 148m32.857s``) and ended with exit status 0.

Verdicts
--------

::

    SIGNOFF PASS attock_pic: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS attock_pic_137m: 32 passed; not applicable: frozen, levels

Release 2.0's ``rebuilt`` held the seven committed views of ``views/2.0`` equal to the rebuilt
ones (the abstract, and 0 entries differing in each model), so this run's layout is run 19's.
Releases 1.0 and 1.1 rebuilt their committed views equal too (4 of 4 and 10 of 10). The faults
check caught 9 of 9 faults of release 1.0, 15 of 15 of release 1.1 and 15 of 15 of release 2.0,
each with its check's own message; release 2.0's three release-only faults (the bench-copy
check, the shift model made late, and the row's shift model made late) ran here for the first
time. The ``record`` check held release 2.0's figures to run 17's record: setup +0.062 against
+0.071 ns and hold +0.090 against +0.086 ns, both within its 2% of the period.

Sign-off's notes that limit what it shows, for release 2.0: the DRC ran 590 rules without the
kit's extra rules (a release of over 10,000 cells) and without the density rules; the macros are
black boxes in DRC and LVS; the equivalence of the RTL with the routed netlist compared only
with ``scan_en`` and ``test_mode`` at 0, left the eight ``scan_out`` outputs out, and rests 563
of 15,386 compare points on 20,000 random cycles instead of a proof; power comes from activity
without cell delays, so glitches are left out.

Release 2.0's figures
---------------------

=================  ================  ================
mode and corner    setup             hold
=================  ================  ================
func, slow         +0.062 ns         +0.235 ns
func, typical      +1.411 ns         +0.156 ns
func, fast         +1.909 ns         +0.090 ns
shift, slow        +0.899 ns         +0.316 ns
shift, typical     +3.193 ns         +0.204 ns
shift, fast        +3.379 ns         +0.123 ns
=================  ================  ================

The final stage measured ``clk``'s insertion at 1.605 ns and its spread over every compute sink,
the six macros included, at 0.492 ns at the slow corner (0.687 and 0.217 ns at the fast one),
with the port registers within 104 and 92 ps of the mean; sign-off's port skew is 0.114 ns. The
macro-lead check on sign-off's slow-corner parasitics read 0.409, 0.412, 0.427, 0.428, 0.418 and
0.418 ns for ``u_capture.u_ram0``, ``u_capture.u_ram1`` and ``u_sum[0]`` to ``u_sum[3]``. Die
2,173.16 x 1,086.58 um (2,361,312 um2, goal at most 2,364,000), 36,960 cells of 615,363 um2,
utilization 59.3%. Static IR drop 0.126% on ``VDD`` (1.51 mV) and 0.105% on ``VSS``; workload
power 29.02 mW; DRC 0 markers, LVS clean over 116,162 instances; 98.84% of lines and 98.39% of
branches covered; mutants 28 of 30 (the same two survivors) and 20 of 20; the bench's 12 runs
and their 24 gate-level runs pass at 7.266 ns; 6,191 window cycles for three passes (2,063.7 a
pass); final-pass latency 4 cycles.

The ten worst setup paths at the slow corner (``make r2-worst-paths`` on sign-off's parasitics),
with the clock arrivals at the macro's clock pin (launch) and the register (capture), in ns:

===  ==================================  =====  ======  =======  =====  ==============
#    endpoint                            slack  launch  capture  skew   clock to D
===  ==================================  =====  ======  =======  =====  ==============
1    ``u_sum[2].stored[16]``             0.062  1.168   1.379    0.210  6.906
2    ``u_sum[2].stored[17]``             0.064  1.168   1.379    0.210  6.905
3    ``u_sum[2].stored[15]``             0.066  1.168   1.379    0.210  6.903
4    ``u_sum[2].stored[18]``             0.085  1.168   1.394    0.226  6.904
5    ``u_sum[2].stored[19]``             0.086  1.168   1.394    0.226  6.903
6    ``u_sum[0].stored[25]``             0.092  1.179   1.421    0.241  6.907
7    ``u_sum[0].stored[24]``             0.093  1.179   1.421    0.241  6.906
8    ``u_sum[0].stored[27]``             0.093  1.179   1.421    0.241  6.906
9    ``u_sum[0].stored[26]``             0.094  1.179   1.421    0.241  6.906
10   ``u_sum[3].stored[22]``             0.096  1.145   1.393    0.247  6.908
===  ==================================  =====  ======  =======  =====  ==============

All ten are macro reads, and the macro's lead is their skew (CRPR 0.064 to 0.065 ns). The worst
of the other classes: lane stage +0.396 ns (``u_lane[0].q_by_i[23]``, 29 cells), ports +0.531 ns
(``fl_data[30]`` to ``u_estimate.current_i[17]``, 8 cells), estimator +0.799 ns (40 cells). What
limits the worst is the 15 ps by which ``stored[15]`` to ``[17]`` are clocked earlier than the
rest of ``u_sum[2]``'s read registers, and the next try would be useful skew on their leaf net
(``runs/19-speed-grade-signoff.rst``).

Own checks of release 2.0
-------------------------

::

    CHECK xcheck PASS 0 unknown values in 12193 clk and 2214 ring samples, 2 windows, 4096 beats (RTL)
    CHECK xcheck PASS ... (netlist build/flow/synth.v), and (netlist build/flow/final.v)
    CHECK latency PASS 4 cycles (limit 5), least 4, even 4, odd 4, 4096 samples in 2 windows
    CHECK gated-flops PASS 93.1% (limit 90%), 4305 of 4622 flops behind a clock gate
    SCAN SHIFT PASS: 8 chains
    161 of 161 checks pass                 (floorplan and scan)
    CHECK idle-power PASS 3.9% (limit 15%), idle 1.202 mW, load 30.651 mW, macros excluded
    CHECK lef PASS: 254 of 254 checks pass, 115 signal pins and 10 ring pairs
    row: models and netlists agree within 100 ps, and the ring meets setup and hold, at every corner
    models: slow / typ / fast PASS, worst +70 / +44 / +26 ps (ring_out_data[2]), func and shift
    row: models and netlists agree within 100 ps, and the scan ports meet setup and hold, at every corner
    CHECK model-power PASS: 3 of 3 models held to their reports, the timer and the notes, 0 differences

The row at 7.266 ns read the hold from west to east (models / netlists, ns) at the slow corner
0.717 / 0.622 at the west entry, 20.840 / 20.920, 20.710 / 20.799 and 20.589 / 20.678 on the
links, and 19.755 / 19.815 at the east exit; its largest difference is the west entry's 94 ps.
The shift row's largest difference is 31 ps. Both equal the figures of the integration notes.
The bench-copy check and the macro-lead check passed, and so did every own check of releases
1.0 and 1.1.
