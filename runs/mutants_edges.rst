Mutant survivors on the frozen RTL
==================================

Sign-off's mutant and coverage checks need every bench run to pass with no
mutant on, and ``test=paced96k`` fails at three lanes, so in the project's
configuration neither is judged. To answer survivors anyway, both checks ran
on a scratch copy of the configuration without that run, on the RTL of the
freeze (``signoff run ... --only mutants``, seeds 1 and 2, six cores). These
runs are no verdict, and the scratch copy was not committed.

Survivors
---------

Seed 1 left 27 of 30 caught over all modules and 17 of 20 in control logic,
seed 2 27 of 30 and 16 of 20. Coverage read 100% of 2,047 lines and 1,308 of
1,309 branches; the branch not taken was a bank write-back that finds its
bank claimed (``rtl/wdf_bank_group.sv``, line 181). Each survivor was traced
to what it changes at the ports:

================================  =================================================
Mutant                            Effect at the ports
================================  =================================================
align residual lost, lane 1       a negative voltage wholly below the align window
                                  gets offset 0 instead of one grid step
pslverr hold becomes 1            ``apb_pslverr`` rises between transfers
TOL bit 12 stuck at 1, lane 0     convergence is judged against a larger tolerance
infinite sign, FMA stage 1        an infinite result takes an earlier sign
zero sign, FMA stage 2            an exact zero takes an earlier sign
seed bit 0 stuck at 0, lane 2     a refined reciprocal one unit off, hidden by
                                  later iterations
NONCONV bit 47 merge              lane 1 drops a flag that lane 0 set
update limit ignored, lane 1      a loop with an unusable update stops early
table read stuck at 1, lane 2     gamma registers follow host reads of the table
state bank claim lost             a host read meeting a lane read returns the
                                  lane's row
================================  =================================================

Change
------

Run ``test=edges`` plays a scenario written for these cases, and the bench
now checks that ``apb_prdata`` and ``apb_pslverr`` change only on the edge
that raises ``apb_pready``. Each check for a mutant in the table above was
seen to fail on that mutant. The vectors come from
``tests/cases/gen_vectors.py``, which also confirms that each tolerance
setting changes the result.

=========================  ======================  ======================
Figure                     before                  after
=========================  ======================  ======================
Mutants, seed 1            27 of 30, 17 of 20      30 of 30, 19 of 20
Mutants, seed 2            27 of 30, 16 of 20      29 of 30, 19 of 20
Coverage, lines            100% of 2,047           100% of 2,047
Coverage, branches         1,308 of 1,309          100% of 1,309
Bench, simulation time     22.3 s for 9 runs       17.2 s for 10 runs
=========================  ======================  ======================

The bench times are sign-off's figure on the project's configuration, with
``test=paced96k`` in (runs ``signoff-final`` and ``signoff-hold``, on a
machine loaded differently). In ``signoff-hold`` the new run passes on the
RTL and on both netlists from all four starts.

Left open
---------

Three survivors remain, and no change at a port was found for them. A lane 1
``first_out`` set in reset only loads lane 2's sample registers, which the
next pass overwrites. An inverted clock on the gate of lane 2's
register-file word 25 writes that word half a cycle early, and the program
never reads it in a step that writes it. A flight count loaded a cycle early
ends ``busy`` one cycle sooner, which shows only in ``STATUS.BUSY`` at a core
cycle that APB cannot sample exactly.

Two of the new cases are tuned to the bench's APB timing: the host state read
waits a fixed number of cycles to meet the up-sweep's state reads, and the
table reads fall within the steps where lane 2 holds a gamma. A change of the
bridge's latency could let those mutants survive again. The tolerance case
tests two bit patterns, not every tolerance bit.
