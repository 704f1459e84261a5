Run 25: releases 2.0 and 2.1 rebuilt by the one recipe
======================================================

The Makefile's sections of releases 2.0 and 2.1 were one copy each of the same steps. They are now
one template (``release_copy``), used once for each release, whose differences are settings: the
patch list, the copy's settings, the sign-off configuration, the own checks, the view checks, the
picture, the release the power report compares against and the sums of the handed-off layout. In
the same change, sign-off's parasitics and power runs are made again when the routed DEF, the
netlist or the configuration changes in content, as the layout stages are, instead of on the
DEF's date. Release 2.1's abstract comparison counts the ring pairs from the abstract check's own
list, and each release's sign-off target now holds its layout views to the sums of its release run
(run 24), which ``handoff/release_2.0.sha256`` and ``handoff/release_2.1.sha256`` keep.

Before release 2.2 builds on the template, both releases were rebuilt with it from an empty build
folder on commit 8a709d2, with a clean tree::

    make r2-handoff r2-views r2-layout-unchanged r21-handoff r21-views r21-layout-unchanged

It took 29.0 minutes (``real 29m2.293s``), from synthesis to the hand-off, and passed.

Results
-------

=========================================  ==================================  ==================================
check                                      release 2.0                         release 2.1
=========================================  ==================================  ==================================
views rewritten by ``make rN-views``       ``views/2.0`` unchanged (git)       ``views/2.1`` unchanged (git)
layout views against run 24's sums         6 of 6 equal                        6 of 6 equal
abstract against the layout                254 of 254                          254 of 254
abstract against ``views/2.0`` (geometry)  --                                  117 pins, 10 ring pairs, equal
models against the netlist                 every figure within 100 ps          every figure within 100 ps
models' power against reports and notes    3 of 3, 0 differences               3 of 3, 0 differences
idle power                                 3.9%                                5.3%
=========================================  ==================================  ==================================

::

    CHECK layout-unchanged PASS: 6 of 6 layout views equal to the release
    CHECK lef-unchanged PASS: outline 2173.16 x 1086.58 um, the geometry of 117 pins (10 ring pairs) and the obstructions as in views/2.0/attock_pic.lef

The comparison of release 2.1's abstract printed the same line before and after its ring-pair count
moved to the abstract check's list. The layout-sums check, run on release 2.1's hand-off against
release 2.0's sums, failed as it should::

    CHECK layout-unchanged FAIL: 0 of 6 layout views equal to the release

Not run here: sign-off itself, the faults and the row, which the next release run covers.
