..
   ============================================================================
   top-route-8.rst : top routed with its host pins by SRAM row
   ============================================================================

======================================================
top-route-8: top routed with its host pins by SRAM row
======================================================

1 Run
=====

The partition was rebuilt by make from a clean build folder (8 threads)
and came out as in run rank-route-7: the same two nets split by the slew
ECO, 0 route violations, and SIGNOFF PASS with the same 20 recorded
figures (run signoff-rank-11). The top was then built on its views with
the host pins placed beside the SRAM rows of their slices (commit
54e843c), 8 threads to global route and 14 in detailed route.

2 Global and detailed route
===========================

The clock-tree stage balanced the top's registers to 507.9 to 542.2 ps
(mean 520.1 ps) against the partitions' 480.5 to 520.0 ps, with 4,337 hold
buffers. Global route ended with no overflow on any layer, against 489 in
run top-route-7, and its wire length fell from 516,677 um to 440,305 um::

   M2     263473   80860   30.69%   0 /  0 /  0
   M4     288248   80938   28.08%   0 /  0 /  0
   M6     597003  125493   21.02%   0 /  0 /  0
   Total 2873350  670277   23.33%   0 /  0 /  0

Design repair took the nets over a limit from 58 to 8. Setup read +75.8 ps
before hold repair and +9.2 ps after it. Func hold read -0.4 ps before
repair and 623 buffers brought it to +15.0 ps; shift hold read -111.4 ps
at scan_out[7] and 155 buffers brought it to +15.0 ps.

The detailed route ended with no violation in its sixth iteration, in
10 minutes::

   iteration   0     1    2    3   4  5  6
   violations  6553  958  713  32  3  3  0

3 ECO stages
============

The threshold-swap ECO read setup +18.6 ps and hold -24.0 ps in func on
the flow's own extraction, which annotates the slow corner alone, and
swapped 7 cells for hold in shift. The slew ECO found 159 nets within 20
ps of the 320 ps limit or over a capacitance limit, most of them rank_wdata
nets that run from the write steering in the pin channel to two
partitions, and loopback crossings. It took three attempts:

- the first stopped when a split copy of the driver of scan_mode, whose
  far loads centre over a partition, found no row within 20 um;
- the second, with the window widened to 40 and 80 um, stopped at the
  placement check: 33 loopback inverters grown to INVx13 had been moved
  out of their exclusive region, a 2.16 um strip beside the partitions;
- the third kept each cell inside its own region and out of others, left
  21 loopback inverters that had no room in the strip, rerouted 276 nets
  and ended with 0 route violations.

After it, 56 nets were still over a limit on the flow's extraction, and
some were worse than before: the two split copies, placed 60 um from
their drivers in the east strip, lengthened their own input nets to 588
and 543 ps.

4 Sign-off
==========

Sign-off run signoff-top-2 on this database gives SIGNOFF FAIL. The
netlist held 80 clock buffers whose output nets had the buffers' own
names, which Verilog does not allow, so every check that reads the
netlist stopped (rtl, structure, crossings, equiv, power, gatesim and the
IR check) and the 80 nets had no parasitics (the parasitics check)::

   ERROR: Cannot add cell `\core_clk_hub' because a signal with the same
   name was already created

The checks that ran give, against the old floorplan's run signoff-top-1:

.. table:: Table 1. Sign-off figures

   ==================================  ==============  ==============================
   Figure                              signoff-top-1   signoff-top-2
   ==================================  ==============  ==============================
   Die area                            68,222 um2      57,639 um2
   Setup WNS                           +15.9 ps        +20.2 ps
   Hold WNS, func                      passes          -46.8 ps at SS, scan_in[14] to
                                                       u_rank0/scan_in[6]
   Hold WNS, shift                     -50.9 ps        -12.2 ps at FF, 31 endpoints
                                                       (u_rank1/rdata to u_read_fifo1)
   Pins over the 320 ps slew limit     146 at SS       37 at SS, 25 at FF, 588 ps
                                                       the worst
   Clock slew at TT                    \-              87.9 ps against 60 ps at 10
                                                       register clock pins
   Route DRC, LVS, bench, coverage,    \-              pass
   mutants
   ==================================  ==============  ==============================

5 Fixes for the next run
========================

- The clock-tree stage names each buffer's output net with the suffix
  _out (commit 3397a3e).
- Design repair at global route works to 220 ps rather than 320 ps, as
  the top's long nets gained up to 250 ps from global route to the routed
  wires (commit 843ee00).
- The slew ECO places a split copy only within 20 um of its far loads and
  otherwise reports the net (commit 843ee00).

The func hold miss at scan_in[14] is the chain input whose func budget
meets the shift repair's delay (signoff/pending, top_flat_setup), and the
shift hold misses and the clock slew were not yet examined.

6 Sign-off with the names mended
================================

To read the checks that the name clash had stopped, the nets of the final
database that shared a cell's name (84 of them) were renamed with the
suffix _out by a script kept outside the repository, in a copy of the build
folder, and the final stage (netlist, parasitics) and the GDS were written
again from it; no cell or wire was changed. Sign-off run signoff-top-3 on
that copy, from a checkout of commit 584081a, gives SIGNOFF FAIL with 23
checks passed, among them equivalence, gate-level simulation, DRC, LVS,
routing, parasitics, power and the bench with its coverage and mutants.
Its levels check failed only because that copy held no sign-off run of
the partition, its record check because the run was not recorded, and its
crossings check on the chain inputs, which the sign-off configuration now lists (the
crossings check passes with it on the same copy).

.. table:: Table 2. Sign-off run signoff-top-3

   ==================================  ==========================================
   Figure                              signoff-top-3
   ==================================  ==========================================
   Setup WNS, func, SS                 +10.1 ps
   Hold WNS, func                      -46.8 ps at SS, scan_in[14] to
                                       u_rank0/scan_in[6], one endpoint
   Hold WNS, shift, FF                 -6.2 ps on 6 endpoints (u_ring to
                                       u_rank0/ring_in_valid), -1.9 ps on 4
                                       outputs (ring_out_data)
   Pins over the 320 ps slew limit     37 at SS, 26 at TT, 25 at FF
   Clock slew at TT                    87.9 ps against 60 ps at 10 pins
   IR drop, static                     1.19% on VDD, 1.10% on VSS (2.55% and
                                       2.45% in run signoff-top-1)
   Power, workload at TT               180.3 mW
   ==================================  ==========================================

The func hold miss lies on a path that the slew ECO sped up: it grew the
port buffer input2941 of scan_in[14] from BUFx2 to BUFx16f, and the path
to u_rank0's read-clock chain input then arrives 46.8 ps before the
partition view's hold time. The ECO does not check hold yet.

The project's target checks on the same database (make top-targets and
make flat-timing) give:

.. table:: Table 3. Target checks of run top-route-8

   ==================================  ==============  ==============
   Target                              Limit           Measured
   ==================================  ==============  ==============
   Utilization                         at least 52%    54.1%
   Hold-buffer area                    under 10%       17.53%
   SLVT share                          at most 25%     2.81%
   Widest plain channel                at most 12 um   8.92 um
   core_clk skew, insertion            100, 600 ps     79.7, 575.0 ps
   rd_clk skew, insertion              100, 600 ps     19.5, 183.6 ps
   ring_clk skew, insertion            100, 600 ps     116.5, 452.5 ps
   Flat setup WNS at SS                at least 0      +4.9 ps
   Flat hold WNS at SS, FF             at least 0      +34.3, +5.5 ps
   Flat core_clk skew                  100 ps          64.1 ps
   Flat ring_clk skew                  100 ps          126.2 ps
   ==================================  ==============  ==============

The scan shift simulation of the routed top (make top-scan) on the same
database flushes all 40 chains (29,747 scan cells), and its copy with two
chain cells swapped fails as it must. Its first attempt stopped when
Verilator's hierarchical build failed to link the partition's library
(undefined references to Vmrs_rank), while the machine ran two other flow
stages; the same command, rerun from an empty scan folder, built in 74 s
and passed. The cause of the failed link was not found.
