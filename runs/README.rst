Runs
====

One row for each run of the flow that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 250 ps setup uncertainty, with ideal clocks until the clock
tree is built. Cell area is the standard-cell area after the stage, macros not included, and
utilization counts cells and macros over the core. A dash means that the run did not reach a
stage that gives the figure. Overflow is that of global routing against the adjusted
capacity at the end of the stage, and DRC counts the router's markers. Run 06 was first
recorded with 2 edges, the last printed congestion round. Its log's final congestion report
shows none, and the stage stops on any overflow left. Run 05's figure stands as recorded,
since its log was not kept. Run 07's slack is the final stage's own, because its sign-off was
stopped; the other sign-off rows give sign-off's. Runs 10 and 11 are release 1.1's engineering
change on run 09's routed database: run 10's figures are the ECO stage's own extraction for the
chosen trial, and run 11's are those of the ECO configuration's sign-off (``ECO1 s-o``). The
ECO keeps release 1.0's global routes, so it has no overflow figure. Runs 12, 13 and 14 built
both layouts, and their rows give release 1.1's figures (release 1.0's equal run 08's). Run 14
is the release run of release 1.1.1, which keeps release 1.1's layout. Runs 15 and 16 are release
2.0's, at 7.266 ns: run 15 placed release 1.1's sources, run 16 took the pipelined RTL through
the whole flow and sign-off, and run 17 recorded that sign-off on the same layout. Run 18 ended
every scan chain on a register with a reset and rebuilt the layout from the scan stage, run 19
rebuilt it from the ECO stage with the technology's via resistances in the flow's extraction, and
its sign-off and hand-off made ``views/2.0``. Run 20 is the release run of release 2.0, which
rebuilt all three layouts from an empty build folder; its row gives release 2.0's figures. Runs
21 to 24 are release 2.1's: run 21 split release 2.0's power by unit and tried release 2.1's
layouts, run 22 took one of them through the whole sign-off, run 23 signed off the layout of
``views/2.1``, and run 24, the release run of all four releases, rebuilt every layout from an
empty build folder. Run 25 rebuilt releases 2.0 and 2.1 with the Makefile's one recipe for the
releases' copies and found their views and layout views unchanged. Run 26 took release 2.2, the
tape-out base with spare islands and fill, through its whole sign-off and its density variant,
and run 27, the release run of all five releases, rebuilt every layout from an empty build folder.
Run 28 took release 2.2.1, a metal-only change of release 2.2 on spare cells, through its ECO
stage, whole sign-off and density variant, and run 29, the release run of all six releases, rebuilt
every layout from an empty build folder. Run 30 laid out release 1.1.2 anew and made release 2.2.2
as a metal-only change of release 2.2.1, and recorded both sign-offs; its row gives release
1.1.2's figures (release 2.2.2's equal run 28's). Run 31, the release run of releases 1.1.2 and
2.2.2, rebuilt every layout from an empty build folder.

===  =======  =======  =========  ========  ========  =========  ========  ===  ===============  =====  ================================
run  commit   LANES    stage      WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  cell area (um2)  util.  record
===  =======  =======  =========  ========  ========  =========  ========  ===  ===============  =====  ================================
01   9b930dc  3, 4, 5  synthesis  --        --        --         --        --   see record       --     `01-first-synthesis.rst`_
02   9b930dc  4        placement  +0.992    0         --         --        --   not kept         57.6%  `02-trial-placement.rst`_
03   ede65c9  5        placement  +0.786    0         --         --        --   525,182          57.8%  `03-placement-five-lanes.rst`_
04   39ec432  5        placement  +0.798    0         --         --        --   526,165          57.8%  `04-equivalence-five-lanes.rst`_
05   98155b3  5        sign-off   +1.184    0         +0.062     3 edges   0    550,796          58.9%  `05-first-full-pass.rst`_
06   98155b3  5        sign-off   +1.064    0         +0.030     0 edges   0    549,266          58.9%  `06-signoff-pass.rst`_
07   146569b  5        sign-off   +1.193    0         +0.086     0 edges   0    550,226          58.9%  `07-pin-timed-ring.rst`_
08   fe8ef8b  5        sign-off   +0.795    0         +0.054     0 edges   0    553,866          59.1%  `08-signoff-current-lock.rst`_
09   105f57d  5        release    +0.795    0         +0.054     0 edges   0    553,866          59.1%  `09-release.rst`_
10   aa09d7c  5        ECO1       +0.579    0         +0.053     --        0    see record       --     `10-eco1-trials.rst`_
11   fd28385  5        ECO1 s-o   +0.661    0         +0.055     --        0    564,008          59.5%  `11-eco1-signoff.rst`_
12   0d56460  5        release    +0.661    0         +0.055     --        0    564,008          59.5%  `12-release-1.1.rst`_
13   e48904c  5        release    +0.661    0         +0.055     --        0    564,008          59.5%  `13-fault-inputs.rst`_
14   a7e881f  5        release    +0.661    0         +0.055     --        0    564,008          59.5%  `14-release-1.1.1.rst`_
15   abfc5be  5        placement  -0.215    -29.716   --         --        --   531,834          57.7%  `15-speed-grade-trial.rst`_
16   0654a95  5        sign-off   +0.071    0         +0.086     0 edges   0    614,499          59.3%  `16-speed-grade-first-pass.rst`_
17   48a0444  5        sign-off   +0.071    0         +0.086     0 edges   0    614,499          59.3%  `17-speed-grade-record.rst`_
18   9f1344c  5        sign-off   +0.064    0         +0.089     0 edges   0    not kept         --     `18-chain-ends-and-via-resistance.rst`_
19   4136ece  5        sign-off   +0.062    0         +0.090     0 edges   0    615,363          59.3%  `19-speed-grade-signoff.rst`_
20   a41bacd  5        release    +0.062    0         +0.090     0 edges   0    615,363          59.3%  `20-release-2.0.rst`_
21   36e0b95  5        trials     +0.047    0         +0.113     1 edge    0    559,456          56.9%  `21-power-report-and-trials.rst`_
22   6696cd8  5        sign-off   +0.048    0         +0.088     not kept  0    543,777          56.2%  `22-r21-first-signoff.rst`_
23   7f08476  5        sign-off   +0.053    0         +0.088     1 edge    0    559,456          56.9%  `23-r21-signoff.rst`_
24   4b5d50b  5        release    +0.053    0         +0.088     1 edge    0    559,456          56.9%  `24-release-2.1.rst`_
25   8a709d2  5        rebuild    --        --        --         --        --   see record       --     `25-one-recipe.rst`_
26   998c7cf  5        sign-off   +0.067    0         +0.048     0 edges   0    571,776          57.4%  `26-r22-record.rst`_
27   0d2285f  5        release    +0.067    0         +0.048     0 edges   0    571,776          57.4%  `27-release-2.2.rst`_
28   0635b69  5        sign-off   +0.067    0         +0.048     --        0    571,776          57.4%  `28-r221-record.rst`_
29   7c0ad15  5        release    +0.067    0         +0.048     --        0    571,776          57.4%  `29-release-2.2.1.rst`_
30   4d9dcfe  5        sign-off   +1.023    0         +0.045     0 edges   0    557,151          59.2%  `30-ring-reply-record.rst`_
31   b2f31fa  5        release    +1.023    0         +0.045     0 edges   0    557,151          59.2%  `31-release-1.1.2-2.2.2.rst`_
===  =======  =======  =========  ========  ========  =========  ========  ===  ===============  =====  ================================

.. _01-first-synthesis.rst: 01-first-synthesis.rst
.. _02-trial-placement.rst: 02-trial-placement.rst
.. _03-placement-five-lanes.rst: 03-placement-five-lanes.rst
.. _04-equivalence-five-lanes.rst: 04-equivalence-five-lanes.rst
.. _05-first-full-pass.rst: 05-first-full-pass.rst
.. _06-signoff-pass.rst: 06-signoff-pass.rst
.. _07-pin-timed-ring.rst: 07-pin-timed-ring.rst
.. _08-signoff-current-lock.rst: 08-signoff-current-lock.rst
.. _09-release.rst: 09-release.rst
.. _10-eco1-trials.rst: 10-eco1-trials.rst
.. _11-eco1-signoff.rst: 11-eco1-signoff.rst
.. _12-release-1.1.rst: 12-release-1.1.rst
.. _13-fault-inputs.rst: 13-fault-inputs.rst
.. _14-release-1.1.1.rst: 14-release-1.1.1.rst
.. _15-speed-grade-trial.rst: 15-speed-grade-trial.rst
.. _16-speed-grade-first-pass.rst: 16-speed-grade-first-pass.rst
.. _17-speed-grade-record.rst: 17-speed-grade-record.rst
.. _18-chain-ends-and-via-resistance.rst: 18-chain-ends-and-via-resistance.rst
.. _19-speed-grade-signoff.rst: 19-speed-grade-signoff.rst
.. _20-release-2.0.rst: 20-release-2.0.rst
.. _21-power-report-and-trials.rst: 21-power-report-and-trials.rst
.. _22-r21-first-signoff.rst: 22-r21-first-signoff.rst
.. _23-r21-signoff.rst: 23-r21-signoff.rst
.. _24-release-2.1.rst: 24-release-2.1.rst
.. _25-one-recipe.rst: 25-one-recipe.rst
.. _26-r22-record.rst: 26-r22-record.rst
.. _27-release-2.2.rst: 27-release-2.2.rst
.. _28-r221-record.rst: 28-r221-record.rst
.. _29-release-2.2.1.rst: 29-release-2.2.1.rst
.. _30-ring-reply-record.rst: 30-ring-reply-record.rst
.. _31-release-1.1.2-2.2.2.rst: 31-release-1.1.2-2.2.2.rst
