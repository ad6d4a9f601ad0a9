..
   ============================================================================
   top-route-14.rst : top rebuilt on the partition of run rank-route-10
   ============================================================================

=====================================================================
top-route-14: top rebuilt on the partition of run rank-route-10
=====================================================================

1 Run
=====

The top was built in the same clone (commit 74b5f75, make top-final)
on the views of run rank-route-10. Its stages and ECOs are those of run
top-route-13. Its final report reads setup -24.0 ps on
u_command0.ready_register with the flow's 40 ps input margin, after the
slew ECO had made eight hold buffers on that path smaller over its eight
rounds (-145.5 to -25.3 ps). Three nets driven by INVx13 stay within the
flow's 20 ps margin of the slew limit and pass sign-off.

2 Results
=========

Sign-off with --record (run signoff-top-13) gives SIGNOFF PASS, 29
checks: setup +16.0 ps (func, SS), hold +4.4 ps, IR drop 1.19%, power
229.3 mW, 29 of 30 mutants caught (survivors 17 and 106). The offset list
was written again from this layout (1,323 sinks, within 111.7 ps).

.. table:: Table 1. Project checks on the final top

   ==============================  ==============================  ==========
   Check                           Result                          Verdict
   ==============================  ==============================  ==========
   Utilization, hold buffers,      53.1%, 6.80%, 3.41%             pass
   SLVT
   Plain channel                   8.92 um                         pass
   core_clk through the            72.5 ps skew, 595.2 ps          pass
   hierarchy                       insertion
   ring_clk                        34.0 ps, 413.4 ps               pass
   scan_clk in shift               284.7 ps, 675.0 ps              miss
   Flat timing                     setup -7.8 ps, hold +25.0 ps    miss
                                   at SS and -0.1 ps at FF,
                                   offsets 124.3 ps
   Scan shift simulation           40 of 40 chains flush           pass
   Floorplan check                 37 rules                        pass
   ==============================  ==============================  ==========

The flat setup miss is the same host0_cmd_frame[0] to ready_register path,
through hold buffers of 113.9, 102.3 and 35.1 ps, timed from the
hierarchy's mean clock arrival (the reference register inside u_rank3 at
550.2 ps), which lies later than the top's own mean that sign-off uses.
Flat hold at FF is -0.1 ps, also a miss. The floorplan check's
chain trace now passes through the hold repair's delay cells: before, it
stopped at them (chain 3 after 106 cells) while the scan shift simulation
of the same database flushed every chain. Each miss is listed in signoff/pending.
