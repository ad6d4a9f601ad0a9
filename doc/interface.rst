..
   ============================================================================
   interface.rst : ports, frames and registers of Lukmanier-MRS
   ============================================================================

=====================================
Lukmanier-MRS interface specification
=====================================

1 Ports
=======

1.1 Conventions
---------------

mrs_top connects to two host subchannels, four DFI ports (one for each
pseudo-rank partition), the PHY training engine's loopback bus, the register
ring and the scan chains. The index s in a port name is the subchannel (0 or
1) and r is the partition (0 to 3), so host{s}_cmd_valid stands for
host0_cmd_valid and host1_cmd_valid. Partition r serves subchannel r/2 and
pseudo-rank r mod 2.

Cycles are counted in rising edges of the port's clock. A port that changes
in cycle 0 is sampled at the end of that cycle, and cycle n begins at the nth
rising edge after the change. A transfer in cycle n is therefore taken at the
edge that ends cycle n. For an asynchronous reset port these counts hold when
its synchronizer takes the change at the first edge, and every count can be
one cycle later otherwise.

The Reset column gives the value that an output takes from the first edge at
which the logic behind it is in reset until that logic leaves reset. "Not
defined" marks a data output that is only meaningful while its valid bit is
high. An input marked "ignored" has no effect while the logic behind it is in
reset. Drivers, loads and timing budgets of every port are given in
Lukmanier-MRS block specification, section 11.

1.2 Top ports
-------------

The ports of mrs_top are listed in Table 1.

.. table:: Table 1. Ports of mrs_top

   ===================  ===  =====  =========  ===========  =====================================================
   Port                 Dir  Width  Clock      Reset        Meaning
   ===================  ===  =====  =========  ===========  =====================================================
   core_clk             in   1                              main clock, 1.0 GHz
   core_rst_n           in   1      async                   core reset, active low
   rd_clk{r}            in   1                              read clock of partition r, 1.0 GHz, any phase
   rd_rst{r}_n          in   1      async                   read-clock reset of partition r, active low
   ring_clk             in   1                              ring clock, 100 MHz
   ring_rst_n           in   1      async                   ring reset, active low
   scan_clk             in   1                              scan shift clock, 100 MHz
   scan_mode            in   1      static                  1 selects scan_clk at every clock root
   scan_en              in   1      static                  1 shifts every chain and opens every clock gate
   scan_in              in   40     scan_clk                chain inputs, bits 7:0 for the top's chains and bits
                                                            8r+15:8r+8 for the chains of partition r
   scan_out             out  40     scan_clk   as chain     chain outputs, mapped as scan_in
   host{s}_cmd_valid    in   1      core_clk   ignored      a frame is on host{s}_cmd_frame
   host{s}_cmd_ready    out  1      core_clk   0            a valid frame is taken in this cycle
   host{s}_cmd_frame    in   48     core_clk   ignored      command frame (Table 3)
   host{s}_wdata_valid  in   1      core_clk   ignored      a write row is on host{s}_wdata
   host{s}_wdata        in   320    core_clk   ignored      write row of eight DRAM beats
   host{s}_rdata_valid  out  1      core_clk   0            a read row is on host{s}_rdata
   host{s}_rdata_error  out  1      core_clk   0            the row belongs to an error burst
   host{s}_rdata        out  320    core_clk   not defined  read row of eight DRAM beats
   dfi{r}_cs_n_p0       out  1      core_clk   1            chip select of phase 0, low in a command cycle
   dfi{r}_cs_n_p1       out  1      core_clk   1            chip select of phase 1, always high
   dfi{r}_ca_p0         out  14     core_clk   0            command address of phase 0
   dfi{r}_ca_p1         out  14     core_clk   0            command address of phase 1
   dfi{r}_rddata_en     out  1      core_clk   0            read data is expected from the PHY
   dfi{r}_wrdata_en     out  1      core_clk   0            a write beat is on dfi{r}_wrdata
   dfi{r}_wrdata        out  160    core_clk   section 3.2  four DRAM beats of write data
   dfi{r}_rddata_valid  in   1      rd_clk{r}  ignored      a read beat is on dfi{r}_rddata
   dfi{r}_rddata        in   160    rd_clk{r}  ignored      four DRAM beats of read data
   loopback_in          in   256    core_clk                training data from the PHY training engine
   loopback_out         out  256    core_clk   not reset    loopback_in, two cycles later
   ring_in_valid        in   1      ring_clk   ignored      a ring byte is on ring_in_data
   ring_in_data         in   8      ring_clk   ignored      ring byte (Table 8)
   ring_out_valid       out  1      ring_clk   0            a ring byte is on ring_out_data
   ring_out_data        out  8      ring_clk   not defined  ring byte
   ===================  ===  =====  =========  ===========  =====================================================

An asynchronous reset port meets only a two-stage synchronizer of its own
domain, and the reset acts two cycles after the port changes. scan_mode and
scan_en are 0 in functional mode and 1 in shift mode. Outside shift mode each
scan chain runs on the functional clock of its registers, so scan_out shows
the last register of each chain.

rd_clk{r} may stop while partition r has no RD waiting for its burst, from
the fourth rd_clk{r} cycle after its last beat, because the writer takes a
beat at the edge after the one that samples it. ring_clk may stop while no
packet is on the ring and STATUS bit 0 of every partition is clear, because
the commit handshake needs it.

1.3 Partition ports
-------------------

mrs_rank has one parameter, QUEUE_DEPTH (default 8), which mrs_top leaves at
its default. Its ports are listed in Table 2. Every port of the top interface
is registered inside the partition, and the top drives or samples it from a
register with only wire and buffers between.

.. table:: Table 2. Ports of mrs_rank

   ================  ===  =====  ========  ===========  =====================================================
   Port              Dir  Width  Clock     Reset        Meaning
   ================  ===  =====  ========  ===========  =====================================================
   core_clk          in   1                             main clock
   core_rst_n        in   1      core_clk               core reset, active low, registered once inside
   rd_clk            in   1                             read clock from the PHY
   rd_rst_n          in   1      async                  read-clock reset, active low, synchronized inside
   ring_clk          in   1                             ring clock
   ring_rst_n        in   1      ring_clk               ring reset, active low, registered once inside
   scan_clk          in   1                             scan shift clock
   scan_mode         in   1      static                 1 selects scan_clk at every clock root
   scan_en           in   1      static                 1 shifts every chain and opens every clock gate
   scan_in           in   8      scan_clk               chain inputs (chains 0 to 4 on core_clk, 5 and 6 on
                                                        rd_clk, 7 on ring_clk outside shift mode)
   scan_out          out  8      scan_clk  as chain     chain outputs
   cmd_valid         in   1      core_clk  ignored      a frame is on cmd_frame
   cmd_frame         in   40     core_clk  ignored      partition frame (Table 4)
   cmd_credit        out  1      core_clk  0            one-cycle pulse, a queue entry has left
   wbuf_credit       out  1      core_clk  0            one-cycle pulse, a write buffer was freed
   wdata_valid       in   1      core_clk  ignored      a write row for this partition is on wdata
   wdata             in   320    core_clk  ignored      write row, shared by both partitions of a subchannel
   rdata_valid       out  1      core_clk  0            a read beat is on rdata
   rdata_error       out  1      core_clk  0            the beat belongs to an error burst
   rdata             out  160    core_clk  0            read beat of four DRAM beats
   dfi_cs_n_p0       out  1      core_clk  1            as dfi{r}_cs_n_p0
   dfi_cs_n_p1       out  1      core_clk  1            as dfi{r}_cs_n_p1
   dfi_ca_p0         out  14     core_clk  0            as dfi{r}_ca_p0
   dfi_ca_p1         out  14     core_clk  0            as dfi{r}_ca_p1
   dfi_rddata_en     out  1      core_clk  0            as dfi{r}_rddata_en
   dfi_wrdata_en     out  1      core_clk  0            as dfi{r}_wrdata_en
   dfi_wrdata        out  160    core_clk  section 3.2  as dfi{r}_wrdata
   dfi_rddata_valid  in   1      rd_clk    ignored      as dfi{r}_rddata_valid
   dfi_rddata        in   160    rd_clk    ignored      as dfi{r}_rddata
   ring_in_valid     in   1      ring_clk  ignored      a ring byte is on ring_in_data
   ring_in_data      in   8      ring_clk  ignored      ring byte
   ring_out_valid    out  1      ring_clk  0            a ring byte is on ring_out_data
   ring_out_data     out  8      ring_clk  not defined  ring byte
   ================  ===  =====  ========  ===========  =====================================================

mrs_top drives partition r's rd_clk and rd_rst_n straight from rd_clk{r} and
rd_rst{r}_n, its core_clk, ring_clk and scan_clk straight from the top ports,
and its core_rst_n and ring_rst_n from registers behind the top's own reset
synchronizers. A partition's core and ring logic therefore enter and leave
reset two cycles after the top's.

2 Host interface
================

2.1 Command frames
------------------

A frame is transferred in a cycle in which host{s}_cmd_valid and
host{s}_cmd_ready are both high. Its fields are listed in Table 3.

.. table:: Table 3. Host command frame

   =======  ============  ==========================================================
   Bits     Field         Meaning
   =======  ============  ==========================================================
   2:0      opcode        0 NOP, 1 RD, 2 WR, 3 REFab, 4 REFsb, 5 to 7 as NOP
   3        pseudo_rank   selects partition 2s + pseudo_rank
   5:4      bank          bank within the group, and the bank refreshed by REFsb
   8:6      bank_group    0 to 7
   26:9     row           row address R17:R0
   37:27    column        column address C10:C0, with C3:C0 zero for BL16
   47:38    reserved      ignored
   =======  ============  ==========================================================

NOP frames and opcodes 5 to 7 are accepted like any frame, take no credit and
are dropped. C2:C0 are ignored, and C3 is passed to the DRAM. Every RD, WR,
REFab and REFsb frame is passed to its partition in the partition frame of
Table 4, which is the host frame without the pseudo-rank and reserved bits.

.. table:: Table 4. Partition frame on cmd_frame

   =====  ==========  ==========================
   Bits   Field       Host frame bits
   =====  ==========  ==========================
   2:0    opcode      2:0
   4:3    bank        5:4
   7:5    bank_group  8:6
   25:8   row         26:9
   36:26  column      37:27
   39:37  zero
   =====  ==========  ==========================

2.2 Ready and credits
---------------------

host{s}_cmd_ready is a register output, so it never depends on the frame
that it will accept. The top keeps three counts for each partition, which a
core reset sets to the values in Table 5.

.. table:: Table 5. Credit counts of each partition

   ============  =============  ================================  =========================================
   Count         After reset    Taken at acceptance of            Returned by
   ============  =============  ================================  =========================================
   queue         QUEUE_DEPTH    RD, WR, REFab, REFsb              a cmd_credit pulse
   write buffer  2              WR                                a wbuf_credit pulse
   read slot     32             RD                                the burst's second row on host{s}_rdata
   ============  =============  ================================  =========================================

host{s}_cmd_ready is high in a cycle exactly when every count of both
partitions of the subchannel is at least one, after all frames accepted
before that cycle and all returns that have reached it. A frame for one
pseudo-rank therefore waits while a count of the other is at zero. A return
reaches host{s}_cmd_ready in the third cycle after its cmd_credit or
wbuf_credit pulse, and in the cycle after the second row of a burst. A cmd_credit pulse is one cycle before the command that
frees the entry (RD, WR, REFab or REFsb) is on the DFI port, and a
wbuf_credit pulse is one cycle after the last write beat.

2.3 Write data
--------------

The data of a WR frame is two host rows, beats 0 to 7 and then 8 to 15, each
on host{s}_wdata in a cycle with host{s}_wdata_valid high. Within a row, DRAM
beat k occupies bits 40k+39:40k. Rows have no ready. They must follow their
frame, never in or before the cycle in which the frame is accepted, and come
in frame order over all WR frames of the subchannel. Gaps between rows are
allowed. The top sends each row to the partition of the oldest WR frame of
the subchannel whose data is not complete, and drops a row when no WR frame
waits for data.

2.4 Read data
-------------

Every accepted RD frame is answered by one burst on host{s}_rdata, in the
order in which the subchannel accepted its RD frames. A burst is two rows in
consecutive cycles with host{s}_rdata_valid high, beats 0 to 7 first, laid
out as write rows are. The next burst may follow in the next cycle, so the
port carries one burst every two cycles.

host{s}_rdata_error is high on both rows of an error burst. The data of an
error burst is not defined, because beats that arrived before a fault are
kept. The only RD frames that are never answered are those dropped by a core
reset (section 7.2). The bound on read latency is given in Lukmanier-MRS
block specification, section 11.4.

3 DFI ports
===========

3.1 Commands
------------

A partition issues at most one command a cycle, and every command starts in
phase 0. dfi_cs_n_p0 is low in the cycle of a command and high otherwise, and
dfi_cs_n_p1 is always high. ACT, RD and WR are two-cycle DDR5 commands whose
second half is on dfi_ca_p1. PRE, PREsb, PREab, REFab and REFsb use phase 0
alone, with dfi_ca_p1 zero. Both CA words are zero in a cycle with no
command. Table 6 gives the CA bits (H = 1, L = 0), following the DDR5 command
truth table with chip ID 0, burst length 16, no auto-precharge and no
partial write.

.. table:: Table 6. CA encoding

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
PRE, 5'b01011 for PREsb and PREab, and 5'b10011 for REFab and REFsb. The
order of the commands and their spacing follow the scheduling rules and
timers of Lukmanier-MRS block specification, section 4.

3.2 Write and read data
-----------------------

dfi_wrdata_en is high for the four cycles starting WL cycles after the WR
command. dfi_wrdata carries row 0 bits 159:0, row 0 bits 319:160, row 1 bits
159:0 and row 1 bits 319:160 of the burst, in that order, and holds its last
value in other cycles. A core reset that cuts a burst can load the burst's
next beat in cycle 5 of Table 15. The PHY takes write data only with
dfi_wrdata_en, so that beat is never written.

dfi_rddata_en is high for the four cycles starting RDEN cycles after the RD
command. RDEN must be at most RDWIN - 6, so that the enable comes no later
than the read data, as in DFI. The partition holds at most eight enables
waiting, which is then never fewer than the reads outstanding.

RD commands are at least four cycles apart. A RD that follows the first RD
of a stream (the first after a reset or a read recovery, or one more than 10
cycles after the RD before it) is at least five cycles after it. The PHY
must return each burst as four beats in consecutive rd_clk cycles with
dfi_rddata_valid high, in the beat order of dfi_wrdata and in the order of
the RD commands, and must keep the spacing of the commands. When a RD
follows the one before it by 4 to 10 cycles, its burst must follow the
previous burst after exactly that many cycles less four with
dfi_rddata_valid low, so bursts of RDs four cycles apart are back to back.
RDWIN must be programmed as the number of core cycles from the RD command to
the first beat on dfi_rddata, plus 6. A burst outside that window, a missing
or extra burst, a burst with fewer than four beats, or a burst whose spacing
differs from that of its RD is a fault, which the partition answers by read
recovery (Lukmanier-MRS block specification, section 5.4).

4 Partition interface
=====================

A partition takes one frame a cycle on cmd_valid and cmd_frame. The sender
must hold a queue credit for it, because a frame that finds the queue full is
dropped, unless the head entry leaves in the same cycle, which frees the slot
that the frame then takes. cmd_credit pulses once for every entry that leaves the queue, that
is for every RD, WR, REFab or REFsb granted.

Write rows arrive on wdata with wdata_valid high, two for each WR, in the
order of the WR frames. Rows and WR frames are matched by order only, so a
row may arrive before its frame at this port. The sender must hold a
write-buffer credit for each WR. wbuf_credit pulses once for each write, in
the cycle after its last beat on dfi_wrdata.

Every RD gives exactly four beats on rdata with rdata_valid high, in RD
order. The beats of one read are in order but need not be in consecutive
cycles. When a fault cuts a burst, the beats already sent stay as they are
and the rest of that read is sent as error beats, with rdata_error high and
rdata zero. rdata is not defined while rdata_valid is low.

5 Ring
======

5.1 Packets
-----------

The ring runs from ring_in through the top node (position 0), u_rank0 (1),
u_rank1 (2), u_rank2 (3) and u_rank3 (4), and back through one top register
to ring_out. Each node delays the ring by one ring_clk cycle, so every byte
leaves on ring_out six cycles after it entered on ring_in. A packet is three
consecutive bytes with ring_in_valid high, and packets must be separated by
at least one cycle with ring_in_valid low. The bytes are given in Table 7.

.. table:: Table 7. Ring packet

   ====  =========  =====================================================
   Byte  Bits       Field
   ====  =========  =====================================================
   0     7:6        opcode, 0 write, 1 read, 2 commit, 3 response
   0     5:3        zero
   0     2:0        hop count
   1     7:0        register address
   2     7:0        data
   ====  =========  =====================================================

A node takes a packet whose opcode is not response and whose hop count is
zero, and forwards it as a response with the same address and a new data
byte. A response keeps byte 0 of its request with the opcode set to 3. The
top node answers every packet that it takes with data 0. Every other packet is forwarded with its hop count less one, and
responses pass unchanged. A packet with a hop count above 4 passes every node
and leaves on ring_out as a request with its hop count less five.

The data byte of a response is given by the opcode:

- A write stores the data and returns the register's value after the write.
- A read returns the register's value.
- A commit returns 1 if it started a commit and 0 if one was still pending.

A write that arrives while the node's commit request is high is refused, so
its response carries the unchanged value. Unused addresses and STATUS ignore
writes. Every address of the top node reads as zero and ignores writes.

5.2 Registers
-------------

Each partition's node holds the registers of Table 8. The values are in core
cycles, and a value of 0 acts as 1. The reset values suit DDR5-4000 and are
loaded by a ring reset. The partition's core logic uses copies of these
registers, which a commit loads (section 5.3) and which return to the reset
values only while the core and ring resets are both asserted.

.. table:: Table 8. Partition registers

   =======  ==========  =====  =====  ===================================================
   Address  Name        Reset  Width  Meaning
   =======  ==========  =====  =====  ===================================================
   0x00     tRCD        16     8      ACT to RD or WR, same bank
   0x01     tRP         16     8      PRE to ACT, same bank
   0x02     tRAS        32     8      ACT to PRE, same bank
   0x03     tRC         48     8      ACT to ACT, same bank
   0x04     tRTP        8      8      RD to PRE, same bank
   0x05     tWR         53     8      WR command to PRE, same bank, including WL and
                                      the burst
   0x06     tCCD_S      4      8      column to column of one kind, any bank group
   0x07     tCCD_L      5      8      RD to RD, same bank group
   0x08     tCCD_L_WR   10     8      WR to WR, same bank group
   0x09     tWTR_S      26     8      WR to RD, any bank group
   0x0A     tWTR_L      33     8      WR to RD, same bank group
   0x0B     tRRD_S      4      8      ACT to ACT, any bank group
   0x0C     tRRD_L      5      8      ACT to ACT, same bank group
   0x0D     tFAW        20     8      window of four ACTs
   0x0E     tRTW        6      8      RD to WR, any bank group
   0x0F     tRFC_LO     39     8      REFab to any command, bits 7:0 (295 cycles)
   0x10     tRFC_HI     1      2      tRFC bits 9:8
   0x11     tRFCSB_LO   130    8      REFsb to the refreshed banks, bits 7:0
   0x12     tRFCSB_HI   0      2      tRFCsb bits 9:8
   0x13     WL          17     8      WR command to the first cycle of dfi_wrdata_en
   0x14     RDEN        18     8      RD command to the first cycle of dfi_rddata_en,
                                      at most RDWIN - 6 (section 3.2)
   0x15     RDWIN       28     8      RD command to the latest cycle for its first beat
                                      on rdata (section 3.2)
   0x16     STATUS      0      1      read only, bit 0 set while a commit is pending
   =======  ==========  =====  =====  ===================================================

tRFC_HI and tRFCSB_HI store and return all eight bits, of which only bits 1:0
are used. Addresses 0x17 to 0xFF read as zero. tRREFD, the spacing of a
same-bank refresh from the next REFsb or ACT to another bank, has no
register. It is fixed at 30 cycles (Lukmanier-MRS block specification,
Table 4).

5.3 Commit
----------

Ring writes change only the node's registers. A commit packet, whose address
and data are ignored, raises the node's commit request. The partition's core
logic then copies every register into its parameter copies at one core_clk
edge, at most four core cycles after the ring_clk edge at which the node
takes the commit's data byte. STATUS bit 0 is set from that ring_clk edge
until the request and acknowledge have both fallen, at most eight ring_clk
cycles, and a new commit can start only after it clears. A write while
STATUS bit 0 is set can be refused, and its response then carries the
unchanged value. Each partition commits only on its own commit packet, so a
change to all four partitions takes four commits and lands at four different
times.

A timer that is already running keeps its remaining time, and each command
granted after the copy edge loads the new values. WL, RDEN and RDWIN must be
changed only while the partition has no RD or WR outstanding on the DFI
port, because reads and writes in flight keep the old delays while their
read window and write beats follow the new ones.

6 Requests on one address or resource
=====================================

Two requests meet on one address when they name the same pseudo-rank, bank
group, bank, row and column, which is one burst of one DRAM device. The block
keeps no copy of DRAM data. No read is answered from a write buffer. Its data
always comes from the DRAM, and every outcome that depends on data therefore
follows from the order of the column commands on the DFI port. Frames for the
two pseudo-ranks of a subchannel reach different devices and meet only in the
credits, the write steering and the read merge of their subchannel.

Each case is given with the rule that decides it, the result at the ports and
its bound. Bounds are in core cycles unless another clock is named, use the
parameters of Table 8, and give the least spacing unless they are called
exact. Where the order is free, either order is correct.

6.1 One bank or one burst
-------------------------

Within one partition, RD, WR, REFab and REFsb leave the queue in arrival
order, and ACT and PRE are issued ahead under the three hazard rules of
Lukmanier-MRS block specification, section 4.1. Each RD, WR, REFab and REFsb
returns its queue credit as it leaves (section 2.2), and read bursts return
on host{s}_rdata in the order of the RD frames. Two accesses that meet on one
bank have the outcomes of Table 9, where A is the older access and B the
younger, on rows X and Y of that bank when their rows differ.

.. table:: Table 9. Two accesses on one bank or burst

   ========================  ===================================  ===================================  ======================
   Case                      Rule                                 Result at the ports                  Bound
   ========================  ===================================  ===================================  ======================
   RD after WR, one burst    Arrival order. The WR leaves the     WR, then RD. The RD returns the      RD at least
                             head only with both of its rows in   WR's data, read from the DRAM.       max(tWTR_L, tWTR_S)
                             a write buffer, and the RD waits                                          after the WR
                             behind it. No data is forwarded.
   WR after RD, one burst    Arrival order.                       RD, then WR. The RD returns the      WR at least tRTW after
                                                                  data from before the WR.             the RD
   WR after WR, one burst    Arrival order. The rows fill the     Both WRs and their bursts in         second WR at least
                             two write buffers in turn, and the   arrival order. The later WR's data   max(tCCD_L_WR, tCCD_S)
                             bursts leave them in WR order.       remains in the DRAM.                 after the first
   RD after RD, one burst    Arrival order.                       Both RDs return the DRAM's data, in  second RD at least
                                                                  arrival order.                       max(tCCD_L, tCCD_S, 4)
                                                                                                       after the first
   Two accesses, one row     An entry records a hit when its row  ACT unless the row is open, then A   A at least tRCD after
                             is open as it arrives or when an     and B with no PRE of the bank        the ACT, and B after A
                             ACT to that row is granted for any   between them, provided no access to  as in the rows above
                             entry, and one ACT serves both.      another row of the bank lies
                             Hazard rule 1 holds back every PRE   between them in the queue.
                             of the bank by a younger entry
                             while an older one hits.
   Rows X, Y, X in order     Arrival order. Hazard rule 1         ACT X unless row X is open, then A,  each step as for two
                             protects only the hits of older      PRE, ACT Y, the access to row Y,     rows with X open
                             entries. The access to row Y         PRE, ACT X and B.
                             therefore closes row X although the
                             third access hits it.
   Two rows, none or X open  Hazard rule 2 holds B's ACT while A  ACT X unless row X is open, then A,  PRE at least tRTP
                             needs row X, and hazard rule 1       PRE, ACT Y and B.                    after a RD or tWR
                             holds B's PRE while A hits.                                               after a WR, and tRAS
                                                                                                       after ACT X. ACT Y at
                                                                                                       least tRP after the
                                                                                                       PRE and tRC after ACT
                                                                                                       X. B at least tRCD
                                                                                                       after ACT Y.
   Two rows, third row open  Either entry's PRE may close the     PRE, then as for two rows with none  each step as for two
                             third row. The order is free,        open.                                rows with X open
                             because both are the same command
                             at the port.
   Two rows, row Y open      Hazard rule 1 protects only older    PRE, ACT X, A, PRE, ACT Y and B.     each step as for two
                             hits, and A's PRE closes the row                                          rows with X open
                             that B hits.
   Frame meets ACT or PRE    An arriving entry takes its bank     An entry that arrives as its row is  none
                             state and open row with every grant  opened issues no second ACT. One
                             up to its own cycle applied.         that arrives as its bank is closed
                                                                  issues no column command before a
                                                                  new ACT.
   Head beside ACT or PRE    One command is issued a cycle. The   The head's command first.            the other one cycle
                             head's RD, WR or refresh takes the                                        later at the earliest
                             cycle when its timers allow it, and
                             otherwise the oldest entry whose
                             ACT or PRE is allowed.
   Other pseudo-rank         Frames with the same bank group,     Neither affects the other's data.    none
                             bank, row and column for the two     The order of the two partitions'
                             pseudo-ranks go to different         DFI commands is free, and read
                             partitions and devices.              bursts still return in host order.
   ========================  ===================================  ===================================  ======================

6.2 Refresh
-----------

The partition issues no refresh of its own. REFab and REFsb frames queue like
accesses, and a refresh covers every bank (REFab) or bank b of every bank
group (REFsb with bank b). A refresh meets other commands of its partition as
in Table 10.

.. table:: Table 10. Refresh beside other commands

   ========================  ===================================  ===================================  ======================
   Case                      Rule                                 Result at the ports                  Bound
   ========================  ===================================  ===================================  ======================
   Refresh, banks closed     A refresh at the head needs every    REFab or REFsb with no precharge.    at least tRP after a
                             covered bank closed and its ACT                                           PRE and tRC after an
                             counter expired.                                                          ACT of a covered bank
   Refresh behind access     Arrival order. The refresh's PREab   The access, then PREab or PREsb if   PREab or PREsb at
                             or PREsb waits while an older entry  a covered bank is open, then the     least tRTP or tWR
                             hits a covered bank, and needs the   refresh.                             after the access, and
                             PRE counter of every covered bank                                         the refresh at least
                             expired, closed banks included.                                           tRP after it
   Open row, covered bank    The refresh's PREab or PREsb closes  PREab or PREsb, the refresh, then    as for an access
                             every open covered bank, also one    an ACT of the row again for the      behind a refresh
                             that a younger entry hits. A         younger access.
                             younger entry may also close a
                             covered bank with its own PRE ahead
                             of the refresh.
   Access behind refresh     Hazard rule 3 holds the ACT of a     The refresh, ACT, then the access.   ACT at least tRFC
                             covered bank until the refresh has                                        after a REFab or
                             left the queue, and the column                                            tRFCsb after a REFsb
                             command follows the refresh in
                             queue order.
   Bank not covered, REFsb   The access's ACT and PRE may be      REFsb, then the access. Its ACT may  an ACT at least
                             issued ahead of the REFsb, and its   come before or after the REFsb, and  tRREFD after the
                             column command follows the REFsb in  that order is free.                  REFsb
                             queue order.
   Two refreshes             Arrival order. The later one needs   Both, in arrival order.              the later at least
                             its covered banks closed and their                                        tRFC or tRFCsb after
                             ACT counters expired.                                                     the earlier if they
                                                                                                       share a bank, and a
                                                                                                       REFsb at least tRREFD
                                                                                                       after a REFsb
   ========================  ===================================  ===================================  ======================

6.3 Host ports, credits and write data
--------------------------------------

Frames, credits and write rows of one subchannel meet as in Table 11. The two
subchannels share none of them.

.. table:: Table 11. Frames, credits and write data

   ========================  ===================================  ===================================  ======================
   Case                      Rule                                 Result at the ports                  Bound
   ========================  ===================================  ===================================  ======================
   Credits at zero           host{s}_cmd_ready needs every count  Every frame of the subchannel        as section 2.2
                             of both partitions of the            waits, also one for the other
                             subchannel at one or more (section   pseudo-rank. No frame, row or burst
                             2.2).                                is lost.
   Take and return at once   A count takes the accepted frame     Both are counted.                    none
                             and adds the return in the same
                             cycle.
   Frame while ready low     It is not transferred.               The frame has no effect. The host    none
                                                                  may hold, change or withdraw it.
   Rows of two pseudo-ranks  Each row goes to the partition of    Rows reach the partitions in frame   none
                             the oldest WR frame of the           order, two for each WR.
                             subchannel whose data is not
                             complete.
   Row in or before frame    Rows are matched to WR frames by     The row is taken for an older WR     none
                             order only.                          that still waits for data, or
                                                                  dropped if none waits. The host
                                                                  must not do this, because every
                                                                  later row of the subchannel then
                                                                  goes to the wrong WR.
   Row with no WR waiting    Rows are matched to WR frames by     Dropped.                             none
                             order only.
   WR waiting for its rows   Rows may follow their frame with     No RD, WR or refresh of that         WR on the DFI port at
                             any gap. The WR waits at the head    partition leaves before the rows.    least 4 cycles after
                             until both have arrived, and every   Only a core reset clears a WR whose  its second row on
                             younger column command and refresh   rows never come.                     host{s}_wdata
                             of the partition waits behind it.
                             ACT and PRE of younger entries go
                             on under the hazard rules.
   Two WRs on dfi_wrdata     WR commands are at least tCCD_S      Bursts in WR order, back to back     second burst at least
                             apart, and each burst starts         when the WRs are four cycles apart.  tCCD_S after the first
                             exactly WL cycles after its WR       tCCD_S must be at least 4, or two
                             (section 3.2).                       bursts overlap on dfi_wrdata.
   Buffer reused             The rows of a WR need a              No row replaces data that has not    none
                             write-buffer credit, which returns   left on dfi_wrdata.
                             only after the last beat of the
                             burst that held the buffer.
   ========================  ===================================  ===================================  ======================

6.4 Read return
---------------

Read bursts meet in the read FIFOs and the merge of their subchannel as in
Table 12. The merge sends bursts in the order in which the subchannel
accepted its RD frames.

.. table:: Table 12. Read bursts

   ========================  ===================================  ===================================  ======================
   Case                      Rule                                 Result at the ports                  Bound
   ========================  ===================================  ===================================  ======================
   Two pseudo-ranks at once  Each partition writes its own read   The older burst first, then the      the younger's first
                             FIFO, in a slot reserved at          younger, with no idle cycle between  row exactly two cycles
                             acceptance. The merge takes the      them once both are complete.         after the older's
                             burst at the head of host order.                                          first row
   Younger burst first       The younger burst waits in its read  Host order holds, and                none for the wait
                             FIFO for every older burst of the    host{s}_rdata_error marks only the
                             other pseudo-rank. A failed read is  rows of the failed read.
                             answered by an error burst in its
                             own place.
   Two subchannels at once   Each subchannel has its own          Both host ports can carry rows in    none
                             credits, host-order FIFO, read       the same cycle. No order holds
                             FIFOs and merge, and nothing is      between the subchannels, and no
                             arbitrated between them.             fairness applies because neither
                                                                  waits for the other. A credit at
                                                                  zero in one does not hold the
                                                                  other's host{s}_cmd_ready low.
   FIFO row write and read   The merge reads a burst's rows only  It cannot occur.                     none
                             from the cycle after its second row
                             was written, and a slot is written
                             again only after its read slot has
                             returned.
   ========================  ===================================  ===================================  ======================

6.5 Ring and parameter copies
-----------------------------

The core logic uses only the parameter copies, which change only at a commit
(section 5.3). Ring packets and commits meet the traffic as in Table 13.

.. table:: Table 13. Ring packets and commits

   ========================  ===================================  ===================================  ======================
   Case                      Rule                                 Result at the ports                  Bound
   ========================  ===================================  ===================================  ======================
   Ring write in traffic     A write changes only the node's      No effect at the DFI or host ports   none
                             register.                            until the next commit of that
                                                                  partition.
   Commit in traffic         The copies change at one core_clk    Later commands follow the new        copy edge as section
                             edge. A running timer keeps its      timings. The other partitions keep   5.3
                             remaining time, and each command     theirs until their own commits.
                             granted after that edge loads the
                             new values.
   WL, RDEN or RDWIN commit  Allowed only while the partition     Otherwise reads and writes in        none
                             has no RD or WR outstanding on the   flight keep the old delays while
                             DFI port.                            their read window and write beats
                                                                  follow the new ones.
   Write during a commit     Refused while the commit request is  The response carries the unchanged   STATUS bit 0 set for
                             high, and can be refused at any      value.                               at most eight ring_clk
                             time while STATUS bit 0 is set.                                           cycles
   Commit during a commit    A new commit starts only after       The response is 0, and there is no   none
                             STATUS bit 0 has cleared.            other effect.
   Packets without a gap     A node finds the start of a packet   The second packet is taken for       six ring_clk cycles
                             only after a cycle with              trailing bytes of the first,         after it entered
                             ring_in_valid low.                   forwarded unchanged by every node,
                                                                  and leaves on ring_out as sent.
   ========================  ===================================  ===================================  ======================

6.6 Resets beside traffic
-------------------------

A reset of one domain meets transfers and commands in flight as in Table 14.
Cycles are counted in the clock of the reset from the edge of its port, and
the cycles in which each reset acts are those of section 7.

.. table:: Table 14. Resets beside traffic

   ========================  ===================================  ===================================  ======================
   Case                      Rule                                 Result at the ports                  Bound
   ========================  ===================================  ===================================  ======================
   Frame or row at reset     The top acts on a core reset two     A frame or row transferred in cycle  as Table 15
                             cycles after core_rst_n falls, and   0 or 1 after the fall is dropped
                             the partitions two cycles after the  with every frame accepted before
                             top.                                 the reset. No RD accepted before
                                                                  the reset is answered, neither with
                                                                  data nor with an error burst.
   Host burst at core reset  The merge is cleared with the top.   A burst whose first row is in cycle  as Table 15
                                                                  2 loses its second row, and no
                                                                  later row follows.
   DFI traffic, core reset   A partition goes on issuing until    Commands and write beats go on to    as Table 15
                             its own reset acts.                  cycle 4. A WR on the port then
                                                                  loses the beats due from cycle 5
                                                                  on, and the DRAM can see its burst
                                                                  cut short or missing.
   Read beats, core reset    The reset starts the read flush of   Beats that arrive after the          none
                             Lukmanier-MRS block specification,   partition's reset has acted are
                             section 5.4.                         discarded, and no beat of a read
                                                                  accepted before the reset reaches
                                                                  the host.
   Access after core reset   host{s}_cmd_ready rises in cycle 3   The frame is taken in cycle 3, not   as Table 15
                             after core_rst_n rises. A RD or WR   in cycle 1 or 2, and its rows may
                             taken then waits in the queue for    follow from cycle 4.
                             PREab and the quiet period.
   Old row after core reset  Rows are matched to WR frames by     A row of a frame accepted before     none
                             order only.                          the reset is taken for the first WR
                                                                  accepted after it, or dropped if
                                                                  none waits. The host must not send
                                                                  it.
   Short core reset          Not allowed (section 7.1).           The top would count a queue credit   at least four cycles
                                                                  that the partition does not hold.
   Reads, read-clock reset   Partition r alone enters read        Every read outstanding at dfi{r}     none
                             recovery (section 7.3).              returns as an error burst in host
                                                                  order. Other commands of partition
                                                                  r and the other partitions go on.
   Beat at read-clock reset  A beat in cycle 0 after rd_rst{r}_n  A read whose burst was cut returns   none
                             falls is written into the            as an error burst. A burst complete
                             dual-clock FIFO, and later beats     by cycle 0 returns its data if the
                             are not.                             core side takes it before recovery
                                                                  starts, and an error burst
                                                                  otherwise. Either outcome is
                                                                  allowed.
   RD granted at a fault     A granted RD is not withdrawn.       The RD is issued on the DFI port     none
                                                                  and returned as an error burst with
                                                                  the other outstanding reads.
   After read-clock reset    Recovery is still active, and the    Beats in the first cycle after       as section 7.3
                             writer then takes only whole         rd_rst{r}_n rises are discarded,
                             bursts.                              and queued reads of partition r
                                                                  wait for recovery to end.
   Traffic, ring reset       The core-side parameter copies keep  Core traffic goes on unchanged.      as Table 16
                             their values.                        Packets on the ring are lost.
   Packet after ring reset   A packet cut by the reset is taken   A packet is lost whole or answered   as Table 16
                             as a tail and dropped. A node        whole, not taken in part.
                             frames packets again once it has
                             left reset.
   Commit, core reset        The core side takes a request that   A commit pending through a core      none
                             is high after its reset as a new     reset takes effect after it, with
                             one.                                 the staged values.
   Commit, ring reset        The ring reset clears the request,   A pending commit completes with the  none
                             and masks the copy before it         staged values or has no effect. The
                             changes the ring-side registers.     copies do not take the reset
                                                                  values.
   Core and ring reset       A core and a ring reset that are     The parameter copies return to the   eight ring_clk cycles
                             low together for at least eight      reset values of Table 8. A shorter   of overlap
                             ring_clk cycles load the reset       overlap may leave them unchanged.
                             values into the copies.
   Core, read-clock resets   Each side of the dual-clock FIFO     Both pointers of that partition's    none
                             clears its Gray pointer only while   FIFO are cleared, and neither reset
                             it also sees the other side's        alone changes them. If a short
                             reset.                               overlap clears one pointer alone,
                                                                  the partition is in read recovery
                                                                  and discards every beat until the
                                                                  pointers agree.
   Loopback at a reset       The loopback stages have no reset.   loopback_out follows loopback_in as  none
                                                                  in section 8.
   ========================  ===================================  ===================================  ======================

7 Resets
========

7.1 Power-up and pulse width
----------------------------

At power-up every reset must be asserted together for at least 8 cycles of
ring_clk, with every clock running, and the resets may then be released in
any order. This clears the Gray pointers of every dual-clock FIFO and returns
the parameter copies to the reset values of Table 8. Every reset asserted
alone must stay low for at least four cycles of its own clock. A partition
enters and leaves core reset two cycles after the top, so a core reset of
fewer than three cycles lets the top leave reset while the partition still
sends the credit pulses and read beats of the traffic that it is dropping.
The top would then count a queue credit that the partition does not hold.
The same power-up sequence is needed after shift mode.

7.2 Core reset
--------------

A core reset clears every queue, credit count, timer, merge, host-order FIFO
and write buffer. Every frame accepted before it is dropped, and no read that
was accepted before it is answered, neither with data nor with an error
burst. A core reset alone leaves the parameter copies and the ring as they
are. The cycles of Table 15 are counted in core_clk.

.. table:: Table 15. Core reset at the ports

   ============  ===========================================================================
   Cycle         Effect
   ============  ===========================================================================
   0             core_rst_n falls
   0 and 1       frames and rows transferred here are dropped with the traffic before the
                 reset, and host{s}_cmd_ready can still be high
   0 to 4        the partitions go on issuing commands and write beats, so a write burst
                 can be cut
   2             host{s}_cmd_ready is low from here, in the first cycle of the top's
                 own reset
   3             host{s}_rdata_valid is low from here, so a burst whose first row was
                 in cycle 2 loses its second row
   5             every DFI output is idle from here (dfi{r}_cs_n_p0 high, CA zero,
                 dfi{r}_rddata_en and dfi{r}_wrdata_en low)
   0             core_rst_n rises
   1 and 2       host{s}_cmd_ready is low
   3             host{s}_cmd_ready is high, and a frame here is the first accepted
   4             the first write row for that frame may be sent
   after 4       each partition issues PREab once every precharge timer has run from its
                 programmed maximum, exactly max(tRAS, tRTP, tWR, tRFC, tRFCsb) + 7
                 cycles after core_rst_n rises, then its next command no sooner than
                 max(tRFC, tRC, RDWIN) + 4 cycles after the PREab, and then its queue
   ============  ===========================================================================

At the reset values the first command after PREab reaches the DFI port about
600 cycles after core_rst_n rises. DFI read beats that arrive after the
reset are discarded until the partition's read path has been flushed. The
host must not send, after core_rst_n rises, a row of a frame accepted before
it fell.

7.3 Read-clock reset
--------------------

A reset on rd_rst{r}_n acts on partition r alone. A beat on dfi{r}_rddata
from cycle 1 after the fall (in rd_clk{r} cycles) is not written into the
partition's dual-clock FIFO. A few core cycles later the partition enters
read recovery. Every read outstanding at its DFI port is returned to the host
as an error burst in host order, no RD is issued, and every beat is
discarded. Other commands of the partition, and the other partitions, go on.
After
rd_rst{r}_n rises, recovery ends once the flush handshake with the rd_clk
side has completed and RDWIN + 4 core cycles have passed since the last RD.
rd_clk{r} must run for the handshake to complete. Reads then resume, and
their beats are taken only as whole bursts that follow a cycle with
dfi{r}_rddata_valid low.

7.4 Ring reset
--------------

The cycles of Table 16 are counted in ring_clk.

.. table:: Table 16. Ring reset at the ports

   ============  ===========================================================================
   Cycle         Effect
   ============  ===========================================================================
   0             ring_rst_n falls
   3             ring_out_valid is low from here, and packets on the ring are lost
   5             every partition's registers hold their reset values, and any commit
                 request is cleared
   0             ring_rst_n rises
   0 to 2        a packet that starts here is lost whole, never taken in part
   3             a packet that starts here is the first one answered
   ============  ===========================================================================

The core-side parameter copies keep their values through a ring reset, and
the core logic goes on with them.

8 Loopback and scan
===================

loopback_out equals loopback_in delayed by exactly two core_clk cycles. The
two stages have no reset, so every reset leaves the bus running as long as
core_clk runs. In shift mode both stages shift as scan registers.

In shift mode scan_mode and scan_en are both 1, and every register shifts on
scan_clk. Functional state is lost, so the power-up reset sequence must
follow before functional traffic.
