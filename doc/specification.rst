=========================
Attock-PIC specification
=========================

Attock-PIC is the forward-link pilot interference canceller of a cdma2000 handset baseband. The
searcher misses weak neighbour pilots that sit behind the serving pilot and the strong
neighbours, so we take a window of received samples, regenerate the strong pilots from the
paths that the finger bank is tracking, and subtract them before the searcher reads the window.

The block is a hard macro in IHP SG13G2, clocked at 117.96 MHz (96 times the chip rate of
1.2288 Mcps). Four instances are abutted in a row, one per receive chain (two antennas, two
carriers), and the register ring runs through all four. The signed-off level is
``attock_pic``. The row ``attock_row`` is built from the hand-off views and has no cells of its
own. Ports, the register map, the ring frame and the outcome of every request that can meet
another are given in the Attock-PIC interface document.

Function
========

A window is 2,048 samples of 8-bit I and Q at two samples per chip, so it spans 1,024 chips
(833 us of air time). The block works on one window at a time:

#. Capture. The sample source streams the window on ``s_axis``, one sample a beat, with
   ``tlast`` on the 2,048th. The samples go into the chip buffer.
#. Start. ``win_start`` copies the path table, the PN time and the 12 channel estimates into
   the window's own set. Everything written or received from then on belongs to the next
   window.
#. Passes. The enabled paths are taken ``LANES`` at a time. Each pass regenerates one group of
   paths for all 2,048 samples and adds them into the sum buffer.
#. Output. The last pass subtracts the total from the captured samples and streams the
   cancelled window on ``m_axis``. ``win_done`` follows the last beat, and capture of the next
   window can begin.

The path table (12 entries of PN offset, delay and enable), the PN time of the window and the
filter shift are written over the register ring. The channel estimates are filtered from the
despread pilot symbols that the finger bank sends on the finger link.

Units
-----

================  ======================  =============================================================
instance          module                  job
================  ======================  =============================================================
``u_clock``       ``clock_control``       root clock gate, wake logic, reset synchronizers
``u_ring``        ``ring_node``           ring clock domain: frame parsing, hop count, forwarding,
                                          ring side of the mailbox, ``RING_STATUS``
``u_regs``        ``register_file``       compute side of the mailbox, registers, shadow and active
                                          path tables
``u_estimate``    ``channel_estimator``   finger link, IIR filter for 12 paths, the window's estimates
``u_capture``     ``chip_buffer``         sample input, word packing, single-port macros ``u_ram0``,
                                          ``u_ram1``
``u_seek``        ``pn_seek``             jump-ahead of the short-code generators to a lane's first chip
``u_lane[l]``     ``regen_lane``          short-code generators, 8-phase shaping, complex multiply
``u_lane_sum``    ``lane_sum``            exact sum of the lane products, one rounding to 16 bits
``u_sum[0..3]``   ``sum_port``            one two-port macro ``u_ram`` each: read, saturating add,
                                          write back
``u_cancel``      ``cancel_output``       subtraction, symmetric saturation, output queue
``u_pass``        ``pass_control``        window and pass sequencing, lane loading, stall control
================  ======================  =============================================================

``LANES`` (``attock_pkg``) may be 3 to 5. It was set at the first synthesis to come nearest
the estimate of 31,000 cells: a lane came out at about 3,500 cells rather than the 5,000 of the
plan, and the whole design at 20,175 cells with three lanes, 24,048 with four and 27,965 with
five, so ``LANES`` is 5. Twelve paths still take three passes.

Window operation
================

Capture
-------

Sample n of a window arrives as beat n (``tdata[7:0]`` I, ``tdata[15:8]`` Q, two's complement).
Two samples share a 32-bit word of the chip buffer, word m holding sample 2m in bits [15:0] and
sample 2m+1 in bits [31:16]. Samples 0 to 1,023 go to ``u_ram0`` and 1,024 to 2,047 to
``u_ram1``.

``tlast`` always ends a window and returns the write position to sample 0. When the 2,048th
beat carries it, the window is stored and ``s_axis_tready`` falls on the edge that accepts that
beat, so no beat of the next window can slip in before the stored one has been processed. A
window that is too short or too long is discarded and counted (the interface document gives
the rules).

Start and window set
--------------------

``win_start`` is a one-cycle strobe. It is accepted only while a window is stored and none is
being processed, otherwise it is ignored and counted in ``ERRORS.IGNORED_STARTS``. On the
accepted strobe the block copies:

* the shadow path table (``PATH0`` to ``PATH11``) into the active table,
* ``PN_TIME`` into the window's T0,
* the 12 current channel estimates into the window's estimate set,

and sets ``STATUS.BUSY``. Every pass of the window uses this set. Ring writes and finger
symbols accepted in the strobe's cycle or later change only the next window, so the output
does not depend on when symbols arrive or how long the searcher stalls the output.

Passes and output
-----------------

The enabled paths are taken in index order, ``LANES`` at a time. Group g holds enabled paths
g x ``LANES`` onwards, lane l takes the l-th path of the group, and a lane with no path in the
group is disabled for that pass (its product is 0). A window runs

    passes = max(1, ceil(E / LANES))

passes for E enabled paths. With five lanes, paths {1, 2, 5, 7, 8, 11} run as {1, 2, 5, 7, 8} and
{11}.

A pass streams n from 0 to 2,047, one sample a cycle. Every lane produces its path's
regenerated sample for n, ``u_lane_sum`` adds the lane products and rounds once to 16 bits, and
the sum port that owns n adds the result to its stored sum. Bits n[10:9] select the sum port
and n[8:0] the word.

The first pass of a window never reads the sum buffer and takes the stored sum as zero, so
nothing of an earlier window or of uninitialized memory can reach the output. The last pass
subtracts the total from the captured sample and sends the result on ``m_axis``, with ``tlast``
on sample 2,047. A window with one pass therefore sends sat(x - L). A window with no enabled
path runs one pass with L = 0 and sends sat(x), in which -128 becomes -127.

A path's parameters (generator windows, phase, estimate, enable) enter its lane with sample 0
and travel down the pipeline with the data. At a pass boundary the last samples of one group
and the first of the next are in the lanes together, and each uses its own path's values.

``win_done`` pulses for one cycle after the last output beat is accepted. ``STATUS.BUSY`` and
``STATUS.WINDOW_STORED`` clear with it, ``WINDOWS`` counts it, and capture opens again.

Number formats
==============

Every operation of the datapath is exact except the one rounding of the lane sum and the
saturations listed below. The reference model (``model/attock``) implements these formulas bit
for bit and is the reference for every comparison.

=================================  =====================================================================
quantity                           format
=================================  =====================================================================
sample x, cancelled sample         8-bit signed I and Q, the output limited to -127..+127
pilot symbol on the finger link    14-bit signed I and Q
IIR state S                        21-bit signed, 7 fraction bits
channel estimate e                 10-bit signed I and Q, S >>> 11
shaping coefficient                10-bit signed, 8 phases of 12 taps
shaped chip y                      14-bit signed I and Q (the table bounds it at ±1,084)
lane product p                     25-bit signed I and Q, exact
lane sum L                         16-bit signed I and Q, rounded once half-up, saturating
stored sum S_n                     16-bit signed I and Q, LSB equal to the sample LSB, saturating
=================================  =====================================================================

Short codes
-----------

The pilot is spread by the I and Q short codes of the Physical Layer Standard for cdma2000
Spread Spectrum Systems (section on quadrature spreading of the Forward CDMA Channel). Their
generators follow the recursions

    i(n) = i(n-15) ⊕ i(n-10) ⊕ i(n-8) ⊕ i(n-7) ⊕ i(n-6) ⊕ i(n-2)

    q(n) = q(n-15) ⊕ q(n-12) ⊕ q(n-11) ⊕ q(n-10) ⊕ q(n-9) ⊕ q(n-5) ⊕ q(n-4) ⊕ q(n-3)

which belong to the characteristic polynomials x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1 and
x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1. Each is an m-sequence s(k) of period
32,767. The standard inserts one 0 into its run of 14 zeros, which makes the period 32,768 and
the run 15 zeros long.

We index the extended sequence c(t), t = 0 to 32,767, so that chip 0 is the 1 that follows the
run of 15 zeros. With s(0) the 1 that follows the m-sequence's run of 14 zeros,

    c(t) = s(t) for t ≤ 32,752,   c(32,753) = 0,   c(t) = s(t-1) for t ≥ 32,754

so chips 32,753 to 32,767 are the 15 zeros. The chip value is a(t) = +1 for c(t) = 0 and -1 for
c(t) = 1, for I and Q alike. The first 16 chips are 1010 1001 0011 1010 for I and
1001 1110 1011 1010 for Q.

A lane's generator holds a 15-chip window W(q) with bit i equal to c(q+i). It moves one chip on
by

    W' = (W >> 1) | f(W) << 14,   f(W) = (⊕ over the recursion delays d of W[15-d]) ⊕ (W[14:1] == 0)

The second term is the de Bruijn correction. It turns the window 1 followed by 14 zeros into
the all-zero window and that one into the window whose only 1 is chip 0, so the inserted zero
needs no counter.

``u_seek`` loads a lane with W(q) for any q without stepping, by jump-ahead over GF(2). With A
the matrix that moves an m-sequence window one chip on and k the m-sequence index of chip q,

    W(q) = A^k · W_m(0),   k = q for q < 32,753,   k = q - 1 for q > 32,753

and q = 32,753 gives the all-zero window. W_m(0) is the m-sequence window at index 0
(``PN_I_BASE``, ``PN_Q_BASE``). The design raises x to the power k modulo the generator
polynomial, three bits of k a cycle, and applies the residue to the base windows, which gives
the same A^k. The constants and the matrices A^(2^b) are generated from the model into
``rtl/attock_tables_pkg.sv`` (column j of a matrix at bits [15j+14:15j]). The seek takes six cycles a lane plus three,
so a group of five lanes is loaded 33 cycles after the start, which the first seek of a window
adds to its length.

Shaping filter
--------------

The chips are shaped with the baseband filter of the same standard (section on baseband
filtering), whose 48 coefficients h(0) to h(47) are given at four samples a chip and are
symmetric, h(k) = h(47-k). We need eighth-chip resolution for the path delay, so we take the
standard's coefficients as the even points of a 96-point eighth-chip response and fill each odd
point by four-point midpoint interpolation,

    h8(2i) = h(i),   h8(2i+1) = (-h(i-1) + 9 h(i) + 9 h(i+1) - h(i+2)) / 16

with h outside 0..47 taken as 0. Phase p, tap j of the table is h8(p + 8j) scaled so that the
largest magnitude is 511 and rounded half away from zero. The peak is h8(47), between the two
unit coefficients, at phase 7 tap 5.

.. The table below is printed from model/attock/coeff.py, and a model test compares the two.

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
phase   tap 0   tap 1   tap 2   tap 3   tap 4   tap 5   tap 6   tap 7   tap 8   tap 9  tap 10  tap 11
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
0         -13      11      18       4      -6      47     498     -70      47     -25      41      -8
1         -16      22       4      23     -40     130     455     -97      60     -31      45     -14
2         -17      32     -11      42     -71     220     391    -105      63     -30      45     -18
3         -18      40     -23      56     -95     310     310     -95      56     -23      40     -18
4         -18      45     -30      63    -105     391     220     -71      42     -11      32     -17
5         -14      45     -31      60     -97     455     130     -40      23       4      22     -16
6          -8      41     -25      47     -70     498      47      -6       4      18      11     -13
7           0      31     -13      23     -20     511     -20      23     -13      31       0      -6
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The response is even about point 47, so phase p tap j equals phase 6-p tap 11-j for p = 0 to
6, and phase 7 is symmetric about tap 5 except for tap 11, the last interpolated point, which
has no partner. The largest sum of magnitudes in a row is 1,084 (phase 3), which bounds every
shaped chip.

Regeneration
------------

A path entry holds the PN offset P (9 bits, in units of 64 chips as the standard's pilot PN
offset), the delay D (12 bits, in eighths of a chip, 0 to 4,095) and the enable. Sample n of the
window lies at chip time T0 + n/2, where T0 is the window's copy of ``PN_TIME``. In eighths of a
chip the path's position for sample n is

    u = 8 T0 + 4n - D - 512 P   (mod 8 x 32,768)

and with phase = u mod 8 and k = floor(u / 8) the shaped chips are

    yI(n) = Σ_{j=0..11} COEFF[phase][j] · aI(k - j),   yQ(n) likewise with aQ

Because u moves 4 eighths a sample, phase(n) = phase0 ⊕ (n[0] ? 4 : 0) with
phase0 = (-D) mod 8, and the 12-chip window moves one chip on after every sample whose phase is
4 to 7. The seek loads the lane with the window of the oldest tap for sample 0,

    q = (T0 - 64 P + floor(-D / 8) - 11) mod 32,768

and tap j is W(q) bit 11-j. For example, P = 0, D = 3 and T0 = 100 give phase0 = 5 and
q = 88. Sample 0 uses chips 99 down to 88 at phase 5, and since its phase lies in 4 to 7 the
window then steps, so sample 1 uses chips 100 down to 89 at phase 1 and sample 2 the same chips
at phase 5.

Lane products and sums
----------------------

With the path's window estimate (eI, eQ), each lane forms the exact complex product

    pI = yI · eI - yQ · eQ,   pQ = yI · eQ + yQ · eI

and a disabled lane gives 0. The lane sum adds the products of all lanes exactly and rounds
once, half-up, to the sample LSB,

    L = sat16((Σ p + 256) >>> 9)

separately for I and Q, where >>> is an arithmetic shift and sat16 limits to -32,768..32,767.
Ties go up, so a total of 256 gives 1 and a total of -256 gives 0. Each pass updates the stored
sum as S' = sat16(S + L), with S = 0 in the first pass. The last pass forms T = sat16(S + L) and
sends

    out = clamp(x - T, -127, +127)

for I and Q apart. The stored sum has the sample's LSB, so the subtraction is exact and the lane
sum's rounding is the only one.

With 10-bit estimates a lane product is at most 2 x 1,084 x 512 = 1,110,016 in magnitude, which
contributes at most 2,168 to a lane sum. Twelve paths therefore keep T within ±26,016 plus one LSB
of rounding a pass, and neither 16-bit saturation can be reached from the ports. Both remain in
the design as specified, and coverage of their limit branches needs an exclusion with this
reason.

Channel estimates
-----------------

Each path and component has a 21-bit state S with 7 fraction bits, reset to 0. A finger symbol
x for path i updates both components of path i,

    S ← S + (((x << 7) - S) >>> k)

with k = ``CONTROL.IIR_SHIFT`` (0 to 7). The difference needs 22 bits, and S stays inside the
range of x << 7 and its earlier values, so it never overflows 21 bits. The estimate is
e = S >>> 11, the top 10 bits. The state's scale does not depend on k, so changing k changes
only the time constant. For example, a path settled on x = 3,200 at k = 2 holds S = 409,597 and
e = 199, and after a change to k = 5 the estimate stays 199 (a state that kept y · 2^k would
drop to 25). A symbol with path index 12 to 15 is accepted, dropped and counted.

Clearing writes (release 1.1)
-----------------------------

Release 1.1 clears a path's state when software gives its slot to another pilot or another
ray. A clearing write is an executed ring write to ``PATHn`` (n = 0 to 11) whose PN_OFFSET
differs from that of the shadow ``PATHn``, or whose DELAY differs from the shadow's by more
than 8 (one chip) in either direction, both DELAY values read as unsigned numbers with no
wrap. The finger bank resolves rays one chip apart and tracking moves a ray in eighths, so a
step of more than one chip moves the slot to another ray, even of the same pilot.

* A clearing write sets both components of path n's state S to 0 on the edge that writes the
  shadow ``PATHn``. Path n's estimate then reads 0 until its next symbol.
* A write that keeps PN_OFFSET and moves DELAY by at most 8 (tracking) keeps S, and so does a
  write of the same entry.
* ENABLE takes no part. A path disabled and enabled again with the same PN_OFFSET and DELAY
  keeps the estimate that its symbols have kept up, and a path written while disabled with a
  new pilot is cleared by that write and trained by its symbols from then on.
* A finger symbol of path n whose update falls on the clearing edge is dropped, and later
  symbols of path n filter from S = 0. A symbol of another path on that edge updates as before.
* The shadow table and the estimates are copied into the window set on the same edge, so a
  window that takes the new entry takes the estimate filtered from 0, and one that takes the old
  entry takes the old estimate. A clearing write executed on the edge of the accepted
  ``win_start`` (take_window) leaves that window the old entry and the old estimate. The running
  window is unaffected.
* No register, field or port is added. The register map, the finger link and the throughput
  are those of release 1.0.

Release 1.0 keeps S across every write to ``PATHn``. The interface document gives the outcome
of a clearing write against a symbol, a window start and a compute reset.

Pipeline and throughput
=======================

Pass pipeline
-------------

``advance`` is the one enable of the pass datapath. It is a register, computed a cycle ahead
from the room in the output queue, and qualifies every register bank through its clock gate
and every macro's memory and read enables. A macro that is not read keeps its last data on its
outputs, so a stall never overwrites read data that a pin register has not taken yet.

The last pass runs as follows, counted in ``advance`` edges from edge R, which samples the read
addresses of both macros:

=====  ====================================================================================
edge   action
=====  ====================================================================================
R      chip-buffer word n >> 1 of ``u_ram(n[10])`` and sum word n[8:0] of ``u_sum[n[10:9]]``
       are read
R+1    both read words registered at the macro pins
R+2    sample half selected, T = sat16(S + L) formed in the sum port (L arrives aligned)
R+3    T and x carried to ``cancel_output`` (earlier passes write S' back on port B)
R+4    out = clamp(x - T) in the output register, on ``m_axis_tdata``
=====  ====================================================================================

A sample is at the port four edges after its read, one inside the limit of 5 cycles from
buffer read to port. The chip buffer is read in every cycle of the last pass, so the odd
sample of a word takes four edges as well. Earlier passes use the same schedule without the
chip buffer and the output. The output queue holds three samples (the output register and two
skid entries), because ``advance`` is registered and computed a cycle ahead and up to two
samples are still on their way when ``m_axis_tready`` falls.

A pass other than the last reads word n and writes it back three edges later, so a macro sees
a read and a write at different addresses in the same cycle, which the two-port macro allows.
The read side and the write side of a sum port are enabled separately from the index that
travels with their own data. Near a quarter boundary one macro is still writing while the next
one reads, and a port is active for 512 cycles plus its read-to-write latency.

Throughput
----------

Passes run back to back, because the next pass reads the first quarter while the previous one
writes the last, and ``u_seek`` loads the next group during the current pass. A window takes

    cycles = 2,048 x passes + (first seek + pipeline fill + drain)

from the accepted ``win_start`` to ``win_done``. We budget the overhead at 60 cycles (about 40
for the first seek and the rest for the lane, lane-sum and output pipelines), so a window must
take at most 2,070 cycles per pass. Twelve paths with five lanes give 3 passes and at most 6,204
cycles, or 52.6 us, against 833 us of samples in the window. The testbench's sustained workload
reports the cycles per pass: 6,190 cycles for three passes (2,063 a pass), of which 46 are
overhead.

Memories
========

===================================  =========================  ==========  ====================================
macro                                instances                  use         organisation
===================================  =========================  ==========  ====================================
RM_IHPSG13_1P_512x32_c2_bm_bist      ``u_capture.u_ram0``,      chip        word m holds samples 2m (bits 15:0)
                                     ``u_capture.u_ram1``       buffer      and 2m+1 (bits 31:16)
RM_IHPSG13_2P_512x32_c2_bm_bist      ``u_sum[0..3].u_ram``      sum buffer  word holds {Q, I} of one sample,
                                                                            port A reads, port B writes
===================================  =========================  ==========  ====================================

The macros sit behind the wrappers ``sram_1p_512x32`` and ``sram_2p_512x32`` (macro instance
``u_macro``). Bit masks are tied to all ones, BIST inputs are tied inactive, and A_DLY and
B_DLY are tied high.

Chip-buffer accesses
--------------------

An access of the chip buffer enables only the macro that holds the word, and only on an edge at
which ``advance`` is high. A capture write drives A_WEN high and A_REN low, because with both
high the macro also passes the new word through to A_DOUT. A write is therefore never a read,
and the outputs keep the last word read. A last-pass read drives A_REN high and A_WEN low.

Writes and reads never meet in one cycle. Capture is refused from the edge that takes the
2,048th beat until ``win_done``, the last word of a window is written three edges after that
beat, long before the first seek of the window has ended, and passes other than the last do not
access the chip buffer. A window thus writes each of the 1,024 words once, and its last pass
reads each word twice, once for each of its samples.

Read timing
-----------

At the slow corner the single-port macro gives read data 6.4 ns and the two-port macro 6.6 ns
after its clock. From the 8.477 ns period we take 0.25 ns of setup uncertainty and 5% derate on
the read (0.33 ns), which leaves about 1.3 ns for the wire, the capture register's setup and
skew. Every read data bus is therefore registered at the macro pins with no logic in between,
and the clock tree may deliver a macro's clock up to 0.3 ns ahead of its pin registers.

Hold budget
-----------

The macros' hold times are large at the slow corner, 0.97 to 1.11 ns on address and control and
1.04 to 1.07 ns on data at clock slews of 0.2 to 0.35 ns (0.4 to 0.5 ns at the fast corner). A
register next to the pins launches in about 0.3 ns, so we budget one delay cell
(sg13g2_dlygate4sd3_1, about 0.7 ns at the slow corner) on every driven macro input and keep the
clock slew at the macro pins under 0.25 ns. With the early macro clock this gives about 1.3 ns
against 1.16 ns of hold and uncertainty. The driven inputs are:

===================  ==========================================  =====  =====
macros               driven inputs                               each   total
===================  ==========================================  =====  =====
single-port, 2       9 address, 32 data, MEN, WEN, REN           44     88
two-port, 4          port A: 9 address, MEN, REN                 54     216
                     port B: 9 address, 32 data, MEN, WEN
all                                                                     304
===================  ==========================================  =====  =====

The 304 delay cells are part of the 31,000-cell estimate. During scan shift ``advance`` is held
low, so every memory enable is low and the macros keep their contents.

Clocks, resets and modes
========================

===================  =====================  ==============  ===============================================
clock                source                 period          domain
===================  =====================  ==============  ===============================================
``clk``              port ``clk``           8.477 ns        everything but the ring node, through the root
                                                            gate (``gclk``) except the always-on group
``ring_clk``         port ``ring_in_clk``   40 ns           ``u_ring``
``ring_out_clk``     port ``ring_out_clk``  40 ns           ``ring_in_clk`` passed through, divide by 1
===================  =====================  ==============  ===============================================

The two clocks are asynchronous. Ring data is captured on the rising edge of ``ring_in_clk``
and launched on the falling edge, so the next node sees it half a period from its capture edge
however the clock is buffered. The crossing between the domains is the register mailbox (see
the interface document) and two synchronizers, one for the request into ``clk`` and one for the
acknowledge into ``ring_clk``. ``ring_node`` also synchronizes the compute reset so that it
knows when to answer for a compute domain in reset.

Resets
------

Each domain has an asynchronous active-low reset with an asserting edge that acts at once and
a release that is synchronized by two flops (``reset_sync``): ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. In ``shift`` the synchronizers are bypassed and the resets come
straight from the pins. A reset of one domain alone leaves the other running. No port accepts a
transfer while the logic behind it is in reset: ``s_axis_tready`` and ``fl_ready`` are low
while the compute domain is in reset, and the ring node neither parses nor forwards while the
ring domain is. The sum buffer and the chip buffer are not cleared by a reset. The first pass
never reads the sum buffer and a window is always captured whole before it is used, so their
old contents never reach the output.

Modes
-----

======  ===================================  ==========================================================
mode    pins                                 behaviour
======  ===================================  ==========================================================
func    ``test_mode`` = 0, ``scan_en`` = 0   ``clk`` at 117.96 MHz, ``ring_in_clk`` at 25 MHz
shift   ``test_mode`` = 1, ``scan_en`` = 1   both clocks at 25 MHz from the tester, every clock gate
                                             transparent through its test enable, resets from the
                                             pins, memory enables low
======  ===================================  ==========================================================

Clock gating
------------

Most of the time the handset is idle between paging slots, and the clock tree is most of the
idle power. We therefore gate the compute clock at two levels.

A root gate (``clock_gate`` around sg13g2_slgcp_1) sits next to the ``clk`` pin and is closed
while the block is idle. An always-on group of about 40 flops on the ungated clock registers
``win_start``, ``s_axis_tvalid`` and ``fl_valid``, synchronizes the mailbox request, and drives
``s_axis_tready`` and ``fl_ready``. Any of these opens the gate within three cycles (we budget
three, the design takes one), well inside the 48 cycles between samples at the real-time rate.
The gate closes only when every gated unit has reported idle through a registered flag (no
window, no mailbox request or acknowledge, ``win_done`` low, no estimate update, capture write
or queued output in flight) and eight further cycles have passed. The ready outputs fall with
the last gated edge, so no port accepts a transfer that no clocked logic can take. From that
edge ``gclk`` has no edge until one of the wake sources has been registered or the compute reset
asserts. Frames for other nodes, for example, pass through ``u_ring`` without a mailbox request
and leave the gate closed. The gate is open during reset and for eight cycles after it.

Below the root gate synthesis infers a gate for every register bank with an enable, so register
banks are written under an enable (for example ``advance``) rather than rewritten every cycle.
At least 90% of the flops must sit behind a clock gate, and the standard-cell idle power must be
at most 15% of the power at full load. The tree is built for at most 2.7 ns of insertion and
0.6 ns of skew at the slow corner, so that the four instances of the row match the baseband's
tree.

Scan
----

The design has full scan in eight chains, seven in the ``clk`` domain and one in the ring
domain, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the south edge. The seven ``clk`` chains
are balanced in length. In the ring chain the falling-edge flops (the ring output registers)
come first, so the chain has one change of edge, from falling to rising, and shifts one bit a
cycle without a lockup latch. The RTL declares the scan ports, and the flow replaces the flops
and stitches the chains by placement.

Floorplan
=========

Outline
-------

The outline is a rectangle twice as wide as it is high, sized so that standard cells and macros
fill 54% of the core. The macros cover

    4 x 685.5 x 219.8 + 2 x 416.6 x 191.3 = 602,692 + 159,391 = 762,083 um²

With about 540,000 um² of cells the core needs (762,083 + 540,000) / 0.54 = 2,411,000 um². A
2:1 rectangle of that area is W x W/2 with W = sqrt(2 x 2,411,000) = 2,196 um, so the core is
about 2,200 x 1,100 um. The outline is fixed at RTL freeze from the cell area that synthesis
measures, by the same arithmetic.

Placement
---------

::

    north   SB0 (R0)    [s_axis] CB0 (R0)  [m_axis, strobes]    SB1 (R0)
            pins v      capture  ---------  cancel_output        pins v
                                 CB1 (MX)
    west    sum port 0         lanes, lane_sum, pass_control,           sum port 1    east
    ring    register_file, pn_seek (centre band)                                     ring
    in      sum port 2                                                 sum port 3    out
            pins ^      channel_estimator, clock root                   pins ^
    south   SB2 (MX)    [fl_*, clk, resets, scan]                       SB3 (MX)

The four sum-buffer macros (SB0 to SB3, ``u_sum[0..3].u_ram``) sit in the corners with their
pins facing the centre band, so each sum port's registers lie along its macro's pin edge. Two
of them side by side take 1,371 um of the 2,200 um width, which leaves 829 um in the middle of
each long edge. The two chip-buffer macros (CB0 ``u_ram0``, CB1 ``u_ram1``, 416.6 um wide) are
stacked at the middle of the north edge, facing each other across one pin channel that holds
the capture and read registers, and they reach 383 um down from the north edge. The centre
band between the corner macros is 1,100 - 2 x 219.8 = 660 um high and holds the lanes, with
``lane_sum`` at its middle. From there the rounded sum is broadcast to the four sum ports, with
one pipeline register on the long branches.

The sample input enters on the north edge west of the stack and the cancelled output leaves
east of it, beside ``cancel_output``. The finger link, the ``clk`` pin, the root gate and the
channel estimator are at the south middle, so the clock trunk runs north into the centre band.
The ring enters on the west edge and leaves on the east edge at the same heights, so
neighbouring instances connect by abutment. ``ring_node`` sits at the west end of the band and
its falling-edge output registers at the east end.

Port counts per edge are small against the edge lengths: 40 signal pins on the north edge, 55
on the south (34 finger link, 5 clock, reset and mode, 16 scan), and 10 on each of the west and
east edges.

Power grid and IR drop
----------------------

Signals route on Metal1 to Metal5; the router is given Metal2 to Metal5, and Metal1 carries the
cells' own wiring. The grid has Metal1 rails in the rows, horizontal Metal5 straps over the
macros, which cross their vertical Metal4 supply pins, and vertical TopMetal1 straps, which are
the block's VDD and VSS pins. The rails reach TopMetal1 through via stacks where the straps cross
them. TopMetal2 stays free for the chip's routing over the row.

The plan had the Metal5 straps across the whole core, lying over rails. The grid builder then
found rails between the straps that it could not join, so over the cells the rails go straight
to TopMetal1. The first sign-off run found 0.05% of static drop with this grid, so the Metal5
straps were not extended over the cells.

Static IR drop is at most 2.5% of the 1.2 V supply, 30 mV, on each rail. In a hierarchy the
drops of the levels add, so the limit is shared between them. The row adds no grid of its own,
so the block's grid takes the whole 2.5%, measured from its TopMetal1 pins. The chip's grid down
to those pins needs its own share on top of that.

Timing budgets
==============

Port budgets
------------

Every input is registered within a few cells of its pin, and every output comes straight from a
register. Port budgets count from the mean clock arrival at the registers, so the tree's
insertion delay is not charged to them, and every port register must be clocked within 300 ps
of that mean. Drivers are sg13g2_buf_4 (sg13g2_buf_8 on clocks) and loads are 20 fF.

=============  ========================================================  =============  ======================
edge           ports                                                     external       left inside
=============  ========================================================  =============  ======================
north          ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,    3.8 ns in      about 4.2 ns
               ``m_axis_tready``, ``win_start``
north          ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,    3.4 ns out     about 4.6 ns
               ``s_axis_tready``, ``win_done``
south          ``fl_data``, ``fl_valid``                                 4.2 ns in      about 3.9 ns
south          ``fl_ready``                                              4.2 ns out     about 3.9 ns
west           ``ring_in_data``, ``ring_in_frame``                       16 ns in       about 23.7 ns
east           ``ring_out_data``, ``ring_out_frame``                     16 ns out      about 4 ns after the
                                                                                        falling edge
south          ``scan_in``, ``scan_out`` in ``func``                     40% of period  60% of period
all            every port in ``shift``                                   16 ns          24 ns
=============  ========================================================  =============  ======================

The inside figures take the period less the external delay, 0.25 ns of setup uncertainty and
the 5% derate. They leave room for one register and a buffer on each port path. The ring outputs
are timed against ``ring_out_clk`` at the pin.

Stage budget
------------

In the compute domain a register-to-register stage has 8.477 ns less 0.25 ns of uncertainty,
about 0.5 ns of register overhead and up to 0.3 ns of skew between gated branches. With 5%
derate that leaves a little over 7 ns, and we plan no more than about 6 ns of logic a stage at
the slow corner, so that wire and the clock gates' insertion fit in the rest. The lanes'
shaping sums and complex multiplies are the densest logic and are split over ``LANE_DEPTH``
stages, the lane sum over ``LANE_SUM_DEPTH`` stages. The macro read paths have no logic at all
(see Read timing), and port paths hold one register and a buffer.

Ring delay and mailbox margin
-----------------------------

Every node forwards a frame with a fixed delay of ``RING_DELAY`` = 8 ring cycles and puts the
answer of an access into the same frame. A read is started when the ADDRESS byte is in and its
data leaves in bytes 3 to 6. A write is started when byte 6 is in and its status leaves in byte
7. In both cases the answer must be in the node's answer register by the seventh ring edge
after the edge that captured the starting byte (edge A), because the next byte enters the last
stage on edge A+8.

The worst case counts one edge lost to metastability in each synchronizer, three ``clk`` cycles
for the root gate to wake, and the full clock insertion:

==========================================================  =================  ===============
step                                                        ``clk`` cycles     ring edge
==========================================================  =================  ===============
starting byte captured                                                          A
request raised with held address, data and direction                           A+1
request through the 2-flop synchronizer                     3
root gate wakes                                             3
held buses copied, access executed, acknowledge raised      2
acknowledge high, 8 x 8.477 ns + 2.7 ns = 70.5 ns after                        before A+3
A+1
acknowledge through the 2-flop synchronizer                                    A+5
answer stored for the frame                                                    A+6
latest edge that still meets the frame                                         A+7
==========================================================  =================  ===============

The acknowledge may therefore rise as late as just before A+4 and still be stored by A+7, which
is 120 ns after the request against the 70.5 ns needed. That leaves 49.5 ns, about five
``clk`` cycles, and ``RING_DELAY`` = 8 holds. An answer that misses the edge is dropped and
counted, and the node still completes the handshake.

The handshake must also return to idle before the node can take its next access. The request
falls at A+6, the compute side sees it low within three ``clk`` cycles and drops the
acknowledge on the next, before A+7, and the ring side sees the acknowledge low at A+9 at worst.
Accesses to one node must therefore be started at least nine ring cycles apart. Frames of eight
bytes with one idle cycle between them meet this for a read after a read, a write after a write
and a write after a read. A read after a write starts four cycles sooner, so the frame bit must
stay low for at least five cycles between a write frame and a following read frame for the same
node. The interface document gives the outcome when this is not met.

Verification
============

The reference model in ``model/attock`` (Python, standard library only) implements the number
formats, the window and pass rules, the channel estimator, the registers and the ring frame
handling at transaction level. Its tests check the figures of this specification against
numbers typed in from the standard: the short-code recursions, period, balance, run of zeros and
first chips, the coefficient table's symmetry and peak, the jump-ahead against the stepped
generator, the rounding and saturation limits, the estimator's scale under a change of shift,
and the window and capture rules. Each test has been seen to fail on a deliberately broken
copy of the model.

The model does not follow cycles. The timing of the mailbox and the clock gate, ring accesses
that lose their deadline, and the orders of requests that meet in one cycle are specified in
the interface document and checked by the testbench, which generates its cases from the model
and compares every output beat and every forwarded ring frame.

The sizes, margins and budgets of the floorplan, the power grid and the timing sections are
planning estimates from the macro and cell data at the slow corner. The figures measured on
the layout are recorded with the runs.

137.63 MHz speed grade (release 2.0)
====================================

The next baseband chip clocks its searcher side at 112 times the chip rate of 1.2288 Mcps,
137.6256 MHz, so release 2.0 closes ``clk`` at a 7.266 ns period. Everything else stays as in
release 1.1: the function with its clearing writes, the ports, the register map, the ring, the
six macros and the five lanes. Release 2.0 is judged by release 1.1's top-level testbench and
cases, unchanged and run at 7.266 ns, bit-exact against the same model. Its sign-off
configuration is ``attock_pic_137m``, and it builds from its own copy of release 1.1's sources
(``make r2-tree``), so releases 1.0 and 1.1 keep building as they were handed off.

Macro read budget
-----------------

A macro read has no logic that the RTL could take out, so it sets the clock tree's shape. The
library gives, at the slow corner (1.08 V, 125 C):

========================================  =====================================  ================
figure                                    table point                            value
========================================  =====================================  ================
two-port A_DOUT after A_CLK, rise / fall  clock slew 0.1072 ns, load 5.1 fF      6.606 / 6.493 ns
two-port A_DOUT after A_CLK, rise / fall  clock slew 0.1072 ns, load 10 fF       6.620 / 6.505 ns
single-port A_DOUT, rise / fall           clock slew 0.1072 ns, load 5.1 fF      6.433 / 6.319 ns
single-port A_DOUT, rise / fall           clock slew 0.1072 ns, load 10 fF       6.447 / 6.331 ns
sg13g2_sdfrbpq_1 D setup, rise / fall     D and CLK slew 0.0186 ns               0.318 / 0.342 ns
sg13g2_sdfrbp_1 D setup, rise / fall      D and CLK slew 0.0186 ns               0.320 / 0.352 ns
========================================  =====================================  ================

The read-data registers are scan flops, and with the macro's output slew of about 0.08 ns and
a clock slew near 0.1 ns their setup interpolates to 0.32 to 0.34 ns (run 15's placement
timed the sum-buffer reads with 0.33 ns). A rising two-port read into a register at the pins
therefore needs

    6.61 x 1.05 + 0.32 + 0.25 = 7.51 ns

from the macro's clock edge, with the 5% derate and 0.25 ns of setup uncertainty, which is
about 0.25 ns more than the period before any wire. We close it with a designed offset of the
tree. Every macro clock runs 0.40 to 0.45 ns ahead of its read-data registers at the slow corner,
measured with propagated clocks, OCV and common-path pessimism removal. The 5% derate on the
branches that a macro and its registers do not share costs about 0.07 ns of that lead, and the
rest is left for the wire from the pins. The clock slew at the macro clock pins must be at most
0.12 ns, because the access time grows with the clock slew (6.635 ns at 0.192 ns and 10 fF).

The 0.6 ns skew target counts every compute sink, macros included. With the macros 0.40 to
0.45 ns early, the rest of the tree must stay within 0.15 to 0.20 ns of the read-data registers.

The macro inputs can afford the early clock. The enables need at most 0.62 ns of setup
(A_MEN falling, at 0.008 ns of clock slew and 0.192 ns of data slew), and the address, data and
mask pins have negative setup. A register that launches a macro input is clocked at most
0.6 ns after the macro, so its path has the period less that offset, the setup, the uncertainty
and the derate, which leaves about 5 ns for the wire and the hold delay cell after the
register's clock-to-output. Hold gains what setup gives up. The address and data pins need up
to 1.02 ns of hold (two-port A_DIN at 0.107 ns of clock slew and 0.062 ns of data slew), and the
macro clock runs at least 0.2 ns ahead of any launching register, so one delay cell on each
driven input (see Hold budget) still covers it.

Stage budget at 7.266 ns
------------------------

=============================================  ===========
item                                           ns
=============================================  ===========
period                                         7.266
setup uncertainty                              -0.25
clock-to-output and setup                      about -0.45
skew between gated branches                    up to -0.3
left for logic and wire, with the 5% derate    about 5.9
planned logic a stage at the slow corner       at most 5.0
=============================================  ===========

The flow's stage-budget report measures every register-to-register stage at placement, from
the launching pin to the endpoint, and lists a stage as over budget above 5.25 ns, since the
timer's delays carry the derate. The estimator's state update is a loop, so it cannot just be
cut into stages. However it is retimed, a finger word must still update its path's state on the
edge after it is accepted, so that a word accepted in the cycle before the accepted ``win_start`` counts in that window.

Pipeline of release 2.0
-----------------------

Release 2.0 keeps every port and register cycle of release 1.1. Only internal stages change:

* The estimator selects the arriving word's state on the edge that accepts the word, from the
  path field of ``fl_data``. When the word before it belongs to the same path, the update written
  on that edge is taken instead, and a clear of that path on that edge gives zero. The update is
  then one subtract, shift and add, and every word still updates its state on the edge after it
  is accepted, so a word accepted in the cycle before ``win_start`` counts in that window.
* The register file compares a ``PATHn`` write with the addressed shadow entry on the start
  edge, from the ring side's held address and data, and registers the result. The clear stays
  on the edge that writes the shadow entry.
* ``u_seek`` starts each lane at x^(q[14:12]) and takes four steps of three bits, each in two
  registered halves (raise to the eighth power, then multiply by x^b), with two lanes in the
  halves at once. For q past the inserted chip it applies the residue of q to base windows one
  chip earlier, in place of the decrement of k above. Lanes load from 12 to 32 cycles after the
  start, and ``done`` still comes 33 cycles after it.
* ``LANE_DEPTH`` is 4. The four real products of the shaped chip and the estimate are registered
  ahead of the complex sum, and the path parameters move with the data as before. The request
  lag follows, so the final pass keeps its four cycles.
* The root clock gate takes each unit's busy flag through a register of its own, so the wire
  from the unit has a cycle to itself. The wake terms are held one cycle longer to match, and
  the gate closes on the same edge as in release 1.1.

Cycle budgets
-------------

===========================  ======================================  ======================================
budget                       release 1.x                             release 2.0
===========================  ======================================  ======================================
window overhead, 3 passes    46 cycles (6,190 for 12 paths, also     at most 66 cycles, so 6,210 for 12
                             with release 1.1's RTL at 7.266 ns)     paths (2,070 a pass)
added pipeline stage         none                                    one cycle of fill a window for each
                                                                     lane, lane-sum or output stage
first seek                   33 cycles                               a slower seek adds its extra cycles
                                                                     to the first load
final-pass latency           4 edges                                 at most 5, so at most one stage
                                                                     between the macro reads and the
                                                                     output register
mailbox answer               8 x 8.477 + 2.7 = 70.5 ns               8 x 7.266 + 2.7 = 60.8 ns
root gate wake               within 3 cycles                         within 3 cycles
===========================  ======================================  ======================================

The ring still allows 120 ns for the answer (see Ring delay and mailbox margin), so
``RING_DELAY`` stays 8. A 12-path window of 6,210 cycles takes 45.1 us at 7.266 ns. The frozen
RTL takes 6,191 cycles for the workload's three passes (2,063.7 a pass, 47 cycles of overhead):
``LANE_DEPTH`` 4 adds one cycle of fill, and the split seek still loads its last lane 32 cycles
after its start. The final pass takes 4 cycles (run 16).

Outline of release 2.0
----------------------

Release 2.0 sizes its outline by release 1.0's rule from its own synthesized area: cells and
macros fill 54% of the core at release 2.0's RTL freeze, in a 2:1 rectangle, with the pins on
release 1.0's edges, layers and order and each east pin at its west partner's offset. The
floorplan starts from

    core needed = (cell area + macro area) / 0.54,   H = sqrt(core needed / 2)

rounded to the 5 nm grid, for a die of 2H x H. The core is placed on whole rows (3.78 um) and sites
(0.48 um) inside margins of at least 5 um, the bottom and left ones rounded up to 7.56 and
5.28 um, and H grows in 5 nm steps until the core holds the area needed. Release 1.1's sources
synthesized at 7.266 ns (run 15) give an example:

    (447,935 + 762,040) / 0.54 = 2,240,696 um²

which makes a die of 2,135.24 x 1,067.62 um and a core of 2,124.96 x 1,054.62 um (279 rows of
4,427 sites), 54.0% filled, against release 1.0's die of 2,129.48 x 1,064.74 um.

Release 2.0's RTL is frozen at commit 0c412f3 (``release2/speed-grade.patch`` on release 1.1's
sources), after its first full pass and sign-off (run 16). Its synthesis at 7.266 ns gives the
outline:

=====================================  ==========================================
figure                                 at the RTL freeze
=====================================  ==========================================
synthesized cells                      30,358 (4,622 registers), 491,519 um2
macros                                 762,040 um2
core needed at 54%                     2,321,406 um2
core                                   2,162.88 x 1,073.52 um (284 rows of 4,506 sites)
die                                    2,173.16 x 1,086.58 um, 2,361,312 um2
=====================================  ==========================================

The speed grade's limits carry this outline as the die-area goal, at most 2,364,000 um2, and
release 2.0's layout keeps it: the routed die is 2,173.16 x 1,086.58 um (2,361,312 um2, runs 19
and 20).

Chip integration
----------------

=======================  =================================  ============================================
item                     release 1.1                        release 2.0
=======================  =================================  ============================================
``clk``                  117.96 MHz                         137.63 MHz
outline                  2,129.48 x 1,064.74 um             2,173.16 x 1,086.58 um, with the same pin
                                                            order and east-west partner offsets
port delays              3.8 ns in on samples, 3.4 ns out,  the same, which leaves about 3.2, 3.6 and
                         4.2 ns on the finger link          2.8 ns inside before the derate
ring, scan shift         25 MHz                             25 MHz
cell power, full load    21.10 mW (typical corner)          30.65 mW (run 19's layout, against 24.6
                                                            planned); 40.04 mW with the macros
idle over full load      4.2%                               3.9% (1.202 mW, run 19's layout)
static IR drop           0.10% on ``VDD`` (run 08)          0.126% on ``VDD`` (1.51 mV, run 19)
scan chains              8, ends as placed                  8, each ending on a register with a reset
=======================  =================================  ============================================

Four instances still abut in a row, because the pins keep their order and every east pin its
west partner's offset. Full-load and idle power both scale with the clock, since the always-on
group and the top of the tree run on ``clk`` while the block is idle, and the static IR drop
rises in the same proportion. The port delays stay in nanoseconds rather than follow the
period, because the neighbours' wires and clock-to-output times do not shrink with our clock.
Scan keeps its eight chains at 25 MHz. Release 2.0's scan stage ends every chain on a register
with a reset, so that each ``scan_out`` is known from reset on (run 18). Release 2.0's own
views, the abstract, the functional models with power and the shift models, are in
``views/2.0/``, written from its routed layout (integration notes, Release 2.0, the 137.63 MHz
grade).

Energy per cycle (release 2.1)
==============================

Release 2.0 closed at 7.266 ns, but each compute cycle of the sign-off workload costs 210.8 pJ
(29.016 mW x 7.266 ns, run 21), against 175.7 pJ in release 1.1 (20.73 mW x 8.477 ns, run 11).
Release 2.1 brings the speed grade back to release 1.1's energy per cycle and drops into release
2.0's place: the same function, ports, register map, ring, outline, pins, five lanes and six
macros. Its sign-off configuration is ``attock_pic_137m_lp``, whose limits add a goal of at most
175.7 pJ for ``power_mw * period_ns``. It builds from its own copy of release 2.0's sources with
``release2/power-recovery.patch`` on top (``make r21-tree``), so releases 1.0 to 2.0 keep building
as they were handed off.

Power of release 2.0
--------------------

``make r2-power-units`` splits sign-off's power run of release 2.0's routed layout by unit and by
group. The groups follow sign-off's own rule (macros, then flops and latches, then every cell that
drives a clock net, then the rest) and add up to its figures exactly. Energy a cycle in pJ, from
run 21:

====================  =====  ==========  =========  =============  ======  ======
unit                  flops  clock tree  registers  combinational  macros  total
====================  =====  ==========  =========  =============  ======  ======
five lanes            1,505              44.68      28.43                  73.11
lane sum              72                 3.72       2.09                   5.81
four sum ports        572                7.39       0.38           30.01   37.77
capture               198                2.39       0.10           9.51    12.00
pass control          119                2.90       0.02                   2.92
estimator             865                1.61       0.69                   2.31
ring                  296                2.30       0.01                   2.30
other units           995                3.49       0.25                   3.74
clock tree                   64.17                                         64.17
repair and hold                                     6.69                   6.69
total                 4,622  64.17       68.47      38.68          39.51   210.83
====================  =====  ==========  =========  =============  ======  ======

Other units are the seek, output, register file and clock control. The lanes take 73 pJ, and
their gated branches another 21.3 pJ of the clock tree. A lane flop costs 29.7 fJ a cycle and a
flop elsewhere 7.6 fJ, because the lanes' registers load on every advance while the lane works,
where most other banks hold. The four registered real products of each lane (480 flops, 44.0 fJ
each) take 21.1 pJ alone. Release 2.0 added 639 flops to release 1.1, most of them these, so its
register energy a cycle rose by 46% for 16% more flops.

Budget
------

The budget takes each group of the table down by the measures below, with the effect of each
estimated from the same report. Figures in pJ a cycle:

=============  ===========  ======  ==================================================================
group          release 2.0  budget  measures
=============  ===========  ======  ==================================================================
registers      68.5         45      one-stage complex product, 480 product flops gone (21.1);
                                    widths to the value range, 50 lane flops gone (1.2); idle lanes
                                    hold (about 1.5)
clock tree     64.2         56      the product banks' gates and leaves go with their flops; idle
                                    lanes' gates stay closed; tree for the fewest buffers
combinational  38.7         35      one partial-product tree for both products of a component; idle
                                    lanes' shaping sums hold
macros         39.5         39.5    none
total          210.8        175.5   at most 175.7
=============  ===========  ======  ==================================================================

The budget leaves no margin, so the clock tree for the fewest buffers and the sizing recovery
after routing are part of it, and the result is judged by sign-off's goal alone.

Measures
--------

One stage for the complex product
  Each component is written as one sum of two products (re = ac - bd, im = ad + bc) in its own
  module, ``complex_product``, which synthesis builds as one tree of partial products with one
  carry network. The real-product registers are gone and ``LANE_DEPTH`` is 3 again. Synthesis
  builds the stage with a margin of 2.0 ns (``constraints/synthesis.sdc``), since it only builds
  a tree as fast as the time it is given, and the stage then carries 5.35 ns of logic at
  placement against the stage budget's 5.25 ns line (5.0 ns planned), where release 2.0's split
  stage carried 5.81 ns (run 21). The stage does not fit the budget exactly. It is kept in one
  stage because release 2.0's cut does not fit it either, because it meets the period with
  +0.94 ns at placement, and because the cut would keep the 21 pJ of the product registers. The
  sum of the two products equals release 2.0's registered products subtracted and added, which
  the product-stage proof and bench show against release 2.0's arithmetic. A pass is one cycle
  shorter, which the window counts allow.

Register widths
  A shaped chip is at most 1,084 in magnitude (see Shaping filter) and is held in 12 bits, and a
  complex product is at most 2 x 1,084 x 512 = 1,110,016 and is held in 22 bits. The lane's
  output stays 25 bits, sign-extended, so the lane sum is unchanged. Release 2.0 carried these in
  14 and 25 bits, whose top bits were copies of the sign and toggled with it.

Idle lanes hold
  Every sample carries an active bit, which its pass gives the lane with its preload
  (``load_enable``). The chip windows take the preload with the first sample's own bit and step
  only for active samples. Each later stage loads when the sample entering it is active, so its
  enable is ``advance`` and the active bit of the stage before it. A stage's own bit never gates
  it, because at a pass boundary the first samples of the next pass enter while stale bits of the
  last are still in the pipe (DR-26). The last stage's bit forces the lane's output to 0, which is
  the product that release 2.0 gave an idle lane through its zero estimate, and a bubble between
  passes shows 0 as well, which the lane sum's valid pipeline ignores in both releases. A compute
  reset clears the bits, so every lane is ready for sample 0 of the next window.

Clock tree and banks
  The new enables are register enables like any other, so synthesis gives them clock gates with
  their test enable on ``scan_en``. Scan shift clocks every flop, and in capture the gates follow
  their functional enables (DR-31). The tree's targets are those of release 2.0 with two more:
  at most 0.3 ns between gated branches, and at most 0.12 ns of clock slew at the macro pins
  (DR-30).

Sizing recovery
  After routing, cells on paths with slack are sized down where setup, hold, slew and
  capacitance stay met, as a scripted stage with its power before and after.

A window's set is copied at the accepted ``win_start``, so an estimate or enable changed while a
window runs changes only the next window, as in release 2.0 (DR-28).

RTL freeze
----------

Release 2.1's RTL is frozen at commit d0998e7 (``release2/power-recovery.patch`` on release 2.0's
sources). Commit 36e0b95 added the synthesis margin of the product stage, which changes no RTL.
Cells after synthesis by unit, from ``make r2-cells`` and ``make r21-cells`` (run 23):

==============  ===========  ===========  ==============  ==============
unit            cells 2.0    cells 2.1    area 2.0 (um2)  area 2.1 (um2)
==============  ===========  ===========  ==============  ==============
five lanes      18,404       18,129       243,549         220,080
lane sum        1,139        1,150        14,144          14,279
four sum ports  1,768        1,789        41,675          41,760
estimator       2,936        2,904        64,739          64,392
seek            1,914        1,914        28,041          28,024
capture         442          439          12,763          12,743
output          489          481          9,083           9,007
register file   1,646        1,639        45,292          45,253
ring            1,066        1,068        21,201          21,152
pass control    409          388          8,859           8,032
clock control   47           48           1,294           1,299
top level       92           84           746             660
total           30,352       30,033       491,385         466,680
==============  ===========  ===========  ==============  ==============

The lanes lost 480 flops and their multipliers' registers but kept nearly their cell count,
because the one-stage product is built as a faster tree. Their area fell by 9.6%.

Tape-out base (release 2.2)
===========================

Release 2.2 is release 2.1 made ready for mask: the same RTL, function, die, pins and abstract
geometry, with spare cells for later metal fixes and fill for the kit's density rules. Every
target of release 2.1 holds unchanged. The release after it changes metal only, so whatever
release 2.2 puts in the base layers (the cells and their places, the spare islands, Activ fill)
is what that change will have to work with.

Spare cells
-----------

A bug found once the base layers are made can be fixed only by rewiring cells that are already
there. We place islands of spare cells over the logic, each with a small mix that covers most
one-gate fixes and a pair of flops for a missing register:

==============  =======  ================================================
kind            count    cell
==============  =======  ================================================
inverter        2        ``sg13g2_inv_1``
NAND2, NOR2     2 each   ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
AND2, OR2       1 each   ``sg13g2_and2_1``, ``sg13g2_or2_1``
XOR2, MUX2      1 each   ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
A21OI, O21AI    1 each   ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
buffer          1        ``sg13g2_buf_1``
scan flop       2        ``sg13g2_sdfrbpq_1``, with reset
tie cells       6        ``sg13g2_tiehi`` and ``sg13g2_tielo`` of the island
==============  =======  ================================================

Every input is tied to the island's own tie cells (the flops' resets high, every other input low,
their clocks too) and every output is open. Six ties an island keep each tie net within the
library's fanout limit of 8. The islands are inserted by a layout stage of their own after scan
stitching and before the clock tree, under the name prefix ``spare_``, so the placed netlist that
the landing check proves equal to the RTL never holds them and the scan chains never pass
through them. The spare flops therefore stay out of the chains, and the clock tree does not see
them. They count as ungated flops in the gated-flop share, which must stay at 90% or more.

Islands go on a coverage grid first: one in every 300 um square of the die that holds logic, at
its cells' centroid. Separate groups of logic then get islands of their own, which gives each sum
port's strip along its macro three, one each to the ring's west and east ends and one to the
finger link (DR-34). The rest follow the cell count of the lane band and the estimator until the
spares reach about 2% of the placed cells. Every logic cell must lie within 300 um (Manhattan) of
an island that holds each kind of spare cell, so that a fix never needs a long wire.

Fill and density
----------------

The kit's density rules cover Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, globally
and in every 800 um window. A fill stage after the final one adds fill shapes to the top cell of
the final GDS, in tiles, on the kit's fill layers:

* Activ fill goes only where no cell or macro is (halos, channels, the core margin), because the
  filler cells in the rows carry their own Activ and GatPoly.
* GatPoly takes no fill, since the cells and macros alone give more than its 15% global minimum.
* Metal1 to Metal5 and TopMetal1 fill keeps the kit's fill spacing from every wire, via and pin,
  stays out of the macros on the layers they draw themselves, and keeps a wider spacing from the
  clock nets and the macros' read-data and address nets, which carry the block's smallest
  margins.
* Fill keeps at least half a fill spacing from the die edge, so that abutted instances meet the
  spacing rules across the join, and it is floating.
* TopMetal2 gets nothing. It is kept free for the chip's routing over the row (Power grid and IR
  drop), so the block's global TopMetal2 density is 0% against the kit's 25%, and the chip's
  routing and fill over the row must meet that rule.

The kit's density rules cannot be waived, and a pending row would keep the release configuration
from SIGNOFF PASS. So the density rules run in a variant of the release configuration, on the
same final GDS, whose one pending row is TopMetal2's global rule (DR-32). Every other density
rule must pass there.

Fill adds coupling capacitance that sign-off's extraction of the database does not see, because
the fill lives in the GDS alone. The wider spacing keeps the fill's share on the critical nets
small, and the run record bounds its effect on the macro reads, the macro leads and fast-corner
hold.

A metal-only change on this base keeps every base layer as it is and runs the fill stage again on
the changed metal layers alone, keeping the Activ fill of release 2.2's GDS.
