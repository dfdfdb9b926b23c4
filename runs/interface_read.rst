Interface document against the RTL
===================================

The testbench is written from the interface document, so a sentence there
that the RTL does not follow is a fault that no run may show. After the third
lap of the egress queue turned up two of them (the egress field of
``STATUS`` and the end of a pass at a last bit, see ``mutants_seeds.rst``), we
read the interface document in full against the RTL and the reference model:
the register and memory-window tables, the ingress, pass and egress rules,
the APB and reset sections, the table of requests that meet, and the port
table. Lane internals were only skimmed. One ``test=single`` run with a
monitor printed the accept, launch, egress-write and transfer cycles.

===========================================  ==========================================  ============
Document said                                RTL and model                               Now
===========================================  ==========================================  ============
A lone sample leaves ten cycles after its    It leaves three cycles after the write;     document
egress write                                 the ten count from step 0 (957 = 7 + 947
                                             + 3)
An access ends with ``apb_pslverr`` and      A write in progress when the core is        document
without effect when the APB half sees the    reset may already have reached a memory,
core in reset                                as the reset section said
Beats with ``in_frame = 0`` are dropped      Also after a frame beat that found no       document
before the first frame after a reset         active channel, until a frame beat finds
                                             one (RTL and model agree)
The channel table entry is read when the     Lane j's entry is taken as the pass is      document
pass starts                                  handed over, up to L + 2 cycles later
The model's cycle estimate                   Its latencies gave 952 cycles for a lone    model
                                             sample, and its credit counted the beat at
                                             the port; now 957 and 129 beats
===========================================  ==========================================  ============

The estimate only feeds the cycle figures in ``tests/cases/vectors/
manifest.txt`` and a check of launch spacing that compares differences, so
the regenerated vectors are unchanged and only the manifest moved. A model
test now checks the lone latency of 957 and fails with the old egress
latency. The bit-true results of the model did not change. The model's
``STATUS`` has no ``BUSY`` bit, because it keeps no time, and the vectors read
``STATUS`` only while idle or stopped.

What was not confirmed: that an APB memory access waits at most one pass
(the program never asks for one bank more than three cycles in a row at three
lanes, so the bound looks loose, but no bound was proved for repeated
restarts), the scan chain figures, which are layout matters, and the
arithmetic behind ``c2 = 0`` in the end segments.
