Run 19: release 2.0's sign-off with the via resistance, its worst paths and its power
=====================================================================================

This run built release 2.0's layout again from the stages that commit 4136ece changed (the ECO
and final stages now extract with the technology's via resistance, run 18) with ``make r2-gds``,
and ran the whole sign-off of ``signoff/attock_pic_137m.toml`` on it with the die-area goal in
the locked limits. The hand-off of the same layout was then built (``make r2-handoff``), and
``views/2.0`` was copied from it in commit 8a5dc92. The worst-path and power-group reports
(``make r2-worst-paths``, ``make r2-power-groups``) read this layout.

::

    SIGNOFF PASS attock_pic_137m: 30 passed; not applicable: frozen, rebuilt, levels, faults

The configuration had no committed views and no fault table of its own yet, so ``rebuilt`` and
``faults`` had nothing to judge. Run 20, the release run, judges both.

Timing
------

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

Every output meets its budget with at least +1.740 ns of setup and +0.176 ns of hold, and the
port registers are clocked within 104 ps of the mean (slow) and 92 ps (fast). The final stage
measured an insertion of 1.605 ns and a spread of 0.492 ns over every compute sink, macros
included, at the slow corner (0.687 and 0.217 ns at the fast one). On sign-off's slow-corner
parasitics the six macros lead their read registers by 0.409 (``u_capture.u_ram0``), 0.412
(``u_capture.u_ram1``), 0.427, 0.428, 0.418 and 0.418 ns (``u_sum[0]`` to ``u_sum[3]``), all
inside the window of 0.40 to 0.45 ns.

Setup is 9 ps under run 17's +0.071 ns: 7 ps went in run 18, whose rebuild from the scan stage
on built a new tree, and 2 ps here, where the ECO stage chose the macros' clock cells again. Both
losses are in the reads of ``u_sum[2]``, whose three worst read registers, ``stored[15]`` to
``stored[17]``, are clocked at 1.379 ns against about 1.394 ns for the rest of that macro's
registers. Hold gained (+0.090 ns against +0.086 ns).

The ten worst setup paths
-------------------------

At the slow corner on sign-off's parasitics, functional mode (``make r2-worst-paths``), all ten
are reads of the sum-buffer macros:

===  =============================================  ========================
#    endpoint                                       slack
===  =============================================  ========================
1-3  ``u_sum[2].stored[16]``, ``[17]``, ``[15]``    +0.062, +0.064, +0.066 ns
4-5  ``u_sum[2].stored[18]``, ``[19]``              +0.085, +0.086 ns
6-9  ``u_sum[0].stored[25]``, ``[24]``, ``[27]``,   +0.092 to +0.094 ns
     ``[26]``
10   ``u_sum[3].stored[22]``                        +0.096 ns
===  =============================================  ========================

Path 1 launches at the macro's clock pin at 1.168 ns and is captured at 1.379 ns. Its data path
takes 6.906 ns, and of the capture's 0.210 ns of clock skew and 0.065 ns of common-path
pessimism removal, the skew is the macro's lead seen from the read. Run 20's record gives the
ten with their clock arrivals as the release run reported them. The worst of each other class:

=================  ==============================================================  ========
class              worst path                                                      slack
=================  ==============================================================  ========
lane stage         ``u_lane[0].q_by_i``, 29 cells, 5.68 ns of data path            +0.396
ports              ``fl_data[30]`` to ``u_estimate.current_i``, 8 cells            +0.531
estimator          the state update                                                +0.799
register file      ``u_regs``                                                      +0.898
sum buffers        ``u_sum`` logic apart from the reads                            +1.339
pass control       ``u_pass``                                                      +1.404
seek               ``u_seek``                                                      +1.416
=================  ==============================================================  ========

What limits the worst, and what comes next. The read is bound by the macro's clock-to-output at
the slow corner and the setup of a scan flop, and the lead gives it the rest. Two aims at a
higher lead did not help (run 18), because the worst registers sit at the early end of the 32
registers under one macro. What would be tried next is useful skew on those registers' leaf net
alone (``insert_buffer -load_pins`` on ``stored[15..17]`` of ``u_sum[2]`` after the tree), which
keeps the macro's branch and its other registers as they are. It was not tried, since every
target is met.

Power by group
--------------

``make r2-power-groups`` splits the typical-corner power of the workload by group, for release
1.1 at 8.477 ns (run 14's layout) and release 2.0 at 7.266 ns (this layout), dynamic power in mW:

===================  ===========  ===========  ======  ==============
group                release 1.1  release 2.0  ratio   ratio a cycle
===================  ===========  ===========  ======  ==============
clock tree           5.795        8.791        1.517   1.300
registers            7.513        12.796       1.703   1.460
combinational        7.788        9.057        1.163   0.997
standard cells       21.095       30.643       1.453   1.245
macros               8.044        9.384        1.167   1.000
===================  ===========  ===========  ======  ==============

Leakage of the cells rises from 7.2 to 7.8 uW. The frequency alone gives 1.167. The rest comes
from the registers, 3,983 flops against 4,622, whose energy a cycle rises by 46%, and from the
clock tree, 763 clock gates against 896 and 1,777 clock buffers against 2,212. The plan's
24.6 mW is release 1.1's 21.10 mW scaled by the frequency alone. Macros and combinational logic
take the same energy a cycle.

Layout and the other checks
---------------------------

========================  ============================================================
figure                    run 19
========================  ============================================================
die                       2,173.16 x 1,086.58 um, 2,361,312 um2 (goal at most 2,364,000)
cell area                 615,363 um2, 36,960 placed cells
static IR drop            0.126% on ``VDD`` (1.51 mV), 0.105% on ``VSS``
port skew                 ``clk`` 0.114 ns at the slow corner
workload power            29.02 mW
DRC, LVS                  0 markers (2,509 s), clean (116,162 instances)
coverage                  98.84% of lines, 98.39% of branches
mutants                   28 of 30, 20 of 20
window cycles             2,063.7 a pass (6,191 for three passes)
========================  ============================================================

The hand-off of this layout gave models within +70 / +44 / +26 ps of the routed netlist (slow,
typical, fast) in both modes, the abstract check 254 of 254 items with the ten ring pairs, the
row at 7.266 ns with models and netlists within 94 ps, and the shift row within 31 ps. The
integration notes (Release 2.0, the 137.63 MHz grade) give those figures in full.

A trial of only ``rebuilt`` and ``faults`` on this hand-off, with the release 2.0 fault table,
passed 7 of 7 rebuilt views and caught 12 of 12 faults. The three release-only faults run only
under the release bars, in run 20.
