..
   ============================================================================
   rank-route-6.rst : slew ECO on the routed partition, and its sign-off
   ============================================================================

=======================================================
rank-route-6: slew ECO on the partition of rank-route-5
=======================================================

1 Run
=====

The slew ECO stage (flow/eco_slew.tcl, make's stage between the routed
ECO and the final database) on the routed partition of run rank-route-5,
8 threads, script of commit 3c33b9a; then the final database, GDS and the
partition's views, each corner in a session of its own. The sign-off runs
on it are signoff-rank-7 (with --record) and signoff-rank-8.

2 The stage
===========

The stage takes every net within 20 ps of the cells' 320 ps slew limit or
over a capacitance limit on the routed parasitics, gives its driver the
strongest variant of its function and flavour in the nearest free row
space within 20 um (so that no other cell moves), and reroutes the
driver's nets. On this partition it found nine nets, all buffer-driven::

   eco_slew: 9 nets within 20 ps of the slew limit or over a capacitance limit on the routed wires: net5411 net5792 net5787 net5793 net5795 net5800 net5801 net5790 net4713
   eco_slew: place5412 BUFx6f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL on net5411, at 66.258 41.58
   eco_slew: 18 nets rerouted, 0 violating nets whose driver has no stronger variant

The first session's detailed route stopped as in run signoff-rank-6::

   [ERROR DRT-1231] Pin u_queue.is_wr\[0\]\[0\]$_DFFE_PP_/SE does not have access point
   eco_slew: no access point at u_queue.is_wr\[0\]\[0\]$_DFFE_PP_/SE, recorded for the next session

The stage records that cell and stops, and make starts a second session,
in which the cell's four nets also lose their wires before the route
(a second route in the same session had rerouted every net). The second
session routed to 0 violations in 29 minutes and read, on its own
extraction::

   eco_slew: 0 nets over a slew or capacitance limit after the repair
   worst slack max 6.7
   worst slack min 10.9

A first version of the stage took only the nets over the limit (three),
and the route around the new cells then moved two untouched nets to 321.3
and 320.1 ps; the 20 ps margin comes from that. One run of the stage died
on a Tcl error when its script was edited in place while it ran; OpenROAD
reads a script as it goes, so scripts are no longer edited under a run.

3 Sign-off
==========

``signoff run signoff/mrs_rank.toml --record -j 8`` (run signoff-rank-7,
25 minutes) passed 26 checks and ended::

   OPEN  electrical   9 of 13 items passed, 234 s
         fail slew/func/TT: 21 pins over; worst _48755_/A2 0.3268 ns (at most 0.32)
         fail slew/func/FF: 45 pins over; worst _48755_/A2 0.3465 ns (at most 0.32)
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row mrs_rank:record: remove the row
   SIGNOFF FAIL mrs_rank (not signed off): 26 passed; failed: record; open: electrical

The record row was removed, as the run had recorded the rebuilt layout's
figures, and the sign-off was run again (run signoff-rank-8, section 5).

4 Diagnosis of the slews
========================

At SS the worst slew fell from 366.4 ps to 318.6 ps, and no pin is over at
SS. At TT and FF the loads of net5411 stay over: 326.8 ps and 346.5 ps.
The flow's own check saw none of these, because its stages read the SPEF
without -corner, which annotates the slow corner alone. Read for each
corner, the flow's database gives sign-off's figure::

   _48755_/A2 ^ 260.85:318.63 v 269.81:315.52     (SPEF read once)
   _48755_/A2 ^ 268.79:345.79 v 275.29:346.54     (SPEF read for each corner)

net5411 has 57 loads spread over the partition, and its driver is now the
kit's strongest buffer, so the remaining slew is the wire's: the net needs
to be split between two drivers, which the stage does not do. The stage's
parasitics also need reading for each corner. Neither is made yet; the
miss is listed in signoff/pending.

The project's own checks on the final database: make rank-targets
passes every target (utilization 62.2%, hold buffers 5.96%, SLVT 9.78%,
core_clk skew 28.5 ps and insertion 330.9 ps, rd_clk 9.0 and 185.4 ps,
ring_clk 9.8 and 164.9 ps, no offsets), the scan flush passes 8 of 8
chains (6,503 scan cells), and make rank-scan-select passes and fails on
its broken copy.

5 Sign-off again
================

``signoff run signoff/mrs_rank.toml -j 14`` (run signoff-rank-8, 25
minutes), with the record row removed and the electrical row brought to
these figures::

   OPEN  electrical   9 of 13 items passed, 222 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN mrs_rank (not signed off): 27 passed; open: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +6.7 ps and hold +12.0 ps (FF), IR drop 0.112% on VDD and 0.168% on
VSS, power 11.29 mW, mutants 30 of 30 and 20 of 20 in control logic (one
shown equivalent), coverage and the bench pass.

The stage now reads the parasitics for each corner and splits a net that
its strongest buffer leaves over the margin (commit after 3c33b9a); that
version has not yet been run to sign-off.

.. table:: Table 1. Against run signoff-rank-6

   ===========================  ===============  ===============
   Figure                       signoff-rank-6   signoff-rank-8
   ===========================  ===============  ===============
   Setup WNS                    +7.2 ps          +6.7 ps
   Hold WNS                     +12.0 ps         +12.0 ps
   Worst slew at SS             366.4 ps         318.6 ps
   Pins over 320 ps at SS       35               0
   Worst slew at FF             \-               346.5 ps
   Cell area                    6,199.7 um2      6,201.7 um2
   Wire length                  294,000 um       293,940 um
   Power                        11.28 mW         11.29 mW
   ===========================  ===============  ===============
