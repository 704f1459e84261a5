Run 30: releases 1.1.2 and 2.2.2, first layouts and recorded sign-offs
=======================================================================

This run built both releases of the ring node's mend in one build folder, from an empty one on
commit c0208fd's layouts of releases 2.2 and 2.2.1 (``make r22-layout``, ``make r221-layout``,
9.0 minutes), and took each through its whole sign-off with ``--record``::

    make r112-gds
    make r112-signoff SIGNOFF_FLAGS=--record RUN=30
    make r222-layout
    make r222-signoff SIGNOFF_FLAGS=--record RUN=30
    make r221-variants SIGNOFF_FLAGS=--record
    make r222-variants SIGNOFF_FLAGS=--record

Release 1.1.2's first layout ran on the patches as first written. Its first sign-off (not
recorded) showed three faults of the flow, mended before the recorded one: the die had grown to
2,134.36 x 1,067.18 um (2,277,700 um2, over the 2,270,000 goal and off release 1.1.1's abstract)
because the clearing logic, synthesized with the rest, adds cell area, so the flow now keeps
release 1.0's die (``fixed_die_height``); ``scan_out[1]`` was unknown after reset on the routed
netlist, because release 1.0's flow may end a chain on a register without a reset, so the chains
now end as release 2.0's do; and the hand-off scripts of release 1.0 had neither the models'
notes section nor the abstract's geometry comparison, which come over from release 2.0's copy.
The recorded sign-off of release 1.1.2 ran on the content of commit e4de317; release 2.2.2's ran
on commit 4d9dcfe with the views and power notes that the release commit holds.

Verdicts
--------

::

    SIGNOFF FAIL attock_pic_r112 (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record
    SIGNOFF PASS attock_pic_137m_eco3: 32 passed; not applicable: levels, record

Release 1.1.2 failed two of 13 faults, both of the check's text rather than of the design: the new
clock fault's command stopped with ``final: clk insertion 10.445 ns over 2.7 ns, clk spread 9.533
ns over 0.6 ns`` where the table looked for ``final: clk spread`` (it now looks for ``clk
spread``), and the clear-path fault's command did nothing and exited 0. The clear-path target had
no rule outside release 1.1's engineering change, so make had also passed the own clear-path check
without running it. The check finds release 1.1's hand-made cells by name, which a layout
synthesized anew does not hold; it now fails wherever it has nothing to time (716e226), and
release 1.1.2 drops it and its fault, since sign-off's slack times the clear path with every
other path (4d9dcfe). ``signoff run signoff/attock_pic_r112.toml --only faults`` then caught 12 of
12. Release 2.2.2's faults were tried the same way first: the ECO-step clock fault had passed its
stage's stamp to make as built, so make found nothing to do; it now passes the stage's inputs
instead, and 22 of 22 were caught before the recorded sign-off, which caught them again.

Every own check of both releases passed: the scan-shift simulation through 8 chains, the chain
check, the four-state check on the synthesized and the routed netlists, latency, gated flops,
idle power, the models and the models' power, the row and the row in shift, the abstract against
release 1.1's (1.1.2) or 2.0's (2.2.2) geometry and the unit benches; for release 2.2.2 also the
macro leads, the spare map and the mask list.

Release 2.2.2's change
----------------------

::

    eco2_cones: register u_clock.win_start_held$_DFF_PP0_ is the release's spare_08_flop_0
    eco2_cones: register u_clock.start_taken$_DFF_PP0_ is the release's spare_08_flop_1
    eco2_cones: 0 new registers, 55 registers with a changed cone
    eco2_plan: islands nearest u_ring._0773_, u_ring.delay_frame[4]$_DFF_PN0_: spare_05 388.1 um, spare_01 517.9 um, spare_04 575.3 um
    eco2_plan: frame_34        spare_05_nand2_0   sg13g2_nand2_1     island spare_05 at 457.4 699.3, 170.0 um from the nearest anchor
    eco2_plan: start_34        spare_05_nor2_0    sg13g2_nor2_1      island spare_05 at 461.3 699.3, 173.9 um from the nearest anchor
    eco2_plan: reply_start     spare_05_nand2_1   sg13g2_nand2_1     island spare_05 at 459.4 699.3, 172.0 um from the nearest anchor
    eco2_scratch: 5 nets routed anew and 3 branches spliced into build/flow/eco2/spliced.def
    eco2_wires: Metal2 14.7 um added, 35.8 um removed
    eco2_wires: Metal3 509.4 um added, 39.0 um removed
    eco2_wires: Metal4 381.7 um added, 0.0 um removed
    eco2_wires: every other net keeps the release's wires, cells and supplies unchanged
    eco2: clk insertion 1.629 ns (limit 2.7), spread 0.521 ns (limit 0.6), macro clock slew 0.054 ns (limit 0.12)
    masks changed: Metal2 Via1 Via2 Metal3 Via3 Metal4
    CHECK spare-reach PASS largest distance 292.4 um (or2, from rebuffer5282), limit 300 um, 45 islands with the whole mix, 9 cells in use left out

Of the 55 registers whose cone changed, 43 are the ring node's that read ``reply_start``
(``reply_shift`` 32, ``last_data`` 8, ``reply_count`` 3). The other 12 (the lanes' ``phase``,
``u_capture.position``, one shaping bit and ``u_pass.lane_path[14]``) differ only in the
structure that synthesis gave the patched RTL, and sign-off's ``equiv`` proves the routed netlist
equal to it (6 of 6). The change's nets run on the 40 ns ring clock, and every timing figure of
release 2.2.1 stays to the picosecond.

Before and after
----------------

==================================  =================  =================  =================  =================
figure (sign-off, slow unless       release 1.1.1      release 1.1.2      release 2.2.1      release 2.2.2
named)                              (runs 11, 14)      (run 30)           (run 28)           (run 30)
==================================  =================  =================  =================  =================
setup func, slow / typ / fast (ns)  +0.661 / - / -     +1.023 / +2.899 /  +0.067 / +1.158 /  +0.067 / +1.158 /
                                                       +3.284             +1.733             +1.733
hold func, slow / typ / fast (ns)   +0.163 / - /       +0.194 / +0.117 /  +0.170 / +0.100 /  +0.170 / +0.100 /
                                    +0.055             +0.045             +0.048             +0.048
setup / hold shift, slow (ns)       +1.817 / -         +2.054 / +0.188    +1.025 / +0.209    +1.025 / +0.209
clk insertion, spread (final        -                  1.378, 0.466       1.647, 0.534       1.647, 0.534
stage)
macro clock slew (final stage)      -                  0.073 (cap 0.25)   0.052 (cap 0.12)   0.052 (cap 0.12)
power or energy                     20.73 mW           20.55 mW           162.88 pJ          162.88 pJ
static IR drop                      0.104%             0.110%             0.100%             0.100%
cells placed                        35,015             34,791             35,334             35,334
die (um)                            2,129.48 x         2,129.48 x         2,173.16 x         2,173.16 x
                                    1,064.74           1,064.74           1,086.58           1,086.58
lines, branches covered             -                  98.78%, 98.30%     98.87%, 98.44%     98.88%, 98.44%
DRC, LVS                            clean              clean              clean              clean
==================================  =================  =================  =================  =================

Release 1.1.1's final stage was release 1.0's, and its ECO stage printed no insertion or spread.
Release 1.1.2's global route ended with no overflow (3 tracks on 3 edges before its extra
iterations), and routing with no violation.

Density variants
----------------

Both density variants ran with ``--record``, which gives release 2.2.1's variant the row that run 29
found missing::

    SIGNOFF FAIL attock_pic_137m_eco2_density (not signed off): 29 passed; failed: record; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN attock_pic_137m_eco3_density (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Release 2.2.1's variant failed ``record`` only because its pending row for the missing record row
now had nothing under it, so the row left ``tb/pending``. In both, the one open item is TM2.c,
TopMetal2's global density, on its pending row (DRC with the density rules 1,210 and 1,184 s), and
every other density rule passes.

Unchecked here
--------------

The project's own equivalence check of release 2.2.2's routed netlist was not run (release 2.2.1's did not
decide within its budget, run 28). Power by unit against release 2.2.1 (``make r222-power-units``)
was not run.
