Run 02: trial placement with four lanes
=======================================

The first placement ran the floorplan of the specification on the four-lane netlist: the sum
macros in the corners with their pins facing the centre band, the chip-buffer stack at the north
middle, scan flops swapped in after the floorplan and the clock gates in. The outline was sized
at 54% of the core from the synthesized area, a 2:1 die of 2,089.00 x 1,044.50 um.

The worst setup slack after detailed placement was +0.992 ns with no negative slack, against a
goal of -0.42 ns (5% of the period). The worst paths were the sum macros' read data into the
registers at their pins::

    u_sum[q].u_ram.u_macro/A_DOUT -> u_sum[q].stored[*]   arrival 6.90 ns, required 7.89 ns

and ``u_seek``'s lane index into its chip-index arithmetic at the same slack. Utilization was
57.6% once the scan flops had replaced the plain ones. No slew, capacitance or fanout limit was
broken.

The stage's cell area was not kept, since the build folder was reused for the next runs. The
metal-5 straps cover only the macros in this and the next run, not the whole core, because
straps parallel to the Metal1 rails left the grid builder with unconnected rails. The rails
reach the grid through via stacks where the TopMetal1 straps cross them. Static IR drop has not
been analysed.
