..
   ============================================================================
   rank-route-1.rst : partition global and detailed routing
   ============================================================================

=============================================
rank-route-1: partition routing on M2 to M5
=============================================

1 Run
=====

``flow/global_route.tcl`` routed the partition after its clock trees on M2
to M5, repaired slew, setup and hold on global-route parasitics, and
``flow/detail_route.tcl`` then ran the detailed router on 8 threads.

2 Global route
==============

With the capacity of M2 and M3 reduced by half and of M4 and M5 by 30%,
the router kept 190 overflows after 30 iterations and stopped::

   Total           864853        529723           61.25%             6 /  3 / 190
   [ERROR GRT-0116] Global routing finished with congestion.

M5 carried a fifth of its capacity. The reductions are now 0.3 on M2 and
M3 and 0.2 above, and the figures are given in Table 1.

.. table:: Table 1. Partition global route

   ============================  ===================  ===================  ==================
   Figure                        0.5 and 0.3          0.4 and 0.25         0.3 and 0.2
   ============================  ===================  ===================  ==================
   Overflow                      190                  53                   0
   Usage M2, M3, M4, M5          75, 74, 67, 32%      69, 64, 58, 22%      63, 51, 54, 11%
   Setup WNS before repair       \-                   \-                   -85.7 ps, 305 ends
   Setup WNS after repair        \-                   \-                   +5.6 ps, TNS 0
   Hold WNS after repair         \-                   \-                   +8.0 ps
   Wire length                   \-                   \-                   367,616 um
   ============================  ===================  ===================  ==================

3 Detailed route
================

The detailed router needed nine iterations and 87 minutes (9 h 19 min of
CPU time) to reach no violation, as given in Table 2.

.. table:: Table 2. Violations after each detailed-route iteration

   =========  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Iteration  1       2       3       4       5       6       7       8       9
   =========  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Left       4,945   4,200   302     100     17      11      9       9       0
   =========  ======  ======  ======  ======  ======  ======  ======  ======  ======

The stage then stopped in filler placement, and the routing was lost::

   [ERROR DPL-0050] No fillers found for LVTN.

4 Diagnosis and fix
===================

Each threshold flavour has its own filler cells, with the implant of the
cells beside them, and the stage offered only the RVT fillers. It now offers
the fillers of all three flavours, and saves the routed database before
fill. The rerun on 12 threads is run rank-route-2.

5 Not checked
=============

The first three detailed-route iterations carry most of the time. The
global-route reductions were not varied further.
