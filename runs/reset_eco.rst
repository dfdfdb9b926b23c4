Release 1.2, the core reset on clock edges
==========================================

In releases 1.0 and 1.1 ``core_rst_n`` set the core's reset synchronizer at
once, and each bank group gated its macros' chip enables with that reset. A
core reset during traffic could therefore move ``ce_in`` of a bank in use
inside the 50 ps of setup or hold around a ``core_clk`` edge, which leaves
the macro's row, or its whole contents, undefined (design review row 46).
Release 1.2 takes the core reset through a two-flop synchronizer of
``core_clk`` on assertion too, keeps the asynchronous clear of ``in_ready``
and ``out_valid`` from the port, and builds the scan bypass of the core reset
from kit cells (document *Hasparren-WDF engine specification*, section
*Release 1.2*). ``eco/rtl2.patch`` and ``eco/bench2.patch`` go on top of
release 1.1's patches in ``build/wdf_engine_eco2/sources``, and the ECO stage
edits release 1.1's routed database. Run ``reset-eco`` is that stage at
commit e33936b, and every figure below is from it unless a run is named.

Bench
-----

The bank models (``fakeram_256x64``, ``fakeram_256x128``,
``fakeram7_64x256``) now check that ``ce_in``, and while it is high ``we_in``,
``addr_in`` and ``wd_in``, change only in the time step of a rising ``clk``
edge. In release 1.2 every driver of those pins is a ``core_clk`` register.
``test=resets`` also runs six rounds after its plan: the register and channel
writes of the ``frames`` scenario, its first frame, a core reset 8 to T - 80
cycles after the first beat is taken at a random offset of up to 40 ns, and,
at the end, a read of sampled coefficient and table rows against the values
that were loaded. The phases of ``core_clk`` at the six resets of seed 1 were
0.369, 0.136, 0.558, 0.370, 0.063 and 0.993 of a period.

On release 1.1's RTL, ``test=resets`` fails for seeds 1, 2 and 3 (run
``bench-reset-phases``). Seed 1 stops at::

    BENCH FAIL wdf_engine_tb.dut.u_table_banks.bank_slot[0].macro.u_sram.u_ram: ce_in changed at 92263.897 ns, off a rising clk edge (the last at 92263.806 ns)

With the check armed only inside the six new rounds, release 1.1 failed for
each of seeds 1 to 6, at its first, second, fourth, fourth, fifth and first
reset. Two to four of the six resets of each seed found a bank enabled. The
planted fault ``tests/faults/eco2_async_reset.patch`` (the synchronizer with
``CLOCKED = 0``) fails in the same way, and a copy that clears a table row on
a core reset fails the read-back. On release 1.2's RTL every run of the bench
passes, and ``test=resets`` with seeds 2 and 3 too. ``test=resets`` takes 22%
more cycles (121,545 for seed 1, against 99,457).

Two checks of the bench changed with the reset. The design's assertions start
once the core has taken the reset, since the core runs from its power-up state
for two or three edges before it does, and two lanes could meet on a bank
then. The bounds on a pending APB access at a core reset count from three
``core_clk`` periods after the assertion, the latest that the core takes it.
The four-state testbench turns the assertions on after four edges for the same
reason.

The ECO
-------

``flow/eco_cones.py`` compares release 1.1's routed netlist with the new
synthesized one over random patterns, as for release 1.1.

=================================================  ======
Endpoints changed                                  5
First stage's data (the inverted port)             1
``in_ready`` and ``out_valid``, data and clear     4
Set pins of the two synchronizer flops, tied high  2
Registers named after another kind of flop         48
Cells copied                                       4
AND2 behind an old data net                        2
Nets taken over by a cell of the RTL               1
=================================================  ======

The new data of ``in_ready`` and ``out_valid`` is the old data net ANDed with
the inverted reset, a net that the layout has, so each takes one AND2 behind
its old net. Their clear pins take the port's net behind its input buffer. The
first stage's data takes a copied inverter of the port. The AO21 of the scan
bypass drives the root net of the core reset tree in place of the AOI222 that
drove it, and its NOR2 and the inverter of ``scan_mode`` are copied with it.

==================================  ============  ============
Figure                              Release 1.1   Release 1.2
==================================  ============  ============
Setup slack, flow, SS (ps)          44.5          44.5
Hold slack, flow, FF (ps)           6.2           6.2
Cells added                         n/a           11
Cells removed                       n/a           5
Cells resized or moved              n/a           0
Nets rerouted (stage, sign-off)     n/a           21, 29
Router violations                   0             0
==================================  ============  ============

The eleven added cells are the four copied, the two AND2, two tie cells and
three repair buffers. The five removed ones are the AOI222, the two buffers
that fed its second-stage and ``scan_mode`` inputs, the hold buffer that took
the port to a set pin, and the tie cell that gave the first stage its
constant data. Repair aimed at 40 ps on the touched logic and reached about
29 ps on the ``in_ready`` data path in the flow's estimate, with the AND2 sized
up to ``AND2x4``. The flow's worst path after routing and extraction is
release 1.1's (44.5 ps), but sign-off reads the path from ``in_frame`` through
the AND2 to ``in_ready`` as the block's worst, with 54.0 ps at SS against
65.9 ps on release 1.1's worst path and 75.9 ps on this one before the
change.

What failed on the way
----------------------

- Cone copying alone (trial ``eco2-cones``): synthesis folds the reset into
  the data logic of ``in_ready`` and ``out_valid``, so no net of the new
  cones equalled their old data, and 48 cells were copied back to the
  registers. Repair then added 65 buffers (116 cells added, 214 nets), one of
  them on a net that the egress queue's read enable shares, and the flow read
  26.2 ps of setup slack on ``out_ready`` into that enable. The stage now
  tries one AND2 or OR2 behind the old net first (trial ``eco2-gates``: 24
  cells added, 44.5 ps).
- In that trial synthesis named 2,506 registers after another kind of flop,
  since it no longer took the core reset, which came from a plain flop, for
  a synchronous reset. The equivalence tool gave no answer in its 1,500 s
  (``no relation between the registers was found``). Its copy of the netlist
  now takes the synthesized names, and the tool proves it in under two
  minutes.
- The crossing check on ``eco2-gates`` (run ``eco2-crossings``) found 2,635
  crossings from ``core_rst_n`` to registers and bank chip enables of the
  core. Synthesis had mapped the scan bypass, ``scan_mode ? !core_rst_n :
  second_stage``, into one AOI222 with the consensus term of the port and
  the second stage, through which the port reaches the reset tree in
  structure although not in function with ``scan_mode`` low. The bypass is
  now three kit cells in the synchronizer's wrapper, and the crossing check
  passes with the port reaching only the synchronizer's first stage and the
  two clears.
- A sweep of a cell on the port's net stopped on the net's hold against
  changes (``ODB-0372``), and a copied gate and its output net first had the
  same name, which the sign-off's netlist reader refused. Both are mended in
  the stage.

The crossing entry
------------------

The ``other`` entry of the reset ports now names registers and clock gates
(release 1.0 and 1.1) or only the two clears and the APB half (release 1.2).
On release 1.0's layout the crossing check then fails on exactly the 13 bank
chip enables (run ``crossings-narrowed``)::

    fail unlisted/func: 13 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_warm_bank.bank_slot[0].macro.u_sram.u_ram.ce_in (core_clk).

Releases 1.0 and 1.1 keep that failure as a pending row each.

Release 1.1's layout as the start
---------------------------------

Run ``release-1.1-def`` is ``make eco-gds`` in a fresh checkout of commit
c47d0d5 on release 1.0's checked layout. Its final DEF gives the checksum of
``runs/release_1_1_def.txt``, and the ECO stage's scripts of release 1.2
rebuild the same DEF byte for byte (run ``release-1.1-rebuild``).

Sign-off
--------

The first whole sign-off run on the ECO's layout, at commit ``e33936b`` with
``--record``, passed every check, but its mutant check left a survivor that
the change had brought: mutant 20, the scan bypass's NOR2 input stuck at 1, so
that the port could not reset the core in ``scan_mode``. The bench's core
reset in scan mode now also requires ``TOL`` to read 0 after it, and that
mutant applied by hand fails ``test=resets``. The whole run was made again at
commit ``68c76c5`` with ``--record`` (run ``signoff-eco2``,
configuration ``signoff/wdf_engine_eco2.toml``), and ended::

    PASS  crossings    9 of 9 items passed, 467 s
    PASS  mutants      2 of 2 items passed, 3383 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       7 of 7 items passed, 354 s
    SIGNOFF PASS wdf_engine_eco2: 31 passed; not applicable: antenna, levels, record

Setup is +54.0 ps at SS and hold +7.1 ps at FF, the static drop 0.93% on
``VDD`` and 1.11% on ``VSS``, coverage 100% of lines and branches, and
mutants 30 of 30 and 18 of 20 (survivors 100 and 108, the pair that release
1.1 leaves too). The seven planted faults each fail a bench run, among them
the core reset asserted at once again and ``in_ready`` cleared only on a
clock edge. The bench's eleven runs took 46 s.

The project's scripts on the same layout (``make eco2-signoff`` before the
second sign-off run, whose layout and netlists are the same): the views check
passed (``VIEWS PASS``, 433 of 438 port checks exact at SS and 434 at FF),
``make targets`` (insertion 305.2 and 174.6 ps, skew 31.6 and 22.6 ps at SS
and FF, 99.40% of flops gated, 9.11% SLVT), ``make power-ratios`` (idle
11.0%, 16 of 64 channels 34.4%), the equivalence proof, the scan shift and the
four-state run. ``make eco2-lef-pins`` found release 1.0's outline and pins,
and ``make eco2-equivalence-faults`` and ``make eco2-lef-pins-faults`` failed
on their broken inputs as they should. Routed afresh, the placement gives
2,302 tracks of global-route overflow (``make eco2-make-route-overflow``),
against 2,282 for release 1.1's.

CI run
------

``ci-eco2`` is ``.ci/run`` in a clean clone of commit ``86afe94``, beside the
whole sign-off runs, and every step passed in 64 minutes::

    check: eco2-mutants     passed    871 s
    check: routed           passed   1507 s
    check: eco2-routed      passed   1379 s
    check: eco2-equivalence passed     47 s
    check: eco-def          passed      4 s

Its final DEFs of releases 1.0, 1.1 and 1.2 equalled the recorded checksums,
and the DEF of release 1.2 is now checked in CI too (``make eco2-def``).

A second trial, whose clone was removed under it by mistake, ran no step and
still ended with exit 0: ``make check`` failed only on ``FAILED`` lines, which
could not be written. It now fails unless every step of the plan has a line
that says it passed. ``ci-release-1.2`` is ``.ci/run`` in a clean clone of
commit ``87289c3`` with nothing else on the machine: all 18 steps passed in
63 minutes, the longest release 1.0's routed checks (1,482 s), release 1.2's
routed checks (1,242 s) and its mutant check (931 s), and the three DEFs
equalled their checksums.

Not run: the sign-off command with the release bars on release 1.2.
