..
   ============================================================================
   design_review.rst : design review findings and their coverage
   ============================================================================

=============
Design review
=============

1 Method
========

The plan was read against the requirements before any design work by
reviewers who had no part in it. Each worked concrete cases through the plan
(area and pin counts against the floorplan, timing budgets across boundaries
and corners, clock and power plans, and the design's own hazards) and reported
only faults that a failing case shows. A second reading of the plan and the
requirements added the cases S1 to S4. Every finding below is fixed in the
specification, and each names the test or run that covers it.

2 Findings
==========

Table 1 lists the findings of the first review.

.. table:: Table 1. First review

   ===  ========  ==================================================  ==================================================  ==================================================
   ID   Severity  Failing case                                        Fix                                                 Test or run
   ===  ========  ==================================================  ==================================================  ==================================================
   R1   high      Twenty SRAMs of 28 um in one column need 280 um     Seven bands of three SRAMs (about 37 x 208 um),     Floorplan check in CI (macros inside the core,
                  plus halos in a 290 um die, and paired macros left  each with a placeable pin channel of at least       legal, oriented, pin channels); crossing track
                  no pin channel.                                     4 um; crossing track count checked at the first     count and global-route overflow in the first
                                                                      floorplan.                                          floorplan record.
   R2   high      A core reset in mid-traffic followed by a read to   After release every bank is taken as open and       Bench run core_reset with the DDR5 timing monitor
                  a bank activated before the reset sends ACT to an   every timer at its maximum; PREab, then a quiet     and a read and a write in the first cycle after
                  open bank inside tRC, or breaks tRFC; stale beats   period; stray beats discarded; the host sends no    release; merge model with resets.
                  become the next read's data.                        write data for frames accepted before the reset.
   R3   high      DFI read data has no tag, so a late burst or a      Read recovery returns every outstanding read as an  Bench run phy_faults (late, missing, dropped beat)
                  read-clock reset in mid-burst shifts every later    error burst and discards beats until the window     and rd_reset, with scoreboard checks of every
                  burst by some beats, all marked valid.              has passed and the flush is done.                   later read.
   R4   high      A read-clock reset clears the Gray write pointer    Neither reset alone changes a Gray pointer; a       Bench runs rd_reset at several phases; sign-off
                  in one edge, changing two bits at once; a 1 ns      one-sided flush freezes the writer with a request   crossings and sdc checks of the pointer bound.
                  Gray bound plus skew exceeds one sample period.     and acknowledge; Gray bound at most 700 ps.
   R5   high      Registered ready levels lag, so a third write to a  The top counts queue, write-buffer and read-slot    Bench run credits (back-to-back writes to one
                  pseudo-rank with one buffer free, or a 33rd read,   credits per partition; host ready is high only      pseudo-rank, 32 reads held); mutants on the
                  is accepted.                                        when every possible target has a credit.            credit counters.
   R6   high      A refresh at the head precharges its banks, a       Third hazard rule: no ACT to a bank that an older   Picker model (refresh progress, deadlock); bench
                  younger entry reopens one, and the refresh never    refresh covers.                                     run refresh with banks open.
                  becomes legal.
   R7   high      Same-group timings kept per rank either halve the   Same-group timings kept by a counter for each       DDR5 timing monitor on bank-group patterns;
                  read rate or let WR BG0, WR BG1, WR BG0 pass two    bank group.                                         workload figure of at least 500.
                  cycles early.
   R8   medium    A ring reset after an odd number of commits flips   Four-phase commit acting on a rising request;       Bench run ring (ring reset and core reset alone in
                  a commit toggle and commits default values in       ring reset clears the request.                      mid-traffic, timings checked by the monitor).
                  mid-traffic.
   R9   medium    Latency measured over all bursts counts host-order  Latency counted only for bursts at the head of      Every latency run prints read_latency_cycles and
                  waits, so the 14-cycle limit fails on a correct     host order with the merge idle; waits reported      read_order_wait_cycles; a run sweeps read-clock
                  design.                                             apart.                                              phases.
   R10  medium    Two write buffers held from data arrival to the     Kept as required; the specification derives the     Workload run prints write_bursts_per_1000_cycles.
                  last DFI beat bound the write rate well below one   write rate bound and the bench reports it.
                  burst every two cycles.
   R11  medium    A 4 um host strip cannot hold the host registers;   Strip of 6 um; the merge reads straight into the    Placed-design utilization by region; latency run.
                  a separate merge register adds a cycle.             host read register; latency table recounted.
   ===  ========  ==================================================  ==================================================  ==================================================

Table 2 lists the cases of the second reading.

.. table:: Table 2. Second reading

   ===  ========  ==================================================  ==================================================  ==================================================
   ID   Severity  Failing case                                        Fix                                                 Test or run
   ===  ========  ==================================================  ==================================================  ==================================================
   S1   high      A dropped fourth beat of read A, with B's first     Each beat carries its position in the burst         Bench run phy_faults, dropped-beat case.
                  beat one cycle after it was due, makes A from       through the FIFO; the core side requires positions
                  three beats of A and one of B, with no error.       0 to 3 in order; each window is three cycles wide
                                                                      and closes before the next read's earliest beat.
   S2   high      A reset asserted asynchronously into logic that     mrs_reset_sync samples the reset port with two      Sign-off crossings (reset scheme); bench reset
                  samples it synchronously can freeze some pointer    plain flip-flops, so assertion is synchronous too   runs.
                  bits and not others.                                and timed.
   S3   medium    A commit pending during core reset is either never  After core reset, a high request counts as new and  Bench run ring, commit across a core reset.
                  acknowledged or acknowledged without taking effect. is committed.
   S4   medium    The plan both drops reads on a core reset and       A core reset drops every accepted read with no      Bench run core_reset; merge model with resets.
                  returns them as error bursts.                       host response; only the flush steps of recovery
                                                                      follow it.
   ===  ========  ==================================================  ==================================================  ==================================================
