..
   ============================================================================
   signoff-top-1.rst : first whole sign-off run of the top
   ============================================================================

========================================
signoff-top-1: first sign-off of mrs_top
========================================

1 Run
=====

``signoff run signoff/mrs_top.toml --record -j 8`` judged the top of run
top-route-2 (flow at commit 41196ea) with the partition of run
rank-route-4 before its second ECO (its views, LEF and GDS), every check in
both modes at the slow, typical and fast corners. It took 61 minutes, most
of them in DRC (139 of the die's 693 windows), beside the partition's own
sign-off, and wrote the top's rows of runs/signoff.csv.

2 Result
========

The verdict::

   SIGNOFF FAIL mrs_top (not signed off): 23 passed; failed: structure, crossings, ir, slack, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

DRC, LVS (metal and vias traced to the cells' and blocks' pins), routing,
grid, equivalence, gate-level simulation, bench, coverage, power and
mutants pass. The failures, in the tool's words:

::

   fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": host0_cmd_frame[38], ...
   fail unlisted/func: 2106 crossings with no [[crossing]] entry: rank_core_rst_n (core_clk) to u_rank3.core_rst_n (core_clk+scan_clk), ...
   fail output_hold/shift/SS: -0.050929 ns (at least 0), u_rank0/scan_out[6] to scan_out[14]; 3 of 1703 endpoints miss, by 0.08236 ns in all
   fail output_hold/shift/FF: -0.040982 ns (at least 0), u_rank0/scan_out[6] to scan_out[14]; 5 of 1703 endpoints miss, by 0.1049 ns in all
   fail slew/func/SS: 146 pins over; worst output4594/A 0.7154 ns (at most 0.32), _15178_/A2 0.7104 ns (at most 0.32)
   fail drop/VDD: 2.5489 % (at most 2), 17.8 mV at u_read_fifo1.u_slice2.u_macro (45.22, 240.72)
   fail drop/VSS: 2.448 % (at most 2), 17.1 mV at u_read_fifo0.u_slice4.u_macro (45.22, 201.84)
   fail mrs_rank: build/signoff/mrs_rank/report.json says OPEN [open: listed at the block's level]

.. table:: Table 1. Top sign-off figures

   ===========================  ============================================
   Figure                       signoff-top-1
   ===========================  ============================================
   Die, core                    68,222.3 um2, 67,068.9 um2
   Top cell area                2,889.7 um2 (SRAMs and partitions apart)
   Wire length                  464,613 um
   Setup slack                  +15.9 ps
   Hold slack                   func +33.2 ps SS, +10.1 ps FF; shift
                                -50.9 ps SS, -41.0 ps FF
   Clock latency, skew          475.3 ps, 178.4 ps (sign-off's measure,
                                with the partitions' pins)
   Port skew                    144.8 ps
   Placed cells, vias           22,333, 252,093
   Coverage                     100% of lines, 99.3% of branches
   Power at 1.0 GHz             225.28 mW, each partition at its own run's
                                11.26 mW; the SRAMs' power is what their
                                Liberty states, so it is an estimate
   Timed endpoints              25,742
   Mutants caught               28 of 30, 19 of 20 in control
   ===========================  ============================================

3 Diagnosis and what followed
=============================

- structure: host frame bits 47:38 are reserved and ignored (interface
  specification, Table 3). They are now listed under [[allow]].
- crossings: each partition's view relates every port to its scan_clk pin
  as well as to its functional clock, so the check takes the partition's
  side as core_clk+scan_clk. The ports are same-clock paths in func, timed
  by the top's SDC; they are now listed with scheme other and the reason.
  ``signoff run signoff/mrs_top.toml --only structure,crossings`` then
  passed both (7 of 7 and 6 of 6 items); the whole run has not been
  repeated with them.
- slack: the shift-mode output hold of scan_out[14], diagnosed in run
  top-route-2 (the chain shifts on the partition's read-clock pin, fed
  straight from the rd_clk0 port). Not repaired.
- electrical: slews over 320 ps at SS on 146 pins, the worst at output
  buffers driven from partition pins and at the scan clock mux. The top
  keeps only the clock-tree stage's design repair. Not repaired.
- ir: the SRAM block drops 2.55% with the top fed over its 19 M7 pin
  shapes. Not repaired.
- levels: the partition's report then said OPEN (run signoff-rank-3). The
  partition has since passed on a later database (signoff-rank-5), which
  this run did not read.

Each open item is listed with its figure in signoff/pending.
