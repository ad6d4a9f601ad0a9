..
   ============================================================================
   top-place-1.rst : first placements of the top level
   ============================================================================

=================================
top-place-1: first top placement
=================================

1 Run
=====

The top's floorplan and placement stages ran for the first time, with the
partitions as blocks from their abstract and timing views (written from the
placed partition of rank-place-2), 6 to 8 threads. The stage stopped five
times before it passed. Each cause and fix is given below with the tool's
own lines.

2 Failures and fixes
====================

Loopback second stage. The 256 registers of the loopback's second stage sit
between a west register and an east port, so the placer saw no reason to
keep them west and drew them towards the east pins, over the partitions.
The legalizer found no room for them in the 3 um east strip::

   [INFO DPL-0034] Detailed placement failed on the following 122 instances:
   [INFO DPL-0035]  u_loopback.loopback_out\[50\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

An inclusive region was not honoured. The registers and the inverters on
their outputs now form an exclusive group in a 4 um column at the
partitions' west face, and the nets from there to the east port buffers are
marked dont_touch, so that they cross the partitions unbuffered on M6.

Repair buffers over the partitions. Repair put buffers on long nets over the
partitions, and the legalizer could not move them into the 4 um channels,
even with a displacement of 80 um::

   [INFO DPL-0034] Detailed placement failed on the following 21 instances:
   [ERROR FLW-0001] detailed placement after repair_design: DPL-0036

The failed database showed no row in the channels between the partitions.
``cut_rows`` had kept rows up to 0.54 um from each partition, but
``tapcell`` cut the rows again with its own default halo, which removed
them. ``tapcell`` now gets the same halo as ``cut_rows``, and the rows in
the design rose from 3,168 to 4,496.

Clock tree paths in the partition's views. ``write_timing_model`` gave the
placed partition, which has no clock tree yet, clock tree paths of up to
13 ns on its unbuffered clock nets::

   -7776.9 -6801.9   macro clock tree delay
   -7476.7   slack (VIOLATED)   (endpoint u_rank3/scan_in[0])

The view's clock tree paths are now set to zero, so the top sees ideal
clocks inside the partition, as the partition's own placement timing does.
Removing the groups instead left every partition input unconstrained.

Clocks of the other mode. The partitions' views have all four clock pins,
so in func mode the four scan_clk pins had no clock, and in shift mode the
functional clock pins had none::

   Warning: There are 4 unclocked register/latch pins.
     u_rank0/scan_clk
   fail clock/shift: 12 register clock pins have no clock: u_rank0/core_clk, ...

scan_clk is now defined in func mode, where it reaches only the partitions'
scan_clk pins, and in shift mode it is defined on every clock port.

Tied DFI bits. The partitions tie dfi_cs_n_p1 high and dfi_ca_p0[13:11]
low, so their views have no arc to those outputs, and the top's 16 ports
counted as unconstrained endpoints::

   [ERROR FLW-0001] check_setup: Warning: There are 16 unconstrained endpoints.

The top's constraints state the constants by case analysis, with their
reason.

3 Result
========

The figures of the last failing run and of the first run that passed are
compared in Table 1 (slow corner, func mode, placement parasitics, ideal
clocks, no hold repair).

.. table:: Table 1. Top placement before and after the fixes

   =====================  =========================  ===========================
   Figure                 With 13 ns view latency    After the fixes
   =====================  =========================  ===========================
   Hard stops             check_setup failed         all passed
   Setup WNS              -7,476.7 ps                +15.4 ps
   Setup TNS              -7,120,487 ps              0
   Hold WNS               \-                         -12.1 ps
   Cells                  \-                         16,921
   Cell area              \-                         2,293.8 um2
   =====================  =========================  ===========================

The worst paths were the partitions' scan outputs, through the top to the
scan_out pins on the north edge (u_rank3/scan_out[3] to scan_out[35],
four cells, +15.4 ps of a 500 ps budget).

The floorplan check then failed on that placement in two rules: the
channels between the partitions were 4.32, 4.32 and 2.16 um, since each
partition's position was rounded down to the grid on its own, and the rows
in each SRAM's pin channel were 3.74 um wide, the 4.17 um gap less the
rows' halo on both sides. The partitions now sit at a pitch of 79.92 um on
the grid, and the SRAM columns are 12.96 um apart. The results after these
fixes are in runs.rst.

4 Not checked
=============

Hold repair, the clock tree and detailed routing were not run. The SRAMs'
timing is their typical view with a 10% derate, so every figure that rests
on them is an estimate.
