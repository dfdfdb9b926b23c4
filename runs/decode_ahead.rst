Decode a cycle ahead, and setup repair at placement
===================================================

After the sample registers were taken off the decode path, the worst path of
the placed design was the control word itself: the chain register, the
operand decode, the one-of-121 register-file read and the operand register,
-258 ps in one cycle.

Each lane now decodes the word on its chain input, which the lane ahead of it
holds one cycle before this lane executes it, and registers the decoded read
addresses, operand selects and write controls. The decode reads the subtree
structure and the pivot permutation a cycle early, so the program gives those
two a cycle more latency (``DECODE_LATENCY`` in ``model/wdf_program.py``).
The program length stayed at 960 cycles, and the lane still matches the model
bit for bit on 4,516 random samples.

==========================  ========  ==========
Run                         WNS (ps)  TNS (ns)
==========================  ========  ==========
before (shifted program)    -258      -10.0
``place-l3-predecode``      -124      -0.63
``place-l3-repair``         0         0
==========================  ========  ==========

The remaining -124 ps lay on the register-file read itself, built from weak
AND-OR cells with long wires. The placement stage had only electrical repair;
adding ``repair_timing -setup`` on the placed wires closed setup in both modes
at the cost of about 1,000 cells, with the SLVT share at 7.6%.

Hold is -30 ps before the clock tree, which is the hold uncertainty on ideal
clocks; it belongs to the clock-tree stage, which is not run yet.
