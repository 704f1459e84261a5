Run 11: sign-off of the ECO1 layout (release 1.1)
==================================================

This run was ``make eco1-signoff SIGNOFF_FLAGS=--record RUN=11`` on commit fd28385. The build
folder held run 09's release 1.0 build, and the tool layer's new stamps reran release 1.0 from
synthesis first. Its stages came out as in run 09 (final stage: setup +0.722 ns, hold +0.141 /
+0.065 ns). The ECO stage then ran on ``build/flow/final.odb``, followed by the final stage, the
GDS, the hand-off of release 1.1, the sign-off of ``signoff/attock_pic_eco1.toml`` with
``--record`` and every own check on the ECO layout. It took 56 minutes, with a CI run of the same
commit beside it for the first twelve, which slowed the DRC step to 44 minutes. The sign-off
ended in::

    PASS  frozen       6 of 6 items passed, 345 s
    PASS  drc          3 of 3 items passed, 2648 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 30 s
            note: 2 faults are planted only at a release
    SIGNOFF PASS attock_pic_eco1: 32 passed; not applicable: levels, record

Every check of release 1.0 ran on the ECO layout, against the patched RTL and the bench with
its twelve runs. ``record`` had nothing to compare, since the run wrote the ECO configuration's
rows into ``runs/signoff.csv``.

Frozen figures
--------------

=================  =======  =====================================================
figure             run 11   note
=================  =======  =====================================================
cells_added        1,064    goal at most 1,600; 871 spliced cells, 193 buffers
cells_removed      0        goal 0
cells_resized      0
cells_moved        0        goal 0
nets_rerouted      1,807    the touched nets and the neighbours the router moved
=================  =======  =====================================================

Ports, pins, pin order, outline, placement and clock tree show 0 changes against release 1.0's
``build/flow/final.def``. Equivalence proved all 3,984 registers' next states of the ECO netlist
equal to the resynthesized patched RTL, and the RTL check proved 13,056 of 13,478 compare points
against the patched RTL, the other 422 (the lanes' products, as in release 1.0) over 64 random
runs with no difference.

Clear path
----------

``make clear-path`` timed every path through the clear logic on the routed netlist, one corner
a session, with that corner's parasitics:

===============  ===========  ==========  ======================================================
corner           setup (ns)   hold (ns)   worst setup path
===============  ===========  ==========  ======================================================
slow             +0.658       +1.334      ``access_address[3]`` to ``u_estimate.clockgate$_123``
typical          +3.672       +0.791
fast             +5.351       +0.486
===============  ===========  ==========  ======================================================

The worst setup path ends at a clock gate of the estimator, through the own address decode, the
entry select, the DELAY step, the range compare, the clear and the enable term. The worst hold
path runs from ``access_write`` to a state register's D pin through a keep net and a data gate.

Release 1.0 against release 1.1
-------------------------------

====================================  ==========================  ==========================
figure                                release 1.0 (run 08)        release 1.1 (run 11)
====================================  ==========================  ==========================
setup, func, slow (ns)                +0.795                      +0.661
hold, func, slow / fast (ns)          +0.163 / +0.054             +0.163 / +0.055
setup and hold, shift, slow (ns)      +1.818 / +0.080             +1.817 / +0.082
clk latency, skew, port skew          1.398 ns, 0.159 ns, 92 ps   1.402 ns, 0.140 ns, 90 ps
cells placed                          33,951                      35,015
cell area (um2), utilization          553,866, 59.1%              564,008, 59.5%
workload power (mW)                   20.71                       20.73
static IR drop                        0.104%                      0.104%
idle power, share of load             4.2%                        4.2%
lines and branches covered            98.8%, 98.3%                98.8%, 98.3%
mutants caught                        28 of 30, 20 of 20          28 of 30, 20 of 20
model accuracy, slow / typ / fast     +70 / +47 / +31 ps          +70 / +47 / +31 ps
row west hold, models (ns)            +0.502 / +0.283 / +0.158    +0.501 / +0.282 / +0.158
====================================  ==========================  ==========================

The worst setup path is now the estimator's own update into ``state_q[4][20]``, which passes one
data gate more than in release 1.0 (``u_estimate.symbol_path[3]`` to ``state_q[4][20]/D``,
+0.661 ns). The fast-corner hold slack stays at the sum buffers' write data. The row's links
read at most 89 ps apart on models and netlists, as before.

Own checks
----------

Every own check passed on the ECO layout::

    CHECK lef PASS: 254 of 254 checks pass, 115 signal pins and 10 ring pairs
    CHECK lef-unchanged PASS: outline 2129.48 x 1064.74 um, 117 pins and the obstructions as in views/attock_pic.lef
    CHECK xcheck PASS 0 unknown values in 11942 clk and 2530 ring samples, 2 windows, 4096 beats (RTL)
    CHECK xcheck PASS 0 unknown values in 11942 clk and 2530 ring samples, 2 windows, 4096 beats (netlist build/eco1/flow/synth.v)
    CHECK latency PASS 4 cycles (limit 5), least 4, even 4, odd 4, 4096 samples in 2 windows
    CHECK gated-flops PASS 92.2% (limit 90%), 3671 of 3983 flops behind a clock gate
    SCAN SHIFT PASS: 8 chains
    161 of 161 checks pass
    CHECK idle-power PASS 4.2% (limit 15%), idle 0.887 mW, load 21.102 mW, macros excluded
    row: models and netlists agree within 100 ps, and the ring meets setup and hold, at every corner
    models: slow_1p08V_125C: PASS, every figure within 100 ps   (worst +70 ps)
    models: typ_1p20V_25C: PASS, every figure within 100 ps    (worst +47 ps)
    models: fast_1p32V_m40C: PASS, every figure within 100 ps  (worst +31 ps)
    Verdict: EQUIVALENT (exit 0)   the ECO netlist against the patched RTL

Not run here: the two release-only faults (idle power and model accuracy of release 1.1), which
the release run plants. Release 1.0's own sign-off was not rerun in this run; run 12 runs both.
