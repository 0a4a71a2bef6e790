-- ============================================================================
-- ttu_progress.m
-- Command queue, bubble requests and completion bound
-- ============================================================================

-- Left out of this model: table contents, which ttu_update.m covers, so each
-- command is reduced to its sequence of group accesses and a failed check is
-- a command that stops after its reads. The queue holds two commands instead
-- of eight, and the bubble request rises after a head has waited more than 4
-- cycles instead of 32. The completion bound is that limit plus 23 cycles,
-- the least that passes with limits of 2, 4 and 8. Every header probes the
-- executor's key type. Lane 0 is modelled cycle by cycle; its parser fills
-- every cycle until asked for bubbles and then places them anywhere its bound
-- allows, since more bubbles can only bring a command forward. Lane 1 applies
-- its head command at any time, or never, because the lanes meet only at the
-- queue. The clear sequence and the memory BIST are left out.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  DEPTH       : 2;
  AGE_LIMIT   : 4;
  PARSER_RUN  : 3;
  DONE_LIMIT  : AGE_LIMIT + 23;
  TAGS        : 4;

type
  lane_t      : 0..0;
  depth_t     : 0..DEPTH;
  age_t       : 0..DONE_LIMIT;
  run_t       : 0..PARSER_RUN;
  tag_t       : 0..TAGS-1;

  kind_t      : enum { INSERT, DELETE, RELOCATE, RELOCATE_SAME_SLOT, FAILED };

  step_t      : enum { IDLE, READ_FILTER, READ_BUCKET, WAIT_DATA, CHECK,
                       WRITE_ACTION, WRITE_FILTER, WRITE_BUCKET, WRITE_OLD,
                       DONE };

  command_t : record
    kind : kind_t;
    tag  : tag_t;
  end;

  lane_state_t : record
    valid      : array [1..4] of boolean;
    step       : step_t;
    kind       : kind_t;
    applied    : depth_t;
    last_tag   : tag_t;
    age        : age_t;
    bubble_req : boolean;
    parser_run : run_t;
  end;

var
  queue       : array [0..DEPTH-1] of command_t;
  queue_count : depth_t;
  next_tag    : tag_t;
  lane        : array [0..0] of lane_state_t;
  other_applied  : depth_t;
  other_last_tag : tag_t;

-- ----------------------------------------------------------------------------
-- Executor steps
-- ----------------------------------------------------------------------------
function after_check(kind : kind_t) : step_t;
begin
  switch kind
  case DELETE:
    return WRITE_BUCKET;
  case FAILED:
    return DONE;
  else
    return WRITE_ACTION;
  end;
end;

function after_action(kind : kind_t) : step_t;
begin
  switch kind
  case INSERT:
    return WRITE_FILTER;
  case RELOCATE_SAME_SLOT:
    return DONE;
  else
    return WRITE_BUCKET;
  end;
end;

function after_bucket(kind : kind_t) : step_t;
begin
  switch kind
  case DELETE:
    return WRITE_FILTER;
  case RELOCATE:
    return WRITE_OLD;
  else
    return DONE;
  end;
end;

procedure executor_edge(l : lane_t; var done : boolean);
begin
  done := false;
  alias unit : lane[l] do

  switch unit.step
  case IDLE:
    if unit.applied < queue_count then
      assert queue[unit.applied].tag = (unit.last_tag + 1) % TAGS
        "command applied out of order";
      unit.kind := queue[unit.applied].kind;
      if unit.kind = RELOCATE | unit.kind = RELOCATE_SAME_SLOT then
        unit.step := READ_BUCKET;
      else
        unit.step := READ_FILTER;
      end;
    end;

  case READ_FILTER:
    if !unit.valid[2] then
      unit.step := READ_BUCKET;
    end;

  case READ_BUCKET:
    if !unit.valid[3] then
      unit.step := WAIT_DATA;
    end;

  case WAIT_DATA:
    unit.step := CHECK;

  case CHECK:
    unit.step := after_check(unit.kind);

  case WRITE_ACTION:
    if !unit.valid[4] then
      unit.step := after_action(unit.kind);
    end;

  case WRITE_FILTER:
    if !unit.valid[2] then
      if unit.kind = INSERT then
        unit.step := WRITE_BUCKET;
      else
        unit.step := DONE;
      end;
    end;

  case WRITE_BUCKET:
    if !unit.valid[3] then
      unit.step := after_bucket(unit.kind);
    end;

  case WRITE_OLD:
    if !unit.valid[3] then
      unit.step := DONE;
    end;

  case DONE:
    assert unit.applied < queue_count "lane done without a head command";
    unit.last_tag := queue[unit.applied].tag;
    done := true;
    undefine unit.kind;
    unit.step := IDLE;
  end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Queue entries leave when both lanes applied them
-- ----------------------------------------------------------------------------
procedure retire();
begin
  if lane[0].applied > 0 & other_applied > 0 then
    for index : 0..DEPTH-2 do
      queue[index] := queue[index + 1];
    end;
    undefine queue[DEPTH - 1];
    queue_count := queue_count - 1;
    lane[0].applied := lane[0].applied - 1;
    other_applied := other_applied - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge of lane 0
-- ----------------------------------------------------------------------------
-- header: the parser presents a header in this cycle. It fills every cycle
-- until the bubble request asks it for bubbles, and then leaves one cycle
-- empty in every four, as late as it may.
ruleset header : boolean do
  rule "clock edge"
    (header | lane[0].bubble_req) &
    !(lane[0].bubble_req & lane[0].parser_run = PARSER_RUN & header)
  ==>
  var
    done        : boolean;
    bubble_next : boolean;
  begin
    alias unit : lane[0] do

    bubble_next := queue_count - unit.applied > 1 |
                   (!isundefined(unit.age) & unit.age > AGE_LIMIT);

    executor_edge(0, done);

    -- parser bubble bound
    if unit.bubble_req & header then
      unit.parser_run := unit.parser_run + 1;
    else
      unit.parser_run := 0;
    end;

    for stage : 1..3 do
      unit.valid[5 - stage] := unit.valid[4 - stage];
    end;
    unit.valid[1] := header;

    if done then
      unit.applied := unit.applied + 1;
      undefine unit.age;
    end;
    retire();

    -- head age and bubble request
    if unit.applied < queue_count then
      if isundefined(unit.age) then
        unit.age := 0;
      else
        assert unit.age < DONE_LIMIT "command not done within the bound";
        unit.age := unit.age + 1;
      end;
    end;
    unit.bubble_req := bubble_next;

    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane 1 applies its head command
-- ----------------------------------------------------------------------------
rule "other lane done"
  other_applied < queue_count
==>
begin
  assert queue[other_applied].tag = (other_last_tag + 1) % TAGS
    "command applied out of order";
  other_last_tag := queue[other_applied].tag;
  other_applied := other_applied + 1;
  retire();
end;

-- ----------------------------------------------------------------------------
-- Command push
-- ----------------------------------------------------------------------------
ruleset kind : kind_t do
  rule "push command"
    queue_count < DEPTH
  ==>
  begin
    queue[queue_count].kind := kind;
    queue[queue_count].tag  := next_tag;
    queue_count := queue_count + 1;
    next_tag := (next_tag + 1) % TAGS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start after the clear sequence
-- ----------------------------------------------------------------------------
startstate "cleared"
begin
  undefine queue;
  queue_count := 0;
  next_tag := 0;
  undefine lane[0];
  for stage : 1..4 do
    lane[0].valid[stage] := true;
  end;
  lane[0].step := IDLE;
  lane[0].applied := 0;
  lane[0].last_tag := TAGS - 1;
  lane[0].bubble_req := false;
  lane[0].parser_run := 0;
  other_applied := 0;
  other_last_tag := TAGS - 1;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
invariant "both lanes applied the same commands once the queue is empty"
  queue_count = 0 ->
    (lane[0].step = IDLE & lane[0].last_tag = other_last_tag &
     lane[0].last_tag = (next_tag + TAGS - 1) % TAGS);
