..
   ============================================================================
   top-route-15.rst : top's last hold round, detailed routes at 12 threads
   ============================================================================

=====================================================================
top-route-15: top's last hold round, detailed routes at 12 threads
=====================================================================

1 Run
=====

The flow's new tail was run on a copy of run clean-1's build folder, from
the top's stack ECO on: its detailed routes at 12 threads (14 before), the
first hold round, the clock ECO, the new last hold round on the database
after the clock ECO, the final stage and the GDS (make top-final). Every
openroad session started through scripts/openroad_threads.sh, which found
its count granted.

2 Last hold round
=================

The last round timed the database after the clock ECO in each mode at
each corner, a session each, with the parasitics extracted from it::

  eco_hold: func slow: 0 endpoints within 5.0 ps of hold
  eco_hold: func typical: 0 endpoints within 5.0 ps of hold
  eco_hold: func fast: 0 endpoints within 5.0 ps of hold
  eco_hold: shift slow: 0 endpoints within 5.0 ps of hold
  eco_hold: shift typical: 0 endpoints within 5.0 ps of hold
  eco_hold: shift fast: 0 endpoints within 5.0 ps of hold
  hold ECO: no path within 5.0 ps of hold in any mode or corner, eco_clock.odb is copied to eco_hold_last.odb

On this layout a session of the flow's timer set up as the round's (shift
alone, FF alone, the flow's extraction) reads the worst hold as +5.7 ps on
run clean-1's final database, where sign-off reads +4.4 ps on
loopback_in[70] to u_loopback.west_stage[70] (run signoff-top-16): sign-off
reads about 1.3 ps less than the flow there, inside the round's 5 ps
margin.

3 Results
=========

The stack ECO's, first hold round's and clock ECO's databases, the final
database, DEF and netlist are identical byte for byte to those of run
clean-1, whose figures are those of runs rank-route-10 and top-route-14;
the final SPEF differs only in its date line. Sign-off of this final top
(run signoff-top-17) gives SIGNOFF PASS, 30 checks, with all 22 recorded
figures found again. With the release bars, each in its own output folder,
sign-off gives SIGNOFF PASS on this top (run signoff-top-18, 30 checks) and
on the partition of run clean-1 (run signoff-rank-23, 28 checks), with the
record check passing at both.
