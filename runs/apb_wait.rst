APB memory access wait
======================

The interface document said that an APB access to a bank waits at most one
pass, and nothing checked it. We derived the real bound from the program's
schedule and the bank group, put it in the document, and made the testbench
measure every memory access against it.

The bound
---------

The APB side of a bank group reads the row in a cycle without a lane request
for that bank, and a write merges its word and writes the row back in a later
free cycle, at least three cycles after the read. A lane write of the same row
in between sends it back to the read. ``tests/model/test_bank_wait.py`` takes
the lane requests of every bank from the same schedule that generates the
program ROM (it also checks that ``rtl/wdf_program_rom.sv`` is what the
generator writes). Lane j's request of step t reaches its macro in cycle
start + t + j + 1, with passes every T cycles. The test then steps the bank
group's state machine from every cycle of the pass, for every lane subset at
L = 3. For a write it takes every lane write of the bank as the access's own
row. Each state row and each warm-start row is written once per pass, so an
access starts over at most once. Between passes every bank stays free for at
least ten cycles, so a pass's lane set does not carry over to the next one.

=====  ==================  ==========  ===========  ==========================
L      Longest busy run    Read wait   Write wait   Free cycles between passes
=====  ==================  ==========  ===========  ==========================
3      3                   3           6            15
4      4                   4           7            14
5      5                   5           13           13
6      6                   6           14           12
8      56 (coefficients)   56          56           10
=====  ==================  ==========  ===========  ==========================

The waits are core cycles beyond those of an access whose bank is free. The
write figure of 6 at L = 3 is a start-over on the state or warm-start bank.
Through the bridge, a write with its bank free takes at most 11 core cycles
from the edge that ends the setup phase to the acknowledge toggle, and the
APB half then needs the next ``apb_clk`` edge and three more. That gives
``5 + floor((11 + 6) x 0.952 / 10) = 6`` apb_clk cycles from the setup phase
to the edge that ends the transfer. "At most one pass" was true, but a pass is
968 core cycles against a wait of at most 6, so the interface now states the
figures at L = 3 and the six-cycle bound.

Testbench
---------

The APB master counts the apb_clk edges of every memory-window access that
ends without ``apb_pslverr`` and starts at least four cycles clear of a reset.
It fails above the bound and prints ``FIGURE apb_wait_max`` at the end of each
run. In the first lap of ``test=backpressure``, with three lanes busy, the
bench aims five accesses at each of 56 passes, using in_ready rising as the
launch marker: table reads and own-value writes in the up-sweep, a coefficient
read in the reflection, a state read of channel 0 as lane 0 writes that row,
and an own-value write of channel 0's structure word across lane 0's
warm-start write at step 766. A scratch monitor (not kept, since the bench
may not reach into the design) counted 9 start-overs and a longest write of
6 extra core cycles in that run, which is the derived worst case. Every run
reads ``apb_wait_max 6``, because a write whose bank is free can already take
six.

The same lap now ends with a ``STATUS`` read once the ingress queue has stayed
full for longer than a pass. The bench expects ``BUSY = 0``, 128 in the
ingress queue and the accepted beats less the delivered ones and those 128 at
egress. It reads ``0x00818000`` (257 accepted, 0 delivered, 129 waiting).

Checks that failed on purpose
-----------------------------

=================================================  ==================================================
Bad input                                          Result
=================================================  ==================================================
Bank group copy that waits 968 extra cycles in     BENCH FAIL, APB write of 4000 took 98 apb_clk
READ (scratch RTL, ``test=frames``)                cycles, more than the bound of 6
Egress occupancy without the offered beat          BENCH FAIL, STATUS with both queues full reads
(scratch RTL, ``test=backpressure``)               00808000, expected 129 waiting
Schedule with coefficient bank 1 read every        ValueError, a coef bank is busy for a whole pass
eight steps at L = 8                               at L = 8 (kept as a test case)
``WRITE_WAIT = 5`` in a scratch copy of the test   assertion 6 <= 5 fails
=================================================  ==================================================

Sign-off's bench check passes every run but ``test=paced96k``. Its run
walltimes spread widely on a shared machine (26 to 39 s for the whole bench,
before and after the change alike). Run alone and in turn, the bench binaries
took 6.1 to 6.8 s for ``test=backpressure`` before the change and 6.2 to 6.9 s
after it. The bound is checked only at L = 3 and 0.952 ns, the only build that
the bench runs. Register accesses and accesses near a reset are not timed.

Sign-off
--------

The layout did not change: the synthesized netlist and final DEF of the
clean-clone CI run ``ci-apb-wait`` (commit ``e0f26d8``, 26.5 minutes) match
those of ``coefficient-order`` byte for byte. The whole sign-off run on that
layout with the new bench (``signoff-apb-wait``, ``--record``, 32 minutes at
8 threads) ends as ``signoff-coefficients`` did, with one figure more::

    OPEN  bench        14 of 15 items passed, 84 s
    OPEN  gatesim      20 of 22 items passed, 1622 s
    PASS  faults       5 of 5 items passed, 183 s
    figures: ... bench_apb_wait_max=6 ... setup_slack_ns=0.052021 hold_slack_ns=0.007353 ...
    SIGNOFF OPEN wdf_engine (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The bench and both netlists fail only at ``test=paced96k``. In ``ci-apb-wait``
the coverage and default mutant draw on the copy without that run read 100%
of lines (2,051) and branches (1,307) and caught 30 of 30 and 18 of 20, with
survivors 100 and 107 as before.
