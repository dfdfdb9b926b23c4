All coefficient blocks, and the count of an exact zero
======================================================

Two functions had no bench stimulus that a port could show. No lane had read a
coefficient block above 13, so bit 4 of ``ROOT_BLOCK`` never reached a lane's
coefficient row. And the one exact-zero cancellation of the leading-zero rows
(run record *Mutant survivors of the seeded draws*, section *Stimulus for the
weak kills*) reaches the zero path, where the result is forced to zero
whatever the count is. Both now have stimulus in ``test=circuits``, and each
was seen failing on a fault planted by hand in a scratch copy of the RTL that
the vectors of before pass. Only the ``circuits`` and ``specials`` vectors
changed.

All 32 coefficient blocks
-------------------------

The generator has a new circuit family, ``eight_ports(number)``: a diode and
seven linear ports at one node, so that all 64 words of the root matrix are
nonzero. The number scales the capacitors and inductors but not the resistors,
which changes the ratios of the port conductances, so every word of the matrix
and the adaptor coefficients of slots 2, 3, 5, 6 and 7 differ from one number
to the next. Blocks 1 to 13 keep the matrices of the earlier circuits of
``test=circuits``, and blocks 0 and 14 to 31 get the matrices of the family.
The generator checks that the 32 blocks hold 32 different sets of words.

The 1,216 words of the family's blocks are written while passes run on other
blocks of the same banks. Blocks 14 to 21 go in during the first group of
frames, 22 to 29 during the second, 30 during the transistor-pair frames and 0
and 31 during the last frames, before the new channels start. The writes
therefore wait for free bank cycles beside the lanes' coefficient reads, and
every one stays within the bound of six ``apb_clk`` cycles. The model applies
them after the passes, which gives the same result because no lane reads a
block that is being written.

Nine new channels (34 to 42) then run two frames, three passes a frame:

=====  =====================  =====================  =====================
Lane   First pass             Second pass            Third pass
=====  =====================  =====================  =====================
0      channel 34, block 0    channel 37, block 21   channel 40, block 31
1      channel 35, block 31   channel 38, block 0    channel 41, block 21
2      channel 36, block 10   channel 39, block 31   channel 42, block 0
=====  =====================  =====================  =====================

Each eight-port channel takes the adaptor set of its block's number, from word
3 of the table rows that the document *Hasparren-WDF engine interface* gives
(section *Memory windows*). Set 31 lies in rows 248 to 255, next to the
junction segments from 0.72 V up, and set 0 is rewritten for its new circuit.
Block 10 holds the clipper driven from port 1 with its own set 10. The bench
compares every probe bit for bit with the model, and the probes lie within
1e-6 of the float64 reference. The states and warm-start words of channels 34
and 35 are read back at the end.

The fault keeps bit 4 of the block number out of every lane's coefficient row
(``coef_row <= {1'b0, block[3:0], control.coef_row}`` in ``wdf_lane.sv``), so
block 31 reads block 15::

    BENCH FAIL circuits: egress beat 184 is 3e23f67bbe28f2a5 frame 0, expected 3df54b09bdfcc037 frame 0 (scenario circuits, core cycle 310914, 295990.854 ns)

Beat 184 is channel 35 on lane 1, the first sample on block 31. The vectors of
before pass this fault in all 11 runs. With the family's number left out of
its scale, the generator stops with ``circuits: two coefficient blocks hold
the same words``.

The count of an exact zero
--------------------------

In the third cycle of the multiply-add the leading-zero count of the 74-bit
magnitude selects the byte shift, the fine shift and the sticky candidate, and
is subtracted from the exponent. For a zero magnitude the shifted window and
every sticky candidate are zero, and the zero flag, which compares the
magnitude with zero and does not use the count, sends the result to a zero
whose sign the flag also chooses. The exponent is the only way left. The
fourth cycle tests for overflow (exponent 255 or more) before it tests the
zero, so a zero sum gives infinity when its exponent before normalization,
less the count, reaches 255. The correct count of zero is 127.

For a zero sum of nonzero terms the addend cancels the product, so the
exponent before normalization is ``a + b - 100`` in exponent fields. A product
below 2^128 needs ``a + b <= 381``, so that exponent is at most 281, and only
a count of 26 or less can show. A zero product with a zero addend has the
addend's exponent field of 0 and cannot show any count.

Two new rows of port 0 in the ``specials`` part of ``test=circuits`` reach
281. With an offset of 10 V, ``c1 = +/-1.5 x 2^124`` and
``c0 = -/+1.875 x 2^127``, the current of EVI is an exact zero of terms near
2^127. The pivot ``2 c1`` stays below 2^126, so its reciprocal is not zero and
a residual would show as an update. Channels 11 to 13, each a conductance
alone on its node, run two passes so that every lane gets both signs. The
specified result is +0, so every Newton update is zero, the probes read the
warm-start voltages of 10 V and 26 V, and ``NONCONV0`` stays clear. The
generator checks that each row is an exact zero at 281 and that every update
is zero. With ``c0`` one part in 2^20 off it stops on both rows and on the
updates, and with a slope of ``1.5 x 2^123`` (an exponent of 280) on both
rows.

========================================  ================================  ==================
Fault in a scratch copy of the RTL        New vectors, ``test=circuits``    Vectors of before
========================================  ================================  ==================
count of a zero sum forced to 0           fails at beat 76 of specials      every run passes
count of a zero sum forced to 26          fails at beat 76 of specials      not run
count of a zero sum forced to 27          passes                            not run
zero flag stuck at 0                      not run                           fails at beat 6
========================================  ================================  ==================

The count was forced with ``exact_zero ? 7'dN :`` in front of the count tree
in ``wdf_fma.sv``, and the flag with ``exact_zero = 1'b0``. The first fault
stops the run with::

    BENCH FAIL circuits: egress beat 76 is ff800000ff800000 frame 1, expected 4120000041200000 frame 1 (scenario specials, core cycle 410261, 390569.198 ns)

The zero flag stuck at 0 gives a -0 where +0 is specified (beat 6 of
``circuits``), so the flag itself was already shown by the vectors of before.

What stays weak
---------------

A wrong count of 27 to 126 for a zero sum reaches no port under the specified
behaviour. This covers, for example, a count of the zero sum that loses bit 5
or bit 6 (95 or 63), and every fault in the nodes of the count tree that only
the zero magnitude reaches, since those nodes set only bits 0 to 5 of the
count and bit 6 stays set. The reason is the one above: a finite addend
cancels no product of 2^128 or more, so no exact zero has an exponent above
281 before normalization. Such a mutant stays a survivor, and it cannot change
a probe.

Only bit 4 of the lanes' block number was planted. The adaptor-set address of
the lanes and the block decode of the APB side got no fault of their own. The
manifest's cycle estimate for ``circuits`` counts the 1,216 block writes as if
they ran alone (379,435 cycles against 274,583 before). The coverage, mutant
and gate-level checks were not run on the new vectors.

Bench time
----------

The runs were timed one at a time with ``tests/run_bench.sh``, the vectors of
before and the new ones back to back on the same loaded machine. Only
``test=circuits`` simulates more cycles, 14.3% more, and the whole bench 3.8%
more (1,359,985 against 1,411,865 core cycles). On a quiet machine, where all
runs take about 34 s, that is about 1.3 s more.

======================  =============  =============  =========  =========
Run                     Cycles before  Cycles after   s before   s after
======================  =============  =============  =========  =========
``workload``            128,050        128,050        12.08      14.14
``idle``                11,253         11,253         0.91       1.20
``partial16``           89,300         89,300         7.91       7.69
``single``              46,054         46,054         4.63       5.06
``resets``              95,287         95,287         8.48       9.13
``backpressure``        259,331        259,331        26.79      27.58
``frames``              73,816         73,816         7.22       6.43
``paced_throughput``    129,153        129,153        12.45      11.93
``paced32``             84,047         84,047         7.44       7.57
``circuits``            362,945        414,825        31.64      37.57
``edges``               80,749         80,749         7.80       7.34
All runs                1,359,985      1,411,865      127.4      135.7
======================  =============  =============  =========  =========

Runs whose vectors did not change moved by as much as 45% from one timing to
the next (``test=resets`` took 11.5 s and 7.9 s), so the cycle counts are the
better measure. In three more pairs of ``test=circuits`` alone it took 30.3,
32.9 and 35.8 s before and 38.0, 33.2 and 40.0 s after. Sign-off's bench check
(``signoff run signoff/wdf_engine.toml --only design,bench -j 3``) passed
every run on the new sources. It reported the runs at 42, 40 or less, 49 and
48 s before and at 44, 53, 46 and 45 s after, timed in pairs, with one more
run of the new sources at 40 s or less. The pairs of ``test=circuits`` alone,
the first three pairs of sign-off and the extra run had an earlier version of
the new vectors, with 0.1% fewer cycles.
