..
   ============================================================================
   rank-place-2.rst : partition placement at QUEUE_DEPTH 8
   ============================================================================

==================================================
rank-place-2: partition placement from ``make``
==================================================

1 Run
=====

``make rank-place`` (5 threads) ran synthesis, floorplan and placement of
mrs_rank from the RTL at QUEUE_DEPTH 8, with every hard stop of the
placement stage in force (constraints that match nothing, unconstrained
endpoints, supply pins, macro and cell legality). Its report is
``build/mrs_rank/reports/place_func.rpt``, timed at the slow corner in func
mode with placement parasitics and ideal clocks. It was run twice, before
and after the RTL moved part of the picker loop into registered flags.

2 Result
========

The figures of both runs are given in Table 1.

.. table:: Table 1. Partition after placement

   ========================  ===========================  =====================================
   Figure                    Before the picker change     After it
   ========================  ===========================  =====================================
   Cells at synthesis        42,625                       41,453
   Die                       139.968 x 75.600 um          138.672 x 75.600 um
   Cells (taps excluded)     41,307                       40,317
   Cell area                 5,812.4 um2                  5,746.3 um2 (57.3% of 10,025.4 um2)
   Setup WNS                 +11.3 ps                     +14.7 ps
   Setup TNS                 0                            0
   Hold WNS                  +0.3 ps                      +0.2 ps, before hold repair
   Scan chains               957, 965, 958, 957, 958,     953, 961, 953, 953, 953 (core_clk),
                             766, 762, 202                766, 762 (rd_clk), 202 (ring_clk)
   Floorplan check           14 rules passed              14 rules passed
   ========================  ===========================  =====================================

The ten worst paths of the second run are listed in Table 2. All belong to
the picker loop, from the rank write timer's registered flag through the
grant to the bank counters and the refresh flags.

.. table:: Table 2. Worst setup paths

   =========  ======  ================================  ========================================
   Slack ps   Cells   Startpoint                        Endpoint
   =========  ======  ================================  ========================================
   14.7       16      u_timers.u_rank_wr.allowed        u_timers.g_bank[6].u_act.count[1]
   14.8       15      u_timers.u_rank_wr.allowed        u_picker.refsb_ok[3]
   16.4       16      u_timers.u_rank_wr.allowed        u_timers.g_bank[31].u_column.count[2]
   16.6       16      u_timers.u_rank_wr.allowed        u_picker.refab_ok
   16.7       16      u_timers.u_rank_wr.allowed        u_timers.g_bank[31].u_pre.count[4]
   17.0       16      u_timers.u_rank_wr.allowed        u_timers.g_bank[6].u_act.count[8]
   17.3       16      u_timers.u_rank_wr.allowed        u_timers.g_bank[6].u_act.count[9]
   17.7       16      u_timers.u_rank_wr.allowed        u_timers.g_bank[6].u_act.count[5]
   17.8       16      u_timers.u_rank_wr.allowed        u_timers.g_bank[31].u_pre.count[3]
   17.9       16      u_timers.u_rank_wr.allowed        u_timers.g_bank[31].u_pre.count[2]
   =========  ======  ================================  ========================================

The placement is shown below. Registers are coloured by unit (read path
red, write buffers green, queue blue, timers orange), other cells grey.
The write buffers sit at the west face beside wdata, the read path at the
east face beside the DFI read data.

.. image:: mrs_rank_place.png

3 Not checked
=============

A slack of +14.7 ps leaves little room for the clock tree and routing. The
loop's stages have been sent to the RTL for pipelining. Hold, the clock
tree and routing were not run.
