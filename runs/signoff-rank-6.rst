..
   ============================================================================
   signoff-rank-6.rst : partition sign-off on run rank-route-5
   ============================================================================

==============================================
signoff-rank-6: the rebuilt partition's slews
==============================================

1 Run
=====

``signoff run signoff/mrs_rank.toml -j 6`` on the partition of run
rank-route-5, every check in both modes at the slow, typical and fast
corners, with the bench of commit 2a7025d (47 minutes, beside the top's
global route and a CI run).

2 Result
========

::

   FAIL  electrical   7 of 13 items passed, 577 s
         fail slew/func/SS: 34 pins over; worst _48755_/A2 0.3664 ns (at most 0.32), _46478_/A2 0.3663 ns (at most 0.32)
   FAIL  record       21 of 22 items passed, 0 s
         fail wire_length_um: 2.94e+05, recorded as 2.8769e+05 (within 5.75e+03)
   SIGNOFF FAIL mrs_rank (not signed off): 26 passed; failed: electrical, record

Every other check passed: setup +7.2 ps, hold +12.0 ps, IR drop 0.169%,
power 11.28 mW, coverage, and mutants with 50 of 51 drawn caught and one
shown equivalent (100% of the 30 and of the 20 in control logic, against
26 of 30 and 18 of 20 in run signoff-rank-5, from the bench cases of commit
2a7025d).

3 Diagnosis
===========

33 of the 35 slew misses are the loads of one net, net5411, a 57-pin net
driven by place5412 (BUFx6f, SLVT), at up to 366 ps; the other two are
the loads of net5792, driven by place5793 (BUFx2, LVT), at up to 345 ps.
Design repair at global route had left them within its 20% margin. The
route of run rank-route-5 came out longer than that of run rank-route-4
(294,000 um against 287,689 um), which is also what the record check
compares: the figures of a rebuilt layout are recorded by a run with
--record.

4 Fix attempted
===============

A slew ECO on the routed partition, run in a build folder of its own,
found the three nets over the limit on the routed parasitics (net5411,
net5792 and net5787), replaced each driver by BUFx16f of its flavour and
placed it in the nearest free stretch of row (66.258, 41.58 um and two near
90, 34 to 39 um), so that no other cell moved, and rerouted their six nets.

- Design repair on placement estimates, the first try, saw none of these
  nets over the limit and changed nothing.
- Legalizing the larger drivers in place moved about 30 neighbours.
- In every try the detailed router stopped at the end of its first pass
  with DRT-1231 on u_queue.is_wr[0][0]/SE, a cell that the ECO had not
  touched. With that cell's nets unrouted and the route started again in
  the same session, the router took every net as unrouted (21,328
  violations after its first pass), and the try was stopped.

The script was not added to the flow. The partition's sign-off stands at
SIGNOFF FAIL until a slew repair routes (signoff/pending).
