==============================
Hasparren-WDF engine interface
==============================

The ``wdf_engine`` block takes channel samples on its ingress port, returns
two probe voltages per sample on its egress port, and is configured and loaded
through APB. This document gives what is seen at the ports and registers. The
arithmetic is given in the document *Hasparren-WDF engine specification*.
It describes release 1.1, a change on the layout of release 1.0 that adds the
egress guard, ``ERROR.NONFINITE`` and ``REVISION``, and it notes at each of
these points what release 1.0 does.

The top module has one parameter, ``LANES`` (L), one of 3, 4, 5, 6 and 8,
and 3 by default. With T = 968, seven lanes would take 151.25 cycles per sample,
1,059 lane cycles against the 1,024 that the throughput allows. The engine
has 64 channels, 8 root ports of which ports 0 to 3 may be nonlinear, 32
coefficient blocks, 32 adaptor sets, 256 table segments per port, 32 state
slots per channel and at most 4 Newton iterations. Its program length T is
968 core cycles.

Ports
=====

=====================  ===  =====  =========  =====  ==========================================
Port                   Dir  Width  Clock      Edge   Function
=====================  ===  =====  =========  =====  ==========================================
``core_clk``           in   1                 south  core clock, 1.05 GHz
``core_rst_n``         in   1                 south  core reset, active low
``apb_clk``            in   1                 north  APB clock, 100 MHz, asynchronous to core_clk
``apb_rst_n``          in   1                 north  APB reset, active low
``in_valid``           in   1      core_clk   west   ingress beat offered
``in_ready``           out  1      core_clk   west   ingress beat accepted if valid
``in_data``            in   64     core_clk   west   ingress beat
``in_frame``           in   1      core_clk   west   first beat of a frame
``out_valid``          out  1      core_clk   east   egress beat offered
``out_ready``          in   1      core_clk   east   egress beat taken if valid
``out_data``           out  64     core_clk   east   egress beat
``out_frame``          out  1      core_clk   east   first beat of a frame
``apb_psel``           in   1      apb_clk    north  APB select
``apb_penable``        in   1      apb_clk    north  APB access phase
``apb_pwrite``         in   1      apb_clk    north  APB write
``apb_paddr``          in   16     apb_clk    north  APB byte address
``apb_pwdata``         in   32     apb_clk    north  APB write data
``apb_prdata``         out  32     apb_clk    north  APB read data
``apb_pready``         out  1      apb_clk    north  APB transfer ends
``apb_pslverr``        out  1      apb_clk    north  APB transfer failed
``scan_en``            in   1      both       north  scan shift enable
``scan_mode``          in   1      both       north  scan mode
``scan_in``            in   16     both       north  scan chain inputs
``scan_out``           out  16     both       north  scan chain outputs
=====================  ===  =====  =========  =====  ==========================================

``in_ready``, ``out_valid``, ``out_data`` and ``out_frame`` come straight from
flip-flops. In functional mode ``scan_en`` and ``scan_mode`` are 0.

Port timing
-----------

==============  ================  ===========  ============
Interface       Ports             Mode         Budget
==============  ================  ===========  ============
Ingress         ``in_*``          functional   430 ps each way
Egress          ``out_*``         functional   380 ps each way
APB             ``apb_p*``        functional   5 ns each way
Scan and all    every port        shift        5 ns each way
==============  ================  ===========  ============

A budget is the input or output delay outside the block. It counts from the
mean clock arrival at the block's registers, and the ready signals carry their
interface's budget too. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output drives 10 fF, in every mode.

Ingress
=======

A beat transfers on a rising ``core_clk`` edge with ``in_valid`` and
``in_ready`` both high. It carries one channel sample: ``in_data[31:0]`` is the
excitation e0 and ``in_data[63:32]`` the excitation e1, both IEEE binary32.
``in_frame`` is 1 on the first beat of a frame. The source sends the samples
of the active channels of a frame in channel order. ``in_ready`` is low while
the 128-entry ingress queue is full, and from the assertion of ``core_rst_n``
until the core has left reset.

Channel assignment
------------------

Each accepted beat gets its channel at once, from the ``ACTIVE`` bits of the
channel table in that cycle and the channel of the previous kept beat:

- A beat with ``in_frame = 1`` goes to the lowest active channel. If an
  active channel lies above the channel of the previous kept beat, by the
  ``ACTIVE`` bits of the new beat's cycle, ``ERROR.SHORT_FRAME`` is set, and
  the channels it missed get no sample in that frame. So a whole frame
  followed by the activation of a higher channel sets it, and a frame beat
  that finds no active channel does not.
- A beat with ``in_frame = 0`` goes to the next active channel above the
  previous beat's channel.
- A beat that gets no channel is accepted and dropped, and
  ``ERROR.LONG_FRAME`` is set. This happens to a beat beyond the highest
  active channel, to every beat while no channel is active, and to every
  beat with ``in_frame = 0`` until a beat with ``in_frame = 1`` finds an
  active channel. After a reset, or after a frame beat that found no active
  channel, beats with ``in_frame = 0`` are therefore dropped even if the host
  has activated channels since.

The queue keeps with each sample its frame bit, its channel and a last bit,
which is set when the channel was the highest active channel at ingress. For
example, with channels 2, 5 and 9 active, a frame of three beats goes to 2, 5
and 9, and a fourth beat with ``in_frame = 0`` is dropped with
``LONG_FRAME``. A new frame after only two beats sets ``SHORT_FRAME``, and
channel 9 gets no sample in the cut frame.

``LONG_FRAME`` and ``SHORT_FRAME`` are set on the edge after the one that
accepts the beat.

Passes and egress order
=======================

A pass takes up to L samples from the head of the ingress queue, in order.
Sample j leaves the ingress queue, freeing its entry, on the edge three cycles
before lane j reaches step 0. It ends with a sample that has the last bit, and stops before a sample whose
channel is already in the pass. A pass starts when all of these hold:

1. ``CTRL.RUN`` is 1.
2. The previous pass started at least T = 968 cycles earlier.
3. The pass has L samples, or its last sample has the last bit, or the next
   queued sample repeats one of its channels.
4. The free egress entries, less the beats owed to passes in flight, cover the
   samples of the pass. The queue has 128 entries, and the beat offered at the
   port has already left them.

Rule 3 keeps a short frame from stalling the queue. A short frame has no
sample with the last bit, and the next frame's first beat may repeat a channel
of the pass that holds the short frame's remainder. Without rule 3 that pass
could neither take the beat nor start. The remainder of a short frame that is
the last one sent still waits in the queue, until the first beat of the next
frame arrives.

Lane 0 reaches step 0, the start of the pass, seven cycles after the edge that
accepts the beat that completes it (rule 3, whichever of its three cases),
five cycles after the edge that takes the egress beat that frees the entries
it waits for (rule 4), five cycles after the edge on which the core performs
the write that sets ``RUN`` (rule 1), and exactly T cycles after the previous
start when rule 2 holds last.

Sample j of a pass runs on lane j. The channel table entry of its channel is
read on the edge two cycles before lane j reaches step 0, so
``ROOT_BLOCK``, ``ADAPTOR_SET``, ``NL_MASK``, the pairing bits and the probe
selects are those in force then. A queued sample
runs even if its channel has been deactivated since it was accepted.

Egress
------

Every kept ingress sample gives one egress beat, and beats leave in the order
of their samples. ``out_data[31:0]`` is probe 0 and ``out_data[63:32]`` probe 1,
both IEEE binary32, and ``out_frame`` repeats the frame bit of the sample. A
beat transfers on a rising ``core_clk`` edge with ``out_valid`` and
``out_ready`` both high, and ``out_valid`` stays high with the same beat until
it is taken. Lane j writes its beat into the 128-entry egress queue at step
962 of its program, that is 962 + j cycles after lane 0 started the pass. The
sample's non-convergence flag is ORed into the channel's ``NONCONV`` bit with
its beat.

A probe word whose exponent field (bits 30:23) is all ones, which is an
infinity of either sign or any NaN, is replaced by +0.0 (``0x00000000``) as the
beat is written into the queue. Each probe is judged alone, so the other probe
of the beat passes unchanged. ``out_frame``, the order of the beats and their
timing are as in release 1.0, and the latency below still holds. Every finite
word passes bit for bit, the largest finite values ``0x7F7FFFFF`` and ``0xFF7FFFFF`` and -0.0
(``0x80000000``) included. A beat with a replaced probe sets
``ERROR.NONFINITE`` on the edge that writes it into the queue, the same edge
on which ``NONCONV`` takes the sample's flag. Release 1.0 has no guard and
passes every probe word unchanged.

The lanes return ``0x7FC00000`` for every NaN and flush subnormals to zero
(document *Hasparren-WDF engine specification*, section *Arithmetic*), so the
only non-finite words that reach the guard are ``0x7F800000`` (+inf),
``0xFF800000`` (-inf) and ``0x7FC00000``, and a test at the ports cannot
present other NaN codes to it. The guard acts on the egress words alone. The
states and warm-start voltages of a channel keep their infinite or NaN values,
so a channel that has diverged can give replaced probes and set ``NONFINITE``
in every later sample, until the host reloads it as it loads any channel
(section `Memory windows`_).

When the engine is empty and ``out_ready`` is high, the egress beat of a
sample transfers 972 cycles after the edge that accepted its ingress beat.
Lane 0 reaches step 0 seven cycles after that edge, writes the beat at step
962, and the beat reaches the port three cycles after the write, so the
latency is the egress step plus 10, whatever T is. The testbench's
``test=single`` run checks this
latency (figure ``bench_latency_cycles`` of
``signoff run signoff/wdf_engine.toml --only lock,design,bench``, 972 in the
sign-off run ``signoff-coefficients``).

While ``out_ready`` is high, a beat that was written into the queue at least
two cycles earlier is offered on the edge that takes the beat before it, so
queued beats leave back to back.

With every pass full, the engine needs T/L cycles per sample, 322.7 at L = 3.
A frame of 64 channels takes ``ceil(64/3) = 22`` passes, 21,296 core cycles,
so 64 channels run at frame rates up to about 49.3 kHz. The specified
throughput of 1,024/L cycles per channel sample gives one 64-channel frame
every 21,846 core cycles at L = 3, which ``test=paced_throughput`` runs. 32
channels (11 passes, 10,648 cycles) run at 96 kHz, which ``test=paced32``
runs. 64 channels at 96 kHz need six lanes.

APB
===

The APB port follows the APB protocol with wait states and error responses.
Addresses are byte addresses of 32-bit words, and every access is a whole
word. The bridge passes one access at a time to the core domain, where all
registers and memories live, so every access takes several ``apb_clk``
cycles with ``apb_pready`` low. An access ends with ``apb_pslverr = 1``, and
without effect, when its address is unaligned or unmapped, or when the APB
half sees the core in reset before the access starts. An access in progress
when the core is reset ends with ``apb_pslverr = 1``, except one that the core
half had already performed, which may also end normally. A read that ends
normally returns the word read before the reset (see `Resets`_ for a write
that may have reached a memory). With ``apb_pslverr = 1`` the read data has no
meaning. A write to a read-only register is ignored without error. Unused
register bits read as 0 and ignore writes. ``apb_prdata`` and ``apb_pslverr``
change only on the edge that raises ``apb_pready``, and hold their values
until the next access ends, except that an APB reset asserted in the cycle
before the edge that would raise ``apb_pready`` may change ``apb_prdata``. An
APB reset clears ``apb_pslverr`` and otherwise leaves ``apb_prdata`` as it
was.

Access time
-----------

We count an access in ``apb_clk`` cycles from the cycle in which its setup
phase starts to the edge that ends it with ``apb_pready`` high, so a transfer
without wait states would count two. A register access, and an access that
ends with a decode error, takes exactly five cycles, three of them wait
states. The bound of a memory window access is derived in `Requests that
meet`_.

A register access takes five because of the handshake between the halves. The
edge that ends the setup phase flips the request toggle. The core half sees
the flip on its second ``core_clk`` edge after it, through the two-flop
synchronizer, starts the access on the third, decodes it on the fourth and
performs it in the register block on the fifth, and its acknowledge toggle
flips on the sixth (the fifth after a decode error). With a crossing wire of
up to one core period each way and an extra edge in the core half's
synchronizer, the acknowledge reaches the APB half 3.8 to 8.6 ns after the
setup edge, clear of both ``apb_clk`` edges around it. The APB half's
synchronizer therefore takes it on the second edge and passes it on the third,
``apb_pready`` rises after the fourth, and the fifth ends the transfer.

An access that starts within four cycles after a reset port rises may take
longer:

=================================================  ==============================
Access starts within four cycles after             Longest access
=================================================  ==============================
``core_rst_n`` rises                               one cycle more than usual,
                                                   or it ends with ``apb_pslverr``
``apb_rst_n`` rises, alone or with ``core_rst_n``  three cycles more than usual
=================================================  ==============================

After a core reset, the APB half may still see the core in reset at the
setup edge. If it still does in the access phase, the access ends with
``apb_pslverr`` on the third edge, and otherwise the request leaves one edge
late. After an APB reset the half leaves reset on the second or third edge
after the release and issues a request on the edge after that, so an access
that starts in the first cycle after the release issues on its third or
fourth edge instead of the first. A register access that starts in the first
cycles after the release therefore ends within six cycles after a core reset
and within eight after an APB reset.

Registers
---------

===============  =================  ======  ============  ============================================
Address          Name               Access  Reset         Contents
===============  =================  ======  ============  ============================================
``0x0000``       ``ID``             RO      0x57440000+L  [31:16] 0x5744, [15:0] L
``0x0004``       ``CTRL``           RW      0             [0] ``RUN``, passes start only while 1
``0x0008``       ``STATUS``         RO      0             see below
``0x000C``       ``ERROR``          W1C     0             [0] ``LONG_FRAME``, [1] ``SHORT_FRAME``,
                                                              [2] ``NONFINITE``
``0x0010``       ``TOL``            RW      0             FP32 convergence tolerance
``0x0014``       ``PROGRAM``        RO      968           T, the program length in core cycles
``0x0018``       ``REVISION``       RO      1             revision, 1 in release 1.1
``0x0020``       ``NONCONV0``       W1C     0             bit c: channel c did not converge, c < 32
``0x0024``       ``NONCONV1``       W1C     0             bit c: channel 32 + c did not converge
``0x0040 + 4p``  ``NL_GRID_p``      RW      0             [15:0] base b, [23:16] exponent k, both signed
``0x0050 + 4p``  ``NL_COUPLE_p``    RW      0             FP32 Ebers-Moll coupling of port p
``0x0100 + 4c``  ``CHAN_c``         RW      0             channel table entry of channel c, see below
===============  =================  ======  ============  ============================================

p runs from 0 to 3 and c from 0 to 63. Every other address below ``0x0200`` is
unmapped. ``ERROR`` and ``NONCONV`` bits are sticky: an event sets them and a
write of 1 clears them. A bit that an event sets in the same cycle as the
write that clears it stays set.

``ERROR.NONFINITE`` is set by a beat with a replaced probe (section
`Egress`_). In release 1.0 bit 2 of ``ERROR`` is unused, and ``0x0018`` is
unmapped, so an access to it ends with ``apb_pslverr``.

``STATUS`` shows the core's live state:

=======  ====================================================================
Bits     Contents
=======  ====================================================================
[0]      ``BUSY``, a pass is in flight, from its start until the last lane ends
[15:8]   ingress queue occupancy, 0 to 128
[23:16]  egress beats waiting, 0 to 129: up to 128 in the queue and the beat
         offered at the port
=======  ====================================================================

``CHAN_c``:

=======  ===============  ==============================================================
Bits     Field            Meaning
=======  ===============  ==============================================================
[0]      ``ACTIVE``       the channel takes ingress samples
[5:1]    ``ROOT_BLOCK``   coefficient block of its root matrix, 0 to 31
[10:6]   ``ADAPTOR_SET``  set of its 32 adaptor coefficients, 0 to 31
[14:11]  ``NL_MASK``      bit p: root port p is nonlinear
[15]     ``PAIR01``       ports 0 and 1 are one transistor
[16]     ``PAIR23``       ports 2 and 3 are one transistor
[22:17]  ``PROBE0``       probe 0 select
[28:23]  ``PROBE1``       probe 1 select
=======  ===============  ==============================================================

A probe select s + 32 (32 to 63) gives the voltage across the element of slot
s, and a select below 32 the voltage at root port ``select mod 8``. A coupling
``NL_COUPLE_p`` applies to a channel only when it pairs p with its partner and
both ports are in its ``NL_MASK``. ``TOL`` is compared by magnitude, so its
sign is ignored. Table p, ``NL_GRID_p`` and ``NL_COUPLE_p`` serve root port p
of every channel.

Release identification
----------------------

``ID`` is the same in every release. Software tells release 1.0 from the
later ones by ``REVISION``, which reads 1 in releases 1.1 and 1.2 and ends
with ``apb_pslverr`` in release 1.0. Release 1.2 changes no register or
timing that software sees, only what a core reset does to the memories
(section `Resets`_), so ``REVISION`` does not tell it from release 1.1. A host
that reloads the coefficient and table memories after a core reset that came
during traffic works with every release. An
error from ``REVISION`` alone proves nothing, because every access also ends
with ``apb_pslverr`` while the core is in reset, and one that starts less
than four ``apb_clk`` cycles after the reset ends may do so too (section
`Resets`_). A successful ``ID`` read beforehand is not enough either. If
another agent pulses ``core_rst_n`` between the two reads, a ``REVISION`` read
that starts two cycles after the release can end with ``apb_pslverr`` on
a later release. Software therefore brackets the reads with a marker in a register
that a core reset clears:

1. Write a marker to ``CHAN_c`` of a channel that is not active and has no
   sample queued or in a pass, with ``ACTIVE`` = 0 and some other bit set (for
   example ``0x00000002``).
2. Read ``ID``.
3. Read ``REVISION``.
4. Read ``CHAN_c`` back.

If the ``REVISION`` read ends without error, the block is release 1.1 or 1.2
and the read data give the revision. Release 1.0 is concluded only when the
``REVISION`` read ends with ``apb_pslverr``, the other three accesses end
without error and the marker reads back unchanged. In every other case a core
reset has come between the accesses, and software repeats the procedure.

An entry with ``ACTIVE`` = 0 takes no ingress sample, and a channel without a
queued sample has no pass that reads its entry, so the marker has no effect on
traffic. The host later writes the whole entry when it activates the channel.
``TOL`` is also cleared by a core reset, but it is not suitable, because the
lanes read it live. Software normally identifies the release at start-up,
before it activates channels, when every ``CHAN_c`` is free.

Memory windows
--------------

===========  ===============================  ====================  ==========================================
Window       Address                          Index                 Macro word
===========  ===============================  ====================  ==========================================
Coefficient  ``0x2000 + 4 (64 block + w)``    block < 32, w < 64    bank ``w mod 4``, row ``8 block + w div 8``,
                                                                    word ``(w div 4) mod 2``
Table        ``0x4000 + 4 (4 (256 p + n)      p < 4, n < 256,       bank p, row n, word f
             + f)``                           f < 4
State        ``0x8000 + 4 (32 c + s)``        c < 64, s < 32        bank ``s mod 4``, row ``4 c + s div 8``,
                                                                    word ``(s div 4) mod 2``
Warm start   ``0xA000 + 4 (8 c + n)``         c < 64, n < 8         row c, word n
===========  ===============================  ====================  ==========================================

Word n of a macro row is bits ``32 n + 31`` to ``32 n``. Addresses from
``0x0200`` to ``0x1FFF`` and from ``0xA800`` up are unmapped. The words hold:

- Coefficient word ``w = 8 r + j`` of a block is ``S[r][j]``, the
  coefficient of incoming wave j in the wave b that the root sends back on
  port r.
- Table word f of row n in bank p is ``c0``, ``c1`` or ``c2`` of segment n of
  port p for f = 0, 1, 2. Word 3 is the adaptor coefficient of slot
  ``4 (n mod 8) + p`` of adaptor set ``n div 8``. So the coefficient of set q,
  slot s, lies in bank ``s mod 4``, row ``8 q + s div 4``, word 3. Segments 0
  and 255 of every table must have ``c2 = 0``.
- State word s of channel c is the state of slot s. The engine rewrites all 32
  states of a channel in every sample.
- Warm-start words 0 to 3 of channel c are the voltages of root ports 0 to 3,
  which the engine rewrites in every sample. Words 4 to 7 hold the structure
  of the subtrees, which the engine writes back as it read them. Slot s has the nibble in
  word ``4 + s div 8``, bits ``4 (s mod 8) + 3`` to ``4 (s mod 8)``. Its bit 3
  selects a parallel adaptor and its bits 2 to 0 the element: 0 none,
  1 capacitor, 2 inductor, 3 source e0, 4 source e1, 5 to 7 none.

For example, the adaptor coefficient of set 2, slot 6 is at
``0x4000 + 4 (4 (256 x 2 + 17) + 3) = 0x611C``, in row 17 of bank 2, whose
words 0 to 2 hold segment 17 of port 2.

Neither reset clears the memories. The host writes every word that a channel
uses before it sets the channel's ``ACTIVE`` bit: all 64 words of its root
block, its 32 adaptor coefficients, its 32 states, its warm-start row, and all
256 segments of every table that it uses as a nonlinear port.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - An APB memory access and lane requests on one bank
     - Lanes have priority. The APB access takes a cycle in which no lane
       requests the bank, and a write, which rewrites the whole macro row with
       the new word merged, takes a second such cycle at least three cycles
       later. If a lane writes the same row between the two, the access starts
       over, so the lane's words are kept. A lane writes a row at most once in
       a pass, so an access starts over at most once. At L = 3 no bank is
       requested for more than three cycles in a row, and an access waits at
       its bank at most 3 core cycles for a read and 6 for a write, a start-over
       included. With the clocks at 1.05 GHz and 100 MHz, an access to a
       memory window therefore ends at most six ``apb_clk`` cycles after its
       setup phase starts (figure ``bench_apb_wait_max`` of the testbench).
       The figures for other values of L come from
       ``python3 tests/model/test_bank_wait.py``, and every L waits less than
       a pass.
   * - The host rewrites words of a coefficient block, a table or an adaptor
       set that a pass is using
     - Per word, a lane reads either the old or the new word, and the order
       is free. One sample may use old words in some reads and new words in
       others. For a clean change the host writes a free block or set and
       then changes the channel's ``ROOT_BLOCK`` or ``ADAPTOR_SET``, which
       takes effect at the next pass handed to the lanes.
   * - The host writes a state or warm-start word of a channel that is in a
       pass
     - The lane writes the whole row back from what it read earlier in the
       pass, so the host's word may be lost. The host writes these rows only
       while the channel has no sample queued or in a pass, or while
       ``RUN = 0`` and ``BUSY = 0``. A read returns the old or the new word.
   * - The host changes the channel table while samples are queued
     - A queued sample keeps the channel that it got at ingress. Its entry is
       read at the start of its pass. Beats accepted after the write are
       assigned with the new ``ACTIVE`` bits.
   * - A frame that is short or long
     - The missing channels get no sample and ``SHORT_FRAME`` is set at the
       next frame's first beat. Surplus beats are dropped and set
       ``LONG_FRAME``. Later frames are assigned correctly.
   * - ``out_ready`` held low
     - Passes stop for lack of egress credit, the ingress queue fills and
       ``in_ready`` falls. No beat is lost or reordered, and traffic resumes
       when ``out_ready`` rises.
   * - ``TOL``, ``NL_GRID_p`` or ``NL_COUPLE_p`` written during a pass
     - The lanes read these registers live, so the change takes effect at
       some step of that pass, and the order is free. For a clean change the
       host clears ``RUN`` and waits for ``BUSY = 0``.
   * - ``RUN`` cleared during a pass
     - The pass completes and no new pass starts.
   * - A sticky flag cleared in the cycle in which an event sets it
     - The flag stays set.

Resets
======

``apb_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer of ``apb_clk``. ``core_rst_n`` clears ``in_ready`` and
``out_valid`` at once, and the rest of the core domain takes it through a
two-flop synchronizer of ``core_clk``, on assertion and on release, so every
register and memory pin of the core domain changes on a ``core_clk`` edge.
Each reset reaches the other domain only through a two-flop synchronizer
there, on assertion and on release. Each reset must be held low for at least
100 ns, which is 10 ``apb_clk`` cycles and 105 ``core_clk`` cycles, with both
clocks running. That covers the up to three ``core_clk`` cycles in which the
core takes its reset, the up to three ``apb_clk`` cycles in which the APB half
then learns of it, one more to end a pending transfer, and the overlap in
which both halves clear their handshake when both resets are asserted
together. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - ``in_ready`` and ``out_valid`` fall at once, before the next clock
       edge. On the second or third ``core_clk`` edge after the assertion, as
       the synchronizer resolves, the rest of the core domain returns to
       reset: every register, the channel table, the error and
       non-convergence flags, both queues with their samples and beats, and
       the passes in flight. Until then passes and register accesses go on.
       The memories keep their contents, and every row is written whole or
       not at all, but a channel that was in a pass may have some of its
       state rows and its warm-start voltages written and others not. The APB
       half ends a transfer in progress and every later one with
       ``apb_pslverr`` while it sees the core in reset. A write that ended
       that way may or may not have reached a memory.
   * - ``apb_rst_n`` alone
     - ``apb_pready`` falls at once and the APB half returns to reset. The
       core half drops an access that it has not yet performed. An access
       already performed stays done, and a memory write is performed whole or
       not at all. Passes, queues and registers go on undisturbed.
   * - Both
     - Both halves return to reset and clear their handshake toggles, in
       addition to all of the above.

After ``core_rst_n`` rises, the core leaves reset on the second or third
``core_clk`` edge, as the synchronizer resolves, and ``in_ready`` rises on the
next one. A beat offered in the first cycle
after the release waits for ``in_ready``. Because the channel table is then
empty, it is accepted and dropped with ``LONG_FRAME`` until the host activates
channels. An APB access whose setup phase starts at least four ``apb_clk``
cycles after ``core_rst_n`` rises completes normally. An earlier one ends
either normally or with ``apb_pslverr`` and no effect.

Releases 1.0 and 1.1 set the core's synchronizer at once, so the core
domain took its reset without a clock edge, and the chip enable of a bank
macro in use could change inside the macro's setup and hold around a
``core_clk`` edge. That macro's row, or its whole contents, was then
undefined.

After ``apb_rst_n`` rises, the APB half leaves reset on the second or third
``apb_clk`` edge. An access that starts in the first cycle after the release
is held with ``apb_pready`` low until then and completes normally. Section
`Access time`_ gives how long such accesses take.

Scan
====

In shift mode both clocks run at 10 ns in the same phase, with ``scan_en``
and ``scan_mode`` at 1. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]`` and differ in length by at most one flop. The ``apb_clk``
flops head one chain and are followed by a lockup latch. ``scan_en`` is the
test enable of every clock gate, and in ``scan_mode`` the reset
synchronizers pass ``core_rst_n`` and ``apb_rst_n`` straight through. The
chains are stitched in the layout, so in the RTL ``scan_out`` is tied low.
