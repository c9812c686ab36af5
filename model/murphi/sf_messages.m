-- Waccamaw-SF port messages

const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  -- Outstanding transactions: without a result credit the cluster holds every one of them; make model-long
  -- runs three (35.7 million states, about half an hour)
  SLOT_COUNT: 2;
  -- Places of the response queue of variant SPLIT_QUEUES; the built ports have one pin register each
  OUTPUT_DEPTH: 2;

  -- Variants that must fail: make model flips these in a scratch copy
  -- SPLIT_QUEUES puts a response queue behind the response pin, so snoops can leave ahead of the
  -- responses of earlier requests.
  SPLIT_QUEUES: false;
  REFUSE_ZERO_MASK: true;

type
  core_t: 0..CORE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  position_t: 0..SLOT_COUNT;
  output_count_t: 0..OUTPUT_DEPTH;
  mask_code_t: 0..3;
  vector_t: array [core_t] of boolean;
  mask_t: array [way_t] of boolean;

  opcode_t: enum { READ_SHARED, READ_UNIQUE, EVICT, QUERY, CONFIG };
  status_t: enum { HIT, HIT_BCAST, MISS_ALLOC, MISS, CFG_OK, STATUS_ERROR };

  -- The snoop carries no kind on its pins; kind and requester are the mesh stop's view of it
  snoop_kind_t: enum { VICTIM_SNOOP, UNIQUE_SNOOP, PLAIN_SNOOP };

  request_t: record
    opcode: opcode_t;
    core: core_t;
    line: line_t;
    mask: mask_code_t;
    slot: slot_t;
  end;

  response_t: record
    slot: slot_t;
    status: status_t;
  end;

  snoop_t: record
    line: line_t;
    sharers: vector_t;
    kind: snoop_kind_t;
    requester: core_t;
  end;

  output_t: record
    has_response: boolean;
    response: response_t;
    has_snoop: boolean;
    snoop: snoop_t;
  end;

  line_state_t: record
    valid: boolean;
    way: way_t;
    broadcast: boolean;
    sharers: vector_t;
  end;

var
  -- home agent
  slot_busy: array [slot_t] of boolean;
  slot_request: array [slot_t] of request_t;
  issue_order: array [slot_t] of slot_t;
  issue_count: position_t;
  holds: array [core_t] of array [line_t] of boolean;

  -- cluster
  accepted: array [slot_t] of request_t;
  accepted_count: position_t;
  lines: array [line_t] of line_state_t;
  way_mask: mask_t;

  -- result pin register: one word of both ports unless SPLIT_QUEUES
  output_full: boolean;
  output: output_t;

  -- variant SPLIT_QUEUES: response queue and snoop pin register
  responses: array [output_count_t] of response_t;
  response_count: output_count_t;
  snoop_full: boolean;
  snoop_register: snoop_t;

function mask_of(code: mask_code_t): mask_t;
var result: mask_t;
begin
  result[0] := (code = 1 | code = 3);
  result[1] := (code = 2 | code = 3);
  return result;
end;

function empty_vector(v: vector_t): boolean;
begin
  return forall c: core_t do !v[c] end;
end;

function single(core: core_t): vector_t;
var result: vector_t;
begin
  for c: core_t do
    result[c] := (c = core);
  end;
  return result;
end;

function all_cores(): vector_t;
var result: vector_t;
begin
  for c: core_t do
    result[c] := true;
  end;
  return result;
end;

-- req_ready reads no result credit. It stays low from the acceptance of a configuration packet until the
-- packet is applied, and the home agent's free slots bound the requests in the cluster.
function request_ready(): boolean;
begin
  return !exists i: slot_t do i < accepted_count & accepted[i].opcode = CONFIG end;
end;

-- The table makes a result only when the pins can take it. The response and the snoop of a result enter
-- their pin registers in one cycle and leave in the next, before the table's next result, so a result is
-- made only when the last one has left. Variant SPLIT_QUEUES: the snoop pin leaves at once and responses
-- wait in a queue of OUTPUT_DEPTH.
function result_room(): boolean;
begin
  if SPLIT_QUEUES then
    return !snoop_full & response_count < OUTPUT_DEPTH;
  else
    return !output_full;
  endif;
end;

-- A core has at most one request to a line outstanding
function core_waiting(core: core_t; line: line_t): boolean;
begin
  return exists s: slot_t do
    slot_busy[s] & slot_request[s].opcode != CONFIG & slot_request[s].core = core & slot_request[s].line = line
  end;
end;

function free_slot(): position_t;
begin
  for s: slot_t do
    if !slot_busy[s] then
      return s;
    endif;
  end;
  return SLOT_COUNT;
end;

procedure issue(request: request_t);
var slot: position_t;
begin
  slot := free_slot();
  assert slot < SLOT_COUNT "issue without a free slot";
  slot_busy[slot] := true;
  slot_request[slot] := request;
  slot_request[slot].slot := slot;
  issue_order[issue_count] := slot;
  issue_count := issue_count + 1;
  accepted[accepted_count] := slot_request[slot];
  accepted_count := accepted_count + 1;
end;

procedure remove_accepted(index: slot_t);
begin
  for i: slot_t do
    if i >= index & i + 1 < accepted_count then
      accepted[i] := accepted[i + 1];
    endif;
  end;
  accepted_count := accepted_count - 1;
  undefine accepted[accepted_count];
end;

-- Load one result into the pin registers; the ports have no back-pressure, so a full register is an error
procedure push_output(has_response: boolean; response: response_t; has_snoop: boolean; snoop: snoop_t);
begin
  if SPLIT_QUEUES then
    if has_response then
      assert response_count < OUTPUT_DEPTH "response queue overflow";
      responses[response_count] := response;
      response_count := response_count + 1;
    endif;
    if has_snoop then
      assert !snoop_full "snoop pin register overwritten";
      snoop_full := true;
      snoop_register := snoop;
    endif;
  else
    assert !output_full "result pin register overwritten";
    output_full := true;
    output.has_response := has_response;
    output.has_snoop := has_snoop;
    if has_response then
      output.response := response;
    endif;
    if has_snoop then
      output.snoop := snoop;
    endif;
  endif;
end;

-- Way for a miss: an empty permitted way first, else the other line as victim
function free_way(line: line_t): way_t;
begin
  for w: way_t do
    if way_mask[w] & !exists l: line_t do lines[l].valid & lines[l].way = w end then
      return w;
    endif;
  end;
  return 0;
end;

function has_free_way(line: line_t): boolean;
begin
  return exists w: way_t do
    way_mask[w] & !exists l: line_t do lines[l].valid & lines[l].way = w end
  end;
end;

function has_victim(line: line_t): boolean;
begin
  return exists l: line_t do l != line & lines[l].valid & way_mask[lines[l].way] end;
end;

function can_process(index: slot_t): boolean;
var request: request_t;
begin
  if index >= accepted_count then
    return false;
  endif;
  request := accepted[index];

  -- configuration waits for an empty cluster
  if request.opcode = CONFIG then
    return accepted_count = 1;
  endif;

  -- one line in arrival order
  for i: slot_t do
    if i < index then
      if accepted[i].line = request.line then
        return false;
      endif;
    endif;
  end;

  -- a miss needs a permitted way
  if (request.opcode = READ_SHARED | request.opcode = READ_UNIQUE) & !lines[request.line].valid then
    return has_free_way(request.line) | has_victim(request.line);
  endif;
  return true;
end;

-- Apply one request at the table; table_full says the new vector found no table entry
procedure process(index: slot_t; table_full: boolean);
var request: request_t;
var response: response_t;
var snoop: snoop_t;
var has_snoop: boolean;
var found: vector_t;
var updated: vector_t;
var victim_line: line_t;
var way: way_t;
begin
  request := accepted[index];
  response.slot := request.slot;
  has_snoop := false;
  undefine snoop;

  if request.opcode = CONFIG then
    if request.mask = 0 & REFUSE_ZERO_MASK then
      response.status := STATUS_ERROR;
    else
      way_mask := mask_of(request.mask);
      response.status := CFG_OK;
    endif;

  elsif lines[request.line].valid then
    alias entry: lines[request.line] do
      if entry.broadcast then
        found := all_cores();
        response.status := HIT_BCAST;
      else
        found := entry.sharers;
        response.status := HIT;
      endif;

      -- snoop as found
      has_snoop := true;
      snoop.line := request.line;
      snoop.sharers := found;
      snoop.requester := request.core;
      if request.opcode = READ_UNIQUE then
        snoop.kind := UNIQUE_SNOOP;
      else
        snoop.kind := PLAIN_SNOOP;
      endif;

      -- new vector
      if entry.broadcast then
        if request.opcode = READ_UNIQUE then
          entry.broadcast := table_full;
          entry.sharers := single(request.core);
        endif;
      else
        updated := entry.sharers;
        if request.opcode = READ_SHARED then
          updated[request.core] := true;
        elsif request.opcode = READ_UNIQUE then
          updated := single(request.core);
        elsif request.opcode = EVICT then
          updated[request.core] := false;
        endif;
        if empty_vector(updated) then
          entry.valid := false;
          entry.broadcast := false;
          clear entry.sharers;
        elsif updated != entry.sharers then
          entry.broadcast := table_full;
          entry.sharers := updated;
        endif;
      endif;
    end;

  elsif request.opcode = READ_SHARED | request.opcode = READ_UNIQUE then
    response.status := MISS_ALLOC;
    if has_free_way(request.line) then
      way := free_way(request.line);
    else
      for l: line_t do
        if l != request.line then
          victim_line := l;
        endif;
      end;
      way := lines[victim_line].way;

      -- victim snoop
      has_snoop := true;
      snoop.line := victim_line;
      if lines[victim_line].broadcast then
        snoop.sharers := all_cores();
      else
        snoop.sharers := lines[victim_line].sharers;
      endif;
      snoop.kind := VICTIM_SNOOP;
      snoop.requester := request.core;
      lines[victim_line].valid := false;
      lines[victim_line].broadcast := false;
      clear lines[victim_line].sharers;
      undefine lines[victim_line].way;
    endif;
    lines[request.line].valid := true;
    lines[request.line].way := way;
    lines[request.line].broadcast := table_full;
    lines[request.line].sharers := single(request.core);

  else
    response.status := MISS;
  endif;

  if !lines[request.line].valid then
    undefine lines[request.line].way;
  endif;
  push_output(true, response, has_snoop, snoop);
  remove_accepted(index);
end;

-- Home agent receives one response
procedure receive_response(response: response_t);
var request: request_t;
var position: position_t;
begin
  if !slot_busy[response.slot] then
    error "response for a transaction that is not outstanding";
  endif;
  request := slot_request[response.slot];

  -- status must fit the opcode
  switch request.opcode
  case READ_SHARED, READ_UNIQUE:
    assert response.status = HIT | response.status = HIT_BCAST | response.status = MISS_ALLOC "unexpected status for a read";
  case EVICT, QUERY:
    assert response.status = HIT | response.status = HIT_BCAST | response.status = MISS "unexpected status for an evict or query";
  case CONFIG:
    if request.mask = 0 & REFUSE_ZERO_MASK then
      assert response.status = STATUS_ERROR "zero way mask not refused";
    else
      assert response.status = CFG_OK "configuration not applied";
    endif;
  endswitch;

  -- arrival order per line, and a configuration after everything before it
  position := SLOT_COUNT;
  for i: slot_t do
    if i < issue_count then
      if issue_order[i] = response.slot then
        position := i;
      endif;
    endif;
  end;
  for i: slot_t do
    if i < position then
      alias earlier: slot_request[issue_order[i]] do
        assert request.opcode = CONFIG | earlier.opcode = CONFIG | earlier.line != request.line "response overtook an earlier request to its line";
        assert request.opcode != CONFIG "configuration answered before an earlier request";
      end;
    endif;
  end;

  -- the requester now holds the line
  if request.opcode = READ_SHARED | request.opcode = READ_UNIQUE then
    holds[request.core][request.line] := true;
  endif;

  for i: slot_t do
    if i >= position & i + 1 < issue_count then
      issue_order[i] := issue_order[i + 1];
    endif;
  end;
  issue_count := issue_count - 1;
  undefine issue_order[issue_count];
  slot_busy[response.slot] := false;
  undefine slot_request[response.slot];
end;

-- Mesh stop delivers one snoop to the cores
procedure receive_snoop(snoop: snoop_t);
begin
  if empty_vector(snoop.sharers) then
    error "snoop with no sharer";
  endif;
  for c: core_t do
    if snoop.sharers[c] then
      if snoop.kind = VICTIM_SNOOP | (snoop.kind = UNIQUE_SNOOP & c != snoop.requester) then
        holds[c][snoop.line] := false;
      endif;
    endif;
  end;
end;

procedure pop_output();
var head: output_t;
begin
  head := output;
  output_full := false;
  undefine output;
  if head.has_response then
    receive_response(head.response);
  endif;
  if head.has_snoop then
    receive_snoop(head.snoop);
  endif;
end;

procedure pop_response();
var head: response_t;
begin
  head := responses[0];
  for i: output_count_t do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    endif;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
  receive_response(head);
end;

procedure pop_snoop();
var head: snoop_t;
begin
  head := snoop_register;
  snoop_full := false;
  undefine snoop_register;
  receive_snoop(head);
end;

-- A snoop in a pin register that will still take the line from this core
function takes_line(s: snoop_t; core: core_t; line: line_t): boolean;
begin
  return s.line = line & s.sharers[core] & (s.kind = VICTIM_SNOOP | (s.kind = UNIQUE_SNOOP & s.requester != core));
end;

function invalidation_queued(core: core_t; line: line_t): boolean;
begin
  if SPLIT_QUEUES then
    if snoop_full then
      return takes_line(snoop_register, core, line);
    endif;
  elsif output_full then
    if output.has_snoop then
      return takes_line(output.snoop, core, line);
    endif;
  endif;
  return false;
end;

function system_empty(): boolean;
begin
  return accepted_count = 0 & !output_full & response_count = 0 & !snoop_full & issue_count = 0;
end;

startstate "reset"
begin
  undefine slot_request;
  undefine issue_order;
  undefine accepted;
  undefine output;
  undefine responses;
  undefine snoop_register;
  for s: slot_t do
    slot_busy[s] := false;
  end;
  issue_count := 0;
  accepted_count := 0;
  output_full := false;
  response_count := 0;
  snoop_full := false;
  clear holds;
  for l: line_t do
    lines[l].valid := false;
    lines[l].broadcast := false;
    clear lines[l].sharers;
    undefine lines[l].way;
  end;
  way_mask := mask_of(3);
end;

-- Home agent requests
ruleset core: core_t; line: line_t; opcode: opcode_t do
  rule "request"
    opcode != CONFIG
    & request_ready()
    & free_slot() < SLOT_COUNT
    & !core_waiting(core, line)
    & (opcode != EVICT | holds[core][line])
    & (opcode != READ_SHARED | !holds[core][line])
  ==>
  var request: request_t;
  begin
    request.opcode := opcode;
    request.core := core;
    request.line := line;
    request.mask := 0;
    request.slot := 0;
    if opcode = EVICT then
      holds[core][line] := false;
    endif;
    issue(request);
  end;
end;

ruleset code: mask_code_t do
  rule "way mask packet"
    request_ready() & free_slot() < SLOT_COUNT
  ==>
  var request: request_t;
  begin
    request.opcode := CONFIG;
    request.core := 0;
    request.line := 0;
    request.mask := code;
    request.slot := 0;
    issue(request);
  end;
end;

-- Cluster applies a request, lines independently
ruleset index: slot_t; table_full: boolean do
  rule "apply"
    can_process(index) & result_room()
  ==>
  begin
    process(index, table_full);
  end;
end;

-- Result pins, no back-pressure: the mesh stop and the home agent take every word
rule "combined output"
  !SPLIT_QUEUES & output_full
==>
begin
  pop_output();
end;

rule "response output"
  SPLIT_QUEUES & response_count > 0
==>
begin
  pop_response();
end;

rule "snoop output"
  SPLIT_QUEUES & snoop_full
==>
begin
  pop_snoop();
end;

-- Ownership: every holder is in the vector, or a snoop on its way will take the line from it
invariant "ownership"
  forall c: core_t do forall l: line_t do
    holds[c][l] -> ((lines[l].valid & (lines[l].broadcast | lines[l].sharers[c])) | invalidation_queued(c, l))
  end end;

invariant "invalid lines are empty"
  forall l: line_t do !lines[l].valid -> (!lines[l].broadcast & empty_vector(lines[l].sharers)) end;

-- Deadlock: from every state the cluster can drain
liveness "drains" system_empty();
