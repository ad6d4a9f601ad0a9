..
   ============================================================================
   clean-3.rst : 8-thread flow built on a machine with 8 processors
   ============================================================================

===============================================================
clean-3: 8-thread flow built on a machine with 8 processors
===============================================================

1 Run
=====

Commit 466349f, which pins every flow stage of both levels to 8 threads,
was cloned into /work/c8 with an empty build folder, and ``make signoff``
ran there with an empty HOME, as on a machine with 8 processors (the
processor count set to 8 in a private mount namespace and the run bound
to processors 0 to 7, as in run clean-2). Every openroad session reported
"Using 8 thread(s)", and no stage was refused. The run started at 16:18
UTC. The partition's final database was written at 18:02 and its sign-off
ended at 18:20. The top's final database was written at 19:46 and its
sign-off ended at 20:07.

2 Sign-off
==========

Both levels give SIGNOFF PASS: signoff-rank-24 (28 checks) and
signoff-top-19 (30 checks). The record check found all 22 recorded
figures at each level, and each equals runs/signoff.csv to its last digit.

.. table:: Table 1. Recorded figures, run clean-3 against the record

   =========  ============================  ============  ============
   Level      Figure                        Record        Run clean-3
   =========  ============================  ============  ============
   mrs_rank   setup_slack_ns                0.007482      0.007482
   mrs_rank   hold_slack_ns                 0.007971      0.007971
   mrs_rank   cell_area_um2                 6317.6        6317.60148
   mrs_rank   wire_length_um                310044        310044.123
   mrs_top    setup_slack_ns                0.016016      0.016016
   mrs_top    hold_slack_ns                 0.004398      0.004398
   mrs_top    cell_area_um2                 2826.67       2826.66834
   mrs_top    wire_length_um                367532        367531.841
   mrs_top    power_mw                      229.268       229.26808
   =========  ============================  ============  ============

So at 8 threads, from this folder, the flow builds the layout of release
1.1 again (runs rank-route-10 and top-route-14, whose databases are not on
this machine for a byte comparison). The top's last hold round found no
path within its 5 ps margin in any of its six sessions, and the stack ECO
placed 14 repeaters, as in run top-route-14.

3 Project checks
================

The project checks give the figures of run release-2. The scan simulations
flush 8 of 8 and 40 of 40 chains, and every broken copy fails. Both
floorplan checks pass (14 and 37 rules), and their fault copies fail on
every rule they must. The target checks pass but for the three listed
misses: scan_clk in shift (partition 146.3 ps of skew and 393.3 ps of
insertion, top 284.7 and 675.0 ps) and flat timing (setup -7.8 ps at SS,
hold -0.1 ps at FF, offsets 124.3 ps). So ``make signoff`` ended with an
error after running every check, at 20:30 UTC.

The sub-makes of ``make signoff`` ran the top's last hold round twice
more, since a round with nothing to repair copied its database with the
older date of its source. It copied the same database each time, and the
flow now touches the database that a round writes.

4 Open
======

Run repeat-1 then found that the layout depends on the path of the
checkout folder: the same commit built from /work/c15 gave other route
guides in the partition's global-route stage. This run therefore shows
that the 8-thread flow passes on a machine with 8 processors from this
folder, not from every folder. The flow that follows it is built in run
mend-1.
