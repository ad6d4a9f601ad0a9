..
   ============================================================================
   top-groute-2.rst : top global route with wider SRAM band gaps
   ============================================================================

===================================================
top-groute-2: top global route, 10.88 um band gaps
===================================================

1 Run
=====

The top was built again with SRAM band gaps of 10.88 um in place of the
plan's 2.24 um, placed, given its clock trees (run top-cts-1) and routed
globally on M2 to M7 with capacity reductions of 0.3 on M2 and M3 and 0.2
above, 30 congestion iterations, and overflow allowed.

A first try also put soft placement blockages over the band gaps, to keep
the top's logic out of them. The global placer then diverged::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

with the overflow of the loopback stage's fence stuck at 1.89. The
blockages were dropped.

2 Result
========

The overflow is compared with the first global route in Table 1.

.. table:: Table 1. Top global route

   ==================================  ==================  ==================
   Figure                              top-groute-1        top-groute-2
   ==================================  ==================  ==================
   Band gap                            2.24 um             10.88 um
   Free tracks across the SRAM block   3,491               6,444
   Overflow, total                     23,246              1,906
   Overflow in the SRAM block          18,387              76
   Overflow in the host strip          3,623               1,348
   Overflow at the east edge           \-                  447
   Overflow over the partitions        1,089               28
   ==================================  ==================  ==================

The final congestion report::

   M6              723759        139720           19.30%             8 /  0 / 736
   M7             1213231        213039           17.56%             0 /  5 / 272
   Total          3912342       1065758           27.24%            15 / 12 / 1906

3 Diagnosis
===========

The SRAM block no longer holds the congestion. What remains lies within
12 um of the west edge, where the host strip's 6 um of rows meet about
3,400 host pins on M4 and M6, and at the east edge, where each partition's
DFI pins and their buffers share a 3 um strip. Spreading the host pins over
M2 as well and a wider host strip are the next changes. The detailed route
of the top was not run.

4 Not checked
=============

The 30 congestion iterations took about 40 minutes on a loaded machine.
On global-route parasitics, setup repair began at -847.8 ps (host0_rdata[64],
225 endpoints), and the run was stopped during that repair, so the paths
were not read and the database was not saved. The top was routed with the
earlier SDC, which made scan_clk exclusive of the functional clocks.
