Run 29: release run of releases 1.0 to 2.2.1
============================================

This run built every layout and hand-off from an empty build folder on the release commit of
release 2.2.1, 7c0ad15, with a clean tree, and ran the sign-offs of the six releases and the two
density variants, three at a time::

    make signoff SIGNOFF_FLAGS=--release RUN=29 SIGNOFF_JOBS=3

It took 116.7 minutes (``real 116m44.022s``) and ended with exit status 2.

Verdicts
--------

::

    SIGNOFF OPEN attock_pic_137m_base_density (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS attock_pic_137m_base: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic_137m_eco2: 33 passed; not applicable: levels
    SIGNOFF FAIL attock_pic_137m_eco2_density (not signed off): 29 passed; failed: record; open: drc; not applicable: rebuilt, levels, faults
    SIGNOFF PASS attock_pic_137m: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS attock_pic_137m_lp: 32 passed; not applicable: frozen, levels
    SIGNOFF FAIL attock_pic_eco1 (not signed off): 32 passed; failed: faults; not applicable: levels
    SIGNOFF PASS attock_pic: 32 passed; not applicable: frozen, levels

Release 2.2.1 signed off with the release bars: 33 checks passed, among them ``frozen`` (12 of
12, the layers from Via4 up and every base layer held to release 2.2's routed DEF), the goals (no
cell added, removed, moved or resized), ``faults`` (23 of 23, the four new ones of the ECO stage,
the kept fill, the mask list, the chain check and the used list among them), ``rebuilt``
(``views/2.2.1``, 7 of 7) and ``record`` (27 of 27 against run 28). Every own check of release
2.2.1 passed: the mask list (six masks, Metal2 to Metal4 and Via1 to Via3), the spare reach
without the cells in use (292.4 um), the chain check and the shift simulation through every chain,
the models, the row, the models' power and the abstract against release 2.0's. The ECO stage gave
the same DEF, list of spare cells and wire figures as in run 28. Releases 1.0, 2.0, 2.1 and 2.2
signed off as in run 27, and release 2.2's density variant is open on TM2.c alone.

Two parts failed:

* Release 2.2.1's density variant passed every check but ``record``, which found no row for it in
  ``runs/signoff.csv``, since run 28 ran the variant without ``--record``. Its one other item,
  TM2.c, is open on its pending row. It needs a run of the variant with ``--record``.
* Release 1.1.1 (``attock_pic_eco1``) failed ``faults`` on one of 15: the fault
  ``eco1_clear_path_missing`` copies release 1.0's hand-off netlist, ``build/handoff/attock_pic.v``,
  which the release 1.0 part had not written yet when release 1.1's part made its fault inputs. With
  eight parts instead of six, the order of the parts changed. Every other check of release 1.1.1
  passed. The Makefile now builds release 1.0's hand-off ahead of the parts, which no run has
  tried yet.

=====================  ============================  =============  ===========================
release                configuration                 verdict        faults caught
=====================  ============================  =============  ===========================
1.0                    attock_pic                    PASS           9 of 9
1.1.1                  attock_pic_eco1               FAIL (faults)  14 of 15, one could not run
2.0                    attock_pic_137m               PASS           15 of 15
2.1                    attock_pic_137m_lp            PASS           18 of 18
2.2                    attock_pic_137m_base          PASS           19 of 19
2.2.1                  attock_pic_137m_eco2          PASS           23 of 23
2.2 density variant    attock_pic_137m_base_density  OPEN (TM2.c)   -
2.2.1 density variant  attock_pic_137m_eco2_density  FAIL (record)  -
=====================  ============================  =============  ===========================
