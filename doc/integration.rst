======================================
Hasparren-WDF engine integration notes
======================================

The chip holds four ``wdf_engine`` blocks beside the sample fabric and the
host bridge. Each is one hardened level, delivered as the views below, and
the chip places, clocks, powers and tests it as a macro. These notes give
what the chip needs for that. The ports and registers are given in the
document *Hasparren-WDF engine interface*, and the design in the
*Hasparren-WDF engine specification*.

These notes describe release 1.2, the functional ECO on the routed layout of
release 1.1 (run ``reset-eco``), whose views the chip takes. Every figure
names the run that it comes from. ``signoff-eco2`` is the whole sign-off run
on that layout. The views, their check, the clock targets and the power
figures were taken by the project's own make targets on the same layout, and
they carry the layout's run name.

Release 1.2
===========

Release 1.2 takes a core reset through a synchronizer of ``core_clk``, so the
bank macros keep their contents through a reset at any moment (section
`Resets`_). It was made on release 1.1's routed layout, with 11 cells added
and 5 removed, so the chip takes the same views anew as for release 1.1
below, and the LEF keeps the outline and pins (``make eco2-lef-pins``). The
scan chains are as in release 1.1. ``REVISION`` reads 1, as in release 1.1.

Release 1.1
===========

Release 1.1 replaces an infinite or NaN probe word by +0.0 at the egress
port, flags it in ``ERROR.NONFINITE`` and adds the ``REVISION`` register
(document *Hasparren-WDF engine interface*). It was made on release 1.0's
routed layout without placing or routing the block again, so the chip takes
some views anew and keeps the others:

==========================  ===================================================
View                        Release 1.1 against release 1.0
==========================  ===================================================
``wdf_engine.v``            new: 462 cells added and 244 removed
``wdf_engine_slow.lib``     new, the same pins and arcs
``wdf_engine_fast.lib``     new, the same pins and arcs
``wdf_engine_slow.spef``    new
``wdf_engine_fast.spef``    new
``wdf_engine.gds``          new
``wdf_engine.lef``          the same outline and pins (``make eco-lef-pins``)
``wdf_engine.sdc``          unchanged
scan chain description      new: chain 14 is one flop longer (see `Scan`_)
==========================  ===================================================

Software tells the releases apart by ``REVISION``, with the procedure of the
interface document, section *Release identification*: an error from
``REVISION`` alone does not mean release 1.0, because a core reset between
the accesses gives one too.

The block's base layers have no spare cells. Release 1.1 added and removed
cells in them, and a later change will be a base-layer ECO in the same way,
made by ``flow/functional_eco.tcl`` on the routed database of the release
before it.

Views
=====

``make views`` writes the hand-off views of a build to its ``views`` folder.
The slow corner is SS at 0.63 V and 100 C, and the fast corner FF at 0.77 V
and 0 C.

==========================  ===================================================
File                        Contents
==========================  ===================================================
``wdf_engine.gds``          layout, with the standard cells' layouts merged
``wdf_engine.lef``          abstract: outline, pins, obstructions on M1 to M7
                            and on the M8 straps, supply pins on the M9 straps
``wdf_engine.v``            routed netlist, scan chains and clock tree
                            included, without taps and fillers
``wdf_engine_slow.lib``     timing model at SS
``wdf_engine_fast.lib``     timing model at FF
``wdf_engine_slow.spef``    parasitics of the routed layout, slow corner
``wdf_engine_fast.spef``    parasitics of the routed layout, fast corner
``wdf_engine.sdc``          function-mode constraints, as the block was closed
==========================  ===================================================

The kit has no layout for its SRAM and register-file abstracts, so the 15
macro cells stay empty in the GDS, and the chip's merge must fill them.

Each timing model is written in a session of its own with only its corner
loaded, because with both corners loaded the fast model can take the slow
clock-to-output delays, which would hide hold misses at the top. The models
are written from constraints without ``set_driving_cell``, so the clock
port's driver is not counted into every arc. The area of each model is that
of the whole outline, 42,851.6 um2.

The models carry the block's setup and hold checks with its own 5% OCV
already applied to the paths inside it, but their clock-to-output delays are
nominal. The chip must therefore derate the block's arcs as it derates any
cell (5% early and late) and must not derate its checks. Timed that way, the
models give the sign-off run's port slack within the tolerance below.

ASAP7's extraction rules hold one model, so both parasitic files come from
the same extraction. The constraints give every value in ps and fF, with no
variables or expressions, and ``set_units`` says so in their first line.
Their input and output delays count from the clock arrival at one register
near the mean (``-reference_pin``), late for setup and early for hold, which
is how the block was closed. A chip that times the block through its models
counts the budgets from that register's arrivals, which the table of clocks
below gives.

``make check-views`` reads the views as the chip will. It holds the
abstract's size, pins, sides, layers, obstructions and supply pins to the
final DEF, the models', netlist's and parasitics' ports to the abstract, and
the constraints to plain values. It then times each model as a macro in a top
of its own (a ``BUFx4_ASAP7_75t_R`` on every input, 10 fF on every output,
the budgets of the interface document) and compares each budgeted port's
worst setup and hold slack with the sign-off run's at the same corner. The
model may read at most 2 ps and 5% of the delay inside the block that the
check spans more slack than sign-off, and at most 2 ps and 10% of it less,
because a pessimistic model costs the chip margin but hides no miss. In run
``reset-eco`` all 438 port checks at each corner kept within that tolerance,
433 of them exact at SS and 434 at FF, against the timing of
``signoff-eco2``. The
largest difference was 23.7 ps at SS on ``apb_prdata[11]``, where the model
reads less setup slack than sign-off on a delay of about 400 ps. It comes from
the flow's extraction of the M2 net ahead of that port's buffer, which reads
0.7 fF more than sign-off's (run record *Hand-off views*, section *The gap on
apb_prdata[11], traced*).

Outline and pins
================

The die is 253.530 x 169.020 um. Signal routing inside stops at M7, and the
abstract closes M1 to M7 over the whole outline, so the chip routes no signal
wire across the block. The pins stand on the edges as the specification
places them (run ``reset-eco``, ``make check-views``). Releases 1.1 and 1.2
have the same outline and pins as release 1.0 (``make eco-lef-pins``, ``make
eco2-lef-pins``):

=====  =====  =======  =====================================================
Edge   Pins   Layer    Ports
=====  =====  =======  =====================================================
West   67     M4       ``in_valid``, ``in_ready``, ``in_data``, ``in_frame``
East   67     M4       ``out_valid``, ``out_ready``, ``out_data``,
                       ``out_frame``
North  121    M5       ``apb_clk``, ``apb_rst_n``, ``apb_p*``, ``scan_*``
South  2      M5       ``core_clk`` and ``core_rst_n``, at the centre
=====  =====  =======  =====================================================

The supply pins are the M9 straps of ``VDD`` and ``VSS``, twelve of each,
1.6 um wide every 21.6 um across the whole height, which the chip's grid
meets from above. M9 carries nothing else. The block's M8 straps run across
under them and stand in the abstract as obstructions.

Clocks
======

Both clocks enter without a divider or a generated clock. The port budgets
count from the mean clock arrival at the block's registers, not from the
pin, so the chip balances that arrival against the registers of the sample
fabric and the host bridge. The mean arrivals are sign-off's
(``signoff-eco2``). The insertion delay and skew come from the target
check (``make targets``, run ``reset-eco``), which takes the
arrivals without derates over every register and SRAM clock pin.

=============================================  =================  =================
Figure                                         SS                 FF
=============================================  =================  =================
``core_clk`` mean register arrival             288.9 ps           170.0 ps
``core_clk`` latest arrival (insertion delay)  305.2 ps           174.6 ps
``core_clk`` skew                              31.6 ps            22.6 ps
``core_clk`` reference register, early, late   268.3, 313.1 ps    157.2, 182.7 ps
``apb_clk`` mean register arrival              116.3 ps           68.6 ps
``apb_clk`` reference register, early, late    103.4, 125.5 ps    61.9, 74.2 ps
=============================================  =================  =================

The insertion delay must stay at most 380 ps and the skew at most 60 ps, as
the specification requires. The reference registers are those that
sign-off's constraints chose at each corner, and their arrivals, with 5%
OCV, come from the layout's own extraction (``views_clock_arrivals.tsv`` in
the build's reports, run ``reset-eco``). The new flop of release 1.1
moved the ``core_clk`` reference to another register near the mean, and
release 1.2 kept it.

Timing at the boundary
======================

The block was closed with the budgets of the interface document (section
*Port timing*): 430 ps outside the block on ingress, 380 ps on egress and
5 ns on APB, each way, with ``BUFx4_ASAP7_75t_R`` driving every input and
10 fF on every output. ``in_ready``, ``out_valid``, ``out_data`` and
``out_frame`` come straight from flip-flops. The worst slack of each
interface within those budgets, from the models in run ``reset-eco`` with
the figure of ``signoff-eco2`` beside it, is:

==========  ======  ===========  ============  =====================
Interface   Check   Model, SS    Model, FF     Sign-off, SS / FF
==========  ======  ===========  ============  =====================
Ingress     setup   56.6 ps      233.7 ps      54.0 / 228.7 ps
Ingress     hold    77.7 ps      12.4 ps       74.7 to 84.7 / 15.2 ps
Egress      setup   101.8 ps     292.2 ps      107.1 / 292.8 ps
Egress      hold    27.9 ps      9.0 ps        35.3 / 11.9 ps
APB         setup   4,615.1 ps   4,793.8 ps    at most 4,625.9 / 4,799.9 ps
APB         hold    40.6 ps      9.5 ps        41.5 / 9.6 ps
==========  ======  ===========  ============  =====================

Sign-off keeps only the worst path of each endpoint, so for an input it may
give a range, and the APB setup figure is a bound. The worst port hold
slack of the models is 9.0 ps at FF on ``out_ready``, and that of sign-off
9.6 ps at FF on ``apb_paddr``. Release 1.2's AND2 before ``in_ready`` took
the ingress setup slack at SS from 75.9 ps to 54.0 ps in sign-off, and that
path now sets the block's setup margin.

Hold inside the block keeps a margin for the chip. Timing of a chip with a
block flat in it can read the block's inner hold paths 4 to 6 ps worse than
the block alone, so the ECO stage repairs hold to 10 ps on its own
extraction, and the ECOs of releases 1.1 and 1.2 repaired the logic that
they touched to the same 10 ps. Sign-off reads 7.1 ps of hold slack at FF and
54.0 ps of setup slack at SS (``signoff-eco2``; release 1.0 read 7.1 and 65.9
ps in ``signoff-closure``),
which leaves 1.1 to 3.1 ps of hold for flat timing. A larger hold margin was tried and cost far more setup than it
gave hold (run record *Hold margin for the chip*).

Supply and power
================

The requirements allow a static drop of 3% on each rail, and the drops of
the chip's grid and of the block's own grid add. We give the block half of
it, 1.5%, and leave 1.5% to the chip from its bumps to the block's M9 pins.
Fed over its M9 pins, the block's own drop is 0.93% on ``VDD`` and 1.11% on
``VSS``, with the macros drawing the specification's
estimate (2.0 mW per 256x64 or 128x64 macro and 3.5 mW per 256x128 or 64x256
macro) on top of their Liberty power (``signoff-eco2``). Both drops rest on
that estimate.

The power of the standard cells, at the typical corner (TT, 0.7 V, 25 C),
comes from the testbench's own runs on the routed netlist with extracted
wires (``make power-ratios``, run ``reset-eco``):

==========================================  ==============  ==========================
Workload                                    Power           Source
==========================================  ==============  ==========================
Full load, standard cells                   12.13 mW        ``make power-ratios``
Idle, queues empty, standard cells          1.33 mW         ``make power-ratios``
16 of 64 channels, standard cells           4.18 mW         ``make power-ratios``
Macros, their Liberty views (estimate)      50.0 mW         ``make power-ratios``
Macros, specification (estimate)            37.5 mW         specification
Full load, macros included (estimate)       100.1 mW        ``signoff-eco2``
==========================================  ==============  ==========================

Resets
======

``core_rst_n`` and ``apb_rst_n`` may be asserted at any time, in any phase of
the clocks. Each must stay low for at least 100 ns, which is 105 ``core_clk``
and 10 ``apb_clk`` cycles, with both clocks running. The core takes
``core_rst_n`` through a synchronizer of ``core_clk`` on assertion and on
release, and ``apb_rst_n`` is released through a synchronizer of ``apb_clk``,
so the chip needs no reset sequencing between them. The interface document
(section *Resets*) gives the whole behaviour, and what releases 1.0 and 1.1
did differently. The testbench's run ``test=resets`` tests
each reset alone in mid-traffic, both together, an access in the first cycle
after each, and six core resets at random phases of ``core_clk`` while passes
run, with the bank models checking that their pins change only on clock
edges (``signoff-eco2``). An APB access just after a reset waits up to 7
``apb_clk`` cycles, within its bound of 8 (``signoff-eco2``).

=====================  =====================================================
Reset alone            Effect
=====================  =====================================================
``core_rst_n``         ``in_ready`` and ``out_valid`` fall at once. On the
                       second or third ``core_clk`` edge the core domain, its
                       queues and its passes return to reset, and the
                       memories keep their contents. APB transfers end with
                       ``apb_pslverr`` while the core is in reset.
``apb_rst_n``          ``apb_pready`` falls at once and the APB half returns
                       to reset. The core drops an access not yet performed,
                       and passes and queues go on undisturbed.
=====================  =====================================================

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, which
shift at 100 MHz in shift mode with ``scan_en`` and ``scan_mode`` at 1 and
both clocks in the same phase. Chains 0 to 6 and 14 hold 1,540 flops and the
others 1,539 (run ``reset-eco``). Every scan flop passes its bit on
from its inverted output, so ``scan_out[i]`` gives the bit shifted in as many
shifts earlier as the chain is long, inverted where that length is odd
(chains 7 to 13 and 15). The 89 ``apb_clk`` flops head chain 0 at positions
0 to 88, followed by the lockup latch ``scan_lockup_apb``, which holds their
last bit through the low phase of ``apb_clk``, and then the ``core_clk``
flops. The flow writes the order of every chain to ``scan_chains.tsv`` in the
build folder (chain, position, instance). ``make scan-shift`` shifted a
pattern through every chain of the routed netlist (run ``reset-eco``).

Release 1.1 changed chain 14 alone. Its new flop, ``ERROR`` bit 2
(``u_regs.error_flags[2]``), stands at position 1,154, between lane 1's
``read_address[3]`` and ``read_address[2]``, so every flop after it moved one
place down, the chain grew from 1,539 to 1,540 flops, and its ``scan_out``
is no longer inverted. A chip-level test of release 1.0 must take the new
description for that chain. Release 1.2 added no flop, and its chains are
those of release 1.1.

Throughput
==========

The block runs three lanes. The requirements allow 1,024/L cycles per
channel sample, which is 341.3 at three lanes, so one 64-channel frame may
take 21,846 core cycles, a frame rate of 48.06 kHz at 1.05 GHz. At full load
the testbench measures 329.53 cycles per sample (``signoff-eco2``). The
paced run ``test=paced_throughput`` offers 64-channel frames every 21,846
cycles and keeps 543 cycles of margin in its worst frame (figure
``bench_throughput_frame_margin_cycles`` of ``signoff-eco2``). 64 channels
at 96 kHz is the six-lane case, and this block does not carry it. It carries 32
channels at 96 kHz (``test=paced32``).

Estimates
=========

The kit's SRAM and register-file macros have abstract views and one typical
Liberty each, which the flow uses at every corner with a 10% derate. The
figures that rest on them are estimates:

- the macros' power, in both rows of the power table, and the full-load
  power with the macros,
- the static drops of both rails, which take the macros' power from the
  specification's estimate and their Liberty,
- the timing of every path to or from a macro pin, which includes the
  ingress ports (``in_data`` and ``in_valid`` reach the ingress queue's
  write pins) and the SRAM clock pins' part of the insertion delay and skew.
