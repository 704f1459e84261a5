diff --git a/doc/interface.rst b/doc/interface.rst
index 7b15943..0d59072 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -108,11 +108,63 @@ processed window in order, with ``tlast`` on sample 2,047, and holds ``tdata``,
 any time. The block then stalls its whole datapath and resumes without loss. Outputs are
 identical for every pattern of ``m_axis_tready``.
 
-``win_start`` is sampled on every edge, and each edge at which it is high is one strobe. A
-strobe is accepted when a window is stored and none is being processed. The earliest accepted
-strobe is the one sampled on the edge after the edge that accepts the 2,048th beat. A strobe that
-is not accepted is ignored and counts in ``ERRORS.IGNORED_STARTS``. An accepted strobe takes the
-window set (path table, ``PN_TIME``, estimates) and sets ``STATUS.BUSY``.
+``win_start`` is sampled on every edge. A level is a run of consecutive edges at which it is
+high, and each level is one strobe, however many cycles it lasts. A level is accepted on its
+first edge at which a window is stored and none is being processed, and never again. The
+earliest edge that can accept a level is the one after the edge that accepts the 2,048th beat.
+A level accepted on edge e takes the window set (path table, ``PN_TIME``, estimates) and sets
+``STATUS.BUSY`` on edge e+1.
+
+A level that is not accepted on its first edge is ignored there and counts once in
+``ERRORS.IGNORED_STARTS``, which shows the count from the next edge. None of its later edges
+counts, but the level remains pending while it is high and is accepted on the first later edge
+at which a window is stored and none is processed. A level that rises with the 2,048th beat, or
+while the root gate's wake delays that beat, therefore counts once and then starts its window
+(the specification, Start levels, gives the reason). A level that has started a window does not
+start the next one however long it stays high, so the source must drop ``win_start`` for at least
+one edge between two starts. A compute reset ends a level, and a level that is high on the first
+edge after the reset's synchronized release counts as a level that rises on that edge.
+
+The table gives the outcome of each kind of level. S is the first edge of the level, E0 the edge
+that accepts the 2,048th beat, W the first edge that samples both ``win_start`` and the last
+beat's ``tvalid`` while the root gate is closed, and R the first edge that samples ``win_start``
+after the compute reset's synchronized release. "+ 1 on S" means that the level counts on edge S
+and ``IGNORED_STARTS`` is one higher from edge S+1. A window that comes is the whole cancelled
+window on ``m_axis`` followed by one ``win_done``. The root gate may be open or closed when a
+level rises, since its wake term is the registered level itself, and only a beat that the wake
+delays changes the edges.
+
+=========================================  ===========  =================  ============================  ===============================
+level of ``win_start``                     accepted on  IGNORED_STARTS     ``STATUS.BUSY``               ``m_axis`` window, ``win_done``
+=========================================  ===========  =================  ============================  ===============================
+1 cycle (S) on a stored window, none       S            + 0                1 from S+1 to the end of the  both come
+processed                                                                  ``win_done`` cycle
+2 cycles (S, S+1), the same                S            + 0                as above                      both come
+4 cycles (S to S+3), the same              S            + 0                as above                      both come
+held from S on a stored window until       S            + 0                as above, then 0 while the    both come, once. The level
+after ``win_done``                                                         level is still high           does not start the next window
+high on E0 alone (rises with the 2,048th   never        + 1 on E0          0                             neither. The window stays
+beat)                                                                                                    stored
+rises on S at or before E0, still high on  E0+1         + 1 on S           1 from E0+2                   both come
+E0+1 (for example E0 to E0+3)
+rises on W with the last beat's            W+3          + 1 on W           1 from W+4                    both come
+``tvalid`` while the root gate is closed,
+high on W to W+3 (``tready`` rises on
+W+1, so E0 is W+2)
+the same, high on W to W+2 at most         never        + 1 on W           0                             neither. The window stays
+                                                                                                         stored
+rises on S while a window is processed     never        + 1 on S           1 until the running window's  the running window's only
+(``win_done`` cycle included), 1, 2 or                                     ``win_done`` cycle ends
+4 cycles
+accepted on S, compute reset asserted on   not again    0 from the reset,  0 from the reset              neither. The window is lost
+a later edge of it and released with the                then + 1 on R
+level still high on R
+high on R with no window stored (held      never        + 1 on R           0                             neither
+through the reset or rising on R)
+=========================================  ===========  =================  ============================  ===============================
+
+Releases up to 2.2 take every edge at which ``win_start`` is high as a strobe of its own, so a
+level of four cycles on a stored window starts it and also counts 3 in ``IGNORED_STARTS``.
 
 ``win_done`` is high for exactly one cycle, the cycle after the edge that accepts the ``tlast``
 beat on ``m_axis``. On the edge that ends that cycle ``STATUS.BUSY`` and
@@ -280,7 +332,7 @@ Compute reset alone
 While ``rst_n`` is low:
 
 * ``s_axis_tready``, ``fl_ready``, ``m_axis_tvalid`` and ``win_done`` are low, and
-  ``win_start`` is not sampled.
+  ``win_start`` is not sampled, so a level that is high when the reset asserts ends there.
 * All compute registers, the estimator states and the capture position return to their reset
   values. A window being captured or processed is lost, with no ``win_done``. The chip buffer and
   the sum buffer keep their contents, which no later window reads before writing.
@@ -314,8 +366,9 @@ access                                                 outcome
 ``s_axis`` beat or finger word offered in the first    ``tready`` and ``fl_ready`` are still low in that cycle. They rise on
 cycle after ``rst_n``'s synchronized release           the next edge at the earliest, and the offered beat or word is taken
                                                        when they are seen high. The source must not rely on a fixed count.
-``win_start`` in the first cycle after the             sampled, ignored (no window is stored) and counted, so
-synchronized release                                   ``IGNORED_STARTS`` reads 1
+``win_start`` high in the first cycle after the        sampled as a level that rises there, ignored (no window is stored)
+synchronized release                                   and counted once, so ``IGNORED_STARTS`` reads 1 however long the
+                                                       level stays high
 ring access to a compute register started just after   dropped (DROPPED, 0xDEADDEAD) while the ring node has not yet seen the
 ``rst_n``'s release                                    release, which takes two to three ring cycles, and executed after. A
                                                        request already up when the reset ends is never executed late: the
@@ -336,8 +389,8 @@ the order is free, both outcomes are listed, and either is correct.
 ==========================================================  ==================================================================
 case                                                        outcome
 ==========================================================  ==================================================================
-finger word accepted on the same edge as the accepted       the word counts for the next window only. A word accepted on an
-``win_start``                                               earlier edge counts for this one
+finger word accepted on the edge that accepts a             the word counts for the next window only. A word accepted on an
+``win_start`` level                                         earlier edge counts for this one
 finger word accepted while a window is processed            accepted, changes the current estimates, never the running
                                                             window's
 ring write to ``PATHn`` or ``PN_TIME`` executed in the      the running window uses the old value. A write executed on an
@@ -352,11 +405,12 @@ ring write to ``CONTROL`` while finger words arrive         a word whose update
                                                             scale either way
 ``s_axis`` beat offered while a window is stored or         refused, ``s_axis_tready`` low, and the source holds it
 processed
-``win_start`` while a window is processed                   ignored, ``IGNORED_STARTS`` + 1
-``win_start`` while capture is still running, or in the     ignored, ``IGNORED_STARTS`` + 1 (the window is stored one cycle
-cycle of the 2,048th beat                                   after its last beat)
-``win_start`` high on consecutive edges                     the first may be accepted, each later one counts as ignored while
-                                                            the window is processed
+``win_start`` level that rises while a window is            ignored, ``IGNORED_STARTS`` + 1 on its first edge only. It starts a
+processed                                                   later window only if it is still high when that window is stored
+``win_start`` level that rises while capture is still       ``IGNORED_STARTS`` + 1 on its first edge (the window is stored one
+running, or with the 2,048th beat                           cycle after its last beat). If it is still high on the edge after
+                                                            the one that accepts the 2,048th beat, it is accepted there
+``win_start`` high on consecutive edges                     one strobe, as in Cancelled output and strobes
 ``tlast`` on beat k < 2,048, or missing on the 2,048th      discarded and counted as in Sample input
 finger word with path index 12 to 15                        accepted, dropped, ``BAD_PATH_SYMBOLS`` + 1
 clearing write to ``PATHn`` (release 1.1)                   path n's state is 0 after the edge that writes the shadow entry.
diff --git a/doc/specification.rst b/doc/specification.rst
index 3ab4cc3..23e0d6b 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -83,8 +83,10 @@ the rules).
 Start and window set
 --------------------
 
-``win_start`` is a one-cycle strobe. It is accepted only while a window is stored and none is
-being processed, otherwise it is ignored and counted in ``ERRORS.IGNORED_STARTS``. On the
+``win_start`` starts the stored window. The source may hold it high for one cycle or for several,
+and each level is one strobe. A level is accepted on its first edge at which a window is stored
+and none is being processed. A level that is not accepted on its first edge is counted once in
+``ERRORS.IGNORED_STARTS`` and may still be accepted on a later edge (see Start levels). On the
 accepted strobe the block copies:
 
 * the shadow path table (``PATH0`` to ``PATH11``) into the active table,
@@ -92,8 +94,8 @@ accepted strobe the block copies:
 * the 12 current channel estimates into the window's estimate set,
 
 and sets ``STATUS.BUSY``. Every pass of the window uses this set. Ring writes and finger
-symbols accepted in the strobe's cycle or later change only the next window, so the output
-does not depend on when symbols arrive or how long the searcher stalls the output.
+symbols accepted on the edge that accepts the level, or later, change only the next window, so
+the output does not depend on when symbols arrive or how long the searcher stalls the output.
 
 Passes and output
 -----------------
@@ -125,6 +127,49 @@ and the first of the next are in the lanes together, and each uses its own path'
 ``win_done`` pulses for one cycle after the last output beat is accepted. ``STATUS.BUSY`` and
 ``STATUS.WINDOW_STORED`` clear with it, ``WINDOWS`` counts it, and capture opens again.
 
+Start levels (release 2.2.1)
+----------------------------
+
+A chip that drives ``win_start`` from a register of a slower synchronous clock holds it high for
+several compute cycles. From a quarter of the compute clock (34.41 MHz, 28 times the chip rate)
+it is high on four edges. Release 2.2 took every such edge as a strobe, accepted the first one if
+a window was stored and counted the other three in ``IGNORED_STARTS``, so every window read as
+three faults. From release 2.2.1 each level is one strobe:
+
+* A level is accepted on its first edge at which a window is stored and none is processed, and
+  never again. A level held across the whole window starts it once, and it does not start the
+  next window, so the source must drop ``win_start`` for at least one edge between two starts.
+* A level that is not accepted on its first edge is counted once, on that edge, and none of its
+  later edges counts. It remains pending while it is high, so a level that rises with the 2,048th
+  beat, or while the root gate's wake delays that beat, counts once and is then accepted on the
+  edge after the window is stored.
+* A compute reset ends a level. A level that is high on the first edge after the reset's release
+  counts as a level that rises on that edge. No window is stored then, so it is counted.
+
+We cannot simply detect the rising edge of ``win_start``. The window is stored on the edge after
+the one that accepts its last beat, so a level that rises with the 2,048th beat has its rising
+edge one cycle too early. That one strobe would be ignored, and the window would stay stored with
+``s_axis_tready`` low and no ``win_done`` until the source raised ``win_start`` again. A quarter-rate
+source meets this case whenever it raises ``win_start`` in the cycle that sends its last beat
+(DR-35).
+
+``clock_control`` keeps two registers beside the port register ``win_start_q``, on the ungated
+clock and with the port registers' reset. ``win_start_held`` is the level one edge late, and
+``start_taken`` is set once the level has taken a window and clears with the level:
+
+::
+
+    win_start_held <= win_start_q
+    start_taken    <= win_start_q && (start_taken || take_window)
+    start_event     = win_start_q && !start_taken
+    take_window     = start_event && window_stored && !busy
+    ignored_start   = win_start_q && !win_start_held && !take_window
+
+``pass_control`` forms ``take_window`` and ``ignored_start``, and the register file counts
+``ignored_start`` as before. The root gate's wake term stays on ``win_start_q``, so the gate opens
+for the first edge of a level as it did, and a level held high keeps the gate open. The interface
+document (Cancelled output and strobes) gives the outcome of each kind of level edge by edge.
+
 Number formats
 ==============
 
