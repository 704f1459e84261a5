Run 07: ring inputs timed at the pin, clean first global route, ECO stage
=========================================================================

This run rebuilt the block from synthesis on the layout changes of commits 15d5cb6 to 146569b
and ran ``make signoff SIGNOFF_FLAGS=--record RUN=07``. Sign-off failed one item, and the run was
stopped during DRC once the cause was known, so it wrote no record and its folder was emptied by
run 08.

Changes
-------

The locked limits now time ``ring_in_data`` and ``ring_in_frame`` against ``ring_in_clk`` at the
pin and bound the die area to 2,270,000 um2. The functional constraints take the ring inputs from
the clock edge at the pin (0 to 16 ns of the 40 ns ring period), so the clock tree's insertion now
counts against their hold and the layout pads it inside the block. The ring clock's tree has 298
sinks with 0.72 ns of insertion at the slow corner and 0.33 ns at the fast one.

Global routing of run 06 reached zero overflow, but only after eight rounds from a first route
with 1,685 overflowing tracks on 1,173 gcell edges. Its record gave "2 edges", which was the last
printed round and not the result: the stage routes without ``-allow_congestion``, so it stops on
any overflow left. The first round's congestion report (one marker a gcell edge, grouped here by
100 um squares) showed two causes::

    x 1300-1400 y 100-200: 15 vertical, capacity 8 for 9   u_lane[1]
    x 1800-1900 y 400-500: 14 (12 vertical)                 u_lane[3]
    x 1600-1700 y 300-400: 12 vertical, capacity 5 for 7   u_lane[4], u_sum[3]
    x 1200-1300 y 700-800: 10 (9 horizontal)                port buffers, u_capture
    x  800- 900 y 700-900: 10 (9 horizontal)                port buffers, u_capture

103 of the 111 vertical markers lay under a TopMetal1 strap. The via stack from each strap down to
a Metal1 rail was as wide as the 4 um strap, which closed every vertical track of Metal2 to Metal5
beneath it. The horizontal markers sat at the four macro corners that form the mouths of the
chip-buffer channel. There the placement picture showed no cell in the channel at all: the
detailed placer took the channel's 50% partial blockage for a full one, and all 198 capture
registers crowded the two mouths. The stacks now have two columns of cuts and the channel has no
blockage. Judged at global route on the same netlist:

==========================  ===========================  ======  =============  ==============
change                      first route, overflow        rounds  tightest area  setup at GR
==========================  ===========================  ======  =============  ==============
none (as run 06)            1,685 tracks, 1,173 edges    8       101%           +1.029 ns
stacks of two columns       747 tracks, 472 edges        5       101%           +0.745 ns
no channel blockage         1,338 tracks, 1,048 edges    6       99%            +1.153 ns
both                        428 tracks, 354 edges        2       93%            +1.176 ns
==========================  ===========================  ======  =============  ==============

The floorplan check now asks for at least half of the chip buffer's registers in the channel, in
place of the blockage. It reads 114 of 198 here and 0 of 198 on run 06's placement, which fails it.

The new engineering-change stage (``flow/eco.tcl``) ran between routing and the final stage. On
one nominal extraction spread to the corners as sign-off does, it found setup +1.180 ns at the
slow corner, hold +0.201 ns slow and +0.068 ns fast and no limit broken, so it repaired nothing and
passed the routed database on.

Results
-------

The final stage read setup +1.193 ns and hold +0.186 / +0.086 ns (slow / fast), with 33,601 cells
of 550,226 um2 and 58.9% utilization. Hand-off, views and row timing passed, and the row's west
entry met hold from the row's pins at every corner (+0.455 ns slow on the models).

Sign-off passed 27 checks up to ``rtl`` and failed one::

    FAIL  electrical   18 of 19 items passed, 110 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

The scan stitching stage puts a buffer on every scan port, and the clock-tree stage's setup repair
had removed the one of ``scan_in[7]``. In run 06 a repair buffer happened to stand in its place.
The scan port buffers are now dont_touch once wired (commit dae6669), which changes the layout
from the scan stage on. DRC, ``levels``, the faults and the record were not reached, and the own
checks of ``make signoff`` did not run.
