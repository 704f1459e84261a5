Run 04: equivalence of the five-lane netlist
============================================

The landing check on commit ede65c9 placed the five-lane design with +0.786 ns of slack (run
03), but the equivalence of the placed netlist with the RTL gave no answer. With four lanes the
same check had passed in 18 s. It searched for 25 minutes and stopped::

    diagnosis: suspect: u_seek.chip_index[0]$_DFFE_PP_ (sg13g2_sdfrbpq_1) net at its data
    diagnosis: 776 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Naming the resets in the job did not help: it ran out of its 30-minute budget the same way.

The cause was in the seek. Its lane counter has three bits, and with five lanes the codes 5 to
7 have no entry in the lane table, so reading the table there gave an unknown value. The check
lets a register start in any state, and it had to take that value as free in the RTL while the
netlist gave fixed logic for it. With four lanes every code has an entry, which is why the
earlier run passed.

Those codes now read path 0 and disable the lane (commit 8bfc563). No reachable state changes,
and the bench, the seek's unit bench and the mutant check pass as before. The landing check on
commit 39ec432 then passed every step from a clean clone in about 11 minutes.

===============================  =====================  =====================
figure                           ede65c9                39ec432
===============================  =====================  =====================
equivalence, placed netlist      no answer, 25 min      equal, under 1 min
synthesized cells                27,965                 28,012
worst setup slack, placed        +0.786 ns              +0.798 ns
die (um)                         2,130.92 x 1,065.46    2,130.44 x 1,065.22
cell area after placement (um2)  525,182                526,165
===============================  =====================  =====================
