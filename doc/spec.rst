..
   ============================================================================
   spec.rst : Lukmanier-MRS specification
   ============================================================================

=================================
Lukmanier-MRS block specification
=================================

1 Design
========

Lukmanier-MRS is the command scheduler and read-return path of an MRDIMM data
buffer. It takes host command frames and write data for two DDR5 subchannels
at 8000 MT/s, splits them over four pseudo-ranks that run at 4000 MT/s behind
the buffer, schedules each pseudo-rank's DRAM commands under every DDR5 bank
and rank timing, and returns read bursts to the host in host order at double
rate. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a top level with
four copies of one hardened partition.

The levels are listed in Table 1. Partition r serves subchannel r/2 and
pseudo-rank r mod 2, so u_rank0 and u_rank1 belong to subchannel 0 and
u_rank2 and u_rank3 to subchannel 1.

.. table:: Table 1. Levels

   ========  ======================  =====================================================
   Level     Copies                  Contents
   ========  ======================  =====================================================
   mrs_rank  4 (u_rank0 to u_rank3)  command queue, bank, bank-group and rank timers,
                                     picker, DFI command and write data, two write-burst
                                     buffers, read dual-clock FIFO, read recovery, ring node
   mrs_top   1                       host interface and frame decode, credits, write
                                     steering, four read FIFOs of five SRAMs each, two
                                     host-order merges, loopback stages, top ring node,
                                     clock and reset roots
   ========  ======================  =====================================================

A burst is 64 data bytes plus ECC, which is 16 beats of 40 bits (640 bits). It
takes four cycles of 160 bits at a DFI port and two cycles of 320 bits at a
host port. Within a host cycle, DRAM beat k of the cycle occupies bits
40k+39:40k, so a host row holds two DFI beats, the earlier one in bits 159:0.

The parameter QUEUE_DEPTH of mrs_rank is 16.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed in Table 2.

.. table:: Table 2. Clocks

   ==================  ======  ================================================  ==========================
   Clock               Period  Registers                                         Relation
   ==================  ======  ================================================  ==========================
   core_clk            1.0 ns  host ports, scheduling, DFI command and write     main clock
                               ports, SRAMs, loopback, core side of the read
                               FIFO
   rd_clk0 to rd_clk3  1.0 ns  DFI read capture and write side of the read       asynchronous to all others
                               FIFO of partition r (rd_clk inside mrs_rank)
   ring_clk            10 ns   ring nodes                                        asynchronous
   scan_clk            10 ns   every register in shift mode                      shift mode only
   ==================  ======  ================================================  ==========================

Each level muxes scan_clk onto every one of its own clock roots through
mrs_clock_mux, selected by scan_mode. The top passes core_clk, each rd_clk
and ring_clk to the partitions unmuxed, so every register sits behind exactly
one mux.

2.2 Modes
---------

In func, scan_mode and scan_en are 0. In shift, both are 1 and every register
shifts on scan_clk. The top maps scan_in and scan_out bits 7:0 to its own
eight chains and bits 8r+15:8r+8 to the eight chains of u_rank r.

2.3 Resets
----------

Each clock domain has its own active-low reset port: core_rst_n, rd_rst0_n to
rd_rst3_n (rd_rst_n inside mrs_rank) and ring_rst_n. mrs_reset_sync samples a
reset port with two ordinary flip-flops of its domain, so the reset is both
asserted and released synchronously, two cycles after the port changes. No
register has an asynchronous clear, and every register takes the synchronized
reset at its D input, where it is timed as an ordinary path.

The top synchronizes core_rst_n and ring_rst_n once and drives the partitions'
core_rst_n and ring_rst_n from one further register, which each partition
registers once more. A partition's core logic therefore enters and leaves
reset two core cycles after the top's. rd_rst_n is synchronized inside the
partition.

At power-up all resets must be asserted together for at least 8 cycles of
ring_clk, with every clock running.

2.4 Reset of one domain alone
-----------------------------

Core reset. Every queue, credit, timer, merge, host-order FIFO and write
buffer is cleared. Every accepted frame is dropped, and no read that was
accepted before the reset is answered on the host port, neither with data
nor with an error burst. host{s}_cmd_ready is low while the top's core logic
is in reset and in the first cycle after release, so the earliest frame is
accepted in the second cycle after release. The host must not send write
data for frames accepted before the reset. The core-side parameter copies
keep their values (section 7.3). The DRAM is not reset, so on release each
partition:

1. treats every bank as open and every timer as running from its programmed
   maximum,
2. issues a precharge-all (PREab) once every precharge timer has expired,
3. then issues no command for a quiet period of
   max(tRFC, tRC, RDWIN) + 4 cycles,
4. and discards every DFI read beat until the read path has been flushed
   (section 6.4).

Commands that were queued after release leave once the quiet period ends.

Read-clock reset of partition r. Capture stops and DFI read data is discarded
while rd_rst_n is low. The partition enters read recovery (section 6.4), so
every read outstanding at the PHY is returned to the host as an error burst.

Ring reset. The ring nodes return to their default register values and drop
any pending commit request. The core-side parameter copies keep their
values.

Both resets of a dual-clock FIFO or of the parameter copies. The Gray
pointers of a dual-clock FIFO are cleared only while both of its domains are
in reset. The core-side parameter copies return to their defaults only while
both the core and the ring reset are asserted. Neither reset alone changes a
Gray pointer or a parameter copy.

3 Ports
=======

3.1 Top ports
-------------

Every top port belongs to one interface in Table 3. The index s is the
subchannel (0 or 1) and r is the partition (0 to 3). Every input, clocks
included, is driven by BUFx4_ASAP7_75t_R and every output loads 5 fF. Budgets
count from the mean clock arrival at the port registers, with a minimum delay
of 0 ns on every port.

.. table:: Table 3. Top ports

   ==================  ===================================================  =====  =========  ======
   Interface           Ports (width)                                        Edge   Clock      Budget
   ==================  ===================================================  =====  =========  ======
   Host command        host{s}_cmd_valid, host{s}_cmd_ready,                west   core_clk   400 ps
                       host{s}_cmd_frame (48)
   Host write data     host{s}_wdata_valid, host{s}_wdata (320)             west   core_clk   400 ps
   Host read data      host{s}_rdata_valid, host{s}_rdata_error,            west   core_clk   400 ps
                       host{s}_rdata (320)
   DFI command         dfi{r}_cs_n_p0, dfi{r}_cs_n_p1, dfi{r}_ca_p0 (14),   east   core_clk   450 ps
                       dfi{r}_ca_p1 (14), dfi{r}_rddata_en
   DFI write data      dfi{r}_wrdata_en, dfi{r}_wrdata (160)                east   core_clk   450 ps
   DFI read data       dfi{r}_rddata_valid, dfi{r}_rddata (160)             east   rd_clk{r}  450 ps
   Loopback            loopback_in (256), loopback_out (256)                west,  core_clk   400 ps
                                                                            east
   Ring                ring_in_valid, ring_in_data (8), ring_out_valid,     north  ring_clk   5 ns
                       ring_out_data (8)
   Scan                scan_mode, scan_en, scan_in (40), scan_out (40)      north  scan_clk   5 ns
   Clocks and resets   core_clk, core_rst_n, rd_clk{r}, rd_rst{r}_n,        see
                       ring_clk, ring_rst_n, scan_clk                       7.1
   ==================  ===================================================  =====  =========  ======

3.2 Partition ports
-------------------

mrs_rank has the DFI, ring and scan ports of Table 3 without the index
(dfi_*, rd_clk, rd_rst_n, scan_in and scan_out of 8 bits) and the interface
to the top in Table 4, on its west face. Each partition port is registered
inside the partition, and the top drives or samples it from a register with
only wire and buffers between.

.. table:: Table 4. Partition interface to the top

   ===========  =========  =====  ==================================================
   Port         Direction  Width  Meaning
   ===========  =========  =====  ==================================================
   cmd_valid    in         1      a frame is on cmd_frame this cycle
   cmd_frame    in         40     partition frame (Table 6)
   cmd_credit   out        1      one-cycle pulse: a queue entry was freed
   wbuf_credit  out        1      one-cycle pulse: a write buffer was freed
   wdata_valid  in         1      a host write row for this partition
   wdata        in         320    host write row, shared by both partitions of a
                                  subchannel
   rdata_valid  out        1      a read beat is on rdata
   rdata_error  out        1      the beat belongs to an error burst
   rdata        out        160    read beat
   ===========  =========  =====  ==================================================

4 Host interface
================

4.1 Command frames
------------------

A frame is transferred in a cycle in which host{s}_cmd_valid and
host{s}_cmd_ready are both high. Its fields are listed in Table 5.

.. table:: Table 5. Host command frame

   =======  ============  ==========================================================
   Bits     Field         Meaning
   =======  ============  ==========================================================
   2:0      opcode        0 NOP, 1 RD, 2 WR, 3 REFab, 4 REFsb; 5 to 7 are dropped
                          like NOP
   3        pseudo_rank   partition 2s + pseudo_rank
   5:4      bank          bank within the group; the bank refreshed by REFsb
   8:6      bank_group    0 to 7
   26:9     row           row address R17:R0
   37:27    column        column address C10:C0; C3:C0 must be 0 (BL16)
   47:38    reserved      ignored
   =======  ============  ==========================================================

The partition frame is the host frame without the pseudo-rank and the
reserved bits, as Table 6 gives. NOP and dropped frames are not passed on.

.. table:: Table 6. Partition frame

   =====  ==========
   Bits   Field
   =====  ==========
   2:0    opcode
   4:3    bank
   7:5    bank_group
   25:8   row
   36:26  column
   39:37  zero
   =====  ==========

4.2 Ready and credits
---------------------

host{s}_cmd_ready is a register output, so it cannot depend on the frame that
it will accept. The top keeps for each partition a queue credit count
(starting at QUEUE_DEPTH), a write-buffer credit count (starting at 2) and a
read slot count (starting at 32). Every accepted RD, WR, REFab or REFsb frame
takes one queue credit of its partition, a WR frame also takes a write-buffer
credit and a RD frame also takes a read slot. A queue credit returns on a
cmd_credit pulse, a write-buffer credit on a wbuf_credit pulse and a read slot
when the burst's second row has been sent on host{s}_rdata.

host{s}_cmd_ready is high in a cycle only if, for both partitions of the
subchannel, every count is at least one after subtracting all frames accepted
before that cycle. It is never high during core reset or in the first cycle
after release. It may be low with credits available for at most three cycles
after a credit returns.

4.3 Write data
--------------

The data of a WR frame is two host rows (beats 0 to 7, then 8 to 15), each on
host{s}_wdata in a cycle with host{s}_wdata_valid high. The rows follow their
frame, never in or before the cycle in which the frame is accepted, in frame
order over all WR frames of the subchannel. Gaps are allowed between rows. The
top steers each row to the partition of the oldest WR frame of the subchannel
whose data is not complete. Rows with no WR frame waiting are dropped.

4.4 Read data
-------------

Every accepted RD frame is answered by one burst on host{s}_rdata, in the
order in which the subchannel accepted its RD frames: two rows in consecutive
cycles with host{s}_rdata_valid high, beats 0 to 7 first. host{s}_rdata_error
is high on both rows of an error burst, whose data is not defined. The only RD
frames that are never answered are those dropped by a core reset. A core
reset takes effect two cycles after core_rst_n falls, so a burst whose first
row left in the last cycle before that loses its second row. The host
discards such a half burst.

4.5 Loopback
------------

loopback_out equals loopback_in delayed by exactly two core_clk cycles. It is
not reset.

5 Scheduling in mrs_rank
========================

5.1 Queue and order
-------------------

The queue holds QUEUE_DEPTH entries in arrival order. Column commands (RD, WR)
and refreshes (REFab, REFsb) leave from the head, in queue order. Activates
(ACT) and precharges (PRE) are issued ahead for any entry under three hazard
rules:

1. An entry may not precharge a bank whose open row an older entry needs.
2. An entry may not activate a bank that an older entry targets with another
   row.
3. An entry may not activate a bank that an older refresh covers (every bank
   for REFab, bank b of every group for REFsb with bank b).

A refresh entry whose banks are not all closed precharges them with PREab
(REFab) or PREsb (REFsb), under rule 1. A RD or WR to a bank open on another
row precharges it with a per-bank PRE. No command auto-precharges.

Each cycle the picker issues at most one command: the head's column command or
refresh if every timer allows it, otherwise the oldest entry's ACT or PRE that
the timers and hazard rules allow. A WR at the head waits until its two rows
have arrived in a write buffer. RD waits while read recovery is active.

5.2 Timers
----------

Every DRAM timing is a down-counter in core cycles (one core cycle is two
DRAM clocks at 4000 MT/s). A counter loaded with N allows its command again N
cycles after the command that loaded it. When two commands load one counter,
the longer remaining time wins. Table 7 lists the counters.

.. table:: Table 7. Timers

   ===========  ======  =================================================
   Counter      Copies  Loaded by (parameter)
   ===========  ======  =================================================
   bank ACT     32      ACT (tRC), PRE (tRP), REF (tRFC or tRFCsb)
   bank column  32      ACT (tRCD)
   bank PRE     32      ACT (tRAS), RD (tRTP), WR (tWR), REF (tRFC or
                        tRFCsb)
   group RD     8       RD (tCCD_L), WR (tWTR_L)
   group WR     8       RD (tRTW), WR (tCCD_L_WR)
   group ACT    8       ACT (tRRD_L)
   rank RD      1       RD (tCCD_S), WR (tWTR_S)
   rank WR      1       RD (tRTW), WR (tCCD_S)
   rank ACT     1       ACT (tRRD_S)
   four-ACT     4       ACT (tFAW), the fifth ACT waits for the first
   ===========  ======  =================================================

REFab needs every bank closed and its ACT counter expired. REFsb needs bank b
of every group closed and those ACT counters expired. PREab and PREsb need the
PRE counters of the banks they close expired. The parameters are command to
command: tWR counts from the WR command, so it includes the write latency and
the burst.

5.3 DFI command encoding
------------------------

Every command starts in phase 0. dfi_cs_n_p0 is low in the cycle of a command
and high otherwise, and dfi_cs_n_p1 is always high. ACT, RD and WR are
two-cycle DDR5 commands whose second half is dfi_ca_p1; PRE, PREsb, PREab,
REFab and REFsb use phase 0 alone, with dfi_ca_p1 zero. In a cycle with no
command both CA words are zero. Table 8 gives the CA bits (H = 1, L = 0),
following the DDR5 command truth table with chip ID 0, burst length 16, no
auto-precharge and no partial write.

.. table:: Table 8. CA encoding

   =======  =====================================================  =========================================
   Command  dfi_ca_p0                                              dfi_ca_p1
   =======  =====================================================  =========================================
   ACT      CA1:0 = LL, CA5:2 = R3:R0, CA7:6 = BA, CA10:8 = BG,    CA12:0 = R16:R4, CA13 = R17
            CA13:11 = L
   WR       CA4:0 = L,H,H,L,H (CA4 first), CA5 = H, CA7:6 = BA,    CA8:1 = C10:C3, CA9 = H, CA10 = H,
            CA10:8 = BG, CA13:11 = L                               CA11 = H, others L
   RD       CA4:0 = H,H,H,L,H (CA4 first), CA5 = H, CA7:6 = BA,    CA8:1 = C10:C3, CA9 = H, CA10 = H,
            CA10:8 = BG, CA13:11 = L                               others L
   PRE      CA4:0 = H,H,L,H,H (CA4 first), CA7:6 = BA,             zero
            CA10:8 = BG, others L
   PREsb    CA4:0 = L,H,L,H,H (CA4 first), CA7:6 = BA, CA10 = H,   zero
            others L
   PREab    CA4:0 = L,H,L,H,H (CA4 first), CA10 = L, others L      zero
   REFab    CA4:0 = H,L,L,H,H (CA4 first), CA10 = L, others L      zero
   REFsb    CA4:0 = H,L,L,H,H (CA4 first), CA7:6 = BA, CA10 = H,   zero
            others L
   =======  =====================================================  =========================================

Written as numbers, CA4:0 is 5'b01101 for WR, 5'b11101 for RD, 5'b11011 for
PRE, 5'b01011 for PREsb and PREab, and 5'b10011 for REFab and REFsb.

5.4 Write data
--------------

mrs_rank holds two write bursts. The rows of a WR arrive on wdata in order
and fill the buffers in turn. A WR column command is issued only when its
buffer is full. dfi_wrdata_en is high for the four cycles starting WL cycles
after the WR command, with DFI beats 0 to 3 of the burst on dfi_wrdata (row 0
bits 159:0, row 0 bits 319:160, row 1 bits 159:0, row 1 bits 319:160). The
buffer is freed, and wbuf_credit pulses, in the cycle after the last beat. A
buffer is therefore held from its first row to its last DFI beat, at least
WL + 6 cycles, so the sustained write rate of one partition is at most
2 / (WL + 6 + the queue wait) bursts a cycle; with the default WL of 17 this is
below one burst every eleven cycles, and one subchannel writes at most about
170 bursts per 1000 cycles.

5.5 Read commands
-----------------

dfi_rddata_en is high for the four cycles starting RDEN cycles after the RD
command. The PHY returns the burst as four consecutive beats with
dfi_rddata_valid high, on rd_clk.

6 Read path
===========

6.1 Capture and dual-clock FIFO
-------------------------------

A rd_clk register captures dfi_rddata_valid and dfi_rddata. Each valid beat
is written, with a two-bit beat position and an error bit, into an 8-entry
dual-clock FIFO. The position counts consecutive valid cycles from 0 and
returns to 0 after every cycle with dfi_rddata_valid low. Both FIFO pointers
are Gray-coded and cross through two-stage mrs_sync synchronizers, as in
"GALS design flow with synchronous tools" (Carlsson) and the GALS course
notes, section on dual-clock FIFOs. A beat that finds the FIFO full is
dropped, which later beats' positions expose.

6.2 Core side
-------------

The core side pops one beat a cycle when the FIFO is not empty and forwards
it on rdata one cycle later. It keeps the issue time of every outstanding RD
(at most eight) in issue order. A burst is accepted when its four beats pop
with positions 0, 1, 2, 3 in order and its first beat is on rdata between
RDWIN - 2 and RDWIN cycles after its RD command was on the DFI port. RDWIN
must be programmed as the number of core cycles from the RD command to the
first DFI beat, plus 6. Because the window is three cycles wide and reads are
at least four cycles apart, the window of a read closes before the earliest
beat of the next read can pop.

No RD is issued while eight are outstanding. One read every four cycles is
therefore sustained only while RDWIN is at most 29; a larger RDWIN throttles
reads to one every (RDWIN + 3) / 8 cycles.

Every read gives exactly four beats on rdata. When a fault cuts a burst, the
beats already sent stay as they are and the rest of that read is sent as
error beats. The top marks a slot as an error burst if any of its beats has
rdata_error high. rdata is zero in every cycle with rdata_valid low.

6.3 Faults
----------

Each of the following starts read recovery:

- the head read's window closes with no beat popped,
- the head read's fourth beat has not popped RDWIN + 3 cycles after its RD
  command,
- a beat pops with no read outstanding, outside the head's window, or with a
  position other than the one expected,
- the read clock's reset, seen on the core side.

6.4 Read recovery
-----------------

In recovery the partition:

1. returns every outstanding read on rdata as an error burst, four beats of
   zero data with rdata_error high, in issue order;
2. issues no RD;
3. asks the rd_clk side to freeze its writer (request and acknowledge through
   mrs_sync); the writer stops writing, and acknowledges two rd_clk cycles
   later so that its final pointer has crossed first;
4. discards every beat up to the synchronized write pointer;
5. waits until RDWIN + 4 cycles have passed since the last RD command and the
   FIFO is empty, then drops the request;
6. leaves recovery when the acknowledge has fallen.

After recovery the writer takes beats only from a cycle with dfi_rddata_valid
high that follows one with it low, so only whole bursts are taken. A core
reset runs steps 3 to 6 with no outstanding read to return.

Host order, read slots and burst alignment therefore survive a PHY fault or a
reset.

6.5 Top read FIFOs and merge
----------------------------

The top captures each partition's rdata in a register, packs two beats into a
320-bit row and writes it into the read FIFO of that partition: five 64 x 64
two-port SRAMs side by side, 64 rows, so 32 bursts. Burst slot k uses rows 2k
and 2k + 1. An error flag is kept for each slot.

The top keeps a host-order FIFO of partition numbers for each subchannel,
pushed by every accepted RD. The merge of subchannel s takes the head of that
FIFO, waits until both rows of the burst are written, and reads them on two
consecutive cycles straight into the host read register. It never reads a row
in the cycle in which it is written.

6.6 Read latency
----------------

The budget from the first beat at a DFI port to the first beat at the host
port, for a burst at the head of host order with the merge idle, is given in
Table 9. It must stay within 14 cycles.

.. table:: Table 9. Read latency

   ====================================================  ========  ==========================
   Stage                                                 Level     Cycles, worst case
   ====================================================  ========  ==========================
   Capture, FIFO write, Gray pointer register            mrs_rank  2
   Two synchronizer stages and one cycle of unknown       mrs_rank  3
   phase
   FIFO read to rdata register                           mrs_rank  1
   Last beat arrives three cycles after the first        both      3
   Top capture register, then pack and SRAM write of     mrs_top   2
   row 1
   Row 0 read after row 1 is written, into the host      mrs_top   2
   read register
   Total, with 1 cycle spare                                       13
   ====================================================  ========  ==========================

7 Ring
======

7.1 Packets
-----------

The ring runs from ring_in through the top node (position 0), u_rank0 (1),
u_rank1 (2), u_rank2 (3) and u_rank3 (4), back through one top register to
ring_out. Each node delays the ring by one ring_clk cycle. A packet is three
consecutive bytes with ring_in_valid high, and packets are separated by at
least one cycle with valid low.

.. table:: Table 10. Ring packet

   ====  =========  =====================================================
   Byte  Bits       Field
   ====  =========  =====================================================
   0     7:6        opcode: 0 write, 1 read, 2 commit, 3 response
   0     5:3        zero
   0     2:0        hop count
   1     7:0        register address
   2     7:0        data
   ====  =========  =====================================================

A node takes a packet whose opcode is not response and whose hop count is
zero, and forwards it as a response. A write stores the data and returns the
register's value after the write. A write that arrives while a commit is
pending is refused, because the ring-side registers must stay stable, so its
response carries the old value. A read returns the register's value. Unused
addresses, and every address of the top node, read as zero and ignore
writes. A commit returns 1 if it started a commit and 0 if one was still
pending. Every other packet is forwarded with its hop count less one, and
responses pass unchanged.

7.2 Registers
-------------

The partition's registers are listed in Table 11, with their defaults, which
suit DDR5-4000. All are in core cycles. The top node has no registers and
reads as zero.

.. table:: Table 11. Partition registers

   =======  ==========  =======  ===============================================
   Address  Name        Default  Meaning
   =======  ==========  =======  ===============================================
   0x00     tRCD        16       ACT to RD or WR, same bank
   0x01     tRP         16       PRE to ACT, same bank
   0x02     tRAS        32       ACT to PRE, same bank
   0x03     tRC         48       ACT to ACT, same bank
   0x04     tRTP        8        RD to PRE, same bank
   0x05     tWR         53       WR to PRE, same bank
   0x06     tCCD_S      4        column to column of one kind, any bank
   0x07     tCCD_L      5        RD to RD, same group
   0x08     tCCD_L_WR   10       WR to WR, same group
   0x09     tWTR_S      26       WR to RD, any group
   0x0A     tWTR_L      33       WR to RD, same group
   0x0B     tRRD_S      4        ACT to ACT, any group
   0x0C     tRRD_L      5        ACT to ACT, same group
   0x0D     tFAW        20       window of four ACTs
   0x0E     tRTW        6        RD to WR, any group
   0x0F     tRFC_LO     39       REFab to any command, bits 7:0 (295 cycles)
   0x10     tRFC_HI     1        bits 9:8
   0x11     tRFCSB_LO   130      REFsb to the refreshed banks, bits 7:0
   0x12     tRFCSB_HI   0        bits 9:8
   0x13     WL          17       WR command to dfi_wrdata_en
   0x14     RDEN        18       RD command to dfi_rddata_en
   0x15     RDWIN       28       RD command to the latest first beat popped
   0x16     STATUS      0        read only: bit 0 commit pending
   =======  ==========  =======  ===============================================

A value of 0 is taken as 1.

7.3 Commit
----------

A write changes only the ring-side register. A commit raises the node's
commit request, a level on ring_clk that crosses to core_clk through mrs_sync.
The core side copies every ring-side register into its parameter copy on a
rising request, raises its acknowledge, and lowers it after the request has
fallen; the ring side lowers the request when the acknowledge arrives. The
ring-side registers are stable while the request is high. After a core reset
the core side takes a request that is high as a new one, so a commit that was
pending during the reset takes effect. A ring reset clears the request, and no
commit can start while it is asserted or in the cycle after it.

The parameter copies are loaded only by a commit, at the boundary of a core
cycle, so a commit in mid-traffic changes every timer at once. A counter that
is already running keeps its remaining time.
