const
  LINES : 3;                             -- lines 0 and 1 in bank 0, line 2 in bank 1
  UPDATE_ENTRIES : 3;
  DRAIN_ENTRIES : 1;
  CPL_ENTRIES : 3;
  RSP_ENTRIES : 2;
  TOKENS : 8;
  EMPTY : TOKENS;
  TRACK_DATA : true;
  READY_INPUTS : true;                   -- false holds both output readys high
  CHECK_WAIT : true;
  UPDATE_WAIT_LIMIT : 12;
  DRAIN_WAIT_LIMIT : 12;
  WAIT_CEILING : 31;
  DRAIN_KINDS : 3;                       -- no clear, clear, clear at count 1
  STRICT_DRAIN_ORDER : false;
  FAULT : 0;

type
  line_t : 0..LINES - 1;
  offer_t : 0..LINES;                    -- LINES offers nothing
  drain_offer_t : 0..DRAIN_KINDS * LINES; -- DRAIN_KINDS * LINES offers nothing
  bank_t : 0..1;
  value_t : 0..TOKENS;                   -- updates since empty, modulo TOKENS
                                         -- and EMPTY for an empty line
  gap_t : 0..4;                          -- 0 reads the memory
  slot_t : 0..UPDATE_ENTRIES + DRAIN_ENTRIES - 1;
  fill_t : 0..UPDATE_ENTRIES + DRAIN_ENTRIES;
  watch_t : enum { WATCH_NONE, WATCH_UPDATE, WATCH_DRAIN };
  wait_t : 0..WAIT_CEILING;

  entry_t : record
    drain : boolean;
    line : line_t;
    empties : boolean;                   -- drn_req_clear
    min_count : 0..1;
    watched : boolean;
  end;

  update_stage_t : record
    valid : boolean;
    line : line_t;
    gap : gap_t;                         -- set to 0 once the operand is loaded
    operand : value_t;
  end;

  drain_stage_t : record
    valid : boolean;
    line : line_t;
    empties : boolean;
    min_count : 0..1;
  end;

  result_t : record
    valid : boolean;
    line : line_t;
    value : value_t;
  end;

var
  -- INGRESS AND DRAIN ENTRIES, OLDEST FIRST
  queue : array [slot_t] of entry_t;
  filled : fill_t;
  rx_upd_ready : boolean;
  drn_req_ready : boolean;

  -- PIPELINE
  s2 : update_stage_t;
  s3 : update_stage_t;
  s4 : update_stage_t;
  d2 : drain_stage_t;
  d3 : drain_stage_t;                    -- used only by FAULT 4
  r4 : result_t;
  r5 : result_t;

  -- BANKS
  memory : array [line_t] of value_t;
  live : array [line_t] of boolean;

  -- OUTPUT BUFFERS
  cpl_held : 0..CPL_ENTRIES;
  cpl_out : boolean;
  rsp_held : 0..RSP_ENTRIES;
  rsp_out_valid : boolean;

  -- END OF CYCLE, HELD BETWEEN THE TWO RULES
  inputs_pending : boolean;
  cpl_enters : boolean;
  rsp_enters : boolean;
  watched_issued : boolean;

  -- GHOSTS
  tracked : offer_t;                     -- the one line whose data is kept
  applied : array [line_t] of value_t;   -- line after every update past S4
  watching : watch_t;
  waited : wait_t;

function bank(line : line_t) : bank_t;
begin
  return (line = LINES - 1 ? 1 : 0);
end;

-- Data of the other lines is held at EMPTY, since no rule depends on it.
function step(line : line_t; v : value_t) : value_t;
begin
  if line != tracked then return EMPTY; endif;
  return (v = EMPTY ? 0 : (v + 1) % TOKENS);
end;

function shifted(v : value_t; shift : value_t) : value_t;
begin
  return (v = EMPTY ? EMPTY : (v + TOKENS - shift) % TOKENS);
end;

procedure clear_update_stage(var s : update_stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_drain_stage(var s : drain_stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_result(var r : result_t);
begin
  undefine r;
  r.valid := false;
end;

function in_flight(line : line_t) : boolean;
begin
  return (s2.valid & s2.line = line) | (s3.valid & s3.line = line)
       | (s4.valid & s4.line = line) | (r4.valid & r4.line = line);
end;

-- Gap to the latest update of the line issued in the four cycles before.
function gap_of(line : line_t) : gap_t;
begin
  if s2.valid & s2.line = line then return 1; endif;
  if s3.valid & s3.line = line then return 2; endif;
  if s4.valid & s4.line = line then return 3; endif;
  if r4.valid & r4.line = line then return 4; endif;
  return 0;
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

-- Only the tracked line keeps its live flop. The others count as live, which
-- leaves every scheduling rule as it is.
function is_live(line : line_t) : boolean;
begin
  return line != tracked | live[line];
end;

function read_line(line : line_t) : value_t;
begin
  return (live[line] ? memory[line] : EMPTY);
end;

ruleset line : offer_t do
startstate
begin
  for i : slot_t do undefine queue[i]; endfor;
  filled := 0;
  rx_upd_ready := true;
  drn_req_ready := true;
  clear_update_stage(s2);
  clear_update_stage(s3);
  clear_update_stage(s4);
  clear_drain_stage(d2);
  clear_drain_stage(d3);
  clear_result(r4);
  clear_result(r5);
  for l : line_t do
    undefine memory[l];
    live[l] := false;
    applied[l] := EMPTY;
  endfor;
  cpl_held := 0;
  cpl_out := false;
  rsp_held := 0;
  rsp_out_valid := false;
  inputs_pending := false;
  undefine cpl_enters;
  undefine rsp_enters;
  undefine watched_issued;
  tracked := line;
  watching := WATCH_NONE;
  undefine waited;
end;
endruleset;

-- A cycle is two rules. This one does every step that depends only on the
-- state at the start of the cycle, and "inputs" then applies the inputs, so the
-- scheduler runs once per state instead of once per input combination.
rule "issue and advance"
  !inputs_pending
==>
var
  owed : 0..4;
  cpl_free : boolean;
  rsp_free : boolean;
  head_drain : fill_t;
  candidate : array [slot_t] of boolean;
  oldest : array [bank_t] of fill_t;
  may_issue : array [slot_t] of boolean;
  pick_update : fill_t;
  pick_drain : fill_t;
  entry : entry_t;
  port_uses : array [bank_t] of 0..3;
  issue_gap : gap_t;
  operand : value_t;
  drained : value_t;
  complete : boolean;
  cleared : boolean;
  clear_line : line_t;
  next_s2 : update_stage_t;
  next_s3 : update_stage_t;
  next_s4 : update_stage_t;
  next_d2 : drain_stage_t;
  next_d3 : drain_stage_t;
  next_r4 : result_t;
  next_queue : array [slot_t] of entry_t;
  next_filled : fill_t;
  none : fill_t;
  shift : value_t;
begin
  none := UPDATE_ENTRIES + DRAIN_ENTRIES;

  -- CREDITS
  owed := 0;
  if s2.valid then owed := owed + 1; endif;
  if s3.valid then owed := owed + 1; endif;
  if s4.valid then owed := owed + 1; endif;
  if r4.valid then owed := owed + 1; endif;
  if FAULT = 5 then
    cpl_free := cpl_held < CPL_ENTRIES;
  else
    cpl_free := cpl_held + owed < CPL_ENTRIES;
  endif;
  rsp_free := rsp_held + (d2.valid ? 1 : 0) + (d3.valid ? 1 : 0) < RSP_ENTRIES;

  -- CANDIDATES
  head_drain := none;
  for i : slot_t do
    if i < filled & head_drain = none then
      if queue[i].drain then head_drain := i; endif;
    endif;
  endfor;
  for i : slot_t do
    candidate[i] := false;
    if i < filled then
      if queue[i].drain then
        candidate[i] := i = head_drain & (rsp_free | FAULT = 6);
      else
        candidate[i] := cpl_free | FAULT = 7;
      endif;
    endif;
  endfor;

  -- OLDEST CANDIDATE OF EACH BANK
  for b : bank_t do oldest[b] := none; endfor;
  for i : slot_t do
    if candidate[i] then
      if oldest[bank(queue[i].line)] = none then
        oldest[bank(queue[i].line)] := i;
      endif;
    endif;
  endfor;

  -- PORT AND LINE RULES
  for i : slot_t do
    may_issue[i] := false;
    if candidate[i] then
      if oldest[bank(queue[i].line)] = i | FAULT = 3 then
        entry := queue[i];
        if entry.drain then
          may_issue[i] := !(r4.valid & bank(r4.line) = bank(entry.line))
                        & (!in_flight(entry.line) | FAULT = 2)
                        & rsp_free;
        else
          may_issue[i] := (gap_of(entry.line) != 0
                           | !(r4.valid & bank(r4.line) = bank(entry.line)))
                        & cpl_free;
        endif;
      endif;
    endif;
  endfor;

  -- OLDEST UPDATE, AND THE DRAIN
  pick_update := none;
  pick_drain := none;
  for i : slot_t do
    if may_issue[i] then
      if queue[i].drain then
        pick_drain := i;
      elsif pick_update = none then
        pick_update := i;
      endif;
    endif;
  endfor;
  if FAULT = 3 & pick_update != none & pick_drain != none then
    -- without the bank rule a drain and an update can meet in one bank
    if bank(queue[pick_update].line) = bank(queue[pick_drain].line) then
      pick_drain := none;
    endif;
  endif;

  -- ORDER AND PORT CHECKS
  for b : bank_t do port_uses[b] := 0; endfor;
  if r4.valid then
    port_uses[bank(r4.line)] := port_uses[bank(r4.line)] + 1;
  endif;
  issue_gap := 0;
  if pick_update != none then
    entry := queue[pick_update];
    issue_gap := gap_of(entry.line);
    for i : slot_t do
      if i < pick_update then
        assert !(!queue[i].drain & queue[i].line = entry.line)
          "same-line updates issue in acceptance order";
      endif;
    endfor;
    if issue_gap = 0 then
      port_uses[bank(entry.line)] := port_uses[bank(entry.line)] + 1;
    endif;
  endif;
  if pick_drain != none then
    entry := queue[pick_drain];
    port_uses[bank(entry.line)] := port_uses[bank(entry.line)] + 1;
    if STRICT_DRAIN_ORDER then
      for i : slot_t do
        if i < pick_drain then
          assert !(!queue[i].drain & bank(queue[i].line) = bank(entry.line))
            "a drain passes no older update of its bank";
        endif;
      endfor;
    endif;
  endif;
  for b : bank_t do
    assert port_uses[b] <= 1 "one bank access per cycle";
  endfor;

  -- S4 ADD
  clear_result(next_r4);
  if s4.valid then
    if s4.gap = 1 then
      assert r4.valid & r4.line = s4.line "gap 1 takes its line from R4";
      operand := r4.value;
    else
      operand := s4.operand;
    endif;
    assert operand = applied[s4.line] "update reads the line left by the previous update";
    next_r4.valid := true;
    next_r4.line := s4.line;
    next_r4.value := step(s4.line, operand);
    applied[s4.line] := next_r4.value;
  endif;

  -- S3 OPERAND REGISTER
  next_s4 := s3;
  if s3.valid & s3.gap = 2 then
    assert r4.valid & r4.line = s3.line "gap 2 takes its line from R4";
    next_s4.operand := r4.value;
    next_s4.gap := 0;
  endif;

  -- S2 CAPTURE
  next_s3 := s2;
  if s2.valid then
    switch s2.gap
    case 0:
      next_s3.operand := read_line(s2.line);
    case 3:
      if FAULT = 1 then
        assert r5.valid & r5.line = s2.line "gap 3 takes its line from R4";
        next_s3.operand := r5.value;
      else
        assert r4.valid & r4.line = s2.line "gap 3 takes its line from R4";
        next_s3.operand := r4.value;
      endif;
      next_s3.gap := 0;
    case 4:
      assert r5.valid & r5.line = s2.line "gap 4 takes its line from R5";
      next_s3.operand := r5.value;
      next_s3.gap := 0;
    else
    endswitch;
  endif;

  -- DRAIN READ AND CLEAR
  cleared := false;
  undefine clear_line;
  rsp_enters := false;
  if d2.valid then
    drained := read_line(d2.line);
    assert drained = applied[d2.line] "drain returns the line after every applied update";
    complete := is_live(d2.line) | d2.min_count = 0;
    if FAULT != 4 then
      cleared := d2.empties & complete;
      clear_line := d2.line;
      rsp_enters := true;
    endif;
  endif;
  clear_drain_stage(next_d3);
  if FAULT = 4 then
    next_d3 := d2;
  endif;
  if d3.valid then
    -- FAULT 4 clears one cycle late
    complete := is_live(d3.line) | d3.min_count = 0;
    cleared := d3.empties & complete;
    clear_line := d3.line;
    rsp_enters := true;
  endif;
  if cleared then
    assert !(s3.valid & s3.line = clear_line) & !(s4.valid & s4.line = clear_line)
         & !(r4.valid & r4.line = clear_line)
      "no update of the line is between its read and its write at the clear";
    if clear_line = tracked then
      live[clear_line] := false;
      undefine memory[clear_line];
    endif;
    applied[clear_line] := EMPTY;
  endif;

  -- S5 WRITE
  cpl_enters := r4.valid;
  if r4.valid then
    if r4.line = tracked then
      memory[r4.line] := r4.value;
      live[r4.line] := true;
    endif;
  endif;

  -- R5 is kept only when the update issued now will take it
  if issue_gap = 4 | FAULT = 1 then
    r5 := r4;
  else
    clear_result(r5);
  endif;
  r4 := next_r4;
  s4 := next_s4;
  s3 := next_s3;
  d3 := next_d3;

  -- ISSUE
  clear_update_stage(next_s2);
  clear_drain_stage(next_d2);
  watched_issued := false;
  if pick_update != none then
    entry := queue[pick_update];
    next_s2.valid := true;
    next_s2.line := entry.line;
    next_s2.gap := issue_gap;
    watched_issued := entry.watched;
  endif;
  if pick_drain != none then
    entry := queue[pick_drain];
    next_d2.valid := true;
    next_d2.line := entry.line;
    next_d2.empties := entry.empties;
    next_d2.min_count := entry.min_count;
    watched_issued := watched_issued | entry.watched;
  endif;
  s2 := next_s2;
  d2 := next_d2;

  -- QUEUE AFTER ISSUE
  for i : slot_t do undefine next_queue[i]; endfor;
  next_filled := 0;
  for i : slot_t do
    if i < filled & i != pick_update & i != pick_drain then
      next_queue[next_filled] := queue[i];
      next_filled := next_filled + 1;
    endif;
  endfor;
  queue := next_queue;
  filled := next_filled;

  -- Every check compares tokens of the tracked line, so they are shifted to
  -- keep the memory's token at 0. This leaves one state per token pattern.
  -- EMPTY is never shifted, which keeps an empty line apart from a live one.
  if tracked != LINES then
    if live[tracked] then
      shift := memory[tracked];
      memory[tracked] := 0;
      applied[tracked] := shifted(applied[tracked], shift);
      if s3.valid & s3.line = tracked & s3.gap != 1 & s3.gap != 2 then
        s3.operand := shifted(s3.operand, shift);
      endif;
      if s4.valid & s4.line = tracked & s4.gap != 1 then
        s4.operand := shifted(s4.operand, shift);
      endif;
      if r4.valid & r4.line = tracked then
        r4.value := shifted(r4.value, shift);
      endif;
      if r5.valid & r5.line = tracked then
        r5.value := shifted(r5.value, shift);
      endif;
    endif;
  endif;

  inputs_pending := true;
end;

ruleset update_offer : offer_t; drain_offer : drain_offer_t; watch : watch_t;
        cpl_ready : boolean; rsp_ready : boolean do
rule "inputs"
  inputs_pending
  & (READY_INPUTS | (cpl_ready & rsp_ready))
  & (rx_upd_ready | update_offer = LINES)
  & (drn_req_ready | drain_offer = DRAIN_KINDS * LINES)
  & (watch = WATCH_NONE
     | (CHECK_WAIT & (watching = WATCH_NONE | watched_issued)
        & (watch = WATCH_UPDATE ? update_offer != LINES : drain_offer != DRAIN_KINDS * LINES)))
==>
var
  entry : entry_t;
  loaded : boolean;
begin
  -- WAIT OF THE WATCHED ENTRY
  -- An update's wait counts cycles with rx_cpl_ready high and a drain's wait
  -- cycles with drn_rsp_ready high, so a stall of the other output must not
  -- hold it up.
  if watching != WATCH_NONE then
    if watched_issued then
      watching := WATCH_NONE;
      undefine waited;
    elsif (watching = WATCH_UPDATE ? cpl_ready : rsp_ready) then
      waited := (waited = WAIT_CEILING ? WAIT_CEILING : waited + 1);
    endif;
  endif;

  -- LANDING
  -- An update and a drain accepted at the same edge are ordered with the
  -- drain older, as the plan states and the RTL does.
  if drain_offer != DRAIN_KINDS * LINES then
    undefine entry;
    entry.drain := true;
    entry.line := drain_offer / DRAIN_KINDS;
    entry.empties := drain_offer % DRAIN_KINDS != 0;
    entry.min_count := (drain_offer % DRAIN_KINDS = 2 ? 1 : 0);
    entry.watched := watch = WATCH_DRAIN;
    queue[filled] := entry;
    filled := filled + 1;
  endif;
  if update_offer != LINES then
    undefine entry;
    entry.drain := false;
    entry.line := update_offer;
    entry.watched := watch = WATCH_UPDATE;
    queue[filled] := entry;
    filled := filled + 1;
  endif;
  if watch != WATCH_NONE then
    watching := watch;
    waited := 0;
  endif;

  -- REGISTERED READY
  assert queued(false) <= UPDATE_ENTRIES "update entries overflow";
  assert queued(true) <= DRAIN_ENTRIES "drain entries overflow";
  rx_upd_ready := queued(false) < UPDATE_ENTRIES;
  drn_req_ready := queued(true) < DRAIN_ENTRIES;

  -- COMPLETION BUFFER AND OUTPUT REGISTER
  loaded := cpl_held > 0 & (!cpl_out | cpl_ready);
  cpl_out := (cpl_out & !cpl_ready) | loaded;
  assert cpl_held - (loaded ? 1 : 0) + (cpl_enters ? 1 : 0) <= CPL_ENTRIES
    "completion buffer overflow";
  cpl_held := cpl_held - (loaded ? 1 : 0) + (cpl_enters ? 1 : 0);

  -- RESPONSE BUFFER AND OUTPUT REGISTER
  loaded := rsp_held > 0 & (!rsp_out_valid | rsp_ready);
  rsp_out_valid := (rsp_out_valid & !rsp_ready) | loaded;
  assert rsp_held - (loaded ? 1 : 0) + (rsp_enters ? 1 : 0) <= RSP_ENTRIES
    "response buffer overflow";
  rsp_held := rsp_held - (loaded ? 1 : 0) + (rsp_enters ? 1 : 0);

  inputs_pending := false;
  undefine cpl_enters;
  undefine rsp_enters;
  undefine watched_issued;
end;
endruleset;

-- Line 1 mirrors line 0, so its data need not be kept.
assume "one line carries data"
  TRACK_DATA ? (tracked = 0 | tracked = 2) : tracked = LINES;

invariant "bounded wait of an update"
  watching != WATCH_UPDATE | waited < UPDATE_WAIT_LIMIT;

invariant "bounded wait of a drain"
  watching != WATCH_DRAIN | waited < DRAIN_WAIT_LIMIT;
