..
   ============================================================================
   rank-route-4.rst : partition rebuilt from a clean build folder
   ============================================================================

===========================================================
rank-route-4: the partition rebuilt, and the shift-mode ECO
===========================================================

1 Run
=====

The partition was built again from synthesis to its final views in an
empty build folder at commit 73b00c6 (make -j2 rank-final rank-views
top-final, 6 threads for the partition), with the flow of run
rank-route-3 and the ECO's second pass in the shift mode. Run
rank-route-3 had routed at 7 threads, so the route differs in detail.

2 Result
========

Global route: setup -68.9 ps before repair, +30.6 ps after it, hold
+14.5 ps, no overflow, as in run rank-route-3. The detailed route ended
without violations after 2 hours 4 minutes at 6 threads::

   20585, 4765, 4285, 317, 39, 11, 7, 7, 6, 0 violations
   Total wire length = 287689 um.
   Total number of vias = 555789.

The ECO in the flow's mode swapped 11 cells (setup +3.5 to +5.5 ps, hold
+10.1 ps); its second pass, in the shift mode's constraints, swapped 17
(shift hold +4.9 to +6.3 ps).

The sign-off run on this database (signoff-rank-3) failed only hold in
shift at the fast corner: -0.56 ps at wdata[113] into
u_write_buffer.g_row[3].data[113], the path of run signoff-rank-2.

3 Diagnosis
===========

Sign-off's capture clock for that register runs through the write-buffer
row's clock gate::

   0.1361 ^ u_write_buffer.g_row[3].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)

The shift mode holds scan_en, and with it each clock gate's SE, at 1.
OpenSTA passes no edge through a gate whose SE is held at 1, so the ECO's
second pass, which read the shift mode's constraints, left every register
behind a clock gate untimed, while sign-off times them. Reading the
parasitics once for each corner (read_spef -corner) moved the fast-corner
figures by 0.1 ps at most, so that was not the cause.

4 Fix
=====

The ECO's shift pass leaves scan_en free (unset_case_analysis), so that
the gated registers are timed as sign-off times them. Run again on the
same routed database, in a build folder of its own, it read hold +1.5 ps
in shift where it had read +4.9 ps, and swapped 131 cells over three
rounds::

   eco: hold round 1, 200 endpoints within 10 ps, 90 cells swapped, worst setup 4325.7 ps, hold 3.5 ps
   eco: hold round 2, 200 endpoints within 10 ps, 33 cells swapped, worst setup 4325.7 ps, hold 3.5 ps
   eco: hold round 3, 182 endpoints within 10 ps, 8 cells swapped, worst setup 4325.7 ps, hold 3.5 ps

Setup in the flow's mode stayed at +5.5 ps. The sign-off run on that
database is run signoff-rank-4.

5 Targets
=========

make rank-targets on this run's final database, before the second ECO:

.. table:: Table 1. Partition targets

   ==========================  ========  ==========
   Target                      Limit     Measured
   ==========================  ========  ==========
   Utilization                 58%       62.0%
   Hold-buffer area            under 8%  5.59%
   SLVT cells                  25%       9.85%
   core_clk skew, insertion    80, 350   28.8, 328.9 ps
   rd_clk skew, insertion      80, 350   9.3, 184.5 ps
   ring_clk skew, insertion    80, 350   9.3, 163.6 ps
   Scheduled offsets           120 ps    none
   ==========================  ========  ==========
