====================
Attock-PIC interface
====================

This document gives what a neighbour of the block sees: its ports, the stream and ring
protocols, the registers, what each reset does, and the outcome wherever two requests meet on
one register or resource. The function behind it and the number formats are in the Attock-PIC
specification.

A cycle below is one period of ``clk`` (8.477 ns) unless it is called a ring cycle (40 ns).
"Edge e" is a rising edge of the clock named, and a transfer on a valid/ready port is accepted
on the edge at which both are high.

Ports
=====

North edge
----------

======================  =====  =====  ===========  ======================================================
port                    dir    width  budget       function
======================  =====  =====  ===========  ======================================================
``s_axis_tdata``        in     16     3.8 ns in    sample: [7:0] I, [15:8] Q, two's complement
``s_axis_tvalid``       in     1      3.8 ns in    sample valid
``s_axis_tlast``        in     1      3.8 ns in    last beat of a window
``s_axis_tready``       out    1      3.4 ns out   the block takes a sample on this edge
``m_axis_tdata``        out    16     3.4 ns out   cancelled sample: [7:0] I, [15:8] Q
``m_axis_tvalid``       out    1      3.4 ns out   cancelled sample valid
``m_axis_tlast``        out    1      3.4 ns out   sample 2,047 of the window
``m_axis_tready``       in     1      3.8 ns in    the searcher takes the sample
``win_start``           in     1      3.8 ns in    strobe: process the stored window
``win_done``            out    1      3.4 ns out   strobe: the window has been sent
======================  =====  =====  ===========  ======================================================

South edge
----------

======================  =====  =====  ===========  ======================================================
port                    dir    width  budget       function
======================  =====  =====  ===========  ======================================================
``fl_data``             in     32     4.2 ns in    finger word: [31:28] path, [27:14] Q, [13:0] I
``fl_valid``            in     1      4.2 ns in    finger word valid
``fl_ready``            out    1      4.2 ns out   the block takes the finger word
``clk``                 in     1      clock        compute clock, 117.96 MHz
``rst_n``               in     1      async        compute reset, active low
``ring_rst_n``          in     1      async        ring reset, active low
``test_mode``           in     1      static       1 in ``shift``
``scan_en``             in     1      static       1 in ``shift``
``scan_in``             in     8      40%          scan chain inputs, chain 7 in the ring domain
``scan_out``            out    8      40%          scan chain outputs
======================  =====  =====  ===========  ======================================================

West and east edges
-------------------

======================  =====  =====  ===========  ======================================================
port                    dir    width  budget       function
======================  =====  =====  ===========  ======================================================
``ring_in_clk``         in     1      clock        ring clock, 25 MHz, asynchronous to ``clk``
``ring_in_data``        in     8      40% in       ring byte, captured on the rising edge
``ring_in_frame``       in     1      40% in       high for every byte of a frame
``ring_out_clk``        out    1      clock        ``ring_in_clk`` passed through
``ring_out_data``       out    8      40% out      ring byte, launched on the falling edge
``ring_out_frame``      out    1      40% out      frame bit, launched on the falling edge
======================  =====  =====  ===========  ======================================================

The ring ports are on the west (in) and east (out) edges at the same offsets, so neighbouring
instances connect by abutment. Budgets are external delays against the port's clock. In
``shift`` every port has 40% of the 25 MHz period. Every input is registered near its pin and
every output comes from a register.

Sample input
============

``s_axis`` is an AXI4-Stream slave without ``tkeep``, ``tstrb``, ``tid`` or ``tuser``. The source
must hold ``tdata`` and ``tlast`` while ``tvalid`` is high and the beat has not been accepted, as
the protocol requires. ``s_axis_tready`` is a register and does not depend on ``tvalid`` in the
same cycle. Beat n of a window is sample n.

``s_axis_tready`` is low while a window is stored or being processed, while the compute domain
is in reset, and while the root clock gate is closed. A source that raises ``tvalid`` to an idle
block sees ``tready`` rise within three cycles. At the real-time rate of one sample every 48
cycles the gate may close between beats, and each beat then waits up to three cycles.

=================================================  ==============================================================
beats of one window                                outcome
=================================================  ==============================================================
2,048 beats, ``tlast`` on the 2,048th              window stored, ``STATUS.WINDOW_STORED`` = 1, ``tready`` low
                                                   from the edge that accepts the 2,048th beat until the window
                                                   has been processed
``tlast`` on beat k < 2,048                        window discarded, ``ERRORS.BAD_WINDOWS`` + 1, the next beat
                                                   is sample 0
2,048 beats, no ``tlast`` on the 2,048th           window discarded, ``ERRORS.BAD_WINDOWS`` + 1,
                                                   ``STATUS.DISCARDING`` = 1, and every beat up to and including
                                                   the next ``tlast`` is accepted and dropped. The beat after it
                                                   is sample 0
=================================================  ==============================================================

``tlast`` always ends a window. A window is counted once, however long its tail. ``tready``
stays high while beats are discarded.

Cancelled output and strobes
============================

``m_axis`` is an AXI4-Stream master with the same fields. It sends samples 0 to 2,047 of the
processed window in order, with ``tlast`` on sample 2,047, and holds ``tdata``, ``tlast`` and
``tvalid`` until the beat is accepted. ``m_axis_tready`` may fall in any cycle and stay low for
any time. The block then stalls its whole datapath and resumes without loss. Outputs are
identical for every pattern of ``m_axis_tready``.

``win_start`` is sampled on every edge, and each edge at which it is high is one strobe. A
strobe is accepted when a window is stored and none is being processed. The earliest accepted
strobe is the one sampled on the edge after the edge that accepts the 2,048th beat. A strobe that
is not accepted is ignored and counts in ``ERRORS.IGNORED_STARTS``. An accepted strobe takes the
window set (path table, ``PN_TIME``, estimates) and sets ``STATUS.BUSY``.

``win_done`` is high for exactly one cycle, the cycle after the edge that accepts the ``tlast``
beat on ``m_axis``. On the edge that ends that cycle ``STATUS.BUSY`` and
``STATUS.WINDOW_STORED`` clear and ``WINDOWS`` counts, and ``s_axis_tready`` rises within two
cycles after it if the root gate is open.

From the accepted strobe to ``win_done`` a window takes at most 2,070 cycles per pass when
``m_axis_tready`` stays high.

Finger link
===========

The finger link is a valid/ready stream from the finger bank. The source holds ``fl_data``
while ``fl_valid`` is high and the word has not been accepted. ``fl_ready`` is a register, high
while the root gate is open and the compute domain is out of reset. A word offered to an idle
block is accepted within three cycles.

Each accepted word updates the estimate of its path (the specification gives the filter). A
word with a path index of 12 to 15 is accepted and dropped, and counts in
``ERRORS.BAD_PATH_SYMBOLS``. Finger words are accepted at the same rate while a window is
processed. They change the current estimates, never those of the running window.

From release 1.1 a clearing write to ``PATHn`` (another PN_OFFSET, or a DELAY more than 8 away
from the shadow's) sets path n's estimate to 0 on the edge that writes the shadow entry, and the
path's later words filter from 0 (the specification, Clearing writes).

Register ring
=============

The ring is byte-wide. A ring master sends frames into the west port of the first instance, and
each node forwards every byte and the frame bit with a fixed delay of ``RING_DELAY`` = 8 ring
cycles. A node captures on the rising edge of ``ring_in_clk`` and launches on the falling edge,
so the next node captures a byte exactly 8 ring cycles after this one did.

Frame
-----

``ring_in_frame`` is high for every byte of a frame and low for at least one ring cycle between
frames.

=====  ==========  ===========================================================================
byte   name        content
=====  ==========  ===========================================================================
0      HOP         [7] DONE, [6:0] COUNT
1      COMMAND     [0] WRITE, other bits sent as 0 and ignored
2      ADDRESS     register address
3..6   DATA        write data, least significant byte first. The target of a read replaces
                   them with the read data
7      STATUS      [0] ACK (executed), [1] DROPPED (not executed), 0 when sent
=====  ==========  ===========================================================================

Node rules
----------

=================================  =================================================================
HOP byte arriving                  the node
=================================  =================================================================
DONE = 1                           forwards the frame unchanged
DONE = 0, COUNT > 0                forwards it with COUNT - 1 and is not the target
DONE = 0, COUNT = 0                is the target: it forwards HOP as 0x80 (DONE = 1, COUNT = 0),
                                   executes the access and writes its answer into the frame
=================================  =================================================================

The target starts a read when the ADDRESS byte is in and a write when byte 6 is in. The answer
goes into the same frame: read data in bytes 3 to 6 and ACK or DROPPED in byte 7. A dropped read
returns 0xDEADDEAD.

=============================================  ====================================================================
frame arriving at its target                   outcome
=============================================  ====================================================================
8 bytes                                        executed as above
longer than 8 bytes                            executed as above, bytes 8 onwards forwarded unchanged
shorter than 8 bytes, read (3 to 7 bytes)      HOP updated, the read is started and counted like any other, and
                                               the other bytes are forwarded as they came (no data, no STATUS)
7 bytes, write                                 HOP updated, the write is executed, the other bytes forwarded as
                                               they came (no STATUS)
fewer than 7 bytes, write                      HOP updated, nothing executed, the other bytes forwarded as they came
=============================================  ====================================================================

The HOP byte is updated in a short frame too, so that nodes further on never execute an access
that its target has already taken.

Access spacing
--------------

A node holds one mailbox access at a time. Accesses to one node must be started at least 9 ring
cycles apart (the specification derives this from the handshake). Eight-byte frames with one
idle ring cycle between them meet the rule except for a read that follows a write to the same
node, which needs the frame bit low for at least five ring cycles after the write frame. An
access started sooner is executed if the previous handshake has already completed, and is
otherwise answered with DROPPED (reads 0xDEADDEAD) and counted in ``RING_STATUS.DROPPED``. Which
of the two happens depends on the phase of the two clocks and on whether the root clock gate was
closed, so a master keeps the spacing, and a check accepts either outcome for an access started
sooner. Accesses to ``RING_STATUS`` are answered by the node itself and need no spacing.

Registers
=========

Compute registers
-----------------

The compute registers are 32 bits wide and are reached through the mailbox. Bits not listed
read 0 and are ignored on write.

=============  =============  ==================  =====================================================  ========
address        name           access              fields                                                 reset
=============  =============  ==================  =====================================================  ========
0x00 to 0x0B   PATH0..PATH11  read/write          [8:0] PN_OFFSET, [23:12] DELAY, [31] ENABLE            0
0x10           PN_TIME        read/write          [14:0] chip index T0 of sample 0 of the next window    0
                                                  started
0x11           CONTROL        read/write          [2:0] IIR_SHIFT                                        3
0x12           STATUS         read only           [0] WINDOW_STORED, [1] BUSY, [2] DISCARDING            0
0x13           ERRORS         read, any write     [7:0] BAD_WINDOWS, [15:8] IGNORED_STARTS,              0
                              clears              [23:16] BAD_PATH_SYMBOLS, each saturating at 255
0x14           WINDOWS        read only           [15:0] windows completed since reset, wrapping         0
other                         read 0, write                                                          0
                              ignored
=============  =============  ==================  =====================================================  ========

``PATHn`` and ``PN_TIME`` are the shadow copies. The active copies are loaded by the accepted
``win_start`` and cannot be read. An access to any address of this table is executed and
answered with ACK, including writes to read-only and unused addresses, which change nothing.
A write to ``ERRORS`` clears all three counters whatever its data.

Ring register
-------------

``RING_STATUS`` is answered by the ring node alone and works while the compute domain is in
reset.

=======  ===========  ======================  ============================================================  =====
address  name         access                  fields                                                        reset
=======  ===========  ======================  ============================================================  =====
0xFF     RING_STATUS  read, any write clears  [15:0] DROPPED, accesses not executed, saturating at 65,535,    0
                                              [16] COMPUTE_RESET, the compute domain is in reset now
=======  ===========  ======================  ============================================================  =====

An access is counted in DROPPED when it is answered with DROPPED: the compute domain was in
reset, the handshake was still busy with the previous access, or the answer came too late.

Mailbox
=======

The ring node holds the address, the data and the direction of an access stable and raises a
request. The compute side synchronizes the request, copies the held buses into its own
registers on the first edge that sees it, executes the access, and raises an acknowledge with
the read data held beside it. The ring node synchronizes the acknowledge, takes the answer and
drops the request, and the compute side drops the acknowledge when it sees the request low.
Only the request, the acknowledge and the two state machines are reset. The held buses and the
read data have no reset and load only while the handshake is idle.

An access is therefore executed whole on the addressed register, or not at all. A reset of
either domain can drop an access in flight but can never write a register other than the one
addressed, nor a value other than the one sent.

Resets
======

Both resets assert asynchronously and release through a two-flop synchronizer in their own
domain. In ``shift`` the synchronizers are bypassed.

Compute reset alone
-------------------

While ``rst_n`` is low:

* ``s_axis_tready``, ``fl_ready``, ``m_axis_tvalid`` and ``win_done`` are low, and
  ``win_start`` is not sampled.
* All compute registers, the estimator states and the capture position return to their reset
  values. A window being captured or processed is lost, with no ``win_done``. The chip buffer and
  the sum buffer keep their contents, which no later window reads before writing.
* The ring node keeps forwarding. Reads of compute registers return 0xDEADDEAD with DROPPED,
  writes are answered with DROPPED, and both count in ``RING_STATUS.DROPPED``.
  ``RING_STATUS.COMPUTE_RESET`` reads 1. The ring node sees the reset two to three ring cycles
  after it asserts, so an access started in that interval either is dropped the same way or is
  executed and then cleared by the reset.

A source that was sending a window when the reset came sends the rest after it. The block takes
those beats as a new window that ends early on ``tlast``, discards it and counts it in
``BAD_WINDOWS``, so the next full window starts at sample 0. The searcher must drop the part of
a window that it received before the reset.

Ring reset alone
----------------

While ``ring_rst_n`` is low the node neither parses nor forwards: ``ring_out_frame`` and
``ring_out_data`` are low, so a frame passing through is cut short for the nodes after it (they
treat it as a short frame). ``RING_STATUS`` returns to 0. Processing, capture, output and the
finger link go on. A mailbox access that was in flight is executed whole on its addressed
register or not at all, and is not counted, because its frame is cut and the counter is reset.
The compute side sees the request fall, drops its acknowledge and returns to idle.

First cycle after each reset
----------------------------

=====================================================  ======================================================================
access                                                 outcome
=====================================================  ======================================================================
``s_axis`` beat or finger word offered in the first    ``tready`` and ``fl_ready`` are still low in that cycle. They rise on
cycle after ``rst_n``'s synchronized release           the next edge at the earliest, and the offered beat or word is taken
                                                       when they are seen high. The source must not rely on a fixed count.
``win_start`` in the first cycle after the             sampled, ignored (no window is stored) and counted, so
synchronized release                                   ``IGNORED_STARTS`` reads 1
ring access to a compute register started just after   dropped (DROPPED, 0xDEADDEAD) while the ring node has not yet seen the
``rst_n``'s release                                    release, which takes two to three ring cycles, and executed after. A
                                                       request already up when the reset ends is never executed late: the
                                                       compute side starts only after it has seen the request low, and the
                                                       ring node times the access out and counts it.
frame whose HOP byte is captured on the first ring     taken whole if the frame bit was low on the edge before it (that edge
edge after ``ring_rst_n``'s synchronized release       may fall in the reset), otherwise ignored
frame that began before the release                    neither parsed nor forwarded: the node's outputs stay low until the
                                                       frame bit has been seen low, and it takes the next frame
=====================================================  ======================================================================

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register or resource. Where
the order is free, both outcomes are listed, and either is correct.

==========================================================  ==================================================================
case                                                        outcome
==========================================================  ==================================================================
finger word accepted on the same edge as the accepted       the word counts for the next window only. A word accepted on an
``win_start``                                               earlier edge counts for this one
finger word accepted while a window is processed            accepted, changes the current estimates, never the running
                                                            window's
ring write to ``PATHn`` or ``PN_TIME`` executed in the      the running window uses the old value. A write executed on an
cycle in which the block copies the window set              earlier edge is used. The ring side cannot place a write on one
                                                            ``clk`` cycle, so a write whose frame overlaps the start may give
                                                            either window, but the copied entry is always the whole old or the
                                                            whole new word
ring write to ``PATHn`` or ``PN_TIME`` while a window       changes the shadow only, used by the next accepted ``win_start``
is processed
ring write to ``CONTROL`` while finger words arrive         a word whose update falls in the write's cycle uses the old
                                                            IIR_SHIFT, later words the new one. The filter state keeps its
                                                            scale either way
``s_axis`` beat offered while a window is stored or         refused, ``s_axis_tready`` low, and the source holds it
processed
``win_start`` while a window is processed                   ignored, ``IGNORED_STARTS`` + 1
``win_start`` while capture is still running, or in the     ignored, ``IGNORED_STARTS`` + 1 (the window is stored one cycle
cycle of the 2,048th beat                                   after its last beat)
``win_start`` high on consecutive edges                     the first may be accepted, each later one counts as ignored while
                                                            the window is processed
``tlast`` on beat k < 2,048, or missing on the 2,048th      discarded and counted as in Sample input
finger word with path index 12 to 15                        accepted, dropped, ``BAD_PATH_SYMBOLS`` + 1
clearing write to ``PATHn`` (release 1.1)                   path n's state is 0 after the edge that writes the shadow entry.
                                                            A write that keeps PN_OFFSET and moves DELAY by at most 8, or
                                                            changes only ENABLE, keeps the state
clearing write to ``PATHn`` on the edge on which a finger   the word is dropped, and path n's state is 0 after the edge. Its
word of path n updates (release 1.1)                        next word filters from 0
clearing write to ``PATHn`` on the edge on which a finger   the other path's word updates that path as before
word of another path updates (release 1.1)
clearing write to ``PATHn`` executed one edge before the    that window takes the new entry and estimate 0 for path n
cycle that copies the window set (release 1.1)
clearing write to ``PATHn`` executed in the cycle that      that window takes the old entry and the old estimate, the next
copies the window set (release 1.1)                         window the new entry and the estimate filtered from 0
clearing write to ``PATHn`` executed one edge after the     that window keeps the old entry and the old estimate, copied on
cycle that copies the window set (release 1.1)              the edge before, and the next window takes the new ones
``rst_n`` asserted during a write to ``PATHn``              the reset sets every state and shadow entry to 0 whether or not
(release 1.1)                                               the write was executed, and the access is answered as below
access in the first cycle after ``rst_n``'s release         executed as any other once the mailbox starts it; a write to
(release 1.1)                                               ``PATHn`` is compared with the reset entry (0), and clearing a
                                                            state of 0 leaves it 0
write to ``ERRORS`` executed in the cycle in which a        the clear takes the old count and the new event is kept, so that
counter increments                                          counter reads 1 afterwards. The other counters read 0
write to ``RING_STATUS`` in the ring cycle in which an      the same rule: DROPPED reads 1 afterwards
access is dropped
ring read of a register in the cycle in which the           the read returns the value before the update. The update shows in
compute side updates it (``STATUS``, ``ERRORS``,            the next read
``WINDOWS``)
any counter at its limit                                    ``ERRORS`` fields stay at 255, ``DROPPED`` at 65,535, ``WINDOWS``
                                                            wraps to 0
access started less than 9 ring cycles after the previous   not executed, DROPPED, counted
one at the same node
access in flight when ``rst_n`` asserts                     answered with ACK if the answer was in before the reset (a write
                                                            then cleared by it), otherwise DROPPED and counted. No other
                                                            register changes
access in flight when ``ring_rst_n`` asserts                executed whole on its register or not at all, not counted. No other
                                                            register changes
``m_axis_tready`` low when ``win_done`` would follow        ``win_done`` waits for the ``tlast`` beat to be accepted
==========================================================  ==================================================================
