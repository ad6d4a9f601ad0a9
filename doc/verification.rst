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
SystemVerilog reference model written from the block specification. It never
looks inside the design, overrides no parameter, writes no file and uses no
DPI. Each partition is tested where it stands, behind the top.

The bench is built from the modules in Table 1, which are compiled after the
RTL in the order given.

.. table:: Table 1. Bench modules

   ======================  ==================================================
   File                    Contents
   ======================  ==================================================
   mrs_bench_pkg.sv        reference model and scoreboard, DFI encoding,
                           parameter copies, credit counts, figures
   mrs_ddr5_monitor.sv     DDR5 command, bank state and timer checker, one
                           per DFI port
   mrs_dram_phy.sv         DRAM storage and PHY of one pseudo-rank, with
                           read return on its read clock and fault injection
   mrs_ring_driver.sv      ring packets, responses and their checks
   mrs_tb.sv               clocks, resets, host drivers, loopback check, runs
   ======================  ==================================================

Clocks follow Table 2 of the specification. core_clk and every read clock
take their period from +period_ns, each read clock at its own phase, and
ring_clk and scan_clk run at 10 ns. scan_mode and scan_en are held low. Every
input is driven on the falling edge of its clock and every output is sampled
there, so the bench also runs on netlists without delays. Checks start only
after the power-up reset has acted.

2 Reference model
=================

Every frame accepted on a host port enters the model. A WR updates the
reference memory with its data at acceptance, and a RD takes its expected
burst from that memory at acceptance. Addresses never written return a
pattern derived from the partition, bank group, bank, row and column, which
the DRAM model returns as well. Because column commands leave each queue in
order, this order is exact.

The model keeps, for each partition, the frames that have not reached the
DFI. Every RD, WR, REFab and REFsb on a DFI port must be the oldest of them,
with the frame's bank group, bank and column, and a RD or WR must find the
frame's row open. Write data is compared beat by beat on dfi_wrdata. Read
bursts are compared on the host port in host order, row by row. Both rows of
an error burst must have host{s}_rdata_error high, and their data is not
compared, because the specification leaves it undefined.

After a core reset the frames that had not reached the DFI are dropped, and
their addresses hold either the old or the new data until written again. A
read accepted before the reset must never be answered.

2.1 Error bursts
----------------

Each fault is recorded with the cycles between which the design must detect
it: the read window of the faulty read, or the assertion of a read-clock
reset. A read must return an error burst when its own burst was lost, or
when its RD was issued before that interval and its burst could not have been
accepted before it. A read whose RD was issued after the interval, or whose
burst was complete well before it, must return data. Reads between the two
may return either, and the numbers of each are printed at the end of a run.

2.2 Ready and credits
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

Around a core reset ready must be low from the fourth cycle after core_rst_n
falls until the second cycle after it rises, and high in the third. These are
the first and second cycles after the synchronized release.

3 DDR5 monitor
==============

The monitor decodes each DFI command, re-encodes it by Table 8 of the
specification and compares every CA bit, including dfi_cs_n_p1 and the zero
words of idle cycles. It tracks the open row of all 32 banks and fails an ACT
to an open bank, a column command to a closed bank, or a refresh with a
covered bank open. Every counter of the timer table is kept as the first
cycle in which its command is allowed, loaded with the parameter in force
when the loading command was issued. PREab and PREsb require the PRE counter
of every bank they cover. During a commit window each timer takes the
shorter of the old and new values. After a core reset the first command must
be PREab, followed by the quiet period. dfi_rddata_en and dfi_wrdata_en must
rise exactly RDEN and WL cycles after their command and stay high four
cycles.

4 DRAM and PHY model
====================

The DRAM model stores every completed write and marks a write cut by a core
reset as unknown. The PHY returns the first beat of a read at the first read
clock edge at least RDWIN - 6 core cycles after the RD command, and the burst
as four consecutive beats. Table 3 lists the faults that it can inject.

.. table:: Table 3. PHY faults

   ===============  ====================================================
   Fault            Behaviour
   ===============  ====================================================
   Late burst       a burst five cycles late, with later bursts behind it
   Missing burst    a burst never returned
   Dropped beat     the fourth beat dropped, the next burst one cycle
                    after it was due
   Stray burst      four beats with no read outstanding
   ===============  ====================================================

Read latency is counted in core_clk rising edges from the read clock edge
that captures the first DFI beat up to the edge that launches the first host
row. It is recorded only for bursts at the head of host order with the merge
idle, that is when the previous burst of the subchannel had left the host
port before the first beat arrived. For every other burst the wait from its
first beat until the burst ahead of it had left is recorded as a host-order
wait.

5 Runs
======

The runs are listed in Table 4. Each is named by its plusargs, receives
+period_ns last, ends with BENCH PASS or BENCH FAIL, and has a watchdog on its
cycle count. Every run prints read_latency_cycles, read_order_wait_cycles and
cycles.

.. table:: Table 4. Runs

   ====================  ==========================================================  =============
   Plusargs              Content                                                     Review cases
   ====================  ==========================================================  =============
   +test=workload        sustained reads on both subchannels and both pseudo-ranks,  R7, R10
                         bank groups interleaved with row hits, a 1000-cycle window
                         in steady state; sustained writes; reads after writes;
                         isolated reads; host-order waits
   +test=latency         eight read-clock phase settings, each partition at its own  R9, R11
                         phase, read latencies of 17, 22 and 30 cycles
   +test=core_reset      two core resets in mid-traffic, a read and a write waiting  R2, S4
                         from the first cycle after release, PREab and quiet period
   +test=rd_reset        read-clock resets of each partition alone, mid-burst,       R3, R4
                         before a burst and at any pointer, at several phases
   +test=ring            register defaults and read-back, commit in mid-traffic,     R8, S3
                         ring reset alone in mid-traffic, commit pending across a
                         core reset
   +test=phy_faults      late, missing and stray bursts and a dropped fourth beat,   R3, S1
                         on every partition, at two phase settings
   +test=credits         a pseudo-rank stalled behind a refresh while its partner    R5
                         fills all 32 read slots, back-to-back writes to one
                         pseudo-rank, full queues
   +test=refresh         REFab and REFsb with banks open and younger frames to the   R6
                         same banks, refresh against a stream, REFab during REFsb
   +test=loopback        random loopback data every cycle, through a core reset
   +test=random +seed=1  random parameters, phases and frames, NOP and dropped
                         opcodes, reserved bits, gaps, stray write rows
   +test=random +seed=2  as above with another seed
   +test=cases           WR WR WR and WR WR RD on bank groups, an all-miss read      R2, R7
                         stream, ACT ten cycles and REFab just before a core reset,
                         beats returning in the quiet period
   ====================  ==========================================================  =============

Together the runs take about 12 s on RTL.

6 Figures
=========

Table 5 lists the figures measured on RTL with the run that made them.

.. table:: Table 5. Measured figures

   ===============================  =====  ======  ==========================
   Figure                           Value  Limit   Run
   ===============================  =====  ======  ==========================
   read_bursts_per_1000_cycles      500    500     workload (both subchannels)
   write_bursts_per_1000_cycles     99     none    workload
   read_latency_cycles              11     14      every run, all phases
   read_order_wait_cycles           406    none    refresh (behind tRFC)
   ===============================  =====  ======  ==========================

The workload prints steady_start_ns and steady_end_ns around its read window
for the power analysis.

7 Open results
==============

Three runs fail on the current RTL. In rd_reset and phy_faults an error burst
carries the beats of its read that arrived before the fault, where the
specification requires zero data. In refresh a PREab is issued one cycle after
a REFsb, while the refreshed banks are within tRFCsb.
