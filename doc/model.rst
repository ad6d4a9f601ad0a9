..
   ============================================================================
   model.rst : Murphi models of the picker and the read merge
   ============================================================================

===============================
Lukmanier-MRS protocol models
===============================

1 Models
========

Two Murphi models check the scheduling and read-return protocol of the block
at the smallest size at which requests collide. mrs_picker follows the
mrs_rank picker cycle by cycle. mrs_merge is a message model of the host-order
read merge with its credits, error bursts, read recovery and resets. Both are
checked with rumur, which translates each model into a C verifier.

1.1 Picker
----------

One rule is one core cycle. In that cycle the picker grants at most one
command from the state registered at the start of the cycle, the grant
updates the tables, the head leaves on a column command or refresh, and a
frame may arrive. The model holds the tables of the picker loop in the
specification, section "Scheduling in mrs_rank":

- the queue in arrival order, each RD or WR entry with its two state bits
  (bank open, row hit),
- the bank-open vector and the open-row table,
- the pair relations between entries (shared bank, counting refresh
  coverage, and same row), which are computed from the entry fields,
- the restart after a core reset: every bank taken as open, PREab, then the
  quiet period.

An arriving entry takes its state bits from the bank table with the grant of
the same cycle applied, because the table itself changes only at the end of
the cycle. No other bypass or stall is modelled. A second copy of the bank
state, written only by the commands sent to the DRAM, stands for the DRAM and
keeps its open rows through a core reset.

The sizes are given in Table 1.

.. table:: Table 1. Picker model size

   ====================  =====  ===============================================
   Item                  Value  Reason
   ====================  =====  ===============================================
   Queue entries         3      a refresh and two younger entries
   Bank groups x banks   2 x 2  REFsb covers bank b of both groups, so REFab,
                                REFsb and a single bank all differ
   Rows                  2      a hit and a conflict on one bank
   Core resets           1      from mid-traffic, with banks open
   ====================  =====  ===============================================

Every DDR5 counter is abstracted. In each cycle any command may be held by
its timers, so the picker may grant any command that the hazard rules allow,
provided that every older candidate is taken as held. This covers every
programmed value and every arrangement of the one-cycle-ahead flags, since a
flag can only hold a command back. The head column command may be held in
the same way, which also stands for a WR waiting for its data and for read
recovery.

1.2 Merge
---------

The merge model has one subchannel with its two pseudo-ranks. Its agents are
the host, the top (credits, host-order FIFO, one read FIFO per pseudo-rank
and the merge), the two partitions (queue, outstanding reads, read recovery)
and the two PHYs. A message that arrives in a state that does not expect it
is an error. The messages and the states in which they are errors are listed
in Table 2.

.. table:: Table 2. Messages

   ==================  =================  ===========================================
   Message             From, to           Error when
   ==================  =================  ===========================================
   RD frame            host, top,         the partition queue is full
                       partition
   cmd_credit pulse    partition, top     the top's queue credit count is already
                                          full
   burst on rdata      partition, top     no read of that pseudo-rank is waiting
                                          for a burst
   host read burst     top, host          no read is outstanding at the host, the
                                          read was dropped by a core reset, or the
                                          data belongs to another read
   DFI read burst      PHY, partition     never: with no read outstanding it starts
                                          read recovery, as specified
   ==================  =================  ===========================================

The sizes are given in Table 3.

.. table:: Table 3. Merge model size

   ========================  =====
   Item                      Value
   ========================  =====
   Pseudo-ranks              2
   Read slots per partition  2
   Queue entries             2
   Bursts held at a PHY      3
   Core resets               1
   Read-clock resets         1
   ========================  =====

Data is tracked by marking one read at a time. The host records which read
carries the mark, the PHY returns the mark with that read's burst, and a
burst that reaches the wrong read shows a mark that differs from the host's
record. Reads dropped by a core reset are relabelled as dropped in every
partition and PHY, so an answer to one of them is seen at the host. Error
bursts carry the label of the read that the partition meant to answer, so
they are checked for order like data.

A core reset reaches the top first and the partitions two cycles later, and
leaves them in the same order. The model steps through these four events, so
a partition still runs with its old state while the top is in reset.

2 Properties
============

The properties of each model are listed in Table 4.

.. table:: Table 4. Properties

   ===========  ==============================  ===========================================
   Model        Kind                            Property
   ===========  ==============================  ===========================================
   mrs_picker   assertion on every grant        a column command finds its own row open in
                                                the DRAM, an ACT finds its bank closed, a
                                                refresh finds every covered bank closed
   mrs_picker   assertion on every dequeue      column commands and refreshes leave in
                                                arrival order
   mrs_picker   invariant                       the bank table matches the DRAM, and every
                                                entry's state bits match the bank table,
                                                outside the restart precharge
   mrs_picker   invariant                       with every timer expired, a queue that is
                                                not empty has a command to grant
   mrs_picker   assertion, bounded count        at most 8 commands issue while the head
                                                waits and is not a row hit
   mrs_merge    assertions on messages          Table 2
   mrs_merge    invariant                       outside a core reset every accepted read is
                                                in exactly one place (partition queue,
                                                outstanding at the PHY, read FIFO) and the
                                                credit counts agree with them
   mrs_merge    liveness                        from every state the host can reach a state
                                                with no read outstanding
   both         rumur deadlock check            every state has a successor other than
                                                itself
   ===========  ==============================  ===========================================

Progress of the picker follows from the last two picker properties. A head
entry that hits its row waits only for column timers, which no younger
command loads, so it issues. Any other head entry sees at most 8 commands
before it leaves, so if it never left, commands would stop, every counter
would expire, and the picker would then have a command to grant. The largest
count reached in the model is 5. Rumur's liveness is the weaker "can reach"
form, which is why the picker uses the bounded count.

3 Decisions
===========

The following points are not fixed by the specification and had to be
decided for the models.

- A refresh entry keeps no row and no state bits, so only RD and WR entries
  can block a precharge under hazard rule 1. A PREab or PREsb is granted
  only while one of its banks is open, and it closes every bank it covers.
- A frame needs a free queue entry at the start of its cycle. The
  partition itself gives a frame that arrives while the head leaves the
  freed entry (Lukmanier-MRS interface specification, section 4), but
  behind the top this never happens, because the top sends a frame only
  against a queue credit, which returns after the entry is freed. The model
  leaves the case out.
- Frames reach a partition only with no core reset active. Ready is low
  during the top's reset and in the first cycle after it, and a frame needs
  four more cycles to reach the partition, which leaves reset two cycles
  after the top.
- Bursts return from a PHY in RD order. The window of a read closes before
  the next read's burst can arrive, so a lost burst is seen before any later
  one. Recovery ends only when no burst of an issued read can still arrive,
  which the partition ensures by waiting RDWIN + 4 cycles after its last RD.
  A burst later than that is outside the PHY's contract.
- In the merge model, a burst that arrives while its partition runs with a
  read outstanding is taken for the head read. The window position check is
  not modelled, so the model accepts more than the design does.
- The top's queue credit follows the cmd_credit pulse at once, and a burst
  is moved into the read FIFO as one message. The host discards a half burst
  cut by a core reset, so a burst reaches the host as one message too.

4 Left out
==========

The models leave out the following, each of which is covered by the
testbench and the sign-off checks instead:

- the values of every DDR5 timer and the four-ACT window (timing is checked
  by the DDR5 monitor of the testbench),
- WR frames, write data and the write-buffer credit,
- the dual-clock FIFO, its Gray pointers and the beat positions inside a
  burst (a partial burst is modelled as a lost one),
- the ring and parameter commits,
- the second subchannel, which shares nothing with the first in the merge.

The picker model was first written with each timer flag as a register that a
grant clears and that rises at a free later point. It explored more than 5
million states without finishing in five minutes, so the flags were made
free in every cycle as described in section 1.1. This adds behaviours and
removes none.

5 Results
=========

Both models and their variants are run by make model from the repository
root, outside CI. rumur generates each verifier, which is compiled with
cc -O2 -mcx16. The models use two threads and the variants one, so that
their counterexamples repeat exactly. All six runs take about three minutes
together, and their results are listed in Table 5.

.. table:: Table 5. Model results (rumur 2025.02.02)

   =========================  =======  =========  ===========  =================================
   Run                        Threads  States     Time         Result
   =========================  =======  =========  ===========  =================================
   mrs_picker                 2        1,935,222  66 s         no error
   mrs_merge                  2        44,800     1 s          no error
   picker_rule3               1        1,334,982  70 s         fails as expected (progress)
   picker_arrival             1        567        below 1 s    fails as expected (state bits)
   merge_short_reset          1        171        below 1 s    fails as expected (credit)
   merge_early_recovery       1        6,945      below 1 s    fails as expected (data)
   =========================  =======  =========  ===========  =================================

A run that exceeds 300 s, crashes or prints no result fails, and a variant
fails unless it stops on its own assertion.

6 Counterexamples
=================

Each variant changes one constant of its model. The counterexamples and the
directed test written from each are listed in Table 6.

.. table:: Table 6. Counterexamples

   =====================  =======================================  ==========================  ========================
   Variant                Change and trace                         Failing property            Test case
   =====================  =======================================  ==========================  ========================
   picker_rule3           hazard rule 3 removed: a REFab waits at  bounded count               model_refresh_reopen
                          the head while a younger RD reopens a
                          covered bank after every PREab
   picker_arrival         an arriving entry ignores the grant of   entry state bits            model_arrival_grant
                          its cycle: it records a bank as closed
                          in the cycle of that bank's ACT
   merge_short_reset      the top leaves core reset before the     queue credit message        model_short_core_reset
                          partitions enter it: a partition's last
                          cmd_credit pulse reaches a cleared top
   merge_early_recovery   recovery ends with a burst still due:    data at the host            model_late_burst_recovery
                          a late burst is taken as the next
                          read's data
   =====================  =======================================  ==========================  ========================

With free timer flags the picker_rule3 trace loops on one bank, holding the
refresh by the flags of the other banks. With real counters the loop needs a
second younger entry whose ACT counter runs past the first one, which
happens when tRC exceeds tRAS + tRP + tRRD_S. The test case uses that
setting.

The merge_short_reset variant is the behaviour of the design as specified,
because the specification sets no minimum length for a core reset alone. A
partition enters and leaves core reset two cycles after the top. If
core_rst_n is low for fewer than three core_clk cycles, the top has already
left reset when the partition sends its last cmd_credit pulse and rdata
beats, so the top counts one queue credit too many and can write beats of a
dropped read into its read FIFO. The mrs_merge model assumes that the top
leaves reset only after the partitions have entered it.
