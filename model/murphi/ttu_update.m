-- ============================================================================
-- ttu_update.m
-- Rule update ordering against lookups, cycle by cycle
-- ============================================================================

-- Left out of this model: the second key type, whose macros are disjoint and
-- whose executor steps are the same; filter bank B, which is read and written
-- in the same cycles as bank A; the clear sequence and the memory BIST. The
-- queue holds two commands instead of eight, at most three commands are
-- written in one run, and the counter saturates at 2 instead of 15. Headers
-- may arrive in any cycle, so the bubble request is left to ttu_progress.m.
-- One lookup at a time is followed through lane 0 and checked; every other
-- header only holds its lane's groups busy, which the model allows in any
-- cycle. Each key has one action value, so a stale action of the same key is
-- not told apart from the current one.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  DEPTH       : 2;
  SATURATE    : 2;
  NO_HIT      : 4;
  COMMANDS    : 3;

type
  lane_t      : 0..1;
  key_t       : 0..2;
  rule_key_t  : 1..2;
  sub_t       : 0..1;
  way_t       : 0..1;
  counter_t   : 0..SATURATE;
  action_t    : 0..2;
  outcome_t   : 0..3;
  slot_t      : 0..NO_HIT;
  stage_t     : 0..4;
  depth_t     : 0..DEPTH;

  operation_t : enum { INSERT, DELETE, RELOCATE };

  step_t      : enum { IDLE, READ_FILTER, READ_BUCKET, WAIT_DATA, CHECK,
                       WRITE_ACTION, WRITE_FILTER, WRITE_BUCKET, WRITE_OLD,
                       DONE };

  command_t : record
    operation : operation_t;
    key       : rule_key_t;
    sub       : sub_t;
    way       : way_t;
    old_sub   : sub_t;
    old_way   : way_t;
  end;

  rows_t : array [sub_t] of array [way_t] of key_t;

  memory_t : record
    counter : counter_t;
    bucket  : rows_t;
    action  : array [sub_t] of array [way_t] of action_t;
  end;

  allowed_t : array [outcome_t] of boolean;

  tracked_t : record
    stage   : stage_t;
    key     : rule_key_t;
    pass    : boolean;
    hit     : slot_t;
    allowed : allowed_t;
  end;

  executor_t : record
    step             : step_t;
    command          : command_t;
    counter_copy     : counter_t;
    bucket_copy      : rows_t;
    failed           : boolean;
    reference        : memory_t;
    reference_failed : boolean;
    old_outcome      : array [rule_key_t] of outcome_t;
  end;

var
  queue       : array [0..DEPTH-1] of command_t;
  queue_count : depth_t;
  applied     : array [lane_t] of depth_t;
  memory      : array [lane_t] of memory_t;
  executor    : array [lane_t] of executor_t;
  tracked     : tracked_t;
  remaining   : 0..COMMANDS;

-- ----------------------------------------------------------------------------
-- Reference behaviour
-- ----------------------------------------------------------------------------
-- Outcome 0 is a miss, outcome a + 1 a hit that returns action a. Action 0 is
-- the unwritten content of a slot.

function lookup(table : memory_t; key : rule_key_t) : outcome_t;
begin
  if table.counter = 0 then
    return 0;
  end;
  for sub : sub_t do
    for way : way_t do
      if table.bucket[sub][way] = key then
        return table.action[sub][way] + 1;
      end;
    end;
  end;
  return 0;
end;

function first_match(rows : rows_t; key : rule_key_t) : slot_t;
begin
  for sub : sub_t do
    for way : way_t do
      if rows[sub][way] = key then
        return sub * 2 + way;
      end;
    end;
  end;
  return NO_HIT;
end;

function same_slot(command : command_t) : boolean;
begin
  return command.sub = command.old_sub & command.way = command.old_way;
end;

function check_passes(rows : rows_t; command : command_t) : boolean;
begin
  switch command.operation
  case INSERT:
    return rows[command.sub][command.way] = 0;
  case DELETE:
    return rows[command.sub][command.way] = command.key;
  else
    if rows[command.old_sub][command.old_way] != command.key then
      return false;
    end;
    return same_slot(command) | rows[command.sub][command.way] = 0;
  end;
end;

function increment(counter : counter_t) : counter_t;
begin
  if counter = SATURATE then
    return counter;
  end;
  return counter + 1;
end;

function decrement(counter : counter_t) : counter_t;
begin
  if counter = 0 | counter = SATURATE then
    return counter;
  end;
  return counter - 1;
end;

function apply_command(table : memory_t; command : command_t) : memory_t;
var
  result : memory_t;
begin
  result := table;
  if !check_passes(table.bucket, command) then
    return result;
  end;
  switch command.operation
  case INSERT:
    result.counter := increment(table.counter);
    result.bucket[command.sub][command.way] := command.key;
    result.action[command.sub][command.way] := command.key;
  case DELETE:
    result.counter := decrement(table.counter);
    result.bucket[command.sub][command.way] := 0;
  else
    result.action[command.sub][command.way] := command.key;
    result.bucket[command.old_sub][command.old_way] := 0;
    result.bucket[command.sub][command.way] := command.key;
  end;
  return result;
end;

-- While a command is in progress a lookup may give the result from before it
-- or the result after it, and nothing else.
procedure allow(var allowed : allowed_t; key : rule_key_t);
begin
  if executor[0].step = IDLE then
    allowed[lookup(memory[0], key)] := true;
  else
    allowed[executor[0].old_outcome[key]] := true;
    allowed[lookup(executor[0].reference, key)] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Followed lookup in lane 0, one clock edge
-- ----------------------------------------------------------------------------
procedure lookup_edge(start : key_t);
var
  outcome : outcome_t;
begin
  -- action read and result check
  if tracked.stage = 4 then
    allow(tracked.allowed, tracked.key);
    if tracked.hit = NO_HIT then
      outcome := 0;
    else
      outcome := memory[0].action[tracked.hit / 2][tracked.hit % 2] + 1;
      assert outcome = tracked.key + 1 "hit returned another rule's action";
    end;
    assert tracked.allowed[outcome] "lookup result was never live";
    undefine tracked;
    tracked.stage := 0;
  end;

  -- bucket read, compares gated by the registered pass bit
  if tracked.stage = 3 then
    allow(tracked.allowed, tracked.key);
    assert tracked.pass | first_match(memory[0].bucket, tracked.key) = NO_HIT
      "filter hid a stored key";
    if tracked.pass then
      tracked.hit := first_match(memory[0].bucket, tracked.key);
    else
      tracked.hit := NO_HIT;
    end;
    undefine tracked.pass;
    tracked.stage := 4;
  end;

  -- filter read
  if tracked.stage = 2 then
    for outcome : outcome_t do
      tracked.allowed[outcome] := false;
    end;
    allow(tracked.allowed, tracked.key);
    tracked.pass := memory[0].counter != 0;
    tracked.stage := 3;
  end;

  if start != 0 then
    tracked.stage := 2;
    tracked.key := start;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane executor, one clock edge
-- ----------------------------------------------------------------------------
procedure executor_edge(l : lane_t; filter_free : boolean; bucket_free : boolean;
                        action_free : boolean; var done : boolean);
var
  command : command_t;
begin
  done := false;
  alias unit : executor[l] do
  alias table : memory[l] do

  if unit.step = IDLE then
    if applied[l] < queue_count then
      command := queue[applied[l]];
      unit.command := command;
      unit.reference := apply_command(table, command);
      unit.reference_failed := !check_passes(table.bucket, command);
      for key : rule_key_t do
        unit.old_outcome[key] := lookup(table, key);
      end;
      if command.operation = RELOCATE then
        unit.step := READ_BUCKET;
      else
        unit.step := READ_FILTER;
      end;
    end;
    return;
  end;

  command := unit.command;

  switch unit.step
  case READ_FILTER:
    if filter_free then
      unit.counter_copy := table.counter;
      unit.step := READ_BUCKET;
    end;

  case READ_BUCKET:
    if bucket_free then
      unit.bucket_copy := table.bucket;
      unit.step := WAIT_DATA;
    end;

  case WAIT_DATA:
    unit.step := CHECK;

  case CHECK:
    unit.failed := !check_passes(unit.bucket_copy, command);
    if unit.failed then
      undefine unit.counter_copy;
      undefine unit.bucket_copy;
      unit.step := DONE;
    else
      switch command.operation
      case INSERT:
        unit.counter_copy := increment(unit.counter_copy);
        unit.bucket_copy[command.sub][command.way] := command.key;
        unit.step := WRITE_ACTION;
      case DELETE:
        unit.counter_copy := decrement(unit.counter_copy);
        unit.bucket_copy[command.sub][command.way] := 0;
        unit.step := WRITE_BUCKET;
      else
        unit.bucket_copy[command.sub][command.way] := command.key;
        unit.step := WRITE_ACTION;
      end;
    end;

  case WRITE_ACTION:
    if action_free then
      table.action[command.sub][command.way] := command.key;
      if command.operation = INSERT then
        unit.step := WRITE_FILTER;
      elsif same_slot(command) then
        undefine unit.bucket_copy;
        unit.step := DONE;
      else
        unit.step := WRITE_BUCKET;
      end;
    end;

  case WRITE_FILTER:
    if filter_free then
      table.counter := unit.counter_copy;
      undefine unit.counter_copy;
      if command.operation = INSERT then
        unit.step := WRITE_BUCKET;
      else
        unit.step := DONE;
      end;
    end;

  case WRITE_BUCKET:
    if bucket_free then
      table.bucket[command.sub] := unit.bucket_copy[command.sub];
      switch command.operation
      case INSERT:
        undefine unit.bucket_copy;
        unit.step := DONE;
      case DELETE:
        undefine unit.bucket_copy;
        unit.step := WRITE_FILTER;
      else
        -- second write of a relocation starts from the first write's row
        unit.bucket_copy[command.old_sub][command.old_way] := 0;
        unit.step := WRITE_OLD;
      end;
    end;

  case WRITE_OLD:
    if bucket_free then
      table.bucket[command.old_sub] := unit.bucket_copy[command.old_sub];
      undefine unit.bucket_copy;
      unit.step := DONE;
    end;

  case DONE:
    assert applied[l] < queue_count "lane done without a head command";
    assert table = unit.reference "copy differs from the reference";
    assert unit.failed = unit.reference_failed "check result differs";
    done := true;
    undefine unit;
    unit.step := IDLE;
  end;

  end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------
-- start: key of a lookup that enters the hash stage of lane 0 and is
-- followed, 0 for none. stall_L: other headers hold lane L's groups busy.
ruleset start : key_t; stall_0 : boolean; stall_1 : boolean do
  rule "clock edge"
    start = 0 | tracked.stage = 0 | tracked.stage = 4
  ==>
  var
    done        : array [lane_t] of boolean;
    filter_free : boolean;
    bucket_free : boolean;
    action_free : boolean;
  begin
    filter_free := !stall_0 & tracked.stage != 2;
    bucket_free := !stall_0 & tracked.stage != 3;
    action_free := !stall_0 & tracked.stage != 4;

    -- lookup reads see the state before this edge's executor step
    lookup_edge(start);

    executor_edge(0, filter_free, bucket_free, action_free, done[0]);
    executor_edge(1, !stall_1, !stall_1, !stall_1, done[1]);

    -- queue entries leave when both lanes applied them
    for l : lane_t do
      if done[l] then
        applied[l] := applied[l] + 1;
      end;
    end;
    if applied[0] > 0 & applied[1] > 0 then
      for index : 0..DEPTH-2 do
        queue[index] := queue[index + 1];
      end;
      undefine queue[DEPTH - 1];
      queue_count := queue_count - 1;
      for l : lane_t do
        applied[l] := applied[l] - 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Command push
-- ----------------------------------------------------------------------------
ruleset operation : operation_t; key : rule_key_t; sub : sub_t; way : way_t;
        old_sub : sub_t; old_way : way_t do
  rule "push command"
    remaining > 0 & queue_count < DEPTH & (operation = RELOCATE | (old_sub = 0 & old_way = 0))
  ==>
  var
    command : command_t;
  begin
    undefine command;
    command.operation := operation;
    command.key       := key;
    command.sub       := sub;
    command.way       := way;
    if operation = RELOCATE then
      command.old_sub := old_sub;
      command.old_way := old_way;
    end;
    queue[queue_count] := command;
    queue_count := queue_count + 1;
    remaining := remaining - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start after the clear sequence
-- ----------------------------------------------------------------------------
startstate "cleared"
begin
  undefine queue;
  queue_count := 0;
  remaining := COMMANDS;
  undefine tracked;
  tracked.stage := 0;
  for l : lane_t do
    applied[l] := 0;
    memory[l].counter := 0;
    for sub : sub_t do
      for way : way_t do
        memory[l].bucket[sub][way] := 0;
        memory[l].action[sub][way] := 0;
      end;
    end;
    undefine executor[l];
    executor[l].step := IDLE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
invariant "copies agree once the queue is empty"
  queue_count = 0 ->
    (executor[0].step = IDLE & executor[1].step = IDLE & memory[0] = memory[1]);

invariant "filter covers every stored key"
  forall l : lane_t do
    executor[l].step = IDLE ->
      (memory[l].counter != 0 |
       forall sub : sub_t do
         forall way : way_t do
           memory[l].bucket[sub][way] = 0
         end
       end)
  end;
