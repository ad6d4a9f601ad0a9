..
   ============================================================================
   rank-synth-1.rst : partition synthesis and the queue depth
   ============================================================================

=====================================
rank-synth-1: queue depth of mrs_rank
=====================================

1 Run
=====

mrs_rank was synthesized with the flow's ORFS settings (slow corner, LVT,
RVT and SLVT, empty adder map, ``-noabc``) at QUEUE_DEPTH 16, the planned
value, and at 8 and 24 with the same RTL, the depth being set on the
frontend's command line (``VERILOG_TOP_PARAMS``). The depth was to be the
one that brings the partition nearest 25,000 cells. Counts are Yosys's
``stat`` after mapping, before scan insertion.

The three netlists are compared in Table 1.

.. table:: Table 1. Synthesis against queue depth

   ===========  ======  ===============  =======  ==========  ============
   QUEUE_DEPTH  Cells   Cells without    Buffers  Flip-flops  Area (um2)
                        buffers
   ===========  ======  ===============  =======  ==========  ============
   8            41,824  38,005           3,819    6,499       5,334.7
   16           49,906  45,149           4,757    7,355       6,270.9
   24           57,825  52,213           5,612    8,339       7,291.4
   ===========  ======  ===============  =======  ==========  ============

Each queue entry costs about 1,000 cells, and the part that does not scale
with the depth is about 33,800 cells. No depth in the allowed range of 8 to
24 comes near 25,000 cells, so the depth was set to 8, the nearest.

2 Diagnosis
===========

The estimate of 25,000 cells did not count the registers that the plan
itself fixes. The partition holds two write bursts of 640 bits, an 8-entry
read FIFO of 163-bit words with its capture stage, 160-bit DFI write data,
32 bank timers of three counters each, 8 bank-group and the rank timers, and
two copies of 23 parameters. These account for most of the 6,499 flip-flops
at depth 8, and a flip-flop with its enable and reset logic costs five to
six cells on ASAP7.

3 Result
========

With QUEUE_DEPTH 8 in the RTL and the read-path fixes that followed, the
flow's own synthesis (``make rank-synth``) gave 42,625 cells (38,723
without 3,902 buffers), 6,563 flip-flops and 5,419.0 um2. After the picker
loop was partly moved into registered flags it gives 41,453 cells (37,665
without 3,788 buffers), 6,503 flip-flops and 5,323.6 um2. The partition's
outline is derived from this area (see outline-1).

4 Not checked
=============

The read throughput at depth 8 is the testbench's to confirm. Depths
between the three points were not synthesized.
