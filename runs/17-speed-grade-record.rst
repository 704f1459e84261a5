Run 17: release 2.0's sign-off recorded
=======================================

Run 16's one failed check was the run record, so this run repeated the whole sign-off with the
record flag, on the layout of run 16 and on commit 48a0444 (``make r2-signoff
SIGNOFF_FLAGS=--record``, clean tree). It wrote the 24 figures of ``attock_pic_137m`` to
``runs/signoff.csv``, which later runs are compared with.

::

    PASS  lock, design, size, bench, placement, structure, grid, antenna, parasitics, electrical,
          crossings, slack, corners, macros, coverage, equiv, constrained, clocks, exceptions, sdc,
          gatesim, power, mutants, routing, ir, lvs, rtl, drc, goals
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attock_pic_137m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals run 16's: setup +0.071 ns, hold +0.086 ns, 28.95 mW, a die of 2,361,312 um2,
30,352 synthesized cells in sign-off's count and 2,063.7 window cycles a pass. The DRC took 39
minutes with the kit's extra rules. The own checks gave run 16's results, the listed miss of the
stitched netlist's four-state check included, so ``make r2-signoff`` still exits with an error.

The macros' leads were then measured on this run's slow-corner parasitics with ``make
r2-macro-leads``, which the commit of this record adds. That rebuilt the layout from synthesis,
since the layout tool's stage entry had changed (39be515), and the final DEF came out equal to run
16's. Every
lead lies inside the designed window:

====================== ============= ============= =============
macro                  lead          least, OCV    read slack
                                     and CRPR
====================== ============= ============= =============
``u_capture.u_ram0``   0.408 ns      0.264 ns      +0.226 ns
``u_capture.u_ram1``   0.418 ns      0.257 ns      +0.225 ns
``u_sum[0].u_ram``     0.432 ns      0.313 ns      +0.093 ns
``u_sum[1].u_ram``     0.431 ns      0.329 ns      +0.119 ns
``u_sum[2].u_ram``     0.441 ns      0.301 ns      +0.071 ns
``u_sum[3].u_ram``     0.431 ns      0.323 ns      +0.109 ns
====================== ============= ============= =============

The final stage's own figures of 0.382 and 0.394 ns for the chip-buffer macros come from its
nominal extraction. Sign-off times the slow corner on its own extraction with the largest RC,
and the check now reads that file and stops on a lead outside 0.40 to 0.45 ns. It was seen to stop
with the window narrowed to 0.43 to 0.45 ns, naming both chip-buffer macros.

Releases 1.0 and 1.1
--------------------

The layout tool's stage entry changed twice for release 2.0 (two report sessions), and every
layout stage's stamp takes it in. After the second change ``make eco1-final`` rebuilt release
1.0 from its floorplan to its final stage and release 1.1's ECO and final stages. Both final
DEFs, dates aside, and both final netlists equal those of run 14 byte for byte. The GDS, the
hand-off views and the layout-sums check were not run again.
