Run 18: chains that end on a reset, and the flow's via resistance
==================================================================

Release 2.0's four-state check of the stitched netlist had found ``scan_out`` unknown after reset
on the six chains that end on registers without a reset (run 16). Commit 9f1344c fixes that in the
scan stage: the last register of every chain must have a reset, and where the placement order
ends on one that has none, the nearest earlier register of the same clock edge that has one (and
is no synchronizer's first stage) takes the end. This run rebuilt the layout from the scan stage
on and ran the whole sign-off and the own checks (``make r2-signoff`` on 9f1344c).

=========  ========  ======================================================
chain      flops     last register
=========  ========  ======================================================
0          617       ``u_lane[0].window_first``
1          618       ``u_sum[2].stage2_last``
2          618       ``u_lane[4].window_first``
3          617       ``u_estimate.state_q[11][6]``
4          618       ``u_estimate.state_i[10][3]``
5          618       ``u_regs.shadow_delay[10][5]``
6          618       ``u_regs.bad_path_symbols[1]``
7          298       ``u_ring.reply_count[2]``
=========  ========  ======================================================

The four-state check of the routed netlist now passes, with no unknown value in 12,193 ``clk``
and 2,214 ring samples, so its row left ``tb/pending``. The scan-shift simulation flushed all
eight chains.

::

    SIGNOFF PASS attock_pic_137m: 30 passed; not applicable: frozen, rebuilt, levels, faults
    CHECK xcheck PASS 0 unknown values in 12193 clk and 2214 ring samples, 2 windows, 4096 beats (netlist build/flow/final.v)
    SCAN SHIFT PASS: 8 chains
    CHECK idle-power PASS 3.9% (limit 15%), idle 1.187 mW, load 30.612 mW, macros excluded

The sign-off kept run 17's figures within the record's 2%: setup +0.064 ns on the ``u_sum[2]``
read (against +0.071 ns), hold +0.089 ns (against +0.086 ns), 28.98 mW and a static drop of
0.126% on ``VDD``. The DRC took 39 minutes.

The macro-lead check failed
---------------------------

On sign-off's slow-corner parasitics, ``u_sum[3]``'s clock led its read registers by 0.451 ns,
just over the 0.45 ns top of the window. The ECO stage, which chooses the macros' clock cells
again on its own extraction, had read 0.435 ns for the same macro.

The two extractions use the same rules file, and the clock nets' capacitance agrees within 1%.
Their resistances do not: summed over the 2,211 clock nets, sign-off's file holds 532 kohm and the
flow's 113 kohm. The flow's timer settings give every via a tenth of the resistance in the
technology LEF (2 ohm for Via1 to Via4, against 20), a database saves that value, and the
extraction reads it from the database. Sign-off sets the cut layers to the LEF's figures before it
extracts. A lead is the difference between the macro's clock branch and those of its read
registers, and the missing via resistance made the flow read ``u_sum[3]``'s 0.016 ns short.

Commit 4136ece records the LEF's cut resistances when the flow loads the technology, and the ECO
and final stages put them back before they extract. A trial rebuild then read the leads after
routing at 0.439 to 0.496 ns, so the ECO stage chose the clock cells of five macros again, and
sign-off's parasitics of the result read:

=====================  ================  ================  ================
macro                  ECO stage         sign-off          read slack
=====================  ================  ================  ================
``u_capture.u_ram0``   0.414 ns          0.409 ns          +0.239 ns
``u_capture.u_ram1``   0.418 ns          0.412 ns          +0.227 ns
``u_sum[0].u_ram``     0.432 ns          0.427 ns          +0.092 ns
``u_sum[1].u_ram``     0.433 ns          0.428 ns          +0.113 ns
``u_sum[2].u_ram``     0.422 ns          0.418 ns          +0.062 ns
``u_sum[3].u_ram``     0.422 ns          0.418 ns          +0.096 ns
=====================  ================  ================  ================

The two readings now agree within 6 ps. The hand-off's parasitics are written from the final
database, so they carry the LEF's via resistance as well.

Two aims that did not help
--------------------------

The worst setup paths are all reads of the sum-buffer macros, so two trials aimed those macros
0.01 ns higher in the window (0.435 ns):

* With the aim in the clock-tree, global-route and ECO stages, the tree came out differently and a
  lane product (``u_lane[0].i_by_q``) fell to +0.054 ns on the ECO stage's extraction.
* With the aim in the ECO stage only, ``u_sum[2]`` kept its routed lead of 0.441 ns, but its worst
  read registers (``stored[15]`` to ``stored[17]``) sit at the early end of its 32 registers'
  spread, 0.381 to 0.470 ns, and gained 2 ps.

Neither was kept. What limits the worst read is the spread of the read registers' clocks under one
macro, not the macro's mean lead.
