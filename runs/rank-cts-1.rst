..
   ============================================================================
   rank-cts-1.rst : partition clock trees
   ============================================================================

=================================
rank-cts-1: partition clock trees
=================================

1 Run
=====

``flow/cts.tcl`` built the clock trees of the placed partition with
BUFx4, BUFx8 and BUFx12 (LVT), a BUFx12 root, sink clusters of 20 within
40 um, and clock wires estimated on M5. It then read the SDC again with the
tree built, so that the port budgets count from the registers' mean arrival,
and repaired setup and hold in the flow's mode at both corners. Latencies
were read with the sign-off SDC's own clock-arrival procedures (midway
between early and late arrival, register clock pins only).

2 Result
========

The first tree put the core_clk mux, synthesized as AO21x1, in the path to
the root buffer::

     1   13.3   60.4   37.8   37.8 ^ core_clk (in)
     2   10.8  168.5  107.4  145.2 ^ _75174_/Y (AO21x1_ASAP7_75t_R)
     1    1.3   18.9   52.5  197.6 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)

The tree builder also reported a skew of 211 ps. That figure mixes the
corners of the session and counts the clock gates' own clock pins, which
are no sinks. Per corner and over registers alone, the spread was small.
The figures before and after the fix are given in Table 1.

.. table:: Table 1. Partition clock trees at the slow corner

   =====================================  ================  ======================
   Figure                                 AO21x1 mux        AO21x2 (LVT) mux,
                                                            levels balanced
   =====================================  ================  ======================
   Mux delay                              107.4 ps          57.9 ps
   core_clk latest register latency       376.7 ps          292.9 ps
   core_clk spread over 4,773 registers   not measured      18.5 ps
   rd_clk latency, spread                 not measured      164.0 to 172.3 ps
   ring_clk latency, spread               not measured      157.3 to 164.9 ps
   Setup WNS after repair                 \-                +12.0 ps, TNS 0
   Hold WNS after repair                  \-                +11.9 ps (both corners)
   Hold buffers                           \-                2,793 BUFx2
   =====================================  ================  ======================

3 Diagnosis and fix
===================

The mux cell is weak for the root buffer and its wire, so the stage now
swaps each clock mux to the x2 LVT cell of the same function before the
tree is built, and the tree builder balances levels across the write
buffer's clock gates. Of the hold buffers, 1,356 sit on scan inputs and 498
on D inputs; the flow's mode leaves scan_en free, so shift paths are
repaired with the functional ones.

4 Not checked
=============

Timing here uses placement parasitics. The tree's figures after routing are
in the partition's sign-off run.
