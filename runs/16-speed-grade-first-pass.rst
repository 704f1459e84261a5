Run 16: release 2.0's first full pass and sign-off
==================================================

This run took release 2.0's pipelined RTL through the whole flow at 7.266 ns and ran the whole
sign-off of ``signoff/attock_pic_137m.toml`` with every mode, then the own checks on the routed
layout (``make r2-signoff`` on commit 0654a95, from release 2.0's empty build folder). The RTL is
that of commit 0c412f3. The first start stopped in the clock-tree stage, because the builder
refuses a register clock pin that carries a latency and the constraints now give the macros their
planned lead before the tree. Commit 0654a95 takes that latency off before the tree is built, and
the second start ran through.

RTL changes and the stage budget
--------------------------------

The changes answer run 15's list. The estimator selects the arriving word's state on the accept
edge with a same-path bypass, the register file registers the clearing compare from the held
mailbox buses, the seek takes its three-bit step in two registered halves with two lanes
interleaved, the lanes register their four real products (``LANE_DEPTH`` 4), and the root gate
takes each busy flag through a register of its own. Before the tree, the constraints clock the
macros 0.42 ns early, as the tree is built to do, so that synthesis and placement no longer see
the read as a miss.

============================= ============================ ============================
figure                        run 15 (release 1.1's RTL)   run 16
============================= ============================ ============================
synthesized cells, registers  28,883, 3,983                30,358, 4,622
synthesized cell area         447,935 um2                  491,519 um2
clock gates                   762                          895
placed worst setup, slow      -0.215 ns (macro reads)      +0.205 ns (macro read, with the
                                                           planned lead)
register buses over budget    12 (460 endpoints)           13 (257 endpoints)
worst logic over budget       6.174 ns, ``u_seek``         5.808 ns, ``u_lane[*].q_by_i``
least slack of those buses    +0.095 ns                    +0.478 ns
============================= ============================ ============================

The seek and the clearing compare left the list. The estimator's update now times at 5.56 ns of
logic with +0.747 ns of slack, against 6.11 ns and +0.178 ns. The lanes' product stages and the
lane sum remain over 5.25 ns of logic by up to 0.56 ns, with at least +0.478 ns of slack: each
stage is built just fast enough for the period, because synthesis aims at the period and not at
the budget, and placement adds its wires. Trials of a tighter synthesis aim (90% of the period)
moved the worst logic by 0.1 ns only, so they were not kept. Every bus over the budget is listed
in ``build/r2/flow/reports/stage_budget.rpt``:

============================= ========= ===== ======== ========
endpoint bus                  endpoints cells logic ns slack ns
============================= ========= ===== ======== ========
``u_lane[*].q_by_q``          21        33    5.710    +0.478
``u_lane[*].q_by_i``          18        30    5.808    +0.545
``u_lane[*].i_by_q``          16        29    5.656    +0.590
``u_lane[*].i_by_i``          14        32    5.636    +0.627
``u_lane[*].product_q``       12        35    5.670    +0.645
``u_lane[*].shaped_i``        21        25    5.549    +0.686
``u_lane_sum.rounded_i``      3         30    5.344    +0.738
``u_estimate.state_q``        45        37    5.561    +0.747
``u_estimate.state_i``        70        34    5.550    +0.758
``u_lane[*].product_i``       8         26    5.399    +0.809
``u_lane_sum.rounded_q``      3         30    5.405    +0.821
``u_lane[*].shaped_q``        19        25    5.492    +0.830
``u_sum[*].total``            7         32    5.342    +0.997
============================= ========= ===== ======== ========

Layout
------

The outline from the synthesized area at 54% is 2,173.16 x 1,086.58 um (core 2,162.88 x
1,073.52 um, 284 rows of 4,506 sites). Scan has eight chains: seven compute chains of 617 or 618
flops and the ring chain of 298.

===================== ============= ============= ============= =============
stage                 setup, slow   hold, slow    hold, fast    clk insertion
                                                                / spread, slow
===================== ============= ============= ============= =============
clock tree            +0.067 ns     +0.190 ns     +0.100 ns     1.706 / 0.491
global route          +0.061 ns     +0.207 ns     +0.100 ns     1.594 / 0.473
engineering change    +0.066 ns     +0.269 ns     +0.094 ns     --
final, extracted      +0.056 ns     +0.247 ns     +0.112 ns     1.550 / 0.463
===================== ============= ============= ============= =============

Global routing ended with no overflow (tightest area 95% of what detailed routing can fill), and
detailed routing with no violation and no antenna net. The engineering-change stage found a fast
hold of -0.016 ns and one macro lead over 0.45 ns on its own extraction, chose the macro clock
cells again once and repaired hold to +0.094 ns. The final block has 36,936 cells of 614,499 um2
(59.3% with the macros) and 489 hold cells, and the macro clock slew is at most 0.076 ns.

Macro leads (DR-22), slow corner with propagated clocks: the mean lead of each macro's clock over
its 32 read registers, the least lead with OCV and CRPR, and the read's slack.

====================== ============== ============== ============== ==============
macro                  after the tree least, OCV     final, nominal read slack,
                                      and CRPR       extraction     final
====================== ============== ============== ============== ==============
``u_capture.u_ram0``   0.410 ns       0.287 ns       0.382 ns       +0.229 ns
``u_capture.u_ram1``   0.419 ns       0.284 ns       0.394 ns       +0.228 ns
``u_sum[0].u_ram``     0.419 ns       0.307 ns       0.401 ns       +0.073 ns
``u_sum[1].u_ram``     0.415 ns       0.297 ns       0.403 ns       +0.102 ns
``u_sum[2].u_ram``     0.418 ns       0.282 ns       0.413 ns       +0.056 ns
``u_sum[3].u_ram``     0.421 ns       0.316 ns       0.401 ns       +0.085 ns
====================== ============== ============== ============== ==============

Every lead was inside 0.40 to 0.45 ns after the tree, after global routing and after the
engineering-change stage, which measure it on estimated wires and, in the last, on wires extracted for the slow corner. The final stage extracts
nominal wires, and there the two chip-buffer macros read 0.382 and 0.394 ns. Their reads keep
+0.228 ns, the most of the six, but the final lead of these two is below the designed window.

Sign-off
--------

::

    PASS  lock, design, size, bench, placement, structure, grid, antenna, crossings,
          parasitics, electrical, slack, corners, equiv, macros, constrained, clocks,
          exceptions, sdc, coverage, gatesim, mutants, power, routing, ir, lvs, rtl, drc, goals
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for attock_pic_137m: run once with --record, and commit it
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF FAIL attock_pic_137m (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

By class, the one failing check is the run record: no sign-off of this configuration has been
recorded yet. Every check of function, timing, layout and power passed. Sign-off read setup
+0.071 ns and hold +0.086 ns, 28.95 mW, 2,361,312 um2 of die and 2,063.7 window cycles a pass.
The DRC ran with the kit's extra rules and took 43 minutes. The configuration lists no planted
fault and no committed view yet, so faults and rebuilt did not apply.

Own checks
----------

================================= =========================================================
check                             result
================================= =========================================================
clk insertion and skew, every     1.550 ns and 0.463 ns at the slow corner (final stage),
compute sink with the macros      against 2.7 and 0.6 ns
final-pass latency (RTL)          4 cycles in every sample (limit 5)
four-state (RTL)                  no unknown control output
four-state (synthesized netlist)  no unknown control output
four-state (stitched netlist)     FAIL: ``scan_out`` unknown in every sample
gated flops                       93.1%, 4,305 of 4,622 (synthesized and routed netlists)
scan shift (routed netlist)       8 chains flushed
floorplan                         every item passed on the new outline, 2:1 and 54.0%
abstract (``make r2-check-lef``)  254 of 254, 115 signal pins and 10 ring pairs, the size
                                  2,173.16 x 1,086.58 um
idle power                        3.8%, idle 1.175 mW against 30.560 mW of full load
                                  (standard cells, typical corner)
================================= =========================================================

The idle-power check first ran the workload at the bench's default period of 8.477 ns while its
analysis timed 7.266 ns, which gave 4.2% (1.101 of 26.287 mW). The tool layer now clocks that run
at the design's period, and the figures above come from the rerun on the same layout. Full load
is 24% over the plan's 24.6 mW, which scaled release 1.1's 21.10 mW by the clock alone: release
2.0 has 639 more flops, 133 more clock gates and 489 hold cells against 320.

The four-state check was run on the stitched netlist for the first time. Every control output
was known, but ``scan_out`` carried unknown values in 6 of its 8 bits, because those chains end
on flops that have no reset (the two chains that end on the estimator's state read 0). Releases
1.0 and 1.1 have chains of the same kind and ran this check only before scan. It stays in
``make r2-signoff`` as a listed miss.

Bench and cycle budgets
-----------------------

All 12 runs of release 1.1's locked bench passed at 7.266 ns on the RTL and, in sign-off's gate
simulation, on the routed netlist. The workload run took 6,191 cycles for three passes, 2,063.7 a
pass against 2,070, with 47 cycles of overhead against 66. The seek still finishes 33 cycles after
its start, and ``LANE_DEPTH`` 4 costs one cycle of fill. The final pass takes 4 cycles.
Coverage was 98.84% of lines and 98.39% of branches, and the mutants 28 of 30 and 20 of 20, the
same as release 1.1. The two survivors are release 1.x's: the root gate's enable held at 1 and
a chip-buffer macro's write held at 0.

Not checked
-----------

No timing models, parasitics or four-instance row were made at 7.266 ns, and the abstract was
written only for its check. The stage-budget figures come from placement estimates. The own
four-state and latency benches clocked the RTL at 8.477 ns in this run. Since commit 63554d2
they clock at 7.266 ns, and on the same RTL and netlists they gave the same verdicts: no unknown
value on the RTL or the synthesized netlist (12,193 clock samples), ``scan_out`` unknown on the
stitched netlist, and 4 cycles of final-pass latency.
