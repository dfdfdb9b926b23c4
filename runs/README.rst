Runs
====

Every run of the flow that decided something, in order. Timing is at the slow
corner in function mode, from the placement reports, with ideal clocks (no
clock tree yet). Hold is the worst hold slack of the same report. Overflow and
DRC count need global and detailed routing, which no run has reached yet.

==========================  ===========  ========  ==========  =========  ========  =====  ===========  =========
Run                         Stage        WNS (ps)  TNS (ns)    Hold (ps)  Overflow  DRC    Cells        Area (um2)
==========================  ===========  ========  ==========  =========  ========  =====  ===========  =========
``synth-l6``                placement    -97       -5.3        -30        n/a       n/a    173,635      35,311
``place-l3``                placement    -177      -8.95       -30        n/a       n/a    95,223       28,313
``place-l3-predecode``      placement    -124      -0.63       -30        n/a       n/a    unrecorded   unrecorded
``place-l3-repair``         placement    0         0           -30        n/a       n/a    96,154       28,539
==========================  ===========  ========  ==========  =========  ========  =====  ===========  =========

Cells count every placed instance but the macros (taps and port buffers
included); the area is the placed cells' and macros' area from the placement
report, except for ``synth-l6``, whose figure is the synthesized area.

Records
-------

- ``lane_count.rst``: six lanes synthesized to 152,805 cells, so the lane count
  became three (``synth-l6``, ``place-l3``).
- ``decode_ahead.rst``: the control-word decode moved a cycle ahead and setup
  repair was added at placement (``place-l3-predecode``, ``place-l3-repair``).
