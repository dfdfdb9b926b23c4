First pass through the clock tree, routing and ECO
==================================================

Run ``route-l3-first`` took the three-lane design from placement through the
clock tree, global and detailed routing, the ECO stage and the GDS stream
(``make gds``). Its figures come from the flow's own reports, not from the
sign-off command.

=============================================  ==============================
Figure                                         Result
=============================================  ==============================
core_clk insertion delay (tree builder)        283.7 to 311.6 ps
core_clk skew (tree builder)                   27.8 ps, 74.6 ps by the timer
                                               with derates over all edges
apb_clk insertion delay and skew               151.1 to 158.2 ps, 7.1 ps
Setup after the tree and repair                -2.27 ps worst, -3.35 ps total
Global route overflow, last round              794 tracks on 760 gcell edges
Router violations after detailed routing       3 (M4 spacing and end of line)
Setup and hold after the ECO stage             0 ps setup, +6.0 ps hold
Router violations after the ECO stage          0
=============================================  ==============================

The tree builder keeps the registers within 27.8 ps, but the timer, with the
5% derates and every edge, spreads the core_clk registers over 74.6 ps, which
is over the 60 ps target and is the first thing the sign-off run will judge.
Clock gates see core_clk up to 129 ps before their last register.

What was not done: the sign-off command has not been run on this layout, so
slack with extracted parasitics, port budgets at both corners, IR drop, power,
DRC and LVS are all unmeasured. The overflow left after global routing did not
stop detailed routing, but it is a sign that the lane rows are crowded and
needs a look at the congestion map before the next pass.
