-- Commands and data bursts of the capture checker against the DRAM they describe.

const
  BANKS: 2;
  ROWS: 2;
  DEPTH: 2;                  -- pending table entries
  WINDOW: 2;                 -- shadow entries
  QUEUE: 1;                  -- bursts between the match and the SRAM stage
  EARLY: 1;                  -- latencies, in lane words
  LATE: 4;
  WATCHED: 1;                -- followed address, in the window at either base

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  address_t: 0..BANKS*ROWS-1;
  base_t: 0..1;
  index_t: 0..WINDOW-1;
  slot_t: 0..DEPTH-1;
  place_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  latency_t: EARLY..LATE;
  due_t: -1..LATE;           -- bus time of the first word less the current one
  passed_t: 0..DEPTH+1;

  kind_t: enum { RD, WR, MWR };
  phase_t: enum { CA_WORD, DQ_WORD };
  bank_mode_t: enum { CLOSED, OPEN, UNKNOWN };

  bank_view_t: record
    mode: bank_mode_t;
    row: row_t;              -- defined while OPEN
  end;

  dram_bank_t: record
    open: boolean;
    row: row_t;              -- defined while open
  end;

  entry_t: record
    valid: boolean;
    kind: kind_t;
    due: due_t;
    passed: passed_t;        -- pairs presented since the first word went by
    in_window: boolean;
    index: index_t;          -- defined in the window
    data: boolean;           -- read: what the DRAM returns, write: what it stores
  end;

  item_t: record
    kind: kind_t;
    missing: boolean;
    in_window: boolean;
    index: index_t;
    data: boolean;
  end;

  shadow_t: record
    valid: boolean;
    data: boolean;           -- defined while valid
  end;

var
  phase: phase_t;
  dram: boolean;             -- contents of the followed address
  dram_bank: array [bank_t] of dram_bank_t;
  bank: array [bank_t] of bank_view_t;
  table: array [slot_t] of entry_t;
  first: entry_t;            -- burst whose first pair has popped
  queue: array [place_t] of item_t;
  queued: count_t;
  shadow: array [index_t] of shadow_t;
  base: base_t;
  stale: boolean;            -- either DQ offset stale
  ca_reset: boolean;

-- PROCEDURES

function address(b: bank_t; r: row_t): address_t;
begin
  return r * BANKS + b;
end;

function is_write(k: kind_t): boolean;
begin
  return k != RD;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure leave_window(var in_window: boolean; var index: index_t; var data: boolean);
begin
  in_window := false;
  undefine index;
  undefine data;
end;

-- A flush takes every burst out of the window, pending or in flight, so
-- that no count of flushes can make an old index look current again.
procedure flush();
begin
  for i: index_t do
    undefine shadow[i];
    shadow[i].valid := false;
  end;
  for s: slot_t do
    if table[s].valid then
      leave_window(table[s].in_window, table[s].index, table[s].data);
    end;
  end;
  if first.valid then
    leave_window(first.in_window, first.index, first.data);
  end;
  for p: place_t do
    if p < queued then
      leave_window(queue[p].in_window, queue[p].index, queue[p].data);
    end;
  end;
end;

procedure clear_table();
begin
  for s: slot_t do
    clear_entry(table[s]);
  end;
  clear_entry(first);
end;

procedure enqueue(e: entry_t; missing: boolean);
begin
  assert queued < QUEUE "pipeline overrun";
  queue[queued].kind := e.kind;
  queue[queued].missing := missing;
  queue[queued].in_window := e.in_window;
  if e.in_window then
    queue[queued].index := e.index;
    if !isundefined(e.data) then
      queue[queued].data := e.data;
    end;
  end;
  queued := queued + 1;
end;

-- Reads retired as missing only give a record, writes go on to clear their valid bit.
procedure retire_missing(e: entry_t);
begin
  if is_write(e.kind) then
    enqueue(e, true);
  end;
end;

procedure advance();
begin
  for s: slot_t do
    if table[s].valid & table[s].due > -1 then
      table[s].due := table[s].due - 1;
      if table[s].due = -1 then
        table[s].passed := 0;
      end;
    end;
  end;
  phase := CA_WORD;
end;

-- The DRAM acts on a burst command at once, and the checker predicts its data.
procedure burst_command(k: kind_t; b: bank_t; latency: latency_t; value: boolean; check_en: boolean);
var
  returned: boolean;
  hit: boolean;
  free: boolean;
  slot: slot_t;
  offset: -1..BANKS*ROWS;
begin
  undefine returned;
  if dram_bank[b].open then
    if address(b, dram_bank[b].row) = WATCHED then
      if k = RD then
        returned := dram;
      else
        dram := value;
      end;
    end;
  end;
  phase := DQ_WORD;

  if ca_reset then
    return;
  end;

  -- Missed commands
  if bank[b].mode = CLOSED | stale | !check_en then
    if is_write(k) then
      flush();
    end;
    return;
  end;

  -- A burst whose data would not come after every pending burst's data is refused.
  hit := false;
  free := false;
  for s: slot_t do
    if table[s].valid then
      if latency - table[s].due <= 1 then
        hit := true;
      end;
    else
      free := true;
      slot := s;
    end;
  end;
  if hit | !free then
    if is_write(k) then
      flush();
    end;
    return;
  end;

  -- Allocation
  table[slot].valid := true;
  table[slot].kind := k;
  table[slot].due := latency;
  table[slot].in_window := false;
  if bank[b].mode = OPEN then
    offset := address(b, bank[b].row) - base;
    if offset >= 0 & offset < WINDOW then
      table[slot].in_window := true;
      table[slot].index := offset;
      if address(b, bank[b].row) = WATCHED then
        if k = RD then
          table[slot].data := returned;
        elsif k = WR then
          table[slot].data := value;
        end;
      end;
    end;
  elsif is_write(k) then
    flush();
  end;
end;

-- COMMAND WORDS

rule "no command"
  phase = CA_WORD
==>
  phase := DQ_WORD;
end;

ruleset b: bank_t; r: row_t do
  rule "ACT"
    phase = CA_WORD
  ==>
    dram_bank[b].open := true;
    dram_bank[b].row := r;
    if !ca_reset then
      bank[b].mode := OPEN;
      bank[b].row := r;
    end;
    phase := DQ_WORD;
  end;
end;

ruleset b: bank_t do
  rule "PRE"
    phase = CA_WORD
  ==>
    undefine dram_bank[b];
    dram_bank[b].open := false;
    if !ca_reset then
      undefine bank[b];
      bank[b].mode := CLOSED;
    end;
    phase := DQ_WORD;
  end;
end;

-- CTRL.check_en is an input of each command, because it changes nothing else here.
ruleset b: bank_t; late: boolean; check_en: boolean do
  rule "RD16"
    phase = CA_WORD
  ==>
    burst_command(RD, b, late ? LATE : EARLY, false, check_en);
  end;
end;

ruleset b: bank_t; late: boolean; value: boolean; check_en: boolean do
  rule "WR16"
    phase = CA_WORD
  ==>
    burst_command(WR, b, late ? LATE : EARLY, value, check_en);
  end;

  rule "MWR"
    phase = CA_WORD
  ==>
    burst_command(MWR, b, late ? LATE : EARLY, value, check_en);
  end;
end;

-- DATA WORDS

rule "pair lost"
  phase = DQ_WORD & queued < QUEUE
==>
  if first.valid then
    retire_missing(first);
    clear_entry(first);
  end;
  advance();
end;

rule "pair presented"
  phase = DQ_WORD & queued < QUEUE & !stale
==>
var
  oldest: -1..DEPTH-1;
begin
  -- Second pair of a burst
  if first.valid then
    for s: slot_t do
      if table[s].valid & table[s].due = 0 then
        error "pair claimed by two bursts";
      end;
    end;
    enqueue(first, false);
    clear_entry(first);
    advance();
    return;
  end;

  -- Match
  for s: slot_t do
    if table[s].valid & table[s].due = 0 then
      first := table[s];
      clear_entry(table[s]);
    end;
  end;

  -- Oldest passed entry retires as missing
  for s: slot_t do
    if table[s].valid & table[s].due = -1 then
      table[s].passed := table[s].passed + 1;
    end;
  end;
  oldest := -1;
  for s: slot_t do
    if table[s].valid & table[s].due = -1 then
      if oldest = -1 then
        oldest := s;
      elsif table[s].passed > table[oldest].passed then
        oldest := s;
      end;
    end;
  end;
  if oldest != -1 then
    retire_missing(table[oldest]);
    clear_entry(table[oldest]);
  end;
  advance();
end;

-- SRAM STAGE

rule "SRAM stage"
  queued > 0
==>
  if queue[0].in_window then
    switch queue[0].kind
    case RD:
      if !queue[0].missing & shadow[queue[0].index].valid & !isundefined(queue[0].data) then
        assert !isundefined(shadow[queue[0].index].data) & shadow[queue[0].index].data = queue[0].data
          "false mismatch";
      end;
    case WR:
      if queue[0].missing then
        undefine shadow[queue[0].index];
        shadow[queue[0].index].valid := false;
      else
        undefine shadow[queue[0].index];
        shadow[queue[0].index].valid := true;
        if !isundefined(queue[0].data) then
          shadow[queue[0].index].data := queue[0].data;
        end;
      end;
    case MWR:
      undefine shadow[queue[0].index];
      shadow[queue[0].index].valid := false;
    else
      error "unexpected burst kind";
    end;
  end;

  for p: place_t do
    if p + 1 < queued then
      queue[p] := queue[p + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

-- REGISTER WRITES

ruleset b: base_t do
  rule "window move"
    true
  ==>
    base := b;
    flush();
  end;
end;

rule "offset write"
  stale & !ca_reset
==>
  stale := false;
end;

-- RESETS

rule "CA reset"
  !ca_reset
==>
  ca_reset := true;
  for b: bank_t do
    undefine bank[b];
    bank[b].mode := UNKNOWN;
  end;
  stale := true;
  clear_table();
  flush();
end;

rule "CA reset release"
  ca_reset
==>
  ca_reset := false;
end;

-- Pairs lost while a DQ lane is held in reset are covered by "pair lost".
rule "DQ reset"
  true
==>
  stale := true;
  clear_table();
  flush();
end;

startstate
begin
  phase := CA_WORD;
  dram := false;
  for b: bank_t do
    undefine dram_bank[b];
    dram_bank[b].open := false;
    undefine bank[b];
    bank[b].mode := UNKNOWN;
  end;
  for s: slot_t do
    clear_entry(table[s]);
  end;
  clear_entry(first);
  undefine queue;
  queued := 0;
  for i: index_t do
    undefine shadow[i];
    shadow[i].valid := false;
  end;
  base := 0;
  stale := false;
  ca_reset := false;
end;

-- PROPERTIES

invariant "bank view agrees with the DRAM"
  forall b: bank_t do
    (bank[b].mode = OPEN -> (dram_bank[b].open & dram_bank[b].row = bank[b].row)) &
    (bank[b].mode = CLOSED -> !dram_bank[b].open)
  end;

invariant "entries never overlap"
  forall s: slot_t do forall o: slot_t do
    (s != o & table[s].valid & table[o].valid & table[s].due >= 0 & table[o].due >= 0) ->
      (table[s].due - table[o].due >= 2 | table[o].due - table[s].due >= 2)
  end end;

invariant "passed entries retire"
  forall s: slot_t do
    (table[s].valid & table[s].due = -1) -> table[s].passed <= DEPTH
  end;

invariant "no entry while the offset is stale"
  stale -> (forall s: slot_t do !table[s].valid end & !first.valid);
