Run 05: first pass from placement to GDS and the first whole sign-off
=====================================================================

The five-lane design was taken from placement through scan stitching, the clock tree, hold
repair, global and detailed routing to a final database and GDS, on commit 39ec432 with the
layout stages of commit 98155b3. The whole rebuild to GDS takes about 94 s, the whole sign-off
30 to 45 minutes, most of it DRC.

==========================  ================  ================  =========================================
stage                       setup slow/fast   hold slow/fast    other
==========================  ================  ================  =========================================
placement (ideal clocks)    +0.869 / --       --                57.8% utilization
clock tree, before repair   +0.702 / +2.702   -0.385 / -0.140
clock tree, after repair    +1.168 / +2.746   +0.117 / +0.100   insertion 1.481 ns, spread 0.416 ns
                                                                (slow), 248 hold cells
global route                +1.156 / +2.840   +0.155 / +0.100   46 more hold cells, no antenna net,
                                                                overflow on 3 gcell edges by 3 tracks of
                                                                the adjusted capacity, none of the real
detailed route              --                --                0 router violations, 0 antenna nets
final, extracted            +1.182 / +2.873   +0.140 / +0.067   insertion 1.396 ns, spread 0.442 ns
==========================  ================  ================  =========================================

The eight chains hold 526 or 527 flops on ``clk`` and 298 on the ring clock, the nine
falling-edge flops first, and need no lockup latch. ``scan_en`` has a tree of 864 cells, 13
levels deep, with a fanout of at most 8. Of the 306 hold cells, 256 sit in front of macro
inputs. The macros' clocks lead their read registers by 0.30 to 0.36 ns, a little more than the
0.3 ns that the plan allows for on four of the six macros; the tree builder chose this and it
was left. The final block has 33,833 cells with 550,796 um2 of cell area and 58.9%
utilization.

The first whole sign-off failed slack in the shift mode by 10.56 ns::

    rst_n -> u_clock.u_ring_reset.metastable   shift, slow: the 16 ns input budget against the
                                                8.477 ns bound of the crossing

The shift constraints now bound that path by the port budget plus one compute period, and it
has +5.2 ns. The same run failed gatesim because the test cases changed under it. The second
run passed 27 checks, among them slack in both modes at every corner, clocks, electrical,
routing, antenna, IR drop, DRC and LVS, and failed three:

=====================  ==============================================================  ===================
check                  what failed                                                     followed by
=====================  ==============================================================  ===================
rtl, registers         25 of 3,963 registers' next states differ from the RTL:         commit 0a9f47d
                       ``u_regs.shadow_enable[*]``, ``path_enable[*]``,
                       ``mbx_rdata[31]``
crossings, unlisted    101 crossings with no entry: the mailbox's request and          commit 98155b3
                       acknowledge, the compute reset read in the ring domain, and
                       the held buses
record                 no row for the block in ``runs/signoff.csv``                    run 06
=====================  ==============================================================  ===================

The register mismatch came from the synthesized netlist's names, not from its function: the
netlist was proved equal to the RTL, and in it the register ``path_enable[0]`` took
``shadow_enable[11]``. Synthesis names the bits of a one-bit unpacked array port in reverse
element order, so the RTL check, which pairs registers by name, paired the wrong ones. The two
arrays are now packed vectors.

Figures of the second run:

=============================================  ===========================
figure                                         value
=============================================  ===========================
setup, functional (slow / typical / fast)      +1.184 / +2.719 / +3.343 ns
setup, shift (slow)                            +1.630 ns
hold, functional (slow / fast)                 +0.153 / +0.062 ns
hold, shift (fast)                             +0.067 ns
clock latency / skew / port skew               1.321 / 0.152 / 0.082 ns
clock slew at registers (typical)              52.1 ps
DRC and router markers                         0 and 0, density not checked
static IR drop                                 0.05%
power on the workload                          20.6 mW
=============================================  ===========================

Not done in this run: metal fill and the density rules, which the sign-off run leaves out by
default.
