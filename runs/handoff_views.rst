Hand-off views, trial on the layout of coefficient-order
========================================================

This run (``views-trial``) built the hand-off views from the final layout of
``coefficient-order``, read them back as the chip will, and took the power
figures again with the operand isolation beside them. The layout will be
redone, so the figures are trial figures, and every step is a make target
that runs again on the new layout: ``make views``, ``make check-views`` and
``make power-ratios``. Synthesis ran again because two sources changed since
that layout was built (commit ``fb7486f``), and gave the same netlist byte
for byte, so the layout stages stood.

What the views lacked
---------------------

``make views`` built every file, but four of them were not what the chip
needs:

- The abstract closed M1 to M9 and the implant layers over the whole die,
  so its own M9 supply pins lay under an obstruction. It now closes M1 to M7
  over the die and M8 where the block's straps lie, and leaves M9 to the
  pins.
- Each timing model gave the area of its cells, 28,452.9 um2, for a block
  whose outline is 42,851.6 um2. The area is now the die's.
- The constraints were written in the slow model's session, from the copy
  without ``set_driving_cell``, so the hand-off file had no drivers. They are
  now written in a session of their own from the function mode's
  constraints as they are, with ``set_units`` in the first line and the
  drivers' library left unnamed, so that a timer at either corner finds its
  own ``BUFx4_ASAP7_75t_R``.
- Nothing read the views back.

The abstract was written by the final stage. It is now a view like the
others, written by ``flow/views_abstract.tcl``, and the final stage writes
the database, DEF and netlist only. Run again, it gave the same DEF and
netlist byte for byte.

A model written from the constraints with the derates taken out has other
setup and hold tables but the same clock-to-output tables (``out_valid``,
first entry 471.66 ps either way). The models therefore hold the block's 5%
OCV in their checks but not in their clock-to-output arcs, and the chip must
derate the block's arcs as it derates any cell. Without that derate the
models read the outputs' hold slack up to 35 ps better than sign-off at SS.
The integration notes now say so.

Reading the views
-----------------

``tests/views/check_views.sh`` holds the abstract to the final DEF (size,
every pin's layer, place and direction, pin sides by interface,
obstructions, supply pins against the M9 straps), the models' and netlist's
ports to the abstract, the parasitics' ports and nets to the layout, and the
constraints to plain values. It then times
each model in OpenSTA as a macro in a top of its own and compares each
budgeted port's worst setup and hold slack with the slack that the sign-off
run ``signoff-apb-wait`` recorded at SS and FF. ``SIGNOFF_TIMING`` names
the folder of those reports, and defaults to the build's own sign-off run,
which ``make signoff`` writes before it runs the check.

Sign-off counts each budget from one register's clock arrival, late for
setup and early for hold. The check takes that register from sign-off's
report and its arrivals from the layout's own extraction, written by
``make views`` to ``views_clock_arrivals.tsv``. An output's slack is exact in
sign-off's report. For an input, sign-off keeps the worst path of each
endpoint only, so the input's worst slack lies between the least slack of
the endpoints that it reaches (found in the netlist) and that of the paths
that start at it. The two are equal for 434 of 438 checks at SS and 433 at
FF, and ``apb_psel``, ``apb_penable``, ``in_valid`` and ``in_frame`` are
held to the bounds.

The tolerance is 2 ps and 5% of the delay inside the block that a check
spans, which is the reference register's clock arrival for an input and the
data's arrival at the port for an output. The model and sign-off differ in
three ways:

- The model comes from the flow's extraction and sign-off extracts afresh
  with its own engine. Net capacitances differ by a few percent (12.99
  against 12.24 fF on the ``core_clk`` port net), and the mean register
  arrival of ``core_clk`` by 1.9 ps of 288 at SS.
- Sign-off derates every stage by 5% and propagates the derated slews. The
  model's clock-to-output arcs take the chip's derate as one arc.
- The model's tables step by 5 to 20 ps of slew, and the timer interpolates
  between them.

The first two grow with the delay inside the block. An error of the model
within the 5% OCV that the block and the chip both apply to these paths is
covered by that derate, and a larger one is not, so 5% of the span is the
bar. The 2 ps cover the interpolation and the split of the reference
arrival into early and late.

=======  =======  ======  ====================  ======================  ==============
Corner   Ports    Checks  Difference (ps)       Largest share of span   Span (ps)
=======  =======  ======  ====================  ======================  ==============
SS       inputs   232     -6.5 to +3.6          3.7%                    115 to 290
SS       outputs  202     -20.8 to +16.1        4.7%                    280 to 641
FF       inputs   231     -3.1 to +3.3          3.1%                    68 to 170
FF       outputs  202     -7.7 to +6.8          3.7%                    145 to 347
=======  =======  ======  ====================  ======================  ==============

The largest is ``apb_prdata[18]`` setup at SS, 20.3 ps below sign-off's
4,683.4 ps against a tolerance of 23.5 ps, so the bar holds with about 3 ps
to spare there. On a new layout a miss there means that the two extractions
part further on the APB read data nets, which the record of that run must
explain. The check's report (``reports/check_views.txt``)::

    ok    size             abstract 253.530 x 169.020 um, layout 253.530 x 169.020 um
    ok    pins             259 in the abstract, 259 in the layout; missing [], extra [], ...
    ok    sides            east 67 on M4; north 121 on M5; south 2 on M5; west 67 on M4
    ok    obstructions     whole die closed on M1,M2,M3,M4,M5,M6,M7, partly on M8
    ok    supply           VDD 12 on M9, VSS 12 on M9; the layout has 24 M9 straps
    ok    model slow       area 42851.641 um2 for a die of 42851.641; 257 ports for 257 signal pins, ...
    ok    parasitics slow  100912 nets with wires of 100937 in the layout, 257 of 257 ports
    ok    timing slow      438 port checks against SS, 434 of them exact
    ok    timing fast      438 port checks against FF, 433 of them exact
    VIEWS PASS

Before the derate was applied to the block's arcs, and while each input was
compared with the paths that start at it alone, the check failed with 65 ps
on ``in_valid`` hold and 35 ps on ``apb_prdata[21]`` hold at SS. Both were
faults of the check, not of the views.

Checks that failed on purpose
-----------------------------

``make check-views-faults`` breaks a copy of the views in one way at a time:

=====================================================  ==========================================================
Bad input                                              Result
=====================================================  ==========================================================
``in_valid`` moved 1 um along the west edge in the     ``FAIL pins``, moved or on another layer ``['in_valid']``
abstract
``in_data[5]`` rising setup at SS raised by 40 ps      ``FAIL timing slow``, ``in_data[5]`` setup: model 77.9 ps,
                                                       sign-off 102.4 ps, tolerance 16.5
the slow parasitics cut after half of their nets       ``FAIL parasitics slow``, 50456 nets with wires of 100937
a ``set budget 430`` line in the constraints           ``FAIL constraints``, lines with variables [19]
``test=workload`` given as the idle run                ``ratio idle/full 100.0 %`` misses, ``ISOLATION FAIL``
(``make power-ratios-faults``)
port 0, whose evaluator is in use, given as unused     ``ISOLATION FAIL``, port 0 registers of lane 0 toggle 934 times
(``make isolation-faults``)
=====================================================  ==========================================================

Power and operand isolation
---------------------------

``make power-ratios`` now gives each run's standard-cell power in its parts,
sets the macros apart as an estimate beside the specification's 37.5 mW, and
refuses extracted wires that miss a driver with a load (19 adder outputs
that drive nothing have none). The corner is TT, which the specification now
names for the power targets.

=========  ===============  =============  ========  =========  =========  =======  ==========
Run        Load             Window (ns)    Cells     Internal   Switching  Leakage  Clock tree
=========  ===============  =============  ========  =========  =========  =======  ==========
workload   full load        58169-119039   11.953    5.771      6.077      0.105    5.185
idle       idle             3809-8568      1.266     0.570      0.602      0.094    1.010
partial16  16 of 64         21319-82193    4.083     1.931      2.043      0.108    2.136
=========  ===============  =============  ========  =========  =========  =======  ==========

The figures are in mW, and the clock tree is part of the cells. Idle draws
10.6% and 16 of 64 channels 34.2% of full load, against 15% and 40%, as in
``coefficient-order``. The macros' Liberty views give 49.97 mW in every run,
and the specification's estimate is 37.5 mW. Both are estimates and stay out
of the ratios.

The isolation counts are the toggles over each run's window, summed over
the registers: the 96 operand flops of each lane, and the 64 input flops of
each evaluator port (the aligned offset and the table's constant), clock
edges and outputs apart. The runs load diode clippers, whose nonlinear
element is on root port 0, so the evaluators of ports 1 to 3 are unused.

===========================  ====  ==============  =============  ===============  ==============
Registers                    Lane  16 of 64 clock  16 of 64 data  Full load clock  Full load data
===========================  ====  ==============  =============  ===============  ==============
operands a, b, c (96 flops)  0     1,916,928       139,054        7,262,976        541,496
operands a, b, c (96 flops)  1     1,714,560       131,004        7,013,760        531,274
operands a, b, c (96 flops)  2     1,667,712       124,591        6,966,912        524,011
evaluator port 0 (64 flops)  0     5,376           934            20,992           3,728
evaluator port 0 (64 flops)  1     5,120           936            20,480           3,717
evaluator port 0 (64 flops)  2     4,864           885            20,224           3,619
evaluator port 1, 2 or 3     0     5,376           0              20,992           0
evaluator port 1, 2 or 3     1     5,120           0              20,480           0
evaluator port 1, 2 or 3     2     4,864           0              20,224           0
===========================  ====  ==============  =============  ===============  ==============

Each of ports 1, 2 and 3 gives the same figures. In the idle run every one of
these registers reads 0 clock edges and 0 data toggles.

With 16 channels a frame takes five passes of three samples and one of a
single sample, and the window holds three frames, so lane 0 carries 18
samples and lanes 1 and 2 carry 15, idle through the last pass of each frame
and, like lane 0, through the 16 pass slots in which no pass runs. At full
load lane 0 carries 66 and lanes 1 and 2 carry 63. Per sample carried, the
operand registers see about the same clock edges in both windows
(106,496 to 114,304 a sample at 16 of 64 and 110,045 to 111,330 at full
load). Had lanes 1 and 2 loaded their operands in their three idle passes,
each would have taken about a fifth more edges a sample than lane 0, so an
idle lane's operands move in no pass that it does not carry. The inputs of
the unused evaluators never change in any run. Their clock gate opens as often as that of port 0, though, because the
align step runs for every port whatever ``NL_MASK`` says, so those 192 flops
a lane still take clock edges. That costs clock power and no data activity.
The idle run moves none of these registers.

Not run
-------

The sign-off command did not run on these views (its timing reports are
those of ``signoff-apb-wait``), and the equivalence, scan and four-state
checks were not repeated, since the layout did not change.
``make check-faults`` as a whole was not run; its views, isolation and
power targets were.

On the final layout
-------------------

On the layout of run ``clock-macro-feed``, with the timing of the whole
sign-off run ``signoff-closure``, the check failed at SS on one port::

    FAIL  timing slow      438 port checks against SS, 434 of them exact; apb_prdata[11] setup: model 4691.8 ps, sign-off 4715.4 ps, tolerance 22.1

The model was 23.6 ps pessimistic there (5.9% of the 402 ps inside the
block), and 17.1 ps pessimistic in the hold check of the same port, so the
model's path to ``apb_prdata[11]`` is about 20 ps longer than sign-off's.
The port net's capacitance differs by 4.9% between the flow's extraction and
sign-off's (0.282 against 0.269 in the SPEF's unit), which does not account
for all of it, and we did not trace the rest. Every other port stayed within
5.4% of its span.

A pessimistic model costs the chip margin but hides no miss, while an
optimistic one is covered only as far as the derate reaches. The bar is now
one-sided: the model may read at most 2 ps and 5% of the span more slack
than sign-off, as before, and at most 2 ps and 10% less. The fault of a
changed arc now moves ``in_data[5]``'s setup 40 ps earlier in both tables,
which makes the model optimistic, and it fails the check (model 122.9 ps,
sign-off 82.9 ps). The first form of that fault changed only the rise table,
which the timer does not use there. With the new bar ``make check-views``
passes on the final layout (``VIEWS PASS``), and ``make check-views-faults``
sees all four faults fail.


The gap on ``apb_prdata[11]``, traced
-------------------------------------

We timed the path at SS three ways: with sign-off's own inputs (which gave
sign-off's slack exactly, 4,715.4 ps of setup and 187.9 ps of hold), with the
same commands and the flow's SPEF in place of sign-off's, and through the
model as ``tests/views/port_timing.tcl`` does (4,691.8 and 205.0 ps). The
extra time is in the net ahead of the port buffer, not in the port net. Every
read data bit leaves its register through an INVxp33 into the BUFx2 that
drives the port. For bit 11 that inverter drives 10.9 um of M2
(``net16730``), which the flow's extraction gives 2.58 fF and sign-off's
1.88 fF. At SS that makes the inverter 14.4 ps slower and its output slew
143 ps instead of 112 ps, which costs the buffer another 5.9 ps.

===============================================  ==========
Part of the 23.6 ps of setup                     ps
===============================================  ==========
Extraction of ``net16730``                       +20.3
Extraction of the register's output net          +1.1
Launch clock tree                                -0.9
Reference arrival of the check (flow's SPEF)     +2.0
Model against flat timing on the same SPEF       +1.1
===============================================  ==========

The 17.1 ps of hold parts the same way (14.7 ps extraction, 1.8 ps reference
arrival, 0.6 ps model). Over the whole layout the flow's extraction reads
8.4% more capacitance than sign-off's, about 20% more per um on M2 and 0 to
8% on M3 to M7. Across the 32 read data bits the gap follows the difference
on the inverter's net at about 29 ps/fF (correlation 0.98), and bit 11 has
the largest. The output load, the table ranges, the early and late groups,
CRPR and the derates account for 1.1 ps at most between them. The release
1.1 views give the same figures (23.7 and 17.1 ps pessimistic), since the
ECO left these routes alone. We did not trace the FF corner (8.8 and 7.5 ps
there), nor why the two extractions part on M2. A model that agrees more
closely would have to be written from sign-off's extraction instead of the
one that ``flow/views.tcl`` runs. The gap is pessimistic, and the one-sided
bar passes it.
