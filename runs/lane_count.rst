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
