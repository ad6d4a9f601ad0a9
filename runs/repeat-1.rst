..
   ============================================================================
   repeat-1.rst : repeats of the partition's global-route stage
   ============================================================================

=======================================================
repeat-1: repeats of the partition's global-route stage
=======================================================

1 Run
=====

The flow of commit 466349f, which pins every stage to 8 threads, was
built from two clean clones side by side: /work/c8, as on a machine with 8
processors (run clean-3), and /work/c15, on this machine's 15 processors
bound to 7 of them. Their databases were identical byte for byte through
the partition's clock trees (floorplan.odb, place.odb, cts_tree.odb,
cts.odb), and their synthesis netlists differ only in the checkout path in
the source attributes. The global-route databases were not identical, so
the second build was stopped, and the stage was repeated from the same
clock-tree database to find what decides its result. /work/c15 was cloned
and built twice, with the same outcome.

2 Results
=========

Each session of Table 1 ran the partition's whole global-route stage
(flow/global_route.tcl) at 8 threads from the same cts.odb. The route
guides that the stage writes for the detailed router (route.guide) came
out in one of two versions, A and C.

.. table:: Table 1. Sessions of the partition's global-route stage

   =================================  ===========================  ==========  ======
   Session                            Processors                   Checkout    Guides
   =================================  ===========================  ==========  ======
   run clean-3, in make               8 online, bound to 8         /work/c8    A
   clean clone /work/c15, in make     15 online, bound to 7        /work/c15   C
   (twice)
   F1                                 15 online, bound to 7,       /work/c8    A
                                      OMP_NUM_THREADS=8
   F2                                 15 online, bound to 7        /work/c8    A
   F3                                 15 online, bound to 7        /work/c15   C
   F4                                 15 online, bound to 7        /work/c8x   C
   G1, scripts from /tmp/mrs-flow-    15 online, bound to 7        /work/g8    A
   HASH
   G2, the same                       15 online, bound to 7        /work/g15   A
   =================================  ===========================  ==========  ======

/work/c8x is a symbolic link to /work/c8, so F2 and F4 read the same files
and differ only in the path by which the scripts were named. Versions A
and C give the same DEF after the stage (every cell and its place), and
their guides differ in about 19,600 of their lines. The detailed routes
and everything after them therefore differ too. The thread count, the
OpenMP thread count and the processor count did not change the result.

Pin access alone (pin_access on cts.odb, written at once) gave the same
database in five sessions, three at 8 threads and two at 12. The database
that the stage writes before timing repair (global_route_unrepaired.odb)
came out in two versions in twelve shorter sessions, all of which had the
same DEF, route guides and pin access points. Four sessions that saved a
database after each step (first global route, repair_design, detailed
placement) agreed at every step.

3 Conclusion
============

The partition's layout depended on the path of the checkout folder,
through an order inside openroad's timing repair and incremental global
routing that follows the strings the session holds (the likely mechanism
is an order by memory address, which was not traced further). The thread
count did not decide it at 8 threads: run clean-3, at 8 threads from
/work/c8, gave the recorded figures of release 1.1 to their last digit. A
build from another folder could therefore give another layout, which may
miss where the recorded one passes, as the failed builds of release 1.1
did. That those builds came from other folders is likely, but it was not
shown.

The flow now runs every openroad stage from a copy of the stage scripts
and SDCs at /tmp/mrs-flow-HASH, a path named by their content, with the
build folders given as absolute paths (scripts/openroad_threads.sh).
Sessions G1 and G2 ran the stage so from checkouts whose paths differ in
length (/work/g8 and /work/g15, clones of commit 466349f with a first
version of that script, which copied flow/, constraints/, scripts/ and
signoff/ whole) and gave the same guides as each other and as run
clean-3. The build
folder's path did not matter: F1 and F2 wrote to other folders than run
clean-3 and gave its guides. Run mend-1 builds the whole flow so.
