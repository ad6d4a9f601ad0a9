..
   ============================================================================
   top-route-5.rst : redrawn top with the SRAM clock spine
   ============================================================================

=====================================================
top-route-5: SRAM clock spine, global route, stopped
=====================================================

1 Run
=====

The top of run top-route-4 with the SRAM clock tree's trunk moved into a
spine 1 um east of the eastern SRAM column (flow/cts_mrs_top.tcl, commit
2d4701b), rebuilt by make from its floorplan in a build folder of its own
(7 threads, the partition's views after its clock trees).

2 Result
========

The clock-tree stage ended at setup +25.6 ps and hold +11.4 ps with 4,196
hold buffers; its balanced registers arrive at 498.6 to 527.5 ps and the
partitions' at 469.9 to 500.6 ps. Global routing kept 489 overflows after
its 30 iterations, most on M6 over the SRAM columns::

   M2     263446   84790   32.18%   1 /  0 /  15
   M3     341736  164598   48.17%   1 /  1 /  18
   M4     288248   90955   31.55%   1 /  1 /  76
   M5     304448  154000   50.58%   1 /  2 /  32
   M6     597003  133017   22.28%   2 /  1 / 330
   M7    1078442  160103   14.85%   1 /  1 /  18

Design repair took the nets over a limit from 240 to 204. Setup before
repair read -13.8 ps, and one cell's threshold swap repaired it. Hold
repair then began on 2,250 endpoints at -162.2 ps (TNS -107.7 ns), again at
the SRAMs' write data::

   0 |  0 |  0 |  0 | +0.0% | -162.237 | -107710.594 | u_read_fifo3.u_slice0.u_macro/wdata_in[48]

The run was stopped there, as a repair of that size would bury the hold
buffer target and could not reach detailed routing and sign-off in the
time left.

3 Diagnosis
===========

On the global route's parasitics the SRAM tree's root net again carries a
detour: 66.5 fF for two loads 75 um north and south of the root, and 176.3
ps to the next fork, where the three-iteration route of run top-groute-5
read 36.6 fF and 54.9 ps::

   Fanout   Cap   Slew  Delay   Time   Description
        2   66.5  12.2   24.1  173.9 ^ core_clock_sram/Y (BUFx12_ASAP7_75t_L)
        2   29.6  28.0  176.3  350.2 ^ core_clock_sram_0/Y (BUFx12_ASAP7_75t_L)
                                -162.2   slack (VIOLATED)

The spine took the worst hold from -421.6 ps (run top-route-4) to -162.2
ps, but the congestion iterations, which rip up and reroute the nets
through overflowing gcells, still lengthen the SRAM trunk. Clock nets are
routed on M4 to M7, so their only vertical layers are M5 and M7, and the
spine runs beside the SRAM column, whose macro grid carries M5 straps at
1.08 um. The clock trunk needs routing resources that the congestion
iterations do not take away: the clock nets routed ahead of the signal
nets and kept, or fewer overflows around the SRAM columns. Neither is made
yet, and the redrawn top has still not been routed in detail.

.. table:: Table 1. Against runs top-route-4 and top-groute-5

   ======================================  ================  ================  ================
   Figure                                  top-route-4       top-groute-5      top-route-5
   ======================================  ================  ================  ================
   SRAM tree trunk                         pin channel       spine             spine
   Clock-tree stage setup / hold, ps       +25.4 / +10.6     as top-route-5    +25.6 / +11.4
   Hold buffers after the trees            4,058             4,196             4,196
   Congestion iterations                   30                3                 30
   Global-route overflow                   446               2,114             489
   SRAM trunk root net, fF                 99.0              36.6              66.5
   Hold at global route, before repair     -421.6 ps         -25.2 ps          -162.2 ps
   Setup at global route, before repair    -7.3 ps           +16.3 ps          -13.8 ps
   Nets over a limit after design repair   201               \-                204
   ======================================  ================  ================  ================
