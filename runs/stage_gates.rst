Clock gates on the lane stages, and T = 952
===========================================

Two open review findings asked for RTL changes after the freeze. Row 23: the
nine empty steps after the egress write at step 947 kept nothing apart, so
every pass spent 8 cycles for nothing. Row 25: an idle lane's decoded-field
registers followed the program, and with them the read multiplexers of its
register file. Counting the flops on each lane gate's output in the
synthesized netlist for row 25 also showed that the multiply-add and align
stage registers, 499 flops a lane, held their values through load enables on
the lane clock, although the specification put every lane pipeline group
behind a gate of its own.

Change
------

The model ends the program at the egress write (T = 952), and its check keeps
lane 7's last write ahead of the first request of the next pass. The lane's
decoded fields sit behind a gate opened in reset and for a lane with a sample,
and each multiply-add and align stage behind a gate opened by the valid bit
that loaded it before. A new assertion checks that a lane without a sample
keeps its read addresses still; a copy without the gate fails it in
``test=single``. The floorplan, the constraints and the flow scripts are as
in ``hold-margin``. The layout run is ``stage-gates`` and the whole sign-off
run on it ``signoff-stages``. Builds in two clones of the same commit gave
the same synthesized netlist and final DEF byte for byte.

Result
------

The flops that run on a lane clock with no gate of their own went from 664
(the 58 decoded-field flops of row 25 and the 499 stage flops among them) to
113 a lane, and the load-enable multiplexers left the netlist. Full-load power
of the standard cells fell by 12%, more than idle power, so the idle ratio
rose but stays within its target. The extra gate branches, which the tree
builder does not balance, widened the register arrivals at SS by 6 ps.

===========================================  =============  ==============
Figure                                       hold-margin    stage-gates
===========================================  =============  ==============
T, cycles                                    960            952
Sample cycles at full load (bench)           326.81         324.09
Frame margin of test=paced32 (cycles)        376            456
Synthesized cells (sign-off)                 82,270         81,333
Standard cells after the ECO stage           101,123        99,314
Flops on a lane clock alone, per lane        664            113
Setup at SS, sign-off (ps)                   59.0           61.2
Hold at FF, sign-off (ps)                    7.7            7.0
Skew at SS / FF (ps)                         44.3 / 29.8    50.4 / 29.4
Full load, standard cells at TT (mW)         13.82          12.17
Idle, 16 of 64 channels / full load          9.2%, 33.5%    10.1%, 33.7%
SLVT share                                   9.27%          7.91%
Global route overflow (tracks)               1,146          3,261
===========================================  =============  ==============

The sign-off figures come from ``signoff-hold`` and ``signoff-stages``
(``signoff.csv``), the rest from the ECO report, ``make targets`` and
``make power-ratios`` on each layout. ``signoff-stages`` ended like
``signoff-clean``, with SIGNOFF OPEN and the bench, gate-level simulation,
coverage and mutants open at ``test=paced96k`` alone::

   PASS  slack        42 of 42 items passed
   PASS  faults       5 of 5 items passed
   OPEN  gatesim      20 of 22 items passed
           fail synth/test=paced96k: fails from seed1, seed2, seed3, ones: BENCH FAIL paced96k: backlog grows to 64 samples at frame 2
   PASS  drc          3 of 3 items passed
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
   SIGNOFF OPEN wdf_engine (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The global route now ends 3,261 tracks over the derated capacity on 2,970
gcell edges, all with free tracks, against 1,146 before, with the tightest
gcell at 110% in the middle of the lane row. Detailed routing and the ECO
stage ended with no router violation, and sign-off's routing and DRC checks
passed. The cause of the rise was not traced. Sign-off's mean
``apb_clk`` arrival at the APB port registers also rose, from 110.3 to
158.4 ps at SS, well inside the 5 ns budgets; that tree was not examined
either. The equivalence proof of the
routed netlist, the scan shift through all 16 chains and the four-state run
after reset passed on this layout.

``make signoff`` in a fresh clone of the commit with these records, and with
the new bench stimulus of ``mutants_seeds.rst``, took 59 minutes (run
``stage-gates-clean``). It gave the synthesized netlist and the final DEF of
``stage-gates`` byte for byte, and the same target, power and timing figures.
Its sign-off run ended with SIGNOFF OPEN, 26 checks passed (the record check
among them, against ``signoff.csv``), faults 5 of 5 and gate-level runs 20 of
22, the two misses being ``test=paced96k``. The project's scripts (targets,
power ratios, equivalence, scan shift, four-state run) all passed.
