Mutant survivors of the seeded draws
====================================

Sign-off's mutant check does not judge this design, because with no mutant on
every bench run must pass and ``test=paced96k`` fails at three lanes. We ran
the coverage and mutant checks on a scratch copy of the configuration with
that run left out, on the RTL with the gated lane stages (run
``stage-gates``), for the default draw and for ``--seed 1`` and ``--seed 2``.
The draws that earlier records give as seed 1 and seed 2 were not repeated
with the same options, so they are not compared here.

On the bench as it stood, the check caught 30 of 30 and 18 of 20 (default
draw), 26 of 30 and 16 of 20 (``--seed 1``) and 28 of 30 and 19 of 20
(``--seed 2``). After the first round of new stimulus the default draw, which
redraws the mutants it sets aside, caught 29 of 30, with a new survivor in the
egress frame bits, which a second round answered. Each survivor was applied by hand in a scratch copy of the
RTL, and the bench got new stimulus where a port could show it. Each new
stimulus made its mutant fail a bench run, and every run but
``test=paced96k`` still passes on the RTL.

=====================================================  ===================================================
Survivor                                               Stimulus that now catches it
=====================================================  ===================================================
Ingress last-bit group of channels 8 to 15             lone samples on a channel of every group of eight
                                                       (``test=single``)
Lane 0 saturated segment difference, bit 19            table base above zero, voltages far past both
                                                       table ends on every lane (``test=edges``)
Lane 1 align offset sign                               the same part of ``test=edges``
Egress frame bits, pointer bit 2 inverted in group     frame bits in every group of the first 128 beats,
7 and stuck at 0 in one entry of group 2               and on entries 4 to 7 while the queue stays
                                                       backed up (``test=backpressure``)
Lane 0 leading-zero count of the multiply-add          a residual that cancels 34 bits (special operands
                                                       of ``test=circuits``)
Lane 2 warm-start capture enable                       host read of a warm-start row in mid-pass
                                                       (``test=edges``)
APB decode error kept from the access before           a successful access before each decode error
                                                       (``test=frames``)
Lane 1 probe 0 tap on every state write                probe 0 on a capacitor in one channel per lane
                                                       (``test=circuits``)
=====================================================  ===================================================

On the final bench the check caught 30 of 30 and 18 of 20 (default draw),
30 of 30 and 19 of 20 (``--seed 1``) and 29 of 30 and 19 of 20
(``--seed 2``), and the coverage check read 100% of 2,041 lines and 1,297
branches. Five survivors remain, and for each we found no specified stimulus
that shows it at a port. This rests on reading the RTL and on the runs above,
not on a proof.

- Lane 1's ``first_out`` set in reset: every lane is in reset in the same
  cycles, so the bit reaches lane 2 only while lane 2 is itself in reset.
- A state bank's output register also loaded on a write: both readers take
  the register on the edge after the read that loaded it, so a write, which
  reaches the macro a cycle later at the earliest, never changes what they
  read.
- The APB request toggle set in its own reset: both halves realign through
  their synchronizers within a reset of the minimum length, and the only trace
  is a slightly longer first access, for which the interface gives no bound.
- An inverted clock on one register-file word gate of lane 2: word 25 is
  never read in the step in which it is written.
- The flight count loaded a cycle early: the last lane loses the edge of an
  empty step (steps 948 to 951 issue nothing), and ``STATUS.BUSY`` falls a
  cycle early, which no specified APB read can time.

The bench's runs took 23.6 s in sign-off's bench check with the new stimulus.

Stimulus for the weak kills
---------------------------

Two of the kills above rested on one operand pattern each, the egress
frame-bit stimulus reached every comparator only for groups 0 to 3 with
pointer bit 2 at 0, and no run had a pivot of -0. The bench got stimulus for
each, and each was seen to fail on a scratch copy of the RTL with a fault
planted by hand, while the committed vectors of before passed on the same copy
where the table says so.

=================================  ==========================================  ====================================
Stimulus                           Fault planted                               Result
=================================  ==========================================  ====================================
Special operands, channels 20      a -0 pivot replaced by +2^-20               ``test=circuits`` fails at beat 71;
to 22: ports 2 and 3 paired, each                                              the old vectors pass
alone on its node, so that the
last pivot underflows to -0 or
+0, both signs on every lane       a -0 pivot not taken as singular            fails at beat 71
Special operands: rows of port 0   the count loses bit 3 for counts 72 and 73  fails at beat 64; the old vectors
whose current cancels 1, 8, 16,                                                pass
23, 24, 40 or 47 bits, cancels
to zero, or stands 5, 13 or 21     the count loses bit 1 for counts 66 and 67  fails at beat 61; the old vectors
bits above the product                                                         pass
``test=edges``: a host read of a   lane 2's warm-start capture enable stuck    fails at beat 32, with seeds 1 to 4
warm-start row in the down-sweep,  at 1
after the lanes' writes
``test=backpressure``: frame bits  group 13, entry 5, pointer bit 2 stuck      fails at beat 237; the old vectors
on entries one pointer bit apart   at 0                                        pass
in every group, in a first lap
and in a second with the queue     group 10, entry 6, pointer bit 0 inverted   fails at beat 86; the old vectors
backed up                                                                      pass
=================================  ==========================================  ====================================

The leading-zero rows move the table grid so that each starts at 0 V and the
offset keeps its 24 bits, with a slope near 2^60 that makes the current the
largest term of the probe. The count now reaches every byte of its window on
every lane, where it stopped at 61 before. The generator checks that the model
chooses exactly -0 and +0 as the last pivots and that each row cancels the
bits it names. The new ``test=backpressure`` uses four channels instead of
16.

What stays weak: a replay of single-bit comparator faults of the egress frame
bits over a traced run still misses 232 of 1,351 (913 before), most of them a
pointer bit stuck at 1 on an entry that has that bit set, which shows only if
a third lap overwrites the lower neighbour before the older entry is read
(answered below, in *A third lap of the egress queue*). The exact-zero cancellation reaches the zero path but cannot show a wrong count,
because the result is forced to zero. The replay and a copy of the multiply-add
window used to aim the rows were scratch scripts and are not in the
repository.

With the new stimulus the bench's runs take 30.5 s together, against 28.0 s
before when timed back to back on the same loaded machine, and simulate
1,031,173 core cycles against 975,680.
The coverage and mutant checks on the scratch copy without ``test=paced96k``
read 100% of 2,041 lines and 1,297 branches, and caught 30 of 30 and 18 of 20
(default draw), 30 of 30 and 19 of 20 (``--seed 1``) and 29 of 30 and 19 of
20 (``--seed 2``), with the same five survivors as above. Those runs are not a
verdict.

Mutants in CI
-------------

The scratch copy is now a make target. ``make mutants`` copies the tracked
sources into the build folder, takes ``+test=paced96k`` out of the bench's
runs (it stops if that run is missing), empties the pending list and runs the
sign-off command's coverage and mutant checks there, with the default draw.
CI runs it beside the routed checks. The target fails on any failing check,
so a failing bench run, coverage under 90% or too few catches stops a
landing. It is still not the verdict of the project's configuration, which
leaves both checks unjudged while ``test=paced96k`` fails.

The first run (``mutants-ci``, on the bench of this record) gave the figures
of the scratch runs above::

    PASS  coverage     3 of 3 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 366 s
            note: survivor 100 (control): rtl/wdf_lane.sv:76: bit 0 of a constant inverted in 'if (reset) begin', in the logic of g_lane[1].u_lane.first_out
            note: survivor 107 (control): rtl/wdf_bank_group.sv:127: u_state_banks.bank_slot[1].macro_write stuck at 0 in '!macro_write', in the logic of u_state_banks.bank_slot[1].read_issued

That was with 8 threads. With the 4 threads that CI gives it, and other runs
on the machine, the target took 8 minutes 39 seconds, which fits beside the
routed checks (19 minutes in the last CI run). Given a run name that the
bench does not have, the target stops before the sign-off command runs.

A third lap of the egress queue
-------------------------------

We wrote the frame-bit replay again, as a monitor bound into the egress queue
that logs every write, output-register load and compared beat, and a script
that rebuilds the frame bits from that log under each fault. It counts 1,365
single-bit faults in the compares of the frame-bit side array: pointer bits
stuck at 0, stuck at 1 or inverted in the 16 group gates, the 128 entry
selects and the read select. The earlier count of 1,351 took the read select's
faults once for each bit instead of once for each kind. That replay also
applied a write before a load on the same edge, while the RTL loads the old
entry. With the order of the RTL, the vectors of before miss 233 (232 in the
earlier count). Entry 4 with bit 2 stuck at 1 is the fault that the order
decides. Planted by hand, it passes the old vectors, as the corrected replay
says. Before we used the replay, we checked it against 25 faults planted in a
scratch copy of the RTL, and every one agreed.

The misses were pointer bits stuck at 1 on an entry that has the bit set
(184), entries of the second lap that were never written twice (48) and one
inversion. In the second lap every write found 123 to 125 beats queued, but
overwriting the lower neighbour before the older entry is read needs 127
queued for pointer bit 0, 126 for bit 1 and 124 for bit 2. ``test=backpressure``
now runs six channels and three laps. ``out_ready`` is computed from the
passes' sizes, so that after the fill each pass finds exactly the room for its
own beats and its last beat fills the queue. The third lap is written with 125
to 127 beats queued. In the first lap, groups with an even number of ones
mark entries 0, 3, 5 and 6. The second lap marks entries 0, 1, 2 and 4 of
every group, and the third lap every entry but 0. A search over patterns that
repeat every 8 or 16 entries found this pair of laps to be the only one that
shows every such fault in one overwrite.

==========================================  ================  ===============
Replay of frame-bit faults                  Vectors before    New vectors
==========================================  ================  ===============
``test=backpressure`` alone                 233 of 1,365      0 of 1,365
All runs but ``test=paced96k``              205 of 1,365      0 of 1,365
==========================================  ================  ===============

Three entry selects with a pointer bit stuck at 1, planted one at a time,
fail ``test=backpressure`` with the new vectors, and every run passes them
with the vectors of before.

=============================  ==============================
Entry select stuck at 1        New vectors
=============================  ==============================
group 1, entry 5, bit 0        fails at beat 141
group 6, entry 3, bit 1        fails at beat 179
group 12, entry 7, bit 2       fails at beat 231
=============================  ==============================

The two faults planted for the previous round still fail, at beats 86 and 365.
The run now sends 389 beats instead of 259 and takes about 254,000 cycles
instead of 142,000. Sign-off's bench check timed all runs together at 28.2 and
28.9 s, against 28.0 and 29.5 s before, because the runs go side by side and
``test=circuits`` remains the longest.

Two faults in the documents came out of this work. The interface document
gave the egress field of ``STATUS`` as 0 to 128, but the beat offered at the
port has left the 128 entries, so the field reads up to 129. The document now
says so, and no run reads the field at 129. The reference model also let a
pass take samples after one with the last bit, where the scheduler ends the
pass. The egress data are the same either way, but the pass sizes and times
are not, and the new ``out_ready`` pattern depends on them. The model and the
interface document now end a pass with the last sample of a frame. The
regenerated vectors differ only in ``test=backpressure``, and the model's
estimate of the full-load run moved from 317.3 to 324.0 cycles a sample,
next to the 324.1 that the bench measures on the RTL. The replay and its
monitor are scratch scripts and are not in the repository.

The seed-3 draw
---------------

We drew the mutants once more with ``--seed 3`` on the scratch copy without
``test=paced96k``. On the bench with the third lap the check caught 27 of 30
and 17 of 20, above its bars, with six survivors. Each was applied by hand to
a scratch copy of the RTL. Three got stimulus that a port shows, and three
change no port under the specified behaviour.

=====================================================  ===================================================
Survivor                                               Stimulus that now catches it, or why none can
=====================================================  ===================================================
Lane 0 pairing of ports 0 and 1 lost                   a saturated transistor on ports 0/1 with
                                                       ``PAIR01``, once on every lane (``test=circuits``,
                                                       fails at beat 144); the only 0/1 pair before was
                                                       a NaN case on lane 1
Lane 1 register-file word 1 written with word 0's      a clipper whose source sits on linear root port 1
writes                                                 (``test=circuits``, fails at beat 148); no run had
                                                       a linear port 1
Coefficient-bank host access not waiting for a         rewrites of three unused coefficient words with
lane-free cycle                                        new values during the chosen-pivot passes, read
                                                       back after each (``test=edges``); the old
                                                       stimulus rewrote a word with its own value
Lane 1 infinite pivot taken as NaN                     none: the seed of an infinite pivot is zero and
                                                       the first refinement gives the same canonical NaN
                                                       as a NaN pivot
Lane 0 decode enable without its first-step term       none: lane 0 always has a sample, and in the first
                                                       pass after reset the skipped word is the empty
                                                       step 0, whose decode the reset already holds
Lane 0 table request kept through reset                none: from the second reset edge the request is
                                                       loaded with 0 anyway, and in the first the macro
                                                       enable is held off by reset
=====================================================  ===================================================

The clipper driven from port 1 first had its capacitor on port 4, and there
it showed the coefficient fault of ``coefficient_order.rst``. On the new
program the same draw caught 28 of 30 and 18 of 20. One new survivor came
with the new schedule: lane 2's table capture enable stuck at 1. Lane 2 reads
last, so only a host read can replace its row, and the new program holds
slot 0's coefficient from step 656 to its use at step 797. A host read of a
table row in that window, on a series-fed diode channel on every lane,
catches it (``test=circuits``, beat 164), while the vectors of before pass it.
Coverage read 100% of lines and branches on the same copy.

Seed 4
------

The draw with ``--seed 4`` on the scratch copy without ``test=paced96k``
caught 29 of 30 and 20 of 20. The survivor was lane 1's capture register for
state bank 0, half 0, with its gate enable stuck at 0::

    survivor 29 (all): rtl/wdf_lane.sv:864: g_lane[1].u_lane.bank_capture[0].state_half[0].u_gate.enable stuck at 0

That half holds the states of slots 0, 8, 16 and 24, all on root port 0. The
lower halves of the four banks serve root ports 0 to 3, which are the ports
that can be nonlinear, and the bench kept its capacitors and inductors on
ports 4 to 7 nearly everywhere. Lane 1 got a reactive element on a linear
port 0 to 3 in only one sample, channel 24 of the series-fed pass (capacitor
on slot 8), in a single frame whose state starts at zero, which the register
also holds, and no run read that channel's states back. On lanes 0 and 2 the
lower halves were shown only by host reads of the states of the full-subtree
channels 3 and 63, on slots of junction ports that the root does not use.

We replayed the fault on the model for each of the 24 such registers (three
lanes, four banks, two halves): the half keeps its reset value of zero, the
lane is the sample's position in its pass, and a register counts as shown
when any bench scenario's egress beats or APB read data differ. The vectors
of before missed 4 of 24, the lower halves of all four banks on lane 1, and
showed no lower half in an egress beat on any lane.

``test=circuits`` now ends with six channels of two new circuits, each a
junction beside reactive subtrees at one node. One has its diode on port 3,
an RC source on port 0 with the capacitor on slot 8, a capacitor on slot 1
and a series inductor on slot 2. The other has its diode on port 0, a series
coupling capacitor on slot 9, an inductor on slot 2 and a capacitor on slot 3.
Their states are settled at constant excitations before the run, so even the
first frame reads nonzero states. Three frames of the six channels make two
passes each, so both circuits run on every lane, and every state is read
back at the end. Probes give the voltages across slots 8, 2 and 3. Only the
circuits vectors changed, 18 new samples and 478 new APB lines.

===========================================  ==================  ==================
                                             Vectors of before   New vectors
===========================================  ==================  ==================
Model replay, registers never shown          4 of 24             0 of 24
Model replay, lower halves shown in beats    0 of 12             12 of 12
Fault planted in lane 1 only, by hand        passes              fails at beat 166
``--seed 4`` draw, all and control           29 of 30, 20 of 20  30 of 30, 20 of 20
===========================================  ==================  ==================

The planted fault gates the enable with a parameter that only lane 1's
instance sets, in a scratch copy of the RTL, and ``test=circuits`` then
stops with::

    BENCH FAIL circuits: egress beat 166 is 3e46f7783e150cee frame 0, expected 3e30e1bc3e4470ee frame 0

The new channels are within 8e-7 of the float64 reference. With the new
stimulus the draw caught survivor 29 in ``test=circuits``, and the coverage
check read 100% of 2,051 lines and 1,307 branches. Sign-off's bench check
passed every run but ``test=paced96k`` in 31.3 s of run walltime, against
30.8 s for the sources of before timed back to back on the same machine (a
first timing, on a loaded machine, gave 38.6 s).

The default draw on the same copy caught 30 of 30 and 18 of 20, with the two
control survivors listed above (lane 1's ``first_out`` set in reset and a
state bank's output register also loaded on a write).

The replay is a scratch script and is not in the repository. It models only
this fault, stuck at 0 over both the read capture and the down-sweep merge,
and not an enable stuck at 1 or one term of it alone. We did not plant the
fault on another lane or bank in the RTL, so the other 23 rest on the replay.
