..
   ============================================================================
   design_review.rst : design review findings and their coverage
   ============================================================================

=============
Design review
=============

1 Method
========

The plan was read against the requirements before any design work, in a
review that had no part in the plan and read only those two documents. It worked
concrete cases through the plan (area and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards), recomputed its budgets, and reported only faults that a
failing case shows. A second review of the fixed plan added the cases S1 to
S4. Every finding is fixed in Lukmanier-MRS block specification or
Lukmanier-MRS interface specification, or states why it is not, and names
the run that covers it. Sections in the Fix column are those of the block
specification unless the interface specification is named. Bench runs are
named as in Top-level verification, section 5.

2 Findings
==========

Table 1 lists the findings of the first review.

.. table:: Table 1. First review

   ===  ========  ==================================================  ==================================================  ==================================================
   ID   Severity  Failing case                                        Fix                                                 Test or run
   ===  ========  ==================================================  ==================================================  ==================================================
   R1   high      Ten rows of two 28 um SRAMs in one column need      Seven bands of three SRAMs (about 37 x 208 um),     Floorplan check (make top-check) for macros inside
                  280 um plus halos, 298 to 320 um, in a 290 um die,  each with a placeable pin channel of 4 um, bands    the core, legal placement, orientation and pin
                  and the east macro of each pair faced the back of   2 um apart, and the crossing track count checked    channels. Run top-floorplan-1 for the crossing
                  the west one with no channel for its pins.          at the first floorplan (sections 9.2 and 9.4).      track count, run top-place-1 for the global-route
                                                                                                                          overflow.
   R2   high      ACT to BG2 bank 1 at cycle -10, core reset from 0   On release every bank is taken as open and every    Bench run core_reset, with the DDR5 monitor and a
                  to 3, and a read to that bank in the first cycle    timer as running from its maximum. PREab comes      read and a write from the first cycle after
                  after release. The cleared scheduler sends ACT to   first, then a quiet period of max(tRFC, tRC,        release. Bench run cases, with ACT ten cycles and
                  an open bank inside tRC, breaks tRFC after a REFab  RDWIN) + 4 cycles, and stray beats are              REFab just before a core reset and beats
                  at -3, and takes the beats of a read issued before  discarded. The host sends no row of a frame         returning in the quiet period. Merge model with
                  the reset as the next read's data.                  accepted before the reset (section 2.4).            resets (make model).
   R3   high      DFI read data carries no tag. A burst five cycles   Read recovery returns every outstanding read as an  Bench run phy_faults (late, missing and stray
                  late falls into the next read's window, and a       error burst, issues no read and discards beats      bursts) and bench run rd_reset (reset in
                  read-clock reset that drops A0 and A1 makes A2,     until the longest window has passed and the flush   mid-burst), each checking every later read on the
                  A3, B0 and B1 the data of A. Every later burst      is done, then takes only whole bursts (sections     scoreboard.
                  shifts, all marked valid.                           5.3 and 5.4).
   R4   high      With both pointers at 6 (Gray 0101), a read-clock   Neither reset alone changes a Gray pointer. A       Bench run rd_reset, at any pointer and at several
                  reset clears the write pointer in one edge, so two  one-sided flush freezes the writer with a           read-clock phases. Sign-off crossing and
                  bits change and the core side can see 0100 or       request and acknowledge, and the reader discards    constraint checks of the 700 ps bound.
                  0001. A 1000 ps Gray bound plus skew exceeds one    up to the synchronized pointer. Gray pointers are
                  sampling period.                                    bounded to 700 ps (sections 2.4, 5.4 and 11.5).
   R5   high      Registered ready levels lag five cycles, so with    The top counts queue, write-buffer and read-slot    Bench run credits (back-to-back writes to one
                  one write buffer free W1 to W3 to one pseudo-rank   credits for each partition, returned by one-cycle   pseudo-rank, 32 reads held behind a stalled
                  are accepted and W3's data has no buffer. A         pulses, and host ready is high only when every      pseudo-rank, full queues). Mutants on the credit
                  registered ready cannot see the next frame's        possible target has a credit after the frames       counters.
                  target, so a write to a full pseudo-rank or a 33rd  accepted (interface specification, section 2.2).
                  read is accepted.
   R6   high      REF at the queue head precharges banks 0 and 1. At  Third hazard rule: a younger entry never activates  Picker model (make model) for deadlock and refresh
                  tRP of bank 0 a younger entry reopens it, then      a bank that an older refresh covers (section 4.1).  progress, whose variant without the rule fails.
                  bank 1, and the refresh never becomes legal, so                                                         Bench run refresh, with banks open and younger
                  the subchannel stalls and refresh is missed.                                                            frames to the same banks.
   R7   high      Same-group timings kept per rank either space       tCCD_L, tCCD_L_WR, tWTR_L and tRRD_L are kept by    Bench run cases (WR WR WR and WR WR RD across bank
                  reads 5 cycles apart (400 bursts per 1000 cycles)   one counter for each bank group, loaded by the      groups) with the DDR5 monitor. Bench run workload,
                  or let WR BG0, WR BG1, WR BG0 pass tCCD_S two       grant's bank-group vector (section 4.2).            at least 500 read bursts per 1000 cycles.
                  cycles early and WR BG0, WR BG1, RD BG0 pass
                  tWTR_S where tWTR_L applies.
   R8   medium    A ring reset after an odd number of commits flips   Four-phase commit that acts on a rising request     Bench run ring (ring reset alone and core reset
                  a commit toggle, which the core side takes as a     only. A ring reset clears the request and masks     alone in mid-traffic, timings checked unchanged by
                  commit of default values in mid-traffic. A core     the copy, and a core reset takes a high request as  the DDR5 monitor).
                  reset alone can commit half-staged values.          new (section 6).
   R9   medium    A maximum over all bursts counts host-order waits.  Latency is counted only for a burst at the head of  Bench run latency, which sweeps read-clock phases.
                  A burst of one pseudo-rank waits about 44 cycles    host order with the merge idle when its first beat  Every run prints read_latency_cycles and
                  behind the other's precharge and activate, so the   arrives, and host-order waits are reported apart    read_order_wait_cycles.
                  14-cycle limit fails on a correct design.           (section 11.4).
   R10  medium    Two write buffers held from data arrival to the     None in the design, because the two buffers are     Bench run workload prints
                  last DFI beat allow far fewer write bursts than     required. The bound 3 / (WL + 13) bursts a cycle    write_bursts_per_1000_cycles.
                  one every two cycles.                               for a subchannel, 100 per 1000 cycles at WL 17, is
                                                                      derived and kept as an open item (section 7.3).
   R11  medium    A 4 um host strip holds 1,642 scan flops, port      Host strip of 6 um. The merge reads straight into   Floorplan check (make top-check) of utilization by
                  buffers and taps at 67% or more before hold         the host read register, and the latency table is    region. Bench run latency.
                  buffers. A separate merge register added a cycle    recounted to 13 cycles with 1 spare (sections 9.2
                  that the latency table did not count.               and 11.4).
   ===  ========  ==================================================  ==================================================  ==================================================

Table 2 lists the cases of the second review.

.. table:: Table 2. Second review

   ===  ========  ==================================================  ==================================================  ==================================================
   ID   Severity  Failing case                                        Fix                                                 Test or run
   ===  ========  ==================================================  ==================================================  ==================================================
   S1   high      Reads A and B four cycles apart. The PHY drops A's  Each beat carries its position in the burst and     Bench run phy_faults, with a dropped fourth beat,
                  fourth beat and B's first beat arrives one cycle    the idle cycles before it through the FIFO. The     a dropped first beat and a missing burst inside
                  after it was due, so A is taken as A0, A1, A2, B0   core side requires positions 0 to 3 in order, an    sustained streams, and a lost first beat of a
                  with no error and every later burst shifts.         idle gap equal to the RD spacing less four before   stream's first read.
                                                                      each first beat, and a three-cycle window that
                                                                      closes before the next read's earliest beat. RD
                                                                      commands stay four cycles apart, and five after
                                                                      a stream's first RD (sections 4.1, 5.2 and 5.3).
   S2   high      A reset asserted asynchronously into logic that     mrs_reset_sync samples each reset port with two     Sign-off crossing check of the reset scheme. Bench
                  takes it synchronously can reach some pointer or    plain flip-flops, so assertion is synchronous too   runs core_reset, rd_reset and ring.
                  state bits a cycle before others.                   and every reset path is timed (section 2.3).
   S3   medium    A commit pending during a core reset is either      After a core reset a request that is still high is  Bench run ring, with a commit pending across a
                  never acknowledged or acknowledged without taking   taken as new and committed (section 6).             core reset.
                  effect.
   S4   medium    The plan both drops reads on a core reset and       A core reset drops every accepted read with no      Bench run core_reset. Merge model with resets
                  returns them as error bursts, so the host cannot    response, and only the flush steps of read          (make model).
                  tell how many bursts will come.                     recovery follow it (sections 2.4 and 5.4).
   ===  ========  ==================================================  ==================================================  ==================================================

Table 3 lists the findings of the review of the redrawn top floorplan (two
SRAM columns beside the host strip and the partition stack on the east
edge). The review had no part in the redraw and read only the requirements,
the floorplan and power grid sections of the block specification, the
floorplan picture, the crossing-track report and the floorplan scripts.

.. table:: Table 3. Floorplan review

   ===  ========  ==================================================  ==================================================  ==================================================
   ID   Severity  Failing case                                        Fix                                                 Test or run
   ===  ========  ==================================================  ==================================================  ==================================================
   F1   high      The region of 14,098 um2 reaches 52% only at a      The width is sized at a growth of 1.35, and the     Utilization target (make top-targets) on the
                  growth of 1.40 from synthesis, which the run        loopback column narrowed from 4 to 2.16 um. The     routed top. Run top-floorplan-5 for the outline.
                  records did not derive; rounding the width took it  die was 181.872 um wide, and 184.032 um once the
                  to 51.9%.                                           east strip grew (run top-groute-4, section 9.1).
   F2   medium    Partitions placed on the 0.054 um site grid sit     Not a fault of the scripts: macros and outlines go  Run top-floorplan-5 (partitions at x 39.312 um,
                  half an M5 track off the top's tracks.              on the 0.432 um grid, which holds both the site     910 x 0.432).
                                                                      and the 0.048 um M4 and M5 pitch.
   F3   medium    The via stacks under the M5 pair 0.25 um west of    The core M5 pairs are offset so that one sits half  Run top-floorplan-5; global-route congestion at
                  the partitions' west faces block about 40% of the   a pitch west of the partitions' west faces, and     the west faces in run top-groute-4.
                  M4 tracks to their 530 pins. Table 7a counted the   one more pair feeds the east strip. Table 7a
                  M4 tracks through the SRAM gaps without those       counts M4 through the gaps as at most 225 tracks.
                  stacks.
   F4   medium    The partition pitch of 77.76 um drifts against the  No rows in the gaps and at the stack's ends, so     Run top-floorplan-5 (32 rows cut); static IR drop
                  5.4 um M6 mesh, so three of the five strips beside  that no cell sits where no M6 strap passes.         at sign-off.
                  the partitions get no strap, and cells there would  (Placement blockages there counted against the
                  hang on 140 um of M1 and M2 rails.                  loopback region in global placement, which then
                                                                      diverged.)
   F5   low       If the read packing sits east of the SRAM columns,  Table 7a counts up to 2,350 nets over the east      Global-route overflow across the columns in run
                  1,280 SRAM write-data nets cross the east column,   column, 57% of its free tracks.                     top-groute-4.
                  not 640.
   F6   low       The die is 1.72:1 against about 1.6:1. At the       Kept: the partition's outline is fixed by its       Listed as a deviation in section 9.1.
                  stack's height a 1.6:1 die would be 61,309 um2,      routed database, and reshaping it would redo its
                  over the 61,000 um2 limit.                           whole layout. The die stays within its area
                                                                       limit.
   ===  ========  ==================================================  ==================================================  ==================================================

Table 4 lists the findings of the design review of the clock-offset
revision (section 10.5 of the block specification), made before release
1.1 against the requirements, the revision and the sign-off command's
timing rules. Where the revision gave no figure, the review assumed FF
delays of about half of SS.

.. table:: Table 4. Clock-offset review

   ===  ========  ==================================================  ==================================================  ==================================================
   ID   Severity  Failing case                                        Fix                                                 Test or run
   ===  ========  ==================================================  ==================================================  ==================================================
   O1   high      No top register is on rd_clk, so the top counts     The partition counts its DFI read budget from its   Hold groups of the top before repair: no DFI
                  the DFI inputs' 0 ps minimum from the port edge,    rd_clk pin, with a minimum of 35 ps, the earliest   group (run top-route-12). Partition hold-buffer
                  while the partition's capture registers sit about   that its setup at SS leaves room to repair: a       share 6.80% (run rank-route-8). Flat timing at FF
                  185 ps behind it. An 80 ps capture offset still     minimum of -10 ps took 514 ps of delay at SS and    (run top-route-12). The -10 ps try is in run
                  leaves about 120 ps of delay per pin at SS for 644  missed setup by 86.5 ps, since a delay buffer is    rank-route-8.
                  pins, so the top's delay cells stay.                four times slower at SS than at FF. The capture
                                                                      registers stay balanced (section 11.2).
   O2   medium    Moving 976 of about 5,000 registers early by O      Every offset is sized at FF by its group's least    Hold groups at SS and FF after the tree: 4 host
                  moves the mean by 0.2 O, so an input gains 0.86 O;  early sink, with the mean's shift included (the     inputs under 0 ps, against 976 in run top-route-10
                  at FF the miss is about 26 ps, so 60 ps at SS       early registers are a third of the top's 3,711,     (run top-route-12). Sign-off clocks check and the
                  misses FF, and the unmoved port registers end 12    and the host group needs 44 ps at FF); no sink      clock-tree target check, offsets within 105.2 ps
                                                                                                                          (runs signoff-top-12 and top-route-13).
                  to 16 ps late of the new mean.                      leads by more than 105 ps at SS (section 10.5).
   O3   medium    Paths launched by the early host registers carry    Timed at FF on the tree: the stage after the early  Hold groups by start group after the tree and the
                  the offset: host write data into the write-data     registers through buffers and inverters alone       hold-buffer share at global route (run
                  registers has about 65 ps at SS and 30 ps at FF     (loopback second stage, partition frame bits)       top-route-12). The tree try without the second
                  against about 88 and 49 ps needed.                  missed hold by up to 35 ps, while its own outputs   stage is in run top-cts-2.
                                                                      had 67 to 119 ps to spare, so it moves onto the
                                                                      early tree. The host write data registers drive
                                                                      partition pins with 32 ps of hold left.
   O4   low       A chain ordered by leaf steps from an early leaf    Chains are ordered again after the trees, by tree   Shift hold at FF in sign-off; the scan shift
                  to an ordinary leaf of one tree; at FF with about   and leaf with the early group first, and a lock-up  simulation of every chain and its broken copies,
                  36 ps of offset each such step is about 21 ps       latch (DLLx1) stands wherever a chain leaves a      among them a latch with its clock held high (make
                  short in shift.                                     tree or an offset group (section 13).               top-scan, run top-route-12).
   ===  ========  ==================================================  ==================================================  ==================================================
