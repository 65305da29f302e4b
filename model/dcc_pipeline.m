-- Core pipeline of the capture checker, one rule firing per core cycle.

const
  DEPTH: 2;                  -- pending table entries
  WINDOW: 1;                 -- shadow entries
  AHEAD: 1;                  -- furthest first word of a new command, in pairs
  GENERATIONS: 2;
  BURST_QUEUE: 2;
  COMMAND_QUEUE: 2;
  DEADLINE: 8;               -- cycle by which trace_valid must show a burst record

type
  slot_t: 0..DEPTH-1;
  index_t: 0..WINDOW-1;
  due_t: -1..AHEAD;          -- bus time of the first word less that of the next pair
  generation_t: 0..GENERATIONS-1;
  age_t: 0..DEADLINE+1;
  kind_t: enum { RD, WR, MWR };
  pair_t: enum { PRESENT, LOST };

  tag_t: record
    valid: boolean;
    kind: kind_t;
    missing: boolean;
    due: due_t;              -- table entries only
    in_window: boolean;
    index: index_t;          -- defined in the window
    generation: generation_t;
  end;

  record_t: record
    valid: boolean;
    age: age_t;              -- cycles since cycle 0 of its burst
  end;

var
  table: array [slot_t] of tag_t;
  first: tag_t;              -- first pair popped, cycle -1
  stage: array [0..2] of tag_t;
  read: boolean;             -- read compared at the SRAM stage, cycle 3
  finding: array [3..6] of boolean;
  valid: array [index_t] of boolean;
  generation: generation_t;
  just_flushed: boolean;
  burst_queue: array [0..BURST_QUEUE-1] of record_t;
  command_count: 0..COMMAND_QUEUE;
  output: record_t;          -- burst records carry an age, command records none
  output_command: boolean;

-- PROCEDURES

procedure empty(var t: tag_t);
begin
  undefine t;
  t.valid := false;
end;

procedure out_of_window(var t: tag_t);
begin
  if t.valid then
    t.in_window := false;
    undefine t.index;
    undefine t.generation;
  end;
end;

-- Past the table only the effect of an item matters, so equal effects are given one form.
procedure normalize(var t: tag_t);
begin
  if t.valid then
    if !t.in_window | (t.missing & t.kind = RD) then
      t.kind := RD;
      t.in_window := false;
      undefine t.index;
      undefine t.generation;
    elsif t.missing then
      t.kind := MWR;
    end;
    undefine t.due;
  end;
end;

-- CORE CYCLE

procedure cycle(pair: pair_t; command: tag_t; requested: boolean);
var
  incoming: tag_t;           -- item entering cycle 0
  held: tag_t;               -- first pair kept for the next pair
  conflict: boolean;
  free: boolean;
  slot: slot_t;
  oldest: -1..DEPTH-1;
  command_record: boolean;
  next_read: boolean;
  accesses: 0..2;
  s2: tag_t;
  flush: boolean;
begin
  flush := requested;
  empty(incoming);
  held := first;
  command_record := false;

  -- Assembler and table
  if first.valid then
    incoming := first;
    incoming.missing := pair = LOST;
    empty(held);
  elsif pair = PRESENT then
    for s: slot_t do
      if table[s].valid & table[s].due = 0 then
        held := table[s];
        empty(table[s]);
      end;
    end;
    oldest := -1;
    for s: slot_t do
      if table[s].valid & table[s].due = -1 & oldest = -1 then
        oldest := s;
      end;
    end;
    if oldest != -1 then
      incoming := table[oldest];
      incoming.missing := true;
      empty(table[oldest]);
    end;
  end;
  for s: slot_t do
    if table[s].valid & table[s].due > -1 then
      table[s].due := table[s].due - 1;
    end;
  end;

  -- Allocation, after the retirements of this cycle
  if command.valid then
    conflict := held.valid & command.due <= 0;
    free := false;
    for s: slot_t do
      if table[s].valid then
        if command.due - table[s].due <= 1 then
          conflict := true;
        end;
      else
        free := true;
        slot := s;
      end;
    end;
    if conflict | !free then
      command_record := true;
      if command.kind != RD then
        flush := true;
      end;
    else
      table[slot] := command;
      if command.in_window then
        table[slot].generation := generation;
      end;
    end;
  end;
  -- SRAM stage, cycle 2
  s2 := stage[2];
  next_read := false;
  accesses := 0;
  if s2.valid & s2.in_window & s2.generation = generation then
    switch s2.kind
    case RD:
      if !s2.missing then
        accesses := accesses + 1;
        next_read := valid[s2.index];
      end;
    case WR:
      accesses := accesses + 1;
      valid[s2.index] := true;
    case MWR:
      valid[s2.index] := false;
    else
      error "unexpected burst kind";
    end;
  end;

  assert accesses <= 1 "two SRAM accesses in one cycle";

  -- Record output, burst queue first
  if output.valid | output_command then
    if output.valid then
      assert output.age <= DEADLINE "burst record late";
    end;
    undefine output;
    output.valid := false;
    output_command := false;
  end;
  if burst_queue[0].valid then
    output := burst_queue[0];
    output.age := output.age + 1;
    burst_queue[0] := burst_queue[1];
    undefine burst_queue[1];
    burst_queue[1].valid := false;
  elsif command_count > 0 then
    output_command := true;
    command_count := command_count - 1;
  end;
  for q: 0..BURST_QUEUE-1 do
    if burst_queue[q].valid then
      burst_queue[q].age := burst_queue[q].age + 1;
    end;
  end;
  if finding[6] then
    if !burst_queue[0].valid then
      burst_queue[0].valid := true;
      burst_queue[0].age := 7;
    elsif !burst_queue[1].valid then
      burst_queue[1].valid := true;
      burst_queue[1].age := 7;
    else
      error "burst record dropped with trace_ready high";
    end;
  end;
  if command_record then
    if command_count < COMMAND_QUEUE - 1 then
      command_count := command_count + 1;
    end;
  end;

  -- Shift
  finding[6] := finding[5];
  finding[5] := finding[4];
  finding[4] := finding[3];
  finding[3] := read | (stage[2].valid & stage[2].missing);
  read := next_read;
  stage[2] := stage[1];
  stage[1] := stage[0];
  normalize(incoming);
  stage[0] := incoming;
  first := held;

  -- Flush, after the SRAM stage so that it wins over a set
  just_flushed := flush;
  if flush then
    for i: index_t do
      valid[i] := false;
    end;
    generation := (generation + 1) % GENERATIONS;
    for s: slot_t do
      out_of_window(table[s]);
    end;
    out_of_window(first);
    for k: 0..2 do
      out_of_window(stage[k]);
      normalize(stage[k]);
    end;
  end;
end;

-- INPUTS OF ONE CYCLE

-- A flush input stands for a register write as well as for a write missed by the decoder.
ruleset pair: pair_t; flush: boolean do
  rule "no burst command"
    true
  ==>
  var
    none: tag_t;
  begin
    empty(none);
    cycle(pair, none, flush);
  end;
end;

-- MWR commands are left out, because a write retired as missing takes the same path.
ruleset pair: pair_t; flush: boolean; kind: kind_t; due: 0..AHEAD; place: 0..WINDOW do
  rule "burst command"
    kind != MWR
  ==>
  var
    command: tag_t;
  begin
    empty(command);
    command.valid := true;
    command.kind := kind;
    command.missing := false;
    command.due := due;
    command.in_window := place < WINDOW;
    if place < WINDOW then
      command.index := place;
      command.generation := 0;
    end;
    cycle(pair, command, flush);
  end;
end;

startstate
begin
  for s: slot_t do
    empty(table[s]);
  end;
  empty(first);
  for k: 0..2 do
    empty(stage[k]);
  end;
  read := false;
  for k: 3..6 do
    finding[k] := false;
  end;
  for i: index_t do
    valid[i] := false;
  end;
  generation := 0;
  just_flushed := false;
  for q: 0..BURST_QUEUE-1 do
    undefine burst_queue[q];
    burst_queue[q].valid := false;
  end;
  command_count := 0;
  undefine output;
  output.valid := false;
  output_command := false;
end;

-- PROPERTIES

invariant "entries never overlap"
  forall s: slot_t do forall o: slot_t do
    (s != o & table[s].valid & table[o].valid & table[s].due >= 0 & table[o].due >= 0) ->
      (table[s].due - table[o].due >= 2 | table[o].due - table[s].due >= 2)
  end end &
  forall s: slot_t do
    (first.valid & table[s].valid) -> table[s].due >= 1
  end;

invariant "current tags only in the window"
  forall s: slot_t do
    (table[s].valid & table[s].in_window) -> table[s].generation = generation
  end &
  (first.valid & first.in_window -> first.generation = generation) &
  forall k: 0..2 do
    (stage[k].valid & stage[k].in_window) -> stage[k].generation = generation
  end;

invariant "a flush leaves no valid bit"
  just_flushed -> forall i: index_t do !valid[i] end;

