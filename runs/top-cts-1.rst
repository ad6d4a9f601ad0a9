..
   ============================================================================
   top-cts-1.rst : top clock trees and hold repair
   ============================================================================

=======================================
top-cts-1: top clock trees and hold
=======================================

1 Run
=====

``flow/cts.tcl`` built the top's trees on the placed top, with the
partition's views after its own clock tree (insertion delay of core_clk
about 270 ps at the slow corner), and repaired setup and hold at both
corners in the flow's mode. It was run four times.

2 Result
========

The first runs stopped in hold repair::

   [INFO RSZ-0032] Inserted 5479 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The hold misses of the third run were grouped by endpoint, as given in
Table 1 (fast corner, placement parasitics).

.. table:: Table 1. Hold misses before repair, third run

   ===========================================  =========  ==========
   Endpoints                                    Count      Worst
   ===========================================  =========  ==========
   SRAM write data inputs                       1,103      -88.4 ps
   Partition DFI read data inputs               640        -88.0 ps
   Host write-data registers (host strip)       576        -45.3 ps
   Loopback first stage (host strip)            256        -40.5 ps
   Host frame registers (host strip)            70         -44.6 ps
   SRAM address and enables                     76         -35.3 ps
   Scan inputs of top registers                 about 120  -33.1 ps
   ===========================================  =========  ==========

3 Diagnosis and fixes
=====================

The partition's view checks every input against both its functional clock
pins and its scan_clk pin, and in func the top defined scan_clk as well.
The second run's worst miss was such a check (dfi0_rddata against scan_clk,
-262.9 ps), which cannot occur, since the partition's muxes pass only one
of them. The top SDC now makes scan_clk logically exclusive of the
functional clocks in func.

The SRAMs were first hung on the nearest leaf net of the register tree. The
leaf buffer and its wire to the SRAM took 156 ps, so each SRAM was clocked
after the pack registers that write it, and its 50 ps hold could not be
met. Each SRAM now gets a BUFx12 of its own, from the tree net two levels
above the leaf buffers.

DFI read data comes from its port with a minimum delay of 0 and meets the
partition's capture registers behind its read-clock tree (about 100 ps at
the fast corner), so the top must delay it. The host-strip registers sit at
the far end of the tree from the mean arrival, against which their inputs
count. Both need hold buffers, and the top's hold repair may now use the
kit's delay cells.

The partition's chains pass through the top to its ports. Outside shift,
both levels' 500 ps port budgets fell on one path (scan_out[37], -143.5 ps
at the slow corner), so the top leaves those outputs untimed in func. They
are timed end to end in shift.

The figures of the last two runs are compared in Table 2.

.. table:: Table 2. Top after clock trees and repair

   =============================  =====================  =======================
   Figure                         Third run              Fourth run
   =============================  =====================  =======================
   Hold endpoints missed          3,585                  2,983
   Worst hold before repair       -88.4 ps               -87.9 ps
   Hold buffers                   5,482, stopped         3,787 (386.5 um2)
   Setup WNS after repair         \-                     +21.7 ps, TNS 0
   Hold WNS after repair          \-                     +10.2 ps
   Hold-buffer area               \-                     13.8% of cell area
   core_clk skew, insertion       \-                     93.5 ps, 542.9 ps
   =============================  =====================  =======================

4 Not checked
=============

The figures use placement parasitics and the partition's views after its
clock tree. The hold-buffer area misses its 10% target, and is listed in
signoff/pending.
