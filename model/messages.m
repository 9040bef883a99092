const
  LINES : 3;                             -- lines 0 and 1 in bank 0, line 2 in bank 1
  UPDATE_ENTRIES : 3;
  DRAIN_ENTRIES : 1;
  CPL_ENTRIES : 2;
  RSP_ENTRIES : 1;
  TOKENS : 4;
  EMPTY : TOKENS;
  SEQUENCES : 8;
  IDS : 4;
  DRAIN_KINDS : 3;                       -- no clear, clear, clear at count 1
  TRACK_DATA : true;
  CHECK_LIVENESS : true;
  STRICT_DRAIN_ORDER : false;
  FAULT : 0;

type
  line_t : 0..LINES - 1;
  track_t : 0..LINES;                    -- LINES keeps no data
  bank_t : 0..1;
  value_t : 0..TOKENS;                   -- updates since empty, modulo TOKENS
                                         -- and EMPTY for an empty line
  sequence_t : 0..SEQUENCES - 1;         -- acceptance order within a line
  id_t : 0..IDS - 1;
  slot_t : 0..UPDATE_ENTRIES + DRAIN_ENTRIES - 1;
  fill_t : 0..UPDATE_ENTRIES + DRAIN_ENTRIES;
  flight_t : 0..CPL_ENTRIES;             -- the last slot is used only by FAULT 5
  flight_fill_t : 0..CPL_ENTRIES + 1;
  drain_kind_t : 0..DRAIN_KINDS - 1;

  entry_t : record
    drain : boolean;
    line : line_t;
    sequence : sequence_t;
    empties : boolean;                   -- drn_req_clear
    min_count : 0..1;
    id : id_t;
  end;

  flight_entry_t : record
    line : line_t;
    sequence : sequence_t;
    forwarded : boolean;
    operand : value_t;                   -- undefined until read or forwarded
    applied : boolean;
    result : value_t;
  end;

  completion_t : record
    line : line_t;
    sequence : sequence_t;
  end;

  mode_t : enum { READY_FREE, CPL_HELD_LOW, RSP_HELD_LOW };

var
  -- SCHEDULER
  queue : array [slot_t] of entry_t;
  filled : fill_t;

  -- DATAPATH, IN ISSUE ORDER
  flight : array [flight_t] of flight_entry_t;
  flying : flight_fill_t;

  -- LINES
  memory : array [line_t] of value_t;
  live : array [line_t] of boolean;
  owed : array [line_t] of flight_fill_t;          -- writes owed to the line
  next_write : array [line_t] of sequence_t;

  -- OUTPUT BUFFERS
  cpl_buffer : array [flight_t] of completion_t;
  cpl_held : flight_fill_t;
  rsp_buffer : array [0..RSP_ENTRIES - 1] of id_t;
  rsp_held : 0..RSP_ENTRIES;

  -- RECEIVE LAYER AND DRAIN USER
  next_sequence : array [line_t] of sequence_t;
  expected_sequence : array [line_t] of sequence_t;
  next_id : id_t;
  expected_id : id_t;

  -- GHOSTS
  applied : array [line_t] of value_t;
  tracked : track_t;                     -- the one line whose data is kept
  mode : mode_t;

function bank(line : line_t) : bank_t;
begin
  return (line = LINES - 1 ? 1 : 0);
end;

function queued(drains : boolean) : fill_t;
var n : fill_t;
begin
  n := 0;
  for i : slot_t do
    if i < filled then
      if queue[i].drain = drains then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function outstanding(line : line_t) : 0..SEQUENCES - 1;
begin
  return (next_sequence[line] + SEQUENCES - expected_sequence[line]) % SEQUENCES;
end;

function cpl_free() : boolean;
begin
  return (FAULT = 5 ? cpl_held < CPL_ENTRIES : flying + cpl_held < CPL_ENTRIES);
end;

function rsp_free() : boolean;
begin
  return rsp_held < RSP_ENTRIES;
end;

function candidate(i : slot_t) : boolean;
var head : boolean;
begin
  if i >= filled then return false; endif;
  if queue[i].drain then
    head := true;
    for j : slot_t do
      if j < i then
        if queue[j].drain then head := false; endif;
      endif;
    endfor;
    return head & (rsp_free() | FAULT = 3);
  endif;
  return cpl_free() | FAULT = 4;
end;

function oldest_of_bank(i : slot_t) : boolean;
begin
  for j : slot_t do
    if j < i then
      if candidate(j) & bank(queue[j].line) = bank(queue[i].line) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure remove_entry(i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < filled then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  undefine queue[filled - 1];
  filled := filled - 1;
end;

-- Data of the other lines is held at EMPTY, since no rule depends on it.
function step(line : line_t; value : value_t) : value_t;
begin
  if line != tracked then return EMPTY; endif;
  return (value = EMPTY ? 0 : (value + 1) % TOKENS);
end;

function shifted(value : value_t; origin : value_t) : value_t;
begin
  return (value = EMPTY ? EMPTY : (value + TOKENS - origin) % TOKENS);
end;

-- LINE AGENT
function line_read(line : line_t) : value_t;
begin
  assert owed[line] = 0 "a line that owes a write is not read";
  return (live[line] ? memory[line] : EMPTY);
end;

procedure line_write(line : line_t; sequence : sequence_t; value : value_t);
begin
  assert owed[line] > 0 "a line takes only writes that it is owed";
  assert sequence = next_write[line] "a line is written in acceptance order";
  memory[line] := value;
  if line = tracked then
    live[line] := true;
  endif;
  owed[line] := owed[line] - 1;
  next_write[line] := (next_write[line] + 1) % SEQUENCES;
end;

procedure line_clear(line : line_t);
begin
  assert owed[line] = 0 "a line that owes a write is not cleared";
  if line = tracked then
    live[line] := false;
    undefine memory[line];
  endif;
end;

-- Only differences of tokens, sequences and ids matter to any rule, so each
-- rule ends by shifting them to a fixed origin. This keeps one state for each
-- pattern.
procedure normalize();
var
  origin : value_t;
  first : sequence_t;
begin
  for l : line_t do
    first := expected_sequence[l];
    next_sequence[l] := (next_sequence[l] + SEQUENCES - first) % SEQUENCES;
    next_write[l] := (next_write[l] + SEQUENCES - first) % SEQUENCES;
    expected_sequence[l] := 0;
    for i : slot_t do
      if i < filled then
        if !queue[i].drain & queue[i].line = l then
          queue[i].sequence := (queue[i].sequence + SEQUENCES - first) % SEQUENCES;
        endif;
      endif;
    endfor;
    for i : flight_t do
      if i < flying then
        if flight[i].line = l then
          flight[i].sequence := (flight[i].sequence + SEQUENCES - first) % SEQUENCES;
        endif;
      endif;
    endfor;
    for i : flight_t do
      if i < cpl_held then
        if cpl_buffer[i].line = l then
          cpl_buffer[i].sequence := (cpl_buffer[i].sequence + SEQUENCES - first) % SEQUENCES;
        endif;
      endif;
    endfor;

    if live[l] then
      origin := memory[l];
      memory[l] := 0;
      applied[l] := shifted(applied[l], origin);
      for i : flight_t do
        if i < flying then
          if flight[i].line = l then
            if !isundefined(flight[i].operand) then
              flight[i].operand := shifted(flight[i].operand, origin);
            endif;
            if flight[i].applied then
              flight[i].result := shifted(flight[i].result, origin);
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  for i : slot_t do
    if i < filled then
      if queue[i].drain then
        queue[i].id := (queue[i].id + IDS - expected_id) % IDS;
      endif;
    endif;
  endfor;
  for i : 0..RSP_ENTRIES - 1 do
    if i < rsp_held then
      rsp_buffer[i] := (rsp_buffer[i] + IDS - expected_id) % IDS;
    endif;
  endfor;
  next_id := (next_id + IDS - expected_id) % IDS;
  expected_id := 0;
end;

ruleset line : track_t do
startstate
begin
  tracked := line;
  for i : slot_t do undefine queue[i]; endfor;
  filled := 0;
  for i : flight_t do undefine flight[i]; undefine cpl_buffer[i]; endfor;
  flying := 0;
  for l : line_t do
    undefine memory[l];
    live[l] := false;
    owed[l] := 0;
    next_write[l] := 0;
    next_sequence[l] := 0;
    expected_sequence[l] := 0;
    applied[l] := EMPTY;
  endfor;
  cpl_held := 0;
  for i : 0..RSP_ENTRIES - 1 do undefine rsp_buffer[i]; endfor;
  rsp_held := 0;
  next_id := 0;
  expected_id := 0;
  mode := READY_FREE;
end;
endruleset;

-- RECEIVE LAYER SENDS AN UPDATE
ruleset line : line_t do
rule "update"
  queued(false) < UPDATE_ENTRIES & outstanding(line) < SEQUENCES - 1
==>
var entry : entry_t;
begin
  undefine entry;
  entry.drain := false;
  entry.line := line;
  entry.sequence := next_sequence[line];
  next_sequence[line] := (next_sequence[line] + 1) % SEQUENCES;
  queue[filled] := entry;
  filled := filled + 1;
  normalize();
end;
endruleset;

-- DRAIN USER SENDS A DRAIN
ruleset line : line_t; kind : drain_kind_t do
rule "drain"
  queued(true) < DRAIN_ENTRIES & (next_id + IDS - expected_id) % IDS < IDS - 1
==>
var entry : entry_t;
begin
  undefine entry;
  entry.drain := true;
  entry.line := line;
  entry.empties := kind != 0;
  entry.min_count := (kind = 2 ? 1 : 0);
  entry.id := next_id;
  next_id := (next_id + 1) % IDS;
  queue[filled] := entry;
  filled := filled + 1;
  normalize();
end;
endruleset;

-- SCHEDULER ISSUES AN UPDATE
-- Bank ports are left out, so the oldest candidate of any bank can issue at
-- any time, which covers every port timing.
ruleset i : slot_t do
rule "issue update"
  i < filled & !queue[i].drain & candidate(i) & oldest_of_bank(i) & cpl_free()
==>
var
  entry : entry_t;
  fly : flight_entry_t;
  latest : flight_fill_t;
begin
  entry := queue[i];
  for j : slot_t do
    if j < i then
      assert !(!queue[j].drain & queue[j].line = entry.line)
        "same-line updates issue in acceptance order";
    endif;
  endfor;

  undefine fly;
  fly.line := entry.line;
  fly.sequence := entry.sequence;
  fly.applied := false;
  fly.forwarded := owed[entry.line] > 0 & FAULT != 1;
  if fly.forwarded then
    latest := CPL_ENTRIES + 1;
    for j : flight_t do
      if j < flying then
        if flight[j].line = entry.line then latest := j; endif;
      endif;
    endfor;
    assert latest != CPL_ENTRIES + 1 "a forwarded update has an update ahead of it";
    if flight[latest].applied then
      fly.operand := flight[latest].result;
    endif;
  else
    fly.operand := line_read(entry.line);
  endif;
  owed[entry.line] := owed[entry.line] + 1;
  flight[flying] := fly;
  flying := flying + 1;
  remove_entry(i);
  normalize();
end;
endruleset;

-- SCHEDULER ISSUES A DRAIN
ruleset i : slot_t do
rule "issue drain"
  i < filled & queue[i].drain & candidate(i) & oldest_of_bank(i) & rsp_free()
  & (owed[queue[i].line] = 0 | FAULT = 2)
==>
var
  entry : entry_t;
  value : value_t;
  complete : boolean;
begin
  entry := queue[i];
  if STRICT_DRAIN_ORDER then
    for j : slot_t do
      if j < i then
        assert !(!queue[j].drain & bank(queue[j].line) = bank(entry.line))
          "a drain passes no older update of its bank";
      endif;
    endfor;
  endif;
  value := line_read(entry.line);
  assert value = applied[entry.line] "drain returns the line after every applied update";
  complete := entry.line != tracked | live[entry.line] | entry.min_count = 0;
  if entry.empties & complete then
    line_clear(entry.line);
    applied[entry.line] := EMPTY;
  endif;
  assert rsp_held < RSP_ENTRIES "a response finds a response entry";
  rsp_buffer[rsp_held] := entry.id;
  rsp_held := rsp_held + 1;
  remove_entry(i);
  normalize();
end;
endruleset;

-- DATAPATH ADDS, IN ISSUE ORDER
ruleset i : flight_t do
rule "add"
  i < flying & !flight[i].applied & !isundefined(flight[i].operand)
  & forall j : flight_t do j >= i | flight[j].applied endforall
==>
var
  fly : flight_entry_t;
  next : flight_fill_t;
begin
  fly := flight[i];
  assert fly.operand = applied[fly.line] "update reads the line left by the previous update";
  fly.result := step(fly.line, fly.operand);
  fly.applied := true;
  applied[fly.line] := fly.result;
  flight[i] := fly;

  -- forward to the next update of the line
  next := CPL_ENTRIES + 1;
  for j : flight_t do
    if j > i & j < flying & next = CPL_ENTRIES + 1 then
      if flight[j].line = fly.line then next := j; endif;
    endif;
  endfor;
  if next != CPL_ENTRIES + 1 then
    assert flight[next].forwarded & isundefined(flight[next].operand)
      "a forwarded line goes to an update that waits for it";
    flight[next].operand := fly.result;
  endif;
  normalize();
end;
endruleset;

-- DATAPATH WRITES BACK AND COMPLETES
rule "write"
  flying > 0 & flight[0].applied
==>
var
  fly : flight_entry_t;
begin
  fly := flight[0];
  line_write(fly.line, fly.sequence, fly.result);
  for j : flight_t do
    if j + 1 < flying then
      flight[j] := flight[j + 1];
    endif;
  endfor;
  undefine flight[flying - 1];
  flying := flying - 1;
  assert cpl_held < CPL_ENTRIES "a completion finds a completion entry";
  cpl_buffer[cpl_held].line := fly.line;
  cpl_buffer[cpl_held].sequence := fly.sequence;
  cpl_held := cpl_held + 1;
  normalize();
end;

-- RECEIVE LAYER TAKES A COMPLETION
rule "completion"
  cpl_held > 0 & mode != CPL_HELD_LOW
==>
var
  completion : completion_t;
begin
  completion := cpl_buffer[0];
  assert outstanding(completion.line) > 0 "a completion is expected";
  assert completion.sequence = expected_sequence[completion.line]
    "completions of a line leave in acceptance order";
  expected_sequence[completion.line] := (expected_sequence[completion.line] + 1) % SEQUENCES;
  for j : flight_t do
    if j + 1 < cpl_held then
      cpl_buffer[j] := cpl_buffer[j + 1];
    endif;
  endfor;
  undefine cpl_buffer[cpl_held - 1];
  cpl_held := cpl_held - 1;
  normalize();
end;

-- DRAIN USER TAKES A RESPONSE
rule "response"
  rsp_held > 0 & mode != RSP_HELD_LOW
==>
begin
  assert next_id != expected_id "a response is expected";
  assert rsp_buffer[0] = expected_id "responses leave in request order";
  expected_id := (expected_id + 1) % IDS;
  for j : 0..RSP_ENTRIES - 1 do
    if j + 1 < rsp_held then
      rsp_buffer[j] := rsp_buffer[j + 1];
    endif;
  endfor;
  undefine rsp_buffer[rsp_held - 1];
  rsp_held := rsp_held - 1;
  normalize();
end;

-- READY HELD LOW FROM NOW ON
rule "hold rx_cpl_ready low"
  CHECK_LIVENESS & mode = READY_FREE
==>
begin
  mode := CPL_HELD_LOW;
end;

rule "hold drn_rsp_ready low"
  CHECK_LIVENESS & mode = READY_FREE
==>
begin
  mode := RSP_HELD_LOW;
end;

invariant "completion entries cover the updates in flight"
  flying + cpl_held <= CPL_ENTRIES;

-- Line 1 mirrors line 0, so its data need not be kept.
assume "one line carries data"
  TRACK_DATA ? (tracked = 0 | tracked = 2) : tracked = LINES;

liveness "all work finishes"
  !CHECK_LIVENESS | mode != READY_FREE | (filled = 0 & flying = 0 & cpl_held = 0 & rsp_held = 0);

liveness "updates finish while drn_rsp_ready is held low"
  !CHECK_LIVENESS | mode != RSP_HELD_LOW | (queued(false) = 0 & flying = 0 & cpl_held = 0);

liveness "drains finish while rx_cpl_ready is held low"
  !CHECK_LIVENESS | mode != CPL_HELD_LOW | (queued(true) = 0 & rsp_held = 0);
