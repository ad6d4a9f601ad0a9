..
   ============================================================================
   release-2.rst : release 1.1 build and sign-off from a clean clone
   ============================================================================

==========================================================================
release-2: release 1.1 build and sign-off from a clean clone
==========================================================================

1 Run
=====

Commit 38f3d17 was cloned into a new folder with an empty build folder,
and ``make signoff`` ran there at the flow's fixed thread counts (12 for
the partition, 8 for the top, 14 for the top's detailed route). It ran
from 22:48 to 02:28 UTC (3 hours 40 minutes). The partition's final
database was written at 00:12, its sign-off ended at 00:28, the top's
final database was written at 01:53 and its sign-off ended at 02:10. The
scan simulations, the target checks, flat timing and both floorplan checks
followed. Beside it ran the two sign-off runs with the release bars
(section 3).

2 Databases
===========

Both final databases are identical byte for byte to those of runs
rank-route-10 and top-route-14, which a clean clone of commit 74b5f75
built earlier, and so are the top's final DEF and netlist and the
partition's Liberty views. The SPEF files differ only in their date lines.
Every stage took the same decisions, among them the partition's slew ECO
in two sessions and the top's eight setup rounds of its slew ECO. The
figures of those runs' records therefore stand for release 1.1.

3 Sign-off
==========

Four sign-off runs were made in the release folder, all on commit 38f3d17:

.. table:: Table 1. Sign-off runs of release 1.1

   ===============  ========  ===============================  ===========================
   Run              Level     Command                          Verdict
   ===============  ========  ===============================  ===========================
   signoff-rank-20  mrs_rank  make signoff                     SIGNOFF PASS, 28 passed
   signoff-rank-21  mrs_rank  signoff run -j 4 --release,      SIGNOFF PASS, 28 passed
                              own output folder
   signoff-top-14   mrs_top   make signoff                     SIGNOFF PASS, 30 passed
   signoff-top-15   mrs_top   signoff run -j 4 --release,      SIGNOFF PASS, 30 passed
                              own output folder
   ===============  ========  ===============================  ===========================

The last lines of the make signoff runs::

   SIGNOFF PASS mrs_rank: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS mrs_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

In each of the four, the record check found all 22 recorded figures as in
runs/signoff.csv, so the figures of runs signoff-rank-19 and
signoff-top-13 stand: partition setup +7.5 ps, hold +8.0 ps, power
11.84 mW, IR drop 0.12%; top setup +16.0 ps, hold +4.4 ps, power
229.27 mW, IR drop 1.19%, 29 of 30 mutants caught. The top's DRC ran on
122 of the die's 608 windows, the partition's on 36 of 112, as the
sign-off command draws them.

4 Project checks
================

After the two sign-off runs, make signoff ran the project's checks on the
final databases:

.. table:: Table 2. Project checks of release 1.1

   ==============================  ====================================  ==========
   Check                           Result                                Verdict
   ==============================  ====================================  ==========
   Scan shift simulation           8 of 8 chains (mrs_rank), 40 of 40    pass
                                   (mrs_top); the tie, enable, swap and
                                   latch copies fail as they must
   Chain input selection           both levels, fault copies fail        pass
   mrs_rank targets                utilization 62.8%, hold buffers       pass
                                   6.91%, SLVT 10.10%, core_clk 33.0
                                   and 349.0 ps, rd_clk 13.3 and 192.4
                                   ps, ring_clk 10.9 and 160.3 ps
   mrs_rank scan_clk in shift      146.3 ps skew, 393.3 ps insertion     miss
   mrs_top targets                 utilization 53.1%, hold buffers       pass
                                   6.80%, SLVT 3.41%, channel 8.92 um,
                                   core_clk 72.5 and 595.2 ps, ring_clk
                                   34.0 and 413.4 ps, offsets within
                                   111.7 ps, matched within 0.1 ps
   mrs_top scan_clk in shift       284.7 ps skew, 675.0 ps insertion     miss
   Flat timing                     setup -7.8 ps and hold +25.0 ps at    miss
                                   SS, hold -0.1 ps at FF, offsets
                                   124.3 ps
   Floorplan check                 14 rules (mrs_rank), 37 rules         pass
                                   (mrs_top); fault copies fail on
                                   exactly their rules
   ==============================  ====================================  ==========

The three misses are listed in signoff/pending with their causes, so make
signoff ends with an error after running every check (make -k). The figures
equal those of runs rank-route-10 and top-route-14.

The latch copy of the top's scan simulation had failed once before, on the
same database, without a simulation: Verilator's hierarchical makefile
built the partition's library twice at once under make -j, and the link
read a half-written archive. In this run it built and failed as it must.
The top's model is now built with one job (commit 15400d9), which the
release commit does not yet hold.
