..
   ============================================================================
   rank-route-7.rst : slew ECO with net splitting, and its sign-off
   ============================================================================

==========================================================
rank-route-7: slew ECO with net splitting on the partition
==========================================================

1 Run
=====

The slew ECO stage of commit 4d2b40e on the routed partition of run
rank-route-5 (8 threads), in place of the stage of run rank-route-6; then
the final database, GDS and the partition's views, each corner in a
session of its own. The stage now reads the routed parasitics for each
corner, and splits a net that its strongest buffer still leaves over the
margin: a copy of the driver, on the same inputs, takes the half of the
loads farther from the driver along the net's longer axis.

2 The stage
===========

::

   eco_slew: 9 nets within 20 ps of the slew limit or over a capacitance limit on the routed wires: net5411 net5792 net5787 net4713 net5793 net5795 net5800 net5801 net5790
   eco_slew: net5411 split, 29 of 57 loads to place5412_split (BUFx16f_ASAP7_75t_SL) at 60.264 39.15
   eco_slew: net4713 split, 22 of 44 loads to place4714_split (BUFx16f_ASAP7_75t_L) at 30.78 22.68
   eco_slew: 20 nets rerouted, 0 violating nets whose driver has no stronger variant, 2 nets split

With each corner's parasitics the list is the same nine nets; net4713 now
comes ahead of the others, as its FF slew is the larger. The first
session stopped on DRT-1231 at u_queue.is_wr[0][0]/SE, as before, and the
second, with that cell's nets rerouted too, routed to 0 violations in 29
minutes::

   eco_slew: 0 nets over a slew or capacitance limit after the repair
   worst slack max 4.9
   worst slack min 12.0

On the final database make rank-targets passes every target (utilization
62.2%, hold buffers 5.96%, SLVT 9.79%, core_clk skew 28.5 ps and
insertion 330.8 ps, rd_clk 9.1 and 185.4 ps, ring_clk 9.8 and 164.5 ps, no
offsets), the scan flush passes 8 of 8 chains, and make rank-scan-select
passes and fails on its broken copy.

3 Sign-off
==========

The first sign-off of this database passed every slew, and failed
electrical only because the pending row mrs_rank:electrical matched no
miss any more::

   FAIL  electrical   13 of 14 items passed, 222 s
         fail pending/*: nothing fails under the pending row mrs_rank:electrical: remove the row

It was stopped, the row removed, and ``signoff run signoff/mrs_rank.toml
--record -j 15`` run again (run signoff-rank-9)::

   PASS  electrical   13 of 13 items passed, 233 s
   SIGNOFF PASS mrs_rank: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +4.9 ps (SS), hold +12.0 ps (FF), IR drop 0.112% on VDD and 0.168% on
VSS, power 11.29 mW, lines 100% and branches 99.07%. With --record, the
run wrote this layout's figures to runs/signoff.csv (cell area 6,202.3
um2, wire length 294,090 um), so the record check had nothing to compare.

.. table:: Table 1. Against runs signoff-rank-6 and signoff-rank-8

   ===========================  ===============  ===============  ===============
   Figure                       signoff-rank-6   signoff-rank-8   signoff-rank-9
   ===========================  ===============  ===============  ===============
   Setup WNS                    +7.2 ps          +6.7 ps          +4.9 ps
   Hold WNS                     +12.0 ps         +12.0 ps         +12.0 ps
   Pins over 320 ps, SS         35               0                0
   Pins over 320 ps, TT / FF    \-               21 / 45          0 / 0
   IR drop, VSS                 0.169%           0.168%           0.168%
   Mutants, all and control     30/30, 20/20     30/30, 20/20     30/30, 20/20
   ===========================  ===============  ===============  ===============
