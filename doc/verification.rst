..
   ============================================================================
   verification.rst : top-level testbench of Lukmanier-MRS
   ============================================================================

=======================
Top-level verification
=======================

1 Testbench
===========

The testbench mrs_tb drives mrs_top at its ports and checks it against a
SystemVerilog reference model written from the block specification and the
interface specification. It never looks inside the design, overrides no
parameter, writes no file and uses no DPI. Each partition is tested where it
stands, behind the top, so the same bench also serves the partition's own
sign-off.

The bench is built from the modules in Table 1, which are compiled after the
RTL in the order given.

.. table:: Table 1. Bench modules

   ======================  ==================================================
   File                    Contents
   ======================  ==================================================
   mrs_bench_pkg.sv        reference model and scoreboard, DFI encoding,
                           parameter copies, credit counts, figures
   mrs_ddr5_monitor.sv     DDR5 command, bank state, timer and hazard-rule
                           checker, one per DFI port
   mrs_dram_phy.sv         DRAM storage and PHY of one pseudo-rank, with
                           read return on its read clock and fault injection
   mrs_ring_driver.sv      ring packets, responses and their checks
   mrs_tb.sv               clocks, resets, host drivers, loopback check, runs
   ======================  ==================================================

core_clk and every read clock take their period from +period_ns, each read
clock at its own phase, and ring_clk and scan_clk run at 10 ns. scan_mode and
scan_en are held low. Every input is driven on the falling edge of its clock
and every output is sampled there, so the bench also runs on netlists without
delays. Checks start only after the power-up reset has acted. The bench
assumes the QUEUE_DEPTH of 8 that mrs_rank is built with.

2 Reference model
=================

2.1 Frames and data
-------------------

Every frame accepted on a host port enters the model. A WR updates the
reference memory with its data at acceptance, and a RD takes its expected
burst from that memory at acceptance. Addresses never written return a
pattern derived from the partition, bank group, bank, row and column, which
the DRAM model returns as well. Because column commands leave each queue in
order, this order is exact.

The model keeps, for each partition, the frames that have not reached the
DFI. Every RD, WR, REFab and REFsb on a DFI port must be the oldest of them,
with the frame's bank group, bank and column, and a RD or WR must find the
frame's row open. A WR must not reach the DFI before the second host row of
its data has been sent. Write data is compared beat by beat on dfi_wrdata.

Read bursts are compared on the host port in host order, row by row. Both
rows of an error burst must have host{s}_rdata_error high. Their data is not
compared, because the specification leaves it undefined. A burst answered as
good must carry exactly the data of its own read, so a burst assembled from
the beats of two reads always fails.

After a core reset the frames that had not reached the DFI are dropped, and
their addresses hold either the old or the new data until written again. A
read accepted before the reset must never be answered.

2.2 Error bursts
----------------

Each fault is recorded with the cycles between which the design must detect
it, which are the read window of the faulty read or the assertion of a
read-clock reset. A read must return an error burst when its own burst was
lost, or when its RD was issued before that interval and its burst could not
have been accepted before it. A read whose RD was issued after the interval,
or whose burst was complete well before it, must return data. Reads between
the two may return either, and the numbers of each are printed at the end of
a run.

2.3 Ready and credits
---------------------

Credits are counted from what the ports show. A queue credit is taken back
when its command appears on the DFI, a write-buffer credit at the last write
beat and a read slot at the second host row. The bench fails if
host{s}_cmd_ready is high while either partition of the subchannel has no
credit even by this early count, or if it stays low when every count has
been back for the delays in Table 2.

.. table:: Table 2. Credit return delays allowed before ready must rise

   ==================  =============  ======
   Credit              Seen at        Cycles
   ==================  =============  ======
   Queue entry         DFI command    6
   Write buffer        last DFI beat  6
   Read slot           second row     5
   ==================  =============  ======

Around a core reset the cycles are counted from the edge of core_rst_n, as
in the interface specification. Table 3 lists what the bench requires.

.. table:: Table 3. Port checks around a core reset

   ================================  =============================================
   Cycle                             Required
   ================================  =============================================
   2 and later after the fall        host{s}_cmd_ready low
   3 and later after the fall        host{s}_rdata_valid low
   5 and later after the fall        no command on any DFI port
   1 and 2 after the rise            host{s}_cmd_ready low
   3 after the rise                  host{s}_cmd_ready high
   7 + max(tRAS, tRTP, tWR, tRFC,    PREab on every DFI port, exactly, as the
   tRFCsb) after the rise            first command
   ================================  =============================================

The power-up release is checked in the same way.

3 DDR5 monitor
==============

3.1 Commands and timers
-----------------------

The monitor decodes each DFI command, re-encodes it by the CA table of the
interface specification and compares every CA bit, including dfi_cs_n_p1 and
the zero words of idle cycles. It tracks the open row of all 32 banks and
fails an ACT to an open bank, a column command to a closed bank, or a refresh
with a covered bank open. Every counter of the timer table is kept as the
first cycle in which its command is allowed, loaded with the parameter in
force when the loading command was issued. During a commit window each timer
takes the shorter of the old and new values.

PREab and PREsb require the PRE counter of every bank they address, open or
closed. A same-bank refresh loads the PRE counters of its banks with tRFCsb,
so a PREab inside tRFCsb of any refreshed bank fails. This follows DDR5, in
which the banks of a same-bank refresh cannot be accessed for tRFCsb.

After a core reset the first command must be PREab, at the cycle of Table 3,
followed by the quiet period. dfi_rddata_en and dfi_wrdata_en must rise
exactly RDEN and WL cycles after their command and stay high four cycles. A
write cut by a core reset may lose its beats, and its address then holds
unknown data.

3.2 Hazard rules and idle cycles
--------------------------------

The monitor checks the three hazard rules of the scheduling section of the
specification against the frames that the model holds for the partition.
The oldest frame that touches a bank decides what may happen to it.

- An ACT needs a queued RD or WR to that bank as the oldest frame touching
  it, with the same row. An older refresh that covers the bank fails it.
- A PRE needs a queued frame for the bank, and no older frame may need the
  row that it closes.
- A PREab or PREsb needs a queued refresh of its kind with a covered bank
  open, and no frame older than that refresh may need a row that it closes.

The picker must not idle. In a cycle with no command, no queued frame may
have an ACT or PRE that the timers and the hazard rules allow, and a refresh
at the head of the queue must leave once its banks are closed and their ACT
counters have expired. Each is allowed two cycles of slack. Frames count
only eight cycles after their acceptance, when they have reached the
partition, and the check rests during commit windows and after a core reset.
Column commands are left out, because their write data and read limits are
not visible at the ports.

4 DRAM and PHY model
====================

The DRAM model stores every completed write. A RD returns the data of the
last WR to its address that was issued before it, even when that write's
beats are still on the DFI. The PHY returns the first beat of a read at the
first read clock edge at least RDWIN - 6 core cycles after the RD command,
and the burst as four consecutive beats. Table 4 lists the faults that it
can inject.

.. table:: Table 4. PHY faults

   ======================  =========================================================
   Fault                   Behaviour
   ======================  =========================================================
   Late burst              a burst five cycles late, with later bursts behind it
   Missing burst           a burst never returned
   Dropped fourth beat     read A's fourth beat dropped, read B issued four cycles
                           after A, so B's first beat follows one cycle after the
                           lost beat was due
   Dropped fourth beat,    the fourth beat of a read with no read behind it, so
   alone                   only the deadline of the whole burst exposes it
   Dropped first beat      the first beat of a read issued four cycles after the
                           previous one, so its remaining beats and the next
                           read's first beat form four consecutive beats
   Stray burst             four beats with no read outstanding
   ======================  =========================================================

In a sustained read stream the bench checks for each fault that the reads
really were four cycles apart, that the beats on both sides of the lost one
were back to back, that the faulty read returns as an error burst, and that
the partition then delivers sixteen good bursts within 200 cycles.

Read latency is counted in core_clk rising edges from the read clock edge
that captures the first DFI beat up to the edge that launches the first host
row. It is recorded only for bursts at the head of host order with the merge
idle, that is when the previous burst of the subchannel had left the host
port before the first beat arrived. For every other burst the wait from its
first beat until the burst ahead of it had left is recorded as a host-order
wait.

5 Ring driver
=============

The ring driver sends one packet at a time and checks each response byte.
The first response byte must leave ring_out exactly six ring_clk cycles after
the first request byte entered ring_in. Writes to STATUS, to unused
addresses and to the top node must answer zero, and a write of every
register returns the stored value, which the ring run uses to see every
register bit at both levels.

6 Runs
======

The runs are listed in Table 5. Each is named by its plusargs, receives
+period_ns last, ends with BENCH PASS or BENCH FAIL, and has a watchdog on its
cycle count. The review cases are those of the design review record. The
wall times were measured on RTL with one thread, 9.9 s for all twelve
runs.

.. table:: Table 5. Runs

   ====================  ==========================================================  ============  ======
   Plusargs              Content                                                     Review cases  Wall
   ====================  ==========================================================  ============  ======
   +test=workload        sustained reads on both subchannels and both pseudo-ranks,  R7, R10       0.7 s
                         bank groups interleaved with row hits, a 1000-cycle window
                         in steady state; sustained writes; reads after writes;
                         isolated reads; host-order waits
   +test=latency         eight read-clock phase settings, each partition at its own  R9, R11       0.9 s
                         phase, read latencies of 17, 22 and 30 cycles
   +test=core_reset      core resets in mid-traffic with a read and a write from     R2, S4        0.6 s
                         the first cycle after release; PREab time with tRFC,
                         tRAS, tRTP and tWR each the longest precharge time
   +test=rd_reset        read-clock resets of each partition alone, mid-burst,       R3, R4        0.4 s
                         before a burst and at any pointer, at several phases
   +test=ring            defaults of every node, commit in mid-traffic, ring reset   R8, S3        1.9 s
                         alone in mid-traffic, commit pending across a core reset,
                         every register bit at both levels, writes that must not
                         stick
   +test=phy_faults      late, missing and stray bursts and a dropped fourth beat    R3, S1        0.8 s
                         in mixed traffic at two phase settings; a dropped fourth
                         beat alone; a dropped fourth beat, a missing burst and a
                         dropped first beat inside a sustained stream on every
                         partition
   +test=credits         a pseudo-rank stalled behind a refresh while its partner    R5            0.2 s
                         fills all 32 read slots, back-to-back writes to one
                         pseudo-rank, full queues
   +test=refresh         REFab and REFsb with banks open and younger frames to the   R6            2.1 s
                         same banks, refresh against a stream, REFab during REFsb,
                         REFsb behind reads to every other bank, reads to the
                         banks of a waiting REFsb, every bank after each kind of
                         refresh at two sets of refresh times
   +test=loopback        random loopback data every cycle, through a core reset                    0.1 s
   +test=cases           WR and RD patterns on bank groups, an all-miss read stream  R2, R7        1.0 s
                         on every partition, ACT ten cycles and REFab just before
                         a core reset, beats returning in the quiet period, a WR
                         whose second row comes 40 cycles late, two rows in turn
                         on every bank with tRC and then tRP binding, every timing
                         register at zero; the four Murphi model traces (one ACT
                         for a frame arriving at the grant, REFab within tRC + 8
                         with younger reads, a read after a late burst, a
                         four-cycle core reset before a RD and before its burst);
                         a frame arriving inside a long tRP, same-row frames
                         arriving as the head leaves, RD and WR turnarounds with
                         tRTW and tCCD_S binding at rank level
   +test=random +seed=1  random parameters, phases and frames, NOP and dropped                     0.6 s
                         opcodes, reserved bits, gaps, stray write rows
   +test=random +seed=2  as above with another seed                                                0.8 s
   ====================  ==========================================================  ============  ======

7 Figures
=========

Table 6 lists the figures measured on RTL with the run that made them.

.. table:: Table 6. Measured figures

   ===============================  =====  ======  ==========================
   Figure                           Value  Limit   Run
   ===============================  =====  ======  ==========================
   read_bursts_per_1000_cycles      500    500     workload (slower subchannel)
   write_bursts_per_1000_cycles     99     none    workload
   read_latency_cycles              11     14      every run, all phases
   read_order_wait_cycles           43     none    workload
   ===============================  =====  ======  ==========================

The workload prints steady_start_ns and steady_end_ns around its read window
for the power analysis.

8 Mutants and coverage
======================

Mutants were run at both levels with the sign-off command (signoff run
CONFIG --only design,bench,mutants), in the CI run of commit 140eaaf. Table 7
gives the results.

.. table:: Table 7. Mutants caught

   ========  ==============  ================  ========
   Level     All modules     Control logic     Run time
   ========  ==============  ================  ========
   mrs_top   28 of 30        19 of 20          6.7 min
   mrs_rank  27 of 30        18 of 20          4.5 min
   ========  ==============  ================  ========

The survivors of that run are listed in Table 8. None has a test yet.

.. table:: Table 8. Surviving mutants

   ========  ==========================================================  ===================================
   Level     Mutant                                                      Reason
   ========  ==========================================================  ===================================
   mrs_top   bit 3 of a load term of the bank 17 ACT counter of u_rank0  no run ends an ACT time in exactly
             (mrs_rank_timer)                                            that bank with that bit binding
   mrs_top   '!burst_written' stuck at 0 in the error flag of a read     a partition marks the rest of a cut
             FIFO slot (mrs_top_read_fifo)                               burst as error beats, so the flag
                                                                         never differs at the host port
   mrs_top   open-row shift bit of u_rank1 queue slot 0                  not yet found
             (mrs_rank_queue)
   mrs_rank  same-bank refresh term of the arrival overlap               not yet found; the refresh run holds
             (mrs_rank_queue, new_overlap)                               a REFsb at the head, but not with
                                                                         an arrival on that slot
   mrs_rank  constant of the same-row shift (mrs_rank_queue)             not yet found
   mrs_rank  arriving entry's ACT flag stuck at 1 (mrs_rank_queue,       the directed arrival inside tRP
             act_ready)                                                  catches a hand copy, but not this
                                                                         draw's slot
   mrs_rank  RD load term of the rank WR counter (mrs_rank_timer)        not yet found
   mrs_rank  bit 5 of a bank column counter's reset value                every ACT reloads the counter
             (mrs_rank_timer)                                            before a column command
   ========  ==========================================================  ===================================

The coverage run of the top (signoff run CONFIG --only coverage) did not
complete, because the core_reset run fails in the coverage build (section 9).

9 Open results
==============

The core_reset run passes with the sign-off seed but fails with most other
Verilator seeds, which change its random traffic. About 1000 cycles after a
core reset host{s}_cmd_ready stays low although, by the counts seen at the
ports, every credit of both partitions has been back for the allowed delay.
It failed with 10 of the 12 seeds 2 to 13, and with the coverage build of
the sign-off command. In the failing cycles the top's write-buffer count for
partition 2 is 0 while the bench counts one write still held, and credits
flow again some cycles later. Whether the bench's count or the design is
wrong is not yet known, so this is an open fault of the function checks,
and gate simulation from random starts is expected to show it too.
