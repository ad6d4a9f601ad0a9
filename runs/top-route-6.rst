..
   ============================================================================
   top-route-6.rst : top global route with the clock nets routed first
   ============================================================================

============================================================
top-route-6: clock nets and loopback crossings routed first
============================================================

1 Runs
======

Two runs are recorded here, both with flow/first_routes.tcl and the
database-name lookup of design repair and the slew ECO (commit 3a441d2).

- An experiment on the clock-tree database of run top-route-5: the clock
  nets alone were global-routed first in a session of their own and merged
  into a route of three congestion iterations, as in run top-groute-5.
- The top rebuilt from its floorplan in a build folder of its own (8
  threads) on the views of the routed partition of run rank-route-7, in
  place of the views after the partition's clock tree, through its global
  route and design, setup and hold repair.

The build folder of the second run was lost with its machine before its
detailed route began. The figures below are those read off its logs and
reports in the session that ran it; its reports are not kept.

2 Experiment: clock routes kept
===============================

With the clock nets routed before the congestion iterations and kept, the
SRAM tree's root net was 152 um long against 225 um, and hold at the SRAM
write data read +2.6 ps before repair, against -25.2 ps in run
top-groute-5 on the same database and the same three iterations; setup
read +11.9 ps. The crossing nets of the loopback, which meet their own
half-period budgets across the stack, were then added to the list that is
routed first.

3 Rebuilt top
=============

The clock-tree stage ended at setup +26.2 ps and hold +11.1 ps with 4,205
hold buffers. The first session routed 643 nets (387 clock nets and 256
loopback crossings) and the full route of 30 congestion iterations kept 548
overflows: 373 on M6, 70 on M4, 36 on M5, 25 on M3, 24 on M7 and 20 on M2.
The merged routes were read back before design repair.

The run took three attempts:

- the first stopped at the merge, since the list of first nets was taken
  again after the full route and then held core_clk, which the first
  session had not routed; the list is now taken once, before any route;
- the second stopped in design repair, whose lookup of a violating pin's
  net failed on an escaped instance name; it now maps each pin through the
  timer's database pin;
- the third resumed after the route: it ran flow/global_route.tcl with the
  route replaced by reading the merged segments that the second attempt
  had saved, by a script kept outside the repository. The full route's
  segment file was the same, byte for byte (10,395,994 bytes), in the
  first and second attempts.

Design repair took the nets over a slew or capacitance limit from 91 to 21
(240 to 204 in run top-route-5, where 102 port-named nets were held by
dont_touch). Setup read +2.1 ps before repair and +20.4 ps after one
threshold swap. In func, hold before the margin repair was +1.3 ps on 487
endpoints under the 15 ps margin (against -162.2 ps in run top-route-5),
and 487 buffers brought it to +15.0 ps. In shift, hold read -185.6 ps before
repair, and 690 buffers brought it to +15.0 ps. The shift repair's paths
were not read before the build was lost.

.. table:: Table 1. Against run top-route-5

   ======================================  ================  ================
   Figure                                  top-route-5       top-route-6
   ======================================  ================  ================
   Partition views                         after its trees   routed
   Clock-tree stage setup / hold, ps       +25.6 / +11.4     +26.2 / +11.1
   Hold buffers after the trees            4,196             4,205
   Nets routed first                       none              643
   Global-route overflow                   489               548
   Nets over a limit, before / after       240 / 204         91 / 21
   design repair
   Setup before / after repair, ps         -13.8 / \-        +2.1 / +20.4
   Func hold before / after repair, ps     -162.2 / \-       +1.3 / +15.0
   Shift hold before / after repair, ps    \-                -185.6 / +15.0
   Hold buffers added at global route      \-                487 func, 690
                                                             shift
   ======================================  ================  ================

4 Open
======

The top has still not been routed in detail nor signed off. The 690 shift
hold buffers and the 21 nets left over a limit are to be read on the
routed database; the hold buffers of the trees and of both repairs add to
5,382 cells, and their area share was not measured in this run.

5 Rebuild from the committed flow
=================================

After the machine was replaced, the partition and the top were rebuilt by
make from a clean build folder with the flow of commit 3a441d2 (partition
at 8 threads, top at 8). The partition came out as in run rank-route-7
(setup +4.9 ps, hold +12.0 ps, the same two nets split by the slew ECO,
0 route violations), and its sign-off run gives SIGNOFF PASS again with
the same 20 figures (run signoff-rank-10). The top's global route, in one
attempt with no resumed stage, repeated the figures of section 3: 548
overflows, 643 nets routed first, 91 to 21 nets over a limit, setup +2.1
ps before repair and +20.4 ps after, hold +15.0 ps after 487 buffers in
func and 690 in shift from -185.6 ps. Its detailed route was still running
when this record was written.

