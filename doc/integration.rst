======================================
Hasparren-WDF engine integration notes
======================================

The chip holds four ``wdf_engine`` blocks beside the sample fabric and the
host bridge. Each is one hardened level, delivered as the views below, and
the chip places, clocks, powers and tests it as a macro. These notes give
what the chip needs for that. The ports and registers are given in the
document *Hasparren-WDF engine interface*, and the design in the
*Hasparren-WDF engine specification*.

Every figure here comes from the routed layout of run ``coefficient-order``
and the whole sign-off run ``signoff-coefficients`` on it, unless another run
is named. The
block is not signed off (see the README), so the views are those of the best
routed layout.

Views
=====

``make views`` writes the hand-off views of a build to its ``views`` folder.

==========================  ===================================================
File                        Contents
==========================  ===================================================
``wdf_engine.gds``          layout, with the cells' and macros' layouts merged
``wdf_engine.lef``          abstract: outline, pins, obstructions on M1 to M9
``wdf_engine.v``            routed netlist, scan chains and clock tree included
``wdf_engine_slow.lib``     timing model at SS (0.63 V, 100 C)
``wdf_engine_fast.lib``     timing model at FF
``wdf_engine_slow.spef``    parasitics of the routed layout, slow corner
``wdf_engine_fast.spef``    parasitics of the routed layout, fast corner
``wdf_engine.sdc``          function-mode constraints, as the block was closed
==========================  ===================================================

Each timing model is written in a session of its own with only its corner
loaded, because with both corners loaded the fast model can take the slow
clock-to-output delays, which would hide hold misses at the top. The models
are written from constraints without ``set_driving_cell``, so the clock port's
driver is not counted into every arc. As a check of the corners, the first
row of the rising ``core_clk`` to ``out_valid`` table reads 472 to 773 ps in
the slow model and 254 to 382 ps in the fast one. ASAP7's extraction rules
hold one model, so both parasitic files come from the same extraction. The
kit's SRAM macros have abstract timing and power models only, so every
figure that rests on them is an estimate.

Outline and pins
================

The die is 253.530 x 169.020 um. Signal routing inside stops at M7, and the
abstract obstructs M1 to M9 over the whole outline, so the chip routes no
wire across the block. Signal pins sit on M4 on the west and east edges and
on M5 on the north and south edges.

=====================  =====================================================
Edge                   Pins
=====================  =====================================================
West                   ``in_valid``, ``in_ready``, ``in_data``, ``in_frame``
East                   ``out_valid``, ``out_ready``, ``out_data``, ``out_frame``
North                  ``apb_clk``, ``apb_rst_n``, ``apb_p*``, ``scan_*``
South, centre          ``core_clk``, ``core_rst_n``
=====================  =====================================================

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 1.6 um wide every
21.6 um across the whole height, which the chip's grid meets from above.

Clocks
======

Both clocks enter without a divider or a generated clock. The port budgets
count from the mean clock arrival at the block's registers, not from the
pin, so the chip balances that arrival against the registers of the sample
fabric and the host bridge. The target check takes the arrivals without
derates over every register and SRAM clock pin of ``core_clk``.

=============================================  ============  ============
Figure                                         SS            FF
=============================================  ============  ============
``core_clk`` mean register arrival             287.8 ps      169.1 ps
``core_clk`` latest arrival (insertion delay)  318.2 ps      177.7 ps
``core_clk`` skew                              52.9 ps       28.2 ps
``apb_clk`` mean register arrival              116.0 ps      68.4 ps
=============================================  ============  ============

The insertion delay must stay at most 380 ps and the skew at most 60 ps, as
the specification requires. The mean arrivals are sign-off's and the others
the target check's (``make targets``).

Timing at the boundary
======================

The block was closed with the budgets of the interface document (section
*Port timing*): 430 ps outside the block on ingress, 380 ps on egress and
5 ns on APB, each way, with ``BUFx4_ASAP7_75t_R`` driving every input and
10 fF on every output. ``in_ready``, ``out_valid``, ``out_data`` and
``out_frame`` come straight from flip-flops.

Hold inside the block keeps a margin for the chip. Timing of a chip with a
block flat in it can read the block's inner hold paths 4 to 6 ps worse than
the block alone, so the ECO stage repairs hold to 10 ps on its own
extraction, and sign-off reads 7.4 ps of hold slack at FF and 52.0 ps of
setup slack at SS. A larger hold margin was tried
and cost far more setup than it gave hold (run record *Hold margin for
the chip*).

Power
=====

The block's own static drop, fed over its M9 supply pins, is 0.93% on
``VDD`` and 1.11% on ``VSS``, against the 3% that the specification gives
the block as its own share. The drop from the chip's bumps to those pins
comes on top, in the chip's budget. The macros' power in that analysis is the
specification's estimate (2.0 mW per 256x64 or 128x64 macro and 3.5 mW per
256x128 or 64x256 macro) added to their Liberty models.

==========================================  ==============  ===================
Workload, TT                                Power           Source
==========================================  ==============  ===================
Full load, standard cells                   11.95 mW        ``make power-ratios``
Idle, queues empty, standard cells          1.27 mW         ``make power-ratios``
16 of 64 channels, standard cells           4.08 mW         ``make power-ratios``
Full load, macros included (estimate)       99.9 mW         sign-off power check
==========================================  ==============  ===================

Resets
======

``core_rst_n`` and ``apb_rst_n`` may be asserted at any time, independently
of the clocks, and must stay low for at least 100 ns. Each is released
through a synchronizer of its own clock, so the chip needs no reset
sequencing between them. What each reset alone does is given in the
interface document, section *Resets*.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, which
shift at 100 MHz in shift mode with ``scan_en`` and ``scan_mode`` at 1 and
both clocks in the same phase. Chains 0 to 6 hold 1,540 flops and chains 7 to
15 hold 1,539. Every scan flop passes its bit on from its inverted output, so
``scan_out[i]`` gives the bit shifted in as many shifts earlier as the chain
is long, inverted where that length is odd (chains 7 to 15). The
``apb_clk`` flops head chain 0, followed by a lockup latch. The flow writes
the order of every chain to ``scan_chains.tsv`` in the build folder (chain,
position, instance), and ``make scan-shift`` shifts a pattern through every
chain of the routed netlist.
