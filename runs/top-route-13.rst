..
   ============================================================================
   top-route-13.rst : top balanced to the partitions' mean, release 1.1 build
   ============================================================================

====================================================================
top-route-13: top balanced to the partitions' mean
====================================================================

1 Run
=====

Both levels were built from an empty build folder by make (8 threads, 14
in the top's detailed route and last ECO stages). The partition (run
rank-route-9) came out with every figure of run rank-route-8. The top
took the clock-tree stage of run top-cts-3's last try: its balanced
registers meet the partitions' mean clock arrival, which the partition's
new clock_mean stage measures, and the flow times the core_clk inputs'
maximum delays with a margin of 40 ps. Two ECO stages stopped on the way
and were mended (section 3), and a clock ECO stage was added after the
first sign-off run (section 4).

2 Clock trees and global route
==============================

The clock-tree stage's log::

   cts: partitions' mean 480.9 ps, top's balanced registers 481.5 ps at SS; 3.8 ps to the insertion cap
   cts: core_clock_delay_1 becomes BUFx4_ASAP7_75t_L, -0.6 ps from the partitions' mean
   cts: at slow, partitions' mean 480.9 ps, top's balanced registers 481.5 ps, top's own mean 449.9 ps, hierarchy 475.8 ps
   cts: at fast, partitions' mean 297.4 ps, top's balanced registers 284.1 ps, top's own mean 267.6 ps, hierarchy 292.6 ps
   cts: host offsets -100.8 to -89.7 ps at SS, -55.8 to -44.5 ps at FF, 1302 sinks
   cts: sram offsets -96.5 to -78.7 ps at SS, -51.4 to -34.0 ps at FF, 40 sinks

make top-hold-groups on the tree database found 275 endpoints under 0 ps
before repair (79 in run top-route-12): 142 host inputs, 66 loopback
inputs and 42 SRAM pins among them, most within 3 ps. The top's registers
are about 30 ps later at SS than in run top-route-12, and every port path
counts from a reference register without common-path credit, so the 5%
derates on that delay fall on each input's hold.

.. table:: Table 1. Before and after

   ================================  ====================  ====================
   Figure                            top-route-12          top-route-13
   ================================  ====================  ====================
   Endpoints under 0 ps before       79                    275
   repair (tree database)
   Hold buffers at global route      4.64% (1,245)         5.10% (1,379)
   Setup at global route (flow)      +130.6 ps             +3.8 ps, with the
                                                           40 ps input margin
   Global-route overflow             0                     0
   Detailed-route violations         0                     0 (8,292 to 0)
   Setup, flow's final report        +24.3 ps              +20.4 ps, with the
                                                           margin
   Hold, flow's final report         +4.8 ps               +4.8 ps
   ================================  ====================  ====================

3 Routed ECOs
=============

On the routed wires setup read -50.5 ps (with the margin) at
u_command0.ready_register from host0_cmd_valid through three HB4xp67 from
hold repair, as in run top-route-12. The slew ECO stopped twice. Its first
attempt met a pin without access point and was run again, as designed.
The second stopped on an OpenSTA assertion at the second path of its
hold-buffer round, since a path found before a swap holds timing-graph
objects that the swap's update may free. The stage now takes every path's
cells before it swaps any, and made six hold buffers smaller, from -30.8
to +16.1 ps in four rounds. The stack ECO put 15 repeaters in. The hold
ECO stopped on a path whose first cell is a register with only QN (no Y
pin) and now keeps the delay at the endpoint there. It then placed 13
delay cells, for endpoints within 5 ps in a session of each mode and
corner.

4 Sign-off and the clock ECO
============================

Sign-off with the release bars (run signoff-top-10) passed 28 checks,
setup +56.1 ps (func, SS) and hold +1.65 ps, and failed two. The record
check found the new setup figure. The clocks check stopped on the offset
list's names. Trials of the name form with that check alone found that
``u_command*frame*`` and an exact register name match, while every form
with '?', a bracket class, a '/' or an escaped bracket matches no register,
so the list now names each register by its base name and bus bracket
(``u_command*.frame[*``), which matches exactly the 1,323 listed sinks. With
those names the clocks check then failed on one port register::

   fail port_skew/func/SS/core_clk: 0.051586 ns (at most 0.05), u_write_steer1.rank_wdata_valid[1]$_SDFF_PN0_/CLK at 0.5247, mean 0.4732; 1 of 674 port registers over

The top's own mean includes the early groups, so its balanced registers
sit about 30 ps after it, and the latest of them reach the 50 ps window.
A new stage after the hold ECO (flow/eco_clock_mrs_top.tcl) swaps the
leaf buffer of each register more than 45 ps after the mean to its SLVT
twin, which changes no wire, and undoes a swap that leaves its registers
under 2 ps of hold or 0 ps of setup. It swapped 8 leaf buffers and left
that register 45.2 ps after the mean (flow's extraction, which read 51.6
ps before, as sign-off did). The final figures below are after it.

5 Checks
========

.. table:: Table 2. Project checks on the final database

   ======================================  ======================  ========
   Check                                   Figure                  Limit
   ======================================  ======================  ========
   Utilization                             52.7%                   52%
   Hold buffers                            5.12%                   10%
   SLVT share                              3.57%                   25%
   Plain channel                           8.92 um                 12 um
   core_clk skew, insertion (top-targets)  82.1 ps, 583.5 ps       100, 600
   ring_clk skew, insertion                30.9 ps, 419.5 ps       100, 600
   Offsets (1,323 listed)                  within 105.2 ps         120 ps
   Flat setup, SS                          +6.3 ps                 0
   Flat hold, SS and FF                    +25.7 ps, +5.8 ps       0
   Flat core_clk skew, insertion           73.8 ps, 583.5 ps       100, 600
   Flat offsets                            within 105.2 ps         120 ps
   ======================================  ======================  ========

The latest core_clk sink is the lock-up latch scan_lockup_core_6_0, whose
falling edge the tree delivers about 44 ps after its rising edge. The
flat setup figure is the partition's own picker loop (u_rank1/u_queue.is_wr
to u_picker.refab_ok), as in run rank-route-8. The scan shift simulation
flushes every chain of both final databases (40 at the top, with 5 lock-up
latches), and each broken copy fails. On the flow's extraction of the
final database scan_en and scan_mode reach at most 291.6 and 248.2 ps of
slew at the partitions' pins (u_rank3), under the 320 ps limit, and no pin
is over it.

On the final database run signoff-top-11 (-j 10, with --record, which
wrote the figures to runs/signoff.csv) passed every check but clocks,
whose only failure was the pending row of the offset names, removed
since. Run signoff-top-12 with the release bars then gave::

   SIGNOFF PASS mrs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +60.4 ps (func, SS), hold +1.7 ps, power 228.37 mW and cell
area 2,762.6 um2, and the clocks check passed 13 of 13 items with the
1,323 listed registers aside. make handoff rebuilt the hand-off from
this database, its view check read every view, and make handoff-fault
failed on exactly its damaged views.
