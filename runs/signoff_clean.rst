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

=====================  ============  ========
Step                   Result        Time (s)
=====================  ============  ========
Flow to GDS            passed        311
Hand-off views         passed        14
Sign-off command       SIGNOFF OPEN  1,694
``make targets``       passed        157
``make power-ratios``  passed        355
``make equivalence``   passed        30
``make scan-shift``    passed        5
``make fourstate``     passed        0
=====================  ============  ========

The whole ``make signoff`` took 43 minutes. It ends with a failure, because
the sign-off command's step passes only on SIGNOFF PASS.

Bench and faults
----------------

On the same build the sign-off command then ran once more, whole and with
``--record``, after four changes to the bench and the configuration (run
``signoff-clean``, figures in ``signoff.csv``).

- ``test=paced32`` paces 32 channels at 96 kHz, the tight case that three
  lanes carry. It passes with no backlog and 376 cycles to spare in the worst
  frame (``bench_frame_margin_cycles``).
- No run told a singular pivot's replacement of 2^-19 from 2^-20, because
  every replaced pivot came with an exactly zero residual row. Channels 14
  and 15 of ``test=circuits`` are series diode pairs whose middle node is
  biased through 100 Mohm, so the bias current is left in that row and the
  update over the replaced pivot reaches the probes.
- Nor did any run check the sign or the threshold of the replacement, since
  every replaced pivot was +0 and no kept one lay below about 2^-23.
  Channels 11 to 13 of the special operands put port 0 alone on its node
  over table bands whose first pivots are -2^-69 (replaced by -2^-20),
  2^-61 (replaced, flag set) and 2^-60 (kept), each in every lane.
- The configuration plants five faults in a copy of the RTL
  (``tests/faults``): lanes 1 and 2 in lockstep on a bank, ``in_ready``
  cleared only on a clock edge in reset, and a pivot replacement with the
  wrong value, without its sign, or with its flag threshold one step off.
  The faults check was N/A before and now needs a bench run to fail on
  each.

Adding channel 14 alone moved channels 33, 47 and 63 of ``test=circuits`` to
other lanes. In a scratch run of the mutant check, an inverted bank compare in
lane 1's state capture then survived, which ``test=circuits`` had caught
through channel 47. Channels 15 and 16 now complete that pass, the later
channels keep their lanes, and the mutant is caught again.

::

   OPEN  bench        14 of 15 items passed
   OPEN  gatesim      20 of 22 items passed
           fail synth/test=paced96k: fails from seed1, seed2, seed3, ones: BENCH FAIL paced96k: backlog grows to 64 samples at frame 2
   PASS  faults       5 of 5 items passed
           pass lane_lockstep: caught by bench:run/test=workload: Assertion failed in wdf_engine_tb.dut.u_coef_banks.bank_slot[0]
           pass ready_in_reset: caught by bench:run/test=resets,seed=1: BENCH FAIL resets: in_ready 1, out_valid 0 just after core_rst_n fell
           pass pivot_floor: caught by bench:run/test=circuits: BENCH FAIL circuits: egress beat 12 is 3b55777fbb55777f frame 0, expected 3f818594bf818593
           pass pivot_threshold: caught by bench:run/test=circuits: BENCH FAIL circuits: specials script entry 756: APB read of 0020 gave 00000800, expected 00001800
           pass pivot_sign: caught by bench:run/test=circuits: BENCH FAIL circuits: egress beat 25 is 3f07ae143f07ae14 frame 1, expected 3fc200003fc20000
   SIGNOFF OPEN wdf_engine (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Every run but ``test=paced96k`` passes on the RTL and on both netlists from
all four starts. The eleven runs took 21.8 s together. Setup (+59.0 ps at SS),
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
bench, gate-level, coverage and mutant checks. The threshold stands twice in
the RTL, once for the flag and once in the seed unit for the replacement,
and a threshold moved in the flag alone shows only in the flag registers.
The tiny pivots come from tables that no physical device has, each is met
only in the first sample after a start voltage is written, and no run has a
pivot of -0.
