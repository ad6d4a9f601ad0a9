..
   ============================================================================
   top-groute-4.rst : redrawn top floorplan, first global route
   ============================================================================

==================================================
top-groute-4: redrawn floorplan at a 2.8 um strip
==================================================

1 Run
=====

The top was built on its redrawn floorplan (run top-floorplan-5: the
partition stack on the east edge, two SRAM columns of ten beside a 6.48 um
host strip, die 181.872 x 313.200 um) through placement and the clock-tree
stage of flow/cts.tcl, then globally routed in a session of its own with
three congestion iterations (5 and 4 threads). The first placements
stopped twice:

- global placement diverged (GPL-0305) while placement blockages lay over
  the partition gaps, since the placer counted their 1,198 um2 against the
  loopback region (fixed by cutting the rows there instead);
- setup repair stopped with RSZ-0025, as the resizer counts the macros,
  which cover 83% of the top's core, into its utilization (fixed by giving
  the limits for the rows that the macros leave free).

2 Result
========

Placement met setup with +14.2 ps. Global routing left 1,949 overflows
after three iterations::

   M2     244309   60049   24.58%   1 /  0 /   42
   M3     320249  157246   49.10%   1 /  3 /  136
   M4     269839   71238   26.40%   3 /  1 /  243
   M5     288566  142175   49.27%   1 /  4 /  151
   M6     585960  151828   25.91%   6 /  0 / 1126
   M7    1064194  142569   13.40%   1 /  3 /  251
   Total 2773117  725105   26.15%  13 / 11 / 1949

Sorted by region, 885 horizontal and 281 vertical overflows lay within
10 um of the east edge, over the partitions' DFI faces and in the 2.8 um
east strip, where every DFI and loopback port has its buffer and the read
data's hold buffers sit. The SRAM columns held 534 (M6 over the macros),
the host strip 33 and the top logic 29. The full run of 30 iterations was
stopped after 57 minutes, having restarted its iterations once.

3 Fix
=====

The east strip grew to 5.8 um and the logic region's least width to 9 um,
so that the regions set the die width: 184.032 x 313.200 um (57,639 um2).
Static IR drop on the placed database with the SRAMs at their sign-off
8.5 mW read 1.22% in the project's own estimate (a PDNSim run with the
sign-off's layer resistances and M7 sources), against 2.61% on the placed
database of run top-route-2 in the same estimate and 2.55% at its sign-off.
