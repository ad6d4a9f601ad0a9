..
   ============================================================================
   rank-route-5.rst : partition rebuilt with the committed flow
   ============================================================================

=============================================
rank-route-5: the partition on today's flow
=============================================

1 Run
=====

The partition was rebuilt from its floorplan to its final views with the
committed flow (make rank-final rank-views, 8 threads): the global-route
shift session that cuts the partition views' arcs by mode (a no-op in the
partition, which has no partition views inside), design repair at global
route from a script of the partition's own, and repair's utilization limits
given for the rows that macros leave free (unchanged in the partition,
which has none). The floorplan, placement and clock trees came out as in
run rank-route-4; global route and everything after it were run again.

2 Result
========

Global route: setup -68.9 ps before repair and +30.5 ps after it, hold
+15.0 ps, no overflow. The shift session found -75.5 ps of hold before its
repair and +15.0 ps after it. The detailed route ended without violations
after 1 hour 56 minutes at 8 threads, under a machine load of 9 to 20::

   20914, 5092, 4744, 392, 63, 13, 13, 4 (x 7), 15, 4 (x 7), 0 violations
   Total wire length = 294000 um.
   Total number of vias = 565421.

The four violations that held for fourteen iterations were one short
between rdata[106] and wdata[114], neighbouring pins one track apart on the
west face (M4 at x 0.04 to 0.17 um, y 34.32 um), which a stubborn-tiles
iteration cleared.

The ECO in the flow's mode swapped 35 cells (setup -32.5 ps on the routed
wires to +7.2 ps, hold +10.9 ps); its shift pass swapped none (shift hold
+10.9 ps).
