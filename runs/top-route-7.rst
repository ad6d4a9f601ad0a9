..
   ============================================================================
   top-route-7.rst : top detailed route held by packed host pins
   ============================================================================

====================================================
top-route-7: detailed route held by packed host pins
====================================================

1 Run
=====

The top was built with the flow of commit 825ded2 (the flow of run
top-route-6) in a build folder of its own, at 6 threads through global
route and 5 threads in detailed route, on the partition's views after its
clock trees, so that the detailed route could be judged while the routed
partition was still being rebuilt. Its timing figures are therefore not
those of the final partition, and the run is kept only for its route.

2 Result
========

Global route kept 489 overflows, 330 of them on M6, with 646 nets routed
first. Design repair took the nets over a limit from 147 to 19, setup read
+37.4 ps after repair, func hold read +8.0 ps before its repair, and hold was brought to +15.0 ps by 334 buffers in
func and 403 in shift (shift -91.3 ps before repair, at scan_out[7]).

The detailed route was stopped after its eighth iteration, as its count of
violations had stopped falling::

   iteration   0      1      2      3      4      5      6      7
   violations  12667  3223   2896   1119   859    701    681    679

Of the 701 violations that the fifth iteration's report lists, 658 lie in
one spot at the west edge, x 0.2 to 8.0 um and y 103.8 to 111.2 um, on M2
to M5 (272 end-of-line keep-outs, 210 shorts, 87 cut spacings, 65 metal
spacings and 59 end-of-line spacings over the whole report). The overflow
map of the global route shows the same band: 402 horizontal and 58
vertical gcells over capacity, all within the host strip and the SRAM
columns between y 100 and 220 um.

3 Cause and fix
===============

The host pins were left to the pin placer at the floorplan stage, before
any cell is placed, with only a region for each subchannel's half of the
west edge. The placer packed all 1,300 host pins at its two-track minimum
into y 100 to 200 um about the die's middle (about 150 pins in each 10 um
on M4 and M6), and the host port registers of u_merge1 and u_write_steer1
were then placed against them in the 7.8 um host strip. At the southern
end of that group (host1_wdata on M4 and M6 both) the via stacks from the
pins to the port buffers and registers found no room.

The host read data of bits 64k to 64k+63 comes from the SRAM row of slice
k, so the pins are now placed by data flow (flow/pins_mrs_top.tcl, commit
54e843c): each 64-bit group of read and write data sits beside the row of
its slice, in a band of one row pitch, and the command and status pins
anywhere in their half. The pins then fill the edge at about 60 to 80 pins
in 10 um, except 140 to 170 um, where the loopback inputs and the command
pins meet. The effect is recorded in run top-route-8.
