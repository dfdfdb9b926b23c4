Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of the repository with an empty
build folder, 8 threads for the flow and 6 for the sign-off command (run
``clean-checkout``). It rebuilt the block from synthesis to GDS and the
hand-off views, ran the whole sign-off command and then the project's own
scripts. We wanted to know that the committed files alone give the layout
that the README reports, since every earlier whole run had used a build folder
carried over from run to run.

Result
------

The flow gave the same synthesized netlist, routed netlist and final DEF as
``hold-margin``, byte for byte (the GDS differs only in its time stamp). The
sign-off command's figures all lay within 2% of ``signoff.csv``, so its record
check passed, and the project's scripts passed as before.

====================  ============  ==========
Step                  Result        Time (s)
====================  ============  ==========
Flow to GDS           passed        311
Hand-off views        passed        14
Sign-off command      SIGNOFF OPEN  1,694
``make targets``      passed        157
``make power-ratios``  passed       355
``make equivalence``  passed        30
``make scan-shift``   passed        5
``make fourstate``    passed        0
====================  ============  ==========

The whole ``make signoff`` took 43 minutes. It ends with a failure, because
the sign-off command's step passes only on SIGNOFF PASS.

Bench and faults
----------------

On the same build the sign-off command then ran once more, whole and with
``--record``, after three changes to the bench and the configuration (run
``signoff-clean``, figures in ``signoff.csv``).

- ``test=paced32`` paces 32 channels at 96 kHz, the tight case that three
  lanes carry. It passes with no backlog and 376 cycles to spare in the worst
  frame (``bench_frame_margin_cycles``).
- No run told a singular pivot's replacement of 2^-19 from 2^-20, because
  every replaced pivot came with an exactly zero residual row. Channels 14
  and 15 of ``test=circuits`` are series diode pairs whose middle node is
  biased through 100 Mohm, so the bias current is left in that row and the
  update over the replaced pivot reaches the probes.
- The configuration plants three faults in a copy of the RTL
  (``tests/faults``). The faults check was N/A before and now needs a bench
  run to fail on each.

Adding channel 14 alone moved channels 33, 47 and 63 of ``test=circuits`` to
other lanes. In a scratch run of the mutant check, an inverted bank compare in
lane 1's state capture then survived, which ``test=circuits`` had caught
through channel 47. Channels 15 and 16 now complete that pass, the later
channels keep their lanes, and the mutant is caught again.

::

   OPEN  bench        14 of 15 items passed
   OPEN  gatesim      20 of 22 items passed
           fail synth/test=paced96k: fails from seed1, seed2, seed3, ones: BENCH FAIL paced96k: backlog grows to 64 samples at frame 2
   PASS  faults       3 of 3 items passed
           pass lane_lockstep: caught by bench:run/test=workload: Assertion failed in wdf_engine_tb.dut.u_coef_banks.bank_slot[0]
           pass ready_in_reset: caught by bench:run/test=resets,seed=1: BENCH FAIL resets: in_ready 1, out_valid 0 just after core_rst_n fell
           pass pivot_floor: caught by bench:run/test=circuits: BENCH FAIL circuits: egress beat 12 is 3b55777fbb55777f frame 0, expected 3f818594bf818593
   SIGNOFF OPEN wdf_engine (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Every run but ``test=paced96k`` passes on the RTL and on both netlists from
all four starts. The eleven runs took 18.5 s together. Setup (+59.0 ps at SS),
hold (+7.7 ps at FF), IR drop (0.93% VDD, 1.11% VSS), DRC on 89 of 442
windows and LVS are as in ``signoff-hold``.

With ``test=paced96k`` left out of a scratch copy of the configuration, the
coverage check read 100% of lines (2,047) and branches (1,309), and the mutant
check caught 30 of 30 and 19 of 20 (seed 1) and 29 of 30 and 19 of 20
(seed 2). The survivors are the three of ``mutants_edges.rst``. These scratch
runs are not a verdict.

What stays open
---------------

The 96 kHz run of 64 channels fails at three lanes as before, and with it the
bench, gate-level, coverage and mutant checks. No run yet gives a negative
replaced pivot or a pivot between 2^-60 and 2^-23, so the sign and the
threshold of the replacement are not checked.
