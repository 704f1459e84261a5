Run 27: release run of release 2.2 from an empty build folder
=============================================================

This run pointed the build folder at an empty folder and ran ``make signoff SIGNOFF_FLAGS=--release
RUN=27 SIGNOFF_JOBS=3`` on commit 0d2285f with a clean tree. It built release 1.0 from synthesis
to GDS, wrote the patched copies of releases 1.1, 2.0, 2.1 and 2.2, built release 2.2's layout
with its spares and fill, and then ran six parts three at a time: the sign-offs of the five
releases with the release bars and every own check, and release 2.2's density variant without
them. It took 112.6 minutes (``real 112m35.864s``) and ended with exit status 0.

A first start of this run, at 06:00, was stopped after 21 minutes, because documents were edited
in the checkout while it ran and the patched copies were written again from them. The run below
started again from an empty folder on the clean release commit.

Verdicts
--------

::

    SIGNOFF OPEN attock_pic_137m_base_density (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS attock_pic_137m_base: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic_137m: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic_137m_lp: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic_eco1: 33 passed; not applicable: levels

Every own check of the five releases passed. The ``rebuilt`` checks held the committed views equal
to the rebuilt ones: 4 of 4 for release 1.0, 10 of 10 for release 1.1 and 1.1.1, 7 of 7 each for
releases 2.0, 2.1 and 2.2. Releases 2.0 and 2.1 held their six layout views to run 24's sums, and
release 1.1.1 to release 1.1's, so releases 1.0 to 2.1 are unchanged. The faults check caught 9 of
9 faults of release 1.0, 15 of 15 of release 1.1, 15 of 15 of release 2.0, 18 of 18 of release 2.1
and 19 of 19 of release 2.2, whose three release-only ones (the root gate held open, the late
functional and shift models) ran here for the first time. The ``record`` check held every
release's figures to its row, release 2.2's 27 of 27 against run 26 and the density variant's 27
of 27.

Release 2.2
-----------

Release 2.2's sign-off repeated run 26's figures (its ``record`` check held them within 2%), on
the same layout with the mended fill: setup +0.067 ns and hold +0.048 ns at the worst corners,
162.77 pJ a cycle, and 22.401 mW of workload power. The density variant ran the kit's main and
extra rules and its density rules on the same GDS (862 rules, 43 minutes) and found one marker,
TopMetal2's global density, which is its pending row::

    OPEN  drc          3 of 4 items passed, 2599 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1086.58, 543.29) in attock_pic [open: ...]
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF OPEN attock_pic_137m_base_density (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

So the fill passes the kit's main and extra rules in a whole sign-off run without the release
bars, every density rule but TM2.c passes globally and in every 800 um window, and LVS is clean
with the fill and the spares (115,952 instances, 35,729 nets, 117 ports).

DRC of release 2.2 against release 2.1:

==========================  ===========================  ===========================
run                         release 2.1                  release 2.2
==========================  ===========================  ===========================
record run, main and extra  run 23: 862 rules, 0         run 26: 862 rules, 198
rules                       markers, 1,374 s             fill markers, 1,987 s
release run, main rules     run 24: 590 rules, 0         run 27: 590 rules, 0
                            markers, 572 s               markers, 1,064 s
density variant, main,      --                           run 27: 862 rules and the
extra and density rules                                  density deck, TM2.c only,
                                                         2,599 s
==========================  ===========================  ===========================

Fill and density by layer (the fill of the release commit, ``make r22-density``), in percent of
the die:

=========  ==========  ======  ======  =============  ==============  ==============
layer      fill (um2)  before  after   lowest window  highest window  global limits
=========  ==========  ======  ======  =============  ==============  ==============
Activ      37,118      33.94   35.51   34.81          35.83           35 to 55
GatPoly    none        23.72   23.72   22.64          25.65           at least 15
Metal1     332,330     26.62   40.70   38.33          43.27           35 to 60
Metal2     451,335     16.63   35.74   31.58          36.66           35 to 60
Metal3     433,600     19.39   37.75   32.70          37.98           35 to 60
Metal4     498,500     18.29   39.40   34.22          39.42           35 to 60
Metal5     735,290     6.26    37.40   30.79          37.27           35 to 60
TopMetal1  647,450     10.55   37.97   35.37          38.74           25 to 70
TopMetal2  none        0.00    0.00    0.00           0.00            25 to 70
=========  ==========  ======  ======  =============  ==============  ==============

Windows are 800 um at a 400 um step (ten over the die), with the kit's window limits of 25 to 65%
(Activ) and 25 to 75% (Metal1 to Metal5). Activ (0.51 over its minimum) and Metal2 (0.74) have the
least margin.
