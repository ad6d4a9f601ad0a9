-- =============================================================================
-- mrs_merge.m : host-order read merge, recovery and resets
-- =============================================================================

const
  SLOTS  : 2;
  QUEUE  : 2;
  HOST   : 4;
  FLIGHT : 3;

  -- 0 as specified, 1 core reset shorter than the partition reset delay,
  -- 2 read recovery ends while a burst can still arrive
  MUTANT : 0;

type
  rank_id    : scalarset(2);
  slot_count : 0..SLOTS;
  slot_index : 0..SLOTS-1;
  queue_count: 0..QUEUE;
  queue_index: 0..QUEUE-1;
  host_count : 0..HOST;
  host_index : 0..HOST-1;
  flight_count : 0..FLIGHT;
  flight_index : 0..FLIGHT-1;

  -- data of a read as the host sees it, DROPPED once a core reset has dropped it
  value      : enum { PLAIN, MARKED, DROPPED };
  mode_type  : enum { RUNNING, RECOVERING };

  -- core reset: top and partitions enter and leave two cycles apart
  reset_step : enum { IDLE, TOP_ONLY, BOTH, PARTITIONS_ONLY, TOP_RELEASED_EARLY };

  burst : record
    data  : value;
    failed : boolean;
  end;

  partition : record
    queue       : array [queue_index] of value;
    queued      : queue_count;
    issued      : array [slot_index] of value;
    outstanding : slot_count;
    mode        : mode_type;
  end;

  phy : record
    flight     : array [flight_index] of value;
    count      : flight_count;
    read_reset : boolean;
  end;

  read_fifo : record
    slot : array [slot_index] of burst;
    held : slot_count;
  end;

var
  -- host
  expected     : array [host_index] of value;
  pending      : host_count;

  -- top
  order        : array [host_index] of rank_id;
  ordered      : host_count;
  fifos        : array [rank_id] of read_fifo;
  slot_credit  : array [rank_id] of slot_count;
  queue_credit : array [rank_id] of queue_count;

  -- partitions and their PHYs
  parts        : array [rank_id] of partition;
  phys         : array [rank_id] of phy;

  step         : reset_step;
  core_resets  : 0..1;
  read_resets  : 0..1;

-- =============================================================================
-- State queries
-- =============================================================================

function top_in_reset() : boolean;
begin
  return step = TOP_ONLY | step = BOTH;
end;

function partitions_in_reset() : boolean;
begin
  return step = BOTH | step = PARTITIONS_ONLY;
end;

-- One read at a time carries the mark, so a burst handed to the wrong read
-- shows as a mark that differs from the host's record.
function mark_live() : boolean;
begin
  for i : host_index do
    if i < pending then
      if expected[i] = MARKED then return true; end;
    end;
  end;
  for r : rank_id do
    for i : queue_index do
      if i < parts[r].queued then
        if parts[r].queue[i] = MARKED then return true; end;
      end;
    end;
    for i : slot_index do
      if i < parts[r].outstanding then
        if parts[r].issued[i] = MARKED then return true; end;
      end;
      if i < fifos[r].held then
        if fifos[r].slot[i].data = MARKED then return true; end;
      end;
    end;
    for i : flight_index do
      if i < phys[r].count then
        if phys[r].flight[i] = MARKED then return true; end;
      end;
    end;
  end;
  return false;
end;

function in_order(r : rank_id) : host_count;
var
  n : host_count;
begin
  n := 0;
  for i : host_index do
    if i < ordered then
      if order[i] = r then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- =============================================================================
-- Messages into the top
-- =============================================================================

-- cmd_credit pulse
procedure top_takes_credit(r : rank_id);
begin
  if !top_in_reset() then
    assert queue_credit[r] < QUEUE "queue credit with no frame outstanding";
    queue_credit[r] := queue_credit[r] + 1;
  end;
end;

-- four beats on rdata, packed into one slot
procedure top_takes_burst(r : rank_id; data : value; failed : boolean);
begin
  if !top_in_reset() then
    assert fifos[r].held < in_order(r) "burst with no read waiting for it";
    fifos[r].slot[fifos[r].held].data  := data;
    fifos[r].slot[fifos[r].held].failed := failed;
    fifos[r].held := fifos[r].held + 1;
  end;
end;

-- =============================================================================
-- Host and top
-- =============================================================================

-- Ready is low during a core reset and in the first cycle after, and a
-- frame needs four more cycles to reach a partition, which leaves reset two
-- cycles after the top. Frames are therefore sent only with no reset active.
ruleset r : rank_id; mark : boolean do
rule "host sends RD"
  step = IDLE &
  (forall q : rank_id do slot_credit[q] > 0 & queue_credit[q] > 0 end) &
  (mark -> !mark_live())
==>
begin
  expected[pending] := (mark ? MARKED : PLAIN);
  pending := pending + 1;
  order[ordered] := r;
  ordered := ordered + 1;
  slot_credit[r]  := slot_credit[r] - 1;
  queue_credit[r] := queue_credit[r] - 1;

  -- partition frame
  assert parts[r].queued < QUEUE "frame to a full queue";
  parts[r].queue[parts[r].queued] := expected[pending - 1];
  parts[r].queued := parts[r].queued + 1;
end;
end;

rule "merge sends burst"
  !top_in_reset() & ordered > 0 & fifos[order[0]].held > 0
==>
var
  r      : rank_id;
  answer : burst;
begin
  r := order[0];
  answer := fifos[r].slot[0];
  for i : slot_index do
    if i + 1 < fifos[r].held then
      fifos[r].slot[i] := fifos[r].slot[i + 1];
    else
      undefine fifos[r].slot[i];
    end;
  end;
  fifos[r].held := fifos[r].held - 1;
  for i : host_index do
    if i + 1 < ordered then
      order[i] := order[i + 1];
    else
      undefine order[i];
    end;
  end;
  ordered := ordered - 1;
  assert slot_credit[r] < SLOTS "read slot returned twice";
  slot_credit[r] := slot_credit[r] + 1;

  -- host check
  assert pending > 0 "burst with no read outstanding at the host";
  assert answer.data != DROPPED "burst for a read dropped by core reset";
  assert answer.data = expected[0] "burst carries another read's data";
  for i : host_index do
    if i + 1 < pending then
      expected[i] := expected[i + 1];
    else
      undefine expected[i];
    end;
  end;
  pending := pending - 1;
end;

-- =============================================================================
-- Partition and PHY
-- =============================================================================

ruleset r : rank_id do

rule "partition issues RD"
  !partitions_in_reset() & parts[r].mode = RUNNING & parts[r].queued > 0
==>
var
  data : value;
begin
  data := parts[r].queue[0];
  for i : queue_index do
    if i + 1 < parts[r].queued then
      parts[r].queue[i] := parts[r].queue[i + 1];
    else
      undefine parts[r].queue[i];
    end;
  end;
  parts[r].queued := parts[r].queued - 1;

  assert parts[r].outstanding < SLOTS "more reads outstanding than read slots";
  assert phys[r].count < FLIGHT "more bursts at the PHY than it holds";
  parts[r].issued[parts[r].outstanding] := data;
  parts[r].outstanding := parts[r].outstanding + 1;
  phys[r].flight[phys[r].count] := data;
  phys[r].count := phys[r].count + 1;

  top_takes_credit(r);
end;

rule "PHY returns burst"
  phys[r].count > 0
==>
var
  data : value;
begin
  data := phys[r].flight[0];
  for i : flight_index do
    if i + 1 < phys[r].count then
      phys[r].flight[i] := phys[r].flight[i + 1];
    else
      undefine phys[r].flight[i];
    end;
  end;
  phys[r].count := phys[r].count - 1;

  -- beats taken, discarded or a fault
  if phys[r].read_reset | partitions_in_reset() | parts[r].mode = RECOVERING then
  elsif parts[r].outstanding = 0 then
    parts[r].mode := RECOVERING;
  else
    for i : slot_index do
      if i + 1 < parts[r].outstanding then
        parts[r].issued[i] := parts[r].issued[i + 1];
      else
        undefine parts[r].issued[i];
      end;
    end;
    parts[r].outstanding := parts[r].outstanding - 1;
    top_takes_burst(r, data, false);
  end;
end;

-- The window of the read closes before the next burst can arrive, so the
-- loss is seen at once.
rule "PHY loses burst"
  phys[r].count > 0
==>
begin
  if !partitions_in_reset() & parts[r].outstanding > 0 then
    parts[r].mode := RECOVERING;
  end;
  for i : flight_index do
    if i + 1 < phys[r].count then
      phys[r].flight[i] := phys[r].flight[i + 1];
    else
      undefine phys[r].flight[i];
    end;
  end;
  phys[r].count := phys[r].count - 1;
end;

-- The head read's window closes before its burst, late or lost, arrives.
rule "read window missed"
  !partitions_in_reset() & parts[r].mode = RUNNING & parts[r].outstanding > 0
==>
begin
  parts[r].mode := RECOVERING;
end;

rule "error burst"
  !partitions_in_reset() & parts[r].mode = RECOVERING & parts[r].outstanding > 0
==>
var
  data : value;
begin
  data := parts[r].issued[0];
  for i : slot_index do
    if i + 1 < parts[r].outstanding then
      parts[r].issued[i] := parts[r].issued[i + 1];
    else
      undefine parts[r].issued[i];
    end;
  end;
  parts[r].outstanding := parts[r].outstanding - 1;
  top_takes_burst(r, data, true);
end;

-- RDWIN + 4 cycles after the last RD no burst of an issued read can still
-- arrive, and the flush needs the read clock out of reset.
rule "recovery ends"
  !partitions_in_reset() & parts[r].mode = RECOVERING &
  parts[r].outstanding = 0 & !phys[r].read_reset &
  (phys[r].count = 0 | MUTANT = 2)
==>
begin
  parts[r].mode := RUNNING;
end;

rule "read-clock reset asserted"
  read_resets > 0
==>
begin
  read_resets := 0;
  phys[r].read_reset := true;
  parts[r].mode := RECOVERING;
end;

rule "read-clock reset released"
  phys[r].read_reset
==>
begin
  phys[r].read_reset := false;
end;

end;

-- =============================================================================
-- Core reset
-- =============================================================================

rule "core reset reaches the top"
  core_resets > 0
==>
begin
  core_resets := 0;
  step := TOP_ONLY;

  -- every read not yet answered is dropped
  undefine expected;
  pending := 0;
  undefine order;
  ordered := 0;
  for r : rank_id do
    undefine fifos[r].slot;
    fifos[r].held   := 0;
    slot_credit[r]  := SLOTS;
    queue_credit[r] := QUEUE;
    for i : queue_index do
      if i < parts[r].queued then
        parts[r].queue[i] := DROPPED;
      end;
    end;
    for i : slot_index do
      if i < parts[r].outstanding then
        parts[r].issued[i] := DROPPED;
      end;
    end;
    for i : flight_index do
      if i < phys[r].count then
        phys[r].flight[i] := DROPPED;
      end;
    end;
  end;
end;

-- Released two cycles before the partitions enter reset, the top still
-- takes their last credits and beats.
rule "top leaves reset early"
  MUTANT = 1 & step = TOP_ONLY
==>
begin
  step := TOP_RELEASED_EARLY;
end;

rule "core reset reaches the partitions"
  step = TOP_ONLY | step = TOP_RELEASED_EARLY
==>
begin
  step := (step = TOP_ONLY ? BOTH : PARTITIONS_ONLY);
  for r : rank_id do
    undefine parts[r].queue;
    parts[r].queued := 0;
    undefine parts[r].issued;
    parts[r].outstanding := 0;
    parts[r].mode := RECOVERING;
  end;
end;

rule "top leaves reset"
  step = BOTH
==>
begin
  step := PARTITIONS_ONLY;
end;

rule "partitions leave reset"
  step = PARTITIONS_ONLY
==>
begin
  step := IDLE;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "power-up"
begin
  undefine expected;
  pending := 0;
  undefine order;
  ordered := 0;
  for r : rank_id do
    undefine fifos[r].slot;
    fifos[r].held   := 0;
    slot_credit[r]  := SLOTS;
    queue_credit[r] := QUEUE;
    undefine parts[r].queue;
    parts[r].queued := 0;
    undefine parts[r].issued;
    parts[r].outstanding := 0;
    parts[r].mode := RUNNING;
    undefine phys[r].flight;
    phys[r].count := 0;
    phys[r].read_reset := false;
  end;
  step := IDLE;
  core_resets := 1;
  read_resets := 1;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "every read held in exactly one place"
  step != IDLE |
  forall r : rank_id do
    parts[r].queued + parts[r].outstanding + fifos[r].held = SLOTS - slot_credit[r] &
    in_order(r) = SLOTS - slot_credit[r] &
    parts[r].queued = QUEUE - queue_credit[r]
  end;

invariant "host and top agree on outstanding reads"
  top_in_reset() | pending = ordered;

liveness "every read answered"
  pending = 0;
