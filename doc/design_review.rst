====================================
Hasparren-WDF engine design review
====================================

Each row is a failing case worked through the plan, with the fix that the
design now carries or the reason for none. Rows 1 to 16 were found in the plan
before design work began, and rows 17 to 20 in later changes to the
architecture. Rows 21 to 26 come from the review of three later changes: the
lane count of 3, the program ROM, and the decode a cycle ahead with requests
from step 8 and T = 960. Row 27 was found by the power runs on the routed
layout, and rows 28 to 31 in the review of the clock gates that answer it.
Row 32 records the review of the changes that close rows 23 and 25. Row 33
was found by the float64 reference and fixed in the program after the RTL
freeze. Rows 34 to 39 come from the closure of the block for hand-off: the
clock tree's margin, the global routes and four gaps in the bench. Rows 40
to 45 come from the review of the release 1.1 change (the egress guard,
``ERROR.NONFINITE`` and ``REVISION``), which worked concrete cases through
the change's plan. Row 46 is the core reset case that release 1.2 fixes. A row marked open has no fix in the design yet, and a
row of severity none records what was checked in a change without a fault.
The fixes are described in the document *Hasparren-WDF engine
specification*.

The runs named ``test=...`` are the testbench's runs, as listed by their
plusargs in design.json. The circuit cases (staggered convergence, table ends,
deep subtrees, the worst case, the transistor pair and the singular Jacobian)
all run in ``test=circuits``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 36 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``out_ready`` stays low for three frames at full load. Passes go on, so
       the 128-entry egress queue overflows after 21 passes and probes are
       lost.
     - serious
     - A pass starts only when the free egress entries, less the beats owed
       to passes in flight, cover its samples. Backpressure stops the passes,
       then fills the ingress queue and drops ``in_ready``. At L = 3 with
       T = 968 every pass has written its egress beats before the next one
       can start, so the owed beats are zero at each start, and a scheduler
       without them passed ``test=backpressure``. The term matters only for a
       program whose egress steps come later than the next pass's start.
     - ``test=backpressure``
   * - 2
     - A lane converges after iteration 1 and its clocks are gated. Its
       control-word register freezes, and the lanes behind it repeat one step
       for the rest of the pass.
     - serious
     - The control-word registers run whenever a pass runs. Masking acts on
       the datapath and register-file enables only.
     - ``test=circuits``
   * - 3
     - ``core_rst_n`` alone after a completed APB write resets the core half's
       toggle, so the write is replayed. ``apb_rst_n`` alone starts a
       spurious access.
     - serious
     - Each half learns of the other's reset through a synchronizer. A
       pending access is dropped or ends with ``apb_pslverr``, and the toggles
       are cleared only while both halves are in reset.
     - ``test=resets``
   * - 4
     - A frame of 63 beats with 64 channels active. The 64-bit queue has no
       room for a frame marker or a channel number, so every later sample
       goes to the wrong channel.
     - serious
     - Flip-flop side arrays hold the frame bit, channel and last bit of every
       ingress entry and the frame bit of every egress entry. Channels are
       assigned at ingress, and short and long frames have defined outcomes
       with sticky error bits.
     - ``test=frames``
   * - 5
     - A diode table over -0.7 to 0.7 V indexed by the ordered-integer form of
       the voltage. One segment spans 0.5 to 1.0 V, the quadratic is off by
       hundreds of percent, and voltages out of range wrap to arbitrary
       segments.
     - serious
     - Segments of equal width 2^k from a base per port, with the index
       clamped at both ends. The offset clamp of the first fix was removed
       again (row 19).
     - ``test=circuits``
   * - 6
     - A ladder of 32 elements under one root port needs 31 dependent adaptor
       levels, at least 155 cycles for each sweep.
     - serious
     - Subtrees have four levels per root port, within the plan's limit of
       six, and the sweeps are scheduled for that depth.
     - ``test=circuits``
   * - 7
     - Four diode ports and 32 slots keep 72 to 76 words live in a 64-word
       register file.
     - serious
     - The register file is sized from the specification's liveness count,
       121 words.
     - ``test=circuits``
   * - 8
     - A 32-slot subtree with a transistor needs 66 coefficients in a 64-word
       block, and 32 circuits with their own subtree blocks need 64 blocks.
     - serious
     - The Ebers-Moll couplings moved to per-port registers. The subtree
       coefficients later left the coefficient banks altogether (row 17).
     - ``test=circuits``
   * - 9
     - At L = 6 a 96 kHz frame needs 11 passes, so T must stay below 994, not
       1,024. The Newton schedule also assumed two issues per cycle.
     - serious
     - T is bounded by ``1,024 x 64 / (L ceil(64/L))``, 992 at L = 6, and
       the program comes from an issue-by-issue schedule with one issue port.
       T = 968 (952 until row 33).
     - ``test=workload`` (cycles per sample), ``test=paced_throughput``
       (64 channels at the frame interval of 1,024/L cycles a sample) and
       ``test=paced32`` (32 channels at 96 kHz in 11 passes a frame).
   * - 10
     - The west column stacks the ingress queue and two 84 um table banks,
       201.6 um against a die height of about 163 um.
     - serious
     - The table banks stand as a facing pair on each side above the south
       row, and the queues at the ends of the south row.
     - first floorplan run, macro legality, floorplan check in CI
   * - 11
     - A zero or flushed pivot gets a seed near 2^126, which the refinements
       drive to infinity and NaN. The NaN reaches the states and stays.
     - serious
     - Such a pivot gets a defined value and the non-convergence flag is set.
       The handling of its update was revised (row 20).
     - ``test=circuits``, which holds two channels (14 and 15, in different
       lanes) whose replaced pivot reaches the probes, and fails on the
       planted fault
       ``tests/faults/pivot_floor.patch`` (sign-off's faults check)
   * - 12
     - ``in_ready`` is high when ``core_rst_n`` is asserted, so with a
       synchronous reset a beat is accepted on the first edge of the reset.
     - minor
     - ``in_ready``, ``out_valid`` and ``apb_pready`` fall as soon as their
       reset is asserted.
     - ``test=resets``, which fails on the planted fault
       ``tests/faults/ready_in_reset.patch`` (sign-off's faults check)
   * - 13
     - The warm-start macro is one bank outside the rotation. A write at step
       T - 3 meets lane 0's read at step 0 of the next pass.
     - minor
     - Its read and write lie at least 8 steps apart modulo T (steps 8 and
       766), which the model checks whenever it builds the program. Every
       bank asserts that it never sees two lane requests in one cycle.
     - bank assertion in every run. With lanes 1 and 2 in lockstep
       (``tests/faults/lane_lockstep.patch``) it fails ``test=workload``
       in the coefficient banks (sign-off's faults check).
   * - 14
     - 90% of flops behind gates does not bound idle power, because 2,000
       ungated flops could be a third of the flops clocked at full load.
     - minor
     - Only the synchronizers, the APB handshake, the queue pointers, the
       scheduler state and the control-word registers run ungated.
     - ``test=idle``, ``test=partial16``
   * - 15
     - The block takes the whole 3% IR-drop limit, although the drops of
       hierarchy levels add.
     - rejected
     - The block is one level, and sign-off holds it to the specification's
       3%. The integration notes give the block a share of 1.5% of the chip's
       3%, leave the rest to the chip's grid, and state the drop that the
       block uses (1.11% on ``VSS``), so the chip can budget the sum.
     - IR analysis in every sign-off run
   * - 16
     - ``in_ready`` has 93 ps left after the 380 ps insertion delay is
       subtracted.
     - rejected
     - Budgets count from the mean clock arrival at our registers, so the
       insertion delay does not subtract and about 490 ps remain.
     - port budgets in every sign-off run
   * - 17
     - 32 root matrices fill all 2,048 words of the coefficient banks, so any
       subtree coefficients there leave room for only 16 circuits with their
       own subtrees.
     - serious
     - The adaptor coefficients moved to word 3 of every table row, which
       holds 32 sets of 32. The table no longer stores ``d2``, because the
       lane doubles the offset. The structure nibbles moved to the upper half
       of the warm-start row.
     - ``test=circuits``, ``test=workload``
   * - 18
     - A reset of one domain alone clears flops of the other domain
       asynchronously. A flop there that is running can then change at any
       point of its own clock cycle, for example the core half's access state
       in the middle of a memory write.
     - serious
     - Each reset asserts asynchronously and releases through a two-flop
       synchronizer in its own domain (``wdf_reset_sync``). The other domain
       sees it only through a two-flop synchronizer of its own
       (``wdf_sync``), on assertion and on release, and uses it as a
       synchronous input. ``wdf_apb_core`` then drops an access that it has
       not performed and realigns its acknowledge toggle, and
       ``wdf_apb_slave`` ends the transfer with ``apb_pslverr`` and realigns
       its request toggle. The toggles are cleared only while both halves see
       both resets.
     - ``test=resets``
   * - 19
     - With the offset clamped to the segment, a diode voltage that overshoots
       beyond the table sees the current of the table's end. The residual
       hardly reflects the overshoot, and Newton comes back only a little in
       each iteration.
     - serious
     - Only the index is clamped. The offset is not, and segments 0 and 255
       have ``c2 = 0``, so the current continues along a straight line.
     - ``test=circuits``
   * - 20
     - Suppressing the update on a zero pivot leaves the voltages unchanged,
       so the next iteration builds the same Jacobian, meets the same pivot
       and stops again, and the channel never moves.
     - serious
     - The pivot is replaced by 2^-20 with its sign, the update is applied,
       subject to the 2^64 update check, and the non-convergence flag is set.
       Chosen pivots of -2^-69, 2^-61 and 2^-60 in the special-operand
       channels show the sign of the replacement and its threshold, and
       last pivots of exactly -0 and +0 in channels 20 to 22, on every lane,
       show the sign taken from a zero.
     - ``test=circuits``, where the applied update of a replaced pivot
       reaches the probes in channels 14 and 15, and the chosen pivots reach
       the probes and the flags in channels 11 to 13 of the special
       operands, so that it fails on the planted faults
       ``tests/faults/pivot_floor.patch``,
       ``tests/faults/pivot_sign.patch`` and
       ``tests/faults/pivot_threshold.patch`` (sign-off's faults check)
   * - 21
     - At L = 3 the paced run at 96 kHz (``test=paced96k``, 64 channels)
       needs 22 passes, 21,296 cycles, in a frame of 10,937 cycles, so it
       can never pass. The bench therefore never passes as a whole, and the
       mutant check, which needs every run to pass with no mutant, is not
       judged.
     - serious
     - Fixed by a decision on the throughput. The requirements state it as
       about 1,024/L cycles per channel sample for any L from 3 to 8, and
       their 64 channels at 96 kHz is the case of the planned six lanes.
       Three lanes stay, because they come nearest the planned 80,000 cells
       (81,489 synthesized) and six lanes synthesized to 146,280, beyond
       one sign-off level on this machine (run record *Lane count from the
       first synthesis*). The block carries 1,024/3 = 341.3 cycles a
       channel sample, one 64-channel frame every 21,846 core cycles
       (48.06 kHz), and not 64 channels at 96 kHz. The run paces 64
       channels at that interval, derived from the lane count, and keeps
       its backlog, stall and frame-margin checks. ``test=paced32`` still
       paces 32 channels at 96 kHz. Coverage and mutants are judged on the
       project's own configuration.
     - ``test=paced_throughput``, ``test=paced32``, ``make mutants``
   * - 22
     - 16 channels paced at 96 kHz (``test=partial16``) take six passes of
       960 cycles in every frame of 10,937 cycles. The lanes run 53% of the
       time with 16 of 18 lane slots filled, which is about 48% of the lane
       activity of ``test=workload`` (passes back to back, 64 of 66 slots).
       With the idle floor added, the 16-of-64 power cannot come under the
       40% target. At L = 6 the same run took three passes, about 24%.
     - serious
     - Fixed. At L = 3 full load is 64 channels at 49.3 kHz, so 16 of 64
       channels is a quarter of its work only at the same frame rate.
       ``test=partial16`` is now paced at the frame rate of
       ``test=workload`` (22 passes, 21,296 cycles a frame), and its power
       window spans three whole frame periods. The ratio itself still
       misses (69.9% in run ``ir-macro-grid``), because the clock network
       runs at idle (row 27).
     - ``test=partial16``, ``test=workload``
   * - 23
     - The nine drain steps after the egress write at step 947 protect
       nothing now that requests start at step 8. With T = 952, the last
       write of lane 7 reaches its macro at the end of cycle start + 955,
       and lane 0 of the next pass makes its first request in cycle
       start + 960. Without the drain the model gives T = 952 and passes
       its bank checks and the model tests, so each pass spends 8 cycles
       (0.8%) for nothing. The interface gives the single-sample latency
       as T - 3, but it is the egress step plus 10 and does not follow T.
     - minor
     - Fixed. The program ends at the egress write, rounded up to a
       multiple of 8 (T = 952), and the model's check holds lane 7's last
       write ahead of the first request of a pass started T cycles later; a
       model test shows that check failing with requests from step 0. The
       interface gives the latency as 957 cycles, the egress step plus
       10, and ``test=single`` checks that figure. Since row 33 the
       figures are T = 968 and 972 cycles.
     - model tests, ``test=single``, ``test=workload``, ``test=frames``
   * - 24
     - With T = 960, ``LANES = 7`` builds and runs, as the interface allows,
       but a frame of 64 channels takes 10 passes, 9,600 cycles. That is
       150 cycles per sample, 1,050 lane cycles against the 1,024 of the
       requirements.
     - minor
     - Fixed in the interface document, which now excludes 7 from the
       range of ``LANES``, as the specification does, until the program
       fits 936.
     - ``test=workload`` (lane cycles per sample)
   * - 25
     - Each lane's decoded-field registers (read addresses, operand selects
       and write controls, 58 flops) and the sequencer's control-word
       register (38 flops) have no clock gate. The specification lists
       111 control-word flops as the ungated lane flops at L = 3, while
       the chain, the sequencer and the decode hold 326. In a pass, an idle
       lane's read addresses follow the program, so the read multiplexers
       of its 121-word register file switch in every step although its
       operands are held.
     - minor
     - Fixed. The decoded-field registers sit behind a gate that opens in
       reset and for a lane with a sample (the sample's valid bit with the
       first bit, then ``active``). Every use of those fields is qualified
       by the lane's sample, so the held fields of an idle lane act on
       nothing. An assertion in ``rtl/wdf_engine.sv`` checks that a lane
       without a sample keeps its read addresses still, and a copy without
       the gate fails it in ``test=single``. The specification lists the
       113 flops of a lane that still run on the lane clock alone (section
       Clock gating).
     - the assertion in every bench run, ``test=idle``,
       ``test=partial16``, gated share on the synthesized
       netlist
   * - 26
     - Program ROM instead of nested loop counters. The ROM and its package,
       regenerated from the model, equal the committed files (866 words not
       zero, 37 bits). The sequencer sends zero outside a pass and in
       reset, although its step counter has no reset. A pass started
       exactly T cycles after the previous one finds the counter past
       its last step, so the words of two passes never mix.
     - none
     - No fault found.
     - model tests (ROM comparison), every bench run
   * - 27
     - At idle the standard cells drew 57% of their full-load power (8.00 of
       14.04 mW at TT, run ``ir-macro-grid``), against 15%, and 70% with 16
       channels at the full-load frame rate, against 40%. The leaf clock gates
       sit at the ends of one ``core_clk`` tree that never stops (5.49 mW at
       idle), and 2,175 flops, most of them in the lanes' pipelines, had no
       gate.
     - serious
     - Fixed. Each lane's clock passes through a gate at the top of its tree,
       open in reset and while a pass is in flight, and the sequencer, the
       ingress side array and the channel table have gates above their own.
       Idle is 8.6% and 16 channels 33.1% of full load (run
       ``gate-two-level``), 9.2% and 33.5% on the layout of run
       ``gate-final``, and 99.4% of the flops are behind gates.
     - ``make power-ratios``, ``make targets``
   * - 28
     - With the lane gates in, the registers' clock arrivals at SS span
       59.2 ps, against 35.1 ps before, because the tree builder does not
       balance the extra gate on the lane branches against the ungated sinks.
       With the macros' clock buffers hooked on after the tree, the skew is
       61.2 ps (run ``gate-two-level``) against 60 ps.
     - serious
     - Fixed for now. The macros' clock buffers are hooked on 4 ps ahead
       of the mean register arrival instead of 15 ps, which gives 44.4 ps at
       SS and 29.8 ps at FF (run ``gate-final``). The gated branches are
       still not balanced by the tree builder; balancing them, or lane gates
       one level lower with matching depth on the ungated branches, would
       give margin back.
     - ``make targets`` (skew at SS and FF), sign-off's ``clocks``
   * - 29
     - The specification gave the insertion figures of the target check as
       taken with 5% OCV. ``make targets`` removes the derates before its
       380 ps and 60 ps checks and prints the derated figures apart.
     - minor
     - Fixed in the clocking section.
     - ``make targets``
   * - 30
     - A comment in the lane called the control chain never gated, while the
       lane gate now stops it between passes.
     - minor
     - Fixed.
     - none (comment)
   * - 31
     - No bench run starts a pass between T + 1 and T + L + 2 cycles after the
       previous one, where the lane enable stays high or falls for a single
       cycle. In the eight passing runs every spacing under 1,000 cycles is
       exactly T, and the enable is never low for fewer than 21 cycles. The
       cycle count of the review found no fault there, and a bound probe saw
       no lane pipeline active on any of about 458,000 edges that the gates
       held back.
     - minor
     - Fixed. ``test=frames`` now starts passes at T + d after the
       previous one for d from 0 to L + 4, compares every beat with the
       model, and fails unless it measures each of those spacings from the
       egress beats. A copy of the RTL whose flight counter's last cycle
       overrides the reload fails it there and passed the bench before. The
       assertions on the edges that the gates hold back now also cover the
       lanes' operand, multiply-add and align stages, and a copy whose
       operand valid bit never clears fails them in ``test=single``. That
       change adds assertions only, and synthesis gives the same netlist.
     - ``test=frames``, every bench run (assertions)
   * - 32
     - T = 952 without the drain, and gates on the decoded fields and on the
       multiply-add and align stages. Worked through: a pass started T
       cycles after the previous one at L = 8, where lane 7's egress write
       reaches its macro in cycle start + 955 and the next pass makes its
       first request in start + 960; one channel in two passes T apart,
       whose state writes (up to step 942) and warm-start write land long
       before the next pass reads them from step 8; the lane clock's last
       edge, which now comes four steps after the egress write; and the
       stage gates, which open on the valid bits that loaded the same
       registers through enables before. The new gate branches widen the
       registers' clock arrivals at SS from 44.3 to 50.4 ps, within the
       60 ps target (run ``stage-gates``).
     - none
     - No fault found.
     - model tests, every bench run (assertions), ``make targets``,
       equivalence of the routed netlist
   * - 33
     - A diode clipper whose source sits on root port 1 and whose capacitor
       sits on port 4. Slots s and s + 4 of a level keep their adaptor
       coefficients in one table bank, and the program read all eight
       coefficients of a level before the first UP2 or DN2 used one, so
       slot 1 took the coefficient of slot 5. The model and the RTL agreed,
       because both run the same program, and the probes came out 0.38
       away from the float64 reference.
     - serious
     - Fixed in the program. Each sweep reads the coefficients of slots 0 to
       3 of a level, uses them, and then reads those of slots 4 to 7. T goes
       from 952 to 968, still within 992 (run ``coefficient-order``). The
       vector generator now stops when a physical channel is more than 0.1
       away from the float64 reference, and it stops on the old program.
     - ``test=circuits`` (channels 20 to 22), the generator's float64 check
   * - 34
     - The core_clk skew at SS was 52.9 ps against 60 ps, and it held only
       because the SRAM clocks led the registers by 4 ps. The SRAM clock
       buffers, placed beside their macros, loaded small leaves of the
       ungated tree with up to 101 um of wire, so the bank read flags and the
       core reset synchronizer on those leaves came 20 to 25 ps late, and a
       later ECO could have broken the target.
     - minor
     - Fixed in the clock tree stage. Each SRAM is fed from a tree net
       through a buffer beside the net, halfway, beside the SRAM or through
       two buffers, chosen by trial at SS and FF with the delay added to the
       net's own registers counted. Skew at SS went to 31.4 ps, against the
       aim of 45 ps (run record *Clock skew margin*).
     - ``make targets``, sign-off's clocks check
   * - 35
     - Global routing ended 1,984 tracks over the derated capacity, on M2,
       M4 and M6 above the central banks and over table bank 2. Detailed
       routing cleared it, but a production flow starts detailed routing with
       no overflow.
     - minor
     - Open. The overflow was traced to the hub where every lane's capture
       registers meet the read data of all twelve banks, to bank output
       registers pulled away from their banks, and to the corridor under the
       table banks. Limits on the hub and corridor and strips for the output
       registers cut it to 294 tracks in one placement draw and raised it to
       3,089 in another, so none was kept (run record *Bank output registers
       and global-route overflow*). The final layout, with the new clock
       tree of row 34, ends at 2,462 tracks (run ``clock-macro-feed``), and
       detailed routing again leaves no violation. Lane regions and scan
       links kept within a clock-gate group are the next steps.
     - the router's report in every layout run, sign-off's routing check
   * - 36
     - No bench case loaded all 32 coefficient blocks, so no lane read a
       block above 13 and bit 4 of the block number never reached a lane's
       coefficient row.
     - serious
     - Fixed in the bench. ``test=circuits`` loads root matrices into all 32
       blocks while passes run, and nine channels run on blocks 0, 10, 21
       and 31 on every lane, with their adaptor sets from the table rows. A
       lane coefficient row without bit 4 fails at beat 184.
     - ``test=circuits``
   * - 37
     - The bench timed no APB register access, so a slow bridge would pass.
     - minor
     - Fixed in the bench. A register access takes exactly 5 ``apb_clk``
       cycles, derived from the bridge's request and acknowledge
       synchronizers (document *Hasparren-WDF engine interface*, section
       *APB*), and every register access of every run is timed against it.
       An acknowledge synchronizer one flop longer or shorter fails it.
     - ``test=frames``, ``test=resets``
   * - 38
     - The bench timed no memory or register access in the first cycles
       after a reset, the case in which a handshake that a reset leaves out
       of step would show.
     - minor
     - Fixed in the bench. An access that starts within 4 ``apb_clk``
       cycles of a reset's release may take one cycle more after a core
       reset and three more after an APB reset (document *Hasparren-WDF
       engine interface*, section *APB*). ``test=resets`` makes an access
       in each of the first five cycles after each reset alone and both
       together. A longer reset synchronizer, an APB half that issues a
       cycle late, and the APB request toggle set in its reset each fail
       it.
     - ``test=resets``
   * - 39
     - The exact-zero cancellation reached the zero path, whose result is
       forced to zero, so a wrong leading-zero count could not show.
     - minor
     - A sum that cancels to exactly zero at the largest exponent that a
       zero can have before normalization turns the probes to infinity for
       a count of 26 or less. A wrong count of 27 to 126 cannot reach a port
       under the specified behaviour and stays a listed weakness (run record
       *All coefficient blocks, and the count of an exact zero*).
     - ``test=circuits``
   * - 40
     - No planned case gives a beat with one probe finite and the other not.
       The root product reads every port's wave into every B[r], and the
       multiply-add returns ``0x7FC00000`` for 0 x NaN and 0 x inf, so a NaN or
       infinite excitation, or a NaN state, makes both probes of the beat
       non-finite. A guard that zeroes the whole beat when either probe is
       non-finite passes every planned case, and the rule that each probe is
       judged alone is never tested.
     - serious
     - Fixed in the bench. The scenario ``nonfinite`` gives beats in which one
       probe is replaced while the other passes (``0x7F7FFFFF``, ``0xFF7FFFFF``
       or ``0x7F400000``), in both probe positions and on every lane, with the
       expected words from the reference model. The vector generator stops
       unless each probe position was replaced alone at least once. A copy of
       the RTL that zeroes the whole beat fails ``test=edges``.
     - ``test=edges``
   * - 41
     - The planned largest-binade case, a linear channel driven near 2^127,
       gives a word of exponent ``0xFE`` but not ``0x7F7FFFFF`` or
       ``0xFF7FFFFF``. A guard that replaces every word whose bits 30:0 are at
       least ``0x7F7FFFFF`` therefore passes it, and loses the two largest
       finite values at the port.
     - minor
     - Fixed in the bench. The scenario ``nonfinite`` passes ``0x7F7FFFFF``,
       ``0xFF7FFFFF`` and another word of exponent ``0xFE`` beside a replaced
       probe, and runs a frame of finite words only (the largest finite values
       of both signs, -1.5 x 2^127 and -0.0 from a series source), after which
       ``ERROR`` must read 0. A copy of the RTL whose guard replaces every word
       from ``0x7F7FFFFF`` up fails ``test=edges``.
     - ``test=edges``
   * - 42
     - A guard that decodes only ``0x7F800000``, ``0xFF800000`` and
       ``0x7FC00000`` passes the bench. The probe registers load only
       multiply-add results, which return ``0x7FC00000`` for any NaN and flush
       subnormals, so a signalling NaN, a negative NaN or a subnormal at
       ingress tests the multiply-add and never reaches the guard.
     - minor
     - Not fixed, and kept as a listed weakness. Those words cannot reach the
       guard, so there is no functional risk at the port. The bench exercises
       only +inf, -inf and ``0x7FC00000`` at the guard, and no test at the
       level of the egress unit was written, so the rule on bits 30:23 for the
       other NaN codes is checked by review only (row 45).
     - ``test=edges``, for the three words that can reach the guard
   * - 43
     - The ``NONFINITE`` flop joins one of chains 7 to 15, which grows from
       1,539 to 1,540 flops. Every scan flop passes its bit on from its
       inverted output, so that chain's ``scan_out`` is no longer inverted. The
       change's plan rewrote only the chain table, which the scan-shift
       simulation follows, so that run passes while the integration notes still
       give chains 7 to 15 as 1,539 long and inverted. A chip-level chain test
       built from the notes fails on every bit of that chain.
     - serious
     - Fixed. The ECO stage rewrites the chain description, and the integration
       notes give the new chain lengths (chains 0 to 6 and 14 of 1,540 flops,
       the other eight of 1,539), the inverted chains (7 to 13 and 15) and the
       place of the new flop in chain 14.
     - ``make scan-shift`` on the release 1.1 netlist (run ``functional-eco``)
   * - 44
     - Software reads ``ID`` without error, another agent then holds
       ``core_rst_n`` low for 100 ns, and the ``REVISION`` read starts two
       ``apb_clk`` cycles after the release. An access that starts less than
       four cycles after a core reset ends may end with ``apb_pslverr``, so
       release 1.1 answers as release 1.0 does, and the plain rule (a good
       ``ID`` read, then a ``REVISION`` read that fails) takes it for release
       1.0.
     - minor
     - Fixed in the documented software rule (document *Hasparren-WDF engine
       interface*, section *Release identification*). Software writes a marker
       to the entry of a free channel, which a core reset clears, then reads
       ``ID``, ``REVISION`` and the marker. It concludes release 1.0 only when
       ``REVISION`` ends with ``apb_pslverr`` and the marker is intact, and
       otherwise repeats.
     - ``test=edges`` (``REVISION`` during a core reset and from its release),
       ``test=resets`` (the channel table reads 0 after a core reset)
   * - 45
     - The egress guard, ``ERROR.NONFINITE`` and ``REVISION``, worked through
       without a fault. ``REVISION`` at ``0x0018`` is register index 6 of a
       window without aliases, no memory window decodes it, ``0x001C`` stays
       unmapped, and a write is ignored without error. Two lanes cannot write
       the egress collector in one cycle, because the program has one egress
       step, the lanes are skewed by one cycle and T = 968 is larger than L. A
       core reset on the edge that would write a beat from the collector has
       priority over the write pointer, ``NONCONV`` and ``NONFINITE``, so the
       beat is dropped and sets no flag, as in release 1.0. The guard adds
       about two gate levels before the egress queue's write data, which had
       +195 ps of setup slack at SS in the release's sign-off report before the
       change. The guard's decode replaces +inf, -inf, ``0x7FC00000`` and
       ``0x7F800001`` and passes the largest finite values, -0.0 and
       subnormals, in each probe alone and in both.
     - none
     - No fault found.
     - ``test=edges`` and ``test=frames`` (``REVISION`` and ``0x001C``),
       ``test=resets`` (core resets in mid-traffic), every bench run (each beat
       against the model), sign-off's timing check on the release 1.1 layout
   * - 46
     - Channels, tables and root blocks are loaded, ``RUN`` is set and a frame
       is sent. During the pass the lanes read the coefficient and table
       banks on most even steps. ``core_rst_n`` falls within 50 ps of a
       ``core_clk`` edge at which a lane reads coefficient bank 1. The core
       reset synchronizer is set at once, and the bank group's
       ``macro_enable = !reset && (...)`` takes that macro's ``ce_in`` low
       inside its setup and hold window (50 ps each in the macros' Liberty).
       The row, or the whole macro, is then undefined. The engine never
       rewrites coefficient or table rows, so every channel that uses them
       gives wrong probes until the host reloads them, with no flag. A reset
       in traffic meets such a window about once in ten. The RTL's macro
       models had no timing checks, timing analysis bounded the port only by
       its maximum delay, and the crossing check took the path under the
       reset ports' ``other`` entry.
     - serious
     - Fixed in release 1.2. The core reset asserts on ``core_clk`` edges
       through a two-flop synchronizer, and the port clears only
       ``in_ready`` and ``out_valid`` at once, so every register and macro
       pin of the core changes on a clock edge. The ``other`` entry of the
       reset ports names registers and clock gates only, so the crossing
       check now fails releases 1.0 and 1.1 on the 13 bank chip enables and
       passes release 1.2. Releases 1.0 and 1.1 keep the fault; a host that
       reloads the coefficient and table memories after a core reset in
       traffic avoids it.
     - ``test=resets`` (six core resets at random phases while passes run,
       with the bank models' check that their pins change only on a clock
       edge, and sampled rows read back), sign-off's crossing check
