========================
Attock-PIC release notes
========================

Release 2.2.2
=============

Release 2.2.2 mends the ring node's answer to a short read frame in the 137.63 MHz grade. The node
took a read frame as whole from the frame bit at the byte-7 position alone, and its answer then
wrote read data and STATUS into five positions whatever their frame bits. A frame that followed a
4- to 6-byte read frame closely (one to three idle cycles) was forwarded with its COMMAND or
ADDRESS byte overwritten, so the next node executed a write in place of a read or read another
register. The node now answers only when the frame bit is high from byte 3 to byte 7, and a short
read frame leaves as the interface's frame table says: HOP updated, the read started and counted,
the other bytes as they came.

It is a metal-only change of release 2.2.1, made as release 2.2.1 was made on release 2.2: the
same cells in the same places, every base layer and the Activ fill unchanged, three spare gates
of island ``spare_05`` (two NAND2 and a NOR2) wired by new metal on Metal2 to Metal4 and Via1 to
Via3, and the fill of Metal2 to Metal4 made again. It drops into release 2.2.1's place in the row
with the same die, pins and abstract geometry. The final stage and the change's last step now
stop when the slow-corner clock insertion, the spread over every compute sink or the clock slew at
the macro pins exceeds its target. The documents of this release also carry six corrections
(window cycles, start levels, the shortest compute reset, access spacing, ``RING_STATUS`` and
output stalls). The figures come from run 30 (``runs/30-ring-reply-record.rst``).

Changes from release 2.2.1
--------------------------

==================================  ===============================  ===============================
item                                release 2.2.1                    release 2.2.2
==================================  ===============================  ===============================
read frame of 4 to 6 bytes with 1   the answer runs into the next    the frame leaves as it came,
to 3 idle cycles after it           frame                            HOP updated
spare cells in use                  6 of island ``spare_08``         the same and 3 of ``spare_05``;
                                                                     free spares within 292.4 um
masks changed (against the release  Metal2, Via1, Via2, Metal3,      Metal2, Via1, Via2, Metal3,
before)                             Via3, Metal4                     Via3, Metal4
cells added, removed, moved         none                             none
nets routed again                   21                               8 (5 anew, 3 with a branch)
setup / hold func, slow             +0.067 / +0.170 ns               +0.067 / +0.170 ns
hold func and shift, fast           +0.048 / +0.048 ns               +0.048 / +0.048 ns
workload energy a cycle             162.88 pJ                        162.88 pJ
clk insertion, spread, macro slew   1.647, 0.534, 0.052 ns           1.647, 0.534, 0.052 ns, now
(final stage, slow)                                                  checked against 2.7, 0.6, 0.12
views                               ``views/2.2.1/``                 ``views/2.2.2/``
sign-off configuration              ``attock_pic_137m_eco2``         ``attock_pic_137m_eco3``, and
                                                                     ``attock_pic_137m_eco3_density``
==================================  ===============================  ===============================

Contents
--------

========================  ==========================================================================
item                      where
========================  ==========================================================================
RTL and unit bench        ``eco/ring-reply/1-rtl.patch`` and ``2-benches.patch``, shared with
                          release 1.1.2
documents                 ``eco/ring-reply/2.2.2/3-documents.patch``
ECO stage and flow        ``eco/ring-reply/2.2.2/4-flow.patch``: the change file
                          ``flow/eco2_change.txt``, the clock-target check in ``flow/measure.tcl``
                          and its calls, the plan's list of cells an earlier change used; ``make
                          r222-gds``, ``make r222-change-picture``
abstract and models       ``views/2.2.2/``, and the integration notes (Power of release 2.2.2)
sign-off configurations   ``signoff/attock_pic_137m_eco3.toml`` with release 2.2's locked limits,
                          ``signoff/r222_design.toml``, ``signoff/r222_handoff.toml`` and
                          ``signoff/r222_faults.toml``, and the density variant
                          ``signoff/attock_pic_137m_eco3_density.toml``
========================  ==========================================================================

Open items
----------

* The change's three gates sit 170 to 174 um from the ring node's registers, in the nearest island
  with two free NAND2 and a NOR2, so the change adds 509 um of Metal3 and 382 um of Metal4 on the
  40 ns ring clock.
* The cone comparison of the patched RTL synthesized against release 2.2.1's netlist finds the 43
  ring-node registers that read ``reply_start`` and 12 structural-only differences elsewhere
  (lanes' phase, capture position, one shaping bit, one pass register); sign-off's ``equiv`` of the
  routed netlist against the patched RTL passes.
* As for release 2.2.1: TM2.c is the density variant's pending row, the fill's coupling is bounded
  only, the long scan link of chain 0, the project's own equivalence check of a metal-only change's routed
  netlist, the 11 stage-budget buses, ATPG, the at-speed capture view, the two mutant survivors
  and ``scan_out`` outside sign-off's RTL equivalence.

Release 1.1.2
=============

Release 1.1.2 is the 117.96 MHz macro with the same mend of the ring node as release 2.2.2, on
release 1.1's sources. Release 1.0 has no spare cells, so it is laid out anew: release 1.0's flow
runs on a copy of release 1.1's sources with the ring patches (``make r112-NAME``). It keeps
release 1.0's die of 2,129.48 x 1,064.74 um and its pins, so its abstract has release 1.1's
geometry and it drops into release 1.1.1's place in the row. Its scan chains end on registers
with a reset, as release 2.0's do, so ``scan_out`` is known from reset on the routed netlist too,
and its final stage holds the clock tree to its targets (the plan's 0.25 ns clock slew at the
macro pins for this flow). Release 1.1's clearing writes are synthesized with the rest, so the
clear path is timed by sign-off's slack like any other path. The documents carry the same six
corrections as release 2.2.2's. The figures come from run 30.

Changes from release 1.1.1
--------------------------

==================================  ===============================  ===============================
item                                release 1.1.1                    release 1.1.2
==================================  ===============================  ===============================
read frame of 4 to 6 bytes with 1   the answer runs into the next    the frame leaves as it came,
to 3 idle cycles after it           frame                            HOP updated
layout                              ECO on release 1.0's             laid out anew, release 1.0's
                                                                     die and pins
cells after synthesis, placed       27,885 + 1,064 ECO cells,        28,790, 34,791
                                    35,015
setup func, slow / typ / fast       +0.661 ns (slow)                 +1.023 / +2.899 / +3.284 ns
hold func, slow / typ / fast        +0.163 / - / +0.055 ns           +0.194 / +0.117 / +0.045 ns
setup / hold shift, slow / fast     +1.817 / +0.082 ns               +2.054 / +0.051 ns
clk insertion, spread (final        -                                1.378, 0.466 ns (limits 2.7,
stage, slow)                                                         0.6)
workload power                      20.73 mW                         20.55 mW
idle power                          4.2%                             4.0% (0.826 of 20.847 mW)
flops behind clock gates            92.2%                            92.2%
static IR drop                      0.104%                           0.110% (1.32 mV)
models against the netlist          +70 / +47 / +31 ps               +71 / +47 / +31 ps
views                               ``views/1.1/`` and ``1.1.1/``    ``views/1.1.2/``
sign-off configuration              ``attock_pic_eco1``              ``attock_pic_r112``
==================================  ===============================  ===============================

Contents
--------

========================  ==========================================================================
item                      where
========================  ==========================================================================
RTL and unit bench        ``eco/ring-reply/1-rtl.patch`` and ``2-benches.patch``
documents                 ``eco/ring-reply/1.1.2/3-documents.patch``
flow                      ``eco/ring-reply/1.1.2/4-flow.patch``: the fixed die, the chain ends, the
                          clock-target check and the hand-off scripts' notes section and geometry
                          comparison of release 2.0's copy; ``make r112-gds``
abstract and models       ``views/1.1.2/``, and the integration notes (Power of release 1.1.2)
sign-off configuration    ``signoff/attock_pic_r112.toml`` with release 1.0's locked limits,
                          ``signoff/r112_handoff.toml`` and ``signoff/r112_faults.toml``
========================  ==========================================================================

Open items
----------

* The row's ring setup at the slow corner agrees between models and netlists within 90 ps against
  the 100 ps limit (release 1.1: within the limit too).
* Release 1.1's engineering change and its checks (``make eco1-gds``, ``eco1-signoff``) are no
  longer part of ``make ci`` or ``make signoff``; they last ran in the release run at commit
  7c0ad15 (run 29), where release 1.1.1 failed one fault that could not run.
* As for release 1.1.1: ATPG, the at-speed capture view and the mutants that only unit benches
  reach.

Release 2.2.1
=============

Release 2.2.1 takes each level of ``win_start`` as one start, so a chip that drives the strobe
from a register of a slower synchronous clock no longer reads three ``IGNORED_STARTS`` for every
window. A level takes a window once, on its first edge at which a window is stored and none is
processed, and a level that takes none counts once, on its first edge (interface, Sample input,
and its table of cases). It is the first change made as one is made after the base masks: a
metal-only change of release 2.2, with the same cells in the same places, every base layer and
the Activ fill unchanged, two spare flops and four spare gates of one island wired by new metal on
Metal2 to Metal4 and Via1 to Via3, and the fill of Metal1 to Metal4 made again. It drops into
release 2.2's place in the row with the same die, pins and abstract geometry.

It builds from its own copy of release 2.2's sources with the patches of ``eco/eco2-start-level``
(``make r221-tree``). Its layout is an ECO stage on release 2.2's routed database, in three layout
steps, which routes the change's nets in a scratch layout where every other wire is held (the
change's section of the integration notes, and run 28's record). Releases 1.0 to 2.2 and their
sources, views and layouts are unchanged. The figures come from run 28
(``runs/28-r221-record.rst``).

Changes from release 2.2
------------------------

==================================  ===============================  ===============================
item                                release 2.2                      release 2.2.1
==================================  ===============================  ===============================
``win_start``                       every high edge is a strobe      every level is one strobe
registers                           4,193 flops                      the same cells, two spare flops
                                                                     in use (``win_start_held``,
                                                                     ``start_taken``)
spare cells in use                  none                             6 of island ``spare_08``; free
                                                                     spares within 292.4 um
masks changed                       -                                Metal2, Via1, Via2, Metal3, Via3,
                                                                     Metal4
cells added, removed, moved         -                                none
setup / hold func, slow             +0.067 / +0.170 ns               +0.067 / +0.170 ns
hold func and shift, fast           +0.048 / +0.048 ns               +0.048 / +0.048 ns
setup shift, typ / fast             +3.266 / +3.441 ns               +2.260 / +2.778 ns
workload energy a cycle             162.77 pJ                        162.88 pJ
macro leads (sign-off's slow)       0.407 to 0.430 ns                0.407 to 0.430 ns
views                               ``views/2.2/``                   ``views/2.2.1/``
sign-off configuration              ``attock_pic_137m_base``         ``attock_pic_137m_eco2``, and
                                                                     ``attock_pic_137m_eco2_density``
==================================  ===============================  ===============================

Contents
--------

========================  ==========================================================================
item                      where
========================  ==========================================================================
plan and reviews          the design review (DR-35 to DR-38)
RTL, documents, benches   ``eco/eco2-start-level``: RTL, specification and interface, model and
                          its level tests, the ``levels`` run and the unit benches, on release
                          2.2's sources in ``build/r221/tree``
ECO stage                 ``flow/eco2_change.txt`` (the change file), ``flow/eco2_edit.tcl``,
                          ``flow/eco2_route.tcl``, ``flow/eco2.tcl`` and ``scripts/eco2_*.py`` in
                          the same patches; ``make r221-gds``, ``make r221-change-picture``
spare map and masks       the integration notes (Release 2.2.1); ``make r221-spare-map``,
                          ``make r221-mask-list``
abstract and models       ``views/2.2.1/``, and the integration notes (Power of release 2.2.1)
sign-off configurations   ``signoff/attock_pic_137m_eco2.toml`` with release 2.2's locked limits,
                          ``signoff/r221_design.toml``, ``signoff/r221_handoff.toml`` and
                          ``signoff/r221_faults.toml``, and the density variant
                          ``signoff/attock_pic_137m_eco2_density.toml``
========================  ==========================================================================

Open items
----------

* Sign-off's ``frozen`` check counts the new Via1 pads on the cells' Metal1 pins as Metal1 wire,
  so its held layers are Via4 and up. The mask list shows Metal1 unchanged in the GDS.
* The scan link of chain 0 runs 359 um to the island and back, since chain 0's nearest flop is
  that far. Shift setup fell by 1.0 ns at the typical corner, with +2.26 ns left at 25 MHz.
* The project's own equivalence check of the routed netlist did not decide within its
  budget, so sign-off's ``equiv`` of the routed netlist against the patched RTL synthesized is the
  only proof of it.
* Island ``spare_08`` has no flop, NOR2, AND2 or OR2 left, and the reach of the free OR2 cells is
  292.4 um against 300.
* The bench's ``edges`` run at 9.3 ns made way for the ``levels`` run, since sign-off takes
  twelve bench runs. The 7.266 ns ``edges`` run stays, with a wider race sweep.
* The fill stage now reads its shapes and spaces from the kit's rule file. Its fill-to-fill spaces
  there (1.0 um Activ, 0.6 um metal) are larger than the deck's 0.42 um, and the fill is the same.
* As for release 2.2: TM2.c is the density variant's pending row, the fill's coupling is bounded
  only, the fast hold margin is +0.048 ns, the 11 stage-budget buses, ATPG, the at-speed capture
  view, the two mutant survivors and ``scan_out`` outside sign-off's RTL equivalence.

Release 2.2
===========

Release 2.2 is the tape-out base of the 137.63 MHz grade: release 2.1 with 45 islands of spare
cells and metal fill, a drop-in replacement for release 2.1 with the same RTL, function, die,
pins and abstract geometry. The spares let a bug found after the base layers are made be fixed
in metal, and the fill brings every density rule of the kit on the layers the block owns over
its limit. The next release is meant to be a metal-only change on this base. Release 2.2 builds
from its own copy of release 2.1's sources with ``release2/tapeout-base.patch`` on top
(``make r22-tree``), and releases 1.0 to 2.1 keep their layouts and views, which their sign-off
targets now hold to the sums of their release runs.

The islands are inserted by a layout stage of their own between scan stitching and the clock
tree (DR-33), first on a 300 um grid and in each separate group of logic, then by cell count
(DR-34). The fill is added to the top cell of the final GDS by a stage after the final one. The
kit's density rules run in a variant of the configuration on the same GDS, whose one pending row
is TopMetal2's global rule (DR-32).

The layout figures come from run 26 (``runs/26-r22-record.rst``), whose sign-off failed only on
fill-to-fill spaces that the release commit mends. The release run, run 27
(``runs/27-release-2.2.rst``), signed off release 2.2 and the four earlier releases from an empty
build folder on the release commit.

Changes from release 2.1
------------------------

==================================  ===============================  ===============================
item                                release 2.1                      release 2.2
==================================  ===============================  ===============================
spare cells                         none                             45 islands, 675 cells and 270
                                                                     ties, within 269.5 um of every
                                                                     logic cell
fill                                none                             Activ, Metal1 to Metal5 and
                                                                     TopMetal1, in the GDS
density rules                       not run                          pass but TopMetal2's global
                                                                     rule (the chip's)
cells placed                        34,615                           35,334
flops, gated share                  4,103, 92.3%                     4,193, 90.3%
workload energy a cycle             161.62 pJ                        162.77 pJ
setup / hold func, slow             +0.053 / +0.275 ns               +0.067 / +0.170 ns
hold func and shift, fast           +0.088 / +0.117 ns               +0.048 / +0.048 ns
macro leads (sign-off's slow)       0.414 to 0.431 ns                0.407 to 0.430 ns
die and pins                        2,173.16 x 1,086.58 um           the same, held by the abstract
                                                                     check against ``views/2.0``
views                               ``views/2.1/``                   ``views/2.2/``
sign-off configuration              ``attock_pic_137m_lp``           ``attock_pic_137m_base``, and
                                                                     ``attock_pic_137m_base_density``
==================================  ===============================  ===============================

Contents
--------

========================  ==========================================================================
item                      where
========================  ==========================================================================
plan and reviews          the specification (Tape-out base), the design review (DR-32 to DR-34)
RTL, constraints, flow    ``release2/tapeout-base.patch`` on release 2.1's sources, applied by
                          ``make r22-tree`` to ``build/r22/tree``; the RTL is release 2.1's
spare map and fill        the integration notes (Spare cells, Fill and density, Metal-only changes
                          on release 2.2); ``make r22-spare-map``, ``make r22-density``
abstract and models       ``views/2.2/``: the abstract, the functional models with power and the
                          shift models at three corners
hand-off folder           ``make r22-handoff``: GDS with fill, routed netlist with spares, SPEF of
                          each corner, SDC of each mode, the views above and a manifest
power report              ``make r22-power-units``, by unit and group beside release 2.1's
sign-off configurations   ``signoff/attock_pic_137m_base.toml`` with the locked limits,
                          ``signoff/r22_handoff.toml`` and ``signoff/r22_faults.toml``, and the
                          density variant ``signoff/attock_pic_137m_base_density.toml``
========================  ==========================================================================

Open items
----------

* TopMetal2's global density (TM2.c) is the chip's to meet over the row. It is the density
  variant's pending row.
* The fill's coupling is not in sign-off's extraction, which reads the DEF. Its effect is bounded
  by an extraction with the fill held at ground (run 26's record).
* Hold at the fast corner fell from +0.088 to +0.048 ns in both modes, and the gated-flop share
  from 92.3% to 90.3%, which leaves room for six more islands.
* The same 11 register buses as release 2.1 stand over the stage budget's 5.25 ns line at
  placement (``tb/pending``), each meeting the period.
* The fill stage's metal-only mode (``layers=`` with ``keep=``) refused the release's own Activ
  fill where it abuts a cell outline. It was mended after the release commit (1d857c3), and it
  then gives the release's fill back on every layer. The release's fill itself is unchanged.
* The spare cells are all of the smallest drive, and a fix that needs a stronger cell must use a
  buffer or two spares in parallel.
* As for release 2.1: a scan ATPG pattern set, an at-speed capture view, the two mutant
  survivors that only unit benches reach, and sign-off's RTL equivalence leaving ``scan_out`` out.

Release 2.1
===========

Release 2.1 is the 137.63 MHz grade at release 1.1's energy per cycle, a drop-in replacement for
release 2.0. It keeps release 2.0's function, ports, register map, ring, die, pins, five lanes and
six macros, and it is judged by the same top-level testbench and cases. The workload costs
161.62 pJ a cycle (22.244 mW at 7.266 ns) against 210.83 pJ in release 2.0 and the goal of at
most 175.7 pJ. It builds from its own copy of release 2.0's sources with
``release2/power-recovery.patch`` on top (``make r21-tree``), and releases 1.0 to 2.0 keep their
layouts and views.

The lanes form the complex product in one stage, with one tree of partial products for each
component, so the 480 real-product flops are gone and ``LANE_DEPTH`` is 3 again. Shaped chips
are held in 12 bits and products in 22. An idle lane holds its registers, with each stage
enabled by the active bit of the sample entering it (DR-26). The clock tree places each bank
gate with its bank and lets it drive the bank directly, and a recovery stage after routing sizes
cells down where slack allows. The RTL froze at commit d0998e7.

The figures come from run 23 (``runs/23-r21-signoff.rst``), release 2.1's sign-off, from which
``views/2.1`` was written. The release run, run 24 (``runs/24-release-2.1.rst``, 71.9 minutes
from an empty build folder on commit 4b5d50b), signed off all four releases with the release bars
and every own check, and measured the same figures: its seven rebuilt views of release 2.1 equal
the committed ones.

Changes from release 2.0
------------------------

==================================  ===============================  ===============================
item                                release 2.0                      release 2.1
==================================  ===============================  ===============================
workload energy a cycle             210.83 pJ (29.016 mW)            161.62 pJ (22.244 mW)
clock tree, registers,              64.17, 68.47, 38.68 and          45.25, 41.69, 35.16 and
combinational, macros (pJ)          39.51                            39.52
lane pipeline (``LANE_DEPTH``)      4                                3
flops                               4,622                            4,103
clock gates, clock buffers and      896 and 2,231                    743 and 467
inverters
cells placed                        36,960                           34,615
window cycles a pass (12 paths)     2,063.7                          2,063.3
full load, typical corner           40.04 mW (30.65 in the cells)    31.80 mW (22.41 in the cells)
die and pins                        2,173.16 x 1,086.58 um           the same, held by the abstract
                                                                     check against ``views/2.0``
views                               ``views/2.0/``                   ``views/2.1/``
sign-off configuration              ``attock_pic_137m``              ``attock_pic_137m_lp``
==================================  ===============================  ===============================

Contents
--------

========================  ==========================================================================
item                      where
========================  ==========================================================================
plan and reviews          the specification (Energy per cycle), the design review (DR-26 to DR-31)
RTL, constraints, flow    ``release2/power-recovery.patch`` on release 2.0's sources, applied by
                          ``make r21-tree`` to ``build/r21/tree``
abstract and models       ``views/2.1/``: the abstract, the functional models with power and the
                          shift models at three corners
hand-off folder           ``make r21-handoff``: GDS, routed netlist, SPEF of each corner, SDC of
                          each mode, the views above and a manifest
power report              ``make r21-power-units``, by unit and group beside release 2.0's
sign-off configuration    ``signoff/attock_pic_137m_lp.toml`` with the locked limits,
                          ``signoff/r21_handoff.toml`` and ``signoff/r21_faults.toml``
========================  ==========================================================================

An instance of release 2.1 takes a release 2.0 instance's place in the row unchanged, and its
power is in the integration notes (Power of release 2.1).

Figures
-------

====================================  ==========================================================
figure                                run 23
====================================  ==========================================================
energy a cycle                        161.62 pJ (goal at most 175.7)
setup, func, slow / typ / fast        +0.053 / +1.215 / +1.778 ns (a read of ``u_sum[0]``)
hold, func, slow / typ / fast         +0.275 / +0.178 / +0.088 ns
setup, shift, slow / typ / fast       +0.997 / +3.275 / +3.457 ns
hold, shift, slow / typ / fast        +0.354 / +0.200 / +0.117 ns
clk insertion and spread, slow        1.552 ns and 0.525 ns over every compute sink, the macros
                                      included (fast: 0.660 and 0.230 ns)
between gated branches                0.203 ns (target at most 0.3)
macro clock leads, sign-off's slow    0.417 and 0.431 ns (capture macros), 0.414, 0.423, 0.414
parasitics                            and 0.417 ns (``u_sum[0]`` to ``[3]``)
clock slew at the macro pins          0.077 ns (target at most 0.12)
window cycles per pass                2,063.3 (limit 2,070)
final-pass latency                    4 cycles (limit 5)
idle power                            5.3% of the standard cells' full load (1.177 of 22.41 mW)
flops behind clock gates              92.3%
static IR drop                        0.089% on ``VDD`` (1.07 mV), 0.099% on ``VSS``
models against the netlist            +72 / +48 / +31 ps (slow, typ, fast), ``func`` and ``shift``
row at 7.266 ns                       models and netlists within 39 ps
row in shift at 25 MHz                within 18 ps
DRC, LVS                              0 markers, clean (116,112 instances)
====================================  ==========================================================

Known limitations
-----------------

* The product stage carries 5.35 ns of logic at placement with its synthesis margin, over the
  stage budget's 5.25 ns line (5.0 ns planned). The plan asked for release 2.0's cut wherever the
  one-stage product does not fit. It was kept because release 2.0's cut does not fit either
  (5.81 ns), because it meets the period with +0.94 ns at placement and because the cut would
  keep the 21 pJ of product registers. Eleven register buses are over the line, each meeting the
  period, and the row stays in ``tb/pending``.
* Setup at the slow corner is +0.053 ns, 9 ps under release 2.0's, and fast-corner hold +0.088 ns
  in func and +0.117 ns in shift, 2 and 6 ps under it. Where they went was not traced.
* The sizing recovery after routing saves about 0.04 mW of the flow's own estimate, because
  nearly every data cell already has the smallest size.
* The final stage's own macro-lead print reads the nominal extraction. ``make r21-macro-leads``
  is the check that counts, on sign-off's parasitics.
* The abstract check against ``views/2.0`` holds the geometry (size, every pin's layer and
  rectangles, the ten ring pairs and the obstructions) and leaves out the pins' antenna figures,
  which follow release 2.1's own routing.
* Everything listed for release 2.0 below stays open: metal fill and density, the kit's extra
  DRC rules in release runs, the scan ATPG pattern set, an at-speed capture view, the two mutants
  that only unit benches reach, and sign-off's RTL equivalence, which leaves ``scan_out`` out.

Release 2.0
===========

Release 2.0 is the 137.63 MHz speed grade of ``attock_pic`` (``clk`` at 7.266 ns, 112 times the
chip rate), with release 1.1's function, ports, register map and ring. It builds from its own
copy of release 1.1's sources with ``release2/speed-grade.patch`` on top (``make r2-tree``), and
releases 1.0, 1.1 and 1.1.1 keep their layouts and views byte for byte. The RTL froze at commit
0c412f3 after the first full pass, run 16: the estimator's update is retimed, the clearing
write's compare is registered a cycle ahead, the seek takes its exponent step in two registered
halves, ``LANE_DEPTH`` is 4 and the root gate's busy flags are registered beside it. The clock
tree clocks each macro 0.40 to 0.45 ns ahead of its read registers, inside the block.

The outline that 54% of the synthesized area gives is 2,173.16 x 1,086.58 um (2,361,312 um2),
and the locked limits hold it as a goal of at most 2,364,000 um2. Pins keep release 1.0's edges,
layers and order, with each east pin at its west partner's offset, so four instances still
abut in a row.

The figures come from the release run, run 20 (``runs/20-release-2.0.rst``), which rebuilt
release 2.0's layout and views from an empty build folder on commit a41bacd and signed all three
configurations off with the release bars. Its layout equals that of run 19, from which
``views/2.0`` was written: the seven rebuilt views equal the committed ones.

Changes from release 1.1
------------------------

==================================  ===============================  ===============================
item                                release 1.1                      release 2.0
==================================  ===============================  ===============================
``clk``                             117.96 MHz (8.477 ns)            137.63 MHz (7.266 ns)
die                                 2,129.48 x 1,064.74 um           2,173.16 x 1,086.58 um
registers                           3,983                            4,622
clock gates and buffers (power      763 and 1,777                    896 and 2,212
report's count)
cells placed                        35,015                           36,960
lane pipeline (``LANE_DEPTH``)      3                                4
window cycles a pass (12 paths)     2,063                            2,063.7 (6,191 for 3 passes)
macro clock lead                    0.32 to 0.40 ns, as built        0.40 to 0.45 ns, a target
                                                                     of the tree
scan chain ends                     where the placement order ends   on a register with a reset
standard-cell power, full load      21.10 mW                         30.65 mW
views                               ``views/1.1/`` and ``/1.1.1/``   ``views/2.0/``
sign-off configuration              ``attock_pic_eco1``              ``attock_pic_137m``
==================================  ===============================  ===============================

Contents
--------

========================  ==========================================================================
item                      where
========================  ==========================================================================
plan and reviews          the specification (137.63 MHz speed grade), the design review (DR-21 to
                          DR-25)
RTL, constraints, flow    ``release2/speed-grade.patch`` on release 1.1's patched sources, applied
                          by ``make r2-tree`` to ``build/r2/tree``
abstract (LEF)            ``views/2.0/attock_pic.lef``
functional models         ``views/2.0/attock_pic_CORNER.lib``, with leakage and full-load power
shift models              ``views/2.0/attock_pic_shift_CORNER.lib``, the test mode at 25 MHz
hand-off folder           ``make r2-handoff``: GDS, routed netlist, SPEF of each corner, SDC of each
                          mode, the views above and a manifest (kept out of the repository)
four-instance row         ``make r2-row-timing`` at 7.266 ns and ``make r2-row-timing-shift``
sign-off configuration    ``signoff/attock_pic_137m.toml`` with the locked limits, its hand-off
                          configuration ``signoff/r2_handoff.toml`` and the faults of its own
                          checks in ``signoff/r2_faults.toml``
========================  ==========================================================================

How to place, clock, time and power an instance of release 2.0 is in the integration notes
(Release 2.0, the 137.63 MHz grade, and Power at 137.63 MHz).

Figures
-------

====================================  ==========================================================
figure                                run 20
====================================  ==========================================================
setup, func, slow / typ / fast        +0.062 / +1.411 / +1.909 ns (a read of ``u_sum[2]``)
hold, func, slow / typ / fast         +0.235 / +0.156 / +0.090 ns
setup, shift, slow / typ / fast       +0.899 / +3.193 / +3.379 ns
hold, shift, slow / typ / fast        +0.316 / +0.204 / +0.123 ns
clk insertion and spread, slow        1.605 ns and 0.492 ns over every compute sink, the macros
                                      included (fast: 0.687 and 0.217 ns)
macro clock leads, sign-off's slow    0.409 and 0.412 ns (capture macros), 0.427, 0.428, 0.418
parasitics                            and 0.418 ns (``u_sum[0]`` to ``[3]``)
port registers from the mean          104 ps (slow), 92 ps (fast)
window cycles per pass                2,063.7 (limit 2,070)
final-pass latency                    4 cycles (limit 5)
die area                              2,361,312 um2 (goal at most 2,364,000)
idle power                            3.9% of the standard cells' full load (1.202 of 30.65 mW)
flops behind clock gates              93.1%
workload power                        29.02 mW
static IR drop                        0.126% on ``VDD`` (1.51 mV), 0.105% on ``VSS``
models against the netlist            +70 / +44 / +26 ps (slow, typ, fast), ``func`` and ``shift``
row at 7.266 ns                       models and netlists within 94 ps; west entry hold
                                      +0.717 / +0.403 / +0.216 ns on the models
row in shift at 25 MHz                within 31 ps; test controls' hold at least +0.415 /
                                      +0.270 / +0.157 ns
abstract                              254 of 254 items, ten ring pairs at equal offsets
DRC, LVS                              0 markers, clean
====================================  ==========================================================

Known limitations
-----------------

* Thirteen register buses (257 endpoints) take more than the stage budget's 5.25 ns of logic at
  placement, the worst 5.808 ns in ``u_lane[*].q_by_i``. Each meets the period, by at least
  +0.396 ns after routing, and the row stays in ``tb/pending`` with its figures, since the issue
  asked for no RTL change for it.
* Setup at the slow corner is +0.062 ns, 9 ps under run 17's +0.071 ns. The worst ten paths are
  all macro reads, limited by the spread of the read registers' clocks under one macro; useful
  skew on those registers' leaf was not tried (``runs/19-speed-grade-signoff.rst``).
* The final stage's own report of the macro leads reads the nominal extraction (0.389 to
  0.418 ns) and not sign-off's slow-corner parasitics. ``make r2-macro-leads`` is the check
  that counts, on sign-off's parasitics.
* On the row the models' west entry hold differs from the netlists' by 94 ps at the slow corner,
  within the 100 ps target but near it.
* Full load is 40.04 mW at the typical corner, 30.65 mW of it in the standard cells, against
  about 24.6 mW planned: the plan scaled release 1.1's power by the frequency alone, and the
  added registers and clock tree take the rest (``runs/19-speed-grade-signoff.rst``, Power by
  group). The models' internal power stands for full load whenever the clocks run.
* Release 2.0's hand-off SPEF carries the technology's via resistances, which the flow of
  releases 1.0 and 1.1 left at a tenth of their value, so the two releases' parasitics differ in
  their resistances.
* Run 20's DRC left out the kit's extra rules for a block of over 10,000 cells and the density
  rules, as sign-off's notes say. Its equivalence of the RTL with the routed netlist compared
  only the functional mode, left the eight ``scan_out`` outputs out and rests 563 of 15,386
  compare points on 20,000 random cycles rather than a proof.
* Metal fill and the density rules, the scan ATPG pattern set, an at-speed capture view and the
  two mutants that only unit benches reach stay open as for release 1.1.1. The shift views are
  made at 25 MHz.
* The locked limits give a cell ceiling of 62,000, twice the specification's estimate. It does
  not bind the design.

Release 1.1.1
=============

Release 1.1.1 keeps release 1.1's layout and adds what chip integration needs next: timing
views of the test mode, and the block's power in the functional models. The GDS, abstract,
routed netlist and SPEF are those of release 1.1, byte for byte (the GDS with its dates taken as
zero), and ``make check-layout-unchanged`` holds them to the sums of release 1.1's release run
in ``handoff/release_1.1.sha256``. The committed views of releases 1.0 and 1.1 are unchanged.
The new models are in ``views/1.1.1/``:

==================================  ==========================================================
file                                contents
==================================  ==========================================================
``attock_pic_CORNER.lib``           release 1.1's functional model with the leakage as
                                    ``cell_leakage_power`` and the full-load power as internal
                                    power on ``clk`` and ``ring_in_clk``
``attock_pic_shift_CORNER.lib``     timing model of the test mode at 25 MHz, with ``scan_en``
                                    and ``test_mode`` as timed inputs
==================================  ==========================================================

How to time shift and capture with them, and how each power figure was made, is in the
integration notes (Scan timing, and Power in the models).

The release run is run 14 (``make signoff SIGNOFF_FLAGS=--release RUN=14`` from an empty build
folder on the release commit a7e881f). It ended in ``SIGNOFF PASS attock_pic: 32 passed; not
applicable: frozen, levels`` for release 1.0 and ``SIGNOFF PASS attock_pic_eco1: 33 passed; not
applicable: levels`` for the layout of releases 1.1 and 1.1.1, with every own check of both
passing, the new shift-model, shift-row, power and layout checks included.

Release 1.1.1 also settles why release 1.1's sign-off failed one fault in run 12. The clean run
of the scan-shift fault ran in a copy of the build folder that had no
``build/eco1/flow/scan_lengths.mem``: only the own scan-shift check made that file, after the
sign-off, and the fault's command tells make not to make it. ``make signoff`` now makes every
built file that a fault takes as given before the sign-off starts, and every own check prints the
exit status and the end of the log of a tool that fails (run 13).

The testbench gains a case in the fingers run that settles every path's estimate one LSB under
its target. It catches a mutant that an extra draw (seed 2) had left alive in both releases,
bit 1 of the estimator's difference held at 1, and the case goes into release 1.0's bench and,
through the patch, into release 1.1's.

Figures
-------

The model and row figures come from the hand-off build of commit af62cf4
(``make eco1-model-views``), whose layout views equal release 1.1's, and run 14 repeated them.

====================================  ==========================================================
figure                                slow / typical / fast
====================================  ==========================================================
shift models against the netlist      +70 / +47 / +31 ps worst over 242 arcs, +3 / +2 / +1 ps
                                      on the scan ports and test controls
shift row, models against netlists    within 16 ps at every corner; worst setup +1.015 /
                                      +2.054 / +2.695 ns and hold +0.083 / +0.051 / +0.030 ns
                                      (``scan_en`` at the east instance's ring node)
leakage in the models                 42.23 / 8.90 / 20.63 uW
``clk`` internal power                197.5 / 242.8 / 303.6 pJ a cycle (23.30 / 28.64 /
                                      35.82 mW at 117.96 MHz)
``ring_in_clk`` internal power        15.86 / 19.82 / 24.08 pJ a cycle (0.396 / 0.496 /
                                      0.602 mW at 25 MHz)
functional models                     unchanged from release 1.1 but for the power statements
====================================  ==========================================================

Known limitations
-----------------

* The internal power stands for full load whenever the clocks run. An idle instance draws
  0.888 mW at the typical corner, while a model clocked at 117.96 MHz reads 28.64 mW, so a
  chip-level figure must weight the window share (integration notes, Power in the models). The
  power rests on wires estimated from the placement at every corner and leaves out glitches.
* In the row's shift timing the parts timed against the forwarded ring clock lose hold from west
  to east, because the timer gives no credit for the clock path that the instances share. Four
  instances pass (+0.030 ns at the fast corner at the east end), and a longer row timed the same
  way would not.
* The shift views are made at 25 MHz. No view covers an at-speed capture at 117.96 MHz, and
  release 1.0 has no shift views.
* The extra seed-2 draw leaves five other survivors in both releases (``capture_busy`` stuck at
  0, the root clock gate's test enable inverted, one ring mailbox data bit stuck at 0, and two
  in the pass control). The sign-off draws still catch 28 of 30 and 20 of 20.
* The release sign-off's DRC leaves out the kit's extra rules for a block of over 10,000 cells
  (a note of runs 09, 12, 13 and 14). They ran in run 11 on the same layout, byte for byte, and
  passed. The density rules are not checked in any run.
* The limitations of releases 1.1 and 1.0 below hold too, except the two that release 1.1.1
  closes: the missing shift-mode and power data in the models, and the state-bit survivor.

Release 1.1
===========

Release 1.1 adds clearing writes to ``attock_pic``. A ring write to ``PATHn`` that gives the slot
another pilot (a new PN_OFFSET) or another ray (a DELAY more than one chip away) now clears path
n's channel-estimate state on the edge that writes the shadow entry, so the lane no longer
regenerates the new ray with the old ray's amplitude and phase for a few hundred symbols. The
rule and its outcome against a symbol, a window start and a compute reset are in the
specification (Clearing writes) and the interface document (Requests that meet).

The change was made as a functional ECO on the routed database of release 1.0. The ports, pins,
outline, placed cells and clock tree of release 1.0 are unchanged, so a chip built around release
1.0's abstract takes release 1.1 without a change. The RTL, model and test changes are the patch
``eco/eco1-estimate-clear.patch``, which the build applies to a copy of the sources, and
``flow/eco1.tcl`` splices the change into release 1.0's routed database at its own nets.

The figures come from run 11 (commit fd28385, ``make eco1-signoff SIGNOFF_FLAGS=--record
RUN=11``), whose sign-off of the ECO configuration ended in ``SIGNOFF PASS attock_pic_eco1: 32 passed; not applicable: levels, record``, with every own
check passing on the ECO layout.

Run 12 rebuilt both releases from an empty build folder on the release commit 0d56460 with the
release bars. Release 1.1's sign-off there failed on the clean run of its scan-shift fault, which
left no simulation line to read, and passed when run again on the same build (``SIGNOFF PASS
attock_pic_eco1: 33 passed; not applicable: levels``). The cause of that one failure was not
found.

Changes from release 1.0
------------------------

==================================  ===============================  ===============================
item                                release 1.0                      release 1.1
==================================  ===============================  ===============================
write to ``PATHn``, new PN_OFFSET   state kept                       state cleared
or DELAY step over 8
cells (placed, fill left out)       33,951                           35,015 (1,064 added, 0 removed,
                                                                     0 moved, 0 resized)
registers, clock gates, ports       3,983, 762, unchanged            unchanged
abstract (LEF)                      ``views/attock_pic.lef``         the same, checked statement by
                                                                     statement
Liberty models                      ``views/``                       ``views/1.1/``
bench runs                          11                               12 (``test=eco1`` added, three
                                                                     cases regenerated)
==================================  ===============================  ===============================

Contents
--------

========================  ==========================================================================
item                      where
========================  ==========================================================================
change plan               the specification (Clearing writes), the design review (DR-17 to DR-20)
RTL, model and tests      ``eco/eco1-estimate-clear.patch`` on the release 1.0 sources, applied by
                          ``make eco1-tree`` to ``build/eco1/tree``
ECO script                ``flow/eco1.tcl``, on release 1.0's ``build/flow/final.odb``
abstract and models       ``views/1.1/``
sign-off configuration    ``signoff/attock_pic_eco1.toml``, with the same locked limits, the frozen
                          table against release 1.0's layout and the ECO's own faults
========================  ==========================================================================

Figures
-------

====================================  ==========================================================
figure                                run 11
====================================  ==========================================================
cells added, removed, moved, resized  1,064 (goal at most 1,600), 0, 0, 0; 1,807 nets rerouted
clear path, slow / typ / fast         setup +0.658 / +3.672 / +5.351 ns, hold +1.334 / +0.791 /
                                      +0.486 ns
setup slack, func, slow corner        +0.661 ns (the estimator's update through its data gate)
hold slack, func, slow / fast         +0.163 / +0.055 ns (fast: sum-buffer write data)
setup and hold, shift, slow / fast    +1.817 / +0.082 ns
clk latency, skew, port skew          1.402 ns, 0.140 ns, 90 ps
window cycles per pass                2,063 (limit 2,070)
final-pass latency                    4 cycles (limit 5)
idle power                            4.2% of the standard cells' power at full load (0.887 mW)
workload power                        20.73 mW
static IR drop                        0.104% (1.25 mV)
model accuracy (slow / typ / fast)    +70 / +47 / +31 ps against the routed netlist
row, ring west entry hold             +0.501 / +0.282 / +0.158 ns from the row's pins
abstract                              254 of 254 items against the layout, and equal to release
                                      1.0's
DRC, LVS                              0 markers, clean
====================================  ==========================================================

Known limitations
-----------------

* The change adds 1,064 cells against the plan's estimate of about 800. The address decode and
  entry select of the compare (218 cells) replace the read multiplexer, which came too late for
  the compare, the clear and the gate enables in one cycle (run 10), and repair gave the clear
  and select nets 193 buffers.
* The worst setup slack fell from +0.795 to +0.661 ns, because the estimator's update passes one
  data gate more. The clear path itself keeps +0.658 ns at the slow corner.
* The bench places the clearing write one edge before, on and one edge after the window copy by
  calibrating the write's execute edge from the ports. At the ports a same-path symbol on the
  clearing edge and one an edge earlier look alike, so those cases rest on the calibration and on
  exact checks of the neighbouring edges (testbench notes).
* The sign-off mutants leave the same two survivors as release 1.0. In extra draws outside
  sign-off, a low state bit held at 1 in the shared update survived the bench.
* The abstract is release 1.0's, checked statement by statement. The Liberty models are written
  again from the ECO layout into ``views/1.1/`` and differ from release 1.0's in many figures.
  Each is held to the routed netlist of its own release, but the two sets were not compared with
  each other.
* The limitations of release 1.0 below hold for release 1.1 too.

Release 1.0
===========

Release 1.0 is the first hand-off of ``attock_pic``, the pilot interference canceller hardened as
an arrayable macro in IHP SG13G2 at 117.96 MHz, for a row of four abutted instances. It holds five
regeneration lanes, six 512x32 SRAMs and 27,885 cells after synthesis (33,951 placed), on a die
of 2,129.48 x 1,064.74 um.

The release's figures come from run 08 (commit fe8ef8b, ``make signoff SIGNOFF_FLAGS=--record
RUN=08``), whose whole sign-off ended in ``SIGNOFF PASS attock_pic: 31 passed`` with every own
check passing. The RTL is that of commit 0a9f47d, frozen since the first full pass. Since run 08
the flow changed only in the engineering-change stage's repair margins, which apply only when a
violation is left after routing (none is), and the rest of the release commit is documents and
run records. ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder at the release
commit rebuilds the layout and runs the release bars, the two release-only faults included, and
holds its figures to run 08's record. That run is recorded in ``runs/`` as run 09.

Contents
--------

========================  ==========================================================================
item                      where
========================  ==========================================================================
RTL                       ``rtl/``, with the generated tables from the Python model in ``model/``
constraints               ``constraints/func.sdc`` and ``constraints/shift.sdc``
layout flow               ``flow/`` and ``Makefile``, synthesis to GDS with the ECO stage
abstract (LEF)            ``views/attock_pic.lef``
Liberty models            ``views/attock_pic_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``
hand-off folder           ``make handoff``: GDS, routed netlist, SPEF of each corner, SDC of each
                          mode, the views above and a manifest (kept out of the repository)
four-instance row         ``make row-timing``, timed on the models and on the netlists
sign-off configuration    ``signoff/``, with the locked limits and the planted faults
========================  ==========================================================================

The views in ``views/`` were generated by ``make handoff`` on run 08's layout and copied by
``make views``. Sign-off holds them to the ones that each run rebuilds, so they can't drift from
the layout.

Figures
-------

====================================  ==========================================================
figure                                run 08
====================================  ==========================================================
setup slack, func, slow corner        +0.795 ns (seek residue update, logic depth)
hold slack, func, slow / fast         +0.163 / +0.054 ns (fast: sum-buffer write data)
setup and hold, shift, slow / fast    +1.818 / +0.080 ns
clk insertion and skew, slow          1.462 ns and 0.439 ns over every sink
window cycles per pass                2,063 (limit 2,070)
final-pass latency                    4 cycles (limit 5)
idle power                            4.2% of the standard cells' power at full load (0.887 mW)
workload power                        20.71 mW, 4.77 mW of it in the macros
static IR drop                        0.104% (1.25 mV)
model accuracy (slow / typ / fast)    +70 / +47 / +31 ps against the routed netlist
row, ring west entry hold             +0.502 / +0.283 / +0.158 ns from the row's pins
DRC, LVS                              0 markers, clean
====================================  ==========================================================

Known limitations
-----------------

* Metal fill and the density rules. The block carries no metal fill and the DRC run leaves the
  density rules out, so fill and the density check belong to the chip, which fills the whole die.
* Scan test patterns. The eight chains are stitched, constrained in the shift mode and flushed in
  simulation, but no ATPG pattern set or fault coverage figure is delivered.
* Two mutants survive sign-off's mutant check: the root clock gate's enable held at 1 and a
  chip-buffer macro read in a cycle that writes it. Neither changes a port, and sign-off's bench
  may not reach inside the design. The unit benches of the clock control and the chip buffer
  fail on both (testbench notes, section on survivors).
* The macros' clocks lead their read registers by 0.32 to 0.40 ns, a little more than the plan's
  0.3 ns. Timing passes with it.
* The Metal5 straps cover only the macros. Over the cells the rails reach the TopMetal1 straps by
  via stacks of two cut columns.
* Slow and fast parasitics are the kit's nominal extraction with the capacitance scaled by 1.12
  and 0.88, as sign-off reads them, and the hand-off SPEF is made the same way.
* The models carry no power data and there is no shift-mode model. The row is timed in the
  functional mode only.
* On the row's links the models read setup up to 89 ps short of the netlists at the slow corner,
  within the 100 ps target but near it.
* The locked limits give a cell ceiling of 62,000, twice the specification's estimate of 31,000.
  It does not bind the design.
* The wake run of the testbench uses a 28 ns compute clock for a few accesses, to stand in for the
  longest acknowledge that the ring side allows.
