..
   ============================================================================
   top-route-3.rst : redrawn top with its own clock trees
   ============================================================================

================================================
top-route-3: redrawn top, own trees, global route
================================================

1 Run
=====

The top was built on its redrawn floorplan with the 5.8 um east strip
(die 184.032 x 313.200 um) through placement, the top's own clock-tree
stage (flow/cts_mrs_top.tcl) and global route, in build folders of their
own (6 and 7 threads), on the partition's views after its clock trees.

2 What the first try showed
===========================

Global routing kept overflow after its 30 congestion iterations, dropped
the non-default rule of one clock net (GRT-0273) and began its 30
iterations again, twice, so that after 70 minutes it was in its third pass.
The run was stopped, and the clock-tree stage now takes the rules off the
clock nets itself. The same stage run again gave the same tree and repair
(3,928 hold buffers, setup +5.9 ps, hold +11.4 ps), and global routing
then ended after one pass of 30 iterations.

3 Result
========

.. table:: Table 1. Redrawn top against run top-route-2

   ===================================  ===============  ===============
   Figure                               top-route-2      top-route-3
   ===================================  ===============  ===============
   Die, um                              207.792 x        184.032 x
                                        328.320          313.200
   Die area, um2                        68,222           57,639
   Placement setup WNS, ps              +15.4            +12.1
   Clock-tree stage setup / hold, ps    +13.3 / +10.1    +5.9 / +11.4
   Hold buffers after the trees         3,858            3,928
   Utilization after the trees          about 30%        53.1%
   Hold-buffer area after the trees     about 15%        14.21%
   core_clk skew through the hierarchy  \-               68.8 ps
   (placement parasitics)
   core_clk insertion                   \-               500.9 ps
   Widest plain channel                 14.04 um         8.92 um
   Global-route overflow                0                457
   ===================================  ===============  ===============

The overflow that global routing left after its 30 iterations lies on M6
over the SRAM columns (260, the east-west crossing) and in the top logic
(61); the DFI faces are clear::

   M2     263510   84217   31.96%   1 /  1 /  18
   M3     341736  163296   47.78%   0 /  1 /  25
   M4     288248   88780   30.80%   2 /  1 /  89
   M5     304448  151965   49.91%   0 /  2 /  28
   M6     597003  133314   22.33%   2 /  1 / 285
   M7    1078442  158288   14.68%   1 /  1 /  12
   Total 2873387  779860   27.14%   6 /  7 / 457

Design repair at global route on the violating nets alone found 226 nets
over a slew or capacitance limit.

4 Stop in design repair
=======================

The design repair at global route (flow/repair_design_mrs_top.tcl) buffered
48 of those nets, and its detailed placement then failed (DPL-0036) on four
long-wire buffers that it had dropped over the partitions, at the default
displacement limit of 500 sites. The repair's placement now takes the
displacement limits of the placement stage for the top (80 um by 45 um).

5 Global route again
====================

Run again on the same clock-tree database (7 threads), the stage placed
the repair's buffers and went on. Design repair left 198 of the 226 nets
over a limit, and setup repair ended at -214.8 ps (TNS -551.2 ps), all of it
on the chain inputs of the partitions in func::

   u_rank3/scan_in[1] (mrs_rank)        1389.2 1604.0 -214.8 (VIOLATED)
   u_rank3/scan_in[2] (mrs_rank)        1380.9 1500.5 -119.6 (VIOLATED)
   u_rank3/scan_in[0] (mrs_rank)        1308.2 1409.9 -101.7 (VIOLATED)
   u_rank1/scan_in[3] (mrs_rank)        1380.3 1422.3  -42.1 (VIOLATED)

The scan pins stand on the north edge, and the southern partition's chain
inputs cross the whole stack, about 300 um, inside the half core period
that func gives a chain port. The shift session found 604 hold endpoints
(-97.4 ps) before its repair. The run was stopped there, to give the
machine to the partition's slew ECO; no detailed route of the redrawn top
has been made. The chain inputs need either pins beside their partitions
or, since scan_en at 0 deselects SI at every scan cell in func, a func
exception on them with that proof; neither is made yet.
