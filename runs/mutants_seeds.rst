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
