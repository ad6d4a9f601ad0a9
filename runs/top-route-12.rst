..
   ============================================================================
   top-route-12.rst : top with scheduled clock offsets, release 1.1 build
   ============================================================================

====================================================================
top-route-12: top with scheduled clock offsets
====================================================================

1 Run
=====

The top was built from its netlist by make top-final (8 threads, 14 in
detailed route and the last two ECO stages) on the partition of run
rank-route-8, with the clock-tree stage of run top-cts-2's last try:
host and loopback input registers, the stage after them and the SRAMs on
early trees of their own, chains ordered by clock leaf with 5 lock-up
latches, hold margins of 6 ps, and parasitics read before constraints.

2 Hold groups and hold buffers
==============================

make top-hold-groups on the tree database, before any repair::

   hold_groups: 79 endpoints under 0 ps in build/mrs_top/cts_tree.odb
   hold_groups: SRAM pins                           59 endpoints, worst    -4.0 ps, mean    -1.8 ps
   hold_groups: input port host                      4 endpoints, worst   -39.7 ps, mean   -22.3 ps
   hold_groups: input port ring_in                   9 endpoints, worst   -14.0 ps, mean    -9.1 ps
   hold_groups: input port scan_in                   2 endpoints, worst   -67.7 ps, mean   -60.7 ps

No DFI read group is left: the partition's 35 ps minimum from its pin
covers what the top's east strip gives. The tree placed the early groups
at -92.5 to -102.8 ps (host) and -80.4 to -98.2 ps (SRAMs) at SS against
the balanced registers' mean, and -44.8 and -34.9 ps or more at FF.

.. table:: Table 1. Before and after

   ================================  ====================  ====================
   Figure                            top-route-10/11       top-route-12
   ================================  ====================  ====================
   Endpoints under 0 ps before       2,371                 79
   repair (tree database)
   Hold buffers at global route      16.69%                4.64% (1,245)
   Hold buffers, final               16.66%                4.68% (1,264)
   Setup at global route             \-                    +130.6 ps
   Global-route overflow             0                     0
   Detailed-route violations         0                     0 (8,827 to 0 in five
                                                           iterations)
   Setup, flow's final report        +16.7 ps              +24.3 ps
   Hold, flow's final report         +5.8 ps               +4.8 ps
   ================================  ====================  ====================

On the routed wires setup read -88.8 ps at u_command1.ready_register from
host1_cmd_frame[1] through four HB4xp67 from hold repair; the slew ECO
made them smaller and ended at +24.7 ps. The stack ECO put 16 repeaters
on the nets within 40 ps of the slew limit across the stack. The hold ECO
stopped once on an output port (ring_out_data[5] within 2.3 ps in shift
at FF), was given ports, and put 19 delay cells in.

3 Checks
========

make top-targets passes every target: utilization 52.5%, hold buffers
4.68%, SLVT 3.51%, channel 8.92 um, core_clk skew 77.2 ps with 567.8 ps of
insertion (the latest sink a lock-up latch), ring_clk 29.8 ps, and the
1,323 listed offsets within 108.8 ps, each within 0.1 ps of the list.
The scan shift simulation flushes every chain of both final databases,
and each broken copy fails, the new one with a latch's clock held high
among them. make flat-timing passes hold (+17.3 ps at SS, +1.5 ps at FF)
and misses setup by 27.7 ps at u_command1.ready_register, whose port
budget counts there from the mean of every register of the hierarchy,
and its offset bound (142.8 ps against that mean); both stand in
signoff/pending.

4 Sign-off
==========

Run signoff-top-9 (--release, -j 8) passed 27 checks, setup +24.3 ps and
hold +1.4 ps, power 228.35 mW, and failed three: levels (it read an
earlier partition run; with the partition's passing run signoff-rank-17
levels passes), record (cell area 2,744.8 um2, recorded since), and
clocks, which stopped on the offset list::

   error run: [[timing.offset]] u_command*.frame matches no register

Base names, wildcards and a bracket class were tried without a match, so
the clocks check has not judged this top; it stays in signoff/pending.
The partition's run signoff-rank-17 (--release) gives SIGNOFF PASS, 28
checks.
