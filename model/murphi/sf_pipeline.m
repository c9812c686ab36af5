-- Waccamaw-SF update pipeline

const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  TABLE_SETS: 2;
  TABLE_WAYS: 2;
  ENTRY_COUNT: TABLE_SETS * TABLE_WAYS;
  TRACKER_DEPTH: 2;
  INPUT_DEPTH: 1;
  REQUEST_LIMIT: 2;
  CREDIT_COUNT: 2;
  SLOT_COUNT: 3;
  ANSWER_DEPTH: 2;
  MAX_COUNT: 3;

  -- Vectors 1 and 3 share one count-word signature, so a find can match falsely
  SIGNATURE_ALIAS: true;

  -- Fixes that make model flips off in a scratch copy, each variant must fail
  VICTIM_RECHECK: true;
  HOLD_COMPARE: true;
  LAST_VECTOR_WRITE: true;
  BUSY_AHEAD: true;
  WRITE_FORWARD: true;
  OLDER_FORWARD: true;

type
  core_t: 0..CORE_COUNT-1;
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  table_set_t: 0..TABLE_SETS-1;
  table_way_t: 0..TABLE_WAYS-1;
  entry_t: 0..ENTRY_COUNT-1;
  tracker_t: 0..TRACKER_DEPTH-1;
  vector_t: 0..3;
  count_t: 0..MAX_COUNT;
  ahead_t: 0..REQUEST_LIMIT-1;
  input_index_t: 0..INPUT_DEPTH-1;
  input_count_t: 0..INPUT_DEPTH;
  hold_index_t: 0..REQUEST_LIMIT-1;
  hold_count_t: 0..REQUEST_LIMIT;
  credit_t: 0..CREDIT_COUNT;
  credit_index_t: 0..CREDIT_COUNT-1;
  slot_index_t: 0..SLOT_COUNT-1;
  slot_count_t: 0..SLOT_COUNT;
  answer_index_t: 0..ANSWER_DEPTH-1;
  answer_count_t: 0..ANSWER_DEPTH;
  mask_code_t: 1..3;

  opcode_t: enum { READ_SHARED, READ_UNIQUE, EVICT };
  state_t: enum { INVALID, PRECISE, BROADCAST };

  -- ahead is the model's own count of older requests to the same line not yet assembled
  request_t: record
    opcode: opcode_t;
    core: core_t;
    line: line_t;
    ahead: ahead_t;
  end;

  tag_t: record
    state: state_t;
    line: line_t;
  end;

  row_t: record
    tags: array [way_t] of tag_t;
    pointers: array [way_t] of entry_t;
  end;

  held_t: record
    request: request_t;
    ready: boolean;
  end;

  tracker_entry_t: record
    valid: boolean;
    line: line_t;
    way_known: boolean;
    way: way_t;
    victim_valid: boolean;
    victim_line: line_t;
  end;

  stage4_t: record
    valid: boolean;
    request: request_t;
    entry: tracker_t;
  end;

  lru_t: record
    valid: boolean;
    pointers: array [way_t] of entry_t;
  end;

  table_request_t: record
    request: request_t;
    entry: tracker_t;
    track: boolean;
    hit: boolean;
    state: state_t;
    pointer: entry_t;
    victim: boolean;
    victim_line: line_t;
  end;

  -- Crossbar access register (cycle 6) and lookup register (cycle 7)
  xbar_stage_t: record
    valid: boolean;
    lookup: table_request_t;
    need: boolean;
    use_last: boolean;
    stored: vector_t;
  end;

  answer_t: record
    entry: tracker_t;
    write: boolean;
    state: state_t;
    pointer: entry_t;
  end;

  direct_t: record
    valid: boolean;
    answer: answer_t;
  end;

  -- Assembly register toward the engine (cycle 8)
  update_t: record
    valid: boolean;
    entry: tracker_t;
    find: boolean;
    vector: vector_t;
    decrement: boolean;
    decrement_first: boolean;
    old_entry: entry_t;
  end;

  slot_t: record
    entry: tracker_t;
    vector: vector_t;
    old_entry: entry_t;
    decrement_first: boolean;
    find_pending: boolean;
    find_busy: boolean;
    decrement_pending: boolean;
    decrement_busy: boolean;
    undo_pending: boolean;
    undo_way: table_way_t;
    exclude: array [table_way_t] of boolean;
  end;

  -- Count word; the signature is kept as the vector whose signature it is
  word_t: record
    count: count_t;
    signature: vector_t;
  end;

  read_stage_t: record
    valid: boolean;
    find: boolean;
    undo: boolean;
    slot: slot_index_t;
    risky: boolean;
  end;

  count_stage_t: record
    valid: boolean;
    find: boolean;
    undo: boolean;
    slot: slot_index_t;
    risky: boolean;
    lost: array [table_way_t] of boolean;
    stored_free: array [table_way_t] of boolean;
    data: array [table_way_t] of word_t;
  end;

  write_stage_t: record
    valid: array [table_way_t] of boolean;
    set: table_set_t;
    word: array [table_way_t] of word_t;
    free: array [table_way_t] of boolean;
  end;

  -- Vector, access and compare stages of the engine
  vector_stage_t: record
    valid: boolean;
    confirm: boolean;
    allocate: boolean;
    way: table_way_t;
    slot: slot_index_t;
    equal: boolean;
  end;

  -- Vector port of one table way, its last-vector register and the crossbar's copy
  port_t: record
    read_pending: boolean;
    read_set: table_set_t;
    read_vector: vector_t;
    last_valid: boolean;
    last_set: table_set_t;
    last_vector: vector_t;
    mirror_pending: boolean;
    mirror_pending_set: table_set_t;
    mirror_valid: boolean;
    mirror_set: table_set_t;
  end;

  system_t: record
    -- slice queues and pipeline
    input: array [input_index_t] of request_t;
    input_count: input_count_t;
    hold: array [hold_index_t] of held_t;
    hold_count: hold_count_t;
    stage4: stage4_t;
    lru: lru_t;
    tracker: array [tracker_t] of tracker_entry_t;
    credits: credit_t;
    credit_q: boolean;
    response_q: direct_t;
    way_mask: mask_code_t;

    -- slice rows, one set
    macro: row_t;
    buffer_valid: boolean;
    buffer: row_t;
    write_pending: boolean;
    write_entry: tracker_t;

    -- crossbar and assembly
    crossbar: array [credit_index_t] of table_request_t;
    crossbar_count: credit_t;
    credit_return: boolean;
    xbar_access: xbar_stage_t;
    xbar_lookup: xbar_stage_t;
    update: update_t;
    direct: direct_t;

    -- table macros and way registers
    vectors: array [entry_t] of vector_t;
    words: array [entry_t] of word_t;
    free: array [entry_t] of boolean;
    ports: array [table_way_t] of port_t;

    -- update engine
    slots: array [slot_index_t] of slot_t;
    fill: slot_count_t;
    engine_read: read_stage_t;
    engine_count: count_stage_t;
    engine_write: write_stage_t;
    engine_older: write_stage_t;
    engine_vector: vector_stage_t;
    engine_access: vector_stage_t;
    engine_compare: vector_stage_t;

    -- answers to the slice
    answers: array [answer_index_t] of answer_t;
    answer_count: answer_count_t;
    port_answer: direct_t;

    -- reference vectors of the specification
    reference: array [line_t] of vector_t;
  end;

var
  sys: system_t;
  -- start-of-cycle copy, undefined between cycles
  p: system_t;

-- Vector arithmetic, bit c is core c

function has_core(v: vector_t; c: core_t): boolean;
begin
  if c = 0 then
    return v % 2 = 1;
  else
    return v >= 2;
  endif;
end;

function add_core(v: vector_t; c: core_t): vector_t;
begin
  if has_core(v, c) then
    return v;
  elsif c = 0 then
    return v + 1;
  else
    return v + 2;
  endif;
end;

function remove_core(v: vector_t; c: core_t): vector_t;
begin
  if !has_core(v, c) then
    return v;
  elsif c = 0 then
    return v - 1;
  else
    return v - 2;
  endif;
end;

function only_core(c: core_t): vector_t;
begin
  if c = 0 then
    return 1;
  else
    return 2;
  endif;
end;

function covers(found: vector_t; wanted: vector_t): boolean;
begin
  return forall c: core_t do has_core(wanted, c) -> has_core(found, c) end;
end;

function next_vector(old: vector_t; opcode: opcode_t; core: core_t): vector_t;
begin
  switch opcode
  case READ_SHARED:
    return add_core(old, core);
  case READ_UNIQUE:
    return only_core(core);
  case EVICT:
    return remove_core(old, core);
  endswitch;
end;

function way_allowed(code: mask_code_t; w: way_t): boolean;
begin
  if w = 0 then
    return code = 1 | code = 3;
  else
    return code = 2 | code = 3;
  endif;
end;

-- Table hash: set, way rotation and signature of a vector
function hash_set(v: vector_t): table_set_t;
begin
  return v % TABLE_SETS;
end;

function rotation(v: vector_t): table_way_t;
begin
  return v % TABLE_WAYS;
end;

function signature(v: vector_t): vector_t;
begin
  if SIGNATURE_ALIAS & v = 3 then
    return 1;
  endif;
  return v;
end;

function entry_of(s: table_set_t; w: table_way_t): entry_t;
begin
  return s * TABLE_WAYS + w;
end;

function set_of(e: entry_t): table_set_t;
begin
  return e / TABLE_WAYS;
end;

function way_of(e: entry_t): table_way_t;
begin
  return e % TABLE_WAYS;
end;

-- Slice checks on the start-of-cycle state

function tracker_blocks(s: system_t; line: line_t): boolean;
begin
  return exists j: tracker_t do
    s.tracker[j].valid & (s.tracker[j].line = line | (s.tracker[j].victim_valid & s.tracker[j].victim_line = line))
  end;
end;

function free_tracker(s: system_t): tracker_t;
begin
  for j: tracker_t do
    if !s.tracker[j].valid then
      return j;
    endif;
  end;
  return 0;
end;

function tracker_available(s: system_t): boolean;
begin
  return exists j: tracker_t do !s.tracker[j].valid end;
end;

function row_data(s: system_t): row_t;
begin
  if s.buffer_valid then
    return s.buffer;
  else
    return s.macro;
  endif;
end;

function way_reserved(s: system_t; w: way_t; own: tracker_t): boolean;
begin
  return exists j: tracker_t do
    j != own & s.tracker[j].valid & s.tracker[j].way_known & s.tracker[j].way = w
  end;
end;

-- Cycle-4 way choice: 0 none, 1 one candidate, 2 two candidates of equal rank
function candidate_count(s: system_t): 0..2;
var row: row_t;
var empty_ways: 0..2;
var valid_ways: 0..2;
begin
  if !s.stage4.valid then
    return 0;
  endif;
  row := row_data(s);
  empty_ways := 0;
  valid_ways := 0;
  for w: way_t do
    if way_allowed(s.way_mask, w) & !way_reserved(s, w, s.stage4.entry) then
      if row.tags[w].state = INVALID then
        empty_ways := empty_ways + 1;
      else
        valid_ways := valid_ways + 1;
      endif;
    endif;
  end;
  if empty_ways > 0 then
    return empty_ways;
  endif;
  return valid_ways;
end;

function chosen_way(s: system_t; choice: way_t): way_t;
var row: row_t;
var seen: 0..2;
var want_empty: boolean;
begin
  row := row_data(s);
  want_empty := exists w: way_t do
    way_allowed(s.way_mask, w) & !way_reserved(s, w, s.stage4.entry) & row.tags[w].state = INVALID
  end;
  seen := 0;
  for w: way_t do
    if way_allowed(s.way_mask, w) & !way_reserved(s, w, s.stage4.entry) & ((row.tags[w].state = INVALID) = want_empty) then
      if seen = choice then
        return w;
      endif;
      seen := seen + 1;
    endif;
  end;
  for w: way_t do
    if way_allowed(s.way_mask, w) & !way_reserved(s, w, s.stage4.entry) & ((row.tags[w].state = INVALID) = want_empty) then
      return w;
    endif;
  end;
  error "no way to choose";
end;


-- A request counts from dispatch until its tracker entry is released
function outstanding_count(): 0..REQUEST_LIMIT+TRACKER_DEPTH+2;
var total: 0..REQUEST_LIMIT+TRACKER_DEPTH+2;
begin
  total := sys.input_count + sys.hold_count;
  for j: tracker_t do
    if sys.tracker[j].valid then
      total := total + 1;
    endif;
  end;
  for i: credit_index_t do
    if i < sys.crossbar_count then
      if !sys.crossbar[i].track then
        total := total + 1;
      endif;
    endif;
  end;
  if sys.xbar_access.valid then
    if !sys.xbar_access.lookup.track then
      total := total + 1;
    endif;
  endif;
  if sys.xbar_lookup.valid then
    if !sys.xbar_lookup.lookup.track then
      total := total + 1;
    endif;
  endif;
  return total;
end;

function outstanding_on_line(line: line_t): 0..REQUEST_LIMIT+2;
var total: 0..REQUEST_LIMIT+2;
begin
  total := 0;
  for i: input_index_t do
    if i < sys.input_count then
      if sys.input[i].line = line then
        total := total + 1;
      endif;
    endif;
  end;
  for i: hold_index_t do
    if i < sys.hold_count then
      if sys.hold[i].request.line = line then
        total := total + 1;
      endif;
    endif;
  end;
  for i: credit_index_t do
    if i < sys.crossbar_count then
      if sys.crossbar[i].request.line = line then
        total := total + 1;
      endif;
    endif;
  end;
  if sys.stage4.valid then
    if sys.stage4.request.line = line then
      total := total + 1;
    endif;
  endif;
  if sys.xbar_access.valid then
    if sys.xbar_access.lookup.request.line = line then
      total := total + 1;
    endif;
  endif;
  if sys.xbar_lookup.valid then
    if sys.xbar_lookup.lookup.request.line = line then
      total := total + 1;
    endif;
  endif;
  return total;
end;

function engine_idle(): boolean;
begin
  return sys.fill = 0 & !sys.update.valid & !sys.engine_read.valid & !sys.engine_count.valid
       & (forall w: table_way_t do !sys.engine_write.valid[w] & !sys.engine_older.valid[w] end)
       & !sys.engine_vector.valid & !sys.engine_access.valid & !sys.engine_compare.valid;
end;

function idle(): boolean;
begin
  return sys.input_count = 0 & sys.hold_count = 0 & !sys.stage4.valid & !sys.lru.valid
       & (forall j: tracker_t do !sys.tracker[j].valid end)
       & !sys.write_pending & !sys.credit_q & !sys.response_q.valid
       & sys.crossbar_count = 0 & !sys.credit_return & !sys.xbar_access.valid & !sys.xbar_lookup.valid
       & !sys.direct.valid & sys.answer_count = 0 & !sys.port_answer.valid
       & (forall w: table_way_t do !sys.ports[w].read_pending & !sys.ports[w].mirror_pending end)
       & engine_idle();
end;

-- Slice actions on the next state

procedure release_tracker(j: tracker_t);
begin
  assert sys.tracker[j].valid "release of a free tracker entry";
  sys.tracker[j].valid := false;
  undefine sys.tracker[j].line;
  sys.tracker[j].way_known := false;
  undefine sys.tracker[j].way;
  sys.tracker[j].victim_valid := false;
  undefine sys.tracker[j].victim_line;
end;

procedure hold_append(request: request_t);
begin
  assert sys.hold_count < REQUEST_LIMIT "hold queue overflow";
  sys.hold[sys.hold_count].request := request;
  sys.hold[sys.hold_count].ready := false;
  sys.hold_count := sys.hold_count + 1;
end;

-- A request sent back from cycle 4 is older than every held request to its line
procedure hold_insert_front(request: request_t);
begin
  assert sys.hold_count < REQUEST_LIMIT "hold queue overflow";
  for i: hold_index_t do
    if REQUEST_LIMIT - 1 - i >= 1 & REQUEST_LIMIT - 1 - i <= sys.hold_count then
      sys.hold[REQUEST_LIMIT - 1 - i] := sys.hold[REQUEST_LIMIT - 2 - i];
    endif;
  end;
  sys.hold[0].request := request;
  sys.hold[0].ready := false;
  sys.hold_count := sys.hold_count + 1;
end;

procedure hold_remove(index: hold_index_t);
begin
  for i: hold_index_t do
    if i >= index & i + 1 < sys.hold_count then
      sys.hold[i] := sys.hold[i + 1];
    endif;
  end;
  sys.hold_count := sys.hold_count - 1;
  undefine sys.hold[sys.hold_count];
end;

procedure input_pop();
begin
  for i: input_index_t do
    if i + 1 < sys.input_count then
      sys.input[i] := sys.input[i + 1];
    endif;
  end;
  sys.input_count := sys.input_count - 1;
  undefine sys.input[sys.input_count];
end;

procedure push_crossbar(lookup: table_request_t);
begin
  assert sys.crossbar_count < CREDIT_COUNT "crossbar overflow, credit lost";
  sys.crossbar[sys.crossbar_count] := lookup;
  sys.crossbar_count := sys.crossbar_count + 1;
end;


procedure retire_ahead(line: line_t);
begin
  for i: input_index_t do
    if i < sys.input_count then
      if sys.input[i].line = line then
        sys.input[i].ahead := sys.input[i].ahead - 1;
      endif;
    endif;
  end;
  for i: hold_index_t do
    if i < sys.hold_count then
      if sys.hold[i].request.line = line then
        sys.hold[i].request.ahead := sys.hold[i].request.ahead - 1;
      endif;
    endif;
  end;
  for i: credit_index_t do
    if i < sys.crossbar_count then
      if sys.crossbar[i].request.line = line then
        sys.crossbar[i].request.ahead := sys.crossbar[i].request.ahead - 1;
      endif;
    endif;
  end;
  if sys.stage4.valid then
    if sys.stage4.request.line = line then
      sys.stage4.request.ahead := sys.stage4.request.ahead - 1;
    endif;
  endif;
  if sys.xbar_access.valid then
    if sys.xbar_access.lookup.request.line = line then
      sys.xbar_access.lookup.request.ahead := sys.xbar_access.lookup.request.ahead - 1;
    endif;
  endif;
  if sys.xbar_lookup.valid then
    if sys.xbar_lookup.lookup.request.line = line then
      sys.xbar_lookup.lookup.request.ahead := sys.xbar_lookup.lookup.request.ahead - 1;
    endif;
  endif;
end;

-- Top checks on the start-of-cycle state

function needs_vector(lookup: table_request_t): boolean;
begin
  if lookup.hit then
    return lookup.state = PRECISE;
  endif;
  return lookup.victim & lookup.state = PRECISE & lookup.request.opcode != EVICT;
end;

-- Engine vector access of this cycle, from its access stage
function engine_here(w: table_way_t): boolean;
begin
  return p.engine_access.valid & (p.engine_access.confirm | p.engine_access.allocate) & p.engine_access.way = w;
end;

-- Ways whose port the engine takes in the next cycle
function port_busy(w: table_way_t): boolean;
begin
  if BUSY_AHEAD then
    return p.engine_vector.valid & (p.engine_vector.confirm | p.engine_vector.allocate) & p.engine_vector.way = w;
  endif;
  return engine_here(w);
end;

function mirror_hit(w: table_way_t; s: table_set_t): boolean;
begin
  return p.ports[w].mirror_valid & !p.ports[w].mirror_pending
       & !(engine_here(w) & p.engine_access.allocate)
       & p.ports[w].mirror_set = s;
end;

function slot_find_set(i: slot_index_t): table_set_t;
begin
  return hash_set(p.slots[i].vector);
end;

function slot_decrement_set(i: slot_index_t): table_set_t;
begin
  return set_of(p.slots[i].old_entry);
end;

function slot_decrement_way(i: slot_index_t): table_way_t;
begin
  return way_of(p.slots[i].old_entry);
end;

function read_stage_set(): table_set_t;
begin
  if p.engine_read.find then
    return slot_find_set(p.engine_read.slot);
  endif;
  return slot_decrement_set(p.engine_read.slot);
end;

function count_stage_set(): table_set_t;
begin
  if p.engine_count.find then
    return slot_find_set(p.engine_count.slot);
  endif;
  return slot_decrement_set(p.engine_count.slot);
end;

-- A confirm read of another signature in flight on set s
function unresolved(stage: vector_stage_t; s: table_set_t; sig: vector_t; any: boolean): boolean;
begin
  return stage.valid & stage.confirm & slot_find_set(stage.slot) = s
       & (any | signature(p.slots[stage.slot].vector) != sig);
end;

function room(): boolean;
var total: 0..SLOT_COUNT+3;
begin
  total := p.fill;
  if p.xbar_access.valid & p.xbar_access.lookup.track then
    total := total + 1;
  endif;
  if p.xbar_lookup.valid & p.xbar_lookup.lookup.track then
    total := total + 1;
  endif;
  if p.update.valid then
    total := total + 1;
  endif;
  return total < SLOT_COUNT;
end;

procedure push_answer(answer: answer_t);
begin
  assert sys.answer_count < ANSWER_DEPTH "answer queue overflow";
  sys.answers[sys.answer_count] := answer;
  sys.answer_count := sys.answer_count + 1;
end;

procedure clear_vector_stage(var stage: vector_stage_t);
begin
  stage.valid := false;
  undefine stage.confirm;
  undefine stage.allocate;
  undefine stage.way;
  undefine stage.slot;
  undefine stage.equal;
end;

procedure clear_write_stage(var stage: write_stage_t);
begin
  for w: table_way_t do
    stage.valid[w] := false;
  end;
  undefine stage.set;
  undefine stage.word;
  undefine stage.free;
end;

-- One clock of the whole cluster
procedure clock(way_choice: way_t);
var row: row_t;
var lookup: table_request_t;
var response: answer_t;
var request: request_t;
var found: vector_t;
var victim_found: vector_t;
var new_vector: vector_t;
var change: boolean;
var way: way_t;
var k: tracker_t;
var issue_request: request_t;
var issue_entry: tracker_t;
var issued: boolean;
var from_hold: boolean;
var hold_index: hold_index_t;
var bounce: boolean;
var bounced: request_t;
var port_free: boolean;
var candidate: boolean;
var need: boolean;
var e: entry_t;
var w: table_way_t;
var y: table_way_t;
var s: table_set_t;
var lookup_read: array [table_way_t] of boolean;
var retire: boolean;
var retired_line: line_t;
var slot: slot_index_t;
var count_set: table_set_t;
var write_hit: array [table_way_t] of boolean;
var older_hit: array [table_way_t] of boolean;
var current: array [table_way_t] of word_t;
var free_row: array [table_way_t] of boolean;
var increment: boolean;
var allocate: boolean;
var match_way: table_way_t;
var bounce_replay: boolean;
var loop_write: array [table_way_t] of boolean;
var loop_word: array [table_way_t] of word_t;
var loop_free: array [table_way_t] of boolean;
var find_found: boolean;
var find_head: slot_index_t;
var find_ready: boolean;
var find_waits_loop: boolean;
var decrement_found: boolean;
var decrement_head: slot_index_t;
var decrement_ready: boolean;
var sig: vector_t;
var loop_ok: boolean;
var order_block: boolean;
var unresolved_block: boolean;
var issue_replay: boolean;
var issue_find: boolean;
var issue_decrement: boolean;
var done: boolean;
var retry: boolean;
var done_answer: answer_t;
var new_slot: slot_t;
var here: boolean;
var port_write: boolean;
var read_now: boolean;
begin
  p := sys;
  bounce := false;
  undefine bounced;
  retire := false;
  undefine retired_line;

  ---------------------------------------------------------------- slice

  -- finish the pending row write
  if p.write_pending then
    sys.macro := p.buffer;
    sys.write_pending := false;
    release_tracker(p.write_entry);
    undefine sys.write_entry;
  endif;

  -- take the registered table answer
  sys.response_q := p.port_answer;
  if p.response_q.valid then
    response := p.response_q.answer;
    assert p.tracker[response.entry].valid & p.tracker[response.entry].way_known "table response for an idle tracker entry";
    if response.write then
      assert p.buffer_valid "row write without a row copy";
      way := p.tracker[response.entry].way;
      sys.buffer.tags[way].state := response.state;
      if response.state = INVALID then
        undefine sys.buffer.tags[way].line;
      else
        sys.buffer.tags[way].line := p.tracker[response.entry].line;
      endif;
      if response.state = PRECISE then
        sys.buffer.pointers[way] := response.pointer;
      else
        undefine sys.buffer.pointers[way];
      endif;
      sys.write_pending := true;
      sys.write_entry := response.entry;
    else
      release_tracker(response.entry);
    endif;
  endif;

  -- cycle 3 choice: a woken held request first, else the input head
  issued := false;
  from_hold := false;
  candidate := false;
  undefine issue_request;
  hold_index := 0;
  for i: hold_index_t do
    if !candidate & i < p.hold_count then
      if p.hold[i].ready & !tracker_blocks(p, p.hold[i].request.line)
         & !(exists j: hold_index_t do j < i & p.hold[j].request.line = p.hold[i].request.line end) then
        candidate := true;
        from_hold := true;
        hold_index := i;
        issue_request := p.hold[i].request;
      endif;
    endif;
  end;
  if !candidate & p.input_count > 0 then
    issue_request := p.input[0];
    if tracker_blocks(p, issue_request.line)
       | (HOLD_COMPARE & exists j: hold_index_t do j < p.hold_count & p.hold[j].request.line = issue_request.line end) then
      if p.hold_count < REQUEST_LIMIT then
        input_pop();
        hold_append(issue_request);
      endif;
    else
      candidate := true;
    endif;
  endif;

  -- cycle 3 issue: row write has the port, and a credit and an entry are needed
  sys.credit_q := p.credit_return;
  if p.credit_q then
    sys.credits := sys.credits + 1;
  endif;
  port_free := !p.write_pending;
  if candidate & port_free & (p.credits > 0 | p.credit_q) & tracker_available(p) then
    issued := true;
    issue_entry := free_tracker(p);
    sys.tracker[issue_entry].valid := true;
    sys.tracker[issue_entry].line := issue_request.line;
    sys.credits := sys.credits - 1;
    if from_hold then
      hold_remove(hold_index);
    else
      input_pop();
    endif;
  endif;

  -- pseudo-LRU write in an idle pointer-macro cycle, else dropped
  if p.lru.valid & port_free & !issued then
    if p.buffer_valid then
      sys.macro.pointers := p.buffer.pointers;
    else
      sys.macro.pointers := p.lru.pointers;
    endif;
  endif;
  sys.lru.valid := false;
  undefine sys.lru.pointers;

  -- cycle 4: read with forwarding, compare, way choice
  undefine sys.stage4.request;
  undefine sys.stage4.entry;
  sys.stage4.valid := false;
  if p.stage4.valid then
    row := row_data(p);
    k := p.stage4.entry;
    request := p.stage4.request;
    if !p.buffer_valid then
      sys.buffer := row;
      sys.buffer_valid := true;
    endif;

    lookup.request := request;
    lookup.entry := k;
    lookup.track := true;
    lookup.hit := false;
    lookup.victim := false;
    undefine lookup.victim_line;
    undefine lookup.state;
    undefine lookup.pointer;
    for w: way_t do
      if row.tags[w].state != INVALID & row.tags[w].line = request.line then
        lookup.hit := true;
        way := w;
      endif;
    end;

    if VICTIM_RECHECK & exists j: tracker_t do
         j != k & p.tracker[j].valid & p.tracker[j].victim_valid & p.tracker[j].victim_line = request.line end then
      bounce := true;
    elsif lookup.hit then
      lookup.state := row.tags[way].state;
      if row.tags[way].state = PRECISE then
        lookup.pointer := row.pointers[way];
      endif;
      sys.tracker[k].way_known := true;
      sys.tracker[k].way := way;
      sys.lru.valid := true;
      sys.lru.pointers := row.pointers;
    elsif request.opcode = EVICT then
      lookup.track := false;
      release_tracker(k);
    elsif candidate_count(p) = 0 then
      bounce := true;
    else
      way := chosen_way(p, way_choice);
      sys.tracker[k].way_known := true;
      sys.tracker[k].way := way;
      lookup.state := row.tags[way].state;
      if row.tags[way].state != INVALID then
        lookup.victim := true;
        lookup.victim_line := row.tags[way].line;
        sys.tracker[k].victim_valid := true;
        sys.tracker[k].victim_line := row.tags[way].line;
        if row.tags[way].state = PRECISE then
          lookup.pointer := row.pointers[way];
        endif;
      endif;
    endif;

    if bounce then
      bounced := request;
      release_tracker(k);
      sys.credits := sys.credits + 1;
    else
      if !lookup.track then
        undefine lookup.entry;
      endif;
      push_crossbar(lookup);
    endif;
  endif;

  if issued then
    sys.stage4.valid := true;
    sys.stage4.request := issue_request;
    sys.stage4.entry := issue_entry;
  endif;
  if bounce then
    hold_insert_front(bounced);
  endif;

  -- held requests wake one cycle after their blocking entry leaves
  for i: hold_index_t do
    if i < sys.hold_count then
      sys.hold[i].ready := !tracker_blocks(p, sys.hold[i].request.line);
    endif;
  end;


  ---------------------------------------------------------------- crossbar and assembly

  sys.credit_return := false;
  sys.xbar_access.valid := false;
  undefine sys.xbar_access.lookup;
  undefine sys.xbar_access.need;
  undefine sys.xbar_access.use_last;
  undefine sys.xbar_access.stored;
  sys.xbar_lookup.valid := false;
  undefine sys.xbar_lookup.lookup;
  undefine sys.xbar_lookup.need;
  undefine sys.xbar_lookup.use_last;
  undefine sys.xbar_lookup.stored;
  undefine sys.update;
  sys.update.valid := false;
  undefine sys.direct;
  sys.direct.valid := false;

  -- cycle 5: grant the head into the access register
  if p.crossbar_count > 0 then
    lookup := p.crossbar[0];
    need := needs_vector(lookup);
    candidate := p.answer_count = 0 & (!lookup.track | room());
    if need then
      w := way_of(lookup.pointer);
      candidate := candidate & (mirror_hit(w, set_of(lookup.pointer)) | !port_busy(w));
    endif;
    if candidate then
      sys.xbar_access.valid := true;
      sys.xbar_access.lookup := lookup;
      sys.xbar_access.need := need;
      for i: credit_index_t do
        if i + 1 < sys.crossbar_count then
          sys.crossbar[i] := sys.crossbar[i + 1];
        endif;
      end;
      sys.crossbar_count := sys.crossbar_count - 1;
      undefine sys.crossbar[sys.crossbar_count];
      sys.credit_return := true;
    endif;
  endif;

  -- cycle 6: last-vector compare, else the vector macro read
  for x: table_way_t do
    lookup_read[x] := false;
  end;
  if p.xbar_access.valid then
    sys.xbar_lookup.valid := true;
    sys.xbar_lookup.lookup := p.xbar_access.lookup;
    sys.xbar_lookup.need := p.xbar_access.need;
    if p.xbar_access.need then
      e := p.xbar_access.lookup.pointer;
      w := way_of(e);
      if p.ports[w].last_valid & p.ports[w].last_set = set_of(e) then
        sys.xbar_lookup.use_last := true;
        sys.xbar_lookup.stored := p.ports[w].last_vector;
      else
        assert !engine_here(w) "lookup read on a vector port that the engine drives";
        lookup_read[w] := true;
        sys.xbar_lookup.use_last := false;
        sys.xbar_lookup.stored := p.vectors[e];
      endif;
    endif;
  endif;

  -- cycle 7: vector as found, checks against the reference, assembly register
  if p.xbar_lookup.valid then
    lookup := p.xbar_lookup.lookup;
    request := lookup.request;
    assert request.ahead = 0 "request to a line took effect before an older one";

    found := 0;
    victim_found := 0;
    if lookup.hit | lookup.victim then
      if lookup.state = BROADCAST then
        found := 3;
      elsif lookup.state = PRECISE then
        found := p.xbar_lookup.stored;
      endif;
    endif;
    if lookup.victim then
      victim_found := found;
      found := 0;
    endif;

    -- ownership against the specification's vectors
    if lookup.hit then
      if lookup.state = PRECISE then
        assert found = sys.reference[request.line] "vector as found differs from the specification";
      else
        assert covers(found, sys.reference[request.line]) "broadcast line misses a sharer";
      endif;
    else
      assert sys.reference[request.line] = 0 "miss on a line that cores hold";
    endif;
    if lookup.victim then
      assert covers(victim_found, sys.reference[lookup.victim_line]) "victim snoop misses a sharer";
      if lookup.state = PRECISE then
        assert victim_found = sys.reference[lookup.victim_line] "victim vector differs from the specification";
      endif;
      sys.reference[lookup.victim_line] := 0;
    endif;
    if lookup.hit | request.opcode != EVICT then
      sys.reference[request.line] := next_vector(sys.reference[request.line], request.opcode, request.core);
    endif;

    -- new vector, and the update or the direct answer
    if lookup.track then
      if lookup.hit & lookup.state = PRECISE then
        new_vector := next_vector(found, request.opcode, request.core);
        change := new_vector != found;
      elsif lookup.hit then
        new_vector := only_core(request.core);
        change := request.opcode = READ_UNIQUE;
      else
        new_vector := only_core(request.core);
        change := request.opcode != EVICT;
      endif;
      if change then
        sys.update.valid := true;
        sys.update.entry := lookup.entry;
        sys.update.find := new_vector != 0;
        if new_vector != 0 then
          sys.update.vector := new_vector;
        endif;
        sys.update.decrement := lookup.state = PRECISE & (lookup.hit | lookup.victim);
        sys.update.decrement_first := lookup.state = PRECISE & !lookup.hit & lookup.victim;
        if sys.update.decrement then
          sys.update.old_entry := lookup.pointer;
        endif;
      endif;
      if !change | new_vector = 0 then
        sys.direct.valid := true;
        sys.direct.answer.entry := lookup.entry;
        sys.direct.answer.write := change;
        sys.direct.answer.state := INVALID;
      endif;
    endif;

    retire := true;
    retired_line := request.line;
  endif;

  ---------------------------------------------------------------- update engine

  -- count stage: words as read, corrected by the write and older write registers
  bounce_replay := false;
  increment := false;
  allocate := false;
  for x: table_way_t do
    loop_write[x] := false;
  end;
  undefine loop_word;
  undefine loop_free;
  undefine match_way;
  if p.engine_count.valid then
    slot := p.engine_count.slot;
    count_set := count_stage_set();
    for x: table_way_t do
      write_hit[x] := p.engine_write.valid[x] & p.engine_write.set = count_set;
      older_hit[x] := p.engine_older.valid[x] & p.engine_older.set = count_set;
      if p.engine_count.find | x = slot_decrement_way(slot) then
        if WRITE_FORWARD & write_hit[x] then
          current[x] := p.engine_write.word[x];
          free_row[x] := p.engine_write.free[x];
        elsif OLDER_FORWARD & older_hit[x] then
          current[x] := p.engine_older.word[x];
          free_row[x] := p.engine_older.free[x];
        else
          current[x] := p.engine_count.data[x];
          free_row[x] := p.engine_count.stored_free[x];
        endif;
      endif;
    end;

    if p.engine_count.find then
      -- match from the rotation, else allocate the first free way
      for i: table_way_t do
        y := (rotation(p.slots[slot].vector) + i) % TABLE_WAYS;
        if !increment & !free_row[y] & !p.slots[slot].exclude[y]
           & current[y].signature = signature(p.slots[slot].vector) then
          increment := true;
          match_way := y;
        endif;
      end;
      if !increment then
        for i: table_way_t do
          y := (rotation(p.slots[slot].vector) + i) % TABLE_WAYS;
          if !allocate & free_row[y] then
            allocate := true;
            match_way := y;
          endif;
        end;
      endif;
      if increment | allocate then
        loop_write[match_way] := true;
        loop_free[match_way] := false;
        if increment then
          assert current[match_way].count < MAX_COUNT "count overflow";
          loop_word[match_way].count := current[match_way].count + 1;
          loop_word[match_way].signature := current[match_way].signature;
        else
          loop_word[match_way].count := 1;
          loop_word[match_way].signature := signature(p.slots[slot].vector);
        endif;
      endif;

      -- take back the increment of a false match
      if p.engine_count.undo then
        y := p.slots[slot].undo_way;
        assert current[y].count > 0 "count underflow";
        loop_write[y] := true;
        loop_word[y].count := current[y].count - 1;
        loop_word[y].signature := current[y].signature;
        loop_free[y] := current[y].count = 1;
      endif;
    else
      y := slot_decrement_way(slot);
      bounce_replay := p.engine_count.lost[y] & !write_hit[y] & !older_hit[y];
      if !bounce_replay then
        assert current[y].count > 0 "count underflow";
        loop_write[y] := true;
        loop_word[y].count := current[y].count - 1;
        loop_word[y].signature := current[y].signature;
        loop_free[y] := current[y].count = 1;
      endif;
    endif;
  endif;

  -- issue: a replay, else the oldest find, else the oldest decrement
  find_found := false;
  decrement_found := false;
  undefine find_head;
  undefine decrement_head;
  for i: slot_index_t do
    if i < p.fill then
      if !find_found & p.slots[i].find_pending then
        find_found := true;
        find_head := i;
      endif;
      if !decrement_found & p.slots[i].decrement_pending then
        decrement_found := true;
        decrement_head := i;
      endif;
    endif;
  end;

  find_ready := false;
  find_waits_loop := false;
  if find_found then
    s := slot_find_set(find_head);
    sig := signature(p.slots[find_head].vector);
    loop_ok := !p.engine_count.valid | count_stage_set() = s;
    order_block := exists i: slot_index_t do
        i < find_head & p.slots[i].decrement_pending & slot_decrement_set(i) = s end
      | (p.slots[find_head].decrement_first & p.slots[find_head].decrement_pending
         & slot_decrement_set(find_head) = s)
      | (p.engine_read.valid & !p.engine_read.find & p.engine_read.risky & read_stage_set() = s)
      | (p.engine_count.valid & !p.engine_count.find & p.engine_count.risky & count_stage_set() = s);
    unresolved_block :=
        (p.engine_read.valid & p.engine_read.find & read_stage_set() = s
         & signature(p.slots[p.engine_read.slot].vector) != sig)
      | (p.engine_count.valid & p.engine_count.find & count_stage_set() = s
         & signature(p.slots[p.engine_count.slot].vector) != sig)
      | unresolved(p.engine_vector, s, sig, false)
      | unresolved(p.engine_access, s, sig, false)
      | unresolved(p.engine_compare, s, sig, false);
    find_ready := loop_ok & !order_block & !unresolved_block;
    find_waits_loop := !loop_ok & !order_block & !unresolved_block;
  endif;

  decrement_ready := false;
  if decrement_found then
    s := slot_decrement_set(decrement_head);
    y := slot_decrement_way(decrement_head);
    loop_ok := !p.engine_count.valid
             | (p.engine_count.find & rotation(p.slots[p.engine_count.slot].vector) != y)
             | (!p.engine_count.find & (slot_decrement_way(p.engine_count.slot) != y | count_stage_set() = s));
    order_block := exists i: slot_index_t do
        i < decrement_head & p.slots[i].find_pending & slot_find_set(i) = s end
      | (!p.slots[decrement_head].decrement_first & p.slots[decrement_head].find_pending
         & slot_find_set(decrement_head) = s);
    unresolved_block :=
        (p.engine_read.valid & p.engine_read.find & read_stage_set() = s)
      | (p.engine_count.valid & p.engine_count.find & count_stage_set() = s)
      | unresolved(p.engine_vector, s, 0, true)
      | unresolved(p.engine_access, s, 0, true)
      | unresolved(p.engine_compare, s, 0, true);
    decrement_ready := loop_ok & !order_block & !unresolved_block;
  endif;

  issue_replay := p.engine_count.valid & !p.engine_count.find & bounce_replay;
  issue_find := !issue_replay & find_found & find_ready;
  issue_decrement := !issue_replay & !issue_find & decrement_found & decrement_ready & !find_waits_loop;

  undefine sys.engine_read;
  sys.engine_read.valid := issue_replay | issue_find | issue_decrement;
  if issue_replay then
    sys.engine_read.find := false;
    sys.engine_read.undo := false;
    sys.engine_read.slot := p.engine_count.slot;
  elsif issue_find then
    sys.engine_read.find := true;
    sys.engine_read.undo := p.slots[find_head].undo_pending;
    sys.engine_read.slot := find_head;
  elsif issue_decrement then
    sys.engine_read.find := false;
    sys.engine_read.undo := false;
    sys.engine_read.slot := decrement_head;
  endif;
  if sys.engine_read.valid then
    sys.engine_read.risky := !issue_find & p.engine_count.valid & p.engine_count.find;
  endif;

  -- read stage: count macro read, lost to a write of the same cycle
  undefine sys.engine_count;
  sys.engine_count.valid := false;
  if p.engine_read.valid then
    slot := p.engine_read.slot;
    s := read_stage_set();
    sys.engine_count.valid := true;
    sys.engine_count.find := p.engine_read.find;
    sys.engine_count.undo := p.engine_read.find & p.engine_read.undo;
    sys.engine_count.slot := slot;
    sys.engine_count.risky := p.engine_read.risky;
    for x: table_way_t do
      sys.engine_count.lost[x] := false;
      if p.engine_read.find | x = slot_decrement_way(slot) then
        if p.engine_write.valid[x] then
          sys.engine_count.lost[x] := true;
          sys.engine_count.data[x] := p.words[entry_of(p.engine_write.set, x)];
        else
          sys.engine_count.data[x] := p.words[entry_of(s, x)];
        endif;
        sys.engine_count.stored_free[x] := p.free[entry_of(s, x)];
      endif;
    end;
  endif;

  -- write register: count macro and free list written at this edge
  for x: table_way_t do
    if p.engine_write.valid[x] then
      e := entry_of(p.engine_write.set, x);
      sys.words[e] := p.engine_write.word[x];
      sys.free[e] := p.engine_write.free[x];
    endif;
  end;
  sys.engine_older := p.engine_write;
  clear_write_stage(sys.engine_write);
  if exists x: table_way_t do loop_write[x] end then
    sys.engine_write.set := count_set;
    for x: table_way_t do
      sys.engine_write.valid[x] := loop_write[x];
      if loop_write[x] then
        sys.engine_write.word[x] := loop_word[x];
        sys.engine_write.free[x] := loop_free[x];
      endif;
    end;
  endif;

  -- vector stage, then access stage
  clear_vector_stage(sys.engine_vector);
  if p.engine_count.valid & p.engine_count.find then
    sys.engine_vector.valid := true;
    sys.engine_vector.confirm := increment;
    sys.engine_vector.allocate := allocate;
    sys.engine_vector.slot := p.engine_count.slot;
    if increment | allocate then
      sys.engine_vector.way := match_way;
    endif;
  endif;
  sys.engine_access := p.engine_vector;

  -- access stage: allocation write or confirm read
  clear_vector_stage(sys.engine_compare);
  if p.engine_access.valid then
    sys.engine_compare := p.engine_access;
    slot := p.engine_access.slot;
    if p.engine_access.confirm | p.engine_access.allocate then
      e := entry_of(slot_find_set(slot), p.engine_access.way);
      if p.engine_access.allocate then
        sys.vectors[e] := p.slots[slot].vector;
      else
        sys.engine_compare.equal := p.vectors[e] = p.slots[slot].vector;
      endif;
    endif;
  endif;

  -- compare stage: answer, or find again without the false match
  done := false;
  retry := false;
  if p.engine_compare.valid then
    slot := p.engine_compare.slot;
    retry := p.engine_compare.confirm & !p.engine_compare.equal;
    done := !retry;
    if done then
      done_answer.entry := p.slots[slot].entry;
      done_answer.write := true;
      if p.engine_compare.confirm | p.engine_compare.allocate then
        done_answer.state := PRECISE;
        done_answer.pointer := entry_of(slot_find_set(slot), p.engine_compare.way);
      else
        done_answer.state := BROADCAST;
        undefine done_answer.pointer;
      endif;
    endif;
  endif;

  -- slot flags
  if issue_find then
    sys.slots[find_head].find_pending := false;
    sys.slots[find_head].find_busy := true;
    sys.slots[find_head].undo_pending := false;
  endif;
  if issue_decrement then
    sys.slots[decrement_head].decrement_pending := false;
    sys.slots[decrement_head].decrement_busy := true;
  endif;
  if p.engine_count.valid & !p.engine_count.find & !bounce_replay then
    sys.slots[p.engine_count.slot].decrement_busy := false;
  endif;
  if p.engine_compare.valid then
    sys.slots[p.engine_compare.slot].find_busy := false;
    if retry then
      sys.slots[p.engine_compare.slot].find_pending := true;
      sys.slots[p.engine_compare.slot].undo_pending := true;
      sys.slots[p.engine_compare.slot].undo_way := p.engine_compare.way;
      sys.slots[p.engine_compare.slot].exclude[p.engine_compare.way] := true;
    endif;
  endif;

  -- retire the head slot, renumbering the stages that name slots
  if p.fill > 0 then
    if !p.slots[0].find_pending & !p.slots[0].find_busy
       & !p.slots[0].decrement_pending & !p.slots[0].decrement_busy then
      for i: slot_index_t do
        if i + 1 < p.fill then
          sys.slots[i] := sys.slots[i + 1];
        endif;
      end;
      sys.fill := sys.fill - 1;
      undefine sys.slots[sys.fill];
      if sys.engine_read.valid then
        sys.engine_read.slot := sys.engine_read.slot - 1;
      endif;
      if sys.engine_count.valid then
        sys.engine_count.slot := sys.engine_count.slot - 1;
      endif;
      if sys.engine_vector.valid then
        sys.engine_vector.slot := sys.engine_vector.slot - 1;
      endif;
      if sys.engine_access.valid then
        sys.engine_access.slot := sys.engine_access.slot - 1;
      endif;
      if sys.engine_compare.valid then
        sys.engine_compare.slot := sys.engine_compare.slot - 1;
      endif;
    endif;
  endif;

  -- new slot from the assembly register
  if p.update.valid then
    assert sys.fill < SLOT_COUNT "update slot overflow";
    undefine new_slot;
    new_slot.entry := p.update.entry;
    new_slot.decrement_first := p.update.decrement_first;
    new_slot.find_pending := p.update.find;
    new_slot.find_busy := false;
    new_slot.decrement_pending := p.update.decrement;
    new_slot.decrement_busy := false;
    new_slot.undo_pending := false;
    for x: table_way_t do
      new_slot.exclude[x] := false;
    end;
    if p.update.find then
      new_slot.vector := p.update.vector;
    endif;
    if p.update.decrement then
      new_slot.old_entry := p.update.old_entry;
    endif;
    sys.slots[sys.fill] := new_slot;
    sys.fill := sys.fill + 1;
  endif;

  ---------------------------------------------------------------- answers

  -- engine first, a direct answer that loses waits in the queue
  undefine sys.port_answer;
  sys.port_answer.valid := done | p.answer_count > 0 | p.direct.valid;
  if done then
    sys.port_answer.answer := done_answer;
  elsif p.answer_count > 0 then
    sys.port_answer.answer := p.answers[0];
  elsif p.direct.valid then
    sys.port_answer.answer := p.direct.answer;
  endif;
  if p.answer_count > 0 & !done then
    for i: answer_index_t do
      if i + 1 < sys.answer_count then
        sys.answers[i] := sys.answers[i + 1];
      endif;
    end;
    sys.answer_count := sys.answer_count - 1;
    undefine sys.answers[sys.answer_count];
  endif;
  if p.direct.valid & (done | p.answer_count > 0) then
    push_answer(p.direct.answer);
  endif;

  ---------------------------------------------------------------- vector ports

  for x: table_way_t do
    here := engine_here(x);
    port_write := here & p.engine_access.allocate;
    if here then
      s := slot_find_set(p.engine_access.slot);
    elsif lookup_read[x] then
      s := set_of(p.xbar_access.lookup.pointer);
    else
      undefine s;
    endif;

    -- way register: a read returns a cycle later, a write replaces it at once
    sys.ports[x].read_pending := (here & !port_write) | lookup_read[x];
    undefine sys.ports[x].read_set;
    undefine sys.ports[x].read_vector;
    if sys.ports[x].read_pending then
      sys.ports[x].read_set := s;
      sys.ports[x].read_vector := p.vectors[entry_of(s, x)];
    endif;
    if port_write & LAST_VECTOR_WRITE then
      sys.ports[x].last_valid := true;
      sys.ports[x].last_set := s;
      sys.ports[x].last_vector := p.slots[p.engine_access.slot].vector;
    elsif p.ports[x].read_pending then
      sys.ports[x].last_valid := true;
      sys.ports[x].last_set := p.ports[x].read_set;
      sys.ports[x].last_vector := p.ports[x].read_vector;
    endif;

    -- crossbar copy, from the registered accesses only
    if here then
      read_now := !port_write;
    elsif p.xbar_access.valid & p.xbar_access.need then
      read_now := way_of(p.xbar_access.lookup.pointer) = x
                & !(p.ports[x].mirror_valid & p.ports[x].mirror_set = set_of(p.xbar_access.lookup.pointer));
    else
      read_now := false;
    endif;
    sys.ports[x].mirror_pending := read_now;
    undefine sys.ports[x].mirror_pending_set;
    if read_now then
      if here then
        sys.ports[x].mirror_pending_set := s;
      else
        sys.ports[x].mirror_pending_set := set_of(p.xbar_access.lookup.pointer);
      endif;
    endif;
    if port_write & LAST_VECTOR_WRITE then
      sys.ports[x].mirror_valid := true;
      sys.ports[x].mirror_set := s;
    elsif p.ports[x].mirror_pending then
      sys.ports[x].mirror_valid := true;
      sys.ports[x].mirror_set := p.ports[x].mirror_pending_set;
    endif;
  end;

  -- drop the row copy once its set has nothing in flight
  if !sys.write_pending & (forall j: tracker_t do !sys.tracker[j].valid end) then
    sys.buffer_valid := false;
    undefine sys.buffer;
  endif;

  if retire then
    retire_ahead(retired_line);
  endif;

  undefine p;
end;

-- A core has at most one request to a line outstanding
function core_outstanding(core: core_t; line: line_t): boolean;
begin
  return (exists i: input_index_t do i < sys.input_count & sys.input[i].core = core & sys.input[i].line = line end)
       | (exists i: hold_index_t do i < sys.hold_count & sys.hold[i].request.core = core & sys.hold[i].request.line = line end)
       | (exists i: credit_index_t do i < sys.crossbar_count & sys.crossbar[i].request.core = core & sys.crossbar[i].request.line = line end)
       | (sys.stage4.valid & sys.stage4.request.core = core & sys.stage4.request.line = line)
       | (sys.xbar_access.valid & sys.xbar_access.lookup.request.core = core & sys.xbar_access.lookup.request.line = line)
       | (sys.xbar_lookup.valid & sys.xbar_lookup.lookup.request.core = core & sys.xbar_lookup.lookup.request.line = line);
end;

function request_allowed(opcode: opcode_t; core: core_t; line: line_t): boolean;
begin
  return sys.input_count < INPUT_DEPTH
       & outstanding_count() < REQUEST_LIMIT
       & !core_outstanding(core, line)
       & (opcode != EVICT | has_core(sys.reference[line], core))
       & (opcode != READ_SHARED | !has_core(sys.reference[line], core));
end;

-- New request into the slice's input queue at the end of the cycle
procedure dispatch(opcode: opcode_t; core: core_t; line: line_t);
var request: request_t;
begin
  request.opcode := opcode;
  request.core := core;
  request.line := line;
  request.ahead := outstanding_on_line(line);
  sys.input[sys.input_count] := request;
  sys.input_count := sys.input_count + 1;
end;

-- Pointers at rest: precise lines pointing at entry e
function sum_pointers(e: entry_t): count_t;
var total: count_t;
begin
  total := 0;
  for w: way_t do
    if sys.macro.tags[w].state = PRECISE then
      if sys.macro.pointers[w] = e then
        total := total + 1;
      endif;
    endif;
  end;
  return total;
end;

-- A line at rest covers its sharers: exact when precise
function line_covered(l: line_t): boolean;
begin
  for w: way_t do
    if sys.macro.tags[w].state != INVALID then
      if sys.macro.tags[w].line = l then
        if sys.macro.tags[w].state = BROADCAST then
          return true;
        endif;
        return sys.vectors[sys.macro.pointers[w]] = sys.reference[l];
      endif;
    endif;
  end;
  return sys.reference[l] = 0;
end;

startstate "after the initialization sweep"
begin
  undefine p;
  undefine sys;
  sys.input_count := 0;
  sys.hold_count := 0;
  sys.stage4.valid := false;
  sys.lru.valid := false;
  for j: tracker_t do
    sys.tracker[j].valid := false;
    sys.tracker[j].way_known := false;
    sys.tracker[j].victim_valid := false;
  end;
  sys.credits := CREDIT_COUNT;
  sys.credit_q := false;
  sys.response_q.valid := false;
  sys.way_mask := 3;
  for w: way_t do
    sys.macro.tags[w].state := INVALID;
  end;
  sys.buffer_valid := false;
  sys.write_pending := false;

  sys.crossbar_count := 0;
  sys.credit_return := false;
  sys.xbar_access.valid := false;
  sys.xbar_lookup.valid := false;
  sys.update.valid := false;
  sys.direct.valid := false;

  for e: entry_t do
    sys.vectors[e] := 0;
    sys.words[e].count := 0;
    sys.words[e].signature := 0;
    sys.free[e] := true;
  end;
  for w: table_way_t do
    sys.ports[w].read_pending := false;
    sys.ports[w].last_valid := false;
    sys.ports[w].mirror_pending := false;
    sys.ports[w].mirror_valid := false;
  end;

  sys.fill := 0;
  sys.engine_read.valid := false;
  sys.engine_count.valid := false;
  for w: table_way_t do
    sys.engine_write.valid[w] := false;
    sys.engine_older.valid[w] := false;
  end;
  sys.engine_vector.valid := false;
  sys.engine_access.valid := false;
  sys.engine_compare.valid := false;

  sys.answer_count := 0;
  sys.port_answer.valid := false;

  for l: line_t do
    sys.reference[l] := 0;
  end;
end;

ruleset way_choice: way_t do
  rule "clock"
    way_choice = 0 | candidate_count(sys) = 2
  ==>
  begin
    clock(way_choice);
  end;
end;

ruleset opcode: opcode_t; core: core_t; line: line_t; way_choice: way_t do
  rule "clock with a request"
    request_allowed(opcode, core, line) & (way_choice = 0 | candidate_count(sys) = 2)
  ==>
  begin
    clock(way_choice);
    dispatch(opcode, core, line);
  end;
end;

ruleset code: mask_code_t do
  rule "way mask while empty"
    idle() & sys.way_mask != code
  ==>
  begin
    sys.way_mask := code;
  end;
end;

-- Data: the free list is exactly the zero counts, in every cycle
invariant "free iff zero"
  forall e: entry_t do sys.free[e] = (sys.words[e].count = 0) end;

-- The crossbar's copy follows the way's last-vector register
invariant "crossbar copy equals the last-vector register"
  forall w: table_way_t do
    sys.ports[w].mirror_pending = sys.ports[w].read_pending
    & sys.ports[w].mirror_valid = sys.ports[w].last_valid
    & (sys.ports[w].last_valid -> sys.ports[w].mirror_set = sys.ports[w].last_set)
    & (sys.ports[w].read_pending -> sys.ports[w].mirror_pending_set = sys.ports[w].read_set)
  end;

-- Data and ownership at rest: counts match the pointers, vectors cover the sharers
invariant "consistent at rest"
  idle() ->
    ((forall e: entry_t do
       sys.words[e].count = sum_pointers(e)
     end)
     & (forall l: line_t do line_covered(l) end));
