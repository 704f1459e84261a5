========================
Attock-PIC design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. They worked concrete cases through it and reported the faults they could show, each with
its failing case. A second review of the plan added DR-13 to DR-16, the review of the
release 1.1 change plan (clearing writes, delivered as an ECO on the routed release 1.0
database) added DR-17 to DR-20, and the review of the release 2.0 speed-grade plan (137.63 MHz,
built from a copy of its own) added DR-21 to DR-25, and the review of the release 2.1 plan (the
speed grade at release 1.1's energy per cycle) added DR-26 to DR-31, that of release 2.2 (the
tape-out base) DR-32 to DR-34, and that of release 2.2.1 (one start per held ``win_start`` level,
as a metal-only change) DR-35 to DR-38. Every fix below is part of the specification and the
interface document, of the ECO's flow and sign-off configuration, or of release 2.0's, 2.1's,
2.2's and 2.2.1's copies of the sources and their flows. Bench runs are named by their ``test=`` argument
(case files in ``tests/cases``), and model tests by their file in ``model/tests``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 33 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - With four lanes an 8-path window leaves paths 0 to 3 in the sum buffer. A following
       3-path window has one pass that is both first and last, reads that stale sum and
       subtracts it. After power-up it reads uninitialized memory and sends X.
     - The first pass never reads and takes the stored sum as zero. A one-pass window sends
       sat(x - L), a window with no path sat(x), with -128 sent as -127.
     - tb run test=paths (0, 1 and ``LANES`` paths after longer windows, -128 samples),
       tb run test=resets (one-pass window after a reset in the last pass), model tests
       test_window.py and test_block.py, four-state simulation of the first two windows
       after reset (``make xcheck``, RTL and synthesized netlist)
   * - DR-02
     - high
     - ``m_axis_tready`` falls for one cycle in the last pass. The registers hold through their
       gates but the macros are still read, so a pin register takes word n+1 in the slot of n.
     - Every macro's memory and read enables are qualified by ``advance``. A macro that is not
       read keeps its read data.
     - tb run test=stalls (single-cycle stalls at every pipeline phase of the last pass)
   * - DR-03
     - high
     - At a pass boundary lane 0 moves from path 0 to path 4 while samples 2,045 to 2,047 of
       path 0 are still in its pipeline, so they take path 4's estimate. With 5 paths, lanes 1
       to 3 switch off early.
     - A path's parameters enter its lane with sample 0 and travel down the pipeline with the
       data.
     - tb runs test=paths and test=boundaries (12-path and 5-path windows, pass boundaries
       compared)
   * - DR-04
     - high
     - Finger symbols keep arriving during a 53 us window. A symbol for path 9 at cycle 3,000
       changes the window's third pass but one for path 1 does not, so the output depends on
       symbol timing and back-pressure.
     - ``win_start`` copies the 12 estimates into the window's set. Symbols accepted on the
       strobe's edge or later count for the next window.
     - tb run test=fingers (traffic for every path during windows, a symbol on either side of
       ``win_start``)
   * - DR-05
     - high
     - The write of sample 511 reaches the first sum macro three cycles after the read side has
       moved on. With port enables taken from the read index, samples 509 to 511, 1,021 to
       1,023, 1,533 to 1,535 and 2,045 to 2,047 are never written.
     - The read and write sides of a port are enabled from the index that travels with their
       own data. A port is active for 512 cycles plus its read-to-write latency.
     - tb run test=boundaries (every quarter and pass boundary, with back-pressure around them)
   * - DR-06
     - high
     - After reset the root gate is closed and ``s_axis_tready`` is 0. A source that waits for
       ready never sends the beat that would wake the block. The finger link deadlocks the
       same way.
     - ``s_axis_tvalid``, ``fl_valid``, ``win_start`` and the mailbox request are registered in
       an always-on group that wakes the gate and drives the ready outputs.
     - tb run test=wake (paced capture with gaps, lone finger words, ring accesses and
       ``win_start`` to an idle block)
   * - DR-07
     - high
     - A ring write to an idle block wakes it and sets the acknowledge. The request falls, the
       gate closes on the next edge and the acknowledge is never cleared, so the next access
       hangs. ``win_done`` can stay high the same way.
     - The gate closes only after every unit has reported idle through a registered flag for
       eight cycles. The request is synchronized once for both the wake logic and the register
       file. The ready outputs fall with the last gated edge.
     - tb run test=wake (back-to-back ring accesses to an idle block, ``win_done`` low after
       every window)
   * - DR-08
     - high
     - A ring reset arrives while the compute side still sees the request. The held address and
       data clear, and the compute side writes a reset value or a mix of old and new bits to a
       wrong register. A compute reset with the acknowledge high returns a partly cleared word.
     - Only the request, the acknowledge and the state machines are reset. The held buses and
       read data have no reset and load only while idle, and the compute side copies them on
       the request edge. An access in flight is dropped and counted, never sent elsewhere.
     - tb run test=resets (ring reset at each ``clk`` phase after a write request, compute
       reset over the cycles after a read request, no other register changed)
   * - DR-09
     - medium
     - The IIR state held y x 2^k. With y = 200 settled at k = 2, writing k = 5 reads
       800 >> 5 = 25, eight times too small, for about 70 windows, and going back saturates.
     - The state keeps 7 fixed fraction bits, S ← S + (((x << 7) - S) >>> k).
     - model test test_estimator.py (k changed from 2 to 5 and back on a settled path),
       tb run test=fingers (IIR_SHIFT changes in mid-stream)
   * - DR-10
     - medium
     - Hold fixes sized from the macro's 0.85 ns hold at 8 ps slews miss by about 0.2 ns,
       because at clock slews of 0.2 to 0.35 ns the slow corner needs 0.97 to 1.11 ns.
     - The slew-dependent hold times are used, one delay cell is budgeted on each of the 304
       driven macro inputs, and the clock slew at the macro pins is capped at 0.25 ns.
     - run record 05: hold repaired at the slow and fast corners after the clock tree, 306
       hold cells of which 256 sit on macro inputs, and sign-off's hold slack of +0.153 ns
       (slow) and +0.062 ns (fast) on the extracted layout; clock slew at the macro pins at
       most 0.076 ns
   * - DR-11
     - low
     - With the chip buffer read once per word, the odd sample is read a cycle early and
       reaches the port after five edges, at the limit with no margin.
     - The chip buffer is read in every cycle of the last pass, so every sample takes four
       edges.
     - own latency check (``make latency``): 4 edges for every sample of a two-pass and a
       one-pass window, against the limit of 5
   * - DR-12
     - low
     - The unit table summed to 30,050 cells, not the 29,000 that the plan stated.
     - Corrected to about 30,500 cells with the estimate copy, plus about 300 hold cells.
     - first synthesis: cells counted by unit (``scripts/unit_cells.py``), ``LANES`` set from
       them to 5 (run record 01: 27,965 cells with five lanes)
   * - DR-13
     - high
     - Nothing tells the block which PN chip sample 0 of a window belongs to. The lanes can
       only regenerate the pilots at a chip phase they know, so the regenerated sum is
       misaligned with the samples and nothing is cancelled.
     - ``PN_TIME`` holds the chip index T0 of sample 0 of the next window. The accepted
       ``win_start`` copies it, and ``pn_seek`` adds it to each path's offset and delay.
     - tb run test=edges (the same samples at PN_TIME 123, 124 and 32,767), tb run test=paths
       (PN wrap), model tests test_window.py (start window and lane schedule)
   * - DR-14
     - high
     - Beats that arrive between the end of capture and ``win_start`` are written over the
       stored window, or start a new window that the next ``win_start`` takes half-written.
     - ``s_axis_tready`` falls on the edge that accepts the 2,048th beat and stays low until
       ``win_done``.
     - tb run test=edges (next window offered while one is stored and processed,
       ``win_start`` in the cycle of the last beat), model test test_block.py
   * - DR-15
     - high
     - A compute reset during capture sets the write position to 0 while the source goes on.
       The rest of the window is taken as the start of the next one, and every later window is
       shifted by the same number of samples.
     - ``tlast`` always ends a window and returns the position to 0. A window that ends early
       or runs past 2,048 beats is discarded and counted in ``BAD_WINDOWS``.
     - tb run test=resets (compute reset in mid-capture), tb run test=edges (short and long
       windows), model test test_block.py
   * - DR-16
     - medium
     - A ring reset in mid-frame at one node cuts the frame for the nodes after it, and the
       reset node starts parsing in the middle of the next bytes. A partial frame could then
       execute an access with a wrong address or data, and a node could take a data byte as a
       HOP byte.
     - The frame bit is high for the whole frame. A frame shorter than 8 bytes executes nothing
       that it has not completed, and its HOP byte is still updated. After a ring reset the
       node neither parses nor forwards until it has seen the frame bit low.
     - tb run test=resets (ring reset while a frame's COMMAND byte is in, a frame in the first
       ring cycle after the release), tb run test=edges (frames of 3, 6, 9 and 11 bytes),
       model test test_block.py

   * - DR-17
     - medium
     - Each of the 504 state registers gets a new next-state function. Copying their fan-in
       cones from the resynthesized netlist stops only at registers, so the whole shared update
       (12:1 state select, subtract, shift and add, about 1,270 cells) is removed and about
       1,950 cells are added, against a goal of 1,400.
     - The ECO splices the change in at the release netlist's own nets, found by query: one gate
       per state bit after the shared sum, the compare and decode, the terms into the per-path
       clock-gate enables and the clear buffers. It copies no cone. Goal: at most 1,600 cells
       added, none removed or moved.
     - ECO sign-off (``signoff/attock_pic_eco1.toml``): frozen figures cells_added,
       cells_removed and cells_moved against the goals, equivalence of the ECO netlist with the
       resynthesized patched RTL, and the RTL check against the patched RTL (runs 10 and 11)
   * - DR-18
     - medium
     - PATH3 tracks pilot A at DELAY 16 with e = (199, 0). Software moves the slot to another ray
       of pilot A at DELAY 168 whose channel is (-60, 120). PN_OFFSET and ENABLE are unchanged,
       so nothing is cleared, and the next windows regenerate the new ray with (199, 0), leaving
       a residual of magnitude 285 against the ray's own 134.
     - A write also clears when DELAY moves by more than 8 (one chip) either way. Tracking steps
       of at most one chip keep the state.
     - tb run test=eco1 (DELAY steps of +8 and -8 keep the state, +9 and -9 clear it, a
       same-pilot ray move in mid-traffic), model test test_clearing.py
   * - DR-19
     - low
     - Path 2 is settled at e = 199. Software disables it for one window and enables it again
       with the same PN_OFFSET. A clear on the ENABLE rise throws the kept estimate away, so the
       next window cancels nothing on path 2. A slot written disabled with a new pilot and
       trained while off is cleared a second time when enabled.
     - ENABLE has no effect on the state. A new pilot always brings a new PN_OFFSET, and DR-18
       covers a new ray.
     - tb run test=eco1 (disable and re-enable with the same entry keeps the state, a new pilot
       written while disabled clears once and trains), model test test_clearing.py
   * - DR-20
     - low
     - If the RTL needs one added flop, the frozen clock-tree check fails on the added sink, the
       scan-shift check reads release 1.0's chain lengths and fails, and the specification's
       balanced chains are one bit apart.
     - An added flop is named under the frozen table's except with its reason, the scan lengths
       are regenerated from the ECO netlist, and the specification's scan paragraph is amended.
     - The ECO adds no flop, so the frozen clock tree is unchanged and no exception is listed.
       The scan-shift check runs through every chain of the ECO netlist (runs 11 and 12)

   * - DR-21
     - high
     - The estimator's state update is release 1.1's worst path (``symbol_path[3]`` to
       ``state_q[4][20]``, +0.661 ns at 8.477 ns, about 7.19 ns to D), so about -0.55 ns at
       7.266 ns, and the speed-grade plan did not list it. It is a loop. With k = 1 and two
       words x = 100 for path 4 on back-to-back cycles the model gives S = 6,400 then 9,600
       (e = 4). A two-stage update without forwarding reads S = 0 twice and ends at 6,400
       (e = 3). Forwarding alone moves a word accepted in the cycle before ``win_start`` past
       take_window, out of the window it must count in.
     - The update is listed in the stage budget and retimed so that every word still updates
       its state on the edge after it is accepted (the state select a cycle ahead with a
       same-path bypass, or an update unit for each path), and its cells are counted.
     - estimator unit bench (``tb/unit/channel_estimator_tb.sv``: back-to-back words of one
       path at every k, words on the edges around take_window and around a clearing edge), the
       locked top-level testbench at 7.266 ns (all 12 runs of release 1.1), and the update's
       slack at first placement in the stage-budget report (runs 15 and 16), and the sign-off
       bench and gate-level simulation at 7.266 ns in every sign-off of release 2.0 (runs 16 to
       20)
   * - DR-22
     - high
     - The macro read budget took 0.25 ns of register setup. The flow's scan flops need 0.32 to
       0.34 ns at the slow corner (0.318 to 0.352 ns at the library's sharpest slews), so a
       read needs 6.61 x 1.05 + 0.32 + 0.25 = 7.51 ns from the macro's clock. At the planned
       lead of 0.30 ns, the 5% derate on the clock branches that a macro and its registers do
       not share (about 0.07 ns) leaves no slack before any wire.
     - Every macro clock leads its read-data registers by 0.40 to 0.45 ns at the slow corner,
       measured with propagated clocks, OCV and CRPR, and the rest of the tree stays within
       0.15 to 0.20 ns of the read-data registers, so that skew over every compute sink stays
       within 0.6 ns.
     - the clock-tree stage's lead and read-slack lines for the six macros, the macro-lead check
       on sign-off's slow-corner parasitics (``make r2-macro-leads``), and the flow's own check of
       skew and insertion over every compute sink (run 16). The macro-lead check failed on
       sign-off's parasitics in run 18 (0.451 ns), because the flow extracted without the
       technology's via resistance, and passes since that fix (runs 19 and 20)
   * - DR-23
     - medium
     - A seek at two exponent bits a cycle, planned at 43 cycles, has seven steps and never
       applies k[0]. For the regeneration example of the specification (q = 88) the lane loads
       W(44), and sample 0 uses chips 55 to 44 instead of 99 to 88, so every window fails. The
       eight steps that a 15-bit index needs take 48 cycles, which with the extra lane stage
       spend 16 of the 20 cycles left.
     - The three-bit step is split into two registered halves with two lanes interleaved, which
       is preferred. A two-bit seek takes eight steps and 48 cycles.
     - ``pn_seek`` unit bench against the model's jump-ahead for odd k and for the inserted
       chip, and the workload run's window cycles (at most 2,070 a pass; 2,063.7 in runs 16, 19
       and 20)
   * - DR-24
     - medium
     - Release 1.0's outline holds 441,131 um² of cells at 54.0%. The added flops (about
       27,000 um²) and the clearing logic (about 10,000 um²) bring it to about 55.7% at RTL
       freeze, which breaks the specification's utilization and the floorplan check.
     - Release 2.0 derives its outline from its own synthesized area at 54%, 2:1, with the pins
       on the same edges in the same order and each east pin at its west partner's offset
       (about 2,160 x 1,080 um). The die-area goal joins the limits at release 2.0's RTL
       freeze.
     - floorplan check and abstract check on release 2.0's layout (pin edges, order and
       east-west offsets), and the outline lines of the floorplan log (runs 15 and 16); the
       die-area goal of the locked limits, at most 2,364,000 um², met with 2,361,312 um²
       (runs 19 and 20)
   * - DR-25
     - medium
     - Releases 1.0 and 1.1 build from ``rtl/``, ``constraints/`` and ``flow/`` in place and
       from a patched copy. Putting the clearing write and the new pipeline into those sources
       makes the locked ECO patch fail to apply in CI, and release 1.0 would resynthesize at
       7.266 ns with ``LANE_DEPTH`` = 4 and lose its layout sums.
     - Release 2.0 builds from a copy of its own (release 1.1's patched sources with the speed
       grade's changes on top), with its own period, constraints and flow settings.
     - ``make r2-tree`` (the copy), ``make check-r2-bench`` (release 2.0's top-level bench
       files and cases equal release 1.1's, and it fails on a changed file), and the committed
       views and layout sums of releases 1.0 and 1.1, unchanged; all three held in the release
       run of release 2.0 (run 20)

   * - DR-26
     - high
     - Lane 2 is idle in pass 3 of a 12-path window and takes path 2 in pass 1 of the next. If
       each stage loads on its own active bit, still 0 from pass 3 when sample 0 arrives, the
       later stages miss sample 0, lanes 2 to 4 drop out of its sum, and output beat 0 of the
       next window differs from the model. A compute reset in pass 3 does the same.
     - Each stage's enable is ``advance`` and the active bit of the stage before it, the chip
       windows take the preload with the first sample's own bit, and a stage's own bit only
       forces the product to 0 at the last stage.
     - Lane unit bench ``regen_lane_idle_tb`` (40 windows that leave the lane idle in their
       last pass and use it in the next, stalls swept over sample 0 at every boundary, compute
       resets in the idle pass); it fails on the stage-own-bit copy of the lane, which is the
       planted fault ``r21_stage_own_active_bit``; tb runs test=workload and test=paths on RTL
       and netlists (runs 22 and 23)
   * - DR-27
     - high
     - The energy gap is 35.2 pJ a cycle. Holding idle lanes saves about 5 pJ and three real
       multiplies under 1 pJ, so the registers stay about 25 pJ above release 1.1 unless the
       product registers of working lanes go.
     - A power report by unit and group sets the budget by group before any RTL change. The
       complex product is formed in one stage with one partial-product tree per component,
       which removes the 480 real-product flops, and widths are cut to the value range. The
       three-multiply form is dropped.
     - ``make r2-power-units`` and ``make r21-power-units`` (run 21, 210.83 pJ for release
       2.0), the budget in the specification (Energy per cycle), and sign-off's energy goal
       of ``attock_pic_137m_lp`` (runs 22 and 23)
   * - DR-28
     - high
     - A bench written from the plan would expect a pass to use an estimate updated in the pass
       before it, and disabling path 3 in pass 1 would regroup pass 2 and drop path 5.
     - A change while a window runs changes only the next window, because every pass takes the
       set copied at the accepted ``win_start``.
     - tb runs test=fingers and test=paths; unit bench ``window_set_tb`` (register file,
       estimator, pass control and seek together, with paths disabled, estimates changed and a
       clearing write during a window)
   * - DR-29
     - low
     - A third shaping sum for the pre-add a + b would lengthen the shaping stage by up to
       about 1 ns at the slow corner.
     - Dropped with the three-multiply form (DR-27).
     - ``make r21-stage-budget`` at placement (run 22)
   * - DR-30
     - low
     - A tree held only to 0.6 ns over every sink with the macros 0.40 to 0.45 ns early can put
       one bank 0.55 ns after another, against the stage budget's 0.3 ns between gated
       branches, with fast-corner hold at +0.090 ns.
     - The tree keeps at most 0.3 ns between gated branches, the rest within the read-data
       registers' window, and at most 0.12 ns of clock slew at the macro pins.
     - The clock-tree and final stages' measures by branch, which stop the stage on a miss;
       ``make r21-macro-leads``; sign-off's hold at the fast corner in both modes (runs 22 and
       23)
   * - DR-31
     - low
     - "Scan shift and capture clock every flop" is wrong for capture, where the gates' test
       enable follows ``scan_en`` at 0 and the lane gates follow ``advance`` and the active bit.
     - Scan shift clocks every flop, and in capture the gates follow their functional enables.
     - ``make r21-scan-shift`` through all eight chains and ``make r21-gated-flops`` on the
       routed netlist (runs 22 and 23)
   * - DR-32
     - high
     - The block has no TopMetal2, which the specification keeps for the chip. With the density
       rules on, TM2.c (at least 25% global) reads 0% on every run, the kit's rules cannot be
       waived, and a pending row makes every run of that configuration SIGNOFF OPEN, so its
       release run fails.
     - The density rules run in a variant of release 2.2's configuration,
       ``attock_pic_137m_base_density``, with the same locked limits on the same final GDS. Its one
       pending row is TopMetal2's global rule with the specification's reason. The release
       configuration ``attock_pic_137m_base`` runs without them and must reach SIGNOFF PASS.
     - The density variant in ``make r22-variants`` (runs 26 and 27), every other density rule
       passing; ``attock_pic_137m_base`` with the release bars (run 27)
   * - DR-33
     - high
     - Islands placed after global placement hold scan flops with tied clocks and scan enables. The
       stitching stage stops at the first one with no clock from a port, the floorplan check
       reports scan flops off ``scan_en``, and the landing check's equivalence meets registers
       that nothing reads.
     - The islands are inserted by a stage of their own between scan stitching and the clock tree,
       under the prefix ``spare_``, so the placed netlist that CI proves never holds them. The
       stage checks' list of unclocked registers, the floorplan check and the gated-flop check
       pass over the prefix with a written reason, and spare flops count as ungated.
     - ``make r22-equivalence`` on the placed netlist (CI), ``make r22-scan-shift`` through every
       chain and ``make r22-gated-flops`` on the routed netlist with spares, 90.3% (runs 26 and 27)
   * - DR-34
     - low
     - Islands shared out by cell count give the four sum ports about 2.7 of 45 islands, while each
       port's registers run along a 680 um macro edge, and the ring's east exit gets none.
     - Islands go on a 300 um coverage grid first, then one or more to each separate group of
       logic (three to each sum port's strip, the ring's two ends, the finger link), then by cell
       count up to about 2% of the cells.
     - ``make r22-spare-map``: the spare map in the integration notes and the largest distance
       from a logic cell to each kind of spare cell, 269.5 um against 300 (runs 26 and 27)
   * - DR-35
     - high
     - A quarter-rate source holds ``win_start`` on E0 to E3, and E0 accepts the 2,048th beat, so
       the window is stored from E1. With pure edge detection the only strobe is E0's, which is
       ignored, and E1 to E3 give none. The window stays stored, ``s_axis_tready`` stays low and
       ``win_done`` never comes. The same happens when the root gate's wake delays the last beat,
       and for a level held across a whole window.
     - A level is used up only when it takes a window: ``start_taken`` holds while the level stays
       high after a take, ``start_event = win_start_q && !start_taken``, and ``win_start_held``
       lets a level that takes no window on its first edge count once, there. Two spare flops and
       four gates of one island.
     - The top-level ``levels`` run on RTL and on the routed netlist (levels of 1, 2 and 4 edges,
       levels with the 2,048th beat and behind the wake, a level held across a window, a level
       while busy, resets inside a level), ``model/tests/test_levels.py``, and the unit benches
       ``clock_control_tb`` and ``pass_control_tb`` (runs 28 and 29)
   * - DR-36
     - medium
     - The fill stage's keep mode checks kept fill only for spacing on its own layer. A new clock
       wire routed on Metal4 under kept Metal5 fill would see the other nets' fill increase while
       the fill's timing bound assumed the clock class's, and the fill stage would pass.
     - The new clock branch routes on Metal2 and Metal3, the fill runs again on every layer next to
       a changed clock wire (Metal1 to Metal4), and the kept-fill check holds kept fill to the
       clock and macro nets' own-layer spacing and footprint rule on the new layout.
     - The fault ``r221_kept_fill_over_clock`` (a kept Metal4 fill shape over the new branch's
       Metal3) and the fill's timing bound of release 2.2.1 in run 28's record
   * - DR-37
     - low
     - The compute chains hold 543 and 544 flops. A new flop stitched next to ``win_start_q`` in a
       544-flop chain makes it 545, and the chain check on the ECO's DEF, which holds unused spare
       flops on no chain, would count them as flops off the chains and fail.
     - Each new flop goes into a shorter chain (2 and 0), next to that chain's flop nearest its
       island, and the chain check passes over spare flops whose clocks are tied, as the gated-flop
       check does. A spare flop with a clock must be on a chain.
     - ``make r221-check-floorplan`` and the shift simulation through every chain on the routed
       netlist (``make r221-scan-shift``), and the fault ``r221_spare_flop_unstitched`` (runs 28
       and 29)
   * - DR-38
     - low
     - The spare map flags a spare whose input leaves its tie net or whose output drives a load, so
       the reach check would fail on release 2.2.1 and a later change would be offered cells
       already used.
     - The ECO stage writes the list of spare cells it used, and the spare map, its reach check and
       the final stage's census count them out of their islands' mix and give the reach without
       them.
     - ``make r221-spare-map`` with the list (292.4 um against 300), the drop-island fault on
       release 2.2.1 and the fault ``r221_stale_used_spare``; the map in the integration notes marks
       the six cells in use (runs 28 and 29)

Two further cases were raised and need no change. With the full 2.7 ns of insertion charged to
the launch clock an output port keeps only about 2 ns. Port budgets count from the mean clock
arrival at the registers, so the insertion is not charged, and the port registers must be
clocked within 300 ps of that mean, which the sign-off clock check holds. A fifth lane adds
about 5,000 cells and gains nothing at 12 paths, but it saves a pass for windows of 5, 9 and
10 paths and the requirements allow 3 to 5 lanes, so ``LANES`` is still set from the first
synthesis. A lane came out at about 3,900 cells there, and five lanes came nearest the
estimate.

The review of the release 1.1 plan noted two more points without a failing case. The new path
from the register file's access registers to the estimator's state registers and clock gates
crosses about 1.1 mm of the core, so its slack is timed at every corner and given in the ECO's
run record. Each release keeps its own committed views (``views/`` and ``views/1.1/``), so that
both sign-off configurations check their rebuilt views.
