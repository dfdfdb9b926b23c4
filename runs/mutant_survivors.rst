Mutant survivors and APB access times
=====================================

The whole bench passes, so sign-off's coverage and mutant checks now judge the
project's own configuration (``signoff/wdf_engine.toml``). We ran the default
draw and the draws with ``--seed 1``, ``2`` and ``3``, took each survivor named
in the earlier records and each one that these draws left, and applied it by
hand to a scratch copy of the RTL. A survivor of one lane or bank was planted
with a parameter that only that instance sets. The bench also got two timed
bounds that the interface document did not state: every APB register access,
and every access in the first cycles after a reset.

Draws
-----

All draws ran with 3 or 4 threads on a loaded machine. The first default draw
ran on the bench of before, the seeded draws on the bench with the new bounds,
and the last default draw on the final bench, whose register bound is exact.

========================  ===========  ===========  =========================================
Draw                      All          Control      Survivors
========================  ===========  ===========  =========================================
default, bench of before  30 of 30     18 of 20     100 and 107
``--seed 1``              30 of 30     20 of 20     none (94, the APB request toggle, caught)
``--seed 2``              29 of 30     19 of 20     9 and 102
``--seed 3``              28 of 30     19 of 20     17, 29 and 98
default, final bench      30 of 30     18 of 20     100 and 107
========================  ===========  ===========  =========================================

Coverage read 100% of 2,051 lines and 1,307 branches in every draw.

Survivors
---------

=================================================  ==========================================================
Survivor                                           Outcome
=================================================  ==========================================================
APB request toggle set in its own reset            caught by ``test=resets`` (seed 1): the access after both
(seed 1, mutant 94)                                resets takes 9 cycles against a bound of 8
Lane 1 ``first_out`` set in reset (default, 100)   survives, equivalence run without an answer
State bank output register also loaded on a        survives, no equivalence run
write (default, 107)
Inverted clock on lane 2's register-file word 25   survives; the program never reads a word in the step that
(seed 2, 9)                                        writes it
Flight count loaded a cycle early (seed 2, 102)    survives; it moves ``STATUS.BUSY`` by one core cycle,
                                                   which no sound check can place
Lane 1 infinite pivot taken as NaN (seed 3, 17)    survives; an infinite pivot gives exactly the ports of a
                                                   NaN pivot
Lane 0 decode enable without its first-step term   survives, no equivalence run
(seed 3, 29)
Lane 0 table request kept through reset            survives, equivalence run without an answer
(seed 3, 98)
=================================================  ==========================================================

Every survivor that the table gives as surviving passed all eleven bench runs
with the new bounds, in the draws and, except 100, planted by hand as well
(before the register bound was made exact). The table request was planted
by hand in a wrong form (below), and only the draw ran the right one.

APB request toggle. In a reset of both halves the mutant sets the request
toggle while the core half clears its acknowledge. After the release the
core half may see a request that nobody made and replays the held one, which
was the write that the reset interrupted, and the host's first access waits
for that replay. The committed bench already catches the by-hand copy in
``test=resets``, because the replayed write reaches ``TOL``::

    BENCH FAIL resets: both reset in cycle 1 of a write: TOL reads c91cd926 after a first
    write of e2c8b111 that ended with pslverr 1

In the seed-1 draw sign-off's own run of the mutant stopped at the new bound
after a reset::

    BENCH FAIL resets: APB write of 0010, started 0.0 ns after the APB reset ended, took 9
    apb_clk cycles, more than the bound of 8

With the ``TOL`` check switched off in a scratch copy of the bench, the
register bound catches it as well, on an ``ID`` read that starts four cycles
after a release and takes 6 cycles.

Lane 1 ``first_out`` (100). The mutant sets lane 1's first bit in reset, so
on the first edge after the reset lane 2 takes a first bit with no sample
(``sample_valid`` is 0) and passes it to its own ``first_out``, which nothing
reads at three lanes. Lane 2's sample registers load whatever the hand-off
registers hold, and the next pass overwrites them before any use. The mutant
passes every bench run. We tried a proof with the equivalence tool: the RTL as
reference against the synthesized netlist of the mutated copy, both resets
held for eight ticks, and every power-up of the mutant to act as one of the
RTL. On the whole engine it ended without an answer after 751 s, having
found no relation between the registers of the two designs within its
budget. Its logs are kept in the scratch folder, outside the repository.

State bank output register (107). A write reaches the macro a cycle after the
read that loaded the register at the earliest, so the extra load lands on the
edge on which the lane's capture register or the APB row register takes the
row. Neither reader takes the register later. The mutant passes every bench
run. It needs a proof over the lanes and the bank group together, and we did
not run one.

Register-file word 25 of lane 2 (9). The inverted clock writes the word on the
falling edge of the step whose result it takes, half a cycle early, so only a
read of the word in that same step could see it. A scan of the model's schedule
(every op's register reads at its step, every write at step t + 4) finds no
register word, of all 121, read in a step that writes it. Word 25 is written
at steps 18 and 24 and read at 20, 26, 39, 899 and 904. Every lane runs the
same program, so no data reaches it. The mutant passes every bench run. A
proof would have to follow the program ROM through the whole pass, and we did
not try one.

Flight count (102). The count is loaded at hand-off step 0 instead of 1, so
``busy`` and the lane clock enable fall a cycle early. Lane L - 1 loses the
edge of step T - 1, which issues nothing, and ``STATUS.BUSY`` reads 0 in the
last cycle in which it should read 1. A register read samples ``STATUS`` in a
core cycle that the bench knows only to within two cycles, because the request
toggle's crossing may take up to a core period and its synchronizer an extra
edge. A check that stays sound for every such cycle therefore cannot tell the
mutant from the RTL. The mutant passes every bench run, and it is not
equivalent, since a read can land in that one cycle. A check would need a
witness that changes in the same cycle, such as the egress field of ``STATUS``
with ``out_ready`` timed to that cycle, in a run whose passes sweep their phase
against ``apb_clk``. We did not write it.

Lane 1 infinite pivot (seed 3, 17). The mutant ignores one mantissa bit in the
NaN test of the reciprocal seed, so an infinite pivot is taken as a NaN. Only
NR1 to NR4 take the pivot and its seed. An infinite pivot has a zero seed, so
NR1 computes ``inf x 0``, which gives the same canonical NaN as the mutant's
NaN operands, and NR2 to NR4 then see a NaN in both. The mutant passes every
bench run, but so would any fault on this path: a probe in a scratch copy of
the bench counted no NR1 or NR3 with an infinite pivot on any lane in
``test=circuits`` and ``test=edges``. A proof needs the data path from NR1
through the register file to NR4, which the program ROM drives, and we did
not try one.

The ``specials`` part of ``test=circuits`` now ends with channels 23 to 25,
each a conductance on port 3 alone on its node, in one pass. Port 3's slope of
``1.5 x 2^127`` gives a Jacobian that overflows, so the last pivot of every
iteration is +inf and its seed +0. The generator checks that all twelve last
pivots are +inf, and with a start voltage in the band of slope 2^-126 it stops
on pivots of ``0x1000000``. A probe in a scratch copy of the RTL saw an
infinite pivot in four NR1, NR2, NR3 and NR4 each, on every lane. The model
gives a NaN reciprocal and suppressed updates, so ``NONCONV0`` reads
``0x03800000`` and the warm-start rows keep 0.3 V (``0x3E99999A``). The bench
compares these reads and the probes bit by bit.

The mutant still passes, and it is equivalent at the ports. It only differs
for an exponent field of 255 with a zero fraction, where it hands NR1 the
canonical NaN as pivot and seed instead of +/-inf and +/-0. By the
specification an FMA with a NaN operand and ``inf x 0`` both give
``0x7FC00000``, so NR1 writes the same ``E``, and NR2 to NR4 then have a NaN
operand in both designs. The pivot and the seed feed nothing else, since the
search keeps the unreplaced value and the tiny-pivot flag is taken from it.
``Y[k]``, the multipliers, ``dv``, the suppressed update and the flag are
therefore the same, and no test at the ports can tell the two apart. The same
probe in the planted mutant showed lane 1 handing NR1 to NR4 ``0x7FC00000`` as
pivot and seed, where lanes 0 and 2 had ``0x7F800000`` and +0, and the run
passed.

==========================  ==============================  ==============================
``test=circuits``           Vectors of before               New vectors
==========================  ==============================  ==============================
design                      passes, 414,825 core cycles     passes, 422,913 core cycles
mutant 17 planted by hand   passes                          passes
==========================  ==============================  ==============================

The mutant was planted in lane 1 only, with a parameter that ``g_lane[1]``
sets. The pass adds 8,088 core cycles (1.9%). On a loaded machine, with three
threads, the run took 46.4 s before and 47.0 s and 38.7 s after, so the
difference is lost in the load. Only ``test=circuits`` reads the changed
vectors, and the other runs were not repeated.

Lane 0 decode enable (seed 3, 29). Lane 0 has a sample in every pass, so the
first-step term matters only in the first pass after a reset, where
``active`` is still 0 at step 0. Step 0 is the zero word, whose decode the
reset has already loaded, and it issues nothing. From step 1 on ``active`` is
set. The mutant passes every bench run. We ran no equivalence on it, since
the tool found no answer for the simpler survivor 100.

Lane 0 table request (seed 3, 98). The mutant drops the reset of the request
register, which then loads ``table_next`` in reset too. The lane's first edge
in reset clears ``active`` and the chain register, so from the second edge
``table_next`` is 0, and the macro enable is held off by the reset until then.
A reset of the specified length gives the lanes at least 100 edges, so both
designs leave it in the same state. The mutant passes every bench run.
The same proof ended without an answer twice, after 684 s and, with the
reference's unknowns allowed any value as in the project's own equivalence
job, after 949 s, although both designs are in the same state once the reset
has given the lanes two edges. The proof script, written after
``tools/equivalence.sh``, stays in the scratch folder, since it proved
nothing.

A first copy of this mutant was planted wrong, as a request that holds its
value through the reset. The equivalence tool found the difference in 7
minutes, at the chip enable of table bank 3: the held request makes an idle
read of the table bank in the first cycle after the reset. That read reaches
no port, and no bench run saw it.

Access bounds
-------------

The interface document now states both bounds in section *APB*, subsection
*Access time*.

A register access, or one that ends with a decode error, takes exactly five
``apb_clk`` cycles from the cycle in which its setup phase starts to the edge
that ends it. The edge that ends the setup phase flips the request toggle, the
core half sees it on its second ``core_clk`` edge, starts on the third,
decodes on the fourth, performs the access on the fifth and flips the
acknowledge toggle on the sixth (the fifth after a decode error). With a
crossing wire of up to one core period each way and an extra edge in the core
half's synchronizer, the acknowledge reaches the APB half 3.8 to 8.6 ns after
the setup edge, clear of both ``apb_clk`` edges around it. The acknowledge
synchronizer takes the toggle on the second edge and passes it on the third,
``apb_pready`` rises after the fourth, and the fifth ends the transfer.

An access that starts within four cycles after a reset port rises:

- after ``core_rst_n``, the APB half may still see the core in reset at the
  setup edge. It then ends with ``apb_pslverr`` on the third edge, or issues
  one edge late, so one cycle more (6 for a register, 7 for memory).
- after ``apb_rst_n``, alone or with the core reset, the half leaves reset on
  the second or third edge and issues on the next, so an access that starts in
  the first cycle issues on its third or fourth edge: three cycles more (8 and
  9). The simulation, whose synchronizers never take an extra edge, gives 7.

The bench times every access that starts after the last release of both
resets and before any new one (``note_access_wait``). A register access must
take exactly 5 cycles, and a memory window access is held to its bound of 6 as
before. An access that starts within four cycles of a release is held to the
same bound plus the allowance above. ``test=resets`` got a new part
(``accesses_after_resets``): each reset alone and both together, at the
minimum length and a random phase, followed by an ``ID`` read, a state-window
read or an own-value state-window write in each of the first five cycles after
the release (45 resets, 36 accesses under the allowance). After an APB reset
alone the access must end without ``apb_pslverr``.

=================================  ==============================================================
Figure (every run)                 Value
=================================  ==============================================================
``apb_register_wait_max``          5
``apb_reset_wait_max``             7 (``test=resets``)
``apb_wait_max``                   6, as before
=================================  ==============================================================

Checks seen failing on purpose, each on a scratch copy of the RTL with the
final bench:

=======================================================  ==================================================
Bad input                                                Result
=======================================================  ==================================================
APB half's acknowledge synchronizer one flop longer      ``test=idle``: APB register read of 0000 took 6
                                                         apb_clk cycles, not 5
APB half's acknowledge synchronizer one flop shorter     ``test=idle``: APB register read of 0000 took 4
                                                         apb_clk cycles, not 5
APB reset synchronizer two flops longer                  ``test=resets``: APB read of 0010, started 0.0 ns
                                                         after the APB reset ended, took 9 apb_clk cycles,
                                                         more than the bound of 8
APB half issuing one cycle later after it sees the       ``test=resets``: APB read of 0000, started 13.0 ns
core leave reset                                         after the core reset ended, took 7 apb_clk cycles,
                                                         more than the bound of 6
Request toggle set in reset (mutant 94), with the        ``test=resets``: APB register read of 0000 took 6
``TOL`` check of the bench switched off                  apb_clk cycles, more than the bound of 5 (before
                                                         the bound became exact)
=======================================================  ==================================================

The new part's own checks (an access cut off, ``apb_pslverr`` where none may
come, a wrong read value, the count of 36 timed accesses) were not seen
failing on a bad input.

Bench time
----------

The machine was loaded (load average near 10 on 15 cores), so the runs were
timed back to back with ``tests/run_bench.sh``, one at a time, the committed
bench first:

============================  ==========  ==========
Run                           Before (s)  After (s)
============================  ==========  ==========
``test=workload``             12.12       12.08
``test=idle``                 0.79        0.86
``test=partial16``            9.04        8.25
``test=single``               5.54        4.43
``test=resets,seed=1``        9.86        12.17
``test=backpressure``         26.44       26.40
``test=frames``               6.13        7.81
``test=paced_throughput``     12.84       12.32
``test=paced32``              7.98        8.94
``test=circuits``             30.87       32.34
``test=edges``                6.73        8.36
All runs                      128.3       133.9
============================  ==========  ==========

Only ``test=resets`` simulates more, 99,247 core cycles against 95,287 (4.2%).
Timed twice more, alternately, it took 8.14 and 7.98 s before and 10.57 and
7.81 s after, so the other differences are the machine's. Sign-off's bench
check, which runs them side by side, gave 45 s for all runs in the default
draw on the committed bench, 47 s and 42 s in the seed-1 and seed-2 draws on
the new one, and no more than 40 s (it printed no note) in the seed-3 draw and
the final default draw, so the figure follows the machine's load.

What stays weak
---------------

Seven survivors rest on reasoning and scratch runs, not on a proof. The
equivalence tool on the whole engine, from both resets, found no relation
between the registers within its budget for survivor 100 and twice for
survivor 98, although 98 leaves both designs in the same state after the
reset. A smaller proof unit, such as the lane row with the bank groups and
the reset held for its specified length, may finish. The register-file word
and the infinite pivot depend on the program, which no proof of a unit
without the program ROM can see, and no run gives any lane an infinite pivot
at all. ``STATUS.BUSY`` is specified only as "until the last lane ends", and
the flight-count mutant moves it by one cycle, which a phase-sweeping run with
the egress field as witness could check. The access bounds are checked at
L = 3 and 0.952 ns only, and the allowances after a reset include
synchronizer edges that the simulation never takes, so a fault that adds one
edge after an APB reset passes them (the simulation gives 7 against 8).
