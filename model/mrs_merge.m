-- =============================================================================
-- mrs_merge.m : host-order read merge, recovery and resets
-- =============================================================================

const
  RANKS   : 2;
  SLOTS   : 2;
  QUEUE   : 2;
  HOST    : 4;

  -- 0 as specified, 1 core reset answers dropped reads,
  -- 2 a missed window starts no recovery, 3 recovery ends with bursts in flight
  MUTANT  : 0;

type
  rank_id     : 0..RANKS-1;
  slot_count  : 0..SLOTS;
  queue_count : 0..QUEUE;
  host_count  : 0..HOST;
  mode_type   : enum { NORMAL, RECOVER };

  burst : record
    mark  : boolean;
    failed : boolean;
  end;

  flight : record
    mark : boolean;
    late : boolean;
  end;

  order_entry : record
    rank : rank_id;
    mark : boolean;
  end;

  partition : record
    mode        : mode_type;
    queue       : array [0..QUEUE-1] of boolean;
    queued      : queue_count;
    issued      : array [0..SLOTS-1] of boolean;
    outstanding : slot_count;
    phy         : array [0..SLOTS-1] of flight;
    in_flight   : slot_count;
    read_reset  : boolean;
  end;

  top_fifo : record
    slot  : array [0..SLOTS-1] of burst;
    held  : slot_count;
  end;

var
  parts         : array [rank_id] of partition;
  fifos         : array [rank_id] of top_fifo;
  slot_credit   : array [rank_id] of slot_count;
  queue_credit  : array [rank_id] of queue_count;
  order         : array [0..HOST-1] of order_entry;
  ordered       : host_count;
  expected      : array [0..HOST-1] of boolean;
  pending       : host_count;
  core_reset    : boolean;
  core_budget   : 0..1;
  read_budget   : 0..1;

-- =============================================================================
-- Utility functions
-- =============================================================================

-- One read at a time carries the mark, so a burst matched to the wrong read
-- shows up as a mark that differs from the host's record.
function mark_live() : boolean;
begin
  for i : 0..HOST-1 do
    if i < pending then
      if expected[i] then return true; end;
    end;
    if i < ordered then
      if order[i].mark then return true; end;
    end;
  end;
  for r : rank_id do
    for i : 0..QUEUE-1 do
      if i < parts[r].queued then
        if parts[r].queue[i] then return true; end;
      end;
    end;
    for i : 0..SLOTS-1 do
      if i < parts[r].outstanding then
        if parts[r].issued[i] then return true; end;
      end;
      if i < parts[r].in_flight then
        if parts[r].phy[i].mark then return true; end;
      end;
      if i < fifos[r].held then
        if fifos[r].slot[i].mark then return true; end;
      end;
    end;
  end;
  return false;
end;

procedure fifo_push(r : rank_id; mark : boolean; failed : boolean);
begin
  assert fifos[r].held < SLOTS "read slot overflow";
  fifos[r].slot[fifos[r].held].mark := mark;
  fifos[r].slot[fifos[r].held].failed := failed;
  fifos[r].held := fifos[r].held + 1;
end;

procedure outstanding_pop(r : rank_id);
begin
  for i : 0..SLOTS-2 do
    parts[r].issued[i] := parts[r].issued[i + 1];
  end;
  undefine parts[r].issued[SLOTS - 1];
  parts[r].outstanding := parts[r].outstanding - 1;
end;

procedure flight_pop(r : rank_id);
begin
  for i : 0..SLOTS-2 do
    parts[r].phy[i] := parts[r].phy[i + 1];
  end;
  undefine parts[r].phy[SLOTS - 1];
  parts[r].in_flight := parts[r].in_flight - 1;
end;

-- a window closed with no beat
procedure window_miss(r : rank_id);
begin
  if MUTANT != 2 & !core_reset & parts[r].mode = NORMAL & parts[r].outstanding > 0 then
    parts[r].mode := RECOVER;
  end;
end;

-- =============================================================================
-- Host and top
-- =============================================================================

ruleset r : rank_id; mark : boolean do
rule "host sends RD"
  !core_reset &
  slot_credit[0] > 0 & slot_credit[1] > 0 &
  queue_credit[0] > 0 & queue_credit[1] > 0 &
  !(mark & mark_live())
==>
begin
  order[ordered].rank := r;
  order[ordered].mark := mark;
  ordered := ordered + 1;
  expected[pending] := mark;
  pending := pending + 1;
  slot_credit[r] := slot_credit[r] - 1;
  queue_credit[r] := queue_credit[r] - 1;
  parts[r].queue[parts[r].queued] := mark;
  parts[r].queued := parts[r].queued + 1;
end;
end;

rule "merge answers host"
  !core_reset & ordered > 0 & fifos[order[0].rank].held > 0
==>
var
  r      : rank_id;
  answer : burst;
begin
  r := order[0].rank;
  answer := fifos[r].slot[0];

  -- host check
  assert pending > 0 "answer with no read outstanding";
  assert answer.mark = expected[0] "answer matched to the wrong read";
  for i : 0..HOST-2 do
    expected[i] := expected[i + 1];
    order[i] := order[i + 1];
  end;
  undefine expected[HOST - 1];
  undefine order[HOST - 1];
  pending := pending - 1;
  ordered := ordered - 1;

  -- slot freed after the second row
  for i : 0..SLOTS-2 do
    fifos[r].slot[i] := fifos[r].slot[i + 1];
  end;
  undefine fifos[r].slot[SLOTS - 1];
  fifos[r].held := fifos[r].held - 1;
  slot_credit[r] := slot_credit[r] + 1;
end;

-- =============================================================================
-- Partition
-- =============================================================================

ruleset r : rank_id do

rule "issue RD"
  !core_reset & parts[r].mode = NORMAL & parts[r].queued > 0
==>
var mark : boolean;
begin
  mark := parts[r].queue[0];
  for i : 0..QUEUE-2 do
    parts[r].queue[i] := parts[r].queue[i + 1];
  end;
  undefine parts[r].queue[QUEUE - 1];
  parts[r].queued := parts[r].queued - 1;
  queue_credit[r] := queue_credit[r] + 1;

  assert parts[r].outstanding < SLOTS & parts[r].in_flight < SLOTS "too many reads at the PHY";
  parts[r].issued[parts[r].outstanding] := mark;
  parts[r].outstanding := parts[r].outstanding + 1;
  parts[r].phy[parts[r].in_flight].mark := mark;
  parts[r].phy[parts[r].in_flight].late := false;
  parts[r].in_flight := parts[r].in_flight + 1;
end;

rule "PHY returns burst"
  parts[r].in_flight > 0
==>
var beat : flight;
begin
  beat := parts[r].phy[0];
  flight_pop(r);
  if core_reset | parts[r].read_reset | parts[r].mode = RECOVER then
    -- discarded
  elsif parts[r].outstanding = 0 then
    parts[r].mode := RECOVER;
  else
    fifo_push(r, beat.mark, false);
    outstanding_pop(r);
  end;
end;

rule "PHY burst late"
  parts[r].in_flight > 0 & !parts[r].phy[0].late
==>
begin
  parts[r].phy[0].late := true;
  window_miss(r);
end;

rule "PHY drops burst"
  parts[r].in_flight > 0
==>
begin
  flight_pop(r);
  window_miss(r);
end;

rule "error burst"
  !core_reset & parts[r].mode = RECOVER & parts[r].outstanding > 0
==>
begin
  fifo_push(r, parts[r].issued[0], true);
  outstanding_pop(r);
end;

-- The return window has passed after the last RD, so no burst of an issued
-- read can still arrive. The flush handshake needs the read clock out of reset.
rule "recovery ends"
  !core_reset & parts[r].mode = RECOVER & parts[r].outstanding = 0 &
  (parts[r].in_flight = 0 | MUTANT = 3) & !parts[r].read_reset
==>
begin
  parts[r].mode := NORMAL;
end;

rule "read-clock reset asserted"
  read_budget > 0 & !parts[r].read_reset
==>
begin
  read_budget := read_budget - 1;
  parts[r].read_reset := true;
  if !core_reset then
    parts[r].mode := RECOVER;
  end;
end;

rule "read-clock reset released"
  parts[r].read_reset
==>
begin
  parts[r].read_reset := false;
end;

end;

-- =============================================================================
-- Core reset
-- =============================================================================

rule "core reset asserted"
  core_budget > 0 & !core_reset
==>
begin
  core_budget := 0;
  core_reset := true;

  -- the host drops every read it has not been answered
  undefine expected;
  pending := 0;

  if MUTANT = 1 then
    -- partitions answer their reads with error bursts and the merge carries on
    for r : rank_id do
      for i : 0..QUEUE-1 do
        if i < parts[r].queued & fifos[r].held < SLOTS then
          fifo_push(r, parts[r].queue[i], true);
        end;
      end;
      for i : 0..SLOTS-1 do
        if i < parts[r].outstanding & fifos[r].held < SLOTS then
          fifo_push(r, parts[r].issued[i], true);
        end;
      end;
      undefine parts[r].queue;
      parts[r].queued := 0;
      queue_credit[r] := QUEUE;
      undefine parts[r].issued;
      parts[r].outstanding := 0;
      parts[r].mode := RECOVER;
    end;
  else
    undefine order;
    ordered := 0;
    for r : rank_id do
      undefine parts[r].queue;
      parts[r].queued := 0;
      undefine parts[r].issued;
      parts[r].outstanding := 0;
      parts[r].mode := RECOVER;
      undefine fifos[r].slot;
      fifos[r].held := 0;
      slot_credit[r] := SLOTS;
      queue_credit[r] := QUEUE;
    end;
  end;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "power-up"
begin
  for r : rank_id do
    parts[r].mode := NORMAL;
    undefine parts[r].queue;
    parts[r].queued := 0;
    undefine parts[r].issued;
    parts[r].outstanding := 0;
    undefine parts[r].phy;
    parts[r].in_flight := 0;
    parts[r].read_reset := false;
    undefine fifos[r].slot;
    fifos[r].held := 0;
    slot_credit[r] := SLOTS;
    queue_credit[r] := QUEUE;
  end;
  undefine order;
  ordered := 0;
  undefine expected;
  pending := 0;
  core_reset := false;
  core_budget := 1;
  read_budget := 1;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "read slots balance"
  forall r : rank_id do
    core_reset |
    fifos[r].held + parts[r].queued + parts[r].outstanding = SLOTS - slot_credit[r]
  end;

liveness "every read answered"
  pending = 0;
