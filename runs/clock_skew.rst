Clock skew margin
=================

The layout of ``coefficient-order`` met the core_clk skew target with 7 ps
to spare: 52.9 ps at SS against 60 ps in ``make targets``, with an insertion
delay of 318.2 ps. Its earliest sinks were SRAM clock pins, which are hung
on the tree 4 ps ahead of the mean register arrival, and the latest were the
core reset synchronizer and the bank read flags. The registers alone spanned
43.2 ps, so a larger macro lead or a few picoseconds more from a later ECO
would have broken the target. We traced the spread back to the tree and
changed how the SRAM clocks are hung on it.

Arrivals
--------

We timed every register and SRAM clock pin without derates at both corners,
on the database of the clock tree stage (wires estimated from placement) and
on the ECO stage's database with its extracted wires, and followed each sink
up through the tree. The figures below are from the layout tool's timer,
which reads the ECO stage 6 to 9 ps later than ``make targets`` does at SS.
At the clock tree stage of ``coefficient-order``:

=====================================  ================  ================
Sinks                                  SS (ps)           FF (ps)
=====================================  ================  ================
Registers behind a clock gate          289.0 to 323.5    not split
Registers without a gate (137)         288.9 to 335.4    not split
All registers                          288.9 to 335.4    163.8 to 197.0
SRAM clock pins                        278.0 to 307.1    162.8 to 180.0
Skew, registers and SRAMs              57.4              34.2
=====================================  ================  ================

The 137 registers without a gate (reset synchronizers, queue pointers,
scheduler state, ingress commit registers and the banks' read flags) sit on
about 25 small leaves of the ungated part of the tree. Their mean arrival
was 313.4 ps against 303.2 ps for the gated registers, and they held every
register later than 324 ps::

   333.3  u_core_reset_sync.second_stage      clkbuf_4_2_0 (BUFx4)  51.1 ps
   333.1  u_coef_banks.bank_slot[2].read_issued
   332.7  u_state_banks.bank_slot[2].read_issued
   335.4  u_coef_banks.bank_slot[0].read_issued clkbuf_5_0_0 (BUFx4)  47.7 ps
   330.5  u_ingress.commit[2]                  clkbuf_5_4__f (BUFx4) 36.5 ps

The latest of them hang on the long branch to the west: from the root buffer
at (132, 93) to a BUFx12 at (81, 45), just above the bank row, and on
through five more cells (a BUFx4 with one load, a BUFx12, two BUFx4 and a
BUFx8) to the read flag of coefficient bank 0 at (55, 14). The latest gated
registers, the scheduler slot groups at 322 to 323 ps and the sequencer at
319 ps, hang through their gates on nets that took SRAM clocks (below).

Cause
-----

Straight after ``clock_tree_synthesis`` every register lay between 289.6 and
313.0 ps at SS (23.4 ps) and between 164.4 and 189.4 ps at FF, so the tree
builder balances the gated and ungated branches well. The spread came from
hanging the SRAM clocks on afterwards. Each SRAM's clock buffer stood beside
the SRAM, so its whole wire (up to 101 um) loaded a net of the ungated tree.
The nets nearest the bank row are small leaves driven by BUFx4 cells, and
three of them took two or three SRAMs each:

==========================  ================================================  ==========
Tree net (driver)           SRAMs hung on it (wire)                           Leaf delay
==========================  ================================================  ==========
``clknet_5_0_0`` (BUFx4)    coefficient 0 and 1, state 0 (25, 20 and 10 um)   47.7 ps
``clknet_4_2_0`` (BUFx4)    coefficient 3, state 2 and 3 (20, 15 and 10 um)   51.1 ps
``clknet_5_4__f`` (BUFx4)   table 2 and 3 (16 and 17 um)                      36.5 ps
``clknet_leaf_9`` (BUFx8)   table 0 and 1 (101 and 17 um)                     46.5 ps
==========================  ================================================  ==========

After the hook-up the registers spanned 289.6 to 336.3 ps (46.6 ps). The
SRAMs themselves missed their target by up to 17 ps early, because the
ungated tree does not come near the ingress queue or the west table banks,
which were hung 66 and 101 um from their nets. The lane gates were not the
cause.

Change
------

``flow/cts.tcl`` still hangs each SRAM on the ungated tree after the tree is
built, 4 ps ahead of the mean register arrival, but it now tries each
candidate net with the SRAM's buffer beside the net's nearest pin, halfway
and beside the SRAM, and with a second buffer beside the net that drives the
wire to the first. A trial is timed at SS and FF, and it counts the miss at
both corners, the wire length, and twice the delay that the macro buffers on
that net have added to the registers below it since the tree was built. The
timer follows each connection and move incrementally, so the trials need no
new estimate of the wires. The clock tree stage now takes 6 to 7 minutes,
against about 2. Its report of the hook-up gives, for the ingress queue,
state bank 0 on the most loaded net and table bank 0, the arrivals midway
between early and late with the constraints' derates::

   u_ingress.u_queue.u_ram                          from clknet_leaf_5_core_clk         65.7 um, buffers at 0.0 1.0 arrival  299.0 ps at SS and  179.3 ps at FF against  290.4 and  168.0,  1.0 ps on the net
   u_state_banks.bank_slot\[0\].macro.u_sram.u_ram  from clknet_5_0_0_core_clk          15.4 um, buffers at 0.0     arrival  282.7 ps at SS and  170.6 ps at FF against  290.4 and  168.0,  4.3 ps on the net
   u_table_banks.bank_slot\[0\].macro.u_sram.u_ram  from clknet_3_1__f_core_clk         93.1 um, buffers at 0.0 1.0 arrival  281.9 ps at SS and  165.7 ps at FF against  290.4 and  168.0,  0.4 ps on the net

Runs
----

Each trial ran the clock tree stage from the placement of
``coefficient-order`` up to the hook-up of the SRAMs, and was judged there,
without derates and before timing repair. Skew is over every register and
SRAM clock pin. ``cts-macros-in-tree`` and ``cts-macro-buffers`` built the
tree with the builder's own skew and slew limits, the others with the
flow's.

========================  ============================================  ==================  =================  ==============
Run                       Change                                        Registers, SS (ps)  Skew SS / FF (ps)  SRAMs, SS (ps)
========================  ============================================  ==================  =================  ==============
``coefficient-order``     none                                          46.6                58.2 / 34.2        278.1 to 307.9
``cts-tree-alone``        tree only, SRAMs not yet hung on              23.4                23.4 / 25.1        none
``cts-macros-in-tree``    SRAM clock pins left on the net for the tree  28.3                161.8 / 98.6       163.2 to 313.3
``cts-macro-buffers``     a buffer beside each SRAM before the tree     25.8                146.5 / 95.1       173.5 to 319.4
``cts-feed-beside-net``   buffer beside the net's nearest pin           29.5                54.0 / 71.5        287.4 to 341.4
``cts-feed-places``       three places, SS only                         35.1                37.4 / 42.7        287.4 to 309.5
``cts-feed-two-buffers``  and a second buffer, both corners             35.6                37.9 / 24.6        287.4 to 307.2
``cts-feed-push``         and the added delay below the net counted     29.5                31.6 / 23.9        287.5 to 305.2
``clock-macro-feed``      ``cts-feed-push``, whole stage with repair    30.0                32.2 / 23.8        286.8 to 304.4
========================  ============================================  ==================  =================  ==============

With the SRAM clock pins on the net, the tree builder clocked the banks
within the registers' spread but both queues about 135 ps early, with or
without a buffer of ours in front. A buffer beside the net keeps the net's
load small, but alone it drives the whole wire and the SRAM's 25 fF, so the
ingress queue came 45 ps late (``cts-feed-beside-net``) and the table bank 0
chosen at SS came 31 ps late at FF against the registers
(``cts-feed-places``). Counting the delay added below a net only for the
SRAM at hand let four SRAMs share one leaf (``clknet_leaf_12``) and push its
registers about 10 ps (``cts-feed-two-buffers``). ``cts-feed-push`` is the
new script. It used the two-buffer feed for the ingress queue, both west
table banks, coefficient bank 2 and the warm bank, and no net gained more
than 4.3 ps.

The layout run ``clock-macro-feed`` took the new script through routing and
the ECO stage.

Result
------

=========================================  ==================  ==================
Figure                                     coefficient-order   clock-macro-feed
=========================================  ==================  ==================
Skew at SS / FF (ps)                       52.9 / 28.2         31.4 / 22.5
Insertion at SS / FF (ps)                  318.2 / 177.7       305.1 / 174.4
Registers alone at SS (ps)                 275.0 to 318.2      276.4 to 305.1
SRAM clock pins at SS (ps)                 265.3 to 294.3      273.7 to 292.8
Skew / insertion with 5% OCV at SS (ps)    92.0 / 334.1        72.8 / 320.4
Setup at SS, ECO stage (ps)                not recorded        +53.1
Hold at FF, ECO stage (ps)                 +10.0               +10.0
Setup at SS, sign-off (ps)                 +52.0               +65.9
Hold at FF, sign-off (ps)                  +7.4                +7.1
Router violations after the ECO            0                   0
Standard cells after the ECO stage         98,402              98,857
=========================================  ==================  ==================

Skew and insertion come from ``make targets`` on each final layout, setup
and hold from the ECO stage's report and from sign-off's slack check
(``signoff-coefficients`` before, the routed checks on ``clock-macro-feed``
after). The worst setup path again runs from lane 2's operand register into
the multiply-add's first stage, and the worst hold path runs between two
register-file words of lane 1. The SRAM clocks take 5 buffers more than
before (the second buffers of the two-buffer feeds), 20 in all, and the
hook-up slowed no tree net by more than 4.3 ps. The earliest sinks are now
the egress queue and state bank 2 (273.7 and 274.3 ps) and the latest the
excitation registers of lane 1 (305.1 ps). Without the SRAMs the registers
span 28.7 ps, so the SRAM lead could grow by about 13 ps before the skew
reached 45 ps.

What was not done
-----------------

Of sign-off, only the routed checks (``make routed``: placement, macros,
grid, routing, constraints, exceptions and slack) and the clocks and
electrical checks ran on ``clock-macro-feed``, and all passed. Sign-off's
clocks check read a mean core_clk arrival of 288.8 ps at SS, port register
skew of 10.2 ps and a worst clock slew of 42.3 ps. The bench, gate-level
runs, DRC, LVS, IR drop and the rest of sign-off, the power ratios, the
equivalence proof, the scan shift and the four-state run were not run on it,
and the sign-off record (setup now 65.9 ps against 52.0) was not brought up
to date. The register groups behind the gates still differ by up to 23 ps in
mean arrival (some register-file words of lanes 0 and 1 are earliest, the
bank row gates and some lane 1 groups latest), and we left them as the tree
builder made them. The specification's clocking figures still give the
figures of ``coefficient-order``.
