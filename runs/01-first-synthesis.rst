Run 01: first synthesis and the lane count
==========================================

The first synthesis of the whole design ran at the slow corner with clock gating inferred,
registers kept by name and the tech and cell LEFs for wire estimates (``make synth``,
``make cells``). The plan expected about 5,000 cells a lane and 30,500 cells for four lanes
before scan, and the lane count is set to come nearest 31,000 cells.

A lane came out at about 3,500 cells. Its adder tree takes the taps in pairs, so it has six
operands rather than twelve, and the complex multiply is the only wide arithmetic left. The
units with four lanes:

===============  ===========  ===============  ===========
unit             cells        unit             cells
===============  ===========  ===============  ===========
``u_lane[l]``    3,487-3,536  ``u_ring``       1,063
``u_estimate``   2,064        ``u_lane_sum``   865
``u_seek``       1,520        ``u_cancel``     479
``u_regs``       1,320        ``u_sum[q]``     446-449
``u_capture``    441          ``u_pass``       352
``u_clock``      36           top level        54
===============  ===========  ===============  ===========

The whole design was then synthesized with each lane count:

=====  ======  ==================
LANES  cells   from 31,000
=====  ======  ==================
3      20,175  -10,825
4      24,048  -6,952
5      27,965  -3,035
=====  ======  ==================

Five lanes come nearest, so ``LANES`` is 5 (commit 2353798). A window of 12 paths still takes
three passes, and windows of 5, 9 and 10 paths save one. No logic was added to reach a size.

Two faults of the synthesis setup were found in these runs. First, the inferred clock gates
come out with their test enable tied low, so in scan shift they would not be transparent. The
scan stage reconnects every gate's test enable to ``scan_en`` and checks it. Second, with
``test_mode`` held at 0 by case analysis, the test-mode bypass of the reset synchronizers made
synthesis treat the resets as untimed clears, and it gated only 32 bits with 6 gates. The
synthesis and layout constraints now time ``test_mode``, ``scan_en`` and the resets as ports
(``test_controls_free``), and 719 gates cover 3,362 bits. Sign-off's functional mode still
holds them by case analysis.
