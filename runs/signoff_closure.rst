Sign-off of the closed block and release 1.0
=============================================

With the 64-channel paced run held to the specified throughput
(``test=paced_throughput``), every bench run passes, so sign-off judges
coverage and mutants on the project's own configuration and nothing stays on
a pending list. The final layout is run ``clock-macro-feed``: the floorplan
and placement of ``coefficient-order`` with the SRAM clock feed of the run
record *Clock skew margin*. Its synthesized netlist did not change.

Whole sign-off run
------------------

``signoff-closure`` ran every check on that layout from commit ``eb245c4``,
with six threads and ``--record``, and took 55 minutes beside a CI run and a
mutant draw::

    PASS  slack        42 of 42 items passed, 823 s
    PASS  clocks       16 of 16 items passed, 1685 s
    PASS  ir           2 of 2 items passed, 1932 s
    PASS  routing      6 of 6 items passed, 2457 s
    PASS  gatesim      22 of 22 items passed, 2472 s
    PASS  drc          3 of 3 items passed, 2744 s
    PASS  mutants      2 of 2 items passed, 3063 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 200 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its items give setup +65.9 ps at SS (``g_lane[2].u_lane.operand_b[15]`` to
the multiply-add's first stage), hold +7.1 ps at FF, port register skew
10.2 ps, core_clk pin skew 42.3 ps with derates, IR drop 0.93% on VDD and
1.11% on VSS at the ingress queue, no routing or DRC violation (89 of 442
windows), coverage 100% of 2,051 lines and 1,307 branches, and mutants 30 of
30 and 18 of 20. The bench check noted that the eleven runs took 46 s
together, over the 40 s that it asks for.

The bench then gained the APB bounds and the infinite-pivot channels of the
run record *Mutant survivors and APB access times*, and ``signoff-bench-final``
(lock, design and bench, commit ``267ca51``) recorded their figures:
``bench_apb_register_wait_max`` 5 and ``bench_apb_reset_wait_max`` 7. The
coverage and mutant checks on the final bench ran as ``make mutants`` (see
below).

=========================================  ==================  ====================
Figure                                     signoff-apb-wait    signoff-closure
=========================================  ==================  ====================
Verdict                                    SIGNOFF OPEN        SIGNOFF PASS
Setup at SS (ps)                           +52.0               +65.9
Hold at FF (ps)                            +7.4                +7.1
Skew at SS / FF, ``make targets`` (ps)     52.9 / 28.2         31.4 / 22.5
Insertion at SS / FF (ps)                  318.2 / 177.7       305.1 / 174.4
Global route overflow (tracks)             1,984               2,462
Standard cells after the ECO stage         98,402              98,857
Idle, 16 of 64 channels / full load        10.6%, 34.2%        10.9%, 34.4%
IR drop VDD / VSS                          0.93% / 1.11%       0.93% / 1.11%
Coverage, mutants                          not judged          100%, 30/30, 18/20
=========================================  ==================  ====================

The layout figures of ``signoff-apb-wait`` are those of ``coefficient-order``.
The project's own scripts passed on the layout of ``clock-macro-feed``:
``make targets``, ``make power-ratios`` (``POWER RATIOS PASS``,
``ISOLATION PASS``), ``make equivalence`` (equivalent), ``make scan-shift``,
``make fourstate`` and, after the change of its bar, ``make check-views``.

``make mutants`` on the final bench (commit ``daed223``, four threads)
passed lock, design, bench, coverage and mutants on the project's own
configuration: coverage 100%, and the default draw caught 30 of 30 and 18 of
20, with the same two survivors (100 and 107). The bench's runs took 50 s
together there, on a machine that was also running the release build.

Release 1.0
-----------

The release run ``release-1.0`` is ``make signoff SIGNOFF_RUN_ARGS=--release
THREADS=8`` in a fresh clone of commit ``daed223``, with an empty build
folder. Its sign-off step is the whole sign-off run with the release bars,
under which nothing may be open, and it compared its figures with
``runs/signoff.csv``. Every step passed in 75 minutes::

    signoff: gds              passed    541 s
    signoff: views            passed     33 s
    signoff: signoff-run      passed   3160 s
    signoff: check-views      passed     13 s
    signoff: targets          passed    189 s
    signoff: power-ratios     passed    528 s
    signoff: equivalence      passed     38 s
    signoff: scan-shift       passed      5 s
    signoff: fourstate        passed      1 s

The sign-off run ended::

    PASS  mutants      2 of 2 items passed, 2933 s
    PASS  faults       5 of 5 items passed, 210 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS wdf_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF of the clone equals that of ``clock-macro-feed`` byte for byte
(the GDS differs only in the date of its header), and ``make targets`` and
``make power-ratios`` there gave the same figures: skew 31.4 / 22.5 ps,
insertion 305.1 / 174.4 ps, idle 10.9% and 16 of 64 channels 34.4% of full
load. The bench check again noted 44 s for the eleven runs. Not run in the
release: the faults targets of the project's own checks (``make
check-faults``), which were run on the final layout one by one as their
records say.
