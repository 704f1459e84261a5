diff --git a/doc/interface.rst b/doc/interface.rst
index 7b15943..ad6ff00 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -105,7 +105,7 @@ Cancelled output and strobes
 ``m_axis`` is an AXI4-Stream master with the same fields. It sends samples 0 to 2,047 of the
 processed window in order, with ``tlast`` on sample 2,047, and holds ``tdata``, ``tlast`` and
 ``tvalid`` until the beat is accepted. ``m_axis_tready`` may fall in any cycle and stay low for
-any time. The block then stalls its whole datapath and resumes without loss. Outputs are
+any time. The block then stalls the pass that is sending and resumes without loss. Outputs are
 identical for every pattern of ``m_axis_tready``.
 
 ``win_start`` is sampled on every edge, and each edge at which it is high is one strobe. A
@@ -119,8 +119,8 @@ beat on ``m_axis``. On the edge that ends that cycle ``STATUS.BUSY`` and
 ``STATUS.WINDOW_STORED`` clear and ``WINDOWS`` counts, and ``s_axis_tready`` rises within two
 cycles after it if the root gate is open.
 
-From the accepted strobe to ``win_done`` a window takes at most 2,070 cycles per pass when
-``m_axis_tready`` stays high.
+From the accepted strobe to ``win_done`` a window takes at most 2,048 x passes + 60 cycles (66
+from release 2.0) when ``m_axis_tready`` stays high.
 
 Finger link
 ===========
@@ -206,7 +206,8 @@ access started sooner is executed if the previous handshake has already complete
 otherwise answered with DROPPED (reads 0xDEADDEAD) and counted in ``RING_STATUS.DROPPED``. Which
 of the two happens depends on the phase of the two clocks and on whether the root clock gate was
 closed, so a master keeps the spacing, and a check accepts either outcome for an access started
-sooner. Accesses to ``RING_STATUS`` are answered by the node itself and need no spacing.
+sooner. Accesses to ``RING_STATUS`` are answered by the node itself, need no spacing and do not
+count in the spacing of other accesses.
 
 Registers
 =========
@@ -272,7 +273,8 @@ Resets
 ======
 
 Both resets assert asynchronously and release through a two-flop synchronizer in their own
-domain. In ``shift`` the synchronizers are bypassed.
+domain. ``rst_n`` must stay low for at least three ring cycles (120 ns). In ``shift`` the
+synchronizers are bypassed.
 
 Compute reset alone
 -------------------
@@ -386,8 +388,8 @@ compute side updates it (``STATUS``, ``ERRORS``,            the next read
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
index 3ab4cc3..195c4d2 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -373,11 +373,11 @@ writes the last, and ``u_seek`` loads the next group during the current pass. A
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
@@ -472,6 +472,12 @@ ring domain is. The sum buffer and the chip buffer are not cleared by a reset. T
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
 
