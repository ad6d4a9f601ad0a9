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
it, which are the read window of the faulty read or the time from the fall
of a read-clock reset to 13 cycles after its rise. A read-clock reset is
recorded as it falls, because the design can answer reads with error bursts
while the reset is still low. A read must return an error burst when its own burst was
lost, or when its RD was issued before that interval and its burst could not
have been accepted before it. A read whose RD was issued after the interval,
or whose burst was complete well before it, must return data. Reads between
the two may return either, and the numbers of each are printed at the end of
a run.

2.3 Ready and credits
---------------------

Credits are counted from what the ports show. A queue credit is taken back
when its command appears on the DFI, a write-buffer credit at the last write
beat and a read slot at the second host row. A write cut by a core reset can
end in the DRAM model after the release, and returns no credit then, because
its credit was cleared with the reset. The bench fails if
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

Every REFsb loads the rank REFsb counter with tRREFD, which is fixed at 30
cycles, and every later REFsb and every ACT, to any bank, must wait for it.

RD commands must be at least four cycles apart, and a RD that follows the
first RD of a stream at least five. The monitor takes a RD as the first of a
stream when it is the first after a core reset or comes more than 10 cycles
after the RD before it. Read recovery is not visible at the port, but it
lasts at least RDWIN + 4 cycles after the last RD, so with RDWIN of 7 or
more the first RD after recovery is also found by its gap.

After a core reset the first command must be PREab, at the cycle of Table 3,
followed by the quiet period. The RD and WR counters of every bank group and
of the rank restart from their programmed maxima, max(tCCD_L, tWTR_L),
max(tRTW, tCCD_L_WR), max(tCCD_S, tWTR_S) and max(tRTW, tCCD_S), and allow
their command from 6 cycles after core_rst_n rises plus that maximum, one
cycle sooner than PREab because the picker registers PREab readiness once
more. The rank REFsb counter restarts from tRREFD at the same time, so no
REFsb or ACT comes sooner than 36 cycles after the rise. dfi_rddata_en and
dfi_wrdata_en must rise exactly RDEN and WL cycles after their command and
stay high four cycles. A write cut by a core reset may lose its beats, and
its address then holds unknown data.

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
partition. The check rests after a core reset, during commit windows, and
after a window until every ACT and PRE counter loaded in it has expired
under the longer of its old and new value, because the design may have
loaded either.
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
   Dropped first beat,     the first beat of a read issued more than 10 cycles
   stream opener           after the previous one, with its other three beats and
                           every later burst at their normal times
   Stray burst             four beats with no read outstanding
   Lone beat and burst     one beat, one idle cycle and four beats, with no read
                           outstanding
   ======================  =========================================================

In a sustained read stream the bench checks for each fault that the reads
really were four cycles apart, that the beats on both sides of the lost one
were back to back, that the faulty read returns as an error burst, and that
the partition then delivers sixteen good bursts within 200 cycles.

The dropped first beat of a stream opener is applied on partition 3 at the
reset values. Rows are open in bank 0 of bank groups 0 and 1, the partition
has been idle for more than 10 cycles, and host1 offers twelve RD frames for
pseudo-rank 1, one every two cycles and the bank groups in turn. The faulty
read must be the stream's first, more than 10 cycles after the RD before it,
and must return as an error burst. Every burst answered as good must carry
its own data, so a stream shifted by one beat fails. The same fault on a
lone read of each partition must return an error burst, which only the
deadline of the fourth beat can cause.

Read latency is counted in core_clk rising edges from the read clock edge
that captures the first DFI beat up to the edge that launches the first host
row. It is recorded only for bursts at the head of host order with the merge
idle, that is when the previous burst of the subchannel had left the host
port before the first beat arrived. For every other burst the wait from its
first beat until the burst ahead of it had left is recorded as a host-order
wait. A read latency above the 14 cycles of the block specification
(section 11.4) fails the run.

5 Ring driver
=============

The ring driver sends one packet at a time and checks each response byte.
The first response byte must leave ring_out exactly six ring_clk cycles after
the first request byte entered ring_in. Writes to STATUS, to unused
addresses and to the top node must answer zero, and a write of every
register returns the stored value, which the ring run uses to see every
register bit at both levels. A packet sent with no idle cycle after the one
before it must leave ring_out unchanged, six cycles after it entered, and
must change no register.

6 Runs
======

The runs are listed in Table 5. Each is named by its plusargs, receives
+period_ns last, ends with BENCH PASS or BENCH FAIL, and has a watchdog on its
cycle count. The review cases are those of the design review record. The
wall times were measured on RTL with one thread, 7.0 s for all twelve runs
before the latency sweep and the cases of section 8.3 were added. The
latency, phy_faults and cases runs now take 13,557, 7,629 and 49,075 cycles
against 9,596, 6,590 and 31,444, so their wall times are scaled from that
measurement by the cycle counts, about 8.2 s for all twelve runs. Every run
passed in the bench check of run signoff-rank-6, which came before the
checks of tRREFD and of the RD after a stream's first RD.

.. table:: Table 5. Runs

   ====================  ==========================================================  ============  ======
   Plusargs              Content                                                     Review cases  Wall
   ====================  ==========================================================  ============  ======
   +test=workload        sustained reads on both subchannels and both pseudo-ranks,  R7, R10       0.3 s
                         bank groups interleaved with row hits, a 1000-cycle window
                         in steady state; sustained writes; reads after writes;
                         isolated reads; host-order waits
   +test=latency         every read-clock phase (section 7.1) on every partition,    R9, R11       0.9 s
                         one isolated read each; then eight phase settings, each
                         partition at its own phase, read latencies of 17, 22 and
                         30 cycles
   +test=core_reset      core resets in mid-traffic with a read and a write from     R2, S4        0.4 s
                         the first cycle after release; PREab time with tRFC, tRAS,
                         tRTP and tWR each the longest precharge time; first RD and
                         WR held by tCCD_L and tCCD_S above tWTR_L and tWTR_S
   +test=rd_reset        read-clock resets of each partition alone, mid-burst,       R3, R4        0.7 s
                         before a burst and at 16 pointer offsets, at several
                         phases; a second reset 0 to 15 cycles after the first
                         one rises
   +test=ring            defaults of every node, commit in mid-traffic, ring reset   R8, S3        1.1 s
                         alone in mid-traffic, commit pending across a core reset,
                         every register bit at both levels, writes that must not
                         stick, two packets without a gap for every node
   +test=phy_faults      late, missing and stray bursts and a dropped fourth beat    R3, S1        0.5 s
                         in mixed traffic at two phase settings; a dropped fourth
                         beat alone; a dropped first beat on a stream's first
                         read, with reads behind it and alone; a dropped fourth
                         beat, a missing burst and a dropped first beat inside a
                         sustained stream on every partition
   +test=credits         a pseudo-rank stalled behind a refresh while its partner    R5            0.1 s
                         fills all 32 read slots, back-to-back writes to one
                         pseudo-rank, full queues
   +test=refresh         REFab and REFsb with banks open and younger frames to the   R6            1.1 s
                         same banks, refresh against a stream, REFab during REFsb,
                         REFsb behind reads to every other bank, reads to the banks
                         of a waiting REFsb, every bank after each kind of refresh
                         at two sets of refresh times
   +test=loopback        random loopback data every cycle, through a core reset                    0.1 s
   +test=cases           WR and RD patterns on bank groups, an all-miss read stream  R2, R7        2.3 s
                         on every partition, ACT ten cycles and REFab just before a
                         core reset, beats returning in the quiet period, a WR
                         whose second row comes 40 cycles late, two rows in turn on
                         every bank with tRC and then tRP binding, every timing
                         register at zero; the four Murphi model traces (one ACT
                         for a frame arriving at the grant, REFab within tRC + 8
                         with younger reads, a read after a late burst, a
                         four-cycle core reset before a RD and before its burst); a
                         frame arriving inside a long tRP, same-row frames arriving
                         as the head leaves, RD and WR turnarounds with tRTW and
                         tCCD_S binding at rank level; the queue cases of section
                         8.3; RDWIN at zero, then restored
   +test=random +seed=1  random parameters, phases and frames, NOP and dropped                     0.4 s
                         opcodes, reserved bits, gaps, stray write rows
   +test=random +seed=2  as above with another seed                                                0.4 s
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
   read_latency_cycles              11     14      every run, latency at every phase
   read_order_wait_cycles           43     none    workload
   ===============================  =====  ======  ==========================

The workload prints steady_start_ns and steady_end_ns around its read window
for the power analysis.

7.1 Read latency by phase
-------------------------

In a simulation without delays the read latency depends on the read clock's
phase only through the order of its edges against those of core_clk. The
latency run therefore sets 44 phases of the read-clock rising edge after the
core_clk rising edge: 0 to 975 ps in steps of 25 ps, and 1, 499, 501 and
999 ps, which lie either side of both core_clk edges. Each partition meets
every phase once, in a different order, with one isolated read, and the run
fails if a phase records no latency. The worst latency of each phase is
printed as a line of the run's log. Table 7 gives the figures of the latency
run in the bench check of run signoff-rank-6.

.. table:: Table 7. Worst read latency by read-clock phase

   ============================  ========  ======  =============
   Phase                         Settings  Bursts  Worst latency
   ============================  ========  ======  =============
   0 ps, on the rising edge      1         4       11 cycles
   1 ps                          1         4       11 cycles
   25 to 475 ps, 25 ps apart     19        76      11 cycles
   499 ps                        1         4       11 cycles
   500 ps, on the falling edge   1         4       11 cycles
   501 ps                        1         4       11 cycles
   525 to 975 ps, 25 ps apart    19        76      11 cycles
   999 ps                        1         4       11 cycles
   ============================  ========  ======  =============

The limit is 14 cycles. With the limit set to 10 in a copy of the bench, the
latency run fails at its first read, so the check is seen to act.

8 Coverage and mutants
======================

8.1 Coverage
------------

Coverage was measured at both levels with the sign-off command (signoff run
CONFIG --only lock,design,bench,coverage), which takes about four minutes a
level at four threads. Table 8 gives the figures before and after the
directed sequences of the ring, rd_reset and core_reset runs that follow the
collision and reset cases of the interface specification (two packets
without a gap, a second read-clock reset while recovery ends, and column
counters restarting from their maxima). The limit is 90% of lines and of
branches.

.. table:: Table 8. Coverage

   ========  ==================  ==================  ==================  ==================
   Level     Lines before        Lines after         Branches before     Branches after
   ========  ==================  ==================  ==================  ==================
   mrs_top   916 of 918, 99.8%   918 of 918, 100%    404 of 412, 98.1%   409 of 412, 99.3%
   mrs_rank  720 of 722, 99.7%   722 of 722, 100%    315 of 322, 97.8%   319 of 322, 99.1%
   ========  ==================  ==================  ==================  ==================

The three branches left at both levels cannot be reached by a functional
run. Table 9 lists them with the reason given for their exclusion.

.. table:: Table 9. Branches not reached

   ===============================  ===========  ==================================================
   Module and line                  Arm          Reason
   ===============================  ===========  ==================================================
   mrs_clock_mux, clock_out         scan_mode 1  scan_clk is selected only in shift mode, which
                                                 the testbench never enters
   mrs_rank_read_check,             rdwin 0      mrs_rank_params already maps a programmed 0 to 1,
   rdwin_value                                   so rdwin is never 0 here
   mrs_rank_read_recovery,          rdwin 0      as above
   rdwin_value
   ===============================  ===========  ==================================================

8.2 Mutants
-----------

Mutants were run at both levels with the sign-off command (signoff run
CONFIG --only design,bench,mutants), one level at a time. Table 10 compares
the CI run of commit 140eaaf with the run on the bench of this revision.

.. table:: Table 10. Mutants caught

   ========  ==============  ==============  ================  ================  ========
   Level     All, before     All, after      Control, before   Control, after    Run time
   ========  ==============  ==============  ================  ================  ========
   mrs_top   28 of 30        28 of 30        19 of 20          19 of 20          9.6 min
   mrs_rank  27 of 30        26 of 30        18 of 20          18 of 20          5.3 min
   ========  ==============  ==============  ================  ================  ========

The survivors of the sign-off runs signoff-rank-5 and signoff-top-1 are
listed in Table 11. A directed case was added to the cases run (section 8.3)
for each survivor that a case can reach. To show that a case catches it, each
survivor was applied by hand to a copy of the RTL, in the partition instance
that the sign-off draw names (u_rank0 for the partition's own draw), and
the cases run of this revision was run on it (run mutants-dev-1). Every such
run failed with the error given in Table 11 or in the text below it, and the
same copy passes with the survivor switched off. The sign-off command's own
mutant check on this bench caught all 30 mutants of the partition's draw and
all 20 in control logic, one of them shown equivalent
(u_queue.write_shift[1] inverted in the logic of rd_ready), in run
signoff-rank-6. The top's mutant check was also run on this bench, in run
signoff-top-6 and in a make signoff of a clean checkout at commit a25560e.
Run signoff-top-6 caught 29 of 30 and 19 of 20 in control logic, and both
runs list two survivors of the top: the read FIFO's error flag (survivor 17)
and the write shift of slot 0 in u_rank1's queue (survivor 106). The top's
counts in Table 10 are still those of run signoff-top-1. Both survivors of
the top stay open.

.. table:: Table 11. Survivors of signoff-rank-5 and signoff-top-1

   ========  ===========================================  ==========  ============================================
   Level     Mutant                                       Status      Error in run mutants-dev-1
   ========  ===========================================  ==========  ============================================
   mrs_top   bit 3 of the tRC load term of the bank 17    caught      ACT bg4 ba1 7 cycles early (tRC), bank
             ACT counter of u_rank0 (mrs_rank_timer)                  sweep with tRC binding
   mrs_top   '!burst_written' stuck at 0 in the error     open        not reached by any case, see below
             flag of a read slot (mrs_top_read_fifo)
   mrs_top   write_shift of slot 0 inverted at the load   open        none, every run passes (survivor 106 of
             of the arriving frame's open flag in                     run signoff-top-6), see below
             u_rank1's queue (mrs_rank_queue)
   mrs_rank  is_refsb of slot 6 stuck at 0 in the         caught      ACT bg3 ba2 to a bank that an older
             arrival overlap (mrs_rank_queue,                         refresh covers, refresh behind a waiting
             new_overlap)                                             WR
   mrs_rank  entry_subbank bit 2 of slot 4 stuck at 0     caught      no command for 3 cycles while PREsb ba2
             (mrs_rank_queue)                                         was allowed, refresh behind a waiting WR
   mrs_rank  constant of the same-row shift inverted,     caught      no command for 3 cycles while PRE bg0
             so slot pair 0 and 6 takes the arrival's                 ba1 was allowed, same-bank read behind a
             compare on every dequeue (mrs_rank_queue)                waiting WR
   mrs_rank  arriving entry's ACT flag stuck at 1 when    caught      ACT bg6 ba3 26 cycles early (tRP),
             it enters slot 6 as the head leaves                      arrival as the WR leaves
             (mrs_rank_queue, act_ready)
   mrs_rank  RD load term of the rank WR counter stuck    caught      WR two cycles after RD with tRTW at 1,
             at 0 (mrs_rank_timer, loaded_allowed)                    turnarounds in the next cycle
   mrs_rank  bit 5 of the bank 11 column counter's        caught      RD 28 cycles after its ACT, tRCD 16,
             reset value inverted (mrs_rank_timer)                    first read after a core reset
   ========  ===========================================  ==========  ============================================

The read FIFO's error flag ORs the error bits of a burst's four beats. The
survivor keeps only the fourth beat's bit, so it differs at the host port
only if a partition sends an error beat followed by a good beat within one
read. The partition interface requires the rest of a cut read to be error
beats, and read recovery leaves only once no read is outstanding, so no
case of the bench reaches it. It is not shown equivalent: a bounded model
check of the partition's read check and recovery, with the read-clock side
of the flush handshake modelled from mrs_rank_read_capture, finds a 27-cycle
trace in which a read-clock reset arrives as a flush completes, a stale
acknowledge then ends the next recovery at once, and a RD granted in the
cycle of the fault is left outstanding with one error beat. The run
+test=error_tail, which the bench runs leave out, tries to reach it at the
ports: a second read-clock reset of partition 2 0 to 8 cycles after the
first, a lone beat, one idle cycle and a stray burst 0 to 24 cycles after
it, and a RD that waits through both recoveries, at four read-clock phases.
Of its 900 trials 452 end in an error burst, and none of these carries a
nonzero beat after a zero one, so the trace was not reached.

Survivor 106 is not the change that the hand copy of run mutants-dev-1
made. The sign-off command inverts write_shift[0] only at the enable of the
write that loads the arriving frame's flag into open[0], while the write that
shifts the flag of slot 1 down keeps its own enable and takes priority, so
the mutant changes open[0] only when a frame enters slot 0 in the cycle in
which the lone head leaves, and then keeps the leaving head's flag. The hand
copy inverted the whole select of open[0], so that slot 0 took its flag from
the wrong source at every dequeue.

This was shown in run mutants-dev-2, the top's mutant check at commit
a25560e (signoff run CONFIG --only lock,design,bench,mutants, 13 minutes for
the mutants at three threads), which gives the counts of run signoff-top-6
and lists the same two survivors. Its log gives survivor 106 as follows::

   rtl/mrs_rank_queue.sv:413: u_rank1.u_queue.write_shift[0] inverted in
   'if (write_shift[slot]) begin', in the logic of u_rank1.u_queue.open

Every bench run passed on it, with the plusargs of the bench runs and
Verilator seed 1. The cases run came last and ended in 5.4 s, well inside
its time limit::

   run cases: 1901 good bursts, 8 error bursts (2 required, 6 allowed), 2395 frames, 0 errors
   BENCH PASS

The cases run of survivor 106 also passed with Verilator seeds 2 to 6. Two
copies of the RTL, each changed in u_rank1 alone, were then run on the bench
of this revision as the sign-off command builds it. The copy that keeps
open[0] when a frame enters slot 0 as the head leaves passed all twelve
runs, with the same line for the cases run. The copy that inverts the select
of open[0] failed the cases run with the error of run mutants-dev-1, in the
case of a refresh behind a waiting WR::

   ERROR cycle 23251 dfi1 monitor: K_ACT bg1 ba0 row d00 col 340 to an open bank

The instance, the bench runs, the bench's revision, the seeds and the time
limits are therefore not the cause. A case that catches survivor 106 must
send a frame that enters slot 0 in the cycle in which the lone head leaves,
with an open flag other than the head's. It needs a change to the
testbench, which is locked, and comes with the next change to it. Run
mutants-dev-2 ran only the lock, design, bench and mutant checks of the top.

8.3 Queue and column cases
--------------------------

The cases of Table 12 were added to the cases run for the survivors of
Table 11. They follow the scheduling rules and timers of the block
specification, section 4, and the resets of the interface specification,
section 7.2. A WR at the head whose second row is sent 40 cycles after its
frame holds the queue, so that frames behind it reach known slots.

.. table:: Table 12. Queue and column cases

   ====================================  ===================================================
   Case                                  Required
   ====================================  ===================================================
   RD then WR and WR then RD in other    the second column command one cycle after the first
   bank groups, tRTW and tWTR_S at 1
   REFsb queued 2nd to 7th behind the    PREsb issued ahead while the WR waits, and no ACT
   waiting WR with a covered bank open,  of a covered bank before the refresh has left
   then a read to a covered bank in
   another bank group
   read to the WR's bank on another row  PRE and ACT of the read's own row once the WR has
   behind the waiting WR, then a REFsb   left, and no ACT to the open bank
   naming a closed bank, or five reads
   and a read to the WR's row
   seven frames queued, then a read      no ACT inside the tRP of 60 cycles started by the
   sent 0 to 3 cycles ahead of the WR's  read before it
   second row, to a bank in tRP
   first read of each bank after a core  RD exactly tRCD after its ACT, with every other
   reset                                 time at 1 and a read latency of 8
   first rows of one bank in every       the second ACT of each bank at tRC, where tRC binds
   group ahead of the second rows
   three WRs to one pseudo-rank, bank    the first WR on the DFI port exactly 6 cycles after
   open, the third waiting for a write   its frame, and the third frame taken exactly WL + 13
   buffer                                cycles after the first
   a commit sent during a core reset,    the first RD after the quiet period exactly the
   tRCD raised to 40                     staged tRCD after its ACT
   eight frames behind a waiting WR and  the ninth frame taken exactly 2 cycles after the WR
   a ninth at the host port              is on the DFI port
   four REFsb of partition 0 to banks 0  each REFsb exactly tRREFD (30 cycles) after the
   to 3 in consecutive frames, every     one before it
   bank closed
   ====================================  ===================================================

9 Bench faults found with other seeds
=====================================

The core_reset run passed with the sign-off seed but failed with 10 of the
Verilator seeds 1 to 12, which change its random traffic. About 1000 cycles
after a core reset host1_cmd_ready stayed low although, by the bench's
count, every credit had been back for the allowed delay::

   ERROR cycle 5962 host1 ready: low although every credit of both partitions
   has been back for the allowed delay (1022 cycles after core reset release;
   held queue 1 4, writes 1 1, slots 0 4)

The design was right and the bench was wrong. A WR of partition 3 had been
issued just before the reset with a long random WL, and the reset cut its
beats. The DRAM model counted it as finished when its last beat was due, ten
cycles after the release, by which time the bench had already cleared its
credit counts. The bench therefore held one write-buffer credit more than
the top, whose count a core reset sets to 2. Every write now carries the
number of core resets before it, and only a write issued since the last one
returns a credit.

A sweep of every run over the same seeds found two more bench faults, which
the original bench shows as well. In the ring run the idle check reported a
PREab three cycles late after a commit window, because a timer loaded inside
the window had taken the shorter of its old and new value. The idle checks
now rest until such timers have expired under the longer value (section
3.2). In the rd_reset run a read that the design answered with an error
burst while the read-clock reset was still low was judged before the fault
was recorded, which now happens as the reset falls (section 2.2). The same
run held one read-clock reset low for two cycles, less than the four that the
interface specification requires, and now holds it for four. No RTL was
changed.

Table 13 gives the failing seeds before and after the fixes.

.. table:: Table 13. Runs failing with Verilator seeds 1 to 12

   ===================  ==========================  =====
   Run                  Before                      After
   ===================  ==========================  =====
   core_reset           10 (seeds 2 to 7, 9 to 12)  0
   ring                 8 (seeds 4, 6 to 12)        0
   rd_reset             1 (seed 2)                  0
   each of the others   0                           0
   ===================  ==========================  =====

Each seed was run on the bench as the sign-off command builds it, with
+verilator+seed+N added to the plusargs of the run.
