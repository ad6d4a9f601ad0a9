..
   ============================================================================
   integration.rst : chip integration notes for Lukmanier-MRS
   ============================================================================

======================================
Lukmanier-MRS integration notes
======================================

1 Design
========

The chip places one mrs_top, which holds four copies of the hardened
partition mrs_rank (u_rank0 to u_rank3) and 20 SRAM macros
(fakeregfile_64x64) for its read FIFOs. The block is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), routes to M7 and has one supply (VDD, VSS).
Its function, ports and registers are given in Lukmanier-MRS block
specification and Lukmanier-MRS interface specification. These notes give
what the chip needs around it.

These notes describe release 1.2, commit 670ad6e, whose design and
figures are those of release 1.1, commit 38f3d17: release 1.2 changes the
flow only (a last hold round after the top's clock ECO, and a thread-count
guard on every stage), and with it run top-route-15 built the top's final
database, DEF and netlist identical byte for byte to those of run clean-1,
a clean build of release 1.1 on a new machine. Release 1.1's release run,
release-2, built both levels with ``make signoff`` from a clean clone with
an empty build folder, and its final databases are identical byte for
byte to those of the partition's run rank-route-10 and the top's run
top-route-14, which a clean clone of the same RTL and flow built earlier.
Their sign-off runs signoff-rank-19 and signoff-top-13 recorded the
figures, which the release run's sign-off found again (SIGNOFF PASS at both
levels, runs signoff-rank-20 and signoff-top-14, and with the release bars
signoff-rank-21 and signoff-top-15). Every figure below names the run that
made it. The hand-off views of section 9 are built by ``make handoff`` from
these databases.

The flow after release 1.2 pins every stage to 8 threads and runs each
openroad stage from a copy of its scripts at a path named by their
content, so that a machine with 8 processors, or a checkout in another
folder, builds the same layout (README, Releases). Run clean-3 built that
layout on a machine with 8 processors and signed it off again (runs
signoff-rank-24 and signoff-top-19), with every recorded figure found
again. Run mend-1 built the same final DEF, netlist and parasitics with
main's flow from other folders.

Release 1.0 (commit c3f1f7b) was signed off by runs signoff-rank-12 and
signoff-top-6 on the final databases of runs rank-route-7 and
top-route-11. Figures that still come from release 1.0 say so.

The partitions are stacked on the east edge with their DFI faces east,
2.16 um apart, with two SRAM columns of ten beside the host strip on the
west. In run top-route-14 the die is 185.328 x 313.200 um (58,045 um2),
and the partition of run rank-route-10 is 139.968 x 75.600 um. No row lies
over the stack, so a net that crosses it carries at least 140.0 um of wire
without a repeater. The top's stack ECO puts a repeater at the stack's face
on each such net that came within 40 ps of the slew limit, 14 repeaters in
run top-route-14.

2 Pins
======

2.1 Edges
---------

The pin edges are set by the pin scripts of each level (flow stages
pins_mrs_top and pins_mrs_rank), which sort the ports by name. The rules
are listed in Table 1. They are unchanged since release 1.0 and made runs
top-route-14 and rank-route-10.
Subchannel 0 takes the north half of the west edge and subchannel 1 the
south half.

.. table:: Table 1. Pin edges

   ========  ===========================================  =====  =========  ===========================
   Level     Ports                                        Edge   Layers     Placed
   ========  ===========================================  =====  =========  ===========================
   mrs_top   host{s}_rdata and host{s}_wdata bits 64k to  west   M4, M6     beside SRAM row k of the
             64k+63                                                         subchannel's half
   mrs_top   other host{s}_* ports                        west   M4, M6     anywhere in the
                                                                            subchannel's half
   mrs_top   core_clk, core_rst_n, loopback_in            west   M4, M6     anywhere on the edge
   mrs_top   dfi{r}_*, rd_clk{r}, rd_rst{r}_n             east   M4, M6     beside partition r, 1 um
                                                                            inside its north and south
                                                                            faces
   mrs_top   loopback_out                                 east   M4, M6     anywhere on the edge
   mrs_top   ring_*, scan_*                               north  M5         anywhere on the edge
   mrs_rank  top interface, core_clk, core_rst_n          west   M4         anywhere on the face
   mrs_rank  dfi_*, rd_clk, rd_rst_n                      east   M4         anywhere on the face
   mrs_rank  ring_in_*, ring_clk, ring_rst_n, scan_in,    north  M5         anywhere on the face
             scan_clk, scan_mode, scan_en
   mrs_rank  ring_out_*, scan_out                         south  M5         anywhere on the face
   ========  ===========================================  =====  =========  ===========================

Pins are two tracks apart on the top and one track apart on the partition,
and stay 2 um from the corners. Within its edge the placer puts each pin
near the logic that it feeds, so the ports of one bus are not contiguous
and the two subchannels' host pins overlap along the west edge.

2.2 Top pins
------------

The pins of the routed top are listed in Table 2. Spans are the range of
pin centres along the edge, in y on the west and east edges and in x on
the north edge, from the die origin. The table and the supply table of
section 7 are generated by ``make pin-tables`` from the final database of
run top-route-14.

.. include:: pins_mrs_top.inc
   :end-before: .. supply pins

2.3 Partition pins
------------------

The partition's signal and supply pins are listed in Tables 3 and 4 for
reference. The chip sees them only through the top. The tables come from
the final database of run rank-route-10.

.. include:: pins_mrs_rank.inc

3 Clocks
========

3.1 Clock ports
---------------

The clocks are listed in Table 5. None is divided or generated inside the
block, and each level muxes scan_clk onto its own clock roots when
scan_mode is 1. rd_clk{r} is asynchronous to every other clock and may
have any phase.

.. table:: Table 5. Clock ports

   ==============  ======  =====  =====================================================
   Port            Period  Edge   Registers
   ==============  ======  =====  =====================================================
   core_clk        1.0 ns  west   host ports, scheduling, DFI command and write data,
                                  SRAMs, loopback, core side of each read FIFO
   rd_clk0 to 3    1.0 ns  east   DFI read capture of partition r, through the east strip
   ring_clk        10 ns   north  ring nodes
   scan_clk        10 ns   north  every register in shift mode
   ==============  ======  =====  =====================================================

3.2 Insertion delay
-------------------

The insertion delay from each clock port to the registers it clocks is
given in Table 6, at the slow corner unless a corner is named. The mean is
the mean register arrival over the top's own registers, next to which the
reference registers of the port budgets are chosen (section 5.2). The
core_clk tree balances the top's registers to the mean clock arrival that
the partition's build measures on its own registers (Lukmanier-MRS block
specification, section 10.3), so its latest and earliest sinks include the
partitions.

.. table:: Table 6. Clock insertion at the top's clock ports

   ===============  =========================  ===========  ========  =========================
   Port             Mean arrival, SS, TT, FF   Latest sink  Skew      Run
   ===============  =========================  ===========  ========  =========================
   core_clk         478.0, 358.1, 289.5 ps     595.2 ps     72.5 ps   signoff-top-13 (mean),
                                                                      top-route-14
   core_clk, flat                              595.2 ps     68.7 ps   top-route-14, both
                                                                      netlists
   rd_clk{r}        no register of the top     189.8 ps     23.2 ps   top-route-14
   rd_clk{r}, flat                             198.4 ps     13.3 ps   top-route-14, both
                                                                      netlists
   ring_clk         370.6, 276.9, 223.0 ps     413.4 ps     34.0 ps   signoff-top-13 (mean),
                                                                      top-route-14
   ring_clk, flat                              426.9 ps     35.2 ps   top-route-14, both
                                                                      netlists
   scan_clk         537.8, 398.1, 318.8 ps     675.0 ps     284.7 ps  signoff-top-13 (mean),
                                                                      top-route-14, shift mode
   ===============  =========================  ===========  ========  =========================

The latest sinks and skews through the hierarchy come from make
top-targets, which counts each partition clock pin with the partition's
own earliest and latest internal insertion, and the flat rows from make
flat-timing on both netlists. Both leave out the sinks of the offset list
(Table 6a). The earliest core_clk sink is the nearest register inside
u_rank3 at 522.7 ps, and the latest is the lock-up latch
scan_lockup_core_6_0 (run top-route-14). Inside a partition the mean
arrival at the slow corner is 312.0 ps on core_clk, 170.8 ps on rd_clk and
144.1 ps on ring_clk (run signoff-rank-19), and the latest sinks are 349.0,
192.4 and 160.3 ps (run rank-route-10). The limits are 600 ps of insertion
and 100 ps of skew through the hierarchy, and the functional clocks meet
both.
scan_clk in shift does not. It reaches the registers with 675.0 ps of
insertion and 284.7 ps of skew through the hierarchy (run top-route-14),
and with 393.3 ps and 146.3 ps inside a partition against 350 ps and
80 ps (run rank-route-10), because neither level balances its entry to
the clock muxes of the functional trees. Table 16 lists it as open. The top's mean
on core_clk includes its early registers and so lies ahead of its balanced
registers (Lukmanier-MRS block specification, section 10.3).

The top clocks three groups of core_clk sinks early on purpose, each from
a tree of its own, for the reasons given in Lukmanier-MRS block
specification, section 10.5. The groups are listed in Table 6a, with their
offsets at the slow corner against the mean arrival of the clock's other
sinks.

.. table:: Table 6a. Scheduled clock offsets of the top, run top-route-14

   ========================================  =====  ==================
   Sinks                                     Count  Offset at SS
   ========================================  =====  ==================
   host and loopback input registers         972    -95.0 to -111.7 ps
   stage after them (loopback second stage   330    -95.5 to -104.0 ps
   and partition frame bits)
   lock-up latch scan_lockup_host_2_0        1      -63.3 ps
   read-FIFO SRAMs                           20     -80.4 to -103.9 ps
   ========================================  =====  ==================

The hand-off's offset list of the top (mrs_top.offsets.tsv) gives each of
these 1,323 sinks with its clock, its offset, its path and its reason. It
is written by make offset-list from the final layout of run top-route-14.
make top-targets measures every listed sink within 0.1 ps of its listed
offset, and flat timing, which counts from the hierarchy's mean, within
12.6 ps (run top-route-14). scan_clk enters each tree above its early
taps, so the offsets hold in shift too. The partition clocks no sink early,
so its offset list is empty.

The top's clock ECO stage gives 10 leaf clock buffers of its latest
registers their SLVT twins, which have the same outline and pins, so that
no port register lies more than 50 ps after the top's mean (run
top-route-14). Sign-off finds the latest port register,
u_merge0.host_rdata[53], 44.6 ps after the mean at the slow corner (run
signoff-top-13). The swaps move clock arrivals, and with them the mean
from which each mode's port budgets count, so a last hold round follows
on the database after the clock ECO: it puts a delay cell on each path
within 5 ps of hold in each mode at each corner, and on this layout finds
none (run top-route-15).

4 Resets
========

Every clock domain has its own active-low reset, listed in Table 7. Each is
asserted and released through a two-stage synchronizer of its own domain,
so it acts two cycles of that clock after the port changes, and each
partition's core and ring logic acts two cycles after the top's.

.. table:: Table 7. Reset ports

   =============  ==========  ==============================  ===========================
   Port           Clock       Path                            Shortest pulse alone
   =============  ==========  ==============================  ===========================
   core_rst_n     core_clk    synchronizer in the top, one    4 core_clk cycles
                              register to the partitions and
                              one inside each
   ring_rst_n     ring_clk    as core_rst_n                   4 ring_clk cycles
   rd_rst{r}_n    rd_clk{r}   wire to partition r, whose      4 rd_clk{r} cycles, with
                              synchronizer takes it           rd_clk{r} running
   =============  ==========  ==============================  ===========================

At power-up and after shift mode every reset must be low together, with
every clock running, for at least 8 ring_clk cycles. This clears the Gray
pointers of the read dual-clock FIFOs and returns the partitions' parameter
copies to their reset values. The resets may then be released in any
order. A core and a ring reset that are low together for at least 8
ring_clk cycles at any other time also return the copies to their reset
values, and a shorter overlap may leave them unchanged. A partition issues its first DRAM command about 600
core cycles after core_rst_n rises, after a precharge-all and a quiet
period at the reset timings. A reset of one domain alone is allowed at any
time, and its effect on traffic is given in Lukmanier-MRS interface
specification, sections 7 and 6.6.

The reset ports are timed as asynchronous inputs: each is bounded to
1000 ps from the port to its first synchronizer stage, without a hold
check.

5 Port budgets
==============

5.1 Budgets
-----------

The port budgets of the top are listed in Table 8. The chip reads them
from the hand-off's SDC of the mode that it times, mrs_top_func.sdc in
func and mrs_top_shift.sdc in shift (section 9), each on the handed-off
netlist mrs_top.v with its SPEF and the partition's views. An input
budget is the latest time after the clock edge at which an input may
settle at the port. An output budget is the time that the chip's path from
the port to its register may take, so the block leaves the rest of the
period. Every minimum is 0, every input is driven by BUFx4_ASAP7_75t_R and
every output drives 5 fF.

A budget of a clock with registers in the top counts from the clock edge
at one register of that clock, which the SDC names with
``-reference_pin``. The reference pins in Table 8 are those of the
release 1.1 hand-off, built by run release-2 from the final database of
run top-route-14. They are chosen on the final layout (section 5.2), so
they change with every routed top, and the chip must use the SDC of the
hand-off that it places. The core_clk reference in func is the clock pin
of a scan lock-up latch, which the choice counts as a register.

.. table:: Table 8. Port budgets of mrs_top

   ======================================  =====  ==========  =========  ==============================================
   Ports                                   Mode   Clock       Max delay  Counted from, hand-off of release-2
   ======================================  =====  ==========  =========  ==============================================
   host{s}_* inputs and outputs            func   core_clk    400 ps     ``scan_lockup_u_read_fifo2_2_1/CLK``
   loopback_in, loopback_out               func   core_clk    400 ps     ``scan_lockup_u_read_fifo2_2_1/CLK``
   dfi{r} command and write data outputs   func   core_clk    450 ps     ``scan_lockup_u_read_fifo2_2_1/CLK``
   dfi{r}_rddata_valid, dfi{r}_rddata      func   rd_clk{r}   450 ps     the rd_clk{r} edge at the port
   ring_in_*, ring_out_*                   func   ring_clk    5 ns       ``u_ring_reset_sync.reset_n_out$_DFF_P_/CLK``
   scan bits of core_clk chains            func   core_clk    500 ps     ``scan_lockup_u_read_fifo2_2_1/CLK``
   scan bits of rd_clk chains              func   rd_clk{r}   500 ps     the rd_clk{r} edge at the port
   scan bits of ring_clk chains            func   ring_clk    5 ns       ``u_ring_reset_sync.reset_n_out$_DFF_P_/CLK``
   every data port                         shift  scan_clk    5 ns       ``u_read_fifo1.beat_data[96]$_DFF_P_/CLK``
   core_rst_n, ring_rst_n, rd_rst{r}_n     func   async       1000 ps    path bound from the port, no hold
   ======================================  =====  ==========  =========  ==============================================

scan_mode and scan_en are held by case analysis (0 in func, 1 in shift)
and carry no budget. dfi{r}_cs_n_p1 and dfi{r}_ca_p0 bits 13:11 are
constants. The outputs of the partitions' chains 0 to 6 are not timed in
func, because a chain carries data only in shift. Their inputs are timed
in func for hold only: scan_en at 0 deselects SI at every load of a chain
input, which make rank-scan-select and top-scan-select show on each
level's database, and the setup budget would leave the wire from the north
edge to the southern partition about 50 ps. The shift SDC defines
scan_clk on all seven clock ports. Each mode's SDC also disables the arcs
of the partition's view from the clock pins that the partition's muxes
block in that mode (scan_clk in func, core_clk, rd_clk and ring_clk in
shift), so the partition's Liberty views serve both modes.

The hand-off SDCs are plain SDC, so the chip needs neither the sign-off
command's procedure file nor the environment variable SIGNOFF_MODE, and
does not read constraints/mrs_top.sdc. They name the objects of
mrs_top.v and hold no comments, so the reasons for the timing exceptions
are given only in that source file. The partition's SDCs
(mrs_rank_func.sdc and mrs_rank_shift.sdc) are made in the same way. They
split each path to the top at half the period, with 500 ps on every port
of the partition's top interface and on its DFI ports.

5.2 Mean clock arrival
----------------------

This section explains how the reference pins of Table 8 were chosen. The
chip does not need to repeat the choice.

The block's source SDC (constraints/mrs_top.sdc, and
constraints/mrs_rank.sdc in the partition) picks its mode from
SIGNOFF_MODE, and without it gives the flow's own mode, in which scan_en
is left free. That mode is not handed off. The source SDC writes every
budget of a clock with registers in the level with the result of
at_mean_arrival CLOCK, a procedure of the sign-off command
(/opt/signoff/sdc.tcl), in place of the bare clock. The procedure works as
follows:

1. With the clocks ideal (before the clock tree), it returns the clock
   alone, and the budget counts from the edge at the port.
2. With a propagated clock tree, it takes every register clock pin that
   CLOCK reaches, at the register's active edge. Clock gates, dividers and
   macro instances are left out, which at the top leaves out the SRAMs and
   the four partitions.
3. For each such pin and corner it takes the latency as the midpoint of
   the earliest and the latest arrival of the clock edge, and averages
   these latencies over the pins for each corner.
4. Among the pins that the clock reaches on a rising edge without
   inversion, it selects the one whose largest deviation from the mean
   over the corners is smallest, and returns
   ``-clock CLOCK -reference_pin PIN``.

A budget thus counts from the clock edge as it reaches a register of mean
insertion inside the block, about the mean arrival of Table 6 after the
edge at the port. Each hand-off SDC was made by reading the source SDC in
its mode on the final database, with the SPEF and all three corners
loaded, and writing it back with write_sdc, which keeps the clock and the
reference pin that the procedure returned. The sign-off command makes its
choice in a session for each corner, so a budget of the hand-off can
differ from sign-off's by the difference in arrival between two registers
of one clock.

A clock with no register of the top's own (rd_clk{r}) gets the clock
alone, so the DFI read data budget counts from the rd_clk{r} edge at the
port. That data must reach the partition's capture registers after their
own read-clock tree. The partition repairs most of that hold inside, and
the top delays the rest by hold buffers, on 32 of its 644 DFI read inputs
in run top-route-14. A chip that checks the budgets against the top's
Liberty views, which have no reference pin, must add the reference
register's arrival (about the mean of Table 6) to every input and output
delay that Table 8 counts from a register, at each corner.

6 Scan
======

The block has 40 scan chains behind one scan_in and one scan_out bit
each, shifted on scan_clk with scan_mode and scan_en at 1. Bits 7:0 are the
top's own chains and bits 8r+15:8r+8 the eight chains of u_rank r. The
chains are listed in Table 9 (make top-scan on the final databases of runs
top-route-14 and rank-route-10, every chain flushed). Polarity 1 means that
scan_out carries the inverse of the bit shifted in. The top's chains 2 and
6 hold five lock-up latches, placed where a chain leaves an early clock
group or passes to another tree (section 3.2), and the lengths do not
count them.

.. table:: Table 9. Scan chains

   ===================  ==========  =========  ========  ===============================
   scan_in, scan_out    Chains      Cells      Polarity  Functional clock outside shift
   ===================  ==========  =========  ========  ===============================
   bits 0 to 6          top 0 to 6  530 each,  0, and 1  core_clk
                                    bit 4 531  on bit 4
   bit 7                top 7       24         0         ring_clk
   bits 8r+8 to 8r+12   u_rank r    955, 963,  1         core_clk
                        0 to 4      955, 955,
                                    955
   bits 8r+13, 8r+14    u_rank r    766, 762   0         rd_clk{r}
                        5, 6
   bit 8r+15            u_rank r 7  202        0         ring_clk
   ===================  ==========  =========  ========  ===============================

The longest chain has 963 cells, so a full load takes 963 scan_clk cycles
(9.63 us at 100 MHz). Every clock gate is open while scan_en is 1. Shift
mode destroys the functional state, so the power-up reset sequence of
section 4 must follow it.

7 Supply and IR drop
====================

The top's supply pins are its M7 straps, 17 for each rail, listed in
Table 10, which the chip grid must reach at every strap (run
top-route-14). The IR analysis of run signoff-top-13 found the same 17 pin
shapes on M7 for each rail. The partitions' M5 straps are joined to the
top's M6 and M7 mesh inside the block.

.. include:: pins_mrs_top.inc
   :start-after: .. supply pins

Static IR drop is limited to 3% of the supply per rail from the chip's
supply to every cell of the block. Inside the block the limit is shared as
2.0% in the top, from its M7 pins, and 1.0% in a partition, from its M5
pins. The block's own drops and the share that they leave to the chip are
given in Table 11. The analysis is static, at the typical corner's
0.70 V, with ideal supplies on every pin shape, and counts the SRAMs with
the 3 mW per macro that the sign-off configuration sets. The sum of the
top's worst drop and the partition's worst drop is taken as the block's
drop, which is pessimistic, since the top's worst points lie among its
SRAMs, not at a partition.

.. table:: Table 11. IR drop per rail

   ====  ============  ================  ===========  =================  ===================
   Rail  Top           Partition         Block        Left to the chip   Runs
   ====  ============  ================  ===========  =================  ===================
   VDD   1.19% (8.33   0.12% (0.84 mV)   1.31%        1.69% (11.8 mV)    signoff-top-13,
         mV)                                                             signoff-rank-19
   VSS   1.11% (7.78   0.12% (0.85 mV)   1.23%        1.77% (12.4 mV)    signoff-top-13,
         mV)                                                             signoff-rank-19
   ====  ============  ================  ===========  =================  ===================

Both levels are within their shares. The chip's drop up to the top's M7
pins must stay within the share left to it, which the figures of the final
run give.

8 Power
=======

The block's power at 1.0 GHz is given in Table 12, from run signoff-top-13
at the typical corner. The activity is that of the testbench's sustained
workload (test=workload, 6,500 ns), in which each subchannel moves 500 read
bursts and 99 write bursts per 1000 cycles, with both pseudo-ranks busy.
It comes from a simulation without cell delays, so glitch power is left
out.

.. table:: Table 12. Power, run signoff-top-13

   ==============================  ==========  ====================================================
   Part                            Power       Source
   ==============================  ==========  ====================================================
   Top's own cells                 11.59 mW    extracted top, workload activity; 5.20 mW of it
                                               in the clock network
   Four partitions                 47.37 mW    11.84 mW each, run signoff-rank-19 on its own
                                               workload
   20 SRAMs                        170.3 mW    estimate: 110.3 mW from the macro's typical
                                               Liberty and 60.0 mW from the 3 mW per macro that
                                               the sign-off configuration adds
   Total                           229.27 mW
   ==============================  ==========  ====================================================

The SRAMs' share rests on a typical-only model of a platform macro and is
an estimate. The split into parts is derived from the run's instance
report (the sum over the top's own cells and over the SRAMs) and its
notes, which count each partition with the power of its own run.

9 Hand-off views
================

9.1 Views
---------

``make handoff`` builds the views of Table 13 in build/handoff, in a
folder for each level (mrs_rank and mrs_top), with the two offset lists
and the folder's own notes (Lukmanier-MRS hand-off views) beside them.
Each view is made from the final database of its level. For release 1.1
make built them in run release-2, from the final databases of runs
rank-route-10 and top-route-14. The views of release 1.0 were built by make from a clean
clone of commit c3f1f7b (run release-1), from final databases whose DEF
and netlist are identical to those of runs rank-route-7 and top-route-11.

.. table:: Table 13. Hand-off views

   =========================  ========  ===============================================================
   View                       Level     Models and leaves out
   =========================  ========  ===============================================================
   LEVEL.gds                  both      the routed layout. The top's holds the partition's layout in
                                        four copies, and each SRAM is an empty cell, since the platform
                                        has no layout for it.
   LEVEL.lef                  both      outline, signal and supply pins. Every layer that the level
                                        routes on is blocked over the whole outline (M1 to M5 in
                                        mrs_rank, M1 to M7 in mrs_top).
   LEVEL.v                    both      the routed netlist with fill and tap cells. The top's
                                        instantiates mrs_rank and fakeregfile_64x64 as cells.
   LEVEL.spef                 both      the level's own wires, one file for the slow, typical and fast
                                        corners, since the kit has one set of extraction rules
   LEVEL_func.sdc,            both      the constraints of each mode with the port budgets resolved
   LEVEL_shift.sdc                      (section 5)
   mrs_rank_CORNER.lib        mrs_rank  the partition's timing at each corner (slow, typical, fast).
                                        Each port is related to its functional clock pin and to
                                        scan_clk, since the partition muxes its clocks inside.
   mrs_top_MODE_CORNER.lib    mrs_top   the top's timing in each mode (func, shift) at each corner,
                                        mrs_top_func_slow.lib to mrs_top_shift_fast.lib, since the
                                        top's SDC cuts the partitions' arcs by mode
   LEVEL.offsets.tsv          both      scheduled clock offsets with clock, sink, offset, path and
                                        reason. The partition's list is empty, and the top's lists
                                        1,323 sinks (section 3.2).
   =========================  ========  ===============================================================

The corners are the kit's slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V,
25 C) and fast (FF, 0.77 V, 0 C). The DEF is not handed off, since the GDS
carries the layout and the LEF the abstract.

Each Liberty view is written by write_timing_model from the routed
database with its SPEF, in a session that loads its own corner alone,
because with several corners loaded every view would get the slow
corner's clock-to-output. The views are written without input drivers,
because write_timing_model would count the driver of a clock port into
every arc, so the chip's own drivers apply. The chip reads the top's view
of the mode that it times. In the shift view every arc is repeated, with
the same values, for all seven clock pins, since the shift SDC defines
scan_clk on each of them, and only the arcs of the pins that carry the
chip's scan clock take effect.

Each SPEF covers the wires of its own level. A flat analysis reads the
top's SPEF and then the partition's once for each instance, with
``read_spef -path u_rank0`` to ``u_rank3``.

Every view that times or powers the SRAMs rests on the platform's
fakeregfile_64x64 Liberty, which has a typical view only (clock to output
218 ps, setup and hold 50 ps). The block's SDC times it at every corner
with a derate of 10% on its delays, so slow-corner and fast-corner timing
through the SRAMs, and every power and IR-drop figure that counts them,
are estimates. The platform's simulation model of the macro has the wrong
ports, and the testbench uses the project's own model with the Liberty's
pins. The chip must replace the macro with a memory that has layout and
characterized corners, with the same pins, before its own sign-off.

The top's DRC ran on 122 of its 608 windows, drawn by the sign-off
command, and its layout check traced metal and vias to the cells' and
blocks' pins without device extraction, since the kit has no LVS deck (run
signoff-top-13). The SRAMs entered both checks as their LEF pins.

9.2 View check
--------------

``make handoff`` ends with the view check (scripts/check_views.sh), which
opens every view in the tool that reads it and fails on a view that is
missing, unreadable or read with a warning. KLayout reads each GDS and
compares its extent with the outline of the LEF, and the top's GDS must
hold four copies of the partition and no empty cell but the SRAM's.
OpenROAD reads each level in each mode: the LEF, the Liberty views, the
netlist linked on them, the SDC and the SPEF, in which every driver with a
load must be annotated. The top is read on the partition's views from the
hand-off folder. ``make handoff-check`` repeats the check on build/handoff.
``make handoff-fault`` runs it on a copy without the partition's GDS and
with the top's func slow Liberty view cut to its first 200,000 bytes, and
passes only when the check fails on exactly those two views.

The check of the release 1.0 hand-off read every view. Its timing at the
slow corner, as read from the hand-off's netlist, SDC and SPEF, is given
in Table 14 (run release-1).

.. table:: Table 14. View check, hand-off of release 1.0 (runs rank-route-7 and top-route-11)

   ========  =====  ===========  ========  ======================  ======================================
   Level     Mode   Setup, SS    Hold, SS  Unannotated drivers     Sign-off at SS
   ========  =====  ===========  ========  ======================  ======================================
   mrs_rank  func   +4.9 ps      +34.3 ps  0 (31 without a load)   setup +4.9 ps, hold +34.3 ps (run
                                                                   signoff-rank-13)
   mrs_rank  shift  +4,328.8 ps  +25.4 ps  0 (31 without a load)   setup +4,328.8 ps, hold +15.3 ps
   mrs_top   func   +19.8 ps     +31.8 ps  0 (285 without a load)  setup +19.3 ps, hold +31.3 ps (run
                                                                   signoff-top-6)
   mrs_top   shift  +4,200.7 ps  +21.3 ps  0 (285 without a load)  setup +4,201.9 ps, hold +22.4 ps
   ========  =====  ===========  ========  ======================  ======================================

The hand-off's figures differ from sign-off's by up to 10.1 ps (the
partition's shift hold) and 0.5 ps in func setup at the top. The hand-off
SDC was written with all three corners loaded, so each of its budgets
counts from one reference register chosen over the three corners, where
sign-off chooses one for each corner (section 5.2), and a difference of
the arrival between two such registers is expected; the cause of each
difference was not traced. The check gives no figure at the fast corner,
where sign-off's hold figures bind (+12.0 ps in the partition, +5.8 ps at
the top). The fault run (make handoff-fault) on this hand-off failed on exactly
the two broken views, with four failures: the partition's GDS was reported
missing and unreadable and its KLayout session unclean, and the top's func
slow Liberty view unreadable; every other view passed (run release-1).

The hand-off of release 1.1 was built by make handoff in the folder of run
release-2, from the final databases of runs rank-route-10 and
top-route-14. Its check read every view with no failure, and its timing at
the slow corner is given in Table 15. The fault run on this hand-off failed
on exactly the two broken views, with the same four failures as in release
1.0.

.. table:: Table 15. View check, hand-off of release 1.1 (run release-2)

   ========  =====  ===========  ========  ======================  ======================================
   Level     Mode   Setup, SS    Hold, SS  Unannotated drivers     Sign-off at SS
   ========  =====  ===========  ========  ======================  ======================================
   mrs_rank  func   +7.5 ps      +25.8 ps  0 (33 without a load)   setup +7.5 ps, hold +26.0 ps (run
                                                                   signoff-rank-21)
   mrs_rank  shift  +4,304.0 ps  +26.6 ps  0 (33 without a load)   setup +4,304.0 ps, hold +14.2 ps
   mrs_top   func   +16.0 ps     +25.0 ps  0 (184 without a load)  setup +16.0 ps, hold +25.0 ps (run
                                                                   signoff-top-15)
   mrs_top   shift  +4,215.9 ps  +25.0 ps  0 (184 without a load)  setup +4,211.7 ps, hold +25.0 ps
   ========  =====  ===========  ========  ======================  ======================================

The figures agree with sign-off's within 0.2 ps, except the partition's
shift hold, which reads 12.4 ps more, and the top's shift setup, 4.2 ps
more. A difference between reference registers is expected, as for
release 1.0, and its cause was not traced. At the fast corner, where the
check gives no figure, sign-off's hold reads +8.0 ps in the partition and
+4.4 ps at the top.

10 Open items
=============

The items open at the time of these notes are listed in Table 16, from
the block's list of open items and its status. Each names its run.

.. table:: Table 16. Open items

   ==========================  ================================================================
   Item                        Figure and run
   ==========================  ================================================================
   Write rate                  99 write bursts per 1000 cycles per subchannel against one
                               burst every two cycles (run signoff-top-13): two write buffers
                               held to their last DFI beat (Lukmanier-MRS block
                               specification, section 7.3)
   scan_clk tree               skew 284.7 ps and insertion 675.0 ps through the hierarchy in
                               shift (run top-route-14), 146.3 ps and 393.3 ps in a partition
                               (run rank-route-10), against 100, 600, 80 and 350 ps
   Flat timing                 setup -7.8 ps at SS on one host input path, hold -0.1 ps at
                               FF, and offsets of 124.3 ps against 120 ps, counted from the
                               hierarchy's mean (run top-route-14)
   Read FIFO error flag        a mutant of the top's read FIFO error flag survives the bench
                               (run signoff-top-13, survivor 17)
   Partition queue mutant      a mutant of the write-shift control in u_rank1's queue
                               survives the top's bench (run signoff-top-13, survivor 106),
                               while the partition's own run leaves no survivor (run
                               signoff-rank-19)
   DRC coverage                the top's DRC ran on 122 of its 608 windows (run
                               signoff-top-13), drawn by the sign-off command
   Read recovery trace         a bounded model of the read check and recovery finds a trace in
                               which recovery ends with a read outstanding after one error
                               beat; it abstracts the read-clock side and has not been
                               confirmed on the design (Top-level verification)
   SRAM model                  typical-only timing and power model of a platform macro
                               without layout (section 9.1)
   ==========================  ================================================================
