..
   ============================================================================
   rank-route-9.rst : partition rebuilt for the release 1.1 build
   ============================================================================

=====================================================================
rank-route-9: partition rebuilt for the release 1.1 build
=====================================================================

1 Run
=====

make rank-views built the partition from an empty build folder (8
threads) with the flow of run rank-route-8, in 1 h 43 min on this machine,
and the new stage flow/clock_mean.tcl then measured its registers' mean
clock arrival beside its views. The slew ECO met a pin without access
point twice and finished in its third attempt, as designed. Every figure
came out as in run rank-route-8::

   eco_setup: before, setup -0.5 ps, hold 11.8 ps
   eco_setup: after, setup 6.3 ps, hold 11.8 ps

The slew ECO's script was changed afterwards for the top (run
top-route-13) to take every path's cells before it swaps any. The
partition's round had no hold buffer to make smaller, and its stage was
not run again with the changed script here.

2 Checks
========

make rank-targets gives utilization 62.8%, hold buffers 6.80%, SLVT
9.65%, core_clk skew 25.8 ps with 324.5 ps of insertion, rd_clk 10.4 and
186.7 ps, ring_clk 10.1 and 166.2 ps, and no offset. Every chain of the
final database flushes. The mean latency of its 4,773 core_clk registers
is measured midway between early and late arrival, as given in Table 1.

.. table:: Table 1. Partition mean core_clk latency by port slew

   ==========  ==========  ==========
   Port slew   SS          FF
   ==========  ==========  ==========
   0 ps        259.20 ps   156.28 ps
   30 ps       262.04 ps   157.20 ps
   60 ps       263.96 ps   157.63 ps
   90 ps       265.87 ps   158.05 ps
   120 ps      267.27 ps   158.08 ps
   ==========  ==========  ==========

Sign-off with the release bars (run signoff-rank-18) gives SIGNOFF PASS,
28 checks, setup +6.3 ps (func, SS), hold +11.8 ps (FF), power 11.66 mW.
