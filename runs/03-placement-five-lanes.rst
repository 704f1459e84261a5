Run 03: placement with five lanes
=================================

This run is the landing check's flow on commit ede65c9, the first with ``LANES`` = 5, run from a
clean clone (``make place``). The outline follows from the synthesized area::

    outline: cells 441131 um2 + macros 762040 um2 = 1203172 um2, over 0.54 needs a core of 2228096 um2
    outline: die 2130.92 x 1065.46 um, core 2120.64 x 1050.84 um (278 rows of 4418 sites), 54.0% filled

After the scan swap and detailed placement the cells take 525,182 um2 and the core is 57.8%
full. The worst setup slack is +0.786 ns with no negative slack, against the goal of -0.42 ns.
The fifth lane moved the worst path from the sum macros' read data into the lanes' complex
multiply::

    u_lane[2].product_q[23]  required 7.88  arrival 7.09  slack 0.79 (MET)
    u_lane[4].product_q[23]  required 7.88  arrival 7.07  slack 0.81 (MET)

The crossings keep their bounds: the compute reset synchronized into the ring domain has
1.53 ns of its one-period bound left, and the asynchronous reset paths 1.13 ns.

Compared with run 02:

===========================  =====================  =====================
figure                       run 02                 run 03
===========================  =====================  =====================
``LANES``                    4                      5
die (um)                     2,089.00 x 1,044.50    2,130.92 x 1,065.46
worst setup slack (ns)       +0.992                 +0.786
worst path                   sum macro read         lane complex multiply
utilization after placement  57.6%                  57.8%
===========================  =====================  =====================

Clocks are ideal at this stage, so insertion, skew and hold are not yet judged, and the
Metal5 straps still cover only the macros (run 02).
