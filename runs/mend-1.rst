..
   ============================================================================
   mend-1.rst : the flow with stage copies, from two other folders
   ============================================================================

==========================================================
mend-1: the flow with stage copies, from two other folders
==========================================================

1 Run
=====

The flow of commit e9cc9b7 runs every openroad stage at 8 threads from a
copy of the stage scripts and SDCs at /tmp/mrs-flow-HASH (run repeat-1).
It was built in two parts, each compared byte for byte with the databases
of run clean-3 (commit 466349f, /work/c8):

- The partition from a clean clone in /work/m1 with an empty build folder,
  by ``make rank-signoff``, on this machine's 15 processors bound to 7 of
  them.
- The top from a clean clone in /work/m2x, by ``make top-final``, as on a
  machine with 8 processors (as in run clean-3), with the partition's
  build folder of run clean-3 copied in, so that the top was built on the
  partition that run clean-3 signed off, alongside the partition's build
  in /work/m1 rather than after it.

2 Results
=========

Table 1 compares each level's databases with those of run clean-3.

.. table:: Table 1. Run mend-1 against run clean-3

   =========  ==========================================  =======================
   Level      Files                                       Against run clean-3
   =========  ==========================================  =======================
   mrs_rank   synth.v                                     the same but for the
                                                          checkout path in the
                                                          source attributes
   mrs_rank   floorplan.odb, place.odb, cts_tree.odb,     identical byte for byte
              cts.odb, global_route_unrepaired.odb
   mrs_rank   route.guide                                 identical
   mrs_rank   global_route.odb                            other bytes, the same
                                                          DEF and route guides
   mrs_rank   final.def, final.v                          identical
   mrs_rank   final.spef                                  identical but for its
                                                          date line
   mrs_top    synth.v                                     the same but for the
                                                          checkout path
   mrs_top    floorplan.odb, place.odb, cts_tree.odb,     identical byte for byte
              cts.odb, global_route_placed.odb
   mrs_top    route.guide                                 identical
   mrs_top    route.odb                                   other bytes, the same
                                                          DEF
   mrs_top    route.spef                                  identical but for its
                                                          date line
   mrs_top    final.def, final.v                          identical
   mrs_top    final.spef                                  identical but for its
                                                          date line
   =========  ==========================================  =======================

The databases after global routing differ in bytes that neither their DEF
nor their route guides show, as the versions of run repeat-1 did, so
the comparison from there on is by DEF, netlist and parasitics.

3 Conclusion
============

The partition's sign-off in /work/m1 (run signoff-rank-25) gives SIGNOFF
PASS, 28 checks, with all 22 recorded figures, and every figure of its
report equals that of run signoff-rank-24 but the RTL simulation's run
time.

The top's sign-off in /work/m2x (run signoff-top-20) gives SIGNOFF FAIL on
two checks, both from the copied partition, and passes the other 28:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mrs_rank: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       21 of 22 items passed, 0 s
           fail power_mw: 181.89, recorded as 229.27 (within 4.59)

No sign-off of the partition had run in that folder, so the top's run
found no verdict for the partition's GDS and counted no power for the
four partitions (229.27 less four times 11.84 mW is 181.91 mW). Its setup
(0.016016 ns), hold (0.004398 ns), cell area and wire length equal those
of run signoff-top-19. This is a miss of the shortcut, not of the layout,
and it is listed here as it fell.

From two other folders, one of them on a machine of another size, main's
flow builds the final DEF, netlist and parasitics of run clean-3, which
sign-off passed (runs signoff-rank-24 and signoff-top-19) with every
recorded figure of release 1.1. The stack ECO placed 14 repeaters, and the
top's last hold round found no path within its 5 ps margin in any of its
six sessions, as in run clean-3.

Not run: ``make signoff`` of main's flow from a single clean clone, on a
machine with 8 processors or on a larger one, and so no SIGNOFF PASS of
the top built by it. The top was built on run
clean-3's partition, not on that of /work/m1. The GDS files were not
compared, since each carries the date it was written.
