..
   ============================================================================
   top-route-2.rst : top routed with shift-mode port budgets at global route
   ============================================================================

=====================================================================
top-route-2: the top routed to GDS, with shift port paths repaired
=====================================================================

1 Run
=====

The top was built again from its global route to GDS at commit 41196ea
(make top-eco, 9 threads, then the final stage and the GDS stream on the
partition of run rank-route-4). Against run top-route-1, the global-route
stage's shift session sets the shift mode's port budgets and lifts the
reset ports' func-mode exceptions before its hold repair.

2 Result
========

Global route, flow's mode: setup -17.5 ps before repair and +30.3 ps
after it, hold +15.0 ps after 544 buffers. The shift session::

   global_route: shift 206.0 ps setup, -67.1 ps hold before repair
   [INFO RSZ-0046] Found 85 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 86 hold buffers.
   global_route: shift 206.0 ps setup, 15.0 ps hold after repair

The detailed route ended without violations after 1 hour 15 minutes at
9 threads, beside the partition's sign-off run::

   5949, 619, 399, 10, 0 violations
   Total wire length = 464613 um.
   Total number of vias = 252093.

The ECO read setup +46.0 ps and hold +6.5 ps in the flow's mode and
swapped nothing. Its shift pass read hold -38.4 ps, swapped 25 cells, and
left -26.9 ps at the slow corner (-14.0 ps at the fast)::

   scan_out[14] (output)                 385.8  358.9  -26.9 (VIOLATED)
   scan_out[13] (output)                 226.0  220.3   -5.8 (VIOLATED)

3 Diagnosis
===========

scan_out[14] is the first partition's chain 6, which shifts on the
partition's read-clock pin. In shift, scan_clk is defined on every clock
port, so that chain is clocked straight from the rd_clk0 port (21.5 ps)
and the partition's read tree, while the port's budget counts from
scan_clk's mean arrival at the top's registers (377.8 ps). The global-route
session keeps the functional clocks on their ports and cuts them from
scan_clk, so it did not see this path. Defining scan_clk on every clock
port in that session, as the shift mode does, would show it; that has not
been made. The ECO's threshold swaps cannot add 27 ps.

The shift repair also delays the top's scan inputs: two HB4xp67 delay
cells on scan_in[14] (105.0 and 185.0 ps) left that chain input 33.1 ps
short of its func-mode budget of half a read-clock period in the flat
timing below, since the shift session cuts the functional clocks and so
did not weigh setup in func.

4 Targets
=========

make top-targets and make flat-timing on this run's final databases (the
partition's before its second ECO, run rank-route-4):

.. table:: Table 1. Top targets

   ================================  ==========  ===================================
   Target                            Limit       Measured
   ================================  ==========  ===================================
   Utilization                       52%         31.3% (FAIL)
   Hold-buffer area                  under 10%   16.39%, 4,640 buffers (FAIL)
   SLVT cells                        25%         2.97%
   Plain channel                     12 um       14.04 um, host strip west of the
                                                 SRAM block (FAIL)
   core_clk skew, insertion          100, 600    127.1 ps (FAIL), 544.1 ps
   rd_clk skew, insertion            100, 600    18.7 ps, 175.0 ps at most
   ring_clk skew, insertion          100, 600    74.6 ps, 363.2 ps
   Flat setup, slow corner           0           -33.1 ps, scan_in[14] into
                                                 u_rank0 chain 6 (FAIL)
   Flat hold, slow and fast          0           +33.2 ps and +10.1 ps
   Flat core_clk skew, insertion     100, 600    88.8 ps, 538.0 ps
   Scheduled offsets                 120 ps      none
   ================================  ==========  ===================================

The top has 22,333 cells of 2,889.7 um2 besides 4,681.6 um2 of SRAMs, in
a core of 67,068.9 um2 less 41,934.4 um2 of partitions. The top's
core_clk skew counts the partitions' clock pins, whose own trees add
their insertion; the earliest sink is u_rank3/core_clk at 416.9 ps and
the latest a read-FIFO beat register at 544.1 ps.
