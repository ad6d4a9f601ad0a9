..
   ============================================================================
   release-1.rst : release 1.0 build and sign-off from a clean clone
   ============================================================================

==========================================================================
release-1: release 1.0 build and sign-off from a clean clone
==========================================================================

1 Run
=====

Commit c3f1f7b was cloned into a new folder with an empty build folder,
and ``make`` ran there in an environment holding only PATH, an empty HOME,
FLOW_HOME, PDK_ROOT, PYTHON_EXE and TERM, at the flow's fixed thread
counts (8, and 14 for the top's detailed route and its two last ECOs).
make builds both levels from the RTL to GDS and the hand-off views, and
ends with the view check. It ran from 05:23 to 08:30 UTC (3 hours 7
minutes; the top's share began after the partition's views, at about
07:07), beside the partition's release sign-off and the CI check of
commit 64a626d, and ended without error: every view was read, and the
fault run of the view check (make handoff-fault) failed on exactly its two
broken views. The clone was then brought to commit e0b746e, which changes
documents, run records, signoff/pending and the Makefile's sign-off
target only; ``make`` there rebuilt no stage and only collected the
hand-off folder again.

2 Partition
===========

The partition's routed design came out as that of run rank-route-7: its
DEF, netlist, abstract and three Liberty views are identical byte for
byte to those of the build of run rank-route-7, and its slew ECO took the
same two sessions (a pin without access point in the first, as there).
Its database, SPEF and GDS files differ in their bytes, which this record
did not trace further; the SPEF and GDS differ in their headers' dates.

Run signoff-rank-13 (signoff run signoff/mrs_rank.toml -j 6 --release, own
output folder) ran on it while the top was built::

   SIGNOFF PASS mrs_rank: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

with setup +4.9 ps, hold +12.0 ps, power 11.287 mW and IR drop 0.168%, and
its record check found all 22 recorded figures as in runs/signoff.csv.

3 Top
=====

The top took the same path as run top-route-11: the same detailed-route
violations at each iteration (10,341 to 0 in nine), the same slew ECO,
stack ECO and hold ECO decisions, and a final DEF and netlist identical
byte for byte to those of run top-route-11.

4 Sign-off
==========

Four sign-off runs were made in the release folder:

.. table:: Table 1. Sign-off runs of release 1.0

   ===============  ========  ==========  ===============================  ===========================
   Run              Level     Commit      Command                          Verdict
   ===============  ========  ==========  ===============================  ===========================
   signoff-rank-13  mrs_rank  c3f1f7b     signoff run -j 6 --release,      SIGNOFF PASS, 28 passed
                                          own output folder
   signoff-rank-14  mrs_rank  e0b746e     make signoff                     SIGNOFF PASS, 28 passed
   signoff-top-7    mrs_top   e0b746e     signoff run -j 6 --release,      SIGNOFF PASS, 30 passed
                                          own output folder
   signoff-top-8    mrs_top   e0b746e     make signoff                     SIGNOFF PASS, 30 passed
   ===============  ========  ==========  ===============================  ===========================

signoff-top-7 and signoff-top-8 ran side by side. The release runs' last
lines::

   SIGNOFF PASS mrs_rank: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS mrs_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

In each, the record check found every recorded figure as in
runs/signoff.csv (22 of 22 items at each level), so the figures of runs
signoff-rank-12 and signoff-top-6 stand: partition setup +4.9 ps, hold
+12.0 ps, power 11.287 mW, IR drop 0.168%; top setup +19.3 ps, hold
+5.8 ps, power 226.57 mW, IR drop 1.19%. The top's DRC ran on 122 of the
die's 608 windows, the partition's on 36 of 112, as the sign-off command
draws them.

After the two sign-off runs, make signoff ran the scan shift simulation of
both final databases (8 of 8 chains of the partition and 40 of 40 of the
top flush, and every broken copy fails as it must), the target checks and
the flat timing. Every target passes but one: the top's hold-buffer area,
16.66% against 10%, listed in signoff/pending; make signoff therefore
ends with an error (make -k runs the remaining checks first). The figures
equal those of runs rank-route-7 and top-route-11: partition utilization
62.2%, hold buffers 5.96%, SLVT 9.79%, core_clk skew 28.5 ps and
insertion 330.8 ps; top utilization 55.2%, SLVT 3.01%, channel 8.92 um,
core_clk skew 63.9 ps and insertion 550.6 ps, ring_clk 30.3 ps; flat
setup +4.9 ps, hold +13.2 ps at SS and +5.8 ps at FF.
