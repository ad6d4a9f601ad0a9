-- =============================================================================
-- mrs_picker.m : mrs_rank picker, cycle by cycle
-- =============================================================================

const
  DEPTH      : 3;
  GROUPS     : 2;
  BANKS      : 2;
  ROWS       : 2;
  NBANKS     : 4;
  TAGS       : 2;

  -- 0 as specified, 1 hazard rule 3 removed, 2 arriving entry misses the grant
  MUTANT     : 0;

  -- timer parameters in core cycles, tRC is tRAS + tRP + extra
  T_RP       : 2;
  T_RAS      : 2;
  T_RTP      : 1;
  T_WR       : 2;
  T_RRD_S    : 1;
  T_RRD_L    : 2;
  T_RFC      : 3;
  T_RFCSB    : 2;
  RC_EXTRA   : 1;
  COUNT_MAX  : 4;

  -- cycles the head may wait with no hold before progress fails
  WAIT_LIMIT : 12;

type
  group_id   : 0..GROUPS-1;
  bank_index : 0..BANKS-1;
  bank_id    : 0..NBANKS-1;
  row_id     : 0..ROWS-1;
  slot_id    : 0..DEPTH-1;
  fill_count : 0..DEPTH;
  tag_id     : 0..TAGS-1;
  counter    : 0..COUNT_MAX;
  parameter  : 1..COUNT_MAX + 1;

  opcode     : enum { ACCESS, REFAB, REFSB };
  step       : enum { PRECHARGE, ACTIVATE, COLUMN, PRECHARGE_ALL, REFRESH };
  command    : enum { NONE, CMD_ACT, CMD_PRE, CMD_PREALL, CMD_RD, CMD_WR, CMD_REF };

  entry : record
    op    : opcode;
    group : group_id;
    bank  : bank_index;
    row   : row_id;
    next  : step;
    tag   : tag_id;
  end;

  bank_state : record
    open   : boolean;
    row    : row_id;
    act    : counter;
    pre    : counter;
  end;


var
  queue     : array [slot_id] of entry;
  fill      : fill_count;
  banks     : array [bank_id] of bank_state;
  group_act : array [group_id] of counter;
  rank_act  : counter;
  t_rc      : parameter;
  head_tag  : tag_id;
  head_wait : 0..WAIT_LIMIT;

-- =============================================================================
-- Bank table
-- =============================================================================

function bank_of(e : entry) : bank_id;
begin
  return e.group * BANKS + e.bank;
end;

function is_column(e : entry) : boolean;
begin
  return e.op = ACCESS;
end;

function covers(e : entry; k : bank_id) : boolean;
begin
  if e.op = REFAB then
    return true;
  end;
  if e.op = REFSB then
    return k % BANKS = e.bank;
  end;
  return false;
end;

function step_of(e : entry) : step;
var k : bank_id;
begin
  if is_column(e) then
    k := bank_of(e);
    if !banks[k].open then
      return ACTIVATE;
    end;
    if banks[k].row = e.row then
      return COLUMN;
    end;
    return PRECHARGE;
  end;
  for b : bank_id do
    if covers(e, b) & banks[b].open then
      return PRECHARGE_ALL;
    end;
  end;
  return REFRESH;
end;

-- =============================================================================
-- Hazard rules
-- =============================================================================

-- rule 1: an older entry needs the open row of bank k
function open_row_needed(i : slot_id; k : bank_id) : boolean;
begin
  for j : slot_id do
    if j < i & is_column(queue[j]) then
      if bank_of(queue[j]) = k & banks[k].open then
        if banks[k].row = queue[j].row then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- rule 2: an older entry targets bank k with another row
function other_row_pending(i : slot_id; k : bank_id) : boolean;
begin
  for j : slot_id do
    if j < i & is_column(queue[j]) then
      if bank_of(queue[j]) = k & queue[j].row != queue[i].row then
        return true;
      end;
    end;
  end;
  return false;
end;

-- rule 3: an older refresh covers bank k
function refresh_pending(i : slot_id; k : bank_id) : boolean;
begin
  if MUTANT = 1 then
    return false;
  end;
  for j : slot_id do
    if j < i & covers(queue[j], k) then
      return true;
    end;
  end;
  return false;
end;

-- =============================================================================
-- Picker
-- =============================================================================

function column_allowed() : boolean;
begin
  return queue[0].next = COLUMN;
end;

function refresh_allowed() : boolean;
begin
  if queue[0].next != REFRESH then
    return false;
  end;
  for b : bank_id do
    if covers(queue[0], b) & banks[b].act != 0 then
      return false;
    end;
  end;
  return true;
end;

function early_allowed(i : slot_id) : boolean;
var k : bank_id;
begin
  if queue[i].next = PRECHARGE then
    k := bank_of(queue[i]);
    return banks[k].pre = 0 & !open_row_needed(i, k);
  end;
  if queue[i].next = ACTIVATE then
    k := bank_of(queue[i]);
    if banks[k].act != 0 | group_act[queue[i].group] != 0 | rank_act != 0 then
      return false;
    end;
    return !other_row_pending(i, k) & !refresh_pending(i, k);
  end;
  if queue[i].next = PRECHARGE_ALL then
    for b : bank_id do
      if covers(queue[i], b) & banks[b].open then
        if banks[b].pre != 0 | open_row_needed(i, b) then
          return false;
        end;
      end;
    end;
    return true;
  end;
  return false;
end;

-- =============================================================================
-- Timers
-- =============================================================================

procedure load(var c : counter; n : parameter);
begin
  if n - 1 > c then
    c := n - 1;
  end;
end;

procedure count_down();
begin
  for b : bank_id do
    if banks[b].act > 0 then banks[b].act := banks[b].act - 1; end;
    if banks[b].pre > 0 then banks[b].pre := banks[b].pre - 1; end;
  end;
  for g : group_id do
    if group_act[g] > 0 then group_act[g] := group_act[g] - 1; end;
  end;
  if rank_act > 0 then rank_act := rank_act - 1; end;
end;

-- =============================================================================
-- One core cycle
-- =============================================================================

-- kind: 0 no frame, 1 RD or WR, 2 REFab, 3 REFsb
-- RD and WR differ in the picker only by the PRE timer they load, so the
-- column command is taken as either when it is issued. The head's column
-- command may be held in any cycle. This stands for its column timers (tRCD,
-- tCCD, tWTR, tRTW), missing write data and read recovery.
ruleset kind : 0..3; group : group_id; bank : bank_index; row : row_id;
        hold : boolean; write : boolean do
rule "cycle"
  (kind = 0 | kind = 2 -> group = 0 & bank = 0 & row = 0) &
  (kind = 3 -> group = 0 & row = 0) &
  (write -> fill > 0 & is_column(queue[0]) & queue[0].next = COLUMN & !hold) &
  (kind != 0 -> fill < DEPTH) &
  (hold -> fill > 0 & is_column(queue[0]) & queue[0].next = COLUMN)
==>
var
  issued   : command;
  slot     : slot_id;
  k        : bank_id;
  g        : group_id;
  touched  : array [bank_id] of boolean;
  arriving : entry;
  stale    : step;
begin

  -- frame as decoded
  undefine arriving;
  if kind != 0 then
    arriving.tag := (head_tag + fill) % TAGS;
    if kind = 1 then
      arriving.op := ACCESS;
      arriving.group := group;
      arriving.bank := bank;
      arriving.row := row;
    elsif kind = 2 then
      arriving.op := REFAB;
    else
      arriving.op := REFSB;
      arriving.bank := bank;
    end;
    stale := step_of(arriving);
  end;

  -- select
  issued := NONE;
  for b : bank_id do
    touched[b] := false;
  end;
  if fill > 0 then
    if is_column(queue[0]) & column_allowed() & !hold then
      issued := (write ? CMD_WR : CMD_RD);
      slot := 0;
    elsif !is_column(queue[0]) & refresh_allowed() then
      issued := CMD_REF;
      slot := 0;
    else
      for i : slot_id do
        if issued = NONE & i < fill then
          if early_allowed(i) then
            slot := i;
            if queue[i].next = PRECHARGE then
              issued := CMD_PRE;
            elsif queue[i].next = ACTIVATE then
              issued := CMD_ACT;
            else
              issued := CMD_PREALL;
            end;
          end;
        end;
      end;
    end;
  end;

  -- properties of the issued command
  if issued = CMD_RD | issued = CMD_WR then
    k := bank_of(queue[0]);
    assert banks[k].open & banks[k].row = queue[0].row "column command to a bank not open on its row";
    assert queue[0].tag = head_tag "column command out of queue order";
  end;
  if issued = CMD_ACT then
    assert !banks[bank_of(queue[slot])].open "ACT to an open bank";
  end;
  if issued = CMD_PRE then
    assert banks[bank_of(queue[slot])].open "PRE to a closed bank";
  end;
  if issued = CMD_REF then
    for b : bank_id do
      if covers(queue[0], b) then
        assert !banks[b].open "refresh with a covered bank open";
      end;
    end;
    assert queue[0].tag = head_tag "refresh out of queue order";
  end;

  -- timers and bank table
  count_down();
  if issued = CMD_ACT then
    k := bank_of(queue[slot]);
    g := queue[slot].group;
    banks[k].open := true;
    banks[k].row := queue[slot].row;
    load(banks[k].act, t_rc);
    load(banks[k].pre, T_RAS);
    load(group_act[g], T_RRD_L);
    load(rank_act, T_RRD_S);
    touched[k] := true;
  elsif issued = CMD_PRE then
    k := bank_of(queue[slot]);
    banks[k].open := false;
    undefine banks[k].row;
    load(banks[k].act, T_RP);
    touched[k] := true;
  elsif issued = CMD_PREALL then
    for b : bank_id do
      if covers(queue[slot], b) then
        if banks[b].open then
          touched[b] := true;
        end;
        banks[b].open := false;
        undefine banks[b].row;
        load(banks[b].act, T_RP);
      end;
    end;
  elsif issued = CMD_RD then
    load(banks[bank_of(queue[0])].pre, T_RTP);
  elsif issued = CMD_WR then
    load(banks[bank_of(queue[0])].pre, T_WR);
  elsif issued = CMD_REF then
    for b : bank_id do
      if covers(queue[0], b) then
        if queue[0].op = REFAB then
          load(banks[b].act, T_RFC);
          load(banks[b].pre, T_RFC);
        else
          load(banks[b].act, T_RFCSB);
          load(banks[b].pre, T_RFCSB);
        end;
      end;
    end;
  end;

  -- head leaves
  if issued = CMD_RD | issued = CMD_WR | issued = CMD_REF then
    for i : slot_id do
      if i < DEPTH - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[DEPTH - 1];
    fill := fill - 1;
    head_tag := (head_tag + 1) % TAGS;
    head_wait := 0;
  elsif fill > 0 & !hold then
    assert head_wait < WAIT_LIMIT "head makes no progress";
    head_wait := head_wait + 1;
  end;

  -- state bits of the entries on the touched banks
  for i : slot_id do
    if i < fill then
      for b : bank_id do
        if touched[b] then
          if (is_column(queue[i]) & bank_of(queue[i]) = b) | covers(queue[i], b) then
            queue[i].next := step_of(queue[i]);
          end;
        end;
      end;
    end;
  end;

  -- frame arrival, its state bits taken after this cycle's grant
  if kind != 0 then
    if MUTANT = 2 then
      arriving.next := stale;
    else
      arriving.next := step_of(arriving);
    end;
    queue[fill] := arriving;
    fill := fill + 1;
  end;
end;
end;

-- =============================================================================
-- Start
-- =============================================================================

ruleset extra : 0..RC_EXTRA do
startstate "reset"
begin
  undefine queue;
  fill := 0;
  for b : bank_id do
    banks[b].open := false;
    undefine banks[b].row;
    banks[b].act := 0;
    banks[b].pre := 0;
  end;
  for g : group_id do
    group_act[g] := 0;
  end;
  rank_act := 0;
  t_rc := T_RAS + T_RP + extra;
  head_tag := 0;
  head_wait := 0;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================
