Hold margin for the chip
========================

The whole sign-off run on ``gate-final`` read a hold slack of 3.7 ps at FF
(``signoff-final``). That passes at the block, but the chip times its four
engines flat with the fabric and the host bridge, and timing of a chip with a
block flat in it can read the block's inner hold paths 4 to 6 ps worse than
the block alone. At 3.7 ps such paths would miss at the chip, so the block
should leave that margin itself.

Change
------

The ECO stage now repairs hold to 10 ps on its own extraction instead of
6 ps. Sign-off's extraction reads hold about 2 ps lower than the flow's, so
this leaves about 8 ps there. Nothing else changed, and the stages up to the
detailed routes gave the same databases as ``gate-final``, so only the ECO
stage and those after it ran again (run ``hold-margin``).

Result
------

The ECO stage found 2,329 endpoints under 10 ps, against 371 under 6 ps, and
put in 2,392 hold buffers, against 399. It rerouted the 4,822 nets that they
touched, with no router violation. Setup, the clock tree and the power ratios
stayed as they were.

===========================================  =============  =============
Figure                                       gate-final     hold-margin
===========================================  =============  =============
Hold at FF, flow's ECO report (ps)           6.1            9.7
Hold at FF, sign-off (ps)                    3.7            7.7
Setup at SS, sign-off (ps)                   59.0           59.0
Hold buffers from the ECO stage              399            2,392
Standard cells                               99,130         101,123
Cell area, sign-off (um2)                    15,488         15,605
Skew at SS / FF (ps)                         44.4 / 29.8    44.3 / 29.8
Idle, 16 of 64 channels / full load          9.2%, 33.5%    9.2%, 33.5%
SLVT share                                   9.45%          9.27%
===========================================  =============  =============

The sign-off figures come from the whole runs ``signoff-final`` and
``signoff-hold``, and the others from the ECO report, ``make targets`` and
``make power-ratios`` on each layout. The extra buffers cost 117 um2, and the
standard cells' power at full load rose from 13.818 to 13.822 mW.
``signoff-hold`` ran with the bench run ``test=edges`` and the pipeline
assertions in (see ``mutants_edges.rst``), on the same netlist, and ended
like ``signoff-final``, with SIGNOFF OPEN and the same four checks open at
``test=paced96k``. Its figures are in ``signoff.csv``.

::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
   OPEN  gatesim      18 of 20 items passed
           fail synth/test=paced96k: fails from seed1, seed2, seed3, ones: BENCH FAIL paced96k: backlog grows to 64 samples at frame 2
           fail final/test=paced96k: (the same)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
   SIGNOFF OPEN wdf_engine (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

A margin of 13 ps, not taken
----------------------------

On the padded placement (``route-padding``) sign-off read +7.2 ps of hold
at FF, below the 8 ps that the margin of 10 ps aims to leave. We repeated
only the ECO stage with a margin of 13 ps (``eco-hold13``) and ran the
sign-off command's slack check on it.

===========================================  =================  =================
Figure                                       ``route-padding``  ``eco-hold13``
===========================================  =================  =================
Hold ends repaired by the ECO stage          1,977              4,506
Hold buffers from the ECO stage              2,020              4,569
Standard cells                               100,371            102,920
Hold at FF, ECO report (ps)                  7.9                12.2
Setup at SS, ECO report (ps)                 38.1               18.3
Hold at FF, sign-off (ps)                    7.2                9.9
Setup at SS, sign-off (ps)                   51.4               27.5
===========================================  =================  =================

The extra buffers bought 2.7 ps of hold at a cost of 24 ps of setup. The
worst setup path became a multiply-add path (``operand_b`` into
``stage1_product_sum`` of lane 2), whose short branches took hold buffers
that now sit on its long ones. The flow keeps the margin of 10 ps, and the
integration notes give +7.2 ps as the hold left for timing of the chip. Only
the slack check ran on ``eco-hold13``.
