Global-route congestion
=======================

Since the gated lane stages (run ``stage-gates``) the global routes had ended
3,261 tracks over the derated capacity, against 1,146 before, and the cause had
not been traced. Detailed routing cleared it every time, but an overflow at
global route hides where the detailed router will struggle, so we traced it
before the next layout.

Cause
-----

All but 20 of the 3,261 tracks were on the horizontal layers (M2 1,057, M4
1,227, M6 968), at most 3 tracks over on any gcell edge and none short of
physical tracks. The router stops its rounds once every edge over the derated
capacity still has free tracks (its message says so), so more rounds change
nothing: with 50 rounds forced (run ``grt-rounds``) it ended at the same
3,261. The horizontal layers ran at 52 to 54% of their derated capacity on
average, the vertical ones at 25 to 38%, because the data flows from west to
east.

The overflow sat in two places, in 10 um bins of the die (tracks over, summed):

==============================================  ======  ==============================
Place                                           Tracks  What is there
==============================================  ======  ==============================
x 90 to 150 um, y 10 to 110 um                  2,708   the middle of the lane row, where
                                                        the three lanes' capture registers
                                                        and register files mix above the
                                                        four central banks
x 200 to 220 um, y 40 to 110 um                 471     over table bank 2, whose pair
                                                        channel holds lane 2 logic
==============================================  ======  ==============================

We read the route guides of the middle box. Of their 250,000 um of horizontal
wire, 86% belonged to nets shorter than 60 um end to end and 63% to nets
shorter than 30 um, so the demand is local wiring among the densest cells, not
the bank read data that crosses the lane row. The cells there filled up to 80%
of a bin, against the placement target of 62%.

Runs
----

Each run started from the floorplan of ``stage-gates`` and changed one thing.

==========================  ==========================================  ========  ===============  ================
Run                         Change                                      Overflow  Skew SS/FF (ps)  Setup, ECO (ps)
==========================  ==========================================  ========  ===============  ================
``stage-gates``             none                                        3,261     50.4 / 29.4      49.2
``grt-rounds``              50 congestion rounds forced                 3,261     not routed       not routed
``place-grt-capacity``      the router's layer adjustments set before   4,042     not routed       not routed
                            global placement
``place-rc90``              the same, and a routability aim of 0.9      3,699     not routed       not routed
``place-padding-gpl``       a site of padding beside every cell in      953       68.1 / 31.9      unrecorded
                            global placement
``route-padding``           the same padding in detailed placement too  886       46.4 / 32.9      38.1
``table-channels``          ``route-padding`` and the table pair        1,989     44.5 / 26.0      63.3
                            channels at 25% density
==========================  ==========================================  ========  ===============  ================

Overflow is that of the global routes after their repair. Skew is from
``make targets`` on the ECO stage's layout, and setup the worst slack of the
flow's ECO report at SS. The placer's own congestion aims (``place-grt-capacity``,
``place-rc90``) spread the cells further where its estimate saw congestion and
packed them elsewhere, and the overflow rose. A site of padding beside every
cell raised the placed utilization from 58.5% to 68.6% of the free area, with
the placer's target density raised to 0.69 to match, and left every gcell of
the middle box a few tracks more. With the padding in global placement alone
the clock tree came out with 68.1 ps of skew at SS, over the 60 ps target, so
the detailed placement keeps the same room. Why that tree was worse was not
traced. Pulling cells out of the table pair channels pushed them back into the
middle of the lane row.

``route-padding`` became the flow (``flow/global_place.tcl``,
``flow/detail_place.tcl``). Its remaining overflow lies over table bank 2
(M6 carries 466 of the 886 tracks) and in the middle of the lane row, again at
most 2 tracks over on any edge.

=========================================  ==============  ==============
Figure                                     stage-gates     route-padding
=========================================  ==============  ==============
Global route overflow (tracks)             3,261           886
Detailed route violations                  0               0
Standard cells after the ECO stage         99,314          100,371
Area, placed cells and macros (um2)        28,943          29,025
Setup at SS, flow's ECO report (ps)        49.2            38.1
Hold at FF, flow's ECO report (ps)         9.8             7.9
SLVT share                                 7.91%           8.48%
Skew at SS / FF (ps)                       50.4 / 29.4     46.4 / 32.9
Insertion at SS / FF (ps)                  312.4 / 171.5   298.0 / 174.1
=========================================  ==============  ==============

The worst hold of the ECO report, 7.9 ps, is a scan input in the shift mode;
in the function mode the worst is 9.8 ps. The ECO stage aims at 10 ps and
left a few shift-mode ends below it.

Clock arrivals
--------------

We also read the arrivals behind the 50.4 ps of skew of ``stage-gates``. 95%
of the 24,561 register and SRAM clock pins arrived within 265 to 300 ps at SS.
The latest 22 (311 to 312 ps) were the scheduler's state and the ingress
commit registers, all on one leaf net in the west of the die, behind a branch
of five buffers below the root buffer, which runs 80 um west just above the
bank row and passes a BUFx4. The earliest were register-file words whose own
gate drives their 32 flops straight (262 to 267 ps). The tree builder reports
that it builds some skew on purpose, but forbidding that gave the same tree, so
these tails were left as they were. With ``route-padding`` the tree changed and the spread is
251.7 to 298.0 ps.

The ``apb_clk`` tree that sign-off read 48 ps later than before passes a clock
gate and reaches its 92 sinks at 157 to 170 ps, with 13 ps of skew. Its
ports have 5 ns budgets, so this costs nothing.

Sign-off
--------

The whole sign-off run on ``route-padding`` (``signoff-padding``, figures in
``signoff.csv``) ended like ``signoff-stages``, with the bench, gate-level
simulation, coverage and mutants open at ``test=paced96k`` alone::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   OPEN  gatesim      20 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF OPEN wdf_engine (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Setup at SS went from +61.2 to +51.4 ps (the worst path runs from lane 2's
operand register into the multiply-add's first stage), hold at FF from
+7.0 to +7.2 ps, and the static drop stayed at 0.93% on VDD and 1.11% on VSS. The
idle and 16-channel power ratios of ``make power-ratios`` are 9.6% and 33.4%
(10.1% and 33.7% before), and the equivalence proof, the scan shift through all
16 chains and the four-state run after reset passed on this layout.

``make signoff`` in a fresh clone of the commit that records this run
(``route-padding-clean``) rebuilt the same final DEF byte for byte in 55
minutes. Its sign-off run ended with SIGNOFF OPEN at ``test=paced96k`` alone,
with all 25 of the record check's figures within 2% of ``signoff.csv``, and
every other step of ``make signoff`` passed. CI in a clean clone took 24
minutes and gave the same final DEF.

What was not done
-----------------

The overflow is lower but not zero. The global router reports none of its
edges short of physical tracks, and detailed routing of ``route-padding``
ended clean, so routing went ahead with it. The 466 tracks left on M6 over
table bank 2 come from lane 2 logic in the east table pair's channel, and
emptying that channel made the middle worse (``table-channels``).
