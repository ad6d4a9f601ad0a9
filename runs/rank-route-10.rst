..
   ============================================================================
   rank-route-10.rst : partition rebuilt with the read and refresh fixes
   ============================================================================

=====================================================================
rank-route-10: partition rebuilt with the read and refresh fixes
=====================================================================

1 Run
=====

A clean clone of commit 74b5f75 was built from an empty build folder
(make rank-final rank-views, 12 threads). The RTL adds the rank counter of
tRREFD and the five-cycle spacing after a stream's first RD. Synthesis
gave 42,182 cells.

2 Slew ECO
==========

A first build of the same RTL with the spacing set a cycle late (commit
b7099c9, stopped and not kept) showed two read-data output registers 68 um
from their port inverters. Sign-off's electrical check read 371.7 ps and
327.3 ps at SS on those inverters' inputs, against 320 ps, and the slew
ECO left them since a register has no stronger variant. The ECO now puts a
BUFx6f beside such a register that takes every load of its net. In this
run it buffered eight register nets (seven read-data outputs and one DFI
command output) and resized one buffer::

  eco_slew: _04682_ buffered, 2 loads of u_read.u_check.rdata\[63\]$_SDFF_PN0_ to _04682__buffer (BUFx6f_ASAP7_75t_R) at 68.85 35.37
  eco_slew: 18 nets rerouted, 0 hold buffers made smaller for setup, 0 violating nets whose driver is not resized, 0 nets split, 0 resizes or splits undone for hold
  eco_slew: 0 nets over a slew or capacitance limit after the repair

3 Results
=========

.. table:: Table 1. Partition before and after the RTL change

   ==========================  ===================  ===================
   Figure                      rank-route-9         rank-route-10
   ==========================  ===================  ===================
   Setup, hold (sign-off)      +6.3 ps, +11.8 ps    +7.5 ps, +8.0 ps
   Utilization                 62.8%                62.8%
   Hold buffers                6.80%                6.91%
   SLVT share                  9.65%                10.10%
   core_clk skew, insertion    25.8 ps, 324.5 ps    33.0 ps, 349.0 ps
   scan_clk skew, insertion    not measured         146.3 ps, 393.3 ps
   Power (sign-off)            11.66 mW             11.84 mW
   ==========================  ===================  ===================

Sign-off with --record (run signoff-rank-19) gives SIGNOFF PASS, 27
checks, IR drop 0.12%, every mutant caught. Every chain of the final
database flushes (make rank-scan). make rank-targets passes every target
but scan_clk in shift, which is not balanced to the core, read and ring
trees' muxes; the miss is listed in signoff/pending. The core_clk
insertion of 349.0 ps leaves 1 ps to its limit.
