Run 10: ECO1 trials on the routed release 1.0 database
=======================================================

The ECO stage (``flow/eco1.tcl``) was run three times by hand on run 09's routed database
(``build/flow/final.odb``), each run going from the splice through legalization, incremental
global and detailed routing to extraction. Each took about half a minute. Trials 10a and 10b
ran earlier versions of the script that differ only in how the addressed shadow entry is
selected and how the DELAY step is added; they were not committed. Trial 10c is the script of
commit aa09d7c. Later commits changed the script only in which cells come out ahead of the edit
(the fill cells by name, so that the router's one decap cell of the release, ``FILLER_ANT_2``,
stays) and in the list of added cells that it writes, and gave the same figures.

Every trial found the same nets by query: the twelve shadow write enables (``u_regs._0174_``
for path 0, and so on), 42 state registers per path behind 9 clock gates, and one enable net
per path with an even number of inverters between it and its gates.

Trial 10a: read multiplexer and ripple carry
--------------------------------------------

The first version compared the written word with the read multiplexer's output (the D pins of
``mbx_rdata``) and formed the DELAY step with a ripple carry of eleven multiplexers. It added
758 cells and routed clean, but the clear path missed setup by 1.462 ns at the slow corner::

    4.81 ^ u_regs._1013_/Y (sg13g2_nand4_1)        read multiplexer, bit 13
    7.72 v eco1_carry_11_cell/X (sg13g2_mux2_2)    after the ripple carry
    9.56 v eco1_clear_5_cell/X (sg13g2_and2_2)
   10.44 v u_estimate.clockgate$_113/GATE          required 8.98, slack -1.46

The read multiplexer decodes the access address through four levels before its 12:1 select,
and the carry chain added 2.8 ns.

Trial 10b: select by the write enables, Kogge-Stone step
--------------------------------------------------------

The second version selected the addressed entry with the shadow entries' own write enables,
which are one-hot during a write, and formed the step with a Kogge-Stone carry tree. It added
1,038 cells, and the clear path still missed by 0.338 ns, because the write enables come out of
the register file's decode late::

    4.12 ^ u_regs._0674_/Y (sg13g2_nor2_1)          write enable of path 8
    6.61 v eco1_step_11_cell/X (sg13g2_xor2_1)
    9.32 v u_estimate.clockgate$_93/GATE             required 8.98, slack -0.34

Trial 10c: own address decode
-----------------------------

The third version decodes the access address itself (four inverters, one NOR4 for the upper
bits and an AND4 and AND2 for each path) and selects the entry with those twelve lines. The
write enables still qualify each path's clear, but they are no longer on the compare's path.

=============================  ===========  ===========  ===========
figure (stage's extraction)    10a          10b          10c
=============================  ===========  ===========  ===========
cells added                    758          1,038        1,064
clear path setup, slow (ns)    -1.462       -0.338       +0.658
clear path hold, fast (ns)     --           +0.662       +0.659
setup, slow (ns)               -1.462       -0.338       +0.579
hold, fast (ns)                +0.066       +0.068       +0.053
router violations, antennas    0, 0         0, 0         0, 0
=============================  ===========  ===========  ===========

In 10c the worst setup path is the estimator's own update into ``state_q[4][20]`` (+0.579 ns),
which now passes one AND gate more. Of the 1,064 cells, 871 are the spliced logic (504 data
gates, 189 for the entry select, 91 for the step, 12 for the offset compare, 29 for the decode,
10 for the range compare and 36 for the clears, keeps and enable terms) and 193 are the buffers that
repair gave the clear and select nets. That is 264 cells over the plan's estimate of about 800,
most of it the entry select, and within the goal of 1,600.

Sign-off's frozen, equivalence and RTL checks were run on 10c's layout after the final stage,
against the resynthesized patched RTL (``--only frozen,equiv,rtl``)::

    PASS  equiv        6 of 6 items passed       3984 of 3984 registers' next states proved
    PASS  frozen       6 of 6 items passed       cells_added 1064, cells_removed 0,
                                                 cells_resized 0, cells_moved 0,
                                                 nets_rerouted 1807
    rtl                pass                      3597 of 3963 registers proved, the rest over
                                                 64 random runs of 20,000 cycles, 0 differences

The 1,807 rerouted nets are the touched nets and the neighbours that the router moved around
them. Wires are not frozen, and the clock tree's cells, places and sinks are unchanged.
