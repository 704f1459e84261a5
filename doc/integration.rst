==============================
Attock-PIC integration notes
==============================

Attock-PIC is handed to chip integration as the hard macro ``attock_pic``. The baseband places
four of them west to east in one row, ``attock_row``, one per receive chain, and the register
ring runs through all four by abutment. These notes give what the chip team needs to place,
connect, power and time that row. Ports, protocols and registers are in the Attock-PIC interface
document.

The figures below come from the routed database of the current layout run, which has not been
through a whole sign-off run yet. They are rebuilt with the views, so the numbers in
``build/handoff`` are the ones to use.

Views
=====

``make handoff`` writes every view into ``build/handoff``. All of them are taken from one copy
of the routed database, and the GDS is accepted only if the flow's final DEF is the layout of
that copy, so a layout run that ends in the meantime cannot mix two layouts.

==============================  ==================================================================
file                            contents
==============================  ==================================================================
``attock_pic.gds``              layout with the cells and the six SRAMs merged
``attock_pic.lef``              abstract: size, pins with their antenna data, obstructions,
                                supply pins on TopMetal1
``attock_pic.v``                netlist of the routed block, fill cells included
``attock_pic.sdc``              functional constraints as timed on the routed block, port budgets
                                resolved against a register clock pin, without driving cells
``attock_pic_CORNER.lib``       timing view, one cell ``attock_pic`` in library
                                ``attock_pic_CORNER``
``attock_pic_CORNER.spef``      parasitics of the routed block at that corner
``attock_row.v``                netlist of the four-instance row, described below
==============================  ==================================================================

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

Outline and pins
================

The outline is 2,130.44 x 1,065.22 um. Every instance is placed R0, because a mirrored instance
would put its ring input on the east edge and the ring would no longer meet by abutment. Signal pins
are 0.2 um wide and 0.72 um deep, on a 4.8 um pitch along the north and south edges and a
4.2 um pitch along the west and east edges. The table gives the pin centres.

=====  ============================================  ======  ========================
edge   pins                                          layer   centres, um
=====  ============================================  ======  ========================
north  ``s_axis_tdata``, ``_tvalid``, ``_tlast``,    Metal2  x = 730.56 to 816.96
       ``_tready``
north  ``m_axis_tdata``, ``_tvalid``, ``_tlast``,    Metal2  x = 1,308.48 to 1,404.48
       ``_tready``, ``win_start``, ``win_done``
south  ``scan_in``                                   Metal2  x = 858.72 to 892.32
south  ``fl_data``, ``fl_valid``, ``fl_ready``       Metal2  x = 897.12 to 1,055.52
south  ``clk``, ``rst_n``, ``ring_rst_n``,           Metal2  x = 1,065.12 to 1,089.12
       ``test_mode``, ``scan_en``
south  ``scan_out``                                  Metal2  x = 1,093.92 to 1,127.52
west   ``ring_in_data``, ``_frame``, ``_clk``        Metal3  y = 514.08 to 551.88
east   ``ring_out_data``, ``_frame``, ``_clk``       Metal3  y = 514.08 to 551.88
=====  ============================================  ======  ========================

Abutment
--------

Each east pin of the ring sits at exactly the height of its west partner, so instance k's
``ring_out_*`` pins touch instance k+1's ``ring_in_*`` pins when the outlines abut, and the row
needs no wire between the instances. The row's netlist step reads the abstract and stops if any
pair fails to meet on the same layer and span.

=======================  ======================  ============
west pin                 east pin                centre y, um
=======================  ======================  ============
``ring_in_data[0]``      ``ring_out_data[0]``    514.08
``ring_in_data[k]``      ``ring_out_data[k]``    514.08 + 4.2 k
``ring_in_data[7]``      ``ring_out_data[7]``    543.48
``ring_in_frame``        ``ring_out_frame``      547.68
``ring_in_clk``          ``ring_out_clk``        551.88
=======================  ======================  ============

The ring inputs load their driver heavily, because their wires run well into the block: the
views give 0.242 pF on each ``ring_in_data`` pin and 0.101 pF on ``ring_in_clk`` at the slow
corner, and the row's timing below includes it. The abstract carries the antenna areas of every
pin, gate area on the inputs and the driver's diffusion on the outputs, so a chip-level antenna
check sees both halves of an abutted ring net.

Supply
------

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 4 um wide, from y = 7.34 um to
y = 1,058.62 um. Each net repeats every 75 um, and the two nets alternate 37.5 um apart:

=====  =======  ==========================================
net    straps   left edge of strap n, um
=====  =======  ==========================================
VSS    29       22.03 + 75 n, up to 2,122.03
VDD    28       59.53 + 75 n, up to 2,084.53
=====  =======  ==========================================

The chip's grid joins them from TopMetal2 with TopVia2 wherever its straps cross. Below
TopMetal1 the block's own grid (Metal5 straps and Metal1 rails) and its signals fill the
outline, and the abstract obstructs Metal1 to Metal5 everywhere but at the pins. TopMetal1 is
free between the straps, and TopMetal2 is free over the whole block for the chip's routing
across the array. The block's static IR drop is budgeted at 2.5% per rail from these straps, so
the chip's own drop down to TopMetal1 comes on top of it.

Timing views
============

Each view is written in a session of its own, with only that corner's libraries and
parasitics. With several corners loaded, the fast view would get the slow clock-to-output and
hide hold at the top. The constraints are the block's functional ones without their
``set_driving_cell`` lines, since a driving cell on the clock port would be counted into every
arc. ``test_mode`` and ``scan_en`` are held at 0, so the views describe functional timing only.

Delay arcs (clock-to-output and the forwarded ring clock) hold nominal delays, each with a late
table and an early one. The early table sits in the timing group that carries an ``sdf_cond``,
and a timer that takes the larger of two parallel arcs for setup and the smaller for hold uses
both as intended. Setup and hold arcs already contain the block's 5% derates on the paths
behind the pin. At the top, derate the views' delay arcs like any cell and leave their
constraint arcs at 1, which is what ``set_timing_derate`` does unless ``-cell_check`` is given.

The resets are asynchronous inputs. The views state their recovery at the synchronizers as a
setup arc, and have no hold arc for them, as the block's constraints declare none.

Clock insertion
---------------

Every arc counts from the clock pins, so the views carry the insertion delay of the block's own
trees. The baseband's tree only has to deliver ``clk`` to the four ``clk`` pins with equal
arrival. The block's trees are built for at most 2.7 ns of insertion and 0.6 ns of skew at the
slow corner. The table gives what the views hold at a sharp edge on the pin, with the mean over
the registers from the block's own timing.

=================  =========  =========  ==========  ===============  ==========================
corner             ``clk``    ``clk``    ``clk``     ``ring_in_clk``  ``ring_in_clk`` to
                   earliest   latest     mean        mean             ``ring_out_clk``, no load
=================  =========  =========  ==========  ===============  ==========================
slow_1p08V_125C    0.91 ns    1.35 ns    1.26 ns     0.57 ns          0.76 ns
typ_1p20V_25C      0.59 ns    0.85 ns    0.80 ns     0.38 ns          0.49 ns
fast_1p32V_m40C    0.39 ns    0.57 ns    0.54 ns     0.27 ns          0.35 ns
=================  =========  =========  ==========  ===============  ==========================

The earliest ``clk`` sinks are the SRAM clock pins, which the tree runs about 0.3 ns ahead of
their read registers. The ring clock is forwarded, not balanced, so each instance adds its own
delay from ``ring_in_clk`` to ``ring_out_clk``, with its neighbour's 0.1 pF on the pin. Across
the four instances of the row, ``ring_out_clk`` at the east end trails ``ring_in_clk`` at the
west end by about 4.7 ns at the slow corner, 2.9 ns at the typical and 1.9 ns at the fast. Ring
data leaves every instance on the falling edge and is captured on the rising one, so this
delay costs no margin inside the row.

Time the views with propagated clocks. With an ideal clock the timer takes each view's own
insertion (its clock-tree-path arcs, about 1.3 ns for ``clk`` at the slow corner) off every
arc, as it does at a register's clock pin.

Model accuracy
--------------

``make check-models`` holds every port arc of each view to the routed netlist with the same
corner's SPEF (``handoff/compare_models.py``). Both are timed in OpenSTA under the same clocks,
derates, case analysis and exceptions, each port at a zero delay against one clock at a time.
An input is compared by the slack of each check behind it, an output by its arrival, for every
clock edge, data transition, early and late, at two operating points: a 0.05 ns edge into a
5 fF load, and a 0.25 ns edge into the block's 20 fF budget load. A difference over 100 ps, an
arc of the view without a partner in the netlist, a path of the netlist without a partner in the
view, or a session that does not finish fails the target.

=================  ========  =========  ================  ===================================
corner             arcs      figures    worst difference  at
=================  ========  =========  ================  ===================================
slow_1p08V_125C    224       876        +70 ps            ``s_axis_tready`` late, rising,
                                                          0.25 ns into 20 fF
typ_1p20V_25C      224       876        +45 ps            the same
fast_1p32V_m40C    224       876        +29 ps            the same
=================  ========  =========  ================  ===================================

At an output a positive difference means that the view's arrival is the later, and at an
input a negative one means that the view's slack is the smaller. The bounds on the reset
inputs (``set_max_delay`` from the ports) stand in place of their checks, while the view
states the checks themselves, so these bounds are left out of the comparison.

The row
=======

``make row-timing`` builds ``attock_row`` from the hand-off views and times it flat twice at
each corner: once with the four instances as the Liberty view of that corner, and once as the
routed netlist with each instance's SPEF read under its own path. The netlist
(``build/handoff/attock_row.v``) is written by ``handoff/row.py`` from the abstract:

* ``u_pic0`` to ``u_pic3`` sit west to east.
* The ``ring_out_*`` pins of instance k drive the ``ring_in_*`` pins of instance k+1 over wires
  named after the driving pin with its instance's suffix (``ring_out_data_0`` joins ``u_pic0``
  and ``u_pic1``).
* ``ring_in_*`` of ``u_pic0`` and ``ring_out_*`` of ``u_pic3`` are the row's ring ports.
* Every other port of instance k is a row port with the suffix ``_k`` (``clk_2``,
  ``s_axis_tdata_3``).

The row's constraints (``handoff/row.sdc``) follow the block's. ``clk`` is one clock with the
four ``clk_k`` ports as its sources, ``ring_clk`` enters at ``ring_in_clk``, and ``ring_out_clk``
is generated on the east port from it. Every instance gets the block's port budgets, drivers,
loads, case analysis and crossing bounds, with the same uncertainties and 5% derates. The row
has no registers of its own to take a mean clock arrival from, so its budgets count from the
clock edge at the row's pins, alike in both timings. This charges the first instance's ring
insertion to the west input's hold, which the block's own constraints count from the mean
arrival instead.

The ring paths are those through any ring pin of an instance: from the west ports into
``u_pic0``, from each instance into the next, and from ``u_pic3`` to the east ports.

===============  =====  =========  =========  ==========  ==========================
corner           check  views      netlists   difference  worst path
===============  =====  =========  =========  ==========  ==========================
slow_1p08V_125C  setup  3.185 ns   3.221 ns   -36 ps      east, ``ring_out_data[1]``
slow_1p08V_125C  hold   0.048 ns   0.073 ns   -25 ps      west, ``ring_in_frame``
typ_1p20V_25C    setup  3.459 ns   3.482 ns   -23 ps      east
typ_1p20V_25C    hold   -0.043 ns  -0.019 ns  -24 ps      west
fast_1p32V_m40C  setup  3.554 ns   3.568 ns   -14 ps      east
fast_1p32V_m40C  hold   -0.082 ns  -0.060 ns  -22 ps      west
===============  =====  =========  =========  ==========  ==========================

The two timings agree within 100 ps at every corner, on the worst ring path and on each part
of the ring alone. The largest part difference is on the links between instances, where the
views read setup 46 to 81 ps short. About 30 ps of that at the slow corner is the credit for
the clock path that launch and capture share inside the launching instance, which the flat
timing gives back and the views cannot see. The rest is split between the driving view's
clock-to-output into its neighbour's pin and the receiving view's setup arc, each a few tens
of picoseconds on the safe side.

The negative hold at the west end at the typical and fast corners comes from the row's budget
at the pins, not from the block. Counted from the mean arrival, as the block's constraints
count it, the same path gains the first instance's mean ring insertion (0.38 ns at the typical
corner, 0.27 ns at the fast). In the baseband the ring master launches on the falling edge as
every instance does, which leaves half a ring period of hold margin.

Each instance's SPEF holds only its own half of a net that crosses the abutment or a row port,
and the flat timing joins the halves at the abutted pin. A timer that annotates an instance's
SPEF only on nets driven inside that instance loses the receiving half. OpenSTA's own flat run
of the row read 0.003 pF in place of 0.2 pF on the west net of ``ring_in_data[2]``, and a west
hold 200 ps shorter, so the figures above come from a timer that joins them.

Checks and how they fail
========================

Each target fails on a check that cannot run, and each was seen to fail once on a bad input.

``make handoff`` stops on a session that stops, on driving cells left in the constraints of
the views, on a flow DEF that is not the layout of the copied database, and, at the row's
netlist, on ring pins that do not meet. A copy of the abstract with ``ring_out_data[1]`` moved
up by 0.42 um gave::

    row: ring_in_data[1] [('Metal3', 518.18, 518.38)] and ring_out_data[1] [('Metal3', 518.6, 518.8)] do not meet
    row: attock_pic does not abut west to east

``make check-models`` fails on a figure more than 100 ps off, an arc or a path without a
partner, and a session that does not finish or warns about the constraints. A copy of the slow
view with its late rising ``m_axis_tvalid`` arc raised by 200 ps gave::

    models: slow_1p08V_125C: m_axis_tvalid max clk rise-edge rise at 0.25 ns, 0.02 pF: model 2.417 ns, netlist 2.199 ns, +218 ps
    models: slow_1p08V_125C: FAIL, 2 faults

The same view without the hold arc of ``ring_in_frame`` gave four "missing in the model" faults,
and a SPEF that did not exist ended the run with "cannot compare".

``make row-timing`` fails where the two timings of any part of the ring differ by more than
100 ps, or where a part is timed in only one of them. A copy of the slow view with its late
``ring_out_data[1]`` arc raised by 200 ps gave::

    slow_1p08V_125C  ring      setup  2.975      3.221        -246           over 100 ps
    slow_1p08V_125C  link0to1  setup  17.586     17.873       -287           over 100 ps

What the views do not cover
===========================

* Scan shift. The views hold functional timing only, with ``test_mode`` and ``scan_en`` at 0.
  A shift-mode view would be written the same way from the shift constraints.
* Noise and crosstalk. Couplings are kept in the SPEF but timed as grounded capacitance.
* Power. There is no power view, and the row's IR drop depends on the chip's grid above
  TopMetal1.
* The row's layout. There is no row GDS, so DRC across the abutment and the antenna ratio of
  the joined ring nets are not checked at the row level.
* Sign-off. The block has not passed a whole sign-off run, so the views are those of the
  current layout, not of a signed-off one.
