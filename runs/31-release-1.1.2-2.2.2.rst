Run 31: release run of releases 1.1.2 and 2.2.2
===============================================

This run built every layout and hand-off from an empty build folder on the release commit of
releases 1.1.2 and 2.2.2, b2f31fa, with a clean tree, and ran the sign-offs of the seven releases
in ``make signoff`` and the three density variants, three at a time::

    make signoff SIGNOFF_FLAGS=--release RUN=31 SIGNOFF_JOBS=3

It took 144.6 minutes (``real 144m33.493s``) and ended with exit status 0, no part failing.

Verdicts
--------

::

    SIGNOFF PASS attock_pic_137m_base: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic_137m_eco2: 33 passed; not applicable: levels
    SIGNOFF PASS attock_pic_137m_eco3: 33 passed; not applicable: levels
    SIGNOFF OPEN attock_pic_137m_base_density (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN attock_pic_137m_eco2_density (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN attock_pic_137m_eco3_density (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF PASS attock_pic_r112: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic_137m: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic_137m_lp: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic: 32 passed; not applicable: frozen, levels

Every release passed with the release bars, and every own check of the seven releases passed
(no ``FAIL`` line and no make error in the run's output). Release 1.1.2 caught 15 of 15 faults
(the three release-only ones and the new clock fault among them), read ``record`` 26 of 26 against
run 30 and ``rebuilt`` 7 of 7 against ``views/1.1.2``, and its own checks passed: the scan shift
through 8 chains, the four-state check on the routed netlist, the models, the models' power, the
row and the row in shift, and the abstract against release 1.1's geometry. Release 2.2.2 caught 25
of 25 faults (the two new clock faults among them) and read ``frozen`` 12 of 12 against release
2.2.1's routed DEF, ``record`` 27 of 27 and ``rebuilt`` 7 of 7; its mask list, spare map, chain
check and macro leads passed as in run 30. The three density variants are open on TM2.c alone,
their pending rows, and release 2.2.1's variant now reads its record row (30 passed). Releases
1.0 to 2.2.1 signed off as in run 29, and releases 2.0 and 2.1 held their layout views to the sums
of their release runs.

=====================  ============================  =============  ===========================
release                configuration                 verdict        faults caught
=====================  ============================  =============  ===========================
1.0                    attock_pic                    PASS           9 of 9
1.1.2                  attock_pic_r112               PASS           15 of 15
2.0                    attock_pic_137m               PASS           15 of 15
2.1                    attock_pic_137m_lp            PASS           18 of 18
2.2                    attock_pic_137m_base          PASS           19 of 19
2.2.1                  attock_pic_137m_eco2          PASS           23 of 23
2.2.2                  attock_pic_137m_eco3          PASS           25 of 25
2.2 density variant    attock_pic_137m_base_density  OPEN (TM2.c)   -
2.2.1 density variant  attock_pic_137m_eco2_density  OPEN (TM2.c)   -
2.2.2 density variant  attock_pic_137m_eco3_density  OPEN (TM2.c)   -
=====================  ============================  =============  ===========================

Release 1.1's engineering change (``attock_pic_eco1``) is no longer part of the run; its last
release run was run 29 at commit 7c0ad15.
