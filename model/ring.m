-- Ring controller of the as-of join probe engine: node, crossing and core side

const
  IDS: 2;
  MUTANT: 0;

type
  id_t: 0..IDS - 1;
  generation_t: 0..1;
  hop_t: 0..1;
  opcode_t: enum { READ, WRITE, RESERVED };
  status_t: enum { OK, ADDRESS_ERROR, BUSY, RESET };
  kind_t: enum { EMPTY, REQUEST, RESPONSE };
  arrival_t: enum { ARRIVE_NONE, ARRIVE_OWN, ARRIVE_OTHER_REQUEST, ARRIVE_OTHER_RESPONSE };
  ring_state_t: enum { R_IDLE, R_REQUEST, R_DONE, R_RESYNC };
  core_state_t: enum { C_WAIT_LOW, C_IDLE, C_ACCESS, C_ACK };
  host_state_t: enum { H_FREE, H_SENT, H_LOST };
  count_t: 0..2;

  flit_t: record
    kind: kind_t;
    hop: hop_t;
    other: boolean;
    id: id_t;
    generation: generation_t;
    opcode: opcode_t;
    status: status_t;
  end;

  request_t: record
    id: id_t;
    generation: generation_t;
    opcode: opcode_t;
  end;

  host_entry_t: record
    state: host_state_t;
    generation: generation_t;
    opcode: opcode_t;
  end;

var
  -- ring side
  ring_reset: boolean;
  ring_out: flit_t;
  ring_state: ring_state_t;
  req: boolean;
  request: request_t;
  held: flit_t;
  ack_sync1: boolean;
  ack_sync2: boolean;
  core_state_sync1: boolean;
  core_state_sync2: boolean;

  -- core side
  core_reset: boolean;
  core_state: core_state_t;
  ack: boolean;
  req_sync1: boolean;
  req_sync2: boolean;
  core_request: request_t;
  core_status: status_t;

  -- host and checks
  host: array [id_t] of host_entry_t;
  performed: array [id_t] of array [generation_t] of count_t;
  forward_expected: kind_t;

procedure clear_flit(var f: flit_t);
begin
  undefine f;
  f.kind := EMPTY;
end;

function answer(r: request_t; s: status_t): flit_t;
var f: flit_t;
begin
  undefine f;
  f.kind := RESPONSE;
  f.other := false;
  f.id := r.id;
  f.generation := r.generation;
  f.opcode := r.opcode;
  f.status := s;
  return f;
end;

-- a copy of this request still inside the node or the core
function live(i: id_t): boolean;
begin
  if ring_state = R_REQUEST then
    if request.id = i then
      return true;
    end;
  end;
  if core_state = C_ACCESS | core_state = C_ACK then
    if core_request.id = i then
      return true;
    end;
  end;
  if held.kind = RESPONSE then
    if held.id = i then
      return true;
    end;
  end;
  if ring_out.kind = RESPONSE & !ring_out.other then
    if ring_out.id = i then
      return true;
    end;
  end;
  return false;
end;

procedure mark_lost(i: id_t; g: generation_t);
begin
  if host[i].state = H_SENT & host[i].generation = g then
    host[i].state := H_LOST;
  end;
end;

-- host receives what left the node one ring cycle earlier
procedure host_receive(f: flit_t);
var i: id_t;
begin
  if f.kind = EMPTY then
    assert forward_expected = EMPTY "a passing flit was lost";
    return;
  end;
  if f.other then
    assert f.kind = forward_expected "a passing flit was changed";
    if f.kind = REQUEST then
      assert f.hop = 0 "hop count not decremented";
    end;
    forward_expected := EMPTY;
    return;
  end;
  assert forward_expected = EMPTY "a passing flit was replaced";
  if f.kind != RESPONSE then
    error "own request came back";
  end;
  i := f.id;
  assert host[i].state = H_SENT "response without an outstanding request";
  assert host[i].generation = f.generation "response to an earlier request";
  assert host[i].opcode = f.opcode "response opcode differs";
  switch f.status
  case OK:
    assert host[i].opcode != RESERVED "reserved opcode answered OK";
    assert performed[i][f.generation] = 1 "OK without exactly one access";
  case ADDRESS_ERROR:
    assert host[i].opcode = RESERVED "address error for a valid opcode";
    assert performed[i][f.generation] = 0 "address error after an access";
  case BUSY:
    assert performed[i][f.generation] = 0 "busy after an access";
  case RESET:
  end;
  undefine host[i].opcode;
  host[i].state := H_FREE;
end;

-- one ring_clk edge with the arriving flit
procedure ring_edge(arrival: arrival_t; i: id_t; o: opcode_t);
var
  a: flit_t;
  r: request_t;
  ack_seen: boolean;
  core_reset_seen: boolean;
  busy: boolean;
begin
  host_receive(ring_out);
  clear_flit(ring_out);

  -- host side of the arriving flit
  clear_flit(a);
  switch arrival
  case ARRIVE_OWN:
    host[i].generation := 1 - host[i].generation;
    host[i].state := H_SENT;
    host[i].opcode := o;
    performed[i][host[i].generation] := 0;
    a.kind := REQUEST;
    a.hop := 0;
    a.other := false;
    a.id := i;
    a.generation := host[i].generation;
    a.opcode := o;
  case ARRIVE_OTHER_REQUEST:
    a.kind := REQUEST;
    a.hop := 1;
    a.other := true;
  case ARRIVE_OTHER_RESPONSE:
    a.kind := RESPONSE;
    a.other := true;
  case ARRIVE_NONE:
  end;

  ack_seen := ack_sync2;
  core_reset_seen := core_state_sync2;
  ack_sync2 := ack_sync1;
  ack_sync1 := ack;
  core_state_sync2 := core_state_sync1;
  core_state_sync1 := core_reset;

  -- controller in ring reset ignores what arrives
  if ring_reset then
    if arrival = ARRIVE_OWN then
      mark_lost(i, host[i].generation);
    end;
    return;
  end;

  busy := ring_state != R_IDLE | (held.kind != EMPTY & MUTANT != 2);

  -- node output slot
  if a.kind = EMPTY then
    if held.kind != EMPTY then
      ring_out := held;
      clear_flit(held);
    end;
  elsif a.other then
    ring_out := a;
    if a.kind = REQUEST then
      ring_out.hop := a.hop - 1;
    end;
    forward_expected := a.kind;
  else
    r.id := a.id;
    r.generation := a.generation;
    r.opcode := a.opcode;
    if core_reset_seen then
      ring_out := answer(r, RESET);
    elsif busy then
      ring_out := answer(r, BUSY);
    elsif r.opcode = RESERVED then
      ring_out := answer(r, ADDRESS_ERROR);
    else
      request := r;
      req := true;
    end;
  end;

  -- handshake
  switch ring_state
  case R_IDLE:
    assert !ack_seen "ack high while the ring side is idle";
    if req then
      ring_state := R_REQUEST;
    end;
  case R_REQUEST:
    if core_reset_seen then
      held := answer(request, RESET);
      req := false;
      ring_state := R_DONE;
    elsif ack_seen then
      assert core_state = C_ACK "ack seen without a completed access";
      assert core_request = request "completed access is not the pending request";
      held := answer(request, core_status);
      req := false;
      ring_state := R_DONE;
    end;
  case R_DONE:
    if !ack_seen then
      ring_state := R_IDLE;
    end;
  case R_RESYNC:
    if !ack_seen then
      ring_state := R_IDLE;
    end;
  end;
end;

-- one clk edge of the core side
procedure core_edge(finish: boolean);
var req_seen: boolean;
begin
  req_seen := req_sync2;
  req_sync2 := req_sync1;
  req_sync1 := req;
  if core_reset then
    return;
  end;

  switch core_state
  case C_WAIT_LOW:
    if !req_seen then
      core_state := C_IDLE;
    end;
  case C_IDLE:
    if req_seen then
      assert request.opcode != RESERVED "reserved opcode crossed to the core";
      core_request := request;
      core_state := C_ACCESS;
    end;
  case C_ACCESS:
    if finish then
      performed[core_request.id][core_request.generation] := performed[core_request.id][core_request.generation] + 1;
      assert performed[core_request.id][core_request.generation] = 1 "request performed twice";
      core_status := OK;
      ack := true;
      core_state := C_ACK;
    end;
  case C_ACK:
    if !req_seen then
      ack := false;
      undefine core_request;
      undefine core_status;
      core_state := C_IDLE;
    end;
  end;
end;

-- the minimum ring reset outlasts any access and both synchronizers
function crossing_quiet(): boolean;
begin
  return !req_sync1 & !req_sync2 & !ack & !ack_sync1 & !ack_sync2 & core_state != C_ACCESS & core_state != C_ACK;
end;

startstate "power up"
begin
  ring_reset := false;
  clear_flit(ring_out);
  ring_state := R_IDLE;
  req := false;
  undefine request;
  clear_flit(held);
  ack_sync1 := false;
  ack_sync2 := false;
  core_state_sync1 := false;
  core_state_sync2 := false;

  core_reset := false;
  core_state := C_IDLE;
  ack := false;
  req_sync1 := false;
  req_sync2 := false;
  undefine core_request;
  undefine core_status;

  for i: id_t do
    host[i].state := H_FREE;
    host[i].generation := 0;
    undefine host[i].opcode;
    for g: generation_t do
      performed[i][g] := 0;
    end;
  end;
  forward_expected := EMPTY;
end;

ruleset arrival: arrival_t; i: id_t; o: opcode_t do
  rule "ring clock edge"
    (arrival = ARRIVE_OWN -> host[i].state = H_FREE)
    & (arrival != ARRIVE_OWN -> (i = 0 & o = READ))
  ==>
  begin
    ring_edge(arrival, i, o);
  end;
end;

ruleset finish: boolean do
  rule "core clock edge"
    finish -> (core_state = C_ACCESS & !core_reset)
  ==>
  begin
    core_edge(finish);
  end;
end;

rule "ring reset asserts"
  !ring_reset
==>
begin
  if ring_state = R_REQUEST then
    mark_lost(request.id, request.generation);
  end;
  if held.kind = RESPONSE then
    mark_lost(held.id, held.generation);
  end;
  if ring_out.kind = RESPONSE & !ring_out.other then
    mark_lost(ring_out.id, ring_out.generation);
  end;
  forward_expected := EMPTY;
  ring_reset := true;
  clear_flit(ring_out);
  clear_flit(held);
  req := false;
  ring_state := R_RESYNC;
end;

rule "ring reset releases"
  ring_reset & (crossing_quiet() | MUTANT = 1)
==>
begin
  ring_reset := false;
end;

rule "core reset asserts"
  !core_reset
==>
begin
  core_reset := true;
  core_state := C_WAIT_LOW;
  ack := false;
  undefine core_request;
  undefine core_status;
  core_state_sync1 := true;
  core_state_sync2 := true;
end;

-- the minimum core reset covers the ring side's answer and the req synchronizer
function core_reset_long_enough(): boolean;
begin
  return !req & !req_sync1 & !req_sync2;
end;

rule "core reset releases"
  core_reset & (core_reset_long_enough() | MUTANT = 3)
==>
begin
  core_reset := false;
end;

ruleset i: id_t do
  rule "host times out"
    host[i].state = H_LOST & !live(i)
  ==>
  begin
    undefine host[i].opcode;
    host[i].state := H_FREE;
  end;
end;

function one_request(): boolean;
begin
  if ring_state = R_REQUEST & (core_state = C_ACCESS | core_state = C_ACK) then
    return core_request = request;
  end;
  return true;
end;

invariant "req high only for a pending request"
  req = (ring_state = R_REQUEST);

invariant "one request in the crossing"
  one_request();

liveness "controller returns to idle"
  ring_state = R_IDLE & held.kind = EMPTY & core_state = C_IDLE & !ack
  & !ring_reset & !core_reset;

liveness "every request is answered or lost"
  forall i: id_t do host[i].state != H_SENT end;
