..
   ============================================================================
   top-cts-3.rst : tries of the top's balance against the partitions' mean
   ============================================================================

==========================================================================
top-cts-3: tries of the top's balance against the partitions' mean
==========================================================================

1 Run
=====

Flat timing of run top-route-12 found the host group 142.8 ps ahead of the
hierarchy's balanced mean (120 allowed) and setup 27.7 ps short at
u_command1.ready_register, whose port budget counts there from the mean of
every register of the hierarchy. The top's registers had been balanced by
the midpoints of the partition view's earliest and latest register, which
carry no slew and no mean. Three tries of the clock-tree stage ran in
build folders of their own, on the partition's database and views after
its clock tree from the partition build of release 1.1 (the same flow and
netlist as run rank-route-8), at 6 threads, with the committed stage of
run top-route-12 beside them as the base. The partition's mean register
latency came from the new stage flow/clock_mean.tcl on that database:
4,773 core_clk registers, 255.2 ps at 0 ps of port slew to 265.0 ps at 120
ps (SS), 149.9 to 152.7 ps (FF). The figures rest on those early views.

2 Tries
=======

.. table:: Table 1. Tries of the top's balance, at SS unless named

   ====  ===================================  ==========================================================
   Try   Balance                              Result
   ====  ===================================  ==========================================================
   base  midpoints of the view (top-route-12  balanced registers 469.1 to 500.9 ps; 461 hold buffers at
         stage)                               the clock-tree stage; setup +119.8 ps at global route;
                                              1,359 shift endpoints under the margin before repair there
   1     the top's own mean (early groups     two more delay buffers; balanced registers 530.7 to 562.6
         included) to the hierarchy's mean    ps, 61.6 ps later than the base; 656 hold buffers at the
                                              clock-tree stage; setup +31.3 ps at global route. Routed
                                              (detailed route, own extraction): skew through the
                                              hierarchy 129.7 ps, insertion 629.0 ps at a lock-up latch
   2     the top's balanced registers' mean   one delay buffer; balanced registers 15.3 ps after the
         to the partitions' mean              partitions' mean
   3     as 2, and the line's last buffer     BUFx6f: 1.4 ps ahead of the partitions' mean; the top's
         takes the drive that leaves the      own mean 437.8 ps against the hierarchy's 463.5 ps (261.1
         means nearest                        against 281.0 ps at FF); latest balanced register 521.4 ps
   ====  ===================================  ==========================================================

- Try 1: every port path of the top counts from a reference register
  without common-path credit, so the 5% derates on the 58 ps that the two
  buffers add took about 6 ps of hold at SS from each host input: 119
  host endpoints fell under the 6 ps margin against 13 in the base. The
  routed database showed why insertion breaks: the latest balanced
  register came 22 ps later than at the clock-tree stage (584.9 ps, one
  at 597.1 ps), and a DLLx1 lock-up latch opens on the falling edge, which
  the BUFx12 tree delivers 44 ps after the rising one (629.0 ps).
- Try 3 was taken into the stage: its latest register leaves 600 ps for
  those 66 ps only if the latest balanced register stays at or below 534
  ps at SS, which the stage now holds as a cap. The top's own mean stays
  about 26 ps ahead of the hierarchy's at SS, so the flow (not sign-off)
  times the core_clk inputs' maximum delays with a margin of 40 ps.

3 Not run
=========

No sign-off, target check or flat timing ran on these databases; try 1
alone was taken through detailed route, to measure its clock tree.
