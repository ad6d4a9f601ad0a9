..
   ============================================================================
   rank-route-2.rst : partition detailed route and routed ECO
   ============================================================================

=================================================
rank-route-2: partition detailed route and ECO
=================================================

1 Run
=====

``flow/detail_route.tcl`` routed the partition again from the global route
of rank-route-1, on 12 threads, with fillers of every threshold flavour.
``flow/eco.tcl`` then extracted the routed wires and repaired hold on them.

2 Detailed route
================

The router took the same path as in rank-route-1, iteration for iteration,
and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:33:01, elapsed time = 01:04:25

It laid 542,099 vias. Filler placement then passed.

3 ECO
=====

On the extracted wires the routed partition read, in the flow's mode at
both corners::

   worst slack max 206.7
   worst slack min -61.4
   [INFO RSZ-0046] Found 335 endpoints with hold violations.

Hold repair added buffers on 809 nets, whose wires were removed. The
incremental global route and the detailed router that followed treated the
whole partition as unrouted::

   Completing 30% with 713171 violations.

The run was stopped. The ECO stage reads the database without the global
route's state, so ending the incremental global route routed every net
again over the old wires. The final stages now read the routed database
directly, and the hold misses stay open in the partition's sign-off run.
The ECO stage is kept as ``make rank-eco`` until it is mended.

4 Not checked
=============

The setup slack after extraction is much larger than after global route
(+5.6 ps). The sign-off run's own extraction is the figure that counts.

5 Correction
============

Run rank-route-3 found two faults in this record's reading. The ECO
extracted the wires but never gave them to the timer (EST-0027: no
estimated parasitics), so its +206.7 ps and -61.4 ps were read without
wires, and its hold repair worked on the same blind figures. The final
report of this run had the same fault; sign-off's -19.3 ps was the routed
figure. The ECO now reads the extracted SPEF and swaps threshold flavours
only, which needs no routing.
