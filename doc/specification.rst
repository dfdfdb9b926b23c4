==================================
Hasparren-WDF engine specification
==================================

The engine
==========

The ``wdf_engine`` block solves 64 wave digital filter circuits in IEEE
binary32, one circuit per channel. For every channel sample it takes two
excitations from the ingress port and returns two probe voltages on the egress
port. Every sample runs the same fixed program of T = 968 cycles on one of L
fused multiply-add lanes, so the timing of the engine never depends on the
data. L is a build parameter between 3 and 8 and is 3, set after the first
synthesis (see `Cell budget`_). The ports,
registers and memory windows are specified in the document *Hasparren-WDF
engine interface*.

What a channel computes
-----------------------

A channel's circuit is built around an R-type root adaptor with eight ports.
The root scatters with a full 8 x 8 matrix, ``b = S a``, where ``a`` holds the
eight waves that arrive at the root and ``b`` the eight that it sends back.
Ports 4 to 7 are always linear. Ports 0 to 3 are linear or nonlinear, as the
channel's ``NL_MASK`` says. A nonlinear port is a diode junction, or one
junction of a transistor. The two junctions of a transistor use ports 0 and 1
or ports 2 and 3, and the channel's ``PAIR01`` or ``PAIR23`` bit couples them
by the Ebers-Moll terms. Behind each linear root port hangs a subtree, a chain
of up to four three-port series or parallel adaptors with one element each.

Waves are voltage waves, so a port's voltage is ``v = (a + b)/2``. At a
nonlinear port we write ``i`` for the current into the device multiplied by
the port resistance, which gives ``a = v - i`` and ``b = v + i``. The four
nonlinear tables and their grid and coupling registers belong to the root
ports, not to the channels: table p describes the device on root port p of
every channel that makes port p nonlinear.

A sample goes through six steps:

1. The up-sweep reflects the element waves of every subtree up to its root
   port, deepest adaptor first.
2. The linear prediction ``c[r] = sum of S[r][c] a[c]`` over the linear ports
   c gives the part of ``b`` at each nonlinear port r that does not depend on
   the devices.
3. Newton iterations solve for the nonlinear port voltages, at most four,
   starting from the voltages of the channel's previous sample.
4. The reflection computes ``b = S a`` over all eight ports, with the final
   waves of the nonlinear ports.
5. The down-sweep takes each ``b[p]`` down its subtree and stores the new
   element states.
6. Two probes each give the voltage at a root port or across a slot's
   element.

For example, a diode clipper can use root port 0 for the diode
(``NL_MASK = 0001``), root port 4 for the input source with its series
resistor, and root port 5 for the capacitor. Ports 1 to 3, 6 and 7 are then
left as matched resistors with all their slots empty.

The Newton equation
-------------------

At the nonlinear ports the root gives ``b = S a + c``, with ``S`` restricted
to the nonlinear ports. With ``a = v - i`` and ``b = v + i`` this becomes
``F(v) = 2 i - c + M a = 0``, where ``M = I - S``. The port currents are
``i[p] = f[p](v[p]) + k[p] f[p^1](v[p^1])``, where ``f[p]`` comes from table p,
``p^1`` is the other port of p's pair and ``k[p]`` is the coupling
``NL_COUPLE_p`` (zero unless the channel pairs the two ports and both are
nonlinear). With ``g[p] = f[p]'(v[p])`` the Jacobian is
``J[r][c] = M[r][c] + g[c] N[r][c]``, where ``N = (I + S) K`` and ``K`` has
ones on its diagonal and ``k[q]`` at row q, column ``q^1``. ``M`` and ``N``
depend only on the channel's matrix and couplings, so the lane builds them
once per sample and each Jacobian entry then costs one FMA. Every iteration
solves ``J dv = F`` and sets ``v = v - dv``.

Execution model
===============

Passes and lanes
----------------

A pass takes up to L channel samples from the head of the ingress queue,
ending with the last sample of a frame, and gives sample j to lane j. Every lane runs the same program, lane j delayed by
exactly j cycles, so lane j executes step t in cycle ``start + t + j``. The
control word of each step comes from a program ROM, is registered for lane 0,
and travels from lane to lane through one register per lane. Each lane
decodes a step one cycle ahead, from the word on its chain input, and executes
it from its chain register a cycle later. The lanes therefore sit in a row
from west to east, and no control net spans the die.
Because the lanes are one cycle apart, two lanes never execute the same step
in the same cycle, which keeps the shared single-port banks free of conflicts
(see `Memories`_).

A pass starts when ``CTRL.RUN`` is set, the previous pass started at least T
cycles earlier, the pass is complete and the egress queue has room for all its
beats. The exact start rule is given in the interface document, section
*Passes and egress order*. A lane without a sample keeps its datapath still
for the whole pass, with its register groups gated and its operands held. A
channel that has converged is masked the same way for its remaining Newton
ops. Only the lane's control-word register keeps running in both cases,
because the lanes behind it depend on it.

Program length
--------------

A lane takes its sample at step 0 and makes its first request at step 8, one
bank rotation later, so no request has to be decoded from the sample in the
cycle in which it arrives (``START_STEP`` in ``model/wdf_program.py``). The
last memory request of the program is the egress write at step 962. The
program ends with it, at 963 steps, rounded up to a multiple of 8, so
T = 968. No drain follows the egress write. In lane 7 that write reaches its
macro in cycle start + 970, and lane 0 of a pass started T cycles later makes
its first request in cycle start + 976. ``check()`` in ``model/wdf_program.py``
keeps that order for any program. All figures of this section
and of `The program`_ come from ``python3 model/wdf_program.py``, which prints
the step listing and ends with ``T 968 ops 848 egress step 962``.

The requirements ask for about 1,024/L cycles per channel sample, and accept
any L from 3 to 8. We take that as the throughput of the block. At L = 3 it is
1,024/3 = 341.3 cycles per channel sample, or one frame of 64 channels every
``ceil(64 x 1,024 / L)`` = 21,846 core cycles, a frame rate of 48.06 kHz at
1.05 GHz. The last pass of a frame may start before the next frame arrives, so
64 channels cost ``ceil(64/L)`` passes a frame, whether or not they are full.
The program therefore has to satisfy ``T <= 1024 * 64 / (L * ceil(64/L))``,
rounded down to a multiple of 8:

===  ==========  ==========  ==============
L    ceil(64/L)  Bound on T  T = 968 fits
===  ==========  ==========  ==============
3    22          992         yes
4    16          1,024       yes
5    13          1,008       yes
6    11          992         yes
7    10          936         no
8    8           1,024       yes
===  ==========  ==========  ==============

At L = 3 a full pass costs 968/3 = 322.7 cycles per sample. A frame of 64
channels takes 22 passes, which is 21,296 core cycles against the 21,846 of
the throughput. The testbench's run ``test=paced_throughput`` offers 64
channels at that interval, derived from the lane count that the ``ID``
register gives, and checks that it is kept exactly. It also checks that no
ingress beat is held back, that the backlog does not grow from frame to frame,
and that each frame's last beat leaves before the next frame is offered
(figure ``bench_throughput_frame_margin_cycles``). L = 7 is excluded unless
the program is shortened to 936.

The requirements' 64 channels at 96 kHz is their case of the planned six lanes
(about 171 cycles per channel sample), not a target of its own, and this
three-lane block does not carry it. A 96 kHz frame lasts 10,937 core cycles,
and 64 channels take 22 passes, 21,296 cycles. A shorter program cannot make
up for it, since the 22 passes would need T of at most 497, fewer cycles than
the 848 operations that each lane issues in a pass through its one multiply-add
port. Three lanes stay because they come nearest the planned 80,000 cells
(81,489 synthesized). Six lanes synthesized to 146,280 cells (run record
*Lane count from the first synthesis*), beyond what one sign-off level fits on
this machine. A six-lane derivative would need about 21,600 cells more per
added lane, an outline about 1.8 times the area, and either a partition of the
lanes hardened as a level of its own or a smaller lane (the record gives 18,500
cells a lane with the plan's 81-word register file and two read ports). Its
program would keep T = 968, within the bound of 992.

The tight case that three lanes carry at 96 kHz is 32 channels, which take 11
passes (10,648 cycles) a frame. ``test=paced32`` paces every other channel at
96 kHz. The last pass of each frame holds two samples and starts as soon as
channel 62 is queued, and every frame's last beat must leave before the next
frame is offered. The bench check of the sign-off run ``signoff-coefficients``
gives 281 cycles to spare in the worst frame (figure
``bench_frame_margin_cycles``) of the 289 that the passes leave.

At full load the testbench measures 329.53 cycles per sample
(``test=workload``, figure ``bench_sample_cycles`` of the sign-off run
``signoff-coefficients``). That is 988.6 lane cycles per sample at three
lanes, within the 1,024 of the requirements. It lies above 322.7 because the
last pass of each 64-channel frame carries a single sample.

The program
===========

Scheduling
----------

The model builds the program as an op list in program order, with the memory
requests beside the ops, and then schedules it issue by issue. A lane issues
one op per step. The dependences come from program order over the register
file words, the memory capture registers and the flags. A read waits for the
latest earlier write of its location, a write waits until the earlier reads
of its location have issued, and two writes of one location land in program
order. Entries of ``J`` and ``F`` that may alias after a row exchange count as
the same location. The latencies are:

=============================  ========  ===================================
Producer                       Latency   Meaning
=============================  ========  ===================================
FMA                            5         issued at t, read by an op at t + 5
Memory read                    4         requested at t, used at t + 4
Warm-start read                5         requested at t, used at t + 5
Comparator flag                1         pivot search and flags
Row exchange                   2         NR4 or ITER at t, rows used at t + 2
=============================  ========  ===================================

A memory read is registered in the lane at the end of step t, samples the
macro at the end of t + 1, reaches the bank output register at the end of
t + 2 and the lane's capture register at the end of t + 3. The lane decodes
each step a cycle before it executes it, and the decode reads the subtree
structure from the warm-start row and addresses rows through the pivot
permutation. These two therefore get one cycle more than a memory read and a
flag (``DECODE_LATENCY`` in ``model/wdf_program.py``).

The list scheduler gives each op the length of its longest path to the end of
the program as its priority. In every step it places the ready op of highest
priority, the earlier op in program order winning a tie, subject to the
memory rules of `Memories`_. An evaluation is placed as one unit: its ALIGN
takes step s and its three FMAs take steps s + 4, s + 5 and s + 9, which must
all be free. Nothing is placed before step 8 (see `Program length`_). Of the
968 steps, 848 issue an op and 120 issue none.

Phases in the schedule
----------------------

The phases overlap, because the scheduler fills the gaps of each dependency
chain with ops from other phases. The steps below are the first and last ops
of each phase in the listing.

==================================================  ===================  ========
Phase                                               Ops                  Steps
==================================================  ===================  ========
Sample taken, no request                            none                 0-7
Warm-start and state reads, up-sweep                UP1, UP2             8-118
Newton constants ``M`` and ``N``                    MSET, NSET1, NSET2   12-192
Port voltages from the warm-start row               VCP                  106-180
Linear prediction ``c``                             PRD                  93-225
Newton iteration 0                                  ALIGN to ITER        111-296
Newton iteration 1                                  ALIGN to ITER        298-451
Newton iteration 2                                  ALIGN to ITER        453-606
Newton iteration 3                                  ALIGN to ITER        608-762
Reflection of the linear ports                      RHI                  267-596
Incident waves of the nonlinear ports               AN, warm write       759-766
Reflection ``b = S a``                              RLO                  768-842
Down-sweep and state writes                         DN1, DN2, DN3        789-958
Probes and egress beat                              PR1, PR2             951-962
==================================================  ===================  ========

Iterations 1 and 2 take 155 steps from one ITER to the next, and iteration 3
takes 156. The chain runs from the evaluation of port 0 to the first
reciprocal (39 steps), through the three later pivot steps (33, 32 and 31
steps), to ITER (18 steps, 19 in iteration 3), and two steps later the next
evaluation starts. Pivot step k takes six FMA latencies plus one step for each
of its 4 - k searched rows. The reciprocal of step k - 1 feeds MUL, which
feeds UPD of column k, which feeds the search of rows k to 3, and NR1 to NR4
follow. Iteration 0 is longer because it shares its slots with the constants and
the prediction. This part of the listing shows the evaluation of port 0 at its
fixed offsets, and pivot step 1 of iteration 2 filled with off-path ops::

     453 ALIGN port=0
     457 EVT port=0
     458 EVG port=0
     462 EVI port=0
     ...
     492 NR4 step=0
     493 AJ port=0
     494 RS0 row=0
     497 MUL step=0 row=1
     502 UPD step=0 row=1 column=1
     507 SRCH step=1 row=1
     508 SRCH step=1 row=2
     509 SRCH step=1 row=3
     510 NR1 step=1
     515 NR2 step=1
     520 NR3 step=1
     525 NR4 step=1

Program ROM
-----------

The plan generated the phases from nested loop counters. We replaced them with
a program ROM, ``rtl/wdf_program_rom.sv``, which ``model/gen_program_rom.py``
generates from the model's schedule together with the package that holds its
field layout and op codes. The issue-by-issue schedule packs the evaluations,
the pivot steps and the ops that fill their gaps irregularly, and that packing
is what brings T to 968 within the bound of 992. Loop counters would need a
special case for nearly every step to reproduce it. One ROM serves all lanes,
because the control word travels down the lane row, so its cost does not grow
with L. And the RTL executes the model's order by construction, which keeps
every rounding point of the RTL equal to the model's. The ROM is a constant
case table of 968 words, of which 876 are not zero and appear as case items
(``grep -c "10'd" rtl/wdf_program_rom.sv``).

The control word has 37 bits, least significant field first:

=================  ======  ======================================================
Field              Bits    Meaning
=================  ======  ======================================================
``op``             6       op kind, zero for no op
``index``          5       slot, port, row, probe or iteration of the op
``column``         3       column of the op
``step``           2       pivot step of the op
``coef_read``      1       coefficient read
``coef_bank``      2       coefficient bank
``coef_row``       3       row of the root block
``state_read``     1       state read
``state_write``    1       state write
``state_bank``     2       state bank
``state_level``    2       subtree level, the row within the channel
``table_read``     1       adaptor-coefficient read
``table_slot``     5       slot of the adaptor coefficient
``warm_read``      1       warm-start read
``warm_write``     1       warm-start write
``egress_write``   1       egress beat
=================  ======  ======================================================

Arithmetic
==========

FP32 rules
----------

Every op is one fused multiply-add ``fma(x, y, z) = x y + z`` with a single
rounding to nearest even. The lane reads subnormal operands as zeros of their
sign and flushes a subnormal result to a zero of its sign. Tininess is judged
after rounding, so a result that rounds up to 2^-126 stays normal. A result
beyond the largest finite value becomes infinity. Any NaN operand, ``inf x 0``
and ``inf - inf`` give the canonical NaN ``0x7FC00000``. An exact zero sum of
nonzero terms is +0. A zero product plus a zero addend is -0 only when both
are negative, and a zero product plus a nonzero addend returns the addend.
Negation flips the sign bit and does not round.

Reciprocals
-----------

A pivot ``d`` with exponent field ``e`` and fraction bits ``m8 = d[22:15]``
gets the seed

``R(m8) = floor(2^18 / (512 + 2 m8 + 1) + 1/2)``

which lies in 256 to 511 and approximates 512 over the midpoint of the
significand interval. The seed ``y0`` keeps the sign of ``d``, has the
exponent field ``253 - e`` and the fraction ``R(m8) mod 256`` in bits 22:15,
with bits 14:0 zero. Its relative error is at most 0.29% over all 256
intervals. A pivot with ``e >= 253`` gets a zero seed. Two Newton-Raphson
refinements follow, each of two FMAs:

``e1 = fma(-d, y0, 1)``, ``y1 = fma(y0, e1, y0)``,
``e2 = fma(-d, y1, 1)``, ``y = fma(y1, e2, y1)``.

Each refinement squares the relative error, so after the second the error is
set by the rounding of the FMAs.

Ops
---

The table gives every op as the model computes it, in operand order. The
notation is:

- ``S[r][c]`` is the channel's root matrix and ``Sn[r][c]`` the same entry
  when r and c are both nonlinear ports of the channel, +0 otherwise.
- ``k[p]`` is the coupling of port p, ``d[r][c]`` is 1 on the diagonal and +0
  elsewhere, and ``p^1`` is the other port of p's pair.
- ``P(r)`` is the register row of logical row r (see `Pivoting`_).
- For slot s, ``e[s]`` is its element wave, ``gamma[s]`` its adaptor
  coefficient, ``u[s]`` its up wave (``U[s]`` for a parallel adaptor,
  ``-U[s]`` for a series one), ``w[s] = u[s+8]`` its child's up wave (+0 for
  s >= 24) and ``in[s]`` the wave arriving from its parent.
- ``a[c]`` is the wave that root port c sends into the root: ``u[c]`` for a
  linear port and, after AN, ``FY[c]`` for a nonlinear one.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Op
     - Instances
     - Result
   * - UP1
     - slot s
     - series ``U[s] = fma(e[s], 1, w[s])``, parallel ``U[s] = fma(e[s], 1, -w[s])``
   * - UP2
     - slot s
     - parallel ``U[s] = fma(gamma[s], U[s], w[s])``, series no write
   * - VCP
     - port p
     - ``V[p] = fma(warm word p, 1, -0)``
   * - MSET
     - r, c < 4
     - ``M[r][c] = fma(Sn[r][c], -1, d[r][c])``
   * - NSET1
     - r, c < 4
     - ``N[r][c] = fma(Sn[r][c^1], k[c^1], Sn[r][c])``
   * - NSET2
     - r = c or r = c^1
     - ``N[r][c] = fma(1, 1, N[r][c])`` for r = c, ``fma(k[r], 1, N[r][c])`` for r = c^1
   * - PRD
     - r < 4, c = 0 to 7 in order
     - ``C[r] = fma(S[r][c], a[c], C[r])`` with ``a[c] = +0`` for a nonlinear c and addend +0 at c = 0
   * - ALIGN
     - port p
     - segment n and offset ``x[p]`` from ``V[p]``, read of row n of table p (see `Nonlinear ports`_)
   * - EVT
     - port p
     - ``A[p] = fma(x[p], c2, c1)``
   * - EVG
     - port p
     - ``G[p] = fma(2 x[p], c2, c1)``, +0 for a linear port
   * - EVI
     - port p
     - ``FY[p] = fma(x[p], A[p], c0)``, +0 for a linear port
   * - JB
     - r, c < 4
     - ``J[r][c] = fma(G[c], N[r][c], M[r][c])``
   * - CUR
     - port p
     - ``I[p] = fma(k[p], FY[p^1], FY[p])``
   * - AJ
     - port p
     - ``A[p] = fma(I[p], -1, V[p])``
   * - RS0
     - row r
     - ``F[r] = fma(I[r], 2, -C[r])``, +0 for a linear row
   * - RSM
     - r, c = 0 to 3 in order
     - ``F[r] = fma(M[r][c], A[c], F[r])``, +0 for a linear row
   * - SRCH
     - step k, r = k to 3
     - pivot search (see `Pivoting`_)
   * - NR1
     - step k
     - ``E = fma(-d, y0, 1)``
   * - NR2
     - step k
     - ``Y[k] = fma(y0, E, y0)``
   * - NR3
     - step k
     - ``E = fma(-d, Y[k], 1)``
   * - NR4
     - step k
     - ``Y[k] = fma(Y[k], E, Y[k])``, and the row exchange
   * - MUL
     - k < 3, r != k
     - ``J[P(r)][k] = fma(J[P(r)][k], Y[k], +0)``
   * - UPD
     - k < 3, r != k, c > k
     - ``J[P(r)][c] = fma(-J[P(r)][k], J[P(k)][c], J[P(r)][c])``
   * - UPF
     - k < 3, r != k
     - ``F[P(r)] = fma(-J[P(r)][k], F[P(k)], F[P(r)])``
   * - DVW
     - r < 3
     - ``A[r] = fma(F[P(r)], Y[r], +0)``
   * - DVR
     - r < 3
     - ``G[r] = fma(J[P(r)][3], Y[r], +0)``
   * - DV
     - row 3
     - ``A[3] = fma(F[P(3)], Y[3], +0)``
   * - DVB
     - r < 3
     - ``A[r] = fma(-G[r], A[3], A[r])``
   * - VUP
     - port p
     - ``V[p] = fma(A[p], -1, V[p])`` unless suppressed, and the iteration flags
   * - ITER
     - iteration
     - convergence decision (see `Convergence`_)
   * - RHI
     - r < 8, c = 4 to 7 in order
     - ``RH[r] = fma(S[r][c], u[c], RH[r])`` with addend +0 at c = 4
   * - AN
     - port p
     - ``FY[p] = fma(I[p], -1, V[p])``
   * - RLO
     - r < 8, c = 0 to 3 in order
     - ``B[r] = fma(S[r][c], a[c], RH[r])`` at c = 0, ``fma(S[r][c], a[c], B[r])`` after
   * - DN1
     - slot s
     - parallel ``S1 = fma(in[s], 1, U[s])``, series ``S1 = fma(U[s], 1, in[s])``
   * - DN2
     - slot s
     - parallel ``n[s] = fma(e[s], -1, S1)``, series ``n[s] = fma(-gamma[s], S1, e[s])``, stored in ``NS`` and as the slot's new state
   * - DN3
     - slot s < 24
     - parallel ``in[s+8] = fma(w[s], -1, S1)``, series ``in[s+8] = fma(NS, -1, -in[s])``
   * - PR1
     - probe q
     - ``PH[q] = fma(beta, 1/2, -0)``
   * - PR2
     - probe q
     - probe q ``= fma(alpha, 1/2, PH[q])``

``2 x[p]`` in EVG is formed by adding one to the exponent field of ``x[p]``,
and a zero stays zero. ``c0``, ``c1`` and ``c2`` are the fields of the table
row that the port's ALIGN read. The probe operands ``alpha`` and ``beta`` are
given in `Probes`_.

Newton special cases
====================

Pivoting
--------

The lane never moves rows in the register file. It keeps a permutation of the
four logical rows, which starts as the identity in every iteration. SRCH of
step k visits logical rows k to 3 in order and keeps the row whose entry
``J[P(r)][k]`` has the largest magnitude, comparing the flushed bit patterns
without sign as unsigned integers. A subnormal therefore counts as zero, a NaN
ranks above infinity, and on a tie the earlier row stays. NR4 exchanges the
chosen row with row k in the permutation. MUL, UPD and UPF address rows
through the permutation after that exchange, SRCH through the one before it.
Step 3 searches only row 3 and exchanges nothing.

This is Gauss-Jordan elimination of columns 0 to 2 with partial pivoting.
MUL scales column k of every other row by the reciprocal of the pivot, so it
holds the multipliers, and UPD and UPF subtract the multiple of the unscaled
pivot row from every other row, above and below, in the columns right of k.
After step 2 each row r < 3 reads ``J[r][r] dv[r] + J[r][3] dv[3] = F[r]``
and row 3 reads ``J[3][3] dv[3] = F[3]``. The back substitution of the last
column then gives ``dv[3] = F[3] y[3]`` (DV) and
``dv[r] = F[r] y[r] - (J[r][3] y[r]) dv[3]`` (DVW, DVR and DVB), where
``y[r]`` is the reciprocal of pivot r.

Zero and flushed pivots
-----------------------

A chosen pivot whose exponent field is below 67, so that ``|d| < 2^-60``,
includes every zero and flushed value. The lane replaces such a pivot by
2^-20 with the pivot's sign (``0x35800000``, or ``0xB5800000`` for a negative
pivot and for -0), applies the update as usual and sets the sample's
non-convergence flag. A NaN pivot stays NaN and makes the update NaN, which
the update check catches. The threshold keeps the reciprocal, at most 2^60,
and the products that use it far from overflow.

Update check
------------

VUP applies ``v = v - dv`` only when ``dv`` is finite and ``|dv| < 2^64``,
that is with an exponent field below 191. Otherwise the port keeps its
voltage, the iteration cannot converge, and the sample's non-convergence flag
is set. VUP checks the update of every port, so a suppressed update on a
linear port also prevents convergence and sets the flag. A NaN voltage in the
warm-start row shows this case. ALIGN evaluates
a NaN voltage as 0 V, but ``F`` and ``dv`` become NaN, so every update is
suppressed, the flag is set in every sample, and the NaN stays in the
warm-start row until the host rewrites it.

Convergence
-----------

An iteration converges when no update was suppressed and ``|dv| <= |TOL|`` on
every nonlinear port. The comparison uses magnitudes with subnormals as zero,
so the sign of ``TOL`` is ignored, and a NaN ``dv`` never passes. It compares
bits 30:0 of ``dv`` and ``TOL`` as unsigned integers, as the pivot search
does, so a NaN ``TOL`` passes every ``dv`` that is not a NaN. The update of
the converging iteration is still applied. ITER then masks every Newton op
(ALIGN to ITER in the op table) for the rest of the program, so the register
file keeps its converged values while the lane's datapath is gated. With the
reset value ``TOL = 0`` a channel converges only when all its updates are
zero.

The sample's non-convergence flag is set by a replaced pivot, by a suppressed
update, or when the fourth iteration has not converged. With the egress beat
it is ORed into the channel's sticky bit in ``NONCONV0`` or ``NONCONV1``.

After the last executed iteration, AN forms the incident waves of the
nonlinear ports as ``a[p] = v[p] - i[p]``, from the updated voltages and the
currents of the last evaluation. The warm-start write then stores the four
voltages for the channel's next sample.

Nonlinear ports
===============

Segments
--------

Table p covers a voltage range in 256 segments of width ``2^k``. ``NL_GRID_p``
holds the signed base ``b`` and the signed exponent ``k``, and segment n spans
``(b + n) 2^k`` to ``(b + n + 1) 2^k``. Each row of table bank p holds
``c0``, ``c1`` and ``c2`` of one segment, and the device current is
``f(x) = c0 + c1 x + c2 x^2`` with ``x`` the offset from the segment's start,
so ``g(x) = c1 + 2 c2 x``. The lane computes them as ``t = c1 + x c2``,
``g = c1 + (2x) c2`` and ``i = c0 + x t``.

ALIGN computes the segment and the offset from the port voltage ``v``:

1. ``q = floor(v 2^-k)``, saturated to ``+/-2^22``.
2. ``n = q - b``, clamped to 0 to 255.
3. ``x = v' - (b + n) 2^k``, rounded once to FP32, where ``v'`` is ``v``
   saturated to ``+/-2^22 2^k``. A zero offset is +0.

A NaN voltage counts as 0 and an infinite one saturates. Only the index is
clamped. Outside the table the offset goes on growing, so the end segment's
polynomial continues beyond the table. Segments 0 and 255 must have
``c2 = 0``, which makes the current continue along a straight line with a
constant conductance.

For example, with ``b = -64`` and ``k = -8`` the table covers -0.25 V to
0.75 V in steps of 3.9 mV. A voltage of 0.6 V gives ``q = 153``, segment 217
and an offset of about 2.34 mV. A voltage of 1.0 V gives ``q = 256`` and
segment 255, and its offset of 0.2539 V extends the last segment's line far
beyond its width.

Evaluation timing
-----------------

ALIGN at step s reads ``V[p]`` and requests row n of table bank p. The row
reaches the lane for step s + 4, where EVT issues, and EVG follows at s + 5.
EVI issues at s + 9, when ``t`` from EVT is ready, and its current is ready at
s + 14. The evaluation therefore returns exactly within the 14-cycle bound of
the requirements, table read included. The scheduler reserves all four steps
when it places the ALIGN.

Subtrees
========

Slot s belongs to root port ``s mod 8`` at level ``s div 8``. The adaptor at
level 0 connects to its root port through its parent port. Its child port
carries the adaptor of the next level of the same root port, so every root
port has a chain of up to four adaptors, within the plan's limit of six
levels. Each adaptor has one element on its third port. The up-sweep runs
level 3 first and the down-sweep level 0 first, in the position order 0, 4,
1, 5, 2, 6, 3, 7 that alternates the banks.

The structure of slot s is a nibble in the upper half of the channel's
warm-start row. Bit 3 selects a parallel adaptor (1) or a series one (0), and
bits 2 to 0 give the element:

====  ===========================  ======================
Kind  Element                      Element wave ``e[s]``
====  ===========================  ======================
0     none (matched resistor)      +0
1     capacitor                    state
2     inductor                     -state
3     resistive source e0          excitation e0
4     resistive source e1          excitation e1
5-7   none                         +0
====  ===========================  ======================

The state of a slot is the wave that last arrived at its element. DN2 writes
it for every slot, whatever its kind.

The adaptor coefficient ``gamma[s]`` belongs to the element port. With the
parent port adapted, a series adaptor has ``gamma = R_e / (R_e + R_c)`` and a
parallel one ``gamma = G_e / (G_e + G_c)``, where ``e`` is the element port and
``c`` the child port. The parent port's wave up is then ``-(a_e + a_c)`` for a
series adaptor and ``a_c + gamma (a_e - a_c)`` for a parallel one, which is
what UP1 and UP2 compute. A leaf uses ``gamma = 1``, which makes its child
port a short circuit (series) or an open circuit (parallel), and the slots
below it stay empty. The slots of a nonlinear root port do not affect the
root, which takes that port's wave from the device, but the sweeps run on them
as on any slot, and the down-sweep takes ``b[p]`` as the wave arriving at
level 0.

For example, an RC low-pass on root port 4 uses slot 4 as a series adaptor
with the source e0 (nibble ``0x3`` in bits 19:16 of warm word 4) and slot 12
as a parallel adaptor with the capacitor (nibble ``0x9`` in bits 19:16 of
warm word 5), with ``gamma[12] = 1``. Slots 20 and 28 stay empty.

Probes
======

Each ``PROBE`` field of a channel selects a voltage. A value s + 32 (32 to 63)
gives the voltage across slot s's element, with ``alpha = e[s]`` and
``beta = n[s]``. A value below 32 gives the voltage at root port
``select mod 8``, with ``alpha = a[p]`` and ``beta = B[p]``. Either way the
probe is ``(alpha + beta)/2`` as PR1 and PR2 compute it.

Register file
=============

Each lane has a register file of 121 words of 32 bits in flip-flops. Every
region is aligned to its size, so a word's address is the region's base
concatenated with the index.

========  ====  =====  ========================================================
Region    Base  Words  Contents
========  ====  =====  ========================================================
``U``     0     32     up waves of the 32 slots
``M``     32    16     ``I - S`` at the nonlinear ports
``N``     48    16     ``(I + S) K``
``J``     64    16     Jacobian, then the elimination
``RH``    80    8      reflection of the linear ports 4 to 7
``V``     88    4      port voltages
``F``     92    4      residual
``FY``    96    4      evaluated currents, then the incident waves ``a``
``I``     100   4      coupled currents
``G``     104   4      conductances, then ``J[r][3] y[r]``
``A``     108   4      ``t``, then ``a = v - i``, then ``dv``
``C``     112   4      linear prediction
``Y``     116   4      pivot reciprocals
``E``     120   1      refinement error
========  ====  =====  ========================================================

After the Newton iterations the reflection and the down-sweep reuse dead
regions. ``B`` (8 words) lies on ``M`` from 32, ``AP`` (16 words, the incoming
waves of two alternating levels) from 40, ``S1`` (8 words) on ``J`` from 64,
``NS`` (8 words) from 72, and the two probe halves ``PH`` on ``I`` from 100.

The liveness count sets the size. During the Newton iterations every region
above is live at once. The down-sweep needs all 32 up waves again, the
Jacobian needs ``M`` and ``N`` in every iteration, and ``RH`` is filled into
the Newton phase and read by RLO afterwards. This gives 32 + 16 + 16 + 16 + 8
+ 8 x 4 + 1 = 121 words, above the plan's estimate of about 76 mainly because
of ``M``, ``N`` and ``RH``, which take 40 words. Keeping ``M`` and ``N`` makes
each Jacobian entry a single FMA, and filling the linear part of the
reflection into the Newton phase takes its 32 FMAs off the tail of the
program.

Memories
========

All macros are the kit's SRAM abstracts, each behind a wrapper module.

=====================  =====  ====================  ===========================================================
Macro                  Count  Role                  Contents
=====================  =====  ====================  ===========================================================
fakeram_256x64         4      coefficient banks     32 root matrices of 8 x 8, word w of a block in bank w mod 4
fakeram_256x128        4      table banks           bank p: 256 segments of port p, and 256 adaptor coefficients
fakeram_256x64         4      state banks           32 states per channel, word w in bank w mod 4
fakeram7_64x256        1      warm start            per channel, four port voltages and 32 structure nibbles
fakeregfile_128x64     2      sample queues         ingress excitations and egress probes, 128 entries each
=====================  =====  ====================  ===========================================================

The exact addresses of every word are given in the interface document,
section *Memory windows*. The capacity is 32 root matrices and 32 adaptor sets
of 32 coefficients, which channels may share, and 64 channels, each with its
own 32 states, four voltages and structure.

Bank rotation
-------------

A lane uses a bank group in three ways, and the schedule obeys one rule for
each:

1. Coefficient reads, state reads and writes, and adaptor-coefficient reads of
   the table banks happen only at even steps t, on bank ``(t/2) mod 4``.
2. A table read for an evaluation lies at least 8 steps, modulo T, from every
   adaptor-coefficient read, and two evaluations of the same port lie at least
   8 steps apart.
3. The warm-start read (step 8) and write (step 766) lie at least 8 steps
   apart modulo T.

Two lanes in one cycle are 1 to L - 1 steps apart. At an odd distance one of
them is at an odd step, and at a distance of 2, 4 or 6 their rotated banks
differ, so rule 1 holds for L up to 8. Rules 2 and 3 cover the requests
outside the rotation by keeping them further apart than any two lanes. The
model checks all three rules, and that T is a multiple of 8 and at most 992,
every time it builds the program. The RTL also asserts that no macro ever
sees two lane requests in one cycle.

Capture registers
-----------------

Every bank's read data is registered beside the bank and broadcast to all
lanes. Each lane captures it again in one register per bank of the coefficient,
state and table groups, which holds the row until the next read of the same
bank. The schedule may therefore use a row several steps after its read. Slots
s and s + 4 of a level keep their adaptor coefficients in the same table bank,
so each sweep reads the coefficients of slots 0 to 3 of a level, uses them, and
only then reads those of slots 4 to 7. The program's order makes the scheduler
keep that order. Reading all eight first, as the program did until run
``coefficient-order``, gave slot s the coefficient of s + 4. Keeping the order
costs the down-sweep 15 steps and brings T from 952 to 968. The down-sweep
merges each new state into the state capture register of its bank and writes
the row back from there.

Changes from the plan
=====================

=====================================================  ====================================================================
Change                                                 Reason
=====================================================  ====================================================================
Program ROM instead of nested loop counters            See `Program ROM`_.
Adaptor coefficients in word 3 of each table row,      32 root matrices fill the coefficient banks, so subtree coefficients
so all 32 coefficient blocks hold root matrices        there would halve the circuits. The 1,024 free table words hold 32
                                                       sets of 32.
``d2`` no longer stored, the lane doubles ``x``        Frees the table word for the adaptor coefficient. Doubling is an
                                                       exponent increment, exact and outside the FMA.
Warm-start row holds the four port voltages, not the   Newton starts from the voltages, and the up-sweep recomputes the
eight root waves                                       linear waves.
Structure nibbles in the upper half of each            The four words were free, and the structure is read with the
warm-start row                                         voltages at step 8 at no extra request.
Flip-flop capture registers per bank in each lane      Rows stay usable after their read, which the packed schedule needs.
Four fixed levels of eight slots                       Fixed depth makes the sweeps part of one fixed program.
Register file of 121 words instead of at least 80      See `Register file`_.
Evaluation at ALIGN, +4, +5, +9, on the 14-cycle       The row passes the bank output register and the lane's capture
bound instead of one cycle inside it                   register, one cycle more than the plan assumed.
T = 968 instead of 936                                 The issue-by-issue schedule with one issue port, no request before
                                                       step 8, the decode a cycle ahead and the coefficient order of the
                                                       sweeps (see `Capture registers`_), within 992.
Each lane decodes a step a cycle ahead, from its       Decoding the chain register and reading the register file in one
chain input                                            cycle missed the clock at placement (run record *Decode a cycle
                                                       ahead, and setup repair at placement*).
L = 3 instead of 6                                     Six lanes synthesized to 152,805 cells, see `Cell budget`_.
Offset unclamped, ``c2 = 0`` in the end segments       A clamped offset made Newton crawl back after an overshoot.
Tiny pivot replaced by +/-2^-20, update applied        Suppressing the update repeated the same failure next iteration.
A pass also starts when its next sample repeats one    After a short frame a pass cut by a repeated channel would wait
of its channels                                        forever for a last bit.
=====================================================  ====================================================================

Floorplan
=========

Outline
-------

The die is a rectangle 1.5 times as wide as it is tall, at 62% starting
utilization, with the macros counted in the utilized area as the floorplan
command counts them. The macro area follows from the kit's abstracts:

=====================  =====  ==================  =========
Macro                  Count  Size (um)           Area (um2)
=====================  =====  ==================  =========
fakeram_256x64         8      16.72 x 42.0        5,617.9
fakeram_256x128        4      16.72 x 84.0        5,617.9
fakeram7_64x256        1      33.25 x 46.8        1,556.1
fakeregfile_128x64     2      8.36 x 33.6         561.8
Total                  15                         13,353.7
=====================  =====  ==================  =========

With ``A`` the standard-cell area of the synthesized netlist, the core must
hold ``(A + 13,354 um2) / 0.62``. The die is the core with a margin of
2.16 um all round, and it is the die that is 1.5 times as wide as it is tall.
The core height is rounded to a whole number of rows of 0.270 um and the die
width to a whole site of 0.054 um.

The RTL is frozen at commit ``b013fec``, and the outline with it. The
outline was derived from the netlist of the layout runs before the clock gates
above the lanes went in, where synthesis gave 82,700 cells of 12,135 um2, so
the core needs 41,111 um2 and comes out at 610 rows. The frozen RTL
synthesizes to 12,118 um2, 62.06% of the same core with the macros counted:

==========================  ========================================
Outline                     Frozen value
==========================  ========================================
Die                         253.530 x 169.020 um (aspect 1.500)
Core                        249.210 x 164.700 um, 610 rows
Margin                      2.16 um on every side
Starting utilization        62.1% with the macros counted
==========================  ========================================

The floorplan stage takes the frozen row count in place of the derived one
and still prints the derivation (``floorplan_size.txt``), so a later netlist
that would need another outline is seen at once. After RTL freeze an RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

Placement
---------

Data flows from west to east, as the lanes do. Ingress pins are on the west
edge, egress pins on the east edge, APB and scan pins on the north edge, and
``core_clk`` with ``core_rst_n`` at the centre of the south edge.

::

   north:  APB and scan pins | APB bridge, channel table, warm-start macro
   middle: table pair 0/1 | sequencer, scheduler, lanes 0 to L-1, egress collector | table pair 2/3
   south:  ingress queue | coefficient and state banks in four facing pairs, core_clk in the centre gap | egress queue

The macros stand on the periphery with their pin edge (the left edge, on M4)
facing a channel that leads to the logic. They are only mirrored, never
rotated, so their pins stay on the M4 tracks. The eight 256x64 banks stand in
facing pairs along the south edge, with the queues at the ends of that row
near their port edges. The four 256x128 banks stand as a facing pair on each
side above the south row, so a side column needs 42 + 84 = 126 um of the
die height.

A pin channel carries, along its length, one vertical wire per pin of the
pair facing it, on M5 (pitch 0.048 um) and M7 (pitch 0.064 um). A pair of
256x64 banks has 278 signal pins and a pair of 256x128 banks 534. With half of
those tracks usable, a channel needs ``pins / (0.5 (1/0.048 + 1/0.064))`` um,
which is about 15 um for a 256x64 pair and 29 um for a 256x128 pair. Each
bank's read data is registered beside the bank and distributed along the lane
row, and the lanes register it again. Signals cross over macros on M5 to M7.
Signal routing stops at M7. M8 and M9 carry power only, and the M9 straps are
the block's supply pins. For the IR analysis the macros draw an estimated
37.5 mW, from the requirements' 2.0 mW per 256x64 or 128x64 macro and 3.5 mW
per 256x128 or 64x256 macro.

The grid has M1 and M2 rails under M5 straps every 5.4 um, M6 every 10.8 um,
M7 every 21.6 um, and M8 and M9 straps 1.6 um wide every 21.6 um. A macro
takes its supply on M4 bars, and with its Liberty power added to the estimate
a queue macro draws about 11 mA on its 8.4 um width. Through the core's straps
alone that gave a static drop of 4.4% at the egress queue (run
``signoff-first``), so each macro has straps of its own at close pitch (M5
every 2.16 um, M6 and M7 every 5.4 um) up to the core's M8. The drop is then
1.1% on each rail (run ``ir-macro-grid``). Those straps take about a quarter
of M7 and an eighth of M5 and M6 over the macros, which is what signals
crossing them give up.

The horizontal layers carry about one and a half times the demand of the
vertical ones, because the data flows from west to east, and most of it in
the middle of the lane row is short wiring among the lanes' register files,
capture registers and multiply-adds. Every cell is therefore placed with one
site of room on each side, which raises the placed utilization from about 59%
to 69% of the free area and keeps the global routes within a few tracks of
their derated capacity (run record *Global-route congestion*).

The design at L = 3 has been placed, routed and streamed in this floorplan,
and the whole sign-off has run on it. The runs' records give the figures, and
the README's table of targets names the run behind each.

Clocks, modes and scan
======================

=====  ==========  ====================  ==========================
Mode   core_clk    apb_clk               Case analysis
=====  ==========  ====================  ==========================
func   0.952 ns    10 ns, asynchronous   scan_en = 0, scan_mode = 0
shift  10 ns       10 ns, same phase     scan_en = 1, scan_mode = 1
=====  ==========  ====================  ==========================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock, with 5% OCV.
The core clock tree starts at the south centre and runs on M5 and above. Its
insertion delay is at most 380 ps and its skew at most 60 ps at every corner,
because the sample fabric and host bridge time to our registers register to
register. The SRAM clock pins hang on the register tree, not on a separate
macro tree, so the 60 ps cover them. The two domains meet only in the APB
bridge, which passes each transfer by a toggle handshake through two-flop
synchronizers. The crossings are bounded with ``set_max_delay``, never with
clock groups. The resets are specified in the interface document, section
*Resets*.

Clock gating
------------

The core clock is gated at two levels. Each lane's whole clock passes through
one gate at the top of its tree, which is open only while a pass is in flight,
and the sequencer sits behind a gate with the same enable. The ingress side
array and the channel table have one gate each above their per-entry gates,
opened by a pending side entry and by a write to the table. Below the upper
level, as in the rest of the core, every register group sits behind its own
clock-gate wrapper around the kit's integrated gating cell. These groups are
the register-file words (one gate per word), the capture registers, the
lane's decoded fields, its operand registers, each stage of the multiply-add
and of the align unit (opened by the stage's valid bit), the sequencer's step
counter, the channel-table entries, the queue side arrays, the bank output
registers and the APB request and response registers. Within a pass, an idle
lane's group gates stay closed for the whole pass and a converged lane's for
its remaining Newton ops, so the operands of idle lanes and evaluators are
held and an idle lane's register-file read multiplexers stay still.

Under the lane gate, 113 flops of each lane run on the lane clock alone
(synthesized netlist of run ``stage-gates``). They
are the control chain (37 bits and the first bit), the valid bits of the
operand, multiply-add and align stages, the memory request and read-delay
flags with their bank selects, the result's destination fields as they follow
the multiply-add, and the sample and convergence flags. The 147 flops without
any gate are the synchronizers, the APB handshake, the queue pointers and the
scheduler state. The share of gated flops, which must be at least 90%, is
counted by ``make targets`` on the final layout.

The lane gates share one enable, ``lane_clock_enable``, a register in the
scheduler. It is set in reset, because the lanes reset synchronously, and
otherwise follows ``busy`` a cycle later. ``busy`` is high from the first
cycle of the hand-off until the flight counter, loaded with T + L - 1 in the
second, has run out. With the launch in cycle 0, a pass sees the lane clocks
as follows:

==========  ====================================================================
Cycle       Event
==========  ====================================================================
0           launch
1           hand-off starts, ``busy`` rises
2           ``lane_clock_enable`` rises, ``pass_start`` leaves for the sequencer
3           first edge through the lane gates, step 0 on lane 0's chain input
4           lane 0 registers step 0 and its sample
T + L + 1   last cycle of ``busy``
T + L + 2   lane L - 1 runs step T - 1, last cycle of ``lane_clock_enable``
T + L + 3   last edge through the lane gates
==========  ====================================================================

At full load the next launch comes in cycle T, so ``busy`` never falls and
the lane clocks never stop. Between passes and at idle they stop, and the
lanes keep their state. The program's last word is the egress write at step
962, so every lane is quiet for its last five steps before its clock stops. Assertions
in ``rtl/wdf_engine.sv`` check that on every edge that the lane gates hold
back, no chain register holds a word or a first bit, nothing is handed over,
no lane has a memory request or an egress beat out, and no operand,
multiply-add or align stage of a lane holds a valid bit. A copy whose enable
leaves out the hand-off cycles fails them in ``test=single``, and so does a
copy whose operand valid bit never clears. In a reset the
gates are open from the second edge on, so the lanes see at least 100 edges of
the 105-cycle minimum. In shift mode ``scan_en`` holds every gate open, both
levels included.

Because the enable comes from a register, its path to the lane gates starts
at a flop at the registers' insertion delay and ends at a gate that the clock
reaches about 235 ps earlier. At SS the worst of these paths kept 348 ps of
setup slack in run ``gate-final``. The extra level costs one gate delay on
the lane branches, and the tree builder does not balance it against the
ungated sinks, so the registers' arrivals spread further. The SRAM clock pins
leave the tree before it is built and are hooked to a net of the ungated tree
after, 4 ps ahead of the mean register arrival (a 15 ps lead gave 64.2 ps of
skew with the lane gates in). A buffer beside the SRAM would load the net with
the whole wire, and the small leaves near the bank row then clocked their own
registers (the bank read flags and the core reset synchronizer) 20 to 25 ps
late. Each SRAM is therefore tried from its best nets through a buffer beside
the net, halfway or beside the SRAM, or through two buffers, and the choice
counts the miss at SS and FF, the wire, and twice the delay that the SRAM
buffers have added to the net's registers. The target check (``make
targets``) takes the clock arrivals without derates over every register and
SRAM clock pin, and gives on the final layout (run ``clock-macro-feed``):

=========================  ===========  ===========  ========
Figure                     SS           FF           Target
=========================  ===========  ===========  ========
Insertion delay            305.1 ps     174.4 ps     380 ps
Skew                       31.4 ps      22.5 ps      60 ps
Insertion with 5% OCV      320.4 ps     183.1 ps     none
Skew with 5% OCV           72.8 ps      47.2 ps      none
=========================  ===========  ===========  ========

The registers alone span 28.7 ps at SS (276.4 to 305.1 ps), and the SRAM clock
pins arrive at 273.7 to 292.8 ps, so the SRAM lead could grow by about 13 ps
before the skew reached 45 ps. The earliest sinks are the egress queue and
state bank 2, and the latest are lane 1's excitation registers.

The derated skew is the latest late arrival less the earliest early one,
with no pessimism removed, and is printed for information. Clock gates' own
clock pins arrive earlier than their registers by the gate's delay, so they
are timed as sinks but left out of the skew.

Power
-----

The power targets hold for the standard cells, which are the registers, the
logic and the clock tree. They are measured at the typical corner (TT,
0.7 V, 25 C), which is also the corner of sign-off's power and IR checks,
with the activity of the testbench's own runs on the routed netlist and its
extracted wires. Full load is ``test=workload``, idle is ``test=idle`` with
both queues empty, and partial load is ``test=partial16``, 16 of the 64
channels at the full-load frame rate, each over the window that the
testbench marks. Idle must draw at most 15% and partial load at most 40% of
the full-load power. The macros have abstract views with a typical Liberty
only, so their power is an estimate and stays out of the ratios.
``make power-ratios`` gives the figures, with the toggles of the lanes'
operand registers and of the evaluators' inputs in the same windows.

Scan
----

Full scan uses 16 chains whose lengths differ by at most one flop, stitched by
placement. The ``scan_out`` ports are tied low in the RTL and connected when
the chains are stitched. The apb_clk flops head one chain, followed by a
lockup latch. The test enable of every clock gate is ``scan_en``. In
``scan_mode`` the reset synchronizers pass the reset ports straight through.
Outside the synchronizers and the port handshake outputs every flop has a
synchronous reset or none, so every flop can become a scan flop. The chain
length is the flop count of the first synthesis divided by 16.

Cell budget
===========

The plan budgets about 12,000 cells per lane at L = 6 and about 8,000 shared
cells, near 80,000 synthesized and 88,000 placed, and L is set between 3 and 8
to come nearest 80,000 cells. The first synthesis at L = 6 gave 152,805 cells,
of which 44,771 were registers (run ``synth-l6``). At L = 3 synthesis gave
83,529 cells with 25,194 registers (run ``place-l3``), and 82,815 cells after
the decode moved a cycle ahead (run ``place-l3-repair``, 96,154 cells placed).
With the multiply-add and align stages behind clock gates, their load-enable
multiplexers went, and synthesis gave 81,333 cells (run ``stage-gates``,
99,314 cells placed after routing). The program of T = 968 synthesizes to
81,489 cells (run ``coefficient-order``, 98,402 cells placed after routing).
L = 3 comes nearest 80,000 cells, so it is the default of ``LANES`` in
``rtl/wdf_engine.sv``. What this costs in frame rate is derived in
`Program length`_.

Each lane adds about 21,600 cells to the synthesized netlist (run
``synth-lanes``, cells against lane count from 3 to 8):

=========================================  ======
Unit                                       Cells
=========================================  ======
Register file                              9,014
Bank captures, operand selection, control  5,700
FMA                                        3,300
Align unit                                 1,900
Pivot unit, decoder and the rest           1,700
=========================================  ======

The register file of 121 words is 3,872 flops per lane, and with its three
read ports it is the largest unit. The plan's 12,000 cells per lane predate
it (see `Register file`_). Six lanes of the RTL with the gated stages
(T = 952) synthesize to 146,280 cells (run ``synth-lanes``). The file alone
does not explain the gap.
In a synthesis trial with the file cut to the plan's 81 words and a third read
port replaced by a capture register, six lanes still came to 128,814 cells
(run ``synth-file81-ports2``), about 18,500 a lane (run record *Lane count from the first synthesis*,
section *Six lanes with the plan's register file*).

Release 1.1
===========

Release 1.1 keeps the sample fabric free of infinities and NaNs from a channel
whose circuit has diverged, and adds ``ERROR.NONFINITE`` and ``REVISION``
(document *Hasparren-WDF engine interface*, sections *Egress*, *Registers* and
*Release identification*). It is made as a functional ECO on the routed layout
of release 1.0, whose RTL, constraints and flow stay as they are. The RTL
change is ``eco/rtl.patch``, and make applies it to a copy.

The guard
---------

The guard sits in ``wdf_egress`` between the lane collector and the
write-data port of the egress queue macro. The collector ORs the lanes' beats,
each masked by its lane's write strobe, and at most one lane writes in a
cycle. Each 32-bit half of the collected beat is tested on its exponent field
alone, and a half whose bits 30:23 are all ones is written as zero. The queue
then holds only guarded words, so the read side, the output register and
``out_frame`` are untouched, and the order and timing of the beats at the port
are those of release 1.0.

``wdf_egress`` also gives ``nonfinite_written``, a beat written with either
half replaced, in the cycle of the write. ``wdf_regs`` ORs it into
``ERROR[2]`` in that cycle, as ``nonconvergence_set`` goes into ``NONCONV``,
so both flags of a beat are set on the same edge. A write of 1 clears the bit
at the end of the access cycle, and a set in that cycle wins. ``REVISION`` is
register index 6 (``0x0018``) and reads 1.

Timing
------

In release 1.0's sign-off run the worst setup slack into the queue's
write-data pins was 194.9 ps at SS, at a period of 952 ps, and the guard adds
an AND of eight exponent bits and a mask to that path. The flag's set path
runs from the lanes' egress registers through the collector and the exponent
test to the ``ERROR`` flop, about 180 um beyond the queue. On the ECO layout
the flow reads 44.5 ps of setup slack at SS on its worst path, against
53.1 ps on release 1.0's layout, and hold is unchanged at 6.2 ps (run
``functional-eco``).

The ECO's targets
-----------------

The ECO stage copies into the routed database only the cones of the inputs
whose function changed: the 64 write-data pins of the queue, access read data
bits 0 and 2 and the access error flag, and the new flop, 69 endpoints in
all. Nets that the layout already has are used as they stand, so 271 cells
are copied. Start cells are held, so repair may add buffers on the new nets
but may neither resize nor move a start cell. The bounds of the sign-off
configuration are derived from that:

=====================  =========  =====  ===================================================
Figure                 ECO trial  Bound  Derivation
=====================  =========  =====  ===================================================
``cells_added``        462        500    271 copied cells, the flop, and the repair's
                                         buffers, about 0.7 a copied cell (190)
``cells_removed``      244        260    the replaced collector and read multiplexer gates
                                         with their repair and hold buffers
``cells_resized``      0          0      start cells are held
``cells_moved``        0          0      start cells are locked
``nets_rerouted``      1,237      1,300  884 nets whose pins changed, the neighbours that
                                         the router rips up and the clock leaf
=====================  =========  =====  ===================================================

The bounds leave about 5% over the trial, so a small change of the repair
passes and a second copy of a cone fails. The block's targets are those of
release 1.0, unchanged. The run record *Release 1.1, the functional ECO on
release 1.0's layout* gives the trial and what failed on the way.

Release 1.2
===========

Release 1.2 makes a core reset keep the bank macros' setup and hold, so that
the memories keep their contents through a reset at any moment (design review
row 46). It is made as a functional ECO on the routed layout of release 1.1.
The RTL change is ``eco/rtl2.patch``, which make applies after
``eco/rtl.patch``.

The reset
---------

The core's synchronizer now asserts and releases on ``core_clk`` edges. Its
first stage takes the inverted port and its second stage drives the core
reset, neither with a set. Every register, clock gate enable and macro pin of
the core domain therefore changes on a clock edge. A bank macro's chip enable
falls after the edge that asserts the reset, on which the synchronous resets
of the lane and APB request registers take effect too, so no request is caught
half-way. The core enters reset on the second or third edge after
``core_rst_n`` falls, within 3 ns, far inside the 100 ns that a reset is held,
and release is as before. ``in_ready`` and ``out_valid`` keep their
asynchronous clear, now straight from the port, so they still fall before the
next edge. Their clear releases while the synchronized reset holds them low,
so a release near a clock edge changes neither. The APB half learns of the
core reset from the synchronized reset, up to three ``core_clk`` cycles later
than before.

In ``scan_mode`` the port drives the core reset directly, as before. That
bypass is built from three of the kit's cells in the synchronizer's wrapper (an
inverter of ``scan_mode``, a NOR2 that gives ``scan_mode & !core_rst_n``, and
an AO21 that selects it or the second stage), so that with ``scan_mode`` low
the port meets a gate whose output is held at 0. Synthesis maps a plain
multiplexer into one AOI222 with a consensus term, through which the port
still reaches the whole core reset tree in the netlist's structure, although
not in its function. The crossing check follows structure, so it would take
every register and macro pin of the core for a crossing from the port.

The ingress queue's write enable follows ``in_ready``, and the egress queue's
read enable follows ``out_valid``, so both can still change between clock
edges when ``core_rst_n`` falls. The reset discards both queues' contents, so
that is harmless. The APB half is unchanged: ``apb_rst_n`` still reaches its
synchronous resets at once, and nothing there keeps a value through the reset
behind a register that the reset clears (``apb_prdata`` is loaded on the
acknowledge).

At power-up the core runs from its power-up state for the two or three edges
before it takes the reset, so lanes may collide on a bank and write a row then.
The memories hold no loaded contents at that time. The testbench and the
four-state run turn the design's assertions on once the core is in reset.

``REVISION`` stays 1, since no register or timing that software sees has
changed (document *Hasparren-WDF engine interface*, section *Release
identification*).

The ECO
-------

The changed endpoints are five: the first stage's data (the inverted port,
one copied inverter), and the data and clear pins of ``in_ready`` and
``out_valid``. The new data function of each of these two is its old data
net ANDed with the inverted reset, which the layout already has, so each takes
one AND2 behind its old net instead of a copied cone. Their clear pins take
the port's net behind its input buffer. The set pins of the two synchronizer
flops, which keep their cells from the layout, are tied high by a tie cell
each.

The bypass cells do not change the function, so no endpoint shows them. The
ECO stage takes a cell that the RTL instantiates and the layout lacks as a
change of structure: it copies the cell and lets it drive the layout's net of
the same value at the root of its tree, here the core reset, whose old driver,
the AOI222, is swept with the buffers that only fed it.

Synthesis names 48 registers of the new netlist after another kind of flop
than the layout does (``$_DFF_P_`` for ``$_SDFF_PP0_``, say) with the same
function. The ECO stage takes a register of the same name before the ``$``
for the layout's register, and the equivalence check's copy of the netlist
takes the new names.

The ECO's targets
-----------------

Start cells are held through repair and locked through placement, as for
release 1.1. The bounds of the sign-off configuration come from the trial on
release 1.1's layout (run record *Release 1.2, the core reset on clock
edges*):

=====================  =========  =====  ===================================================
Figure                 ECO trial  Bound  Derivation
=====================  =========  =====  ===================================================
``cells_added``        11         13     eight cells of the change (four copied, two AND2,
                                         two tie cells) and the repair's buffers (three),
                                         with two more
``cells_removed``      5          6      the bypass gate, its two buffers, the set pin's
                                         buffer and the first stage's tie cell, with one more
``cells_resized``      0          0      start cells are held
``cells_moved``        0          0      start cells are locked
``nets_rerouted``      29         32     21 nets whose pins changed and the neighbours that
                                         the router rips up, with about a tenth more
=====================  =========  =====  ===================================================

A second copy of any cone, or a repair that buffers a shared net again as in
the first trial, breaks these bounds. The block's targets are those of release
1.0, unchanged.
