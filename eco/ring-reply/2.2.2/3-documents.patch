diff --git a/doc/interface.rst b/doc/interface.rst
index 0d59072..fe734e0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -105,25 +105,27 @@ Cancelled output and strobes
 ``m_axis`` is an AXI4-Stream master with the same fields. It sends samples 0 to 2,047 of the
 processed window in order, with ``tlast`` on sample 2,047, and holds ``tdata``, ``tlast`` and
 ``tvalid`` until the beat is accepted. ``m_axis_tready`` may fall in any cycle and stay low for
-any time. The block then stalls its whole datapath and resumes without loss. Outputs are
+any time. The block then stalls the pass that is sending and resumes without loss. Outputs are
 identical for every pattern of ``m_axis_tready``.
 
 ``win_start`` is sampled on every edge. A level is a run of consecutive edges at which it is
 high, and each level is one strobe, however many cycles it lasts. A level is accepted on its
 first edge at which a window is stored and none is being processed, and never again. The
 earliest edge that can accept a level is the one after the edge that accepts the 2,048th beat.
-A level accepted on edge e takes the window set (path table, ``PN_TIME``, estimates) and sets
-``STATUS.BUSY`` on edge e+1.
+A source that raises ``win_start`` before its last beat has been accepted holds it until the
+edge after the one that accepts that beat. A level accepted on edge e takes the window set (path
+table, ``PN_TIME``, estimates) and sets ``STATUS.BUSY`` on edge e+1.
 
 A level that is not accepted on its first edge is ignored there and counts once in
 ``ERRORS.IGNORED_STARTS``, which shows the count from the next edge. None of its later edges
 counts, but the level remains pending while it is high and is accepted on the first later edge
 at which a window is stored and none is processed. A level that rises with the 2,048th beat, or
-while the root gate's wake delays that beat, therefore counts once and then starts its window
-(the specification, Start levels, gives the reason). A level that has started a window does not
-start the next one however long it stays high, so the source must drop ``win_start`` for at least
-one edge between two starts. A compute reset ends a level, and a level that is high on the first
-edge after the reset's synchronized release counts as a level that rises on that edge.
+while the root gate's wake delays that beat, counts once and starts its window if it is still
+high on the edge after the one that accepts that beat (the specification, Start levels, gives
+the reason). A level that has started a window does not start the next one however long it stays
+high, so the source must drop ``win_start`` for at least one edge between two starts. A compute
+reset ends a level, and a level that is high on the first edge after the reset's synchronized
+release counts as a level that rises on that edge.
 
 The table gives the outcome of each kind of level. S is the first edge of the level, E0 the edge
 that accepts the 2,048th beat, W the first edge that samples both ``win_start`` and the last
@@ -171,8 +173,8 @@ beat on ``m_axis``. On the edge that ends that cycle ``STATUS.BUSY`` and
 ``STATUS.WINDOW_STORED`` clear and ``WINDOWS`` counts, and ``s_axis_tready`` rises within two
 cycles after it if the root gate is open.
 
-From the accepted strobe to ``win_done`` a window takes at most 2,070 cycles per pass when
-``m_axis_tready`` stays high.
+From the accepted strobe to ``win_done`` a window takes at most 2,048 x passes + 60 cycles (66
+from release 2.0) when ``m_axis_tready`` stays high.
 
 Finger link
 ===========
@@ -258,7 +260,8 @@ access started sooner is executed if the previous handshake has already complete
 otherwise answered with DROPPED (reads 0xDEADDEAD) and counted in ``RING_STATUS.DROPPED``. Which
 of the two happens depends on the phase of the two clocks and on whether the root clock gate was
 closed, so a master keeps the spacing, and a check accepts either outcome for an access started
-sooner. Accesses to ``RING_STATUS`` are answered by the node itself and need no spacing.
+sooner. Accesses to ``RING_STATUS`` are answered by the node itself, need no spacing and do not
+count in the spacing of other accesses.
 
 Registers
 =========
@@ -324,7 +327,8 @@ Resets
 ======
 
 Both resets assert asynchronously and release through a two-flop synchronizer in their own
-domain. In ``shift`` the synchronizers are bypassed.
+domain. ``rst_n`` must stay low for at least three ring cycles (120 ns). In ``shift`` the
+synchronizers are bypassed.
 
 Compute reset alone
 -------------------
@@ -440,8 +444,8 @@ compute side updates it (``STATUS``, ``ERRORS``,            the next read
 ``WINDOWS``)
 any counter at its limit                                    ``ERRORS`` fields stay at 255, ``DROPPED`` at 65,535, ``WINDOWS``
                                                             wraps to 0
-access started less than 9 ring cycles after the previous   not executed, DROPPED, counted
-one at the same node
+access started less than 9 ring cycles after the previous   executed if the previous handshake has completed, otherwise
+one at the same node                                        DROPPED and counted. Either is correct
 access in flight when ``rst_n`` asserts                     answered with ACK if the answer was in before the reset (a write
                                                             then cleared by it), otherwise DROPPED and counted. No other
                                                             register changes
diff --git a/doc/specification.rst b/doc/specification.rst
index 23e0d6b..4da97a2 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -141,8 +141,8 @@ three faults. From release 2.2.1 each level is one strobe:
   next window, so the source must drop ``win_start`` for at least one edge between two starts.
 * A level that is not accepted on its first edge is counted once, on that edge, and none of its
   later edges counts. It remains pending while it is high, so a level that rises with the 2,048th
-  beat, or while the root gate's wake delays that beat, counts once and is then accepted on the
-  edge after the window is stored.
+  beat, or while the root gate's wake delays that beat, counts once and starts its window if it
+  is still high on the edge after the one that accepts that beat.
 * A compute reset ends a level. A level that is high on the first edge after the reset's release
   counts as a level that rises on that edge. No window is stored then, so it is counted.
 
@@ -418,11 +418,11 @@ writes the last, and ``u_seek`` loads the next group during the current pass. A
     cycles = 2,048 x passes + (first seek + pipeline fill + drain)
 
 from the accepted ``win_start`` to ``win_done``. We budget the overhead at 60 cycles (about 40
-for the first seek and the rest for the lane, lane-sum and output pipelines), so a window must
-take at most 2,070 cycles per pass. Twelve paths with five lanes give 3 passes and at most 6,204
-cycles, or 52.6 us, against 833 us of samples in the window. The testbench's sustained workload
-reports the cycles per pass: 6,190 cycles for three passes (2,063 a pass), of which 46 are
-overhead.
+for the first seek and the rest for the lane, lane-sum and output pipelines), so a window of
+three passes takes at most 2,070 cycles per pass. Twelve paths with five lanes give 3 passes and
+at most 6,204 cycles, or 52.6 us, against 833 us of samples in the window. The testbench's
+sustained workload reports the cycles per pass: 6,190 cycles for three passes (2,063 a pass), of
+which 46 are overhead.
 
 Memories
 ========
@@ -517,6 +517,12 @@ ring domain is. The sum buffer and the chip buffer are not cleared by a reset. T
 never reads the sum buffer and a window is always captured whole before it is used, so their
 old contents never reach the output.
 
+The ring node samples the compute reset through a two-flop synchronizer on ``ring_clk`` and,
+with one edge lost to metastability, can still raise a request on the third ring edge after the
+assertion, so ``rst_n`` must stay low for at least three ring cycles (120 ns), which makes that
+request find the compute domain still in reset and be dropped instead of being executed by a
+compute side that has already left reset.
+
 Modes
 -----
 
