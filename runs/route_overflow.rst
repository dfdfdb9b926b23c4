Bank output registers and global-route overflow
================================================

Run ``coefficient-order`` ended global routing 1,984 tracks over the derated
capacity (1,879 after the repair on the global routes), on M2 (549), M4 (604)
and M6 (824). Detailed routing cleared it, as before, but we want the detailed
router to start from routes that fit. Rebuilt at four threads from the same
floorplan, the layout gave the same figures to the track, so the runs below
compare with it directly.

Cause
-----

We summed the congestion report in 10 um bins and split it into four places:

==================================  ======  ===================================
Place                               Tracks  What is there
==================================  ======  ===================================
x 90 to 150 um, y 10 to 110 um      999     the capture hub (below)
x 195 to 225 um, y 40 to 135 um     451     table bank 2 and the corridor under
                                            it
x 25 to 65 um                       313     table bank 1 and the corridor under
                                            it
elsewhere                           221
==================================  ======  ===================================

The lanes are not placed as a row. In this placement lane 0 fills the west
half below the tables, lane 1 the east half and lane 2 the north strip, and
all three meet above the two central bank pairs. There the placer put the
capture registers of every lane (``bank_capture[0..3]`` of lanes 0 to 2, 43%
of the cell area between x 100 and 140 um), fed by the read data of all twelve
banks. The hub was at the core's density (63% to 73% of a bin), but it is
mostly flops behind small clock gates, and their wiring comes after global
placement. Global routes of the earlier stages give 69 tracks over in that box
on the global placement, 302 on the legal placement after scan stitching and
repair, and 999 after the clock tree stage. That stage adds 1,145 tree buffers
and 2,596 hold buffers, 1,132 of them in this box (2,227 of all of them sit on
scan inputs).

The banks' read data is meant to be registered beside each bank. The placer
drew those registers (``output_row``, one per read data bit) towards the lanes
instead, because each has one input from the macro and three lanes as loads:

==========================  =============================================
Bank                        Register distance from its macro, median (um)
==========================  =============================================
table banks 0, 1, 2, 3      69, 35, 52, 82
coefficient banks 0, 1, 2   34, 35, 20
warm start bank             16
state banks, coef. bank 3   3 to 6
==========================  =============================================

So 704 macro outputs ran 20 to 80 um unregistered, into the hub and, for the
tables, over the inner bank of each pair. A table pair's pins face its outer
channel, and over a macro only M6 runs horizontally. Over table bank 2, 36% of
the M6 wire belonged to nets on the table macros' pins and 33% to lane 1,
scheduler and memory access logic that had filled the east table channel.

Between the bank row and the tables runs the corridor, 15.1 um high. It was
sized like a pin channel, with half its tracks for the table pairs' wires, but
unlike the channels it has no density limit. Under table bank 2 it is the only
way, besides M6 over the macros, between the east table pair, the open rows
south-east of the bank row and the lanes.

Changes tried
-------------

Three changes were tried, each in force for global placement only, as the
channel limits are. None of them is kept in the flow, for the reason under
Runs.

- Output register strips (``flow/global_place.tcl``): the loads of each bank
  macro's outputs (its output registers) are held in a region before the
  macro's pin edge, as the plan has them. The strip is the row halo plus
  enough width for the registers at the channel density and the core's
  starting utilization (3.24 um for every bank, 8.64 um for the warm start
  bank), and it is removed after global placement. The queues are left out,
  since their read registers were already beside them.
- Hub limit (``flow/macros.tcl``): from the pin edge of coefficient bank 1 to
  that of state bank 2, and from the bank row up to half the table height, at
  80%. The hub's horizontal layers ran about a fifth fuller than those of the
  lane areas around it that routed without overflow, so it was kept a fifth
  below the placement density.
- Corridor limit (``flow/macros.tcl``): the corridor at the channels' 50%, or
  at 80%.

Runs
----

Each run starts from the floorplan of ``coefficient-order``. Overflow is that
of the first global route and after the repair on its routes. Placed
utilization is that of the legal placement, and the global placement's own
figure (cells with padding over the free area) and its final target follow in
brackets. Setup is the worst slack at SS of the flow's report after the repair
on the global routes. Skew is the spread of register and SRAM clock arrivals
in the clock tree stage's report, at SS and FF. The runs marked seed 2 use
the placer's second random seed instead of the default.

==================================  ==========================================  =============  ==================  ============  =============  =================
Run                                 Change                                      Overflow       M2 / M4 / M6        Place         Placed         Setup at global
                                                                                                                   (hub, t2,     utilization    route (ps), skew
                                                                                                                   west, other)                 SS / FF (ps)
==================================  ==========================================  =============  ==================  ============  =============  =================
``coefficient-order``               none                                        1,984 / 1,879  549 / 604 / 824     999, 451,     68.9% (68.7%,  +22.0, 56.1 / 33.7
                                                                                                                   313, 221      0.74)
``hub-80``                          the hub limited to 80%                      837 / 799      255 / 289 / 290     434, 123,     69.2% (70.7%,  +19.0, 67.8 / 31.3
                                                                                                                   253, 27       0.76)
``hub-strips``                      ``hub-80`` and the output register strips   456 / 414      107 / 156 / 189     69, 282,      69.0% (71.2%,  +38.5, 75.6 / 37.9
                                                                                                                   17, 88        0.77)
``hub-strips-pockets``              ``hub-strips`` and the bank row's end       665 / 586      156 / 162 / 343     115, 419,     69.6% (72.2%,  +41.9, 76.0 / 37.7
                                    pockets at 80%                                                                 12, 119       0.78)
``hub-strips-corridor80``           ``hub-strips`` and the corridor at 80%      568 / 504      108 / 143 / 312     100, 348,     69.0% (73.0%,  +22.3, 47.2 / 35.1
                                                                                                                   11, 109       0.79)
``hub-strips-corridor50``           ``hub-strips`` and the corridor at 50%      445 / 416      113 / 132 / 196     32, 149,      69.1% (76.9%,  +47.2, 45.5 / 29.2
                                                                                                                   26, 238       0.84)
``corridor-hub-strips``             the same, set in the floorplan script       294 / 260      101 / 97 / 93       31, 86,       69.6% (76.9%,  +27.2, 56.0 / 37.6
                                                                                                                   7, 170        0.83)
``strips``                          the output register strips alone            914 / 821      240 / 267 / 402     193, 521,     69.0% (69.1%,  +41.6, 43.0 / 32.1
                                                                                                                   16, 184       0.75)
``coefficient-order-seed2``         none, seed 2                                1,187 / 1,106  391 / 531 / 263     840, 125,     68.9% (68.7%,  +42.9, 43.7 / 31.0
                                                                                                                   57, 165       0.74)
``corridor-hub-strips-seed2``       ``corridor-hub-strips``, seed 2             3,089 / 2,518  1,021 / 1,189 /     1,181, 293,   69.6% (76.9%,  +46.8, 61.6 / 36.7
                                                                                               853                 187, 1,428    0.84)
``hub-strips-seed2``                ``hub-strips``, seed 2                      2,307 / 2,189  709 / 917 / 669     747, 685,     69.5% (71.2%,  +41.6, 37.4 / 32.2
                                                                                                                   8, 867        0.78)
``strips-seed2``                    ``strips``, seed 2                          2,613 / 2,233  943 / 959 / 706     1,833, 450,   69.5% (69.1%,  +21.3, 62.5 / 42.3
                                                                                                                   5, 325        0.75)
==================================  ==========================================  =============  ==================  ============  =============  =================

``hub-80`` left a fifth of the hub's overflow, but the pile moved to the
bottom of the box and into the corridor. The output register strips then
removed most of what was left at the west table pair and in the hub. The
pockets (the open rows between the queues and the first banks, which held lane
1's register file in the east and lane 0's multiply-add in the west) pushed
that logic into the lane area and made table bank 2 worse. The corridor at
50%, the channels' own limit, gave the lowest figures, at the price of the
densest placement: the global placement ran at 76.9% of its free area, and
the fullest 5 um bins of the lane areas came to 0.91 with padding (0.83 in
``coefficient-order``). The strips alone took the hub from 999 to 193 tracks
and the west table pair from 313 to 16, and left 521 at table bank 2, most of
them in the corridor under it (x 200 to 210 um, y 40 to 60 um).

``hub-strips-corridor50`` set its blockages in the global placement script and
``corridor-hub-strips`` in the floorplan script, in another order, and the
overflow went from 445 to 294. To see how much of this was the placement's
draw, we placed the old flow and three of the candidates again with the
placer's second seed (runs marked seed 2). The old flow then ended at 1,187 instead of 1,984, and
every candidate ended worse than it: 2,307 with the hub limit and strips,
3,089 with the corridor too, and 2,613 with the strips alone. In the second
draw of ``corridor-hub-strips`` the lanes sit differently (lane 1 takes the
north strip, lane 2 the east and lane 0 the south), and the overflow of the candidates lay where the lanes are
densest next to the limited boxes. With the hub and corridor limits it piled
up against the top edge of the hub (x 90 to 140 um, y 70 to 150 um, lane 1
logic and register file at 70% to 85% of a bin). With the strips alone it
lay along the corridor above the central bank pairs (x 80 to 140 um, y 40 to
70 um), where the output registers, now in the pair channels, send their data
to the lanes. A limit on a fixed box moves its overflow to the box's edge,
and where that edge lies against the lanes depends on the draw. The spread
between two draws of the same flow (1,187 and 1,984) is as large as what any
of these changes gained, so we kept none of them.

Result
------

``corridor-hub-strips`` (seed 1) and ``strips`` (seed 1) were routed and put
through the ECO stage with six threads, and ``make targets`` read the clock
tree from their final layouts.

=========================================  ====================  ====================  ====================
Figure                                     coefficient-order     corridor-hub-strips   strips
=========================================  ====================  ====================  ====================
Global route overflow (tracks)             1,984                 294                   914
After the repair on the global routes      1,879                 260                   821
Detailed route violations                  0                     0                     2
Standard cells after the ECO stage         98,402                100,805               100,773
Placed utilization                         68.9%                 69.6%                 69.0%
Setup at SS, flow's ECO report (ps)        +36.9                 +54.1                 +68.5
Hold, flow's ECO report (ps)               +10.0                 +9.8                  +9.9
SLVT share                                 8.96%                 9.90%                 12.80%
Insertion at SS / FF (ps)                  318.2 / 177.7         335.5 / 193.6         328.1 / 187.6
Skew at SS / FF (ps)                       52.9 / 28.2           54.7 / 39.2           48.1 / 28.8
=========================================  ====================  ====================  ====================

The report of the global route of ``corridor-hub-strips`` ends::

   [INFO GRT-9010] 259 gcell edges exceed the adjusted capacity by 294 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (106.0, 120.8) (108.3, 123.1) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

against 1,884 edges and 1,984 tracks, with 108% at the tightest spot, in
``coefficient-order``. Its clock tree is later and wider, within the targets
(60 ps and 380 ps) but 11 ps wider at FF. The latest sinks at SS are capture
registers of lane 1 (``bank_capture[2].state_half[0]``, 335.5 ps), and the
capture groups behind one gate are spread wider than before (the 90th
percentile of their half perimeter went from 84 to 104 um), because the hub
limit spreads the hub.

The routed ``strips`` layout has the better tree (48.1 ps at SS) and setup,
but more SLVT cells (12.8%), and unlike every routed run in the run table the
detailed router did not close it. It left two end-of-line keep-out violations on
M2 at the pin of one scheduler flop near the top edge
(``u_scheduler.flight_count[9]``, x 29.4 um, y 164.0 um), after six rounds
and again after the ECO stage. We did not look into them further, since the
change was not kept.

What is left
------------

The placement flow is unchanged. The new clock tree stage of run
``clock-macro-feed`` (run record *Clock skew margin*) then moved the overflow
at global route to 2,462 tracks, 2,062 after the repair on the global routes
(the router's report: "1947 gcell edges exceed the adjusted capacity by 2062
tracks; all have free tracks", tightest area 107% of what detailed routing can
fill, 0.3% of the die above 100%), and detailed routing again ended with no
violation. This is the final layout's figure. What we traced holds for every draw:
the capture registers of the three lanes meet the read data of all twelve
banks in one hub, their scan links, clock leaves and hold buffers arrive after
global placement (the hub's overflow more than tripled between the legal placement and
the clock tree), and the placer pulls the bank output registers away from
their banks. Where the overflow lands, and how much of it there is, depends on
how the placer arranges the lanes, which changes from draw to draw, so a limit
on a fixed box does not hold up. Two steps look worth a try, each to be judged
over several seeds rather than one:

- Place the lanes in a row from west to east, as the plan has them, with a
  region per lane. That fixes where the lanes meet the bank data, so that the
  output register strips and a hub limit would act on the same layout every
  time.
- Stitch the scan chains within each clock-gate group where possible. Of the
  2,596 hold buffers of the clock tree stage, 2,227 sit on scan inputs and
  1,132 lie in the hub, so a large part of the hub's late wiring comes from
  links between capture registers of different gates.

Detailed routing still clears the overflow of the flow without a violation.

Not run on the routed candidates: the whole sign-off, ``make power-ratios``,
the equivalence proof, the scan shift and the four-state run. Lane regions and
scan stitching by gate group were not tried.
