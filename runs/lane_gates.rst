Clock gates above the lanes
===========================

At idle the standard cells drew 57% of their full-load power (run
``ir-macro-grid``, 8.00 of 14.04 mW at TT), against the 15% target, and with
16 of 64 channels at the full-load frame rate 69.9% against 40%. The clock
group alone drew 5.49 mW at idle: the leaf clock gates sat at the ends of one
``core_clk`` tree that spans the die and never stops, and 2,175 flops had no
gate at all, 972 of them in the lanes' multiply-add pipelines and 525 in their
align units. The three lanes hold about 19,000 of the 24,636 flops and 456 of
the 727 leaf gates, and drew about 6.3 of the 7.85 mW at idle.

Change
------

Each lane's whole clock now passes through one gate at the top of its tree,
open while a pass is in flight and in reset (run ``gate-lanes``). The
sequencer sits behind a gate with the same enable, and the ingress side array
and the channel table each got one gate above their per-entry gates (run
``gate-two-level``). The specification's clocking section gives the enable and
its cycle-by-cycle timing.

Result
------

Power is the standard cells' at TT over the testbench's windows on the routed
netlist (``make power-ratios``). Layout figures come from ``make targets`` and
the ECO stage's reports.

=====================================  ===============  ==============  ================
Figure                                 ir-macro-grid    gate-lanes      gate-two-level
=====================================  ===============  ==============  ================
Full load (mW)                         14.04            14.46           13.82
Idle (mW), ratio                       8.00, 57.0%      1.78, 12.3%     1.19, 8.6%
16 of 64 channels (mW), ratio          9.81, 69.9%      5.18, 35.8%     4.57, 33.1%
Flops behind clock gates               91.17%           99.25%          99.40%
Insertion at SS / FF (ps)              305.9 / 174.7    313.8 / 174.8   318.0 / 170.2
Skew at SS / FF (ps), target 60        47.4 / 27.0      70.7 / 37.8     61.2 / 34.5
Setup / hold after the ECO stage (ps)  +21.3 / +5.9     +4.7 / +6.1     +32.6 / +6.1
Router violations                      0                0               0
Standard cells                         98,410           100,412         98,554
=====================================  ===============  ==============  ================

The ``ir-macro-grid`` insertion and skew are those of ``route-l3-clean``,
whose clock tree is the same. Both power targets are met. The lane-gate enable
comes from a register, and its paths to the gates keep at least 348 ps of
setup slack at SS although the gates sit high in the tree.

What broke
----------

The skew at SS rose over the 60 ps target. The registers alone span 59.2 ps,
and the earliest sink is the warm-start macro at 256.8 ps. Each macro's clock
buffer is hooked to the ungated tree after the tree is built, and with the
lanes behind their gates that tree has fewer nets near the macros, so some
hookups run 80 to 107 um. The per-lane enables (lanes without a sample in a
partial pass) and gating the SRAM clocks were not tried.

Macro clock lead
----------------

Rebuilt after the upper gates were merged (commit ``529ebb0``), the layout
gave 64.2 ps of skew at SS, with a queue macro 15 ps ahead of the mean
register arrival as the earliest sink and the registers spanning 55.5 ps.
The macros' lead was cut to 4 ps in ``flow/cts.tcl`` (run ``gate-final``):

=====================================  ===============  ==================
Figure                                 lead 15 ps       gate-final (4 ps)
=====================================  ===============  ==================
Insertion at SS / FF (ps)              322.6 / 177.5    311.9 / 175.8
Skew at SS / FF (ps), target 60        64.2 / 30.9      44.4 / 29.8
Setup / hold after the ECO stage (ps)  +32.6 / +6.1     +45.4 / +6.1
Global route, tracks over capacity     not kept         1,146
Router violations                      0                0
=====================================  ===============  ==================

Hold into the macros did not suffer at the flow's reports. Power on
``gate-final`` is 13.82 mW at full load, 1.27 mW at idle (9.2%) and 4.63 mW
with 16 channels (33.5%). Sign-off's figures for ``gate-final`` are in
``signoff_final.rst``.
