Lane count from the first synthesis
===================================

The first synthesis of the complete RTL with six lanes gave 152,805 cells, of
which 44,771 were registers, and 35,311 um2 with the macros. One lane came to
about 23,000 cells: the 121-word register file with three read ports (about
9,200 cells), the FMA (about 5,500), the align unit, the pivot logic and the
capture registers of the four bank groups. The plan had assumed 12,000.

That is twice the planned 80,000 cells and more than the sign-off command fits
on this machine at one level. Following the plan's rule, the lane count was set
to the value that comes nearest 80,000 cells.

========  ===========  ==========  ====================  =======================
Lanes     Cells        Registers   Cycles per sample     64 channels up to
========  ===========  ==========  ====================  =======================
6         152,805      44,771      160                   96 kHz
3         83,529       25,194      320                   49.7 kHz
========  ===========  ==========  ====================  =======================

The three-lane design placed with a worst slack of -177 ps (run ``place-l3``).
The worst path ran from the scheduler's hand-off registers through the lane's
operand decode, because the lane decoded step 0 from the sample as it arrived.
The program now makes no request before step 8, so every step reads the
registered sample.

What stays open: 64 channels at 96 kHz need six lanes. Shrinking the register
file's read ports or the FMA would be the way back to six lanes within the
cell budget, and it needs an architecture change with its own review.

Six lanes with the plan's register file
---------------------------------------

To see whether a smaller register file would bring six lanes back, we
synthesized the current RTL at every lane count from 3 to 8, and twice more
with a register file cut down for a cell-count trial. The trial copies do not
work and were never simulated. They only show what the cells would be.

- ``synth-lanes``: the RTL as it stands.
- ``synth-file81``: the file cut to the plan's size, 81 words, by dropping
  ``M``, ``N`` and ``RH`` (40 words). The read ports reach the remaining
  regions, and the decoder and program were left as they are, with the reads
  of the dropped regions landing in regions that the same port reaches.
- ``synth-file81-ports2``: the same with the third read port replaced by a
  32-bit capture of port 0 or 1, standing in for an operand taken from a
  bypass or a bank capture.

Cells are the synthesized standard cells without the macros. A unit's cells
are the drop in the total when that module is synthesized as a black box.

========  =============  ===============  ======================
Lanes     synth-lanes    synth-file81     synth-file81-ports2
========  =============  ===============  ======================
3         81,333         74,557           72,593
4         103,191        94,819           91,515
5         124,676        114,062          109,973
6         146,280        133,467          128,814
7         167,415        151,470          146,592
8         189,732        171,624          165,598
========  =============  ===============  ======================

================================  =============  ===============  ======================
At six lanes                      synth-lanes    synth-file81     synth-file81-ports2
================================  =============  ===============  ======================
Registers                         43,620         35,940           36,132
Cells of each added lane (fit)    21,608         19,277           18,546
Register file of one lane         9,014          6,945            6,169
Shared cells (lanes as boxes)     20,399         20,399           20,399
================================  =============  ===============  ======================

Six lanes at the current RTL come to 146,280 cells, less than the first
synthesis gave, since the gated stages took their load-enable multiplexers
out. The plan's file size takes about 2,300 cells off a lane and a two-port
file another 700, so six lanes stay above 128,000 cells and three lanes
remain the count nearest 80,000 in every case. Six lanes would reach 80,000
cells only at about 10,500 cells a lane, and even four lanes would need about
15,700. The multiply-add (about 3,300 cells), the align unit (about 1,900)
and the rest of the lane's datapath (about 5,700 for the bank captures,
operand selection and control) already exceed that without the file. The shared
logic is also larger than planned, with about 660 cells of it growing with
each lane.

Synthesis missed its clock by 31 to 254 ps in these runs, as it does before
placement here, so the counts move a few hundred cells from run to run. What
was not done: no simulation, layout or equivalence check of the trial copies,
and no program that fits 81 words. After the Newton phase the regions that
stay live (up waves, voltages, currents, probes and the down-sweep's waves)
need 82 words in the trial's layout, so a working 81-word file would also need
a new allocation of the down-sweep.
