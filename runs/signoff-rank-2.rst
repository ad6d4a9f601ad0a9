..
   ============================================================================
   signoff-rank-2.rst : second whole sign-off run of the partition
   ============================================================================

=============================================
signoff-rank-2: second sign-off of mrs_rank
=============================================

1 Run
=====

``signoff run signoff/mrs_rank.toml --record -j 6`` judged the partition of
run rank-route-3 (final database, GDS and netlist of the flow at commit
39977bb), every check in both modes at the slow, typical and fast corners.
It took 36 minutes beside the top's detailed route, and wrote
runs/signoff.csv.

2 Result
========

The verdict::

   SIGNOFF FAIL mrs_rank (not signed off): 24 passed; failed: electrical; open: slack

The electrical check found nothing over its limits; it failed only because
signoff/pending still held a row for it::

   fail pending/*: nothing fails under the pending row mrs_rank:electrical: remove the row

The row has been removed. The only timing miss, under the pending row
mrs_rank:slack::

   fail hold/shift/FF: -0.000302 ns (at least 0), wdata[113] to u_write_buffer.g_row[3].data[113]$_DFF_P_/D; 1 of 13008 endpoints miss, by 0.000302 ns in all

With the row removed, the whole run was repeated on the same layout (33
minutes, -j 6) and ended::

   SIGNOFF OPEN mrs_rank (not signed off): 25 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. table:: Table 1. Partition sign-off figures

   ===========================  ==================  ==================
   Figure                       signoff-rank-1      signoff-rank-2
   ===========================  ==================  ==================
   Cell area, utilization       6,028.2 um2, 60.5%  6,175.2 um2, 62.0%
   Placed cells                 43,557              45,538
   Wire length, vias            286,152 um,         287,647 um,
                                542,099             555,359
   Setup slack, func SS         -19.3 ps            +7.4 ps
   Hold slack, func (SS, FF)    -11.4 ps (SS)       +29.6 ps, +11.3 ps
   Hold slack, shift (SS, FF)   -58.8 ps (SS)       +7.3 ps, -0.3 ps
   Slew over the limit          1 pin               none
   Scan ports without buffers   5                   none
   Clock latency, skew          324.3 ps, 124.0 ps  326.7 ps, 121.9 ps
                                (sign-off's         (sign-off's
                                measure)            measure)
   Port skew                    87.9 ps             86.0 ps
   Power at 1.0 GHz             11.21 mW            11.26 mW
   IR drop                      0.166%              0.166%
   DRC, router violations       0, 0                0, 0
   Mutants                      26 of 30, 18 of 20  26 of 30, 18 of 20
   ===========================  ==================  ==================

3 Diagnosis
===========

The path that misses starts at the wdata[113] port. In shift, every port's
delay counts from scan_clk's mean arrival, which averages the read and
ring trees with the core tree, so the reference register
(u_param_commit.parameters[166], 166.2 ps at FF) clocks about 38 ps before
the gated write-buffer row that captures the data (204.1 ps). The path
already holds three hold buffers from the func repair. The flow's
shift-mode hold repair at global route holds scan_mode at 1 but sets no
port delays on scan_clk, so it did not see this path. Setting the shift
mode's port delays in that repair is the fix; it has not been made.
