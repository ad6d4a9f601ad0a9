-- =============================================================================
-- mrs_picker.m : mrs_rank picker, cycle by cycle
-- =============================================================================

const
  DEPTH         : 3;
  GROUPS        : 2;
  BANKS         : 2;
  ROWS          : 2;
  BANK_COUNT    : 4;
  TAGS          : 4;

  -- commands that may issue while the head entry stays
  COMMAND_LIMIT : 8;

  -- 0 as specified, 1 without hazard rule 3, 2 arriving entry misses the grant
  MUTANT        : 0;

type
  slot_id     : 0..DEPTH-1;
  fill_count  : 0..DEPTH;
  group_id    : 0..GROUPS-1;
  bank_index  : 0..BANKS-1;
  bank_id     : 0..BANK_COUNT-1;
  row_id      : 0..ROWS-1;
  tag_id      : 0..TAGS-1;

  opcode      : enum { ACCESS, REFAB, REFSB };
  phase_type  : enum { PRECHARGE, QUIET, RUN };
  command     : enum { NONE, ACT, PRE, PRE_REFRESH, COLUMN, REF, RESTART_PREAB };

  -- open and hit are the entry's state bits and are kept for RD and WR only
  entry : record
    op    : opcode;
    group : group_id;
    bank  : bank_index;
    row   : row_id;
    open  : boolean;
    hit   : boolean;
    tag   : tag_id;
  end;

  grant : record
    cmd  : command;
    slot : slot_id;
  end;

var
  queue       : array [slot_id] of entry;
  fill        : fill_count;
  head_tag    : tag_id;

  -- picker tables
  bank_open   : array [bank_id] of boolean;
  open_row    : array [bank_id] of row_id;
  phase       : phase_type;

  -- DRAM as commanded
  dram_open   : array [bank_id] of boolean;
  dram_row    : array [bank_id] of row_id;

  spent       : 0..COMMAND_LIMIT;
  resets      : 0..1;

-- =============================================================================
-- Entry relations
-- =============================================================================

function bank_of(e : entry) : bank_id;
begin
  return e.group * BANKS + e.bank;
end;

function covers(e : entry; k : bank_id) : boolean;
begin
  if e.op = REFAB then
    return true;
  elsif e.op = REFSB then
    return k % BANKS = e.bank;
  else
    return bank_of(e) = k;
  end;
end;

function overlap(older : entry; younger : entry) : boolean;
begin
  if older.op = REFAB | younger.op = REFAB then
    return true;
  end;
  if older.bank != younger.bank then
    return false;
  end;
  if older.op = REFSB | younger.op = REFSB then
    return true;
  end;
  return older.group = younger.group;
end;

function same_row(older : entry; younger : entry) : boolean;
begin
  if older.op != ACCESS | younger.op != ACCESS then
    return false;
  end;
  return bank_of(older) = bank_of(younger) & older.row = younger.row;
end;

function table_hit(k : bank_id; r : row_id) : boolean;
begin
  if phase = PRECHARGE | !bank_open[k] then
    return false;
  end;
  return open_row[k] = r;
end;

-- =============================================================================
-- Hazard rules
-- =============================================================================

-- rule 1: an older entry hits the bank
function block_pre(i : slot_id) : boolean;
begin
  for j : slot_id do
    if j < i & queue[j].op = ACCESS then
      if overlap(queue[j], queue[i]) & queue[j].hit then
        return true;
      end;
    end;
  end;
  return false;
end;

-- rule 2: an older entry needs the bank on another row
-- rule 3: an older refresh covers the bank
function block_act(i : slot_id) : boolean;
begin
  for j : slot_id do
    if j < i & overlap(queue[j], queue[i]) & !same_row(queue[j], queue[i]) then
      if queue[j].op = ACCESS | MUTANT != 1 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- =============================================================================
-- Picker
-- =============================================================================

function precharge_needed(e : entry) : boolean;
begin
  for b : bank_id do
    if covers(e, b) & bank_open[b] then
      return true;
    end;
  end;
  return false;
end;

-- the command that slot i could be granted if every timer allowed it
function candidate(i : slot_id) : command;
var
  e : entry;
begin
  if phase = PRECHARGE then
    return (i = 0 ? RESTART_PREAB : NONE);
  end;
  if phase != RUN | i >= fill then
    return NONE;
  end;
  e := queue[i];
  if e.op = ACCESS then
    if e.hit then
      return (i = 0 ? COLUMN : NONE);
    elsif !e.open then
      return (block_act(i) ? NONE : ACT);
    else
      return (block_pre(i) ? NONE : PRE);
    end;
  end;
  if precharge_needed(e) then
    return (block_pre(i) ? NONE : PRE_REFRESH);
  end;
  return (i = 0 ? REF : NONE);
end;

function can_issue() : boolean;
begin
  for i : slot_id do
    if candidate(i) != NONE then
      return true;
    end;
  end;
  return false;
end;

-- =============================================================================
-- One core cycle
-- =============================================================================

-- kind: 0 no frame, 1 RD or WR, 2 REFab, 3 REFsb. The group and row of a
-- refresh frame are not kept.
-- choice: the slot granted, DEPTH for none. Every older slot's command is
-- then taken as held by a timer flag, or for the head by a column timer, a
-- WR waiting for its data or read recovery.
ruleset kind : 0..3; group : group_id; bank : bank_index; row : row_id;
        choice : 0..DEPTH do
rule "cycle"
  (kind = 0 | kind = 2 -> group = 0 & bank = 0 & row = 0) &
  (kind = 3 -> group = 0 & row = 0) &
  (kind != 0 -> fill < DEPTH) &
  (choice < DEPTH -> candidate(choice) != NONE)
==>
var
  granted  : grant;
  source   : entry;
  arriving : entry;
  k        : bank_id;
  act_hit  : boolean;
  pre_hit  : boolean;
begin
  if choice < DEPTH then
    granted.cmd  := candidate(choice);
    granted.slot := choice;
  else
    granted.cmd := NONE;
    undefine granted.slot;
  end;
  if granted.cmd != NONE & granted.cmd != RESTART_PREAB then
    source := queue[granted.slot];
  else
    undefine source;
  end;

  -- frame as decoded, state bits with this cycle's grant applied
  undefine arriving;
  if kind != 0 then
    arriving.tag := (head_tag + fill) % TAGS;
    if kind = 1 then
      arriving.op    := ACCESS;
      arriving.group := group;
      arriving.bank  := bank;
      arriving.row   := row;
      k := bank_of(arriving);
      act_hit := granted.cmd = ACT & MUTANT != 2;
      if act_hit then
        act_hit := overlap(source, arriving);
      end;
      pre_hit := granted.cmd = RESTART_PREAB;
      if (granted.cmd = PRE | granted.cmd = PRE_REFRESH) & MUTANT != 2 then
        pre_hit := overlap(source, arriving);
      end;
      if act_hit then
        arriving.open := true;
        arriving.hit  := same_row(source, arriving);
      else
        arriving.open := !pre_hit & bank_open[k];
        arriving.hit  := !pre_hit & table_hit(k, row);
      end;
    elsif kind = 2 then
      arriving.op := REFAB;
    else
      arriving.op   := REFSB;
      arriving.bank := bank;
    end;
  end;

  -- DRAM checks
  if granted.cmd = ACT then
    k := bank_of(source);
    assert !dram_open[k] "ACT to a bank that is open";
  elsif granted.cmd = COLUMN then
    k := bank_of(source);
    assert dram_open[k] "column command to a closed bank";
    assert dram_row[k] = source.row "column command to another row";
    assert source.tag = head_tag "column command out of queue order";
  elsif granted.cmd = REF then
    for b : bank_id do
      if covers(source, b) then
        assert !dram_open[b] "refresh with a covered bank open";
      end;
    end;
    assert source.tag = head_tag "refresh out of queue order";
  end;

  -- tables, timer flags and entry state bits
  switch granted.cmd
  case ACT:
    k := bank_of(source);
    bank_open[k]   := true;
    open_row[k]    := source.row;
    dram_open[k]   := true;
    dram_row[k]    := source.row;
    for i : slot_id do
      if i < fill & queue[i].op = ACCESS then
        if bank_of(queue[i]) = k then
          queue[i].open := true;
          queue[i].hit  := queue[i].row = source.row;
        end;
      end;
    end;
  case PRE, PRE_REFRESH, RESTART_PREAB:
    for b : bank_id do
      if granted.cmd = RESTART_PREAB | covers(source, b) then
        bank_open[b]   := false;
        undefine open_row[b];
        dram_open[b]   := false;
        undefine dram_row[b];
      end;
    end;
    for i : slot_id do
      if i < fill & queue[i].op = ACCESS then
        if granted.cmd = RESTART_PREAB | overlap(source, queue[i]) then
          queue[i].open := false;
          queue[i].hit  := false;
        end;
      end;
    end;
    if granted.cmd = RESTART_PREAB then
      phase := QUIET;
    end;
  else
  endswitch;

  -- head leaves
  if granted.cmd = COLUMN | granted.cmd = REF then
    for i : slot_id do
      if i < DEPTH - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[DEPTH - 1];
    fill     := fill - 1;
    head_tag := (head_tag + 1) % TAGS;
    spent    := 0;
  elsif fill > 0 & queue[0].op = ACCESS & queue[0].hit then
    spent := 0;
  elsif granted.cmd != NONE & fill > 0 then
    assert spent < COMMAND_LIMIT "head entry waits while commands issue without end";
    spent := spent + 1;
  end;

  -- frame arrival
  if kind != 0 then
    queue[fill] := arriving;
    fill := fill + 1;
  end;
end;
end;

-- =============================================================================
-- Reset and restart
-- =============================================================================

rule "quiet period ends"
  phase = QUIET
==>
begin
  phase := RUN;
end;

-- The DRAM keeps its open rows through a core reset.
rule "core reset"
  resets > 0
==>
begin
  resets := 0;
  undefine queue;
  fill     := 0;
  head_tag := 0;
  spent    := 0;
  phase    := PRECHARGE;
  for b : bank_id do
    bank_open[b]   := true;
    undefine open_row[b];
  end;
end;

startstate "power-up"
begin
  undefine queue;
  fill     := 0;
  head_tag := 0;
  spent    := 0;
  phase    := PRECHARGE;
  resets   := 1;
  for b : bank_id do
    bank_open[b]   := true;
    undefine open_row[b];
    dram_open[b]   := false;
    undefine dram_row[b];
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "bank table matches the DRAM"
  phase = PRECHARGE |
  forall b : bank_id do
    bank_open[b] = dram_open[b] &
    (bank_open[b] -> open_row[b] = dram_row[b])
  end;

invariant "entry state bits match the bank table"
  phase = PRECHARGE |
  forall i : slot_id do
    (i < fill & queue[i].op = ACCESS) ->
      (queue[i].open = bank_open[bank_of(queue[i])] &
       queue[i].hit = table_hit(bank_of(queue[i]), queue[i].row))
  end;

-- Together with the command limit this gives progress: once no command
-- issues, every counter expires and the picker must then find one.
invariant "picker never stuck"
  (phase = RUN & fill > 0) -> can_issue();
