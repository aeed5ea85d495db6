-- Boundary messages and ring access

const
  QUADS: 2;
  READ_ENTRIES: 2;
  WRITES_IN_FLIGHT: 2;
  FLIGHT: 3;

type
  Quad: scalarset(QUADS);
  Data: 0..1;
  Slot: 0..FLIGHT - 1;
  Count: 0..FLIGHT;
  Expected: 0..READ_ENTRIES - 1;
  ExpectedCount: 0..READ_ENTRIES;

  Kind: enum { READ, WRITE };
  Access: enum { CONFIGURE, RESUME, TABLE, BIST };
  Answer: enum { DONE, REFUSED };
  RingSide: enum { RING_IDLE, RING_REQUEST, RING_RELEASE };
  CoreSide: enum { CORE_WAIT_LOW, CORE_IDLE, CORE_ACK };

  Request: record
    kind: Kind;
    quad: Quad;
    data: Data;
    issued: boolean;
    table: boolean;
  end;

  Expectation: record
    quad: Quad;
    data: Data;
  end;

var
  -- boundary messages, each held until taken
  write_offer: record full: boolean; quad: Quad; end;
  read_offer: record full: boolean; quad: Quad; end;
  read_data: record full: boolean; quad: Quad; data: Data; end;
  ring_request: record full: boolean; access: Access; end;
  ring_response: record full: boolean; answer: Answer; end;

  -- core: requests in flight in acceptance order, banks, control
  flight: array [Slot] of Request;
  count: Count;
  memory: array [Quad] of Data;
  core_reset: boolean;
  configure: boolean;
  bist: boolean;
  table: boolean;

  -- ring node and register bridge
  ring_reset: boolean;
  node_busy: boolean;
  node_access: Access;
  ring_side: RingSide;
  req: boolean;
  ack_seen: boolean;
  reset_seen: boolean;
  core_side: CoreSide;
  ack: boolean;
  ack_answer: Answer;
  req_seen: boolean;

  -- tensor core and ring master
  expected: array [Expected] of Expectation;
  expected_count: ExpectedCount;
  master_waiting: boolean;
  master_access: Access;

  -- ghost memory in acceptance order
  reference: array [Quad] of Data;

  -- resets may still come; the liveness checks apply once they have stopped
  resets: boolean;

function reads_in_flight(): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if s < count then
      if flight[s].kind = READ then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function writes_in_flight(): Count;
begin
  return count - reads_in_flight();
end;

function idle(): boolean;
begin
  return configure & !bist & count = 0;
end;

-- The core side has taken in the last change of the request. Its clock is four times faster than the ring clock, so
-- it settles before the ring side sees the core leave its reset, and before a ring reset ends.
function core_settled(): boolean;
begin
  return core_reset
         | (req_seen = req
            & !(core_side = CORE_WAIT_LOW & !req_seen)
            & !(core_side = CORE_IDLE & req_seen)
            & !(core_side = CORE_ACK & !req_seen));
end;

function ports_open(): boolean;
begin
  return !core_reset & !configure & !bist;
end;

procedure remove(slot: Slot);
begin
  for s: Slot do
    if s >= slot & s + 1 < count then
      flight[s] := flight[s + 1];
    endif;
  endfor;
  count := count - 1;
  undefine flight[count];
end;

-- Flip every value of a quad so that its bank holds 0. Values are only compared, so this merges states that differ
-- by a flip.
procedure normalize(q: Quad);
begin
  if memory[q] = 1 then
    memory[q] := 0;
    reference[q] := 1 - reference[q];
    for s: Slot do
      if s < count then
        if flight[s].quad = q & !isundefined(flight[s].data) then
          flight[s].data := 1 - flight[s].data;
        endif;
      endif;
    endfor;
    if read_data.full then
      if read_data.quad = q then
        read_data.data := 1 - read_data.data;
      endif;
    endif;
    for e: Expected do
      if e < expected_count then
        if expected[e].quad = q then
          expected[e].data := 1 - expected[e].data;
        endif;
      endif;
    endfor;
  endif;
end;

procedure respond(answer: Answer);
begin
  assert !ring_response.full "second response on the ring";
  ring_response.full := true;
  ring_response.answer := answer;
  node_busy := false;
  undefine node_access;
end;

procedure clear_core();
begin
  for s: Slot do
    undefine flight[s];
  endfor;
  count := 0;
  read_data.full := false;
  undefine read_data.quad;
  undefine read_data.data;
  configure := false;
  bist := false;
  table := false;
  core_side := CORE_WAIT_LOW;
  ack := false;
  ack_answer := REFUSED;
end;

startstate "power-up reset"
begin
  write_offer.full := false;
  undefine write_offer.quad;
  read_offer.full := false;
  undefine read_offer.quad;
  ring_request.full := false;
  undefine ring_request.access;
  ring_response.full := false;
  undefine ring_response.answer;
  clear_core();
  core_reset := true;
  for q: Quad do
    memory[q] := 0;
    reference[q] := 0;
  endfor;
  ring_reset := true;
  node_busy := false;
  undefine node_access;
  ring_side := RING_IDLE;
  req := false;
  ack_seen := false;
  reset_seen := false;
  req_seen := false;
  for e: Expected do
    undefine expected[e];
  endfor;
  expected_count := 0;
  master_waiting := false;
  undefine master_access;
  resets := true;
end;

-- DMA fabric and tensor core

ruleset q: Quad do
  rule "fabric offers a write"
    !write_offer.full
  ==>
  begin
    write_offer.full := true;
    write_offer.quad := q;
  end;
endruleset;

ruleset q: Quad do
  rule "tensor core offers a read"
    !read_offer.full
  ==>
  begin
    read_offer.full := true;
    read_offer.quad := q;
  end;
endruleset;

rule "tensor core takes read data"
  read_data.full & expected_count > 0
==>
begin
  assert read_data.quad = expected[0].quad "read data out of acceptance order";
  assert read_data.data = expected[0].data "read data is not the last older write";
  for e: Expected do
    if e + 1 < expected_count then
      expected[e] := expected[e + 1];
    endif;
  endfor;
  expected_count := expected_count - 1;
  undefine expected[expected_count];
  read_data.full := false;
  undefine read_data.quad;
  undefine read_data.data;

  -- free the oldest read's entry
  for s: Slot do
    if s < count then
      if flight[s].kind = READ then
        remove(s);
        return;
      endif;
    endif;
  endfor;
  error "read data left with no read in flight";
end;

rule "unexpected read data"
  read_data.full & expected_count = 0
==>
begin
  error "read data reached a tensor core with no read outstanding";
end;

-- Block ports

-- The data of the offered write is chosen here, which gives the same values as choosing it with the offer.
ruleset d: Data do
  rule "accept a write"
    write_offer.full & ports_open() & count < FLIGHT & writes_in_flight() < WRITES_IN_FLIGHT
  ==>
  begin
    flight[count].kind := WRITE;
    flight[count].quad := write_offer.quad;
    flight[count].data := d;
    flight[count].issued := false;
    flight[count].table := table;
    count := count + 1;
    reference[write_offer.quad] := d;
    write_offer.full := false;
    undefine write_offer.quad;
  end;
endruleset;

rule "accept a read"
  read_offer.full & ports_open() & count < FLIGHT & reads_in_flight() < READ_ENTRIES
==>
begin
  flight[count].kind := READ;
  flight[count].quad := read_offer.quad;
  undefine flight[count].data;
  flight[count].issued := false;
  flight[count].table := table;
  count := count + 1;
  expected[expected_count].quad := read_offer.quad;
  expected[expected_count].data := reference[read_offer.quad];
  expected_count := expected_count + 1;
  read_offer.full := false;
  undefine read_offer.quad;
end;

-- Bank stage, where a read waits for every older write and a write passes only older reads of other quads

ruleset s: Slot do
  rule "issue a write"
    s < count & !core_reset
    & flight[s].kind = WRITE
    & forall t: Slot do
        t < s -> (flight[t].kind = READ & (flight[t].issued | flight[t].quad != flight[s].quad))
      endforall
  ==>
  begin
    assert flight[s].table = table "write saw the switch table change in flight";
    alias q: flight[s].quad do
      memory[q] := flight[s].data;
      normalize(q);
    endalias;
    remove(s);
  end;

  rule "issue a read"
    s < count & !core_reset
    & flight[s].kind = READ & !flight[s].issued
    & forall t: Slot do t < s -> (flight[t].kind = READ & flight[t].issued) endforall
  ==>
  begin
    flight[s].issued := true;
    flight[s].data := memory[flight[s].quad];
  end;
endruleset;

rule "offer read data"
  !read_data.full & !core_reset
  & exists s: Slot do s < count & flight[s].kind = READ endexists
==>
begin
  for s: Slot do
    if s < count & !read_data.full then
      if flight[s].kind = READ then
        if flight[s].issued then
          assert flight[s].table = table "read saw the switch table change in flight";
          read_data.full := true;
          read_data.quad := flight[s].quad;
          read_data.data := flight[s].data;
        else
          return;
        endif;
      endif;
    endif;
  endfor;
end;

-- Ring master

ruleset a: Access do
  rule "ring master sends a request"
    !master_waiting & !ring_reset
  ==>
  begin
    assert !ring_request.full "request already on the ring";
    ring_request.full := true;
    ring_request.access := a;
    master_waiting := true;
    master_access := a;
  end;
endruleset;

rule "ring master takes the response"
  ring_response.full & master_waiting
==>
begin
  ring_response.full := false;
  undefine ring_response.answer;
  master_waiting := false;
  undefine master_access;
end;

rule "unexpected ring response"
  ring_response.full & !master_waiting
==>
begin
  error "ring response with no request outstanding";
end;

-- Ring node and the ring side of the bridge

rule "node takes a request"
  ring_request.full & !node_busy & !ring_reset
==>
begin
  node_busy := true;
  node_access := ring_request.access;
  ring_request.full := false;
  undefine ring_request.access;
end;

rule "unexpected ring request"
  ring_request.full & node_busy & !ring_reset
==>
begin
  error "ring request reached a node whose previous request is unanswered";
end;

rule "ring side refuses while the core is in reset"
  node_busy & ring_side = RING_IDLE & reset_seen & !ring_reset
==>
begin
  respond(REFUSED);
end;

rule "ring side raises the request"
  node_busy & ring_side = RING_IDLE & !ack_seen & !reset_seen & !ring_reset
==>
begin
  req := true;
  ring_side := RING_REQUEST;
end;

rule "ring side takes the acknowledge"
  ring_side = RING_REQUEST & ack_seen & !ring_reset
==>
begin
  req := false;
  ring_side := RING_RELEASE;
  respond(ack_answer);
end;

rule "ring side sees the acknowledge fall"
  ring_side = RING_RELEASE & !ack_seen & !ring_reset
==>
begin
  ring_side := RING_IDLE;
end;

rule "unexpected acknowledge"
  ring_side = RING_IDLE & ack_seen & !ring_reset
==>
begin
  error "acknowledge reached an idle ring side";
end;

-- Synchronizers

rule "request crosses to the core"
  req_seen != req
==>
begin
  req_seen := req;
end;

rule "acknowledge crosses to the ring"
  ack_seen != ack
==>
begin
  ack_seen := ack;
end;

-- The ring side drops a raised request in the cycle in which it sees the core reset.
rule "core reset crosses to the ring"
  reset_seen != core_reset & (core_reset | core_settled())
==>
begin
  reset_seen := core_reset;
  if reset_seen & ring_side = RING_REQUEST & !ring_reset then
    req := false;
    ring_side := RING_RELEASE;
    respond(REFUSED);
  endif;
end;

-- Core side of the bridge and the registers

rule "core side sees the request low"
  core_side = CORE_WAIT_LOW & !req_seen & !core_reset
==>
begin
  core_side := CORE_IDLE;
end;

rule "core side performs the access"
  core_side = CORE_IDLE & req_seen & !core_reset
==>
var answer: Answer;
begin
  answer := DONE;
  switch node_access
  case CONFIGURE:
    configure := true;
  case RESUME:
    configure := false;
  case TABLE:
    if idle() then
      assert count = 0 "table written with a request in flight";
      table := !table;
    else
      answer := REFUSED;
    endif;
  case BIST:
    if idle() then
      bist := true;
    else
      answer := REFUSED;
    endif;
  endswitch;
  ack := true;
  ack_answer := answer;
  core_side := CORE_ACK;
end;

rule "core side sees the request fall"
  core_side = CORE_ACK & !req_seen & !core_reset
==>
begin
  ack := false;
  core_side := CORE_IDLE;
end;

rule "memory BIST ends"
  bist & !core_reset
==>
begin
  bist := false;
end;

-- Resets

rule "resets stop"
  resets
==>
begin
  resets := false;
end;

rule "core reset asserted"
  resets & !core_reset
==>
begin
  core_reset := true;
  clear_core();

  -- drop the lost reads at the tensor core
  for e: Expected do
    undefine expected[e];
  endfor;
  expected_count := 0;
  for q: Quad do
    reference[q] := memory[q];
  endfor;
end;

-- The minimum low time of rst_n lets the ring side see the reset.
rule "core reset released"
  core_reset & reset_seen
==>
begin
  core_reset := false;
end;

rule "ring reset asserted"
  resets & !ring_reset
==>
begin
  ring_reset := true;
  node_busy := false;
  ring_side := RING_RELEASE;
  req := false;
  ring_request.full := false;
  undefine ring_request.access;
  ring_response.full := false;
  undefine ring_response.answer;

  -- drop the unanswered request at the ring master
  master_waiting := false;
  undefine master_access;
end;

-- The minimum low time of ring_rst_n lets the core side take in the fall of the request.
rule "ring reset released"
  ring_reset & core_settled()
==>
begin
  ring_reset := false;
end;

invariant "a read entry for every outstanding read"
  expected_count = reads_in_flight();

liveness "every ring request is answered"
  resets | !master_waiting;

liveness "every read returns data"
  resets | expected_count = 0;

liveness "the configuration state is reached"
  resets | !configure | idle();
