==============================
Attock-PIC integration notes
==============================

Attock-PIC is handed to chip integration as the hard macro ``attock_pic``. The baseband places
four of them west to east in one row, ``attock_row``, one per receive chain, and the register
ring runs through all four by abutment. These notes give what the chip team needs to place,
connect, power, clock and time that row. Ports, protocols, registers and what each reset does
at the ports are in the Attock-PIC interface document, and the function behind them in the
Attock-PIC specification.

Every figure below comes from run 08 unless it names another run. Run 08 is the layout of
commit fe8ef8b, the hand-off views built from it and its whole sign-off run
(``make signoff SIGNOFF_FLAGS=--record RUN=08``). Sign-off passed this layout. Each of its 31
checks that had something to judge passed, including DRC, LVS and the fault runs. The own
checks that follow the sign-off command passed as well: the four-state check, the latency and
clock-gating checks, the scan shift simulation, the floorplan check and idle power. The
hand-off checks (``make check-lef``, ``make check-models`` and ``make row-timing``) ran on the
same layout in that run and passed.

Release 1.1 changes none of what follows but the Liberty models. Its layout is release 1.0's
with 1,064 cells added and wired in (run 11, commit fd28385), and its abstract is release 1.0's,
checked statement by statement, so the row, the pins, the supplies and the clock tree below hold
as they are. Time the row with the models in ``views/1.1/``: the row check of run 11 read the ring
west entry's hold at +0.501 / +0.282 / +0.158 ns on those models, the links within 89 ps of the
netlists, and the ring's setup through the row at +2.796 / +3.220 / +3.401 ns.

Release 1.1.1 is release 1.1's layout, byte for byte, with two sets of models in
``views/1.1.1/``: release 1.1's functional models with the block's power added, and timing
models of the test mode. Use them in place of ``views/1.1/`` (see Power in the models and Scan
timing). Their figures come from the hand-off build of commit af62cf4, and the release run of
release 1.1.1 (run 14, commit a7e881f) repeated them and held the committed models to its own.

Release 2.0 is the 137.63 MHz grade of the same block, with its views in ``views/2.0/``. Its
outline, pins, clocks, timing, row and power differ in figures only, and the last two sections
(Release 2.0, the 137.63 MHz grade, and Power at 137.63 MHz) give them.

Release 2.2 is release 2.1 with spare cells and fill, the base for a later metal-only change. It
takes release 2.1's place in the row unchanged, and the sections Power of release 2.2, Spare
cells, Fill and density and Metal-only changes on release 2.2 give what differs. Release 2.2.1 is
the first such change, and its section (Release 2.2.1) closes these notes.

Outline and placement
=====================

The outline is 2,129.48 x 1,064.74 um, a block with its origin at the lower left corner. The
four instances share one y and abut on their west and east edges with no gap, so instance k
sits at x0 + 2,129.48 k and the row takes 8,517.92 x 1,064.74 um. Every instance is placed R0,
because a mirrored instance would put its ring input on the east edge and the ring would no
longer meet by abutment.

Pins
----

Signal pins are 0.2 um wide and reach 0.72 um into the block from its edge. The north and south
pins are on Metal2 at a pitch of 4.8 um, the west and east pins on Metal3 at a pitch of 4.2 um.
Buses run from bit 0 upwards, in the order of the table, and the table gives the pin centres.

=====  ====================================================  ======  ==========================
edge   pins, in order                                        layer   centres, um
=====  ====================================================  ======  ==========================
north  ``s_axis_tdata[0]`` to ``[15]``, ``s_axis_tvalid``,   Metal2  x = 730.56 to 816.96
       ``s_axis_tlast``, ``s_axis_tready``
north  ``m_axis_tdata[0]`` to ``[15]``, ``m_axis_tvalid``,   Metal2  x = 1,308.00 to 1,404.00
       ``m_axis_tlast``, ``m_axis_tready``, ``win_start``,
       ``win_done``
south  ``scan_in[0]`` to ``[7]``                             Metal2  x = 858.24 to 891.84
south  ``fl_data[0]`` to ``[31]``, ``fl_valid``,             Metal2  x = 896.64 to 1,055.04
       ``fl_ready``
south  ``clk``                                               Metal2  x = 1,064.64
south  ``rst_n``, ``ring_rst_n``, ``test_mode``,             Metal2  x = 1,074.24 to 1,088.64
       ``scan_en``
south  ``scan_out[0]`` to ``[7]``                            Metal2  x = 1,093.44 to 1,127.04
west   ``ring_in_data[0]`` to ``[7]``, ``ring_in_frame``,    Metal3  y = 514.08 to 551.88
       ``ring_in_clk``
east   ``ring_out_data[0]`` to ``[7]``, ``ring_out_frame``,  Metal3  y = 514.08 to 551.88
       ``ring_out_clk``
=====  ====================================================  ======  ==========================

The abstract carries the antenna data of every pin, gate area on the inputs and the driver's
diffusion on the outputs, so a chip-level antenna check sees both halves of an abutted ring
net. At the slow corner the views give 0.079 pF on ``ring_in_clk``, 0.008 to 0.012 pF on each
``ring_in_data`` pin, 0.003 pF on ``ring_in_frame`` and 0.023 pF on ``clk``.

Abutment
--------

Each east pin of the ring sits at exactly the offset of its west partner, on the same layer
and with the same width, so the ``ring_out_*`` pins of instance k touch the ``ring_in_*`` pins
of instance k+1 when the outlines abut, and the row needs no wire between the instances. The
row's netlist step reads the abstract and stops if any pair fails to meet.

=======================  ======================  ==============
west pin                 east pin                centre y, um
=======================  ======================  ==============
``ring_in_data[0]``      ``ring_out_data[0]``    514.08
``ring_in_data[k]``      ``ring_out_data[k]``    514.08 + 4.2 k
``ring_in_data[7]``      ``ring_out_data[7]``    543.48
``ring_in_frame``        ``ring_out_frame``      547.68
``ring_in_clk``          ``ring_out_clk``        551.88
=======================  ======================  ==============

Supply
======

``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps, 4 um wide, which run from
y = 7.34 um to y = 1,058.62 um (ten ``VSS`` straps near the middle reach 0.41 um further at one
or both ends). Each net repeats every 75 um, and the two nets alternate 37.5 um apart:

=====  =======  ==========================================
net    straps   left edge of strap n, um
=====  =======  ==========================================
VSS    29       22.03 + 75 n, up to 2,122.03
VDD    28       59.53 + 75 n, up to 2,084.53
=====  =======  ==========================================

The strap pitch is not kept across an abutment, where the last ``VSS`` strap of one instance
and the first of the next are 29.48 um apart. The chip's grid joins the straps from TopMetal2 with
TopVia2 wherever its own straps cross them, and TopMetal2 is left free over the whole block for
that grid and the chip's routing across the row. TopMetal1 is not free: the abstract obstructs
it everywhere between the straps, as it obstructs Metal1 to Metal5 everywhere but at the signal
pins.

Inside the block the Metal1 rails reach the straps through via stacks of two columns of cuts,
which keep Metal2 to Metal5 tracks open under each strap. Horizontal Metal5 straps over the six
SRAMs join their Metal4 supply pins to TopMetal1. The block's static IR drop is limited to 2.5%
of the supply per rail, measured from its TopMetal1 pins. Sign-off measured 0.10% on ``VDD``
(1.25 mV) and 0.09% on ``VSS`` (1.04 mV) in run 08. The chip's drop down to TopMetal1 comes on
top of this and needs its own share.

Clocks
======

Every arc of the views counts from the clock pins, so the views carry the insertion delay of
the block's own trees. The baseband's tree only has to bring ``clk`` to the four ``clk`` pins
with equal arrival. The block's tree is built for at most 2.7 ns of insertion and 0.6 ns of
skew at the slow corner. The table gives what the views hold for a rising edge with a sharp
slope at the pin, with the mean over the registers from the block's own timing.

=================  =========  =========  ========  ========  ===============  ====================
corner             ``clk``    ``clk``    spread    ``clk``   ``ring_in_clk``  ``ring_in_clk`` to
                   earliest   latest               mean      mean             ``ring_out_clk``
=================  =========  =========  ========  ========  ===============  ====================
slow_1p08V_125C    0.97 ns    1.40 ns    0.43 ns   1.33 ns   0.58 ns          0.86 ns
typ_1p20V_25C      0.61 ns    0.88 ns    0.26 ns   0.84 ns   0.37 ns          0.53 ns
fast_1p32V_m40C    0.41 ns    0.59 ns    0.18 ns   0.56 ns   0.26 ns          0.36 ns
=================  =========  =========  ========  ========  ===============  ====================

The layout's own measurement over every sink, with the 5% derate and the constraints'
sg13g2_buf_8 driving the pin, gives 1.462 ns of insertion and 0.439 ns of spread at the slow
corner and 0.583 ns and 0.173 ns at the fast corner, and sign-off's clock check passed. The
earliest sinks are the SRAM clock pins, which the tree runs 0.32 to 0.40 ns ahead of their read
registers. The port registers are clocked within 82 ps of the mean at the slow corner and 41 ps
at the fast corner, against the 300 ps that the port budgets allow.

The ring clock is forwarded, not balanced. ``ring_out_clk`` is a buffered copy of
``ring_in_clk``, and each instance adds its own delay (the last column, at the pin's own load).
Across the four instances ``ring_out_clk`` at the east end of the row trails ``ring_in_clk`` at
the west end by about 4.8 ns at the slow corner, 2.9 ns at the typical and 1.9 ns at the fast.
This costs no margin, because every ring port is timed against the clock at its own pin.

Time the views with propagated clocks. With an ideal clock the timer takes each view's own
insertion (its clock-tree-path arcs, about 1.3 ns for ``clk`` at the slow corner) off every
arc, as it does at a register's clock pin.

Port timing
===========

Port budgets
------------

The budgets are the interface document's. Those on ``clk`` count from the mean clock arrival
at the block's registers, so the tree's insertion is not charged to them. The ring ports count
from the ring clock at their own pin. Every minimum is 0 ns. Drivers are sg13g2_buf_4
(sg13g2_buf_8 on the clocks) and loads are 20 fF.

==========================================  ==================================  ===============
ports                                       clock and reference                 external delay
==========================================  ==================================  ===============
``s_axis_tdata``, ``s_axis_tvalid``,        ``clk``, mean arrival               3.8 ns in
``s_axis_tlast``, ``m_axis_tready``,
``win_start``
``m_axis_tdata``, ``m_axis_tvalid``,        ``clk``, mean arrival               3.4 ns out
``m_axis_tlast``, ``s_axis_tready``,
``win_done``
``fl_data``, ``fl_valid``                   ``clk``, mean arrival               4.2 ns in
``fl_ready``                                ``clk``, mean arrival               4.2 ns out
``scan_in[0]`` to ``[6]``, ``scan_out[0]``  ``clk``, mean arrival               3.39 ns (40%)
to ``[6]``
``scan_in[7]``, ``scan_out[7]``             ``ring_clk``, mean arrival          16 ns (40%)
``ring_in_data``, ``ring_in_frame``         ``ring_in_clk`` at the pin          16 ns in
``ring_out_data``, ``ring_out_frame``       ``ring_out_clk`` at the pin         16 ns out
``rst_n``, ``ring_rst_n``                   asynchronous                        see Resets
``test_mode``, ``scan_en``                  static, 0 in ``func``               none
==========================================  ==================================  ===============

In ``shift`` every port has 16 ns, 40% of the 25 MHz period, from the mean arrival of its
clock, and the ring outputs are timed against ``ring_out_clk``.

The chip times its side against the views, whose arcs count from the ``clk`` pin and hold the
insertion. For example, the mean arrival is 1.33 ns after the edge at the pin at the slow
corner, so an input that meets its 3.8 ns budget may arrive 5.1 ns after that edge, and an input
with the 0 ns minimum must not change until 1.33 ns after it (0.56 ns at the fast corner).

Ring timing at the pins
-----------------------

The ring is timed at the pins on both edges. The west inputs are budgeted against
``ring_in_clk`` at the pin, and the layout pads their hold inside the block, behind the input
buffers, so each instance meets the budget at its own pins. The east outputs are budgeted
against ``ring_out_clk`` at the pin. Neighbours therefore compose without knowing each other's
insertion. The views give the block's real window at a sharp edge with the pin's own load:

=================  =============  =============  ==========================================
corner             west setup,    west hold,     east outputs change after the falling
                   data / frame   data / frame   edge of ``ring_out_clk``
=================  =============  =============  ==========================================
slow_1p08V_125C    0.93 / 2.40    -0.61 / -0.67  0.57 to 1.08 ns
typ_1p20V_25C      0.56 / 1.48    -0.37 / -0.40  0.34 to 0.63 ns
fast_1p32V_m40C    0.35 / 0.96    -0.23 / -0.26  0.22 to 0.38 ns
=================  =============  =============  ==========================================

Setup and hold are in ns against the rising edge of ``ring_in_clk``, and a negative hold means
that the input may change that long before the edge. Ring data is captured on the rising edge
and launched on the falling one, so an instance's outputs change about half a period after the
rising edge at its east pins, far from both the setup and the hold of its neighbour. Note that
this is outside the 0 to 16 ns of the input budget, which is the block's own target. The block
takes it because its window is far wider than the budget, and the row's timing checks every
link directly (see The row).

The ring master drives the west pins of ``u_pic0``. A master that launches on the falling edge
of the clock it sends, as every instance does, has about half a period of margin on both sides.
A master that launches on the rising edge must not change its data before that edge reaches the
pins. With the 0 ns minimum the west inputs keep 0.502, 0.283 and 0.158 ns of hold slack at the
slow, typical and fast corners (see The row).

Resets
======

Each clock domain has its own asynchronous active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for the ring clock. Both act at once when asserted and are released through a
two-flop synchronizer in their own domain, so the release may come at any time, except that
``rst_n`` must stay low for at least three ring cycles (120 ns). Each instance synchronizes its
own release, and the four instances of the row can leave reset one cycle apart. The constraints
bound the path from each reset pin to its synchronizer by one compute period (8.477 ns) and
state no hold for it. The views give the recovery at the synchronizers as a setup arc and no
hold arc. In ``shift`` the synchronizers are bypassed and the resets act straight from the pins.

A reset of one domain alone leaves the other running:

* With ``rst_n`` low, ``s_axis_tready``, ``fl_ready``, ``m_axis_tvalid`` and ``win_done`` are
  low and a window being captured or processed is lost. The ring keeps forwarding. Ring reads
  of compute registers return 0xDEADDEAD with DROPPED, writes are answered with DROPPED, and
  ``RING_STATUS.COMPUTE_RESET`` reads 1.
* With ``ring_rst_n`` low, the instance neither parses nor forwards, and its ``ring_out_data``
  and ``ring_out_frame`` are low. ``ring_out_clk`` keeps running, because it is a buffered copy
  of ``ring_in_clk``. A frame passing through is cut short for every instance east of it, and
  those instances treat it as a short frame. Processing, capture, output and the finger link go
  on.

The Attock-PIC interface document (Resets) gives the outcome of an access in flight and of one
in the first cycle after each release.

Test
====

``test_mode`` and ``scan_en`` are both 0 in ``func``. In ``shift`` both are 1, both clocks run
at 25 MHz from the tester, every clock gate is transparent through its test enable, the resets
come straight from their pins, and the SRAM enables are held low so the macros keep their
contents. A test sets ``test_mode`` once and keeps it, while the tester lowers ``scan_en`` at the
test clock for each capture cycle, so ``scan_en`` is a timed input of the test mode (see Scan
timing).

The block has full scan in eight chains, stitched by placement. Chains 0 to 6 are on ``clk``,
chain 7 is on the ring clock with its nine falling-edge flops first, so it shifts one bit a
cycle without a lockup latch. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

=======  =================  ======
chain    clock              flops
=======  =================  ======
0        ``clk``            526
1        ``clk``            526
2        ``clk``            527
3        ``clk``            526
4        ``clk``            527
5        ``clk``            526
6        ``clk``            527
7        ``ring_in_clk``    298
all                         3,983
=======  =================  ======

In releases 1.0 and 1.1, chains 0 and 2 to 6 end on registers without a reset. Their
``scan_out`` pins are therefore unknown after reset in ``func`` until the chains are loaded or
the function writes those registers, and the chip must not compare them or let them reach a
decision before then. ``scan_out[1]`` and ``scan_out[7]`` end on reset registers and are known
from reset on. The four-state check ran on these releases only before scan, on the RTL and the
synthesized netlist, so it does not cover the stitched chains. Release 2.0 ends every chain on a
register with a reset (see Release 2.0, the 137.63 MHz grade).

In the row every instance keeps its own eight chains on its own scan ports, and the chip joins
or selects them. Chain 7 of instance k is clocked by the ring clock that instances 0 to k-1
forward, so the tester's ring clock reaches the east instances with the delays of the Clocks
section.

Power
=====

Power is taken on the testbench's workload (three 12-path windows back to back with finger
traffic) and on the idle stretch that follows it, at the typical corner. The full-load and
idle figures come from the idle-power check of run 08 on the final netlist, and the last row
from sign-off's own power check, which takes the extracted wires and the whole workload. Both
passed.

=======================================  ==============  ========  ========
figure                                   standard cells  SRAMs     total
=======================================  ==============  ========  ========
full load, during the workload           21.10 mW        8.05 mW   29.15 mW
idle, after the workload                 0.887 mW        0.002 mW  0.888 mW
workload, sign-off power check           15.94 mW        4.77 mW   20.71 mW
=======================================  ==============  ========  ========

The standard-cell idle power is 4.2% of full load, against the specification's limit of 15%,
because the root clock gate stops the whole gated tree while the block waits. The load and idle
figures take their wires from the placement. None of the figures includes glitch power,
because the activity comes from simulations without cell delays. The figures are for one
instance, and the row draws four times as much.

Power in the models
-------------------

Release 1.1.1's functional models are release 1.1's with power data, built into
``build/eco1/handoff/power`` (``make eco1-model-power``) and committed in ``views/1.1.1/``.
Each is the timing model of its corner, unchanged line for line,
with three statements added: the block's leakage as ``cell_leakage_power``, and its dynamic
power at full load as ``internal_power`` on ``clk`` and on ``ring_in_clk``. A chip-level power
analysis that clocks the row at 117.96 MHz and 25 MHz then counts each instance as it draws
during a window.

The leakage is that of every cell and SRAM of release 1.1's routed netlist
(``build/eco1/flow/final.v``, the same file as the hand-off's ``attock_pic.v``), with the
corner's cell and SRAM libraries and the cells in their states of the full-load window. The
models give it in pW.

=================  ==============  ========  ========
corner             standard cells  SRAMs     total
                   uW              uW        uW
=================  ==============  ========  ========
slow_1p08V_125C    31.99           10.24     42.23
typ_1p20V_25C      7.23            1.67      8.90
fast_1p32V_m40C    16.08           4.55      20.63
=================  ==============  ========  ========

The clock pins carry the dynamic power of the full-load window, internal and switching. The
ring domain goes on ``ring_in_clk``. It holds every cell clocked by ``ring_clk``, its clock tree,
and the input, hold and output buffers between its registers and the ring pins, 1,152 cells that
the analysis finds by tracing the netlist. Everything else goes on ``clk``, the six SRAMs
included. Liberty gives internal power as energy per transition, in the library's capacitance
unit times its voltage unit squared, so 1 pF x (1 V)^2 = 1 pJ in these models. We put the
energy of a whole cycle, E = P / f, on the rising edge and none on the falling edge.

=================  =========  =========  =========  ==========  ===============  ===============
corner             ``clk``    ``clk``    ``clk``    ``clk``     ``ring_in_clk``  ``ring_in_clk``
                   cells, mW  SRAMs, mW  total, mW  pJ a cycle  mW               pJ a cycle
=================  =========  =========  =========  ==========  ===============  ===============
slow_1p08V_125C    16.62      6.68       23.30      197.5       0.396            15.86
typ_1p20V_25C      20.60      8.04       28.64      242.8       0.496            19.82
fast_1p32V_m40C    25.46      10.35      35.82      303.6       0.602            24.08
=================  =========  =========  =========  ==========  ===============  ===============

For example, 242.8 pJ on each rising edge of ``clk`` at 117.96 MHz is 28.64 mW at the typical
corner. With the ring's 0.496 mW and the 8.90 uW of leakage that makes 29.15 mW, release 1.1's
full load in the hand-off build of commit af62cf4, which equals the first row of the table
above. Its 21.10 mW of standard cells is 20.60 mW on ``clk``, 0.50 mW on the ring clock and 7 uW
of leakage.

The typical figures are those of release 1.1's idle-power check in the same build (full-load
window, final netlist, wires estimated from the placement). For the slow and fast corners we ran
the same analysis again with the same activity file and that corner's libraries, the kit's -55 C
SRAM library at the fast corner, rather than scaling the typical figure. A corner takes about a
minute and a half, and its figure then follows the library's own voltage, pin capacitances and
internal energies. The wires stay at the placement's estimate at every corner and are not spread
by 1.12 and 0.88 as in the hand-off's SPEF files. Repeated at the typical corner, the same
analysis gives the idle-power check's figures to every printed digit.

Note that the internal power stands for full load whenever the clocks run. An idle instance
draws 0.888 mW at the typical corner, because the root gate stops its tree, but a model clocked
at 117.96 MHz still reads 28.64 mW. A chip-level figure for a handset that is mostly idle must
weight the ``clk`` figure by the share of time spent in windows, and take the idle row for the
rest.

``make eco1-check-model-power`` reads each model back. Its leakage and each clock pin's energy
times its frequency must equal the analysis reports to 1 part in 100,000, the two tables above
must give the same figures to their printed digits, and the rest of the model must be the
timing model line for line. The repeated typical analysis must also match the idle-power
check. Each model is then read into the timer (OpenSTA) with one instance clocked at 8.477 ns
and 40 ns, and ``report_power`` must give back the leakage and the power of each clock within
1%. It did so at every corner within 0.001%, which confirms the energy unit and the edge
convention. On a copy of the slow model with its leakage raised by 10% the check failed::

    error: slow_1p08V_125C: the model's leakage is 4.64524e-05 W, the reports give 4.22294e-05 W
    error: slow_1p08V_125C: the timer reads 4.64524e-05 W of leakage from the model, the reports give 4.22294e-05 W
    CHECK model-power FAIL: 3 of 3 models held to their reports, the timer and the notes, 2 differences

Hand-off views
==============

``make handoff`` writes every view into ``build/handoff``. All of them are taken from one copy
of the routed database, and the GDS is accepted only if the flow's final DEF is the layout of
that copy, so a layout run that ends in the meantime cannot mix two layouts. The target ends
with the manifest, which records the run named by ``RUN`` (``make handoff RUN=08``), and the
abstract check.

================================  ================================================================
file                              contents
================================  ================================================================
``attock_pic.gds``                layout with the cells and the six SRAMs merged
``attock_pic.lef``                abstract: size, pins with their antenna data, Metal1 to Metal5
                                  obstructed but for the signal pins, TopMetal1 obstructed but
                                  for the ``VDD`` and ``VSS`` straps, nothing on TopMetal2
``attock_pic.v``                  netlist of the routed block, fill cells included
``attock_pic_func.sdc``           functional constraints as timed on the routed block, port
                                  budgets resolved against a register clock pin, without driving
                                  cells
``attock_pic_shift.sdc``          scan-shift constraints, written the same way
``attock_pic_CORNER.lib``         timing view, one cell ``attock_pic`` in library
                                  ``attock_pic_CORNER``
``attock_pic_shift_views.sdc``    test-mode constraints of the shift views, written the same way
                                  (release 1.1.1)
``attock_pic_shift_CORNER.lib``   timing view of the test mode, cell ``attock_pic`` in library
                                  ``attock_pic_shift_CORNER`` (release 1.1.1)
``attock_pic_CORNER.spef``        parasitics of the routed block at that corner
``attock_row.v``                  netlist of the four-instance row, described below
``manifest.json``                 every file above with its view, corner or mode, size and
                                  SHA-256, the commit, the run name and whether the tree was clean
================================  ================================================================

==================  ========================  ========================  ==========================
corner              standard cells            SRAMs                     wire capacitance
==================  ========================  ========================  ==========================
slow_1p08V_125C     slow_1p08V_125C           slow_1p08V_125C           1.12 of nominal
typ_1p20V_25C       typ_1p20V_25C             typ_1p20V_25C             nominal
fast_1p32V_m40C     fast_1p32V_m40C           fast_1p32V_m55C           0.88 of nominal
==================  ========================  ========================  ==========================

The kit's extraction rules for the layout tools are nominal only. The slow and fast SPEF files
are the nominal extraction with every ground and coupling capacitance scaled by 1.12 and 0.88,
which is how the sign-off timing spreads the corners and about the spread of the kit's maximum
and minimum rule sets. Resistance stays nominal at all three corners.

``make check-lef`` holds the abstract to the routed DEF of the same database: the outline, every
signal pin's position, layer and edge, each ring pair's offset, the supply pins against the
TopMetal1 straps, Metal1 to Metal5 closed over the die but for the pins, every pin free of its
layer's obstructions, and nothing above TopMetal1. On run 08 it passed 254 of 254 checks over
115 signal pins and 10 ring pairs.

The abstract and the three Liberty views are also kept in the repository, in ``views/``, as the
release copies. ``make views`` copies them from ``build/handoff`` only after ``check-lef`` and
``check-models`` pass, and the sign-off run holds them to the views that it has just rebuilt
(the abstract byte for byte, the Liberty figures within 1%). The copies of commit fe8ef8b are
those of run 08, and the sign-off run of run 08 passed this check on 4 of 4 items.

The manifest of run 08 names commit eb0e262 with a tree that was not clean, because the views
were built before the change to the scan stitching that it lists was committed (commit
dae6669). The own checks at the end of the sign-off run rebuilt the engineering-change and
final stages and most of the views at commit fe8ef8b, and every file still matches the checksum
that the manifest records, so the files are those of that commit.

Timing views
------------

Each view is written in a session of its own, with only that corner's libraries and
parasitics. With several corners loaded, the fast view would get the slow clock-to-output and
hide hold at the top. The constraints are the block's functional ones without their
``set_driving_cell`` lines, since a driving cell on the clock port would be counted into every
arc. ``test_mode`` and ``scan_en`` are held at 0, so these views describe functional timing
only. The shift views of release 1.1.1 are described under Scan timing.

Delay arcs (clock-to-output and the forwarded ring clock) hold nominal delays, each with a late
table and an early one. The early table sits in the timing group that carries an ``sdf_cond``,
and a timer that takes the larger of two parallel arcs for setup and the smaller for hold uses
both as intended. Setup and hold arcs already contain the block's 5% derates on the paths
behind the pin. At the top, derate the views' delay arcs like any cell and leave their
constraint arcs at 1, which is what ``set_timing_derate`` does unless ``-cell_check`` is given.

Model accuracy
--------------

``make check-models`` holds every port arc of each view to the routed netlist with the same
corner's SPEF. Both are timed under the same clocks, derates, case analysis and exceptions,
each port at a zero delay against one clock at a time. An input is compared by the slack of
each check behind it, an output by its arrival, for every clock edge, data transition, early
and late, at two operating points: a 0.05 ns edge into a 5 fF load, and a 0.25 ns edge into
the block's 20 fF budget load. A difference over 100 ps, an arc of the view without a partner
in the netlist, a path of the netlist without a partner in the view, or a session that does not
finish fails the target.

=================  ========  =========  ================  =====================================
corner             arcs      figures    worst difference  at
=================  ========  =========  ================  =====================================
slow_1p08V_125C    224       876        +70 ps            ``ring_out_data[7]`` late, rising
                                                          after the falling edge of the ring
                                                          clock, 0.25 ns into 20 fF
typ_1p20V_25C      224       876        +47 ps            ``ring_out_data[6]``, the same
fast_1p32V_m40C    224       876        +31 ps            ``ring_out_data[4]``, the same
=================  ========  =========  ================  =====================================

At an output a positive difference means that the view's arrival is the later, and at an input
a negative one means that the view's slack is the smaller. The bounds on the reset inputs
(``set_max_delay`` from the ports) stand in place of their checks, while the view states the
checks themselves, so these bounds are left out of the comparison.

The row
=======

``make row-timing`` builds ``attock_row`` from the hand-off views and times it flat twice at
each corner: once with the four instances as the Liberty view of that corner, and once as the
routed netlist with each instance's SPEF read under its own path. The netlist
(``build/handoff/attock_row.v``) is written from the abstract:

* ``u_pic0`` to ``u_pic3`` sit west to east.
* The ``ring_out_*`` pins of instance k drive the ``ring_in_*`` pins of instance k+1 over wires
  named after the driving pin with its instance's suffix (``ring_out_data_0`` joins ``u_pic0``
  and ``u_pic1``).
* ``ring_in_*`` of ``u_pic0`` and ``ring_out_*`` of ``u_pic3`` are the row's ring ports.
* Every other port of instance k is a row port with the suffix ``_k`` (``clk_2``,
  ``s_axis_tdata_3``).

The row's constraints follow the block's. ``clk`` is one clock with the four ``clk_k`` ports as
its sources, ``ring_clk`` enters at ``ring_in_clk``, and ``ring_out_clk`` is generated on the
east port from it. Every instance gets the block's port budgets, drivers, loads, case analysis
and crossing bounds, with the same uncertainties and 5% derates. The ring budgets count from the
ring clock at the row's pins, as in the block. The ``clk`` budgets count from the edge at the
``clk_k`` pins, because the row has no registers of its own to take a mean arrival from, so they
are charged with the instances' insertion in both timings.

The ring paths are those through any ring pin of an instance: from the west ports into
``u_pic0``, from each instance into the next, and from ``u_pic3`` to the east ports. The target
fails where the two timings of any part differ by more than 100 ps, where a part is timed in
only one of them, or where any part has negative slack. Results of run 08, worst over the whole
row:

===============  =====  =========  =========  ==========  ====================================
corner           check  views      netlists   difference  worst part
===============  =====  =========  =========  ==========  ====================================
slow_1p08V_125C  setup  2.809 ns   2.884 ns   -75 ps      east, ``ring_out_data[0]``
slow_1p08V_125C  hold   0.502 ns   0.516 ns   -14 ps      west, ``ring_in_data[5]``
typ_1p20V_25C    setup  3.226 ns   3.279 ns   -53 ps      east, ``ring_out_data[0]``
typ_1p20V_25C    hold   0.283 ns   0.296 ns   -14 ps      west, ``ring_in_data[5]``
fast_1p32V_m40C  setup  3.405 ns   3.443 ns   -38 ps      east, ``ring_out_data[0]``
fast_1p32V_m40C  hold   0.158 ns   0.171 ns   -12 ps      west, ``ring_in_data[5]``
===============  =====  =========  =========  ==========  ====================================

The links between instances have 16.65 to 18.64 ns of setup slack and at least 20.15 ns of hold
slack at every corner, and the west inputs have at least 21.39 ns of setup slack. The two timings
agree within 100 ps at every corner on every part. The largest differences are on the links,
where the views read setup 46 to 89 ps short, and the largest of all is 89 ps at the slow corner
from ``u_pic1`` to ``u_pic2``. On the first link at the slow corner, 50 ps of the 84 ps is the
credit for the clock path that launch and capture share inside ``u_pic0``, which the flat timing
gives back and the views cannot see. The rest lies in the driving view's clock-to-output and
the receiving view's setup arc, and the views err on the safe side.

Each instance's SPEF holds only its own half of a net that crosses the abutment or a row port,
and the flat timing joins the halves at the abutted pin. A timer that annotates an instance's
SPEF only on nets driven inside that instance loses the receiving half of every ring net and
reads the hold at the west end short, so the figures above come from a timer that joins them.

Scan timing
===========

The chip times its scan shift through each instance, so release 1.1.1 also delivers timing
views of the test mode. They are written from release 1.1's routed database like the functional views,
one corner per session with that corner's libraries and parasitics alone, and checked against
the routed netlist in the same way. Release 1.0 has no such views.

Shift views
-----------

``attock_pic_shift_CORNER.lib`` holds the cell ``attock_pic`` in library
``attock_pic_shift_CORNER``. Its constraints are ``attock_pic_shift_views.sdc``, the test mode
at 25 MHz on both clocks with the 40% port budgets of ``shift`` and no driving cells. They differ
from the sign-off constraints of ``shift`` in one respect: neither ``scan_en`` nor ``test_mode``
is held by case analysis.

``scan_en`` is left free because the tester switches it between shift and capture at the test
clock. It is timed as an input of ``clk`` at the compute side and of the ring clock at the ring
node, so the views carry its setup and hold at every scan flop, clock gate and memory enable that
it reaches. ``test_mode`` only selects the reset bypass. A test sets it once and keeps it, so
holding it at 1 would describe the test mode as well, but the views would then lose its checks
at the reset pins, which a chip that drives it from a test register must meet. We therefore time
it like ``scan_en``. With both free, every path of the test mode is among the arcs, and so are
paths that only exist with ``test_mode`` at 0 (through the reset synchronizers). At 40 ns those
are far from binding.

=============================  ==============================  ===================================
ports                          arcs                            clock edge at the pin
=============================  ==============================  ===================================
``scan_in[0]`` to ``[6]``      setup and hold                  ``clk``, rising
``scan_in[7]``                 setup and hold                  ``ring_in_clk``, falling
``scan_out[0]`` to ``[6]``     clock-to-output                 ``clk``, rising
``scan_out[7]``                clock-to-output                 ``ring_in_clk``, rising
``scan_en``, ``test_mode``     setup and hold                  ``clk``, rising, and
                                                               ``ring_in_clk``, rising and falling
other ports                    as in the functional views,
                               at 25 MHz
=============================  ==============================  ===================================

``scan_in[7]`` and ``scan_en`` meet the falling edge of the ring clock because the ring chain
starts with the ring node's falling-edge flops. Both therefore have half a period, not a whole
one, after a rising edge of the tester's ring clock.

Timing shift and capture at the chip
------------------------------------

Time the test mode with the shift views and the chip's own test constraints:

* Both clocks at 25 MHz and propagated, ``clk`` on the four ``clk`` pins and the ring clock into
  ``ring_in_clk`` of ``u_pic0``, from where the row forwards it.
* ``scan_en`` and ``test_mode`` as data inputs at the test clock, with no case analysis on them.
  Their arcs to ``ring_in_clk`` count from the ring clock at that instance's own pin, so a
  launch on the tester's ring clock must allow for the forwarding delay of the instances to the
  west (Clocks).
* Chains 0 to 6 against ``clk`` at the instance's pin, and chain 7 against the ring clock at the
  instance's ``ring_in_clk`` pin.
* Propagated clocks and derates as for the functional views (Timing views).

Capture at the tester's 25 MHz is covered by the same views, because with ``scan_en`` free the
functional paths from the ports to the flops are arcs too. The functional views do not serve for
capture, since they hold ``test_mode`` at 0 and have no arcs for the two test controls. An
at-speed capture at 117.96 MHz is not covered by any view.

For example, at the slow corner the hand-off build of release 1.1's layout gives these arcs for
a sharp edge at both pins. Pairs are for the data rising and falling, and a single figure is
the larger of the two:

==========================  =========================  =======================================
arc                         figure                     meaning at the pin
==========================  =========================  =======================================
``scan_in[0]`` setup        -0.50 / -0.53 ns           may arrive 0.50 ns after the ``clk``
                                                       edge and still be shifted in
``scan_in[0]`` hold         0.74 / 0.80 ns             must not change until 0.80 ns after it
``scan_out[0]``             2.36 / 2.25 ns             after the rising ``clk`` edge
``scan_in[7]`` setup, hold  0.00 and 0.20 ns           against the falling ring clock edge
``scan_out[7]``             1.30 / 1.25 ns             after the rising ring clock edge
``scan_en`` to ``clk``      setup 1.66, hold 0.74 ns   rising edge
``scan_en`` to ring clock   setup 1.53, hold -0.79 ns  falling edge
``test_mode`` to ``clk``    setup 2.52, hold 0.08 ns   rising edge
==========================  =========================  =======================================

The hold arcs of the ``clk`` inputs carry the clock tree's insertion, about 1.3 ns at this
corner. A tester flop that is clocked when the edge reaches the ``clk`` pin must therefore take
at least 0.80 ns, plus the 0.05 ns hold uncertainty, to bring a new bit to ``scan_in[0]``, and
it has the whole period plus 0.50 ns, less the 0.25 ns setup uncertainty, to do so. A change of
``scan_en`` launched on a rising ring clock edge must reach the ring node within 20 ns less
1.53 ns and the uncertainty.

Model accuracy in shift
-----------------------

``make check-models`` compares the shift views exactly as it does the functional ones, with
``attock_pic_shift_views.sdc`` in place of the functional constraints. Every arc is within
100 ps of the routed netlist at every corner:

=================  ====  =======  ================  ===========================================
corner             arcs  figures  worst difference  worst on the scan ports and test controls
=================  ====  =======  ================  ===========================================
slow_1p08V_125C    242   940      +70 ps            +3 ps, ``scan_out[5]``
typ_1p20V_25C      242   940      +47 ps            +2 ps, ``scan_out[2]``
fast_1p32V_m40C    242   940      +31 ps            +1 ps, ``scan_out[5]``
=================  ====  =======  ================  ===========================================

The worst differences are the ring outputs' late arrival after the falling ring clock edge,
as in the functional views, which share those arcs. The shift views have 18 arcs more than the
functional ones: six each for ``scan_en`` and ``test_mode``, and six hold and falling-edge arcs
of the two resets, which reach the flops straight from their pins in the test mode.

The row in shift
----------------

``make row-timing-shift`` times ``attock_row`` in the test mode at 25 MHz at each corner, once
with the four instances as the shift view and once as the routed netlist with its SPEF, as
``make row-timing`` does for the ring (its results are in ``build/eco1/handoff/row_shift``).
The row has no chain links: every scan port of instance k is the row port with the suffix ``_k``.
Each instance gets the block's scan budgets, 16 ns and 0 ns from the mean clock arrival at its
registers. The row has no registers of its own to take that mean from, so the figure that the
shift view's session measured on the routed block is used in both timings (1.329 ns for ``clk``
and 0.578 ns for the ring clock at the slow corner). Chains 0 to 6 count from the edge at the
instance's ``clk`` pin, chain 7 from the ring clock at the instance's ``ring_in_clk`` pin, after
the instances to its west have forwarded it, and the test controls from both.

The check fails where the two timings of a part differ by more than 100 ps, where a part is
timed in only one of them, or where any part has negative slack. The parts are chains 0 to 6,
chain 7 and the test controls of each instance. Worst over the row:

===============  =====  =========  =========  ==========  ===================================
corner           check  views      netlists   difference  worst part
===============  =====  =========  =========  ==========  ===================================
slow_1p08V_125C  setup  1.015 ns   1.018 ns   -4 ps       ``u_pic3``, ``scan_en`` at the ring
                                                          node
slow_1p08V_125C  hold   0.083 ns   0.099 ns   -16 ps      the same
typ_1p20V_25C    setup  2.054 ns   2.053 ns   +1 ps       the same
typ_1p20V_25C    hold   0.051 ns   0.064 ns   -13 ps      the same
fast_1p32V_m40C  setup  2.695 ns   2.695 ns   +0 ps       the same
fast_1p32V_m40C  hold   0.030 ns   0.044 ns   -14 ps      the same
===============  =====  =========  =========  ==========  ===================================

The two timings agree within 16 ps on every part at every corner. Chains 0 to 6 read the same
slack in every instance (22.202 ns setup and 0.396 ns hold at the slow corner). The parts
timed against the forwarded ring clock lose slack from west to east. At the slow corner the
hold of the test controls at the ring node reads 0.565, 0.357, 0.220 and 0.083 ns from
``u_pic0`` to ``u_pic3``, and the setup of chain 7 3.160, 3.057, 2.827 and 2.597 ns. For hold
the timer takes the forwarded clock early at the instance's pin and late at its flops, and the
reverse for setup, and it gives no credit for the path that both share through the instances to
the west. From ``u_pic1`` on, each instance takes about 0.14 ns off that hold at the slow corner
and 0.055 ns at the fast one. Four instances fit, but a longer row timed this way would need
``scan_en`` and ``test_mode`` held past the 0 ns budget at the east end.

Checks and how they fail
========================

Each target fails on a check that cannot run. Each also has a fault in the hand-off part of
the sign-off configuration, which the sign-off run plants in a copy of the built views and
expects the target to fail on:

====================  ===============================================  ================================
target                fault                                            expected message
====================  ===============================================  ================================
``check-lef``         ``ring_out_data[1]`` moved up by 0.42 um in the  ``CHECK lef FAIL``
                      abstract
``check-models``      clock-to-output of ``m_axis_tvalid`` 20% late    ``models: slow_1p08V_125C:
                      in the slow view                                 FAIL``
``row-timing``        ring outputs of the slow view 20% late, with     the models and the netlists
                      the netlists as routed                           disagree on the ring
``check-models``      clock-to-output of ``scan_out[0]`` to ``[6]``    ``models:
                      20% late in the slow shift view                  shift_slow_1p08V_125C: FAIL``
``row-timing-shift``  the same fault, with the netlists as routed      the models and the netlists
                                                                       disagree on the scan ports
====================  ===============================================  ================================

In run 08 the sign-off run planted the faults of ``check-lef`` and ``row-timing``, and both
targets failed with the expected message. The functional fault of ``check-models`` is planted
only in a release run, so it has not been seen to fail on the run-08 views. The row's netlist
step alone was also run on a copy of the run-08 abstract with ``ring_out_data[1]`` moved up by 0.42 um,
and it stopped as it should::

    row: ring_in_data[1] [('Metal3', 518.18, 518.38)] and ring_out_data[1] [('Metal3', 518.6, 518.8)] do not meet
    row: attock_pic does not abut west to east

The two faults of the shift views were planted by hand in a copy of the hand-off build of
release 1.1's layout, each with its own build line and command. ``check-models`` ended with
``models: shift_slow_1p08V_125C: FAIL, 56 faults``, the scan outputs of chains 0 to 6 reading up
to 591 ps late, and ``row-timing-shift`` with ``row: the models and the netlists disagree on the
scan ports by more than 100 ps`` on chains 0 to 6 of all four instances (573 ps of setup). On the
clean copy both commands passed, and so did the command of the functional fault of
``check-models``, which now compares the slow shift view as well. Like that fault, the one of
``check-models`` in shift is planted only in a release run.

``make handoff`` also stops on a session that stops, on driving cells left in the constraints
of the views, and on a flow DEF that is not the layout of the copied database.

What the views do not cover
===========================

* The release faults. Run 08 was not a release run, so the two faults that are planted only
  in a release run were not run on it. These are the late clock-to-output in the slow view for
  ``check-models`` and the root clock gate held open for the idle-power check.
* SRAM internals. DRC and LVS take the kit's two SRAM macros as black boxes.
* Full equivalence. Sign-off compares the routed netlist with the RTL only with ``scan_en`` and
  ``test_mode`` at 0, so the scan paths are not compared. Of its 13,478 compare points, 418
  rest on 64 random runs of 20,000 cycles rather than on a proof.
* Metal fill and the density rules in releases 1.0 to 2.1. Their flows have no fill step and
  their sign-off DRC leaves the density rules out, so those blocks have no fill and their density
  was not checked. The abstract obstructs Metal1 to TopMetal1 over the whole block, so the chip's
  fill cannot reach inside it either. Release 2.2 carries its own fill (Fill and density).
* The kit's extra DRC rules at a release. A release sign-off of a block over 10,000 cells leaves
  them out. The record runs 08 (release 1.0) and 11 (releases 1.1 and 1.1.1, the same layout)
  ran them, and they passed.
* ATPG. No pattern set has been generated, because the flow has no ATPG step. The chains are
  checked only by the scan shift simulation, which flushes every chain.
* Scan timing of releases 1.0 and 1.1. Only release 1.1.1 has shift views and a timing of the row in
  shift (see Scan timing). For release 1.0, ``attock_pic_shift.sdc`` serves to time shift on
  the netlist with its SPEF.
* At-speed capture. The shift views are made at 25 MHz and the functional views hold
  ``test_mode`` at 0, so no view times a capture cycle at 117.96 MHz.
* Noise and crosstalk. Couplings are kept in the SPEF but timed as grounded capacitance.
* Idle power in the models. The models' internal power stands for full load whenever the
  clocks run, so a chip-level analysis that clocks an idle instance reads 28.64 mW where it
  draws 0.888 mW (typical corner). The figures rest on wires estimated from the placement, at
  every corner, and leave out glitch power. The row's IR drop depends on the chip's grid above
  TopMetal1.
* The row's layout. There is no row GDS, so DRC across the abutment and the antenna ratio of the
  joined ring nets are not checked at the row level.
* The row's other ports. The row's functional timing reports the ring alone, and its timing in
  shift the scan ports and the test controls. Its ``clk`` ports are timed with equal arrival at
  the four pins, so the baseband's own tree and its skew between the instances are not
  included.
* The abstract check. ``make check-lef`` does not judge the TopMetal1 obstruction between the
  straps or the antenna data of the pins.

Release 2.0, the 137.63 MHz grade
=================================

Release 2.0 is the same block closed at 137.63 MHz (``clk`` at 7.266 ns), with release 1.1's
function, ports, register map and ring. What the sections above say holds for it, but for the
figures below and its power (see Power at 137.63 MHz). Its views are in ``views/2.0/``: the
abstract, the functional models with power and the shift models. ``make r2-handoff`` writes the
rest of the hand-off into ``build/r2/handoff`` (GDS, routed netlist, SPEF of each corner, SDC
of each mode). The figures come from run 19, the whole sign-off of release 2.0's layout, and
from the hand-off build of the same layout, unless they name another run.

Outline, pins and supply
------------------------

The outline is 2,173.16 x 1,086.58 um, so instance k of the row sits at x0 + 2,173.16 k and the
row takes 8,692.64 x 1,086.58 um. Every pin keeps its edge, layer, width and order, and only the
centres move with the larger outline:

=====  ====================================================  ======  ==========================
edge   pins, in order                                        layer   centres, um
=====  ====================================================  ======  ==========================
north  ``s_axis_tdata[0]`` to ``[15]``, ``s_axis_tvalid``,   Metal2  x = 741.60 to 828.00
       ``s_axis_tlast``, ``s_axis_tready``
north  ``m_axis_tdata[0]`` to ``[15]``, ``m_axis_tvalid``,   Metal2  x = 1,340.64 to 1,436.64
       ``m_axis_tlast``, ``m_axis_tready``, ``win_start``,
       ``win_done``
south  ``scan_in[0]`` to ``[7]``                             Metal2  x = 880.32 to 913.92
south  ``fl_data[0]`` to ``[31]``, ``fl_valid``,             Metal2  x = 918.72 to 1,077.12
       ``fl_ready``
south  ``clk``                                               Metal2  x = 1,086.72
south  ``rst_n``, ``ring_rst_n``, ``test_mode``,             Metal2  x = 1,096.32 to 1,110.72
       ``scan_en``
south  ``scan_out[0]`` to ``[7]``                            Metal2  x = 1,115.52 to 1,149.12
west   ``ring_in_data[0]`` to ``[7]``, ``ring_in_frame``,    Metal3  y = 525.42 to 563.22
       ``ring_in_clk``
east   ``ring_out_data[0]`` to ``[7]``, ``ring_out_frame``,  Metal3  y = 525.42 to 563.22
       ``ring_out_clk``
=====  ====================================================  ======  ==========================

Each east ring pin sits at its west partner's offset, ``ring_in_data[k]`` and
``ring_out_data[k]`` at y = 525.42 + 4.2 k um, the frame pins at 559.02 um and the clock pins at
563.22 um, and the abstract check passed its 254 items with the ten pairs. The supply straps keep
their width, pitch and order. ``VSS`` has 29 straps at 22.03 + 75 n um up to 2,122.03 um, and
``VDD`` now has 29 as well, at 59.53 + 75 n um up to 2,159.53 um. They run from y = 7.34 um to
y = 1,081.30 um.

Clocks and the macro lead
-------------------------

The chip brings ``clk`` to the four pins with equal arrival, as for release 1.1, and nothing
else. Inside the block the tree clocks each SRAM 0.40 to 0.45 ns ahead of its 32 read registers,
because a read takes about 7.5 ns from the macro's clock edge at the slow corner, more than the
period. That lead is built into the block's own tree between its ``clk`` pin and the macros, so
it is part of every arc of the views and asks nothing of the chip's tree. On sign-off's
slow-corner parasitics the six leads read 0.409 to 0.428 ns.

=================  =========  =========  =========  ===============
corner             ``clk``    layout's   layout's   ``ring_in_clk``
                   mean       insertion  spread     mean
=================  =========  =========  =========  ===============
slow_1p08V_125C    1.48 ns    1.605 ns   0.492 ns   0.74 ns
typ_1p20V_25C      0.95 ns    --         --         0.48 ns
fast_1p32V_m40C    0.65 ns    0.687 ns   0.217 ns   0.33 ns
=================  =========  =========  =========  ===============

The means are those that the models count from, and the layout's insertion and spread are the
final stage's own measurement over every sink, macros included. The spread holds the macros'
lead, and the 0.6 ns that the tree is built for counts them. The port registers are clocked within
104 ps of the mean at the slow corner and 92 ps at the fast one.

Ports and timing
----------------

The port budgets are release 1.1's in nanoseconds, but for the scan ports on ``clk``, which take
40% of the period (2.91 ns), and the reset pins, which one compute period (7.266 ns) bounds.
For example, the mean arrival is 1.48 ns after the edge at the pin at the slow corner, so an
input that meets its 3.8 ns budget may arrive 5.28 ns after that edge, and an input with the 0 ns
minimum must not change until 1.48 ns after it (0.65 ns at the fast corner).

Sign-off of run 19 met setup and hold in both modes at every corner:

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

The worst setup is a read of ``u_sum[2]``'s macro, and the worst hold the write data of the first
chip-buffer macro at the fast corner. Every output meets its budget with at least +1.740 ns of
setup and +0.176 ns of hold.

The models agree with the routed netlist within 70, 44 and 26 ps at the slow, typical and fast
corners, in ``func`` and in ``shift`` alike, the worst on ``ring_out_data[2]``. Static IR drop
is 0.126% on ``VDD`` (1.51 mV) and 0.105% on ``VSS`` (1.26 mV).

Test
----

The eight chains keep their ports. Chains 0 to 6 hold 617 or 618 flops each and chain 7 holds
298, 4,622 in all. Every chain ends on a register with a reset, so every ``scan_out`` pin is
known from reset on, and the four-state check of the routed netlist passes.

The row at 137.63 MHz
---------------------

``make r2-row-timing`` times the four abutted instances at 7.266 ns, on the models and on the
routed netlists. The ring meets setup and hold at every corner, and models and netlists agree
within 94 ps, the largest difference being the west entry's hold at the slow corner. Hold from
west to east, on the models and then on the netlists, in ns:

=================  ===============  ===============  ===============  ===============  ===============
corner             west entry       link 0 to 1      link 1 to 2      link 2 to 3      east exit
=================  ===============  ===============  ===============  ===============  ===============
slow_1p08V_125C    0.717 / 0.622    20.840 / 20.920  20.710 / 20.799  20.589 / 20.678  19.755 / 19.815
typ_1p20V_25C      0.403 / 0.321    20.398 / 20.458  20.311 / 20.375  20.228 / 20.292  19.798 / 19.835
fast_1p32V_m40C    0.216 / 0.170    20.192 / 20.239  20.152 / 20.202  20.114 / 20.164  19.897 / 19.923
=================  ===============  ===============  ===============  ===============  ===============

The ring's setup through the row is 3.264 / 3.499 / 3.561 ns on the models. In shift at 25 MHz,
``make r2-row-timing-shift`` clocks chain 7 and the test controls of each instance from the ring
clock at that instance's own pin, where its budgets count from. Release 1.1.1 timed them from the
row's west pin and lost the path that the instances to the west share, about 0.14 ns an instance
at the slow corner. The test controls' hold from ``u_pic0`` to ``u_pic3`` is then

=================  ===============  ===============  ===============  ===============
corner             ``u_pic0``       ``u_pic1``       ``u_pic2``       ``u_pic3``
=================  ===============  ===============  ===============  ===============
slow_1p08V_125C    0.471 / 0.465    0.415 / 0.435    0.415 / 0.435    0.415 / 0.435
typ_1p20V_25C      0.275 / 0.270    0.275 / 0.270    0.275 / 0.270    0.275 / 0.270
fast_1p32V_m40C    0.162 / 0.157    0.162 / 0.157    0.162 / 0.157    0.162 / 0.157
=================  ===============  ===============  ===============  ===============

with models and netlists within 31 ps. ``u_pic0`` differs from the rest because the row's own
driver feeds its ring clock pin.

Power at 137.63 MHz
===================

Release 2.0's functional models in ``views/2.0/`` carry power in the same three statements as
release 1.1.1's (see Power in the models). ``make r2-model-power`` builds them from release 2.0's
routed netlist with the same workload and ``clk`` at 7.266 ns. The typical figures come from
release 2.0's idle-power check on the final netlist, and the slow and fast ones from the same
analysis repeated with that corner's libraries. Full load at the typical corner is 40.04 mW, of
which the standard cells draw 30.65 mW.

=================  ==============  ========  ========
corner             standard cells  SRAMs     total
                   uW              uW        uW
=================  ==============  ========  ========
slow_1p08V_125C    34.36           10.24     44.59
typ_1p20V_25C      7.77            1.67      9.44
fast_1p32V_m40C    17.25           4.55      21.80
=================  ==============  ========  ========

The ring domain holds 1,490 cells, as in release 1.1.

=================  =========  =========  =========  ==========  ===============  ===============
corner             ``clk``    ``clk``    ``clk``    ``clk``     ``ring_in_clk``  ``ring_in_clk``
                   cells, mW  SRAMs, mW  total, mW  pJ a cycle  mW               pJ a cycle
=================  =========  =========  =========  ==========  ===============  ===============
slow_1p08V_125C    24.48      7.80       32.28      234.6       0.348            13.92
typ_1p20V_25C      30.21      9.38       39.59      287.7       0.433            17.34
fast_1p32V_m40C    37.25      12.08      49.33      358.4       0.523            20.92
=================  =========  =========  =========  ==========  ===============  ===============

For example, 287.7 pJ on each rising edge of ``clk`` at 137.63 MHz is 39.59 mW at the typical
corner, and with the ring's 0.433 mW and 9.44 uW of leakage that makes the 40.04 mW of full load.
``make r2-check-model-power`` holds the models to these two tables and reads them back into the
timer with one instance clocked at 7.266 ns and 40 ns, as for release 1.1.1.

An idle instance, with its windows done and the root clock gate closed, draws 1.202 mW in its
standard cells at the typical corner, 3.9% of their full load. As for release 1.1.1, the models'
internal power stands for full load whenever the clocks run, so a chip-level analysis that clocks
an idle instance reads the full-load figure.

Power of release 2.1
====================

Release 2.1 is the 137.63 MHz grade at release 1.1's energy per cycle. It keeps release 2.0's
function, ports, register map, ring, outline and every pin, so an instance of release 2.1 takes
the place of a release 2.0 instance in the row unchanged: ``make r21-views`` holds its abstract
to ``views/2.0/attock_pic.lef`` (size, every pin's layer and rectangles, the ten ring pairs and
the obstructions), and only the antenna figures of the pins follow its own routing. Its views are
in ``views/2.1/``. The models carry power in the same three statements as release 2.0's, built by
``make r21-model-power`` from release 2.1's routed netlist with the same workload and ``clk`` at
7.266 ns.

=================  ==============  ========  ========
corner             standard cells  SRAMs     total
                   uW              uW        uW
=================  ==============  ========  ========
slow_1p08V_125C    30.50           10.24     40.74
typ_1p20V_25C      6.95            1.67      8.62
fast_1p32V_m40C    15.48           4.55      20.04
=================  ==============  ========  ========

=================  =========  =========  =========  ==========  ===============  ===============
corner             ``clk``    ``clk``    ``clk``    ``clk``     ``ring_in_clk``  ``ring_in_clk``
                   cells, mW  SRAMs, mW  total, mW  pJ a cycle  mW               pJ a cycle
=================  =========  =========  =========  ==========  ===============  ===============
slow_1p08V_125C    17.68      7.80       25.48      185.1       0.361            14.46
typ_1p20V_25C      21.95      9.39       31.34      227.7       0.451            18.05
fast_1p32V_m40C    27.13      12.08      39.21      284.9       0.547            21.87
=================  =========  =========  =========  ==========  ===============  ===============

Full load at the typical corner falls from 40.04 mW in release 2.0 to 31.80 mW, of which the
standard cells draw 22.41 mW against 30.65 mW, because the lanes lost their real-product registers
and their gated clock branches drive the banks directly. ``make r21-check-model-power`` holds the
models to these two tables and reads them back into the timer, as for release 2.0.

An idle instance of release 2.1 draws 1.177 mW in its standard cells at the typical corner, 5.3%
of their full load (release 2.0: 1.202 mW, 3.9%). The idle figure barely moves because the
always-on group and the top of the tree are the same, while full load fell by a quarter. In the
row of four instances at 7.266 ns the models agree with the netlists within 39 ps (release 2.0:
94 ps), and hold from west to east at the slow corner is 0.578 ns at the west entry, 20.493 to
20.800 ns on the links and 19.961 ns at the east exit on the models. In shift at 25 MHz they agree
within 18 ps. These figures are run 23's.

Power of release 2.2
====================

Release 2.2 is release 2.1 with 45 spare islands and fill (see Spare cells and Fill and density).
Its models carry power in the same statements, built by ``make r22-model-power`` from release
2.2's routed netlist, spares included, with the same workload and ``clk`` at 7.266 ns. The spare
cells add their leakage and nothing else, because their inputs are tied and the spare flops'
clocks too.

=================  ==============  ========  ========
corner             standard cells  SRAMs     total
                   uW              uW        uW
=================  ==============  ========  ========
slow_1p08V_125C    30.99           10.24     41.23
typ_1p20V_25C      7.09            1.67      8.76
fast_1p32V_m40C    15.83           4.55      20.38
=================  ==============  ========  ========

=================  =========  =========  =========  ==========  ===============  ===============
corner             ``clk``    ``clk``    ``clk``    ``clk``     ``ring_in_clk``  ``ring_in_clk``
                   cells, mW  SRAMs, mW  total, mW  pJ a cycle  mW               pJ a cycle
=================  =========  =========  =========  ==========  ===============  ===============
slow_1p08V_125C    17.73      7.80       25.53      185.5       0.391            15.63
typ_1p20V_25C      22.02      9.39       31.40      228.2       0.488            19.53
fast_1p32V_m40C    27.21      12.08      39.29      285.5       0.593            23.72
=================  =========  =========  =========  ==========  ===============  ===============

Full load at the typical corner is 31.89 mW against release 2.1's 31.80 mW. Leakage rises by
0.14 uW at the typical corner with the 945 spare and tie cells. The ring clock's figure rises from
0.451 to 0.488 mW, because the clock tree was built again around the islands. These figures are
from the hand-off build of run 26.

Release 2.2 in the row
======================

Release 2.2 keeps release 2.1's RTL, function, ports, die (2,173.16 x 1,086.58 um) and every pin
at its place, layer and size. ``make r22-views`` holds its abstract to ``views/2.0/attock_pic.lef``
by geometry (117 pins, the ten ring pairs and the obstructions), as release 2.1's is held, so an
instance of release 2.2 takes the place of a release 2.1 (or 2.0) instance in the row with no
change to the row, the chip's grid or its routing. Its views are in ``views/2.2/``, and its
hand-off GDS carries the fill. Its timing, models and row figures are given in the release notes
and in run 27's record.

Spare cells
===========

Release 2.2 holds 45 islands of spare cells, 675 spare cells and 270 tie cells in all, 2.0% of
the 33,781 logic cells (2.7% with the ties). Each island has two inverters, two NAND2, two NOR2,
one each of AND2, OR2, XOR2, MUX2, A21OI, O21AI and a buffer, and two scan flops with reset
(``sg13g2_sdfrbpq_1``), all at the smallest drive, with every input tied to the island's own
``sg13g2_tiehi`` and ``sg13g2_tielo`` cells and every output open. A spare flop's clock is tied
low and its reset high, and it is in no scan chain. Every spare instance and net is named
``spare_NN_...``, where ``NN`` is the island. A metal change takes a cell from the island nearest
the logic it fixes, disconnects its inputs from the tie net and wires them and its output on
metal only.

The map below gives each island's place (the mean of its cells' centres, in um from the block's
lower left corner) and cells. It is written by ``make r22-spare-map`` (``scripts/spare_map.py``)
from the routed layout of run 26 and copied here unchanged.

.. table:: Spare islands, places of their cell centres in um

   ============  ======  =====  ===  =====  ====  ====  ===  ====  ====  =====  =====  ===  ====  ====
   island        x       y      inv  nand2  nor2  and2  or2  xor2  mux2  a21oi  o21ai  buf  flop  ties
   ============  ======  =====  ===  =====  ====  ====  ===  ====  ====  =====  =====  ===  ====  ====
   ``spare_00``  160.0   248.9  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_01``  236.3   471.3  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_02``  164.0   833.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_03``  455.2   274.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_04``  455.5   445.1  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_05``  456.4   705.1  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_06``  801.1   192.0  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_07``  734.3   446.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_08``  743.7   707.1  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_09``  810.4   974.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_10``  1048.9  188.0  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_11``  1074.6  453.3  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_12``  1056.2  845.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_13``  1353.6  179.9  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_14``  1370.4  455.1  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_15``  1389.6  712.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_16``  1362.1  930.7  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_17``  1664.5  271.0  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_18``  1665.3  449.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_19``  1659.0  719.7  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_20``  1930.0  246.7  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_21``  1877.6  417.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_22``  1838.0  744.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_23``  2134.0  246.7  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_24``  2113.0  328.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_25``  2135.4  837.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_26``  184.6   839.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_27``  438.4   830.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_28``  607.8   832.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_29``  1606.4  832.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_30``  1768.8  838.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_31``  2007.8  838.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_32``  125.6   247.9  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_33``  343.7   243.1  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_34``  574.7   246.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_35``  1602.1  246.3  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_36``  1833.4  247.4  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_37``  2050.4  246.0  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_38``  13.4    562.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_39``  2072.2  562.4  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_40``  999.7   37.5   2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_41``  940.6   579.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_42``  1276.9  573.0  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_43``  1207.6  323.4  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_44``  907.1   327.3  2    2      2     1     1    1     1     1      1      1    2     6
   ============  ======  =====  ===  =====  ====  ====  ===  ====  ====  =====  =====  ===  ====  ====

From the routed layout, every logic cell lies within 269.5 um (Manhattan) of a spare cell of each
kind, against the limit of 300 um. The farthest cell for each kind:

.. table:: Largest Manhattan distance from a logic cell to a spare cell of each kind (limit 300 um)

   =====  ====================  =======  =============  =====================================  ============  ==============
   kind   cell                  islands  distance (um)  from                                   at (um)       nearest island
   =====  ====================  =======  =============  =====================================  ============  ==============
   inv    ``sg13g2_inv_1``      45       261.8          ``u_lane[1]._6814_``                   1532.4 584.0  ``spare_42``
   nand2  ``sg13g2_nand2_1``    45       261.6          ``u_pass.remaining[0]$_DFFE_PN0P_``    602.2 576.4   ``spare_28``
   nor2   ``sg13g2_nor2_1``     45       264.7          ``u_pass.remaining[0]$_DFFE_PN0P_``    602.2 576.4   ``spare_05``
   and2   ``sg13g2_and2_1``     45       269.5          ``u_lane[1]._6813_``                   1529.5 580.2  ``spare_19``
   or2    ``sg13g2_or2_1``      45       266.6          ``u_pass.remaining[4]$_DFFE_PN0P_``    590.6 580.2   ``spare_04``
   xor2   ``sg13g2_xor2_1``     45       265.6          ``rebuffer4597``                       1524.7 584.0  ``spare_15``
   mux2   ``sg13g2_mux2_1``     45       262.2          ``u_pass.remaining[2]$_DFFE_PN0P_``    590.2 584.0   ``spare_04``
   a21oi  ``sg13g2_a21oi_1``    45       263.4          ``rebuffer8473``                       1527.6 580.2  ``spare_42``
   o21ai  ``sg13g2_o21ai_1``    45       264.7          ``u_lane[1]._6812_``                   1531.9 580.2  ``spare_19``
   buf    ``sg13g2_buf_1``      45       268.4          ``u_regs.windows[9]$_DFFE_PN0P_``      588.7 572.7   ``spare_07``
   flop   ``sg13g2_sdfrbpq_1``  45       254.1          ``u_lane[0].complex_q[13]$_DFFE_PP_``  1516.1 568.9  ``spare_18``
   =====  ====================  =======  =============  =====================================  ============  ==============

The own check ``spare-map`` computes these distances and fails if any exceeds 300 um, if an
island lacks part of its mix, or if the layout can't be read. With the island at the ring's west
end (``spare_38``) taken out of the layout, it fails at 336.9 um, which the fault table of release
2.2 plants in every sign-off run. The spare flops count as ungated, so the gated-flop share is
90.3% (3,786 of 4,193 flops) against release 2.1's 92.3%. At most six more islands would keep it
at 90% or above.

Fill and density
================

The fill stage (``make r22-fill``, ``flow/fill.py`` in release 2.2's copy) adds fill to the top
cell of the final GDS, on the kit's fill datatypes, and the hand-off GDS is that one:

=========  ==============  =======  =============================================================
layer      fill (um2)      shapes   shapes and spacing
=========  ==============  =======  =============================================================
Activ      37,118          3,909    3.4 x 3.4 um down to 1.4 x 1.4 um, off every cell and macro
GatPoly    none            --       the cells and macros give 23.7% against the 15% minimum
Metal1     332,330         33,233   5 x 2 um, 0.42 um from every wire, off the macros
Metal2     451,335         65,556   5 x 2 um down to 1 x 1 um, as Metal1
Metal3     433,600         60,909   as Metal2
Metal4     498,500         62,177   as Metal2
Metal5     735,290         73,529   5 x 2 um, 0.42 um from every wire, also over the macros
TopMetal1  647,450         12,949   5 x 10 um, 3.0 um from the straps and pins
TopMetal2  none            --       kept free for the chip
=========  ==============  =======  =============================================================

Fill keeps 2.1 um from the clock nets and the macros' read-data, address and clock nets on their
own layer, and 1.0 um off their footprint on the layers above and below, because these nets
carry the block's smallest margins. Fill keeps at least half a fill spacing from the die edge and
stays clear of every pin, so abutted instances meet the spacing rules across the join. All fill
is floating. The fill stage fails if any two fill shapes of a layer come closer than the deck's
fill space (0.42 um, 3.0 um on TopMetal1).

Density of the GDS with its fill (``make r22-density``, ``scripts/density.py``, on the fill of
the release commit), in percent, against the kit's rules. The kit's density rules themselves run in sign-off's density
variant ``attock_pic_137m_base_density`` on the same GDS:

=========  ======  ==============  ================  =================  ==============  =======
layer      global  global limits   lowest window     highest window     window limits   verdict
=========  ======  ==============  ================  =================  ==============  =======
Activ      35.51   35.00 to 55.00  34.81 at 0,0      35.83 at 1200,0    25.00 to 65.00  pass
GatPoly    23.72   at least 15.00  22.64 at 800,287  25.65 at 0,287     -               pass
Metal1     40.70   35.00 to 60.00  38.33 at 800,287  43.27 at 0,0       25.00 to 75.00  pass
Metal2     35.74   35.00 to 60.00  31.58 at 800,0    36.66 at 0,287     25.00 to 75.00  pass
Metal3     37.75   35.00 to 60.00  32.70 at 800,0    37.98 at 0,287     25.00 to 75.00  pass
Metal4     39.40   35.00 to 60.00  34.22 at 400,0    39.42 at 1373,287  25.00 to 75.00  pass
Metal5     37.40   35.00 to 60.00  30.79 at 800,0    37.27 at 1373,0    25.00 to 75.00  pass
TopMetal1  37.97   25.00 to 70.00  35.37 at 400,0    38.74 at 1373,0    -               pass
TopMetal2  0.00    25.00 to 70.00  0.00 at 0,0       0.00 at 0,0        -               below
=========  ======  ==============  ================  =================  ==============  =======

Before fill the same GDS had 33.9% Activ, 26.6% Metal1, 16.6 to 19.4% on Metal2 to Metal4, 6.3%
Metal5 and 10.6% TopMetal1.

The chip and TopMetal2
======================

The block draws nothing on TopMetal2, so its global TopMetal2 density is 0% against the kit's 25%
to 70%, the one density rule it can't meet on its own. In the density variant this rule is the one
pending row. The chip must meet it over the row with its own TopMetal2 routing, supply straps and
fill, which it may place anywhere over the block, since the abstract leaves TopMetal2 free. The
chip's density run then covers TopMetal2 over the whole die, the block's area included.

Metal-only changes on release 2.2
=================================

A change after the base layers are made follows release 2.2's layout and changes metal only:

* Every base layer stays as it is: the cells and their places, the spare islands, the filler
  cells and the Activ fill. Only Metal1 to TopMetal1 and their vias change.
* The change takes spare cells from the map above, disconnects their inputs from the island's tie
  nets, and routes them on metal as an ECO stage on release 2.2's routed database, with only the
  changed nets routed again.
* The fill stage runs again on the metal layers the change touched, keeping the Activ fill of
  release 2.2's GDS, for example ``make r22-fill FILL_FLAGS='-rd layers="Metal2 Metal3" -rd
  keep=GDS'``. The density variant and the whole sign-off then run on the new GDS.

Release 2.2.1
=============

Release 2.2.1 takes each level of ``win_start`` as one start (interface, Sample input). A chip
that drives ``win_start`` from a register of a slower synchronous clock may now hold it high for
several compute cycles: the level takes a window once, on its first edge at which a window is
stored and none is processed, and a level that takes no window counts once in
``ERRORS.IGNORED_STARTS``, on its first edge. A strobe of one cycle behaves as in release 2.2.

It is a metal-only change of release 2.2: the same cells in the same places, every base layer and
the Activ fill unchanged, and the same die, pins, abstract geometry, supply straps and TopMetal1.
An instance of release 2.2.1 takes the place of a release 2.2 (or 2.1 or 2.0) instance in the row
with no change to the row, the chip's grid or its routing. ``make r221-views`` holds its abstract
to ``views/2.0/attock_pic.lef`` by geometry, as for release 2.2, and its views are in
``views/2.2.1/``.

Ports and registers
-------------------

No port changes. Two registers are added on the ungated ``clk`` with the port registers'
synchronized reset, both spare scan flops of island ``spare_08``:

================  ===================  ================================================
register          cell                 next state
================  ===================  ================================================
win_start_held    ``spare_08_flop_0``  ``win_start_q``
start_taken       ``spare_08_flop_1``  ``win_start_q && (start_taken || take_window)``
================  ===================  ================================================

The accept and ignore terms of the pass control move off ``win_start_q``: ``take_window`` now
reads ``win_start_q && !start_taken``, and ``ignored_start`` reads ``win_start_q &&
!win_start_held && !take_window``. The root gate's wake term keeps ``win_start_q``, so the gate
opens as before. The two flops join the always-on clock leaf ``clknet_leaf_5_clk`` (three sinks
before, five after, with ``s_axis_tready`` and ``tvalid_q`` among them), and take their reset and
scan enable from buffered nets of the same trees with room (``net7961``, ``net8592``).

The flops join chains 2 and 0, each after the chain's flop nearest the island, so the compute
chains hold 543 to 544 flops as before (chain 2 after ``u_clock.busy_seen[2]``, chain 0 after
``u_sum[0].lane_i[9]``). Chain lengths for the tester:

======  =====  =====  =====  =====  =====  =====  =====  =====
chain   0      1      2      3      4      5      6      7
======  =====  =====  =====  =====  =====  =====  =====  =====
flops   544    544    544    544    543    544    544    298
======  =====  =====  =====  =====  =====  =====  =====  =====

Spare cells used
----------------

The change uses six cells of one island, chosen by ``scripts/eco2_plan.py`` as the island nearest
both the port registers and the pass control (306.1 um summed, against 521.2 um for the next):

===================  ================  ==================  =====================================
cell                 kind              role                distance to the nearest anchor, um
===================  ================  ==================  =====================================
``spare_08_flop_0``  scan flop         ``win_start_held``  151.5
``spare_08_flop_1``  scan flop         ``start_taken``     137.8
``spare_08_or2_0``   OR2               taken or take       139.3
``spare_08_and2_0``  AND2              next start_taken    141.7
``spare_08_nor2_0``  NOR2              accept enable       132.5
``spare_08_nor2_1``  NOR2              ignore enable       133.6
===================  ================  ==================  =====================================

The list of cells in use (``build/r221/flow/eco2_used.txt``) goes with the layout. The spare map
and its reach check count those cells out of their island, so a later change is offered only free
cells: 669 free spare cells in 45 islands, with island ``spare_08`` left without flops, AND2 and
OR2 and with no NOR2. The largest distance from a logic cell to a free spare of each kind grows to
292.4 um (OR2, from ``rebuffer5282`` near the island), against the 300 um limit, so the next change
near the port registers should take its AND2, OR2, NOR2 and flops from ``spare_28`` or ``spare_41``.

The map of release 2.2.1 below is written by ``make r221-spare-map`` from the routed DEF and the
list of cells in use. Kind counts are free cells, and the last column marks the cells in use.

.. table:: Spare islands, places of their cell centres in um, free cells by kind and the cells in use

   ============  ======  =====  ===  =====  ====  ====  ===  ====  ====  =====  =====  ===  ====  ====  =====================================================================
   island        x       y      inv  nand2  nor2  and2  or2  xor2  mux2  a21oi  o21ai  buf  flop  ties  in use
   ============  ======  =====  ===  =====  ====  ====  ===  ====  ====  =====  =====  ===  ====  ====  =====================================================================
   ``spare_00``  160.0   248.9  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_01``  236.3   471.3  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_02``  164.0   833.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_03``  455.2   274.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_04``  455.5   445.1  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_05``  456.4   705.1  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_06``  801.1   192.0  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_07``  734.3   446.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_08``  743.7   707.1  2    2      0     0     0    1     1     1      1      1    0     6     ``nor2_0``, ``nor2_1``, ``and2_0``, ``or2_0``, ``flop_0``, ``flop_1``
   ``spare_09``  810.4   974.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_10``  1048.9  188.0  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_11``  1074.6  453.3  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_12``  1056.2  845.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_13``  1353.6  179.9  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_14``  1370.4  455.1  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_15``  1389.6  712.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_16``  1362.1  930.7  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_17``  1664.5  271.0  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_18``  1665.3  449.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_19``  1659.0  719.7  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_20``  1930.0  246.7  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_21``  1877.6  417.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_22``  1838.0  744.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_23``  2134.0  246.7  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_24``  2113.0  328.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_25``  2135.4  837.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_26``  184.6   839.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_27``  438.4   830.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_28``  607.8   832.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_29``  1606.4  832.8  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_30``  1768.8  838.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_31``  2007.8  838.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_32``  125.6   247.9  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_33``  343.7   243.1  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_34``  574.7   246.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_35``  1602.1  246.3  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_36``  1833.4  247.4  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_37``  2050.4  246.0  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_38``  13.4    562.2  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_39``  2072.2  562.4  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_40``  999.7   37.5   2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_41``  940.6   579.5  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_42``  1276.9  573.0  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_43``  1207.6  323.4  2    2      2     1     1    1     1     1      1      1    2     6
   ``spare_44``  907.1   327.3  2    2      2     1     1    1     1     1      1      1    2     6
   ============  ======  =====  ===  =====  ====  ====  ===  ====  ====  =====  =====  ===  ====  ====  =====================================================================

.. table:: Largest Manhattan distance from a logic cell to a free spare cell of each kind (limit 300 um)

   =====  ====================  =======  =============  ===================================  ============  ==============
   kind   cell                  islands  distance (um)  from                                 at (um)       nearest island
   =====  ====================  =======  =============  ===================================  ============  ==============
   inv    ``sg13g2_inv_1``      45       261.8          ``u_lane[1]._6814_``                 1532.4 584.0  ``spare_42``
   nand2  ``sg13g2_nand2_1``    45       261.6          ``u_pass.remaining[0]$_DFFE_PN0P_``  602.2 576.4   ``spare_28``
   nor2   ``sg13g2_nor2_1``     44       291.1          ``u_seek.clockgate$_8``              781.2 708.8   ``spare_41``
   and2   ``sg13g2_and2_1``     44       290.5          ``rebuffer8409``                     767.0 705.0   ``spare_28``
   or2    ``sg13g2_or2_1``      44       292.4          ``rebuffer5282``                     771.4 705.0   ``spare_28``
   xor2   ``sg13g2_xor2_1``     45       265.6          ``rebuffer4597``                     1524.7 584.0  ``spare_15``
   mux2   ``sg13g2_mux2_1``     45       262.2          ``u_pass.remaining[2]$_DFFE_PN0P_``  590.2 584.0   ``spare_04``
   a21oi  ``sg13g2_a21oi_1``    45       263.4          ``rebuffer8473``                     1527.6 580.2  ``spare_42``
   o21ai  ``sg13g2_o21ai_1``    45       264.7          ``u_lane[1]._6812_``                 1531.9 580.2  ``spare_19``
   buf    ``sg13g2_buf_1``      45       268.4          ``u_regs.windows[9]$_DFFE_PN0P_``    588.7 572.7   ``spare_07``
   flop   ``sg13g2_sdfrbpq_1``  44       287.2          ``rebuffer5282``                     771.4 705.0   ``spare_07``
   =====  ====================  =======  =============  ===================================  ============  ==============

Masks
-----

The layer-by-layer difference of release 2.2's and release 2.2.1's filled GDS files
(``make r221-mask-list``) finds changes on six masks: Metal2, Via1, Via2, Metal3, Via3 and Metal4,
drawn shapes and fill. Every layer below Metal1, Metal1 itself (the new Via1 pads lie inside the
cells' pins), Via4, Metal5, TopVia1 and TopMetal1 with their fill are unchanged. A chip made with
release 2.2's base layers takes release 2.2.1 by those six masks.

Power of release 2.2.1
======================

Release 2.2.1's models carry power in the same statements, built by ``make r221-model-power`` from
its routed netlist with the same workload and ``clk`` at 7.266 ns. The two new flops and four
gates of island ``spare_08`` now switch, and nothing else changes.

=================  ==============  ========  ========
corner             standard cells  SRAMs     total
                   uW              uW        uW
=================  ==============  ========  ========
slow_1p08V_125C    30.99           10.24     41.23
typ_1p20V_25C      7.09            1.67      8.76
fast_1p32V_m40C    15.83           4.55      20.38
=================  ==============  ========  ========

=================  =========  =========  =========  ==========  ===============  ===============
corner             ``clk``    ``clk``    ``clk``    ``clk``     ``ring_in_clk``  ``ring_in_clk``
                   cells, mW  SRAMs, mW  total, mW  pJ a cycle  mW               pJ a cycle
=================  =========  =========  =========  ==========  ===============  ===============
slow_1p08V_125C    17.74      7.80       25.54      185.6       0.391            15.63
typ_1p20V_25C      22.03      9.39       31.42      228.3       0.488            19.53
fast_1p32V_m40C    27.22      12.08      39.30      285.6       0.593            23.72
=================  =========  =========  =========  ==========  ===============  ===============

Full load at the typical corner is 31.91 mW against release 2.2's 31.89 mW, and leakage is release
2.2's to the figures shown. These figures are from the hand-off build of run 28.

Power of release 1.1.2
======================

Release 1.1.2's models carry power in the same statements as release 1.1.1's, built by
``make r112-model-power`` from its routed netlist with the same workload and ``clk`` at 8.477 ns.
The layout is new, so every figure moves a little from release 1.1.1's.

=================  ==============  ========  ========
corner             standard cells  SRAMs     total
                   uW              uW        uW
=================  ==============  ========  ========
slow_1p08V_125C    31.23           10.24     41.47
typ_1p20V_25C      7.06            1.67      8.73
fast_1p32V_m40C    15.73           4.55      20.28
=================  ==============  ========  ========

=================  =========  =========  =========  ==========  ===============  ===============
corner             ``clk``    ``clk``    ``clk``    ``clk``     ``ring_in_clk``  ``ring_in_clk``
                   cells, mW  SRAMs, mW  total, mW  pJ a cycle  mW               pJ a cycle
=================  =========  =========  =========  ==========  ===============  ===============
slow_1p08V_125C    16.44      6.68       23.13      196.0       0.362            14.46
typ_1p20V_25C      20.39      8.04       28.43      241.0       0.452            18.06
fast_1p32V_m40C    25.20      10.35      35.55      301.4       0.547            21.89
=================  =========  =========  =========  ==========  ===============  ===============

Full load at the typical corner is 28.89 mW against release 1.1's 29.15 mW. These figures are from
the hand-off build of run 30.

Power of release 2.2.2
======================

Release 2.2.2's models carry power in the same statements, built by ``make r222-model-power`` from
its routed netlist with the same workload and ``clk`` at 7.266 ns. The three gates of island
``spare_05`` now switch with the ring's frames, and nothing else changes.

=================  ==============  ========  ========
corner             standard cells  SRAMs     total
                   uW              uW        uW
=================  ==============  ========  ========
slow_1p08V_125C    30.99           10.24     41.23
typ_1p20V_25C      7.09            1.67      8.76
fast_1p32V_m40C    15.83           4.55      20.38
=================  ==============  ========  ========

=================  =========  =========  =========  ==========  ===============  ===============
corner             ``clk``    ``clk``    ``clk``    ``clk``     ``ring_in_clk``  ``ring_in_clk``
                   cells, mW  SRAMs, mW  total, mW  pJ a cycle  mW               pJ a cycle
=================  =========  =========  =========  ==========  ===============  ===============
slow_1p08V_125C    17.74      7.80       25.54      185.6       0.391            15.63
typ_1p20V_25C      22.03      9.39       31.42      228.3       0.488            19.53
fast_1p32V_m40C    27.22      12.08      39.30      285.6       0.593            23.72
=================  =========  =========  =========  ==========  ===============  ===============

Every figure equals release 2.2.1's to the digits shown, and full load at the typical corner is
31.91 mW as in release 2.2.1. These figures are from the hand-off build of run 30.
