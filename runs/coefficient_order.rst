Coefficient order in the sweeps, and T = 968
============================================

A new bench channel, a diode clipper whose source sits on root port 1 and
whose capacitor sits on port 4, came out 0.38 away from the float64
reference in the vector generator, where the other clippers stay within 4%.
The model and the RTL agreed on the wrong result, because both run the same
program. Slots s and s + 4 of a subtree level keep their adaptor coefficients
in one table bank, and a lane captures each bank's read in one register. The
program read all eight coefficients of a level before the first UP2 or DN2
used one, so every slot of positions 0 to 3 took the coefficient of slot
s + 4. The scheduler kept that order faithfully, since program order decides
which read feeds which op. The existing circuits did not show it, because
their slot pairs either had equal coefficients or used them only in an
adaptor type that does not read them.

Change
------

In both sweeps the program now reads the coefficients of slots 0 to 3 of a
level, issues their UP2 or DN2, and only then reads those of slots 4 to 7.
The up-sweep keeps its length, and the down-sweep takes 15 steps more, so the
egress write moves from step 947 to 962 and T from 952 to 968, within the
bound of 992. The program ROM and its package were generated again from the
model, which is the only RTL change. The vector generator now stops when a
physical channel is more than 0.1 away from the float64 reference, and on
the old program it stops at channel 20 of ``test=circuits`` with 0.383.
With the new program the same channels are within 1.4e-3. The lone-sample
latency of the interface and the bench became 972 cycles.

The layout run is ``coefficient-order``, with the floorplan, constraints and
flow scripts of ``route-padding``. The whole sign-off run on it is
``signoff-coefficients``. After that run the bench gained a stimulus for one
mutant survivor (``mutants_seeds.rst``), so the bench, gate-level and faults
checks were run again on the final vectors as ``signoff-bench``.

Result
------

=========================================  ================  ====================
Figure                                     route-padding     coefficient-order
=========================================  ================  ====================
T, cycles                                  952               968
Lone-sample latency (bench)                957               972
Sample cycles at full load (bench)         324.09            329.53
Frame margin of test=paced32 (cycles)      456               281
Synthesized cells (sign-off)               81,333            81,489
Standard cells after the ECO stage         100,371           98,402
Global route overflow (tracks)             886               1,984
Setup at SS, sign-off (ps)                 51.4              52.0
Hold at FF, sign-off (ps)                  7.2               7.4
Insertion at SS / FF (ps)                  298.0 / 174.1     318.2 / 177.7
Skew at SS / FF (ps)                       46.4 / 32.9       52.9 / 28.2
Full load, standard cells at TT (mW)       12.14             11.95
Idle, 16 of 64 channels / full load        9.6%, 33.4%       10.6%, 34.2%
SLVT share                                 8.48%             8.96%
IR drop VDD / VSS                          0.93% / 1.11%     0.93% / 1.11%
=========================================  ================  ====================

The sign-off figures come from ``signoff-padding`` and
``signoff-coefficients`` (``signoff.csv``), the others from the flow's
reports, ``make targets`` and ``make power-ratios`` on each layout. The new
netlist placed differently, and global routing ended with 1,984 tracks over
the derated capacity against 886. Detailed routing cleared them with no
violation, as before. The skew at SS rose by 6.5 ps, to 7 ps under the
target. Its ends are the SRAM clock pins, which the tree clocks early on
purpose for their input hold (the ingress queue at 265.3 ps), and the latest
registers (the core reset synchronizer and two bank read flags, up to
318.2 ps). The registers alone span 43.2 ps. Why this tree placed the latest
registers later than before was not traced.
``signoff-coefficients`` ended with SIGNOFF OPEN and the same four checks open
at ``test=paced96k`` alone::

   OPEN  bench        14 of 15 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   OPEN  gatesim      20 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF OPEN wdf_engine (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

``make targets``, ``make power-ratios``, ``make equivalence``,
``make scan-shift`` and ``make fourstate`` passed on the new layout.

In ``signoff-bench``, on the final vectors, every bench run but
``test=paced96k`` passed on the RTL and on both netlists from all four starts,
and the faults check caught 5 of 5. The runs took 33.8 s together against the
limit of 40 s (32.3 s in ``signoff-coefficients``, before the last stimulus),
so the bench has little room left for more stimulus at this length.

``make signoff`` in a fresh clone of the final sources
(``coefficient-order-clean``) took 65 minutes and rebuilt the final DEF of
``coefficient-order`` byte for byte. Its sign-off run ended with SIGNOFF OPEN,
26 checks passed and the record check 25 of 25 against ``signoff.csv``, and
``make targets``, ``make power-ratios`` (10.6% and 34.2%), ``make
equivalence``, ``make scan-shift`` and ``make fourstate`` passed.
