Run 15: release 1.1's sources synthesized and placed at 7.266 ns
================================================================

Before any RTL change for the 137.63 MHz speed grade, we synthesized and placed release 1.1's
patched sources at the new period, to list every register-to-register stage that the RTL must
shorten. The release 2.0 copy held release 1.1's sources with the period set in the constraints
and the bench (commit abfc5be, ``make r2-place r2-stage-budget``). Scan flops, the clock gates,
the 5% derates and 0.25 ns of setup uncertainty were in, with ideal clocks.

Synthesis
---------

Synthesis gave 28,883 cells (3,983 registers, 762 clock gates), 447,935 um2 of cells and
762,040 um2 of macros. Its own estimate missed the clock by 0.02 ns on the sum-buffer read
(``u_sum[0].u_ram.u_macro/A_DOUT[0]`` to ``u_sum[0].stored[0]``). Release 1.1's resynthesis at
8.477 ns had 28,660 cells.

=============== ============== ===============
unit            cells          area (um2)
=============== ============== ===============
``u_lane[0-4]`` 3,522 to 3,557 42,723 to 43,133
``u_estimate``  2,777          59,291
``u_seek``      1,583          22,384
``u_regs``      1,403          42,852
``u_lane_sum``  1,130          14,161
``u_ring``      1,060          21,138
``u_cancel``    486            9,096
``u_sum[0-3]``  438 to 454     10,391 to 10,445
``u_capture``   442            12,768
``u_pass``      382            7,997
=============== ============== ===============

The outline that 54% gives for this netlist is 2,135.24 x 1,067.62 um (core 2,124.96 x
1,054.62 um, 279 rows), against release 1.0's 2,129.48 x 1,064.74 um.

Placement
---------

The placed worst setup slack was -0.215 ns (TNS -29.7 ns, 192 endpoints), at 58% utilization
with the placement's buffers. The misses are the macro reads alone. Every other stage met the
period, but 460 endpoints in 12 register buses spent more than the stage budget of 5.0 ns of
logic (5.25 ns with the derate), as ``flow/stage_budget.tcl`` measures it from the launching pin
to the endpoint:

============================== ========= ===== ======== ========= =====================================
endpoint bus                   endpoints cells logic ns slack ns  worst start
============================== ========= ===== ======== ========= =====================================
``u_sum[*].stored``            128       0     macro    -0.215    ``u_sum[0].u_ram.u_macro/A_DOUT``
``u_capture.word1``            32        0     macro    -0.039    ``u_capture.u_ram1.u_macro/A_DOUT``
``u_capture.word0``            32        0     macro    -0.039    ``u_capture.u_ram0.u_macro/A_DOUT``
``u_seek.chip_index``          10        30    6.174    +0.095    ``u_seek.lane[0]``
``u_estimate.state_q``         134       39    6.106    +0.178    ``u_regs.access_address[2]``
``u_lane[*].product_q``        44        31    5.943    +0.191    ``u_lane[4].shaped_i[0]``
``u_lane[*].product_i``        45        29    6.003    +0.284    ``u_lane[0].shaped_estimate_q[1]``
``u_estimate.state_i``         162       38    6.010    +0.289    ``u_estimate.symbol_path[1]``
``u_seek.inserted_chip``       1         27    5.797    +0.339    ``u_seek.lane[0]``
``u_lane[*].shaped_i``         24        29    5.835    +0.417    ``u_lane[4].phase[2]``
``u_lane[*].shaped_q``         23        29    5.710    +0.591    ``u_lane[0].window_q[11]``
``u_lane_sum.rounded_q``       3         30    5.380    +0.677    ``u_lane[4].product_q[4]``
``u_lane_sum.rounded_i``       3         31    5.460    +0.771    ``u_lane[2].product_i[9]``
``u_seek.residue_q``           9         19    5.395    +0.895    ``u_seek.chip_index[14]``
``u_seek.residue_i``           2         21    5.344    +0.959    ``u_seek.residue_i[8]``
============================== ========= ===== ======== ========= =====================================

Each row gives the worst-slack path of its bus, with the cells on it. The macro rows count every
read-data register, since a read has no logic to shorten; the plan closes them with an early
macro clock. The estimator's state is reached both from its own update loop
(``symbol_path`` through the 12:1 select) and from the clearing write's compare
(``access_address`` in the register file). The seek's rows are its three-bit exponent step and
the chip index that the residue loads. The lane rows are the shaping sums and the complex
multiply, and the lane sum's rounding follows the lane products.

The root clock gate's enable met the period with 4.45 ns to spare with ideal clocks
(``u_clock.fl_valid_q`` to the gate). Once the tree is built, its flags arrive at leaf insertion,
so the plan registers them near the root all the same.

Bench
-----

The release 2.0 copy's quick sign-off (lock, design, bench, coverage and mutants) passed on this
RTL. The workload run took 6,190 cycles for three passes (2,063 a pass against 2,070), so the
pipeline changes have 20 cycles left.

Not checked
-----------

The run stopped after placement. No clock tree, routing or sign-off of layout was run, and the
stage budget was measured on placement estimates only.
