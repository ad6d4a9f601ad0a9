..
   ============================================================================
   top-route-1.rst : first detailed route of the top
   ============================================================================

=================================================
top-route-1: the top routed, hold in shift missed
=================================================

1 Run
=====

Both levels were built from a clean build folder at commit 73b00c6 (make
-j2 rank-final rank-views top-final, 6 threads for the partition and 9 for
the top). Against run top-groute-3, the top's pins stand two tracks apart
(one before), and its detailed route is bounded at 20 iterations.

2 Result
========

The clock-tree stage inserted 4,010 hold buffers (setup +13.5 ps, hold
+11.5 ps). Global route took 4 minutes, without overflow::

   Total          4456585        812346           18.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 518768 um

Setup read -17.5 ps before repair and +30.3 ps after it, and 544 hold
buffers went in at 555 endpoints; with scan_mode held at 1, hold read
+15.0 ps and nothing was repaired.

The detailed route ended without violations after 55 minutes at 9
threads (iterations 0 to 6)::

   [INFO DRT-0199]   Number of violations = 5949.
   [INFO DRT-0199]   Number of violations = 734.
   [INFO DRT-0199]   Number of violations = 375.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 463893 um.
   Total number of vias = 250254.

Run top-groute-3's route had 5 violations left after 57 iterations and
about 4.5 hours, all between neighbouring pins; two tracks between pins
removed them.

On the extracted route the ECO read setup +47.5 ps and hold +6.8 ps in
the flow's mode, and swapped nothing. Its second pass, in the shift mode's
own constraints, read hold -75.4 ps at the slow corner and swapped 82
cells to slower flavours, which left -68.8 ps::

   eco: hold round 1, 84 endpoints within 10 ps, 82 cells swapped, worst setup 4265.8 ps, hold -68.8 ps

3 Diagnosis
===========

The worst shift hold paths on the ECO database, slow corner::

   u_core_reset_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  478.6  409.8  -68.8 (VIOLATED)
   u_rank0/scan_in[4] (mrs_rank)         477.0  435.8  -41.2 (VIOLATED)
   u_rank0/scan_in[1] (mrs_rank)         510.9  471.6  -39.3 (VIOLATED)
   u_rank0/scan_in[3] (mrs_rank)         506.0  475.9  -30.2 (VIOLATED)
   scan_out[14] (output)                 387.8  358.9  -28.9 (VIOLATED)
   u_rank0/scan_in[2] (mrs_rank)         505.1  476.4  -28.7 (VIOLATED)
   u_rank0/scan_in[0] (mrs_rank)         429.2  417.4  -11.8 (VIOLATED)
   scan_out[13] (output)                 227.1  220.2   -6.9 (VIOLATED)

Each starts or ends at a port. In shift, every port counts from scan_clk's
mean arrival at the registers with no delay at hold, and the reset ports
lose the func mode's one-period bound and hold cut. The global-route
stage's shift session held scan_mode at 1 but kept the func mode's port
budgets, which are cut from scan_clk there, so it saw none of these
paths. The first partition stands next to the north edge, where the scan
ports are, so its scan inputs have the shortest wires; core_rst_n reaches
the reset synchronizer, clocked at the late end of the tree, through one
buffer.

4 Fix
=====

The global-route stage's shift session now sets the shift mode's port
budgets on every data port (from scan_clk's mean arrival, 5000 ps at
setup and none at hold) and lifts the func mode's exceptions on the reset
ports before its hold repair (commit after 73b00c6; run top-route-2). On
this run's global-route database, that session read hold -67.1 ps at
u_core_reset_sync.stage1 and -42.9 ps at u_rank0/scan_in[1], and setup
stayed at +206.0 ps. The partition's run of the same build was not
repeated with it.
