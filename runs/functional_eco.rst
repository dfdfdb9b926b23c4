Release 1.1, the functional ECO on release 1.0's layout
========================================================

Release 1.1 adds the egress guard, ``ERROR.NONFINITE`` and ``REVISION``
(document *Hasparren-WDF engine interface*). The RTL of release 1.0 stays as
it is. ``eco/rtl.patch`` and ``eco/bench.patch`` are applied by make to a copy
in ``build/wdf_engine_eco1/sources``, the copy is synthesized with the
project's synthesis script, and ``flow/functional_eco.tcl`` copies the changed
cones into the routed database of release 1.0. Run ``functional-eco`` is that
stage at commit 98ea514, and every figure below is from it unless a run is
named.

Which endpoints changed
-----------------------

Synthesis of the patched RTL gave 81,243 cells against 81,489 for release 1.0,
with the flops under their old names. The first comparison, cone by cone and
cell by cell, called 19,119 register and macro inputs changed, with 53,503
cells in their cones (trial ``eco1-cones``). Synthesis is timing driven and
maps the whole netlist anew, so the structure moved everywhere, although the
function moved in a few places. ``flow/eco_cones.py`` now evaluates every net
of both netlists over 16,384 random patterns that each register, clock gate,
macro output and port draws from its name, so an endpoint counts as changed
only where its function does. The start is the routed netlist of release 1.0,
not its synthesized netlist, so a net of the copy whose values a net of the
layout already has is taken from the layout as it stands.

============================================  ======
Endpoints changed                             69
Write-data pins of the egress queue macro     64
``access_read_data`` bits 0 and 2             2
``access_error``                              1
New register ``u_regs.error_flags[2]``        1 (D and CLK)
Cells copied from the new netlist             271
Nets of the layout used as they stand         116
============================================  ======

These are exactly the endpoints that the change's design review expected.
Random patterns can miss a change that few input values show; the
equivalence check of the final netlist against the patched RTL is the proof.

Bench
-----

``eco/bench.patch`` adds the case within ``test=edges`` (the run list is
release 1.0's): the ``nonfinite`` scenario of ``tests/cases/gen_vectors.py``
after a core reset, then the aimed ``ERROR`` accesses around a replaced
beat's queue write, then ``REVISION`` around a core reset. ``test=edges``
grew from about 8 s to 13 s and 120,284 core cycles. The patched model
changed the expected beats of ``edges`` (12 beats, channels 47 to 52) and of
the ``specials`` scenario (10 beats), and the ``ERROR`` reads that now see
bit 2. Regenerated in a copy, the vectors equal the committed ones.

With the patched bench on release 1.0's RTL the run stops at its first
failure::

    BENCH FAIL edges: egress beat 3 is ff8000007f800000 frame 0, expected 0000000000000000 frame 0

A copy of the bench that does not stop gave 59 failures in ``edges``, 2 in
``frames`` and 15 in ``circuits``, among them::

    frames script entry 330: APB read of 0018 ended with pslverr 1, expected 0
    nonfinite script entry 278: APB read of 000c gave 00000003, expected 00000007
    ERROR.NONFINITE cleared on the edge of a replaced beat's egress write: APB read of 000c gave 00000000, expected 00000004
    REVISION after a write: APB read of 0018 ended with pslverr 1, expected 0

Seven one-line changes to release 1.1's RTL, tried in copies, each failed
``test=edges``: the whole beat zeroed when either probe is non-finite, a
guard on words at or above ``0x7F7FFFFF``, clear winning over set, the flag
set a cycle late, the flag set on every beat, a write of 1 not clearing bit
2, and a core reset keeping bit 2. The checks around ``REVISION`` in reset
cannot fail on release 1.0, where ``0x0018`` ends with ``apb_pslverr``
anyway.

Placement, clock and scan
-------------------------

The copied cells start at the mean place of the pins that they join, and
``detailed_placement`` gives them legal places with every start cell locked.
104 of them went more than 12 rows from their first place, up to 24 um,
because the rows near the egress queue and the register block are full.

The new flop joins the leaf net ``clknet_leaf_38_core_clk`` of the nearest
flop clocked by the ungated ``core_clk`` (17.9 um away), so no tree is built.
It enters chain 14, one of the nine shortest, at position 1,154 between
``read_address[3]`` and ``read_address[2]`` of lane 1, behind the hold
buffers of that link. The chains now hold 1,540 flops (chains 0 to 6 and 14)
and 1,539 (the others).

Repair and routing
------------------

Repair runs with every start cell and every net that the ECO did not touch
held, so it buffers and sizes only the new logic, and with the start cells
locked and cell moves off. It aims at 40 ps of setup slack on the new logic,
the slack that the release keeps on its worst paths. Incremental global and
detailed routing then route the touched nets.

==================================  ============  ============
Figure                              Release 1.0   Release 1.1
==================================  ============  ============
Setup slack, flow, SS (ps)          53.1          44.5
Hold slack, flow, FF (ps)           6.2           6.2
Cells added                         n/a           462
Cells removed                       n/a           244
Cells resized or moved              n/a           0
Nets rerouted (sign-off's count)    n/a           1,237
Router violations                   0             0
Global-route overflow, afresh       1,083         2,282
==================================  ============  ============

The 462 added cells are the 271 copied gates, the flop and 190 buffers of the
repair. The 244 removed ones are the old collector and read multiplexer
gates that the new cones replace (131), the repair buffers of those cones
(101) and the hold buffers in front of the queue's write-data pins (12).
Sign-off counts 1,237 rerouted nets where the stage counts 884 whose pins
changed, since the router also rips up neighbours and the clock leaf.

The ECO's incremental global route reports no overflow of its own, so
``make route-overflow`` routes each layout's placement afresh with the
global route stage's settings, in memory. Release 1.0's placement gives
1,083 tracks there (its own global route stage ended at 2,462, before the
repair, clock and ECO stages moved cells), and the ECO's 2,282. The demand
rose by 0.5%, and most of the added overflow is on M6 (318 to 1,034 tracks)
and M2 (346 to 599), spread over the die rather than near the new cells.
Moving one start cell by a site left release 1.0's figure at 1,083, so the
router is not that sensitive to small changes, and we did not trace the rest.
Detailed routing is clean on both.

What failed on the way
----------------------

- Structure-based comparison (``eco1-cones``): 19,119 endpoints, see above.
- First stage (``eco1-trial``): copied cones without reuse of the layout's
  nets, 421 cells, and repair with no margin left ``access_read_data[0]``
  at 0.8 ps of setup slack in the flow's report. Reuse of known nets and a
  repair margin of 40 ps gave 44.5 ps.
- Hold repair moved four start cells by a site, which the frozen check
  failed (``placement: 4 changes``). Start cells are now locked through the
  repair too, and its cell moves are off.
- The new flop's output first got two nets, one that the copied cells read
  and one that it drove, and the equivalence check stopped on an undriven
  net. The stage now keeps the net that the copied cells made.

Sign-off
--------

The whole sign-off run on the ECO's layout, with ``--record`` (run
``signoff-eco1``, configuration ``signoff/wdf_engine_eco1.toml``), ended::

    PASS  frozen       7 of 7 items passed, 429 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       6 of 6 items passed, 221 s
    SIGNOFF PASS wdf_engine_eco1: 31 passed; not applicable: antenna, levels, record

Its figures match release 1.0's where the ECO did not reach: setup +65.9 ps
at SS and hold +7.1 ps at FF (the worst paths lie outside the touched logic),
static drops of 0.93% on ``VDD`` and 1.11% on ``VSS``, 100% line and branch
coverage, mutants 30 of 30 and 18 of 20 (survivors 100 and 107, as on
release 1.0), and the frozen figures of the trial above. The guard fault of
``tests/faults/eco1_guard_exponent.patch`` fails ``test=edges``. The equivalence
tool proved the ECO's netlist equal to the patched RTL in 33 s (``make
eco-equivalence``), and the copy with the cones of access read data bits 0
and 2 swapped failed at ``apb_prdata[0]`` (``make eco-equivalence-faults``).
The views check passed on the release 1.1 views (``VIEWS PASS``), their
abstract has release 1.0's outline and pins (``make eco-lef-pins``), and
``make targets``, ``make power-ratios`` (idle 11.0%, 16 of 64 channels
34.4%), ``make scan-shift`` and ``make fourstate`` passed on the ECO's build.

A first attempt at this run was stopped by the machine's memory limit, with a
CI trial running beside it, after 23 checks had passed. Only the run above
counts.

CI and release runs
-------------------

``ci-eco1`` is ``.ci/run`` in a clean clone of commit ``0e0264a``. Every
step passed in 93 minutes, 42 of them paused so that it fitted in memory
beside the release run::

    check: eco-mutants      passed    812 s
    check: release-def      passed      2 s
    check: routed           passed   4154 s
    check: eco-routed       passed   4646 s
    check: eco-equivalence  passed     48 s

``release-1.1`` is ``make signoff SIGNOFF_RUN_ARGS=--release`` in a fresh
clone of the same commit. Release 1.0's DEF matched its checksum, and its
steps up to the targets passed in order, its sign-off run ending ``SIGNOFF
PASS wdf_engine: 30 passed``. The make was then stopped and its remaining
steps run in two lanes side by side, as the README describes, all passing.
Release 1.1's sign-off run with the release bars ended::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS wdf_engine_eco1: 32 passed; not applicable: antenna, levels

The ECO's final DEF in both clones equalled the one of ``functional-eco``
byte for byte.
