..
   ============================================================================
   top-groute-1.rst : first global routing of the top
   ============================================================================

====================================
top-groute-1: congestion at the top
====================================

1 Run
=====

The placed top of top-place-2 was routed globally (``make
top-global-route``, ``flow/global_route.tcl``): signal layers M2 to M7,
capacity reduced by half on M2 and M3 and by 30% above, eight congestion
iterations. Nets of more than 500 pins (the unbuffered core_clock net of
3,116 pins before the clock tree) were left out. A second run with wider
gaps between the SRAM bands was made from a copy of the flow, to see how
much of the congestion they cause.

2 Result
========

The router ended with congestion::

   Total          3187709        762151           23.91%            25 / 25 / 23225
   [WARNING GRT-0115] Global routing finished with congestion.

The overflow was summed by region from the congestion report. Table 1
compares the plan's band gap with the wider one.

.. table:: Table 1. Global-route overflow against the SRAM band gap

   ================================  =================  =================
   Figure                            Gap 2.24 um        Gap 8.72 um
   ================================  =================  =================
   SRAM block height                 209.4 um           248.3 um
   Free tracks across the block      3,491              5,710
   Overflow, total                   23,225             11,804
   Overflow on M4                    11,339             4,530
   Overflow on M6                    4,649              2,633
   Overflow in the SRAM block        18,387             7,938
   Overflow in the host strip        3,623              2,799
   Overflow over the partitions      1,089              982
   Wire length                       487,896 um         515,608 um
   Setup WNS, global-route RC        -135.7 ps          -139.3 ps
   Setup TNS, global-route RC        -432.5 ps          -449.3 ps
   ================================  =================  =================

3 Diagnosis
===========

Most of the overflow lies across the SRAM block, horizontally. The SRAMs
block M1 to M4, so M2 and M4 cross the block only in the gaps between the
bands, and the placer fills the pin channels and the gaps with the read
FIFOs' packing and the merges' logic (see the picture in runs.rst). The
nets between the host strip and the partitions then compete with the
SRAMs' own pins for the few M4 tracks there. Gaps of 8.72 um, which the
grown die allows, halve the overflow but do not remove it. The remaining
overflow in the host strip comes from 3,400 west-edge pins on M4 and M6
along one edge with 6 um of rows.

Every failing path at global route was a loopback output: from the second
stage at the partitions' west face across the partitions to the east port
buffers (loopback_out[20], 710.7 ps against 575 ps required, -135.7 ps;
nine more down to -7.0 ps). These nets are kept free of repeaters, and
repair left their synthesized INVx1 drivers alone. The placement stage now
gives each of them an INVx6 (LVT). With that change, the same floorplan
gave the figures in Table 2.

.. table:: Table 2. Loopback drivers at global route

   ============================  =================  =================
   Figure                        INVx1 drivers      INVx6 drivers
   ============================  =================  =================
   Setup WNS at placement        +11.9 ps           +11.8 ps
   Setup WNS at global route     -135.7 ps          +71.9 ps
   Setup TNS at global route     -432.5 ps          0
   Overflow                      23,225             23,246
   ============================  =================  =================

The worst path at global route is then u_write_steer1's row-valid register
(+71.9 ps), and the crossing nets are still estimated with the flow's
average layer resistance rather than M6's.

The next floorplan steps are a placement blockage over the SRAM block
outside the pin channels, so that the top logic moves north and south of
the block and into the column west of the partitions, wider band gaps, and
spreading the host pins over M4, M6 and M2. The band gap is the plan's and
stays at 2 um in the flow until the plan changes.

4 Not checked
=============

The timing figures are in the flow's mode (scan_en free) with global-route
parasitics and ideal clocks. Detailed routing was not run.
