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

The parameter QUEUE_DEPTH of mrs_rank is 8. The sizes and rates that follow
from the burst and the DRAM timings are derived in section 7.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed in Table 2. Their distribution is described in
section 10.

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
partition. The power-up sequence and the smallest reset pulse are given in
Lukmanier-MRS interface specification, section 7.1.

2.4 Reset of one domain alone
-----------------------------

Core reset. Every queue, credit count, timer, merge, host-order FIFO and write
buffer is cleared, and every accepted frame is dropped without a response on
the host port. The core-side parameter copies keep their values (section 6).
The DRAM is not reset, so on release each partition:

1. treats every bank as open and every timer as running from its programmed
   maximum,
2. issues a precharge-all (PREab) once every precharge timer has expired,
3. then issues its next command no sooner than max(tRFC, tRC, RDWIN) + 4
   cycles after the PREab, which covers a refresh or an activate issued
   before the reset and the return of its last read,
4. and discards every DFI read beat until the read path has been flushed
   (section 5.4).

Commands that were queued after release leave once the quiet period ends.

Read-clock reset of partition r. Capture stops and DFI read data is discarded
while rd_rst_n is low. The partition enters read recovery (section 5.4), so
every read outstanding at the PHY is returned to the host as an error burst.

Ring reset. The ring nodes return to their default register values and drop
any pending commit request. The core-side parameter copies keep their
values.

Both resets of a dual-clock FIFO or of the parameter copies. The Gray
pointers of a dual-clock FIFO are cleared only while both of its domains are
in reset. The core-side parameter copies return to their defaults only while
both the core and the ring reset are asserted. Neither reset alone changes a
Gray pointer or a parameter copy.

The cycles in which each reset acts at the ports, and its outcome against
traffic, are given in Lukmanier-MRS interface specification, sections 7
and 6.6.

3 Interfaces
============

Everything that is seen at the ports of mrs_top and mrs_rank is specified in
Lukmanier-MRS interface specification, in the sections that Table 3 lists.

.. table:: Table 3. Interface topics

   ============================================  =======
   Topic                                         Section
   ============================================  =======
   Ports of both levels, with reset values       1
   Host command frame and partition frame        2.1
   Ready and credits                             2.2
   Host write data and read data                 2.3, 2.4
   DFI command encoding, write and read data     3
   Partition interface to the top                4
   Ring packets, registers and commit            5
   Requests on one address or resource           6
   Resets at the ports                           7
   Loopback and scan                             8
   ============================================  =======

4 Scheduling in mrs_rank
========================

4.1 Queue and order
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

Each cycle the picker issues at most one command. It takes the head's column
command or refresh if every timer allows it, and otherwise the oldest entry's
ACT or PRE that the timers and hazard rules allow. A WR at the head waits
until its two rows have arrived in a write buffer. RD waits while read
recovery is active or eight reads are outstanding. RD commands are at least
four cycles apart,
whatever tCCD_S and tCCD_L hold, because a burst fills the DFI read data for
four cycles and the read path closes one read window before the next burst
can arrive.

4.2 Timers
----------

Every DRAM timing is a down-counter in core cycles (one core cycle is two
DRAM clocks at 4000 MT/s). A counter loaded with N allows its command again N
cycles after the command that loaded it. When two commands load one counter,
the longer remaining time wins. Table 4 lists the counters.

.. table:: Table 4. Timers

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
   rank REFsb   1       REFsb (tRREFD, fixed at 30 cycles), which gates
                        every REFsb and ACT
   ===========  ======  =================================================

REFab needs every bank closed and its ACT counter expired. REFsb needs bank b
of every group closed and those ACT counters expired. PREab and PREsb need
the PRE counters of every bank they cover expired, closed banks included, so
that no precharge reaches a bank inside tRFCsb. The parameters are command
to command, so tWR counts from the WR command and includes the write latency
and the burst.

The counters sit in the picker loop. Each one registers an "allowed next
cycle" flag a cycle ahead, each entry keeps its bank and bank group as
one-hot vectors, and the grant only steers the load select of the counters
that it touches, so the loop closes in one cycle (section 11.6).

4.3 DFI commands and write buffers
----------------------------------

A grant is registered in a command stage, which selects the entry's fields and
encodes the command a cycle later, so a command is on the DFI port two cycles
after its grant. The encoding and the data enables are given in
Lukmanier-MRS interface specification, section 3.

mrs_rank holds two write bursts. The rows of a WR arrive on wdata in order
and fill the buffers in turn. A WR column command is issued only when its
buffer is full, and the buffer is freed, with a wbuf_credit pulse, in the
cycle after its last DFI beat. The write rate that this allows is derived in
section 7.3.

5 Read path
===========

5.1 Capture and dual-clock FIFO
-------------------------------

A rd_clk register captures dfi_rddata_valid and dfi_rddata. Each valid beat
is written into an 8-entry dual-clock FIFO together with a two-bit beat
position, a three-bit count of the idle cycles before it and an error bit.
The position counts consecutive valid cycles from 0 and returns to 0 after
every cycle with dfi_rddata_valid low. The idle count is the number of cycles
with dfi_rddata_valid low just before the beat, held at 7 once it gets
there. Both FIFO pointers
are Gray-coded and cross through two-stage mrs_sync synchronizers, as in
"GALS design flow with synchronous tools" (Carlsson) and the GALS course
notes, section on dual-clock FIFOs. A beat that finds the FIFO full is
dropped, which later beats' positions expose.

5.2 Core side
-------------

The core side pops one beat a cycle when the FIFO is not empty and forwards
it on rdata one cycle later. It keeps the issue time of every outstanding RD
(at most eight) in issue order. A burst is accepted when its four beats pop
with positions 0, 1, 2, 3 in order and its first beat is on rdata between
RDWIN - 2 and RDWIN cycles after its RD command was on the DFI port. Because
the window is three cycles wide and reads are at least four cycles apart, the
window of a read closes before the earliest beat of the next read can pop.

The window alone cannot see a lost beat inside a stream of bursts, because
the next burst's first beat then takes its place with the right timing. The
core side therefore records, for a RD issued 4 to 10 cycles after the one
before it, that spacing less four, and requires exactly that idle count on
the read's first beat. A RD that opens a stream (the first after a reset or
a recovery, or one more than 10 cycles after the RD before it) has no such
check, and a one-cycle shift of its burst cannot be told apart from the
read clock's phase. The partition therefore issues the next RD at least
five cycles after a stream's first RD. Its burst is then followed by at
least one idle cycle, so a lost beat leaves a run of three, the next beat
pops with position 0 where 3 is expected, or none pops before the deadline,
and either starts recovery.

The top marks a slot as an error burst if any of its beats has rdata_error
high.

5.3 Faults
----------

Each of the following starts read recovery:

- the head read's window closes with no beat popped,
- the head read's fourth beat has not popped RDWIN + 3 cycles after its RD
  command,
- a beat pops with no read outstanding, outside the head's window, or with a
  position other than the one expected,
- a first beat pops with an idle count other than the one recorded for its
  read,
- the read clock's reset, seen on the core side.

5.4 Read recovery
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

5.5 Top read FIFOs and merge
----------------------------

The top captures each partition's rdata in a register, packs two beats into a
320-bit row and writes it into the read FIFO of that partition. The FIFO is
five 64 x 64 two-port SRAMs side by side, 64 rows deep, so it holds 32
bursts. Burst slot k uses rows 2k
and 2k + 1. An error flag is kept for each slot.

The top keeps a host-order FIFO of partition numbers for each subchannel,
pushed by every accepted RD. The merge of subchannel s takes the head of that
FIFO, waits until both rows of the burst are written, and reads them on two
consecutive cycles straight into the host read register. It never reads a row
in the cycle in which it is written. The latency of this path is budgeted in
section 11.4.

6 Ring and parameter copies
===========================

Each partition has a ring node on ring_clk that holds the ring-side
registers, and a set of core-side parameter copies that the scheduler uses.
A ring write changes only the ring-side register. A commit raises the node's
commit request, a level on ring_clk that crosses to core_clk through
mrs_sync. The core side copies every ring-side register into its parameter
copy on a rising request, raises its acknowledge, and lowers it after the
request has fallen. The ring side lowers the request when the acknowledge
arrives, and refuses writes while the request is high, so the ring-side
registers are stable while they are copied.

After a core reset the core side takes a request that is high as a new one,
so a commit that was pending during the reset takes effect. A ring reset
clears the request. The ring reset also crosses to the core side, where it
masks the copy a ring cycle before it changes the ring-side registers, so the
copies never take default values from a ring reset alone.

The parameter copies are loaded only by a commit, at the boundary of a core
cycle, so a commit in mid-traffic changes every timer at once. A counter that
is already running keeps its remaining time.

7 Rates and sizes
=================

7.1 Burst
---------

A burst is 64 data bytes plus ECC on a 40-bit subchannel, which is 16 beats
of 40 bits (640 bits). At 4000 MT/s a DFI port carries four beats in each
1.0 ns core cycle, 160 bits, so a burst takes four cycles there. At 8000 MT/s
a host port carries eight beats a cycle, 320 bits, so a burst takes two
cycles there and two pseudo-ranks fill one host port.

7.2 Read rate
-------------

A partition's DFI data path carries at most one burst every four cycles. RD to
RD in another bank group needs tCCD_S = 4 cycles, and in the same bank group
tCCD_L = 5 cycles, so only a stream that alternates bank groups reaches one
burst every four cycles, 250 per 1000 cycles. Two pseudo-ranks give 500 bursts
per 1000 cycles on a subchannel, which is one burst every two cycles at the
host port. This is the exact peak, with no margin, so the picker must grant a
RD in every cycle that the timers allow one. The second RD of a stream waits
one cycle more (section 5.2), which a stream that stays busy never pays
again.

A read is outstanding from its RD until its fourth beat pops, at most
RDWIN + 3 cycles, and eight may be outstanding, so one read every four cycles
is sustained only while RDWIN + 3 is at most 32, that is RDWIN at most 29.
A larger RDWIN throttles reads to one every (RDWIN + 3) / 8 cycles. With
every read a row miss, each needs an ACT, and tFAW = 20 cycles allows at
most four ACTs in 20 cycles, so an all-miss stream gets at most 80% of the
peak, and 75% at the reset values.

7.3 Write rate
--------------

A write buffer is held from its data's arrival to its last DFI beat, and its
credit returns to the host port only after that. With the bank open and no
queue wait, one credit goes around the loop of Table 5.

.. table:: Table 5. Write-buffer credit loop

   ===========================================  =======  ==================================================
   Step                                         Cycles   Registers passed
   ===========================================  =======  ==================================================
   Frame accepted to WR on the DFI port         6        top frame, partition command, partition frame,
                                                         queue entry (granted), command stage, DFI
                                                         port
   WR command to last write beat                WL + 3
   Last beat to wbuf_credit                     1
   wbuf_credit to host{s}_cmd_ready high        3        credit sample, credit count, ready
   Total                                        WL + 13
   ===========================================  =======  ==================================================

Both rows arrive while the frame travels to the queue, so they add nothing.
The next frame is taken in the cycle in which ready is high, so it adds no
cycle of its own.
Each partition has two buffers and each subchannel two partitions, so a
subchannel holds four buffers. host{s}_cmd_ready needs a write-buffer credit
in both partitions of the subchannel (Lukmanier-MRS interface specification,
section 2.2), so writes that alternate between the pseudo-ranks keep only
three buffers in the loop, and the sustained write rate of a subchannel is
at most 3 / (WL + 13) bursts a cycle: 100 bursts per 1000 cycles at the
default WL of 17, and 183 per 2000 cycles at WL 20. A stream to one
pseudo-rank alone gets exactly 2 / (WL + 13). Row misses, tWTR and tRTW turnarounds
and queue waits lengthen the loop. The two write buffers are required, so the
write rate stays below one burst every two cycles. This is an open item, and
the workload run reports write_bursts_per_1000_cycles against it. The
throughput target applies to reads.

7.4 Depths
----------

The depths of the queues and buffers are listed in Table 6.

.. table:: Table 6. Depths

   ========================  =================  ====================================================
   Store                     Depth              Reason
   ========================  =================  ====================================================
   Command queue             QUEUE_DEPTH = 8    the smallest allowed depth, which sets the
                                                partition's planned size (section 9.4)
   Write buffers             2 bursts           required
   Outstanding reads         8                  one read every four cycles while RDWIN is at most
                                                29 (section 7.2)
   Dual-clock FIFO           8 beats            a beat is popped at most three core cycles after
                                                its write and seen free by the writer two rd_clk
                                                cycles later, so a writer at one beat a cycle sees
                                                at most six entries in use
   Read FIFO                 32 bursts          64 rows of 320 bits in five 64 x 64 SRAMs, of which
                                                about 10 slots are in flight at full rate, and the
                                                rest hold one pseudo-rank's bursts for about 80
                                                cycles while the other's head is late
   Host-order FIFO           64 entries         every read slot of both pseudo-ranks
   Write order (top)         4 entries          every WR that can wait for data, two write buffers
                                                in each of two partitions
   ========================  =================  ====================================================

8 Memories
==========

The read FIFOs use 20 copies of fakeregfile_64x64 from the ASAP7 platform,
behind the wrapper mrs_sram_64x64, five in each read FIFO. It is a two-port
64 x 64 memory of 8.36 x 28 um, with every pin on its west edge on M4. The
write and read clocks are both core_clk, and the write mask is tied high, so
rows are always written whole. The merge never reads a row in the cycle in
which it is written (section 5.5), so the memory's behaviour for a read and a
write of one row in one cycle is never used.

The Liberty of fakeregfile_64x64 has only a typical view, with a clock to
output of 218 ps and a setup and hold of 50 ps. It is timed at every corner
with a derate of 10% on its cell delays (late 1.10, early 0.90), and every
figure that rests on it, timing and power, is an estimate. The platform's
simulation model has the wrong ports, so the testbench uses a model of its
own with the Liberty's pins. Each macro is counted at 3 mW in the power grid
analysis (section 12).

9 Floorplan
===========

9.1 Outline
-----------

The die is 184.032 x 313.200 um (57,639 um2), 1.70:1 and taller than wide.
The plan's 1.6:1 would need 61,309 um2 at the stack's height, over the
61,000 um2 limit, and a partition of another shape would redo its layout,
so the ratio stays as the stack sets it.
Its height is the partition stack and its width the partitions plus the
west and east regions, which need slightly more than the top's own area at
52% utilization:

- The partition is 138.672 x 75.600 um (run outline-1). Four of them with a
  2.16 um gap between neighbours and 1.08 um at either end of the stack make
  the core 4 x 75.6 + 3 x 2.16 + 2.16 = 311.04 um tall.
- The top's own area at sign-off is taken as its synthesized cells times
  1.35 plus its SRAMs, 1,885.6 x 1.35 + 4,681.6 = 7,227 um2. The cells grew
  by 1.24 to placement and by 1.53 to the routed database of run
  top-route-2, where a sixth of the growth was hold buffers that the clock
  tree of section 10.3 avoids. Taps add about 1% of the region. At 52% that
  area needs a region of 13,898 um2 beside the partitions' 41,934 um2,
  which gives a core 179.50 um wide.
- The regions of Table 7 need 181.67 um, with the top logic at 9 um and the
  east strip at 5.6 um. At 2.8 um the east strip overflowed global routing
  by 1,166 (run top-groute-4). The regions therefore set the width, and
  the top's own area fills about 53% of its region after the clock trees
  (run top-route-3).

Utilization is the top's own cells, taps and SRAMs over the core less the
partitions' footprints. The outline is written into the floorplan database
with these figures, and Table 8 gives the measured ones.

9.2 Regions
-----------

The regions are listed in Table 7, from west to east.

.. table:: Table 7. Regions

   ==================  ============================  ====================================================
   Region              Size                          Contents
   ==================  ============================  ====================================================
   Host strip          6.48 um wide, full height     host port buffers, host input and read registers,
                                                     subchannel 0 in the north half and 1 in the south
   West SRAM column    8.36 um, ten macros           the even pseudo-rank's macros of each slice,
                                                     mirrored, pins facing east
   Pin channel         4.32 um of rows               SRAM address, data and clock buffers, 2:1 read
                                                     select of each slice
   East SRAM column    8.36 um, ten macros           the odd pseudo-rank's macros, pins facing west
   Top logic           8.7 um to the stack           frame decode, credits, write steering, read
                                                     packing, loopback second stage (a 2.16 um column
                                                     at the partitions' west face), core_clk trunk
   Partitions          138.672 x 75.600 um each      u_rank0 (north) to u_rank3 (south), stacked along
                                                     the east edge, 2.16 um apart
   East port strip     5.832 um wide                 a buffer at each DFI, read clock and loopback port,
                                                     hold buffers of the DFI read data
   ==================  ============================  ====================================================

Each column holds ten SRAMs at a pitch of 30.24 um, 300.16 um in all, centred
in the core. A row holds one 64-bit slice of one subchannel: the even
pseudo-rank's macro in the west column and the odd one's in the east column,
both facing the pin channel, where the 2:1 read select of the slice sits.
Subchannel 0 takes the northern five rows, beside its partitions u_rank0 and
u_rank1 and its host pins. SRAM read data crosses the west column to the host
strip, and the partitions' read beats cross the east column to the pin
channel. The 2.24 um gaps between macros are rows. The 2.16 um gaps between
partitions and the 1.08 um at the stack's ends are plain channels without
rows, since the partition pitch drifts against the M6 mesh and most gaps get
no strap.

9.3 Pins and routing
--------------------

Host pins sit on the west edge on M4 and M6, subchannel 0 in the north half
and subchannel 1 in the south half, two tracks apart. Within a half, bits
64k to 64k+63 of the read and write data sit beside the SRAM row of slice
k, which holds those bits of the read data, so that about 130 pins share
each 30 um row. The command frame and the valid, ready and error pins may
sit anywhere in their half. Placed by the pin placer alone, before the
cells, the host pins packed into 100 um about the die's middle, and the
detailed route kept about 650 violations at one end of that group (run
top-route-7). DFI pins sit on the
east edge beside their own partition, and ring, scan and their clocks on the
north edge on M5, west of the partition stack. Each partition has its top
interface on its west face, its DFI pins on its east face, and its ring and
scan ports on its north and south faces, on M4 and M5. Signals route to M5
in the partitions and to M7 in the top.

The track budget across the SRAM columns is given in Table 7a. About 1,700
nets cross each column: over the east column, the write rows (2 x 320), the
partition frames (2 x 40), the read beats (4 x 160), the loopback bus (256)
and some 50 valid, credit and control bits; over the west column the same
less the read beats, plus the host read data (2 x 320). Each crosses on M6
over the macros or on M2 and M4 through the gaps, and every net needs one
track on one layer. North-south distribution runs on M5 and M7 in the top
logic and on M7 over the partitions.

.. table:: Table 7a. Tracks across the SRAM columns

   ========  ============  ===============  ================================
   Layer     Free tracks   Nets planned     Use
   ========  ============  ===============  ================================
   M2        441           0                left to cell pins
   M4        about 225     up to 225        through the 2.24 um gaps
   M6        4,137         1,700 to 2,350   over the macros, between straps
   Total     about 4,360   1,700 to 2,350   up to 54% of the free tracks
   ========  ============  ===============  ================================

The free tracks are those that no SRAM obstruction and no supply wire covers
across both columns, counted on the floorplan database (run top-floorplan-5).
On M4 the via stacks under the M5 straps that cross the gaps leave about 25
of each gap's 47 tracks. The upper count of 2,350 holds where the read
packing sits east of the east column, so that all 1,280 SRAM write-data nets
cross it.
The loopback bus crosses the partitions on M6, which the partitions leave
free, unbuffered over about 140 um (about 20 ps).

9.4 Measured figures
--------------------

The figures measured on the floorplan and placement runs are listed in
Table 8.

.. table:: Table 8. Floorplan figures

   =======================================  ==============  =============================================
   Figure                                   Plan            Measured
   =======================================  ==============  =============================================
   mrs_rank cells                           41,453          41,453 at QUEUE_DEPTH 8, run rank-synth-1
   mrs_rank outline                         138.672 x       138.672 x 75.600 um die, run outline-1
                                            75.600 um
   mrs_rank utilization                     58%             57.8% at the floorplan, 58.0% placed, runs
                                                            outline-1 and rank-place-2
   mrs_top own cells                        11,168          11,168, run top-synth-1
   Die outline                              184.032 x       184.032 x 313.200 um, run top-route-3
                                            313.200 um
   mrs_top utilization                      52%             44.9% at synthesis, run top-route-3
   Free tracks across the SRAM columns      2,350 nets      about 4,360 on M4 and M6, run top-floorplan-5
   =======================================  ==============  =============================================

The plan counted 25,000 cells for the partition at 0.2 um2 each. The queue
depth is at the floor of its range (8), and the partition synthesizes to
41,453 cells: about 1,000 for each queue entry on top of about 33,000 for
its timers, buffers and read path. The planned size is therefore the
synthesized figure. The top's own cells are likewise taken at their
synthesized 11,168.

10 Clocking
===========

10.1 Clock structure
--------------------

Every clock enters at its own port, and none is divided inside the block, so
every port is timed on the clock with which it enters. Each level muxes
scan_clk onto every one of its own clock roots through mrs_clock_mux,
selected by scan_mode. The top passes core_clk, each rd_clk and ring_clk to
the partitions unmuxed, so every register sits behind exactly one mux and
both levels can be timed alone in both modes. The roots are listed in
Table 9.

.. table:: Table 9. Clock roots

   ==================  ======================  =====  ==================================================
   Clock               Port                    Muxes  Clock gates
   ==================  ======================  =====  ==================================================
   core_clk            west edge               5      one for the pack register of each top read FIFO
                                                      (4), one for each write-buffer row of each
                                                      partition (16)
   rd_clk0 to rd_clk3  east edge, beside its   4      none
                       partition
   ring_clk            north edge              5      none
   scan_clk            north edge              none   none
   ==================  ======================  =====  ==================================================

Clock gates are used only through mrs_clock_gate, the ASAP7 integrated clock
gate with its test enable on scan_en, so every gate is open in shift mode.
The core_clk trunk brings equal arrival to the four partitions' clock pins,
and the top's own registers are balanced to the partitions' registers.

10.2 Clock tree targets
-----------------------

The clock tree targets are listed in Table 10. Skew excludes scheduled
offsets.

.. table:: Table 10. Clock tree targets

   ======================  =========  =========================  ===========================================
   Target                  Partition  Through the hierarchy      Derived share
   ======================  =========  =========================  ===========================================
   Skew                    80 ps      100 ps                     20 ps between the partitions' clock pins and
                                                                 the top's own registers
   Insertion delay         350 ps     600 ps from the top port   250 ps for the top's trunk to each partition
                                                                 clock pin
   Each scheduled offset   120 ps     120 ps                     listed with its path and reason
   ======================  =========  =========================  ===========================================

Scheduled offsets may be used on SRAM clocks and picker flops, and at the
top on the host and loopback input registers (section 10.5). Each offset
moves hold onto the fast corner on the write and scan paths around its
register, which hold buffers repair within their budgets of 8% of
standard-cell area in a partition and 10% in the top.

10.3 Clock tree implementation
------------------------------

The trees are built from BUFx4, BUFx8 and BUFx12 (LVT) with clock wires on
M5. Before the trees are built, each clock mux becomes the x2 LVT cell of
its function, because the synthesized x1 cell took 107 ps to drive the root
buffer, and each mux gets its own inverter and AND gate of scan_mode and
scan_clk beside it, in place of the pair that synthesis shared between the
two muxes. The partition is hardened first, and the top is implemented and
signed off on the views of the routed partition. The views after the
partition's clock tree differ from those by up to 130 ps in an arc's setup
or hold at the slow corner, so they serve only for an early look at the
top.

At the top, the tree builder builds only the register trees below the core
and ring muxes. The core_clk trunk is built by the clock-tree stage from the
placed database. The port drives a BUFx12 root buffer, and a line of BUFx12
repeaters, one for every 120 um, carries the clock to a hub at the centre of
the four partitions' clock pins. From the hub, a tree halved along the pins'
longer spread, with a BUFx12 at the centre of each half and one for each
pair of pins, gives the four pins equal arrival. The hub also feeds the core
mux through a line of delay buffers.

A partition's registers are clocked at its clock pin's arrival plus the
clock-tree delay inside the partition. The timing view gives that delay
without derates as its min_clock_tree_path and max_clock_tree_path, and the
late derate of the constraints turns it into the late arrival that skew
counts. The view holds no slew dependence and no mean, so the partition's
build also measures, on the database of its views, its registers' mean
clock latency (midway between early and late, as sign-off counts a
register for the port budgets' mean) and their count, at port slews of 0
to 120 ps at SS and FF (flow/clock_mean.tcl, written beside the views).
The delay line ahead of the core mux is sized twice: first so that the
midpoint of the top's register arrivals meets the midpoint of the
partitions' register arrivals that the views give, which places the early
trees of section 10.5; then, once those are set, so that the mean of the
top's balanced registers meets the partitions' mean at the slew that the
trunk gives their clock pins. The last buffer of the line then takes the
drive (BUFx2 to BUFx12) that leaves the two means nearest, since one buffer
moves the registers by about 33 ps at SS. The partitions hold about seven
in eight of the hierarchy's registers, so their mean is the one from which
flat timing counts the port budgets and measures the offsets. Balanced by
the views' midpoints alone, the top's registers came about 35 ps ahead of
the partitions' mean, and flat timing found the host group 142.8 ps ahead
of the hierarchy's balanced mean (run top-route-12). The line is held so
that the latest balanced register stays at or below 534 ps at SS, which
leaves the specification's 600 ps for routing (22 ps) and for the lock-up
latches, whose falling edge the tree delivers 44 ps after the rising one.

The top's own mean, from which its sign-off counts the port budgets,
includes the early groups of section 10.5 and lies about 25 to 30 ps at SS
ahead of its balanced registers and of the hierarchy's mean. Meeting the
top's own mean with the hierarchy's instead put the top's balanced
registers about 60 ps after the partitions' and broke both skew (129.7 ps)
and insertion (629.0 ps) through the hierarchy once routed, on the
partition's views after its tree. So flat timing counts the host,
loopback and core chain inputs later than the top's sign-off does, and the
flow, not sign-off, times those inputs' maximum delays with a margin of
40 ps (constraints/mrs_top.sdc). Each clock gate of a read
FIFO gets a delay line of its own, so that its pack registers meet the free
registers. The SRAMs get a tree of their own from the core mux and are
clocked early by a scheduled offset (section 10.5). That tree's forks above its leaves
stand in a spine 1 um east of the eastern SRAM column, and each leaf beside
its SRAM's clock pins. The pin channel between the columns carries the
SRAMs' pins on every layer up to M5, and a trunk placed there was routed
around the die (run top-route-4). Global route's congestion iterations
still lengthened the trunk in the spine (66.5 fF on a root net whose
straight route takes about 37, run top-route-5), so the top's clock nets
are routed globally first, alone, and their routes take the place of
those of the full route (flow/first_routes.tcl), as do the loopback
outputs that cross the partitions. Global route keeps them through its
incremental routes, and the detailed router follows them. Hold before
repair at global route then read +1.3 ps in func (run top-route-6).

scan_clk has a trunk of the same shape to the partitions' scan clock pins,
and a line of buffers to the AND gate at each mux. A delay line at each mux
brings scan_clk there with the functional clock, less the AND gate's delay,
so that both modes see the same balance.

DFI read data enters the top from its port and meets the partition's
capture registers behind the partition's read-clock tree. The partition
repairs as much of that hold as its own setup budget allows (section 11.2),
and the top delays the rest by hold buffers, which may be the kit's delay
cells (HB*).

10.4 Repair at global route and after routing
---------------------------------------------

The flow's constraints keep the functional clocks at the clock muxes and
leave scan_en free, so that repair sees the scan paths on those clocks. In
shift, scan_clk reaches the core_clk, rd_clk and ring_clk trees through
their muxes, and the D inputs between the trees, which are asynchronous in
func, become hold paths across two trees: the parameter copies of section 6
missed hold by 58.8 ps at sign-off (run signoff-rank-1). The global-route
stage therefore repairs hold twice: in the flow's mode, and then with
scan_mode held at 1, so that scan_clk reaches every register, with the
paths between scan_clk and the functional clocks cut, with the shift
mode's port budgets on every data port and without the func mode's reset
exceptions (run top-route-1). The functional clock ports keep their own
clocks in that session, so a chain that shifts on a partition's read-clock
pin, which in shift is fed straight from the rd_clk port, is not seen
there (run top-route-2). Scan ports that the
chains reach after the port buffers were placed get their buffers at the
start of that stage.

Setup repair at global route keeps a margin of 30 ps and hold repair one of
15 ps, since setup fell by 25 ps from global route to the routed wires and a
scan input missed hold by 11 ps at sign-off with a margin of 8 ps. After
detailed routing, the ECO stage repairs setup only by swapping cells between
the L, R and SL flavours, whose outlines and pin shapes are the same, so
that no wire is laid again; it stops if any cell changes otherwise or any
net loses its wire. A second pass reads the shift mode's own constraints,
whose port delays count from scan_clk's mean arrival, with scan_en left
free so that the registers behind clock gates stay timed (run
rank-route-4), and swaps the cells of paths within 10 ps of a hold miss to
slower flavours.

10.5 Scheduled offsets
----------------------

Every port budget counts its minimum delay of 0 from the mean arrival at a
reference register, without common-path credit, so the 5% derates on about
450 ps of insertion fall on each input's hold path. With every register
balanced, the host and loopback inputs missed hold by about 44 ps at SS
and 31 ps at FF, and the SRAM pins, which need 50 ps of hold at every
corner, by about 12 ps (run top-route-10). The top therefore clocks three
groups early, each from a tree of its own on the core mux output, ahead of
a delay line that feeds the main register tree. The groups are listed in
Table 10a.

.. table:: Table 10a. Scheduled offset groups of the top

   =====================================  ======  ===================================================
   Group                                  Sinks   Path and reason
   =====================================  ======  ===================================================
   Host and loopback input registers      972     host*_cmd_frame, host*_wdata and loopback_in into
                                                  their first register: input hold at the 0 ps minimum
   Stage after them through buffers and   330     loopback second stage and partition frame bits: fed
   inverters alone                                by the early stage with 15 ps of wire, while their
                                                  own outputs keep 67 to 119 ps of hold
   Read-FIFO SRAMs                        40      the SRAMs' 50 ps input hold; their read data gains
                                                  the offset across the merge
   =====================================  ======  ===================================================

The offsets are sized at FF, where the trees run about twice as fast as at
SS while the hold uncertainty stays 8 ps. Each group is set by its least
early sink: 44 ps at FF for the host group and 34 ps for the SRAMs. The
early registers are about a third of the top's 3,711 registers, so the mean
that the port budgets count from moves by a third of the offset, and 44 ps
is what covers the host inputs' 31 ps miss at FF. No sink leads the
balanced registers' mean by more than 105 ps at SS, 15 ps inside the limit
of 120 ps. A delay buffer moves a group by about 16 ps at FF, so the last
few ps at SS are taken by a weaker root buffer. Halving the host strip down
to its leaves took seven buffer stages and made the group as late as the
main tree, so the host tree halves the strip once and then splits four ways
a level down to leaves of up to 32 registers, with BUFx16f cells. The
SRAM clock pins load 25 fF each, so each SRAM tree leaf drives one SRAM's
two pins.

Sign-off holds every port register that is not listed within 5% of the
period (50 ps) of the top's own mean at each corner. That mean includes the
early groups, so the balanced registers sit about 30 ps after it at SS, and
the latest port register came 51.6 ps after it on the routed top of run
top-route-13. A last ECO stage on the routed top therefore swaps the leaf
buffer of every register more than 45 ps after the mean to its SLVT twin,
which has the same outline and pins, and undoes a swap that leaves its
registers under 2 ps of hold. In run top-route-13 it swapped 8 leaf
buffers, and the latest port register came to 45.2 ps.

The offset list of the hand-off (constraints/mrs_top.offsets.tsv, written by
make offset-list from the final layout) gives every early sink with its
offset at SS, its path and its reason, and the sign-off configuration
lists the same registers. Skew is measured without exactly those sinks.
scan_clk enters every tree above its taps, so the offsets hold in shift
too, and the chains are ordered by clock-tree leaf with a lock-up latch
wherever a chain leaves an offset group (section 13).

The partition uses no offset. Its DFI read capture registers stay
balanced, and its DFI read data budget counts from its rd_clk pin instead
(section 11.2).

11 Timing budgets
=================

11.1 Conditions
---------------

Every mode is timed at SS with 5% OCV for setup, and at SS and FF for hold,
with 25 ps of setup and 8 ps of hold uncertainty. Every input, clocks
included, is driven by BUFx4_ASAP7_75t_R, and every output loads 5 fF.
Budgets count from the mean clock arrival at the port registers, with a
minimum delay of 0 ns on every port. SLVT cells stay under 25% of cells.

11.2 Ports
----------

The port budgets are listed in Table 11. The time left inside is the period
less the external delay and the setup uncertainty, and covers the wire, the
buffers and the register's own clock to output or setup.

.. table:: Table 11. Port budgets

   ======================================  ==========  ========  ===========
   Interface                               Clock       External  Left inside
   ======================================  ==========  ========  ===========
   Host command, write and read data       core_clk    400 ps    575 ps
   DFI command and write data at the top   core_clk    450 ps    525 ps
   DFI read data at the top                rd_clk{r}   450 ps    525 ps
   DFI ports at the partition              both        500 ps    475 ps
   Loopback                                core_clk    400 ps    575 ps
   Partition interface to the top          core_clk    500 ps    475 ps
   Ring                                    ring_clk    5 ns      4.975 ns
   Scan, shift mode                        scan_clk    5 ns      4.975 ns
   Reset ports to their synchronizer       async       none      1000 ps
   ======================================  ==========  ========  ===========

Outside shift a chain port carries no data, and is given half the period of
its chain's functional clock so that no endpoint is unconstrained. At the
top, the inputs of the partitions' chains 0 to 6 are cut for setup in func
and their outputs in full: scan_en at 0 deselects SI at every load of a
chain input, and a chain's output is read only in shift. The wire from the
north edge to the southern partition does not fit in what half a period
leaves after the partition's own budget (setup -214.8 ps, run top-route-3).

The DFI budget at the partition is the 450 ps at the top port plus 50 ps for
the east strip buffer and its wire. For the DFI read data the top has no
register on rd_clk{r}, so its budget counts from the rd_clk{r} edge at the
port, while the partition's capture registers sit at the end of its
read-clock tree, 167.6 ps behind its pin at SS on the mean. The partition
therefore counts its DFI read budget from its own rd_clk pin. The maximum
of 680 ps is the 500 ps from the mean at SS plus that mean, with 12 ps to
spare, so setup is no easier than before. The minimum would be about
-10 ps if the partition repaired the whole read-clock insertion, since the
top's data and clock both pass one east strip buffer. That needs about
117 ps of delay at FF on each of the 161 inputs, and a delay buffer is about
four times slower at SS than at FF where the read-clock tree is under
twice as slow, so the same chain took 514 ps at SS and missed setup by
86.5 ps (first try of run rank-route-8). The minimum is therefore 35 ps
from the pin, as early as setup at SS leaves room for, and the top repairs
the remaining 35 ps or so at FF. Against the mean this is a minimum of
about -133 ps at SS and -60 ps at FF, tighter than the 0 ps of the other
ports. The loopback output crosses the
partitions from its second stage at their west face, unbuffered on M6.

11.3 Partition boundary
-----------------------

Every path across a partition boundary is register to register, because each
partition port is registered inside the partition and the top drives or
samples it from a register with only wire and buffers between. The period is
split at half between the two levels. The partition is constrained with
500 ps of external delay on each port of its top interface, and the top's
side of each path must fit in the other 500 ps. Flat timing across the
hierarchy checks the sum.

11.4 Read latency
-----------------

The budget from the first beat at a DFI port to the first row at the host
port, for a burst at the head of host order with the merge idle, is given in
Table 12. It must stay within 14 cycles, which the host programs as a fixed
read latency. It is counted from the rd_clk{r} edge that samples the first
beat to the core_clk edge that launches the first row onto host{s}_rdata,
in core cycles rounded up, and the testbench measures it so at every
read-clock phase that it tries.

.. table:: Table 12. Read latency

   ==========================================================  ========  ==================
   Stage                                                       Level     Cycles, worst case
   ==========================================================  ========  ==================
   Capture, FIFO write, Gray pointer register                  mrs_rank  2
   Two synchronizer stages and one cycle of unknown phase      mrs_rank  3
   FIFO read to rdata register                                 mrs_rank  1
   Last beat arrives three cycles after the first              both      3
   Top capture register, then pack and SRAM write of row 1     mrs_top   2
   Row 0 read after row 1 is written, into host read register  mrs_top   2
   Total, with 1 cycle spare                                             13
   ==========================================================  ========  ==================

11.5 Clock domain crossings
---------------------------

Crossings between asynchronous clocks are bounded by set_max_delay
-ignore_clock_latency with set_false_path -hold, never by clock groups. Each
is bounded to 1000 ps, one core_clk period, including the commit request,
acknowledge and ring reset between ring_clk and core_clk. The reset ports are
bounded to 1000 ps at their first synchronizer stage.

A Gray pointer is bounded to 700 ps. Its bits are launched together, and the
synchronizer samples them every 1000 ps, so the spread of their arrival plus
the launch and capture skew must stay inside one sampling period, or two
bits could change between samples. With 700 ps of path, up to 80 ps of skew
in the partition, 25 ps of uncertainty and the flop's setup, about 150 ps of
the period remains.

11.6 Critical paths
-------------------

Two paths are single cycle by design and set the pace of both levels.

The picker loop runs from the registered "allowed next cycle" flags of the
bank, bank-group and rank counters, through each entry's readiness and the
oldest-first select over QUEUE_DEPTH entries, to the load select and the
inputs of the counters and flags that the grant touches. No compare and no
subtraction sits in the loop. If it needed two cycles, every other command
slot would be lost, and the read rate of section 7.2 would halve.

The SRAM read runs from the SRAM clock through the 2:1 read select of each
64-bit slice and across the top to the host read register in the host strip.
Its estimate is given in Table 13, against the 975 ps left after setup
uncertainty.

.. table:: Table 13. SRAM read path, estimate

   ====================================================  =========
   Stage                                                 Delay
   ====================================================  =========
   Clock to output, 218 ps with the 10% derate           240 ps
   2:1 read select of the slice                          about 40 ps
   Wire and buffers to the host strip                    about 100 ps
   Setup of the host read register                       about 20 ps
   Total                                                 about 400 ps
   ====================================================  =========

The estimate leaves about 575 ps for a longer route than assumed. If the
placed path needs more, a scheduled offset on the SRAM clocks moves time from
the SRAM write path, which runs from the top's pack and capture registers to
the SRAM inputs, whose setup and hold are 50 ps each (55 ps with the
derate).

12 Power grid and IR drop
=========================

The power grid layers are listed in Table 14.

.. table:: Table 14. Power grid

   ========  ======  =========  =========  ====================================================
   Level     Layer   Width      Pitch      Use
   ========  ======  =========  =========  ====================================================
   mrs_rank  M1, M2  0.018 um   0.54 um    rails along the cell rows
   mrs_rank  M5      0.12 um    2.976 um   straps, which are the partition's supply pins
   mrs_top   M1, M2  0.018 um   0.54 um    rails along the cell rows of the top's own region
   mrs_top   M5      0.12 um    5.4 um     straps over the top's own region, joined to the
                                           SRAMs' M4 rails
   mrs_top   M6      0.288 um   5.4 um     mesh over the whole die, joined to the partitions'
                                           M5 straps
   mrs_top   M7      0.544 um   10.8 um    mesh over the whole die, the top's supply pins
   ========  ======  =========  =========  ====================================================

Static IR drop is limited to 3% of the supply on each rail. A partition's drop
is measured from its M5 pins and the top's from its M7 pins to its own cells,
its SRAMs and the partitions' pins, so the two add on the way to a partition's
cell. The limit is therefore shared as 1.0% inside a partition and 2.0% in
the top, 6.3 mV and 12.6 mV at 0.63 V. The analysis counts 3 mW for each
SRAM, 60 mW for the 20.

13 Implementation checks
========================

The sign-off command judges both levels. The targets that it does not
measure are checked by the project's own scripts, each of which was seen to
fail on a damaged copy of its input. They are listed in Table 15.

.. table:: Table 15. Implementation checks of the project

   ==========================  ===================================  =============================================
   Check                       Limit                                Damaged input that must fail
   ==========================  ===================================  =============================================
   Utilization                 at least 58% in the partition and    core and rows grown by 25%
                               52% in the top, cells and taps over
                               the core less the partitions
   Plain channel width         at most 12 um                        SRAMs moved 5 um west
   Skew without offsets        80 ps in the partition, 100 ps       30 buffers ahead of one register's clock pin
                               through the hierarchy
   Insertion delay             350 ps in the partition, 600 ps      the same
                               from the top's clock port
   Scheduled offsets           each within 120 ps, each with a      a list with a 150 ps entry and one without a
                               reason, within 40 ps (partition)     reason
                               or 50 ps (top) of the measured one
   Hold-buffer area            under 8% of the partition's and      hold buffers adding 20% of the cell area
                               10% of the top's cell area
   SLVT share                  at most 25% of cells                 cells swapped to SLVT up to 30%
   Scan shift                  every chain flushes two patterns     a scan input tied low, a scan enable tied
                               with its exact length and polarity   low, two chains' scan inputs swapped, a
                                                                    lock-up latch with its clock held high
   Four-state reset            no unknown after reset               a copy without one reset value
   Flat timing                 setup at SS, hold at FF, both        the partition netlist with the clock fault
                               netlists with each partition's
                               parasitics by instance
   Routed ECO                  threshold swaps only: every cell     one buffer also given another drive
                               keeps its place, outline, pins and
                               nets
   ==========================  ===================================  =============================================

Skew is the spread of the late clock arrival over the registers' and
SRAMs' clock pins at the slow corner. A partition's clock pin at the top
stands for its registers by the insertion delay of its timing view, and
flat timing gives the same through both netlists. Clock gates are no sinks.
The scan shift simulation traces every chain in the netlist of a database,
from scan_out back to scan_in, and then shifts a walking one and a
pseudo-random sequence through all chains at once in Verilator, with cell
models built from the kit's Liberty. A lock-up latch passes its bit on in
the same cycle, so the chain's length is its count of scan cells.

Placement stitches the chains by location. At the top the clock-tree stage
orders them again (flow/scan_order_mrs_top.tcl): each chain keeps its
functional clock and its share of the cells, its cells are taken tree by
tree, the earliest tree first, and leaf by leaf inside a tree, and a
lock-up latch (DLLx1, open while its clock is low) stands wherever a chain
passes from one tree or offset group to the next. The latch takes the leaf
clock of the cell that launches into it, so the later-clocked cell after it
sees the old bit for half a period.
