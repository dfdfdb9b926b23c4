Runs
====

Every run of the flow that decided something, in order. Timing is at the slow
corner in function mode, from the flow's own reports: with ideal clocks up to
placement, with the built tree and wires estimated from the routes after that.
Hold is the worst hold slack of the same report, at the fast corner once the
tree is built. Sign-off's own figures for a routed layout are in its record
and in ``signoff.csv``.

===============================  ============  ==========  ==========  ==========  ========  ===  ==========  ==========
Run                              Stage         WNS (ps)    TNS (ns)    Hold (ps)   Overflow  DRC  Cells       Area (um2)
===============================  ============  ==========  ==========  ==========  ========  ===  ==========  ==========
``synth-l6``                     placement     -97         -5.3        -30         n/a       n/a  173,635     35,311
``place-l3``                     placement     -177        -8.95       -30         n/a       n/a  95,223      28,313
``place-l3-predecode``           placement     -124        -0.63       -30         n/a       n/a  unrecorded  unrecorded
``place-l3-repair``              placement     0           0           -30         n/a       n/a  96,154      28,539
``route-l3-first``               ECO           0           0           6.0         794       0    unrecorded  unrecorded
``route-l3-clean``               GDS           0           0           6.0         907       0    98,640      28,948
``ir-macro-grid``                GDS           0           0           5.9         1,866     0    98,410      28,937
``gate-lanes``                   GDS           0           0           6.1         1,867     0    100,412     29,210
``gate-two-level``               GDS           0           0           6.1         2,031     0    98,554      28,970
``gate-final``                   GDS           0           0           6.1         1,146     0    99,130      29,013
``hold-margin``                  GDS           0           0           9.7         1,146     0    101,123     29,130
``clean-checkout``               GDS           0           0           9.7         1,146     0    101,123     29,130
``stage-gates``                  GDS           0           0           9.8         3,261     0    99,314      28,943
``stage-gates-clean``            GDS           0           0           9.8         3,261     0    99,314      28,943
``grt-rounds``                   global route  unrecorded  unrecorded  unrecorded  3,261     n/a  unrecorded  unrecorded
``place-grt-capacity``           global route  unrecorded  unrecorded  unrecorded  4,042     n/a  unrecorded  unrecorded
``place-rc90``                   global route  unrecorded  unrecorded  unrecorded  3,699     n/a  unrecorded  unrecorded
``place-padding-gpl``            GDS           unrecorded  unrecorded  unrecorded  953       0    unrecorded  unrecorded
``route-padding``                GDS           0           0           7.9         886       0    100,371     29,025
``table-channels``               GDS           0           0           9.9         1,989     0    98,725      29,002
``route-padding-clean``          GDS           0           0           7.9         886       0    100,371     29,025
``synth-lanes``                  synthesis     unrecorded  unrecorded  unrecorded  n/a       n/a  146,280     unrecorded
``synth-file81``                 synthesis     unrecorded  unrecorded  unrecorded  n/a       n/a  133,467     unrecorded
``synth-file81-ports2``          synthesis     unrecorded  unrecorded  unrecorded  n/a       n/a  128,814     unrecorded
``eco-hold13``                   GDS           0           0           12.2        886       0    102,920     29,174
``coefficient-order``            GDS           0           0           10.0        1,984     0    98,402      28,902
``coefficient-order-clean``      GDS           0           0           10.0        1,984     0    98,402      28,902
``views-trial``                  views         0           0           10.0        1,984     0    98,402      28,902
``hub-80``                       global route  0           unrecorded  unrecorded  837       n/a  unrecorded  unrecorded
``hub-strips``                   global route  0           unrecorded  unrecorded  456       n/a  unrecorded  unrecorded
``hub-strips-pockets``           global route  0           unrecorded  unrecorded  665       n/a  unrecorded  unrecorded
``hub-strips-corridor80``        global route  0           unrecorded  unrecorded  568       n/a  unrecorded  unrecorded
``hub-strips-corridor50``        global route  0           unrecorded  unrecorded  445       n/a  unrecorded  unrecorded
``corridor-hub-strips``          ECO           0           0           9.8         294       0    100,805     unrecorded
``strips``                       ECO           0           0           9.9         914       2    100,773     unrecorded
``coefficient-order-seed2``      global route  0           unrecorded  unrecorded  1,187     n/a  unrecorded  unrecorded
``corridor-hub-strips-seed2``    global route  0           unrecorded  unrecorded  3,089     n/a  unrecorded  unrecorded
``hub-strips-seed2``             global route  0           unrecorded  unrecorded  2,307     n/a  unrecorded  unrecorded
``strips-seed2``                 global route  0           unrecorded  unrecorded  2,613     n/a  unrecorded  unrecorded
``clock-macro-feed``             GDS           0           0           10.0        2,462     0    98,857      28,966
``release-1.0``                  GDS           0           0           10.0        2,462     0    98,857      28,966
``eco1-cones``                   ECO search    n/a         n/a         n/a         n/a       n/a  81,243      n/a
``eco1-trial``                   ECO           0           0           6.2         n/a       0    99,112      28,986
``functional-eco``               ECO           0           0           6.2         2,282     0    99,075      28,986
``ci-eco1``                       ECO           0           0           6.2         2,282     0    99,075      28,986
``release-1.1``                  ECO           0           0           6.2         2,282     0    99,075      28,986
``eco2-cones``                   ECO           0           0           6.2         n/a       0    99,181      28,994
``eco2-gates``                   ECO           0           0           6.2         n/a       0    unrecorded  28,988
``reset-eco``                    ECO           0           0           6.2         2,302     0    99,081      28,986
``ci-eco2``                      ECO           0           0           6.2         2,302     0    99,081      28,986
``ci-release-1.2``               ECO           0           0           6.2         2,302     0    99,081      28,986
===============================  ============  ==========  ==========  ==========  ========  ===  ==========  ==========

Cells count every placed instance but the macros (taps and port buffers
included). The release 1.1 rows start from the layout of ``clock-macro-feed``.
Their hold is that of the ECO stage's report, which takes the shift mode's
scan inputs in too and reads 6.2 ps on its start as on its result, and the
overflow of ``functional-eco`` is that of its placement routed afresh (``make
route-overflow``), 2,282 tracks against 1,083 for the layout of
``clock-macro-feed`` routed the same way. The release 1.2 rows start from the
layout of ``functional-eco``, and the overflow of ``reset-eco`` is read the
same way. ``eco1-cones`` gives the cells of
the synthesized release 1.1 netlist. The area is the placed cells' and macros' area from the placement
report, except for ``synth-l6``, whose figure is the synthesized area. The
three synthesis trials give synthesized cells at six lanes without the macros.

Records
-------

- ``lane_count.rst``: six lanes synthesized to 152,805 cells, so the lane count
  became three (``synth-l6``, ``place-l3``), and a trial with the plan's
  81-word register file that still leaves six lanes above 128,000 cells
  (``synth-lanes``, ``synth-file81``, ``synth-file81-ports2``).
- ``decode_ahead.rst``: the control-word decode moved a cycle ahead and setup
  repair was added at placement (``place-l3-predecode``, ``place-l3-repair``).
- ``first_route.rst``: the first pass through the clock tree, routing, ECO and
  GDS (``route-l3-first``).
- ``signoff_first.rst``: the routing pass that CI now runs (``route-l3-clean``)
  and the first whole sign-off run on it (``signoff-first``).
- ``ir_macro_grid.rst``: supply straps of their own over the macros took the
  static drop from 4.44% to 1.1% (``ir-macro-grid``).
- ``lane_gates.rst``: clock gates above the lanes, the sequencer, the ingress
  side array and the channel table took idle power from 57% to 8.6% of full
  load (``gate-lanes``, ``gate-two-level``), and a shorter macro clock lead
  brought the skew back under 60 ps (``gate-final``).
- ``signoff_final.rst``: the whole sign-off run on ``gate-final``
  (``signoff-final``).
- ``mutants_edges.rst``: run ``test=edges`` and an APB response check for the
  mutants that survived on the frozen RTL (scratch runs without
  ``test=paced96k``).
- ``hold_margin.rst``: hold repaired to 10 ps in the ECO stage leaves 7.7 ps
  at sign-off for timing of the chip (``hold-margin``, ``signoff-hold``), and
  a margin of 13 ps that cost 24 ps of setup (``eco-hold13``).
- ``signoff_clean.rst``: ``make signoff`` in a fresh clone gives the layout of
  ``hold-margin`` byte for byte (``clean-checkout``), and the whole sign-off
  run on it with ``test=paced32``, the new singular-pivot channels and five
  planted faults (``signoff-clean``).
- ``stage_gates.rst``: the program without its drain (T = 952) and clock
  gates on the lanes' decoded fields and on the multiply-add and align
  stages, 12% less full-load power (``stage-gates``, ``signoff-stages``),
  and ``make signoff`` in a fresh clone of it (``stage-gates-clean``).
- ``mutants_seeds.rst``: new stimulus for the survivors of the default and
  seeded mutant draws on the gated lane stages (scratch runs without
  ``test=paced96k``), the same check as a CI step (``mutants-ci``), and the
  ``--seed 3`` draw, last on the program of T = 968.
- ``coefficient_order.rst``: the sweeps gave slot s the adaptor coefficient
  of slot s + 4. The program now reads them in order and T is 968
  (``coefficient-order``, ``signoff-coefficients``, ``signoff-bench``), and
  ``make signoff`` in a fresh clone of it (``coefficient-order-clean``).
- ``interface_read.rst``: the interface document read against the RTL and
  the model, with four sentences and the model's cycle estimate corrected.
- ``apb_wait.rst``: the bound on an APB memory access's wait at a bank,
  derived from the program's schedule (six ``apb_clk`` cycles at L = 3, where
  the interface had said one pass), a testbench check on every memory access,
  and a ``STATUS`` read with 129 egress beats waiting.
- ``route_congestion.rst``: the global-route overflow traced to short nets
  among the densest lane cells, and a site of padding beside every cell that
  took it from 3,261 to 886 tracks (``route-padding``, ``signoff-padding``,
  ``route-padding-clean``), with the runs that did not help.
- ``handoff_views.rst``: the hand-off views of the layout of
  ``coefficient-order`` with their abstract, models and constraints
  corrected, read back against the final DEF and sign-off's port timing, and
  the power figures with the operand isolation counts (``views-trial``).
- ``function_gaps.rst``: all 32 coefficient blocks loaded with root matrices
  while channels run on blocks 0 and 31 with their adaptor coefficients from
  the table rows, and the exact-zero cancellation given a sum whose wrong
  leading-zero count shows at the probes.
- ``clock_skew.rst``: the skew at SS traced to the SRAM clock buffers hung
  beside their macros on small leaves of the ungated tree. Each SRAM is now
  fed from the net, the middle or its own side, or through two buffers, by
  trial at both corners, and skew fell from 52.9 to 31.4 ps
  (``clock-macro-feed``).
- ``route_overflow.rst``: the global-route overflow traced to a hub of all
  lanes' capture registers above the central banks, bank output registers
  pulled away from their banks and an unlimited corridor under the table
  banks. Limits on the hub and the corridor and strips for the output
  registers cut it in one placement draw and raised it in another, so none
  was kept.
- ``mutant_survivors.rst``: the mutant draws on the project's own
  configuration, each survivor applied by hand, and the bench's new bounds on
  APB register accesses (5 ``apb_clk`` cycles) and on accesses just after a
  reset.
- ``signoff_closure.rst``: the whole sign-off run on the final layout,
  SIGNOFF PASS (``signoff-closure``), the bench's figures recorded again
  (``signoff-bench-final``), the mutant check on the final bench, and the
  release run.
- ``functional_eco.rst``: release 1.1 as a functional ECO on the routed layout
  of release 1.0: the endpoints whose function changed, the cones copied, the
  flop's clock and scan link, the repair and routing of the touched nets, and
  what failed on the way (``eco1-cones``, ``eco1-trial``, ``functional-eco``),
  its sign-off run (``signoff-eco1``), the CI run and the release run of
  release 1.1 (``ci-eco1``, ``release-1.1``).
- ``reset_eco.rst``: release 1.2 as a functional ECO on the routed layout of
  release 1.1: the bank models' pin check and the core resets at random
  phases, the five endpoints, the AND2 behind an old net, the scan bypass
  from kit cells that takes over the core reset tree, what failed on the way
  (``bench-reset-phases``, ``eco2-cones``, ``eco2-gates``, ``eco2-crossings``,
  ``crossings-narrowed``, ``release-1.1-def``, ``release-1.1-rebuild``,
  ``reset-eco``), its sign-off run (``signoff-eco2``) and its CI runs
  (``ci-eco2``, ``ci-release-1.2``).
