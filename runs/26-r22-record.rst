Run 26: release 2.2's first sign-off and its density variant
============================================================

This run took release 2.2 through its layout, hand-off and whole sign-off on commit 998c7cf, with
its density variant beside it::

    make r22-layout
    make -k -j2 -Orecurse r22-signoff r22-variants SIGNOFF_FLAGS=--record RUN=26

``r22-signoff`` built the layout with the spare stage and the fill stage, the idle-power check,
the hand-off, sign-off's slow-corner parasitics and the whole sign-off of
``signoff/attock_pic_137m_base.toml`` (no release bars, so the kit's extra DRC rules ran), then
every own check of release 2.2. ``r22-variants`` ran ``attock_pic_137m_base_density`` (the same
locked limits, the kit's density rules on) on the same GDS. Both wrote their rows of
``runs/signoff.csv``. It took 49.0 minutes (``real 49m2.845s``).

Verdicts
--------

::

    SIGNOFF FAIL attock_pic_137m_base (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, record
    SIGNOFF FAIL attock_pic_137m_base_density (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Every check but DRC passed in both, and every own check of release 2.2 passed. In the density
variant every density rule but TopMetal2's global one passed, and TM2.c stood as its pending row.
DRC failed on the fill alone, with the same markers in both runs (main and extra rules, 33 and 34
minutes)::

    fail rule/M2Fil.b: 33 of 'Min. Metal2:filler space = 0.42' at (338.96, 420.81) in attock_pic, ...
    fail rule/M3Fil.b: 39 of 'Min. Metal3:filler space = 0.42' ...
    fail rule/M4Fil.b: 3 of 'Min. Metal4:filler space = 0.42' ...
    fail rule/M5Fil.b: 1 of 'Min. Metal5:filler space = 0.42' ...
    fail rule/TM1Fil.b: 122 of 'Min. TopMetal1:filler space = 3.00' ...

Cause and fix
-------------

The fill stage fills each tile's free room with one fill cell at a time, and KLayout aligns each
piece of a free polygon on its own. Where the room bends round the end of a wire, two pieces meet
across the keep-out's corner and their shapes can come 0.36 um apart (at 338.96, 420.81 on Metal2
the shapes end at y = 420.625 and start at 420.985). The kit's main-rule tables that the fill
stage had been tried with (``metalnfiller``, ``topmetal1filler``) don't hold the fill-to-fill
space; the extra rules do.

The release commit 0d2285f drops both shapes of any pair that comes closer than the layer's fill
pitch space, and the stage now ends with its own check of each layer's fill against the deck's
fill space (0.42 um, 3.0 um on TopMetal1). On run 26's fill that check reports exactly sign-off's
counts and fails::

    fill: fill shapes too close: Metal2 33 pairs under 0.42 um, Metal3 39 pairs under 0.42 um,
    Metal4 3 pairs under 0.42 um, Metal5 1 pairs under 0.42 um, TopMetal1 122 pairs under 3.0 um

and on the new fill it passes. The fix takes 0.06% of the die off Metal2 to Metal5 and 0.24% off
TopMetal1 (Metal2 35.80 to 35.74%, still over 35). The fill lives in the GDS alone, so no other
figure of the run changes. The release run (run 27) is the sign-off of the new fill.

Release 2.2 against release 2.1
-------------------------------

Sign-off figures of run 26 against run 23's (release 2.1). Setup and hold in ns, worst of each
mode and corner:

=========================  ====================  ====================
figure                     release 2.1 (run 23)  release 2.2 (run 26)
=========================  ====================  ====================
setup func slow/typ/fast   +0.053/+1.215/+1.778  +0.067/+1.158/+1.733
hold func slow/typ/fast    +0.275/+0.178/+0.088  +0.170/+0.100/+0.048
setup shift slow/typ/fast  +0.997/+3.275/+3.457  +1.025/+3.266/+3.441
hold shift slow/typ/fast   +0.354/+0.200/+0.117  +0.209/+0.119/+0.048
energy a cycle             161.62 pJ             162.77 pJ (goal 175.7)
workload power             22.244 mW             22.401 mW
IR drop VDD / VSS          0.089% / 0.099%       0.099% / 0.100%
port skew clk (slow)       0.092 ns              0.134 ns
macro leads, sign-off's    0.414 to 0.431 ns     0.407 to 0.430 ns
slow parasitics
insertion, spread (slow)   1.552, 0.525 ns       1.647, 0.534 ns
between gated branches     0.203 ns              0.208 ns
clock slew at macro pins   0.077 ns              0.052 ns
cells placed               34,615                35,334 (945 spare and tie)
flops, gated share         4,103, 92.3%          4,193, 90.3%
clock gates, buffers and   743, 467              743, 444 (426 buffers,
inverters                                        18 inverters)
hold cells                 546                   300
idle over full load        5.3%                  5.4%
coverage, mutants          98.86/98.43%, 28/30   98.86/98.43%, 28/30
LVS                        116,112 instances     115,952 instances, 0 opens
                                                 or shorts
=========================  ====================  ====================

The macro read from ``u_sum[1]`` is still the worst setup path (+0.066 ns, was +0.053 on
``u_sum[2]``). The islands changed the clock tree's neighbourhood, and the tree stage needed two
changes to build it again (``release2/tapeout-base.patch``): the six macros' clock taps had
shared one net that drove 9 loads against the fanout limit of 8, so the tap of the farthest macro
gets a driver of its own, and three always-on registers at the root gate came 0.229 ns early, so
their clock buffers became delay cells. Hold lost 40 to 105 ps at every corner, most at the fast
corner into the chip-buffer macro's write data (+0.048 ns) and on the scan inputs in shift, and
it stays met. The hold repair needed 300 cells against 546.

Energy by group and unit (``make r22-power-units``, sign-off's power run of this layout beside
release 2.1's), pJ a cycle:

=======================  ===========  ===========  ==========
group or unit            release 2.1  release 2.2  difference
=======================  ===========  ===========  ==========
clock tree               45.25        46.41        +1.16
of which the shared      16.46        18.26        +1.80
tree above the gates
of which the lanes'      7.67         6.88         -0.79
gated branches
registers                41.69        41.69        +0.00
combinational            35.16        35.14        -0.02
macros                   39.52        39.52        -0.00
spare cells              --           0.00         +0.00
total                    161.62       162.77       +1.14
=======================  ===========  ===========  ==========

Every unit outside the clock tree is within 0.03 pJ of release 2.1. The tree's 1.16 pJ is the
shared part rebuilt around the islands, with the macro tap's own driver and the delay cells at
the root gate. The spare cells draw only leakage, 0.14 uW at the typical corner with their ties.

Spares and fill
---------------

``make r22-spare-map``: 45 islands (26 on the 300 um grid, 15 for the separate groups, 4 by cell
count), 90 inverters, 90 NAND2, 90 NOR2, 45 each of AND2, OR2, XOR2, MUX2, A21OI, O21AI and
buffer, 90 scan flops and 270 ties, every cell within 23.9 um of its island's place::

    CHECK spare-reach PASS largest distance 269.5 um (and2, from u_lane[1]._6813_), limit 300 um, 45 islands with the whole mix

The fill and density figures of the release commit's fill are in the integration notes (Fill and
density).

The fill's effect on timing
---------------------------

Sign-off extracts the DEF, which has no fill, so the fill's coupling is bounded apart
(``make r22-fill-timing``, after the release commit). The final DEF is extracted with the kit's
rules twice, without fill and with every metal fill box of the release commit's fill on a
grounded net. A floating fill adds less than a grounded one, so each net's capacitance lies
between the two. The corners take the nominal files times 1.12 and 0.88, as the hand-off does, and
the flow's final database is timed on them with fill on every net, on none and on chosen classes,
since a path's cost depends on which of its nets see fill. Grounded fill adds, by class of net:

===========================  ======  ===========  ==========  ======  ========  =======
class                        nets    before (pF)  added (pF)  median  95th pct  largest
===========================  ======  ===========  ==========  ======  ========  =======
clock                        1,184   12.867       0.580       2.9%    9.0%      20.9%
macro read-data, address     277     0.687        0.028       3.5%    15.6%     28.6%
other                        33,459  214.498      27.273      8.8%    30.4%     104.7%
===========================  ======  ===========  ==========  ======  ========  =======

The clock nets and the macros' read-data and address nets, which keep 2.1 um from fill, see a
third of the increase of the others. Timing, in ns (setup and leads at the slow corner, hold at
the fast one, insertion and skew over the 3,815 ``clk`` sinks at the slow corner):

=========================  ======  ===========  ===========  =========  =========  =====
fill on                    setup   worst u_sum  leads        hold fast  insertion  skew
                                   read
=========================  ======  ===========  ===========  =========  =========  =====
no net                     +0.066  +0.066       0.407-0.430  +0.048     1.675      0.548
every net                  +0.052  +0.088       0.413-0.447  +0.069     1.708      0.554
data nets                  +0.058  +0.066       0.407-0.430  +0.070     1.675      0.548
clock tree                 +0.089  +0.089       0.413-0.448  +0.048     1.708      0.555
data and the macros' own   +0.058  +0.065       0.407-0.430  +0.070     1.675      0.548
clock nets
clock tree and the macros  +0.089  +0.088       0.413-0.447  +0.048     1.708      0.554
=========================  ======  ===========  ===========  =========  =========  =====

The first row equals sign-off's figures of this run (+0.066 and +0.048 ns, leads 0.407 to 0.430).
The fill costs the ``u_sum`` reads at most 1 ps (+0.065 ns left) and the worst setup path 14 ps
(+0.052 ns left, on data nets that see the fill's full increase), adds nothing to hold, and keeps
the six macro leads within 0.407 to 0.448 ns, 2 ps inside the window's top, because fill on the
tree slows the registers' clocks more than the macros' own short nets. Insertion and skew stay far
inside 2.7 and 0.6 ns. So every target of release 2.2 holds with the fill counted as grounded,
with +0.052 ns of setup, +0.048 ns of hold and 2 ps of lead window as the margins that cover it.
The bound assumes that a path's nets see fill all or none within each class.

The fill stage run again
------------------------

A metal-only change refills the changed layers and keeps the rest. On this layout, refilling
Metal2 and Metal3 while keeping the release commit's fill first stopped on 44 kept Activ shapes
that abut a cell outline, which the stage itself places so; the clash test asked for any contact
instead of an overlap. With that mended after the release commit (1d857c3), the refill took 468 s
and gave the release commit's fill back on every layer, with an XOR area of 0. The release's own
fill, made without ``keep=``, is not touched by the mend.

Not run here: the release-only faults, which run 27 plants.
