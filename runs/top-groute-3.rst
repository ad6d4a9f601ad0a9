..
   ============================================================================
   top-groute-3.rst : top rebuilt with wider edge strips, global route
   ============================================================================

==========================================================
top-groute-3: wider edge strips and the scan-period bound
==========================================================

1 Run
=====

The top was built again from its floorplan to global route (make
top-global-route, 8 threads) after three changes:

- the host strip grew from 6 to 14 um and the east strip from 3 to 6 um,
  against the edge overflow of run top-groute-2; the die is now
  207.792 x 328.320 um;
- the top SDC bounds the paths between scan_clk and the functional clocks
  in func by one scan period (10 ns), in place of one core period;
- the global-route stage buffers scan ports that the chains reach straight,
  repairs setup with a margin of 30 ps and hold with one of 15 ps, and
  repairs hold a second time with scan_mode held at 1.

2 What the first tries showed
=============================

With the core-period bound, the placed top read -4,269.2 ps on the ring
chains' ports (scan_out[39] from u_rank3/scan_out[7]), since the
partition's view gives those pins arcs from its scan_clk pin as well, and
the bound met the ring's 5 ns port delays. After the clock trees the same
bound failed the partitions' DFI outputs by 91 ps::

   0* | ... | -101.496 | -19021.2 | -13601.7 | 571 | dfi0_ca_p1[0]

The view's arcs from scan_clk carry the partition's own clock insertion,
which -ignore_clock_latency does not remove. In func scan_clk reaches
nothing but the partitions' blocked muxes, so the bound was raised to the
scan period. Placement then read +29.4 ps and the clock trees +13.3 ps.

3 Result
========

The clock-tree stage inserted 3,858 hold buffers (setup +13.3 ps, hold
+10.1 ps). Global route removed all overflow within 18 of its 30
congestion iterations::

   Total          4456430        843180           18.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 538979 um

Repair on global-route parasitics, slow and fast corners, func and flow
mode, is summarised in Table 1.

.. table:: Table 1. Top at global route

   ===================================  ==========================================
   Figure                               Value
   ===================================  ==========================================
   Overflow before repair               0 (top-groute-2: 1,906)
   Setup before repair                  -31.1 ps, 7 endpoints
   Setup after repair                   -2.1 ps (u_rank3/scan_in[0]), 35 cells
                                        resized
   Hold before repair                   -10.0 ps (u_rank2/scan_in[5]), 696
                                        endpoints
   Hold after repair                    +12.9 ps
   Hold with scan_mode at 1             +12.9 ps, nothing to repair
   After legalisation and re-route      setup -40.6 ps (host1_rdata[181]) and
                                        -2.1 ps, TNS -42.7 ps; hold +12.1 ps;
                                        3 gcells over capacity by one track,
                                        at the host strip's east edge
   ===================================  ==========================================

4 Diagnosis
===========

The hold buffers of the clock-tree stage were traced from each buffer
back to its source on the saved database (build/mrs_top/cts.odb):

.. table:: Table 2. Sources of the top's hold buffers

   ==================================================  ==========
   Source                                              Buffers
   ==================================================  ==========
   Host input ports, ahead of their port buffers:      974
   wdata 641, loopback_in 257, cmd_frame 76
   Input port buffers (every input port)               994
   DFI read data ports                                 644
   Read FIFO pack and beat registers (SRAM writes)     772
   Other top registers and gates                       474
   Total                                               3,858
   ==================================================  ==========

About half delay inputs from ports (most of them host inputs). Their port budgets count from the mean clock
arrival of the top's registers, and the host-strip registers that capture
them sit at the late end of the tree. A scheduled offset that clocks those
registers earlier would remove most of them; it has not been made.

5 Not checked
=============

The detailed route follows in run top-route-1.
