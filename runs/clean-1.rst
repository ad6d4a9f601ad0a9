..
   ============================================================================
   clean-1.rst : release 1.1 built again from a clean clone, and thread counts
   ============================================================================

==========================================================================
clean-1: release 1.1 built again from a clean clone, and thread counts
==========================================================================

1 Run
=====

Commit 2ed6bab (the release 1.1 design; its later commits change documents
and the scan simulation's build only) was cloned into a new folder with an
empty build folder, and ``make signoff`` ran there with an empty HOME, on a
new machine of the same kind as the one that built release 1.1 (15
processors, 48 GiB). It ran from 03:28 to 06:40 UTC. The partition's final
database was written at 04:45 and its sign-off ended at 04:57; the top's
final database was written at 05:59 and its sign-off ended at 06:12.

2 Sign-off and project checks
=============================

Both sign-off runs give SIGNOFF PASS: signoff-rank-22 (28 checks) and
signoff-top-16 (30 checks). In each, the record check found all 22
recorded figures, and every figure equals the one in runs/signoff.csv to
its last digit: partition setup +7.5 ps (0.007482 ns), hold +8.0 ps,
cell area 6,317.6 um2, wire length 310,044 um; top setup +16.0 ps
(0.016016 ns), hold +4.4 ps, cell area 2,826.7 um2, power 229.27 mW, 29 of
30 mutants caught (survivors 17 and 106). The top's worst hold in shift at
FF is +4.4 ps, on loopback_in[70] to u_loopback.west_stage[70].

The project checks give the figures of run release-2: the scan
simulations flush 8 of 8 and 40 of 40 chains and every broken copy fails;
both floorplan checks pass; the target checks pass but the three listed
misses (scan_clk in shift at both levels: 146.3 and 393.3 ps, 284.7 and
675.0 ps; flat timing: setup -7.8 ps at SS, hold -0.1 ps at FF, offsets
124.3 ps), so make signoff ends with an error after running every check.

3 Thread counts
===============

openroad takes no more threads than the machine has processors, whatever
-threads asks: with the processor count read from
/sys/devices/system/cpu/online set to 12 in a private mount namespace,
``openroad -threads 14`` reports "Using 12 thread(s)". The flow pins its
counts (12 for the partition, 8 for the top, 14 for the top's detailed
routes), so a machine with fewer processors runs some stages at another
count. Three builds were made with the processor count so set:

.. table:: Table 1. Stages at a capped thread count

   ==========  ==================================  ============================================
   Processors  Stages run                          Result against this run's databases
   ==========  ==================================  ============================================
   12          the top from its detailed route     route.odb and eco_cross.odb identical byte
               (14 threads asked, 12 granted),     for byte (the later stages were stopped)
               on this run's global route
   13          the same, 13 granted                the same
   8           both levels from synthesis (every   the partition's databases identical up to
               stage at 8)                         its clock trees; its global-route database
                                                   differs in its bytes, while its DEF is
                                                   identical and its log differs only in the
                                                   thread count (the build was stopped in the
                                                   partition's detailed route)
   ==========  ==================================  ============================================

So the top's detailed routes give the same result at 12, 13 and 14
threads. The flow now pins the top's detailed routes to 12 threads, and
each stage starts through scripts/openroad_threads.sh, which stops the
stage where openroad grants fewer threads than it asks: the build needs a
machine with at least 12 processors.
