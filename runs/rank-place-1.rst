..
   ============================================================================
   rank-place-1.rst : first placements of the partition
   ============================================================================

=======================================
rank-place-1: first partition placement
=======================================

1 Run
=====

The floorplan and placement stages (``flow/floorplan.tcl``,
``flow/place.tcl``) ran for the first time on the partition, on a netlist of
QUEUE_DEPTH 8 synthesized before that depth was the RTL's default. The stage
was run four times, 8 threads, each time from the same floorplan.

2 Failures and fixes
====================

Placement stopped or went wrong four times. Each cause and fix is listed
below, with the tool's own line.

Synthesis buffers. The timing-driven placer removed the 3,819 synthesis
buffers itself, one net at a time, in its first timing iteration. The stage
took 9 min 12 s. The stage now calls ``remove_buffers`` first, as ORFS does,
and the placer's own repair finishes in about a minute::

   Iter | Area | Removed Buffers | Inserted Buffers | Pins Remaining
   33300 | -2.0% | 2632 | 909 | 4698

Scan outputs. Once the buffers were gone, the stitching found no buffer
between a scan output and its tie cell::

   Error: place.tcl, 31 scan: scan_out[0] has no buffer to take the chain

The ports are now buffered before global placement, and the stitching
gives the chain's last QN to the port buffer, or to the port itself where
``buffer_ports`` left a constant alone.

scan_en in the flow. Without a sign-off mode the constraints leave scan_en
free, so that the shift paths are timed. It was given the core clock's
500 ps input delay, which made its tree of 6,500 loads a 1 GHz path::

   Iter | ... | WNS | ... | Viol Endpts | Worst
      0* | ... | -1053.956 | ... | 5778 | u_read.u_fifo.storage\[0\]\[111\]$_DFFE_PP_/SE

scan_en is held in both sign-off modes, so the flow now bounds it by a
set_max_delay of one scan period (5 ns) instead of the core period.

Reset port. The new hard stop on check_setup found the read-clock reset
unconstrained, since it had only a set_max_delay::

   Warning: There is 1 unconstrained endpoint.
     u_rd_reset_sync.stage1$_DFF_P_/D
   [ERROR FLW-0001] check_setup: Warning: There is 1 unconstrained endpoint.

Each asynchronous reset port now has an input delay of 0 on the clock of
its synchronizer, and keeps its set_max_delay and its false hold path.

3 Result
========

The figures before and after the fixes are compared in Table 1. Timing is
reported at the slow corner in func mode, with placement parasitics and
ideal clocks, before any hold repair.

.. table:: Table 1. Partition placement before and after the fixes

   ==================  ====================  ========================
   Figure              First run             After the fixes
   ==================  ====================  ========================
   Stage time          9 min 12 s            5 min 19 s
   Hard stops          none yet              all passed
   Setup WNS           +74.1 ps              +11.0 ps
   Setup TNS           0                     0
   Hold WNS            (not reported)        +0.4 ps
   Cells               41,271                40,852
   Cell area           5,874.6 um2           5,834.5 um2
   ==================  ====================  ========================

The first run's constraints still timed both modes with clock groups, and
its placement was driven by easier paths, so its slack is not comparable.
After the fixes the worst paths all belong to the picker loop, from the
queue head's bank vector through the grant to the bank and window timers
(15 to 18 cells between the registers). They are reported to the RTL with
their stages.

4 Not checked
=============

Clock tree, routing and hold repair were not run. The placement
parasitics use the platform's average layer values.
