..
   ============================================================================
   clean-2.rst : release 1.2 on a machine with 8 processors
   ============================================================================

===================================================
clean-2: release 1.2 on a machine with 8 processors
===================================================

1 Run
=====

Commit 670ad6e (release 1.2) was cloned into a new folder with an empty
build folder, and ``make signoff`` ran there with an empty HOME, as on a
machine with 8 processors: in a private mount namespace the processor
count that /sys/devices/system/cpu/online gives was set to 8 (0-7), and the
run was bound to processors 0 to 7 with taskset. openroad then reports
"Using 8 thread(s)" whatever -threads asks.

2 Result
========

The partition's synthesis ran, and the build stopped at the partition's
floorplan recipe, 1 minute 41 seconds after it started, before any layout:

.. code-block:: text

   scripts/openroad_threads.sh 12 -exit scripts/thread_count.tcl
   openroad_threads: this stage is pinned to 12 threads, and openroad grants 8 on this
   machine (8 processors online). The layout is known to repeat only at the pinned count,
   so the stage does not run. Build on a machine with at least 12 processors.
   make: *** [flow/flow.mk:87: build/mrs_rank/floorplan.odb] Error 1

So release 1.2 does not build on such a machine. Where release 1.1 ran its
stages at 8 threads and built another layout than the recorded one, release
1.2's guard refuses. Either is a failed ``make signoff``.

3 Cause and fix
===============

Releases 1.1 and 1.2 pinned the partition's stages to 12 threads and the
top's detailed routes to 14 and then 12. openroad grants at most the
machine's processor count, so a smaller machine ran some stages at
another count (release 1.1) or refused (release 1.2). The flow now pins
every stage of both levels, synthesis included, to 8 threads, and the
guard stays (run clean-3). Run repeat-1 found a second cause of another
layout, the path of the checkout folder, and its mend is built in run
mend-1.
