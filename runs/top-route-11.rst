..
   ============================================================================
   top-route-11.rst : stack repeaters and hold ECO on the routed top
   ============================================================================

==========================================================================
top-route-11: stack repeaters and hold ECO on the routed top
==========================================================================

1 Run
=====

Run top-route-11 starts from the slew ECO's database of run top-route-10
(build/mrs_top/eco_slew.odb, unchanged) and adds two stages on the routed
top, both new in the flow (commits 0913e89 and c3f1f7b):

- the stack ECO (flow/eco_cross_mrs_top.tcl, make top-eco-cross): each
  net whose far end is within 40 ps of the 320 ps slew limit on the routed
  wires, and whose loads lie across the partition stack from its driver,
  gets a BUFx16f repeater in the rows at the driver's face of the stack,
  at a height at least 4 um inside a partition's span, so that the
  driver's own wire stays on its side and the repeater's wire crosses over
  a partition; M2 to M5 are closed to the incremental global route over
  the gaps between the partitions and at the stack's ends;
- the hold ECO (flow/eco_hold_mrs_top.tcl, make top-eco-hold): each mode
  (func, shift) at each corner (slow, typical, fast) is timed in a session
  of its own with the parasitics read before the constraints, and a BUFx2
  goes before each path within 5 ps of hold, unless setup at its output
  would be under 10 ps.

The partition is that of run rank-route-7. 8 threads, 14 in the two ECOs'
sessions that route.

2 Cause
=======

Run signoff-top-4 on run top-route-10 missed the slew limit at 5 pins.
The flow's extraction of the same wires gave the same figures (wire8936/A
435.88 ps against sign-off's 0.4359 ns). The wires of the worst nets, per
layer:

.. table:: Table 1. Wires of the nets over the limit, run top-route-10

   =============================  ========  ===================================  =========
   Load pin                       Slew, SS  Wire                                 Crossing
   =============================  ========  ===================================  =========
   wire8936/A (east strip)        435.9 ps  M4 139.6 um, M5 76.5 um, M3 4.6 um   gap, M4
   wire8917/A (east strip)        418.7 ps  M4 144.6 um, M3 60.6 um, M5 14.4 um  gap, M4
   wire13578/A (east strip)       383.3 ps  M4 139.6 um, M3 47.4 um              gap, M4
   wire8930/A (east strip)        377.5 ps  M4 139.4 um, M5 77.2 um              gap, M4
   output4432/A (loopback port)   321.2 ps  M4 144.6 um, M3 26.5 um              gap, M4
   output4492/A (loopback port)   315.2 ps  M6 140.7 um, M3 35.8 um              over, M6
   wire13547/A (west side)        312.9 ps  M2 141.0 um                          stack end
   =============================  ========  ===================================  =========

Each crossing is at least 138.7 um, the partition's width, with no row on
the way. Where the net also runs north or south on one side, that wire
lies in series with the crossing and the far end takes both. The four
scan-in nets come from BUFx16f drivers at the top's west side near the
north edge to repair buffers in the east strip up to 80 um further south;
the router took their crossings on M4 in the 2.16 um gaps between the
partitions, where M4 is free. Even a plain crossing on M6 reached 315.2 ps
behind 35.8 um of M3 at the driver (net4491: 3.35 kohm, 48.7 fF).

3 Stack ECO
===========

The stage found 18 nets with a cell input within 40 ps of the slew limit
(partition pins left out) and gave each one repeater: 17 at the west face,
x 30.3 to 34.2 um, and one at the east face for wire13547's net, which
crosses from east to west. Global route was incremental, and the detailed
route ended with no violation in its third iteration (800, 12, 7, 0).

.. table:: Table 2. Crossing nets after the stack ECO

   ==============  ============  ========================================  ========
   Repeater net    Load pin      Wire                                      Slew, SS
   ==============  ============  ========================================  ========
   stack_net_1     wire8936/A    M6 140.9 um, M5 5.8 um                    88.4 ps
   stack_net_2     wire8917/A    M6 148.9 um, M5 34.5 um, M7 8.6 um        114.1 ps
   stack_net_3     wire13578/A   M2 142.3 um, M3 8.3 um                    246.7 ps
   stack_net_5     output4432/A  M6 141.3 um, M5 24.9 um, M3 14.7 um       113.8 ps
   stack_net_7     wire13547/A   M2 141.9 um, M3 5.7 um                    220.7 ps
   ==============  ============  ========================================  ========

The slews are those of the final database on the flow's extraction. Two
of the new crossings, the two at the stack's north and south ends, still
run on M2: in the strips between the core's edge and the die's edge
beyond the stack's ends, which neither the M2 and M3 obstructions of the
floorplan nor the stage's closed layers cover, so the incremental route
kept them there. Without the wire in series they end at 246.7 and
220.7 ps, under the limit with 73 ps to spare. On the flow's extraction
no cell input of the top is over 294 ps after the stage (output4430/A,
293.5 ps, a loopback output that the stage did not touch and that was
under 280 ps before); setup stayed at +16.7 ps and hold read +5.8 ps.

4 Sign-off of the stack ECO, and the hold ECO
=============================================

Run signoff-top-5 (signoff run signoff/mrs_top.toml -j 10 --record), on
the stack ECO's database without the hold ECO, with the electrical row
removed from signoff/pending::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.000459 ns (at least 0), scan_in[9] to
           u_rank0/scan_in[1]; 1 of 11178 endpoints miss
   SIGNOFF FAIL mrs_top (not signed off): 28 passed; failed: slack

The flow read +5.8 ps of hold on the same wires. Its sessions read the
constraints before the parasitics, and the SDC picks the reference
register of each port budget when it is read: without wires it picked
u_read_fifo1.slot_error[12] (321.7 ps at FF), where sign-off, which reads
the parasitics first, picked u_merge1.host_rdata[38] (304.2 ps), 17.5 ps
of hold apart on this path. The hold ECO's sessions read them in sign-off's
order and found the path at -0.80 ps (shift, FF; +2.74 ps at TT) and
u_rank0/wdata[2] at +4.69 ps (shift, FF), and no other endpoint within
5 ps of hold in either mode at any corner. It put hold_delay_1 before the
port buffer input2968 of scan_in[9], so that the BUFx16f still drives the
wire to the partition, and hold_delay_2 before u_rank0/wdata[2]; hold at
their outputs read 53.1 and 63.5 ps in the flow's mode and setup stayed
at +16.7 ps. The route ended with no violation (2, 0).

5 Sign-off
==========

Run signoff-top-6 (signoff run signoff/mrs_top.toml -j 7 --record) on the
final database::

   PASS  lock, size, structure, grid, equiv, design, placement, crossings,
         parasitics, electrical, slack, corners, macros, rtl, routing, lvs,
         bench, clocks, constrained, exceptions, power, sdc, coverage, ir,
         gatesim, drc, mutants, levels, goals
   SIGNOFF PASS mrs_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. table:: Table 3. Sign-off run signoff-top-6

   ==================================  ==========================================
   Figure                              signoff-top-6
   ==================================  ==========================================
   Setup WNS, func                     +19.3 ps at SS, +173.9 ps at TT, +218.9
                                       ps at FF
   Hold WNS, func                      +31.3 ps at SS, +18.6 ps at TT, +5.8 ps
                                       at FF
   Setup WNS, shift                    +4,201.9 ps at SS
   Hold WNS, shift                     +22.4 ps at SS, +17.4 ps at TT, +5.8 ps
                                       at FF
   Mean clock arrival, SS, TT, FF      core_clk 492.1, 367.3, 295.4 ps;
                                       ring_clk 385.0, 287.2, 231.1 ps;
                                       scan_clk (shift) 549.9, 406.5, 324.7 ps
   Clock slew                          37.4 ps
   IR drop, static                     1.19% (8.36 mV)
   Power, workload at TT               226.57 mW: 215.45 mW in the macros (20
                                       SRAMs and four partitions), 11.12 mW in
                                       the top's own cells, 4.50 mW of it in
                                       the clock network
   Cell area, placed cells             3,131.0 um2, 23,686 cells
   Wire                                370,354 um, 259,017 vias
   ==================================  ==========================================

The power equals that of run signoff-top-4 (226.57 mW) and is within
1.3 mW of run signoff-top-1 (225.3 mW), whose split gave 9.9 mW to the
top's own cells, 45.0 mW to the partitions and 170.3 mW to the SRAMs. The
180.3 mW of run signoff-top-3 is not explained: that run's report is no
longer in a build folder, and its figure was not written to
runs/signoff.csv; 46.3 mW is about the four partitions' share.

6 Project checks
================

On the final database, make top-targets gives utilization 55.2%, hold
buffers 16.66% of the top's cell area (miss against 10%, listed in
signoff/pending), SLVT 3.01%, widest plain channel 8.92 um, core_clk skew
63.9 ps with 550.6 ps of insertion, ring_clk skew 30.3 ps with 418.2 ps,
the read clocks 19.5 ps with at most 183.5 ps, and no scheduled offset.
make flat-timing (both netlists, the partitions' SPEF for each copy) gives
setup +4.9 ps and hold +13.2 ps at SS and hold +5.8 ps at FF, core_clk
skew 71.8 ps with 558.5 ps of insertion, ring_clk 26.9 ps with 432.2 ps,
the read clocks 9.1 ps. make top-scan on the final databases of both
levels (SCAN_TOP_DB and SCAN_RANK_DB given) flushes all 40 chains, its
copy with two swapped chain cells fails as it must, and every chain input
is deselected by scan_en, whose fault copy fails as it must.

7 Open
======

The hold-buffer area stays over its target (signoff/pending). The two
crossings at the stack's ends run on M2 in the strips outside the core;
they pass with 73 ps to spare, but a later route may take other crossings
there. scan_mode and scan_en reach 474 ps and 299 ps at the partitions'
pins on the flow's extraction, where the flow leaves them free; sign-off
holds both constant in each mode and judges no slew on them.
