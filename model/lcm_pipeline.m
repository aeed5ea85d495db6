-- Bank stage ordering, cycle by cycle

const
  -- Set false for the rejected rule: the head read looks for no older write and goes whenever the arbiter lets it.
  SPECIFIED_RULE: true;

  READ_ENTRIES: 3;
  WRITES_IN_FLIGHT: 2;
  ERRORS: true;
  PORT_STALLS: true;
  ORDER_SIZE: 16;
  VERSIONS: 2 * WRITES_IN_FLIGHT + 1;
  READ_WAIT: 2;
  WRITE_WAIT: READ_ENTRIES;

  BANKS: 2;
  ROWS: 2;
  FOOTPRINTS: BANKS + 1;
  ADDRESS_STAGES: 3;
  GATHER_STAGES: 4;
  SKID: 2;
  WRITE_STAGES: 1 + ADDRESS_STAGES + SKID;
  BANK_STAGE: 0;
  SKID_HEAD: ADDRESS_STAGES + 1;

  WRITE_INPUTS: FOOTPRINTS + (ERRORS ? 1 : 0);
  READ_INPUTS: FOOTPRINTS + (ERRORS ? 1 : 0);

type
  Bank: 0..BANKS - 1;
  Row: 0..ROWS - 1;
  Footprint: 0..FOOTPRINTS - 1;
  Version: 0..VERSIONS - 1;
  Order: 0..ORDER_SIZE - 1;
  Entry: scalarset(READ_ENTRIES);
  EntryCount: 0..READ_ENTRIES;
  WriteCount: 0..WRITES_IN_FLIGHT;
  Stage: 0..WRITE_STAGES - 1;
  Step: 1..ADDRESS_STAGES + GATHER_STAGES;
  ReadWait: 0..READ_WAIT;
  WriteWait: 0..WRITE_WAIT;

  Phase: enum { FREE, ADDRESS, COMPUTED, ISSUED, ARRIVED, OUTPUT };

  ReadEntry: record
    phase: Phase;
    step: Step;
    order: Order;
    footprint: Footprint;
    in_error: boolean;
    -- ghost state of the checks
    expect: array [Bank] of Version;
    reads_ahead: EntryCount;
    writes_ahead: WriteCount;
    port_ahead: EntryCount;
  end;

  Write: record
    full: boolean;
    order: Order;
    footprint: Footprint;
    in_error: boolean;
    version: array [Bank] of Version;
    -- ghost state of the checks
    writes_ahead: WriteCount;
  end;

var
  entries: array [Entry] of ReadEntry;
  pipe: array [Stage] of Write;
  rq_ready: boolean;
  wr_ready: boolean;
  gave_way: boolean;

  -- ghost state of the checks
  reference: array [Bank] of array [Row] of Version;
  passed: 0..2;
  read_wait: ReadWait;
  write_wait: WriteWait;

function older(a: Order; b: Order): boolean;
begin
  return (a + ORDER_SIZE - b) % ORDER_SIZE >= ORDER_SIZE / 2;
end;

-- Footprint f uses row 1 in banks below f and row 0 in the others, so neighbours overlap in one bank.
function row_of(f: Footprint; b: Bank): Row;
begin
  return b < f ? 1 : 0;
end;

function overlap(f: Footprint; g: Footprint): boolean;
begin
  return exists b: Bank do row_of(f, b) = row_of(g, b) endexists;
end;

function writes_in_flight(): 0..WRITE_STAGES;
var count: 0..WRITE_STAGES;
begin
  count := 0;
  for s: Stage do
    if pipe[s].full then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function unissued(e: Entry): boolean;
begin
  return entries[e].phase = ADDRESS | entries[e].phase = COMPUTED;
end;

procedure clear_write(s: Stage);
begin
  pipe[s].full := false;
  undefine pipe[s].order;
  undefine pipe[s].footprint;
  undefine pipe[s].in_error;
  undefine pipe[s].version;
  undefine pipe[s].writes_ahead;
end;

procedure clear_entry(e: Entry);
begin
  entries[e].phase := FREE;
  undefine entries[e].step;
  undefine entries[e].order;
  undefine entries[e].footprint;
  undefine entries[e].in_error;
  undefine entries[e].expect;
  undefine entries[e].reads_ahead;
  undefine entries[e].writes_ahead;
  undefine entries[e].port_ahead;
end;

-- Renumber the versions of a quad so that its bank holds version 0 again.
procedure renumber(b: Bank; r: Row; issued: Version);
var shift: Version;
begin
  shift := VERSIONS - issued;
  reference[b][r] := (reference[b][r] + shift) % VERSIONS;
  for s: Stage do
    if pipe[s].full then
      if !pipe[s].in_error then
        if row_of(pipe[s].footprint, b) = r then
          pipe[s].version[b] := (pipe[s].version[b] + shift) % VERSIONS;
        endif;
      endif;
    endif;
  endfor;
  for e: Entry do
    if unissued(e) then
      if !entries[e].in_error then
        if row_of(entries[e].footprint, b) = r then
          entries[e].expect[b] := (entries[e].expect[b] + shift) % VERSIONS;
        endif;
      endif;
    endif;
  endfor;
end;

-- Rotate every order number so that the next one is 0. The compare sees only differences, so this merges states that
-- differ by a rotation and keeps the wrap of the counter.
procedure rotate(accepted: 0..2);
begin
  if accepted > 0 then
    for s: Stage do
      if pipe[s].full then
        pipe[s].order := (pipe[s].order + ORDER_SIZE - accepted) % ORDER_SIZE;
      endif;
    endfor;
    for e: Entry do
      if entries[e].phase != FREE then
        entries[e].order := (entries[e].order + ORDER_SIZE - accepted) % ORDER_SIZE;
      endif;
    endfor;
  endif;
end;

startstate "out of reset"
begin
  for e: Entry do
    clear_entry(e);
  endfor;
  for s: Stage do
    clear_write(s);
  endfor;
  for b: Bank do
    for r: Row do
      reference[b][r] := 0;
    endfor;
  endfor;
  rq_ready := true;
  wr_ready := true;
  gave_way := false;
  passed := 0;
  read_wait := 0;
  write_wait := 0;
end;

-- One clock cycle. The fabric keeps at most WRITES_IN_FLIGHT writes in flight, and rd_ready matters only while
-- rd_valid is high. Without PORT_STALLS the tensor core takes read data at once.
ruleset write_in: 0..WRITE_INPUTS; read_in: 0..READ_INPUTS; rd_ready: boolean do
rule "cycle"
  (write_in = 0 | (wr_ready & writes_in_flight() < WRITES_IN_FLIGHT)) & (read_in = 0 | rq_ready)
  & (rd_ready = (exists e: Entry do entries[e].phase = OUTPUT endexists) | (PORT_STALLS & !rd_ready))
==>
var
  free_before: EntryCount;
  was_free: array [Entry] of boolean;
  found: boolean;
  head: Entry;
  read_may: boolean;
  write_may: boolean;
  read_go: boolean;
  write_go: boolean;
  output_full: boolean;
  output: Entry;
  load: boolean;
  picked: boolean;
  pick: Entry;
  moving: array [Stage] of boolean;
  slot: Entry;
  got_slot: boolean;
  count: 0..WRITE_STAGES;
  next: 0..2;
begin
  next := 0;

  -- count free entries at the start of the cycle
  free_before := 0;
  for e: Entry do
    was_free[e] := entries[e].phase = FREE;
    if was_free[e] then
      free_before := free_before + 1;
    endif;
  endfor;

  -- find the head read
  found := false;
  for e: Entry do
    if entries[e].phase = COMPUTED then
      if !found then
        head := e;
        found := true;
      elsif older(entries[e].order, entries[head].order) then
        head := e;
      endif;
    endif;
  endfor;

  -- hold the head read while an older write is unissued
  read_may := found;
  if found & SPECIFIED_RULE then
    for s: Stage do
      if pipe[s].full then
        if older(pipe[s].order, entries[head].order) then
          read_may := false;
        endif;
      endif;
    endfor;
  endif;

  -- hold the head write while an older computed read overlaps it
  write_may := pipe[BANK_STAGE].full;
  if write_may then
    if !pipe[BANK_STAGE].in_error then
      for e: Entry do
        if entries[e].phase = COMPUTED then
          if !entries[e].in_error
             & older(entries[e].order, pipe[BANK_STAGE].order)
             & overlap(entries[e].footprint, pipe[BANK_STAGE].footprint) then
            write_may := false;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- arbitrate with the give-way flag
  read_go := false;
  write_go := false;
  if read_may & write_may then
    if gave_way then
      read_go := true;
    else
      write_go := true;
      gave_way := true;
    endif;
  elsif read_may then
    read_go := true;
  elsif write_may then
    write_go := true;
  endif;

  -- check the give-way limit and the waiting bounds
  if read_may & write_go then
    passed := passed + 1;
  endif;
  if read_go then
    gave_way := false;
    passed := 0;
  endif;
  assert passed <= 1 "a read gave way twice in a row";
  if found & !read_go then
    assert read_wait < READ_WAIT "head read waited too long";
    read_wait := read_wait + 1;
  else
    read_wait := 0;
  endif;
  if pipe[BANK_STAGE].full & !write_go then
    assert write_wait < WRITE_WAIT "head write waited too long";
    write_wait := write_wait + 1;
  else
    write_wait := 0;
  endif;

  -- move read data to the port
  output_full := false;
  for e: Entry do
    if entries[e].phase = OUTPUT then
      output_full := true;
      output := e;
    endif;
  endfor;
  load := !output_full | rd_ready;
  if output_full & rd_ready then
    assert entries[output].port_ahead = 0 "read data left out of acceptance order";
    clear_entry(output);
    for e: Entry do
      if entries[e].phase != FREE then
        if entries[e].port_ahead > 0 then
          entries[e].port_ahead := entries[e].port_ahead - 1;
        endif;
      endif;
    endfor;
  endif;
  picked := false;
  if load then
    for e: Entry do
      if entries[e].phase = ARRIVED
         | (entries[e].phase = ISSUED & entries[e].step = GATHER_STAGES) then
        if !picked then
          pick := e;
          picked := true;
        elsif older(entries[e].order, entries[pick].order) then
          pick := e;
        endif;
      endif;
    endfor;
  endif;
  for e: Entry do
    if picked & e = pick then
      entries[e].phase := OUTPUT;
      undefine entries[e].step;
    elsif entries[e].phase = ISSUED then
      if entries[e].step = GATHER_STAGES then
        entries[e].phase := ARRIVED;
        undefine entries[e].step;
      else
        entries[e].step := entries[e].step + 1;
      endif;
    endif;
  endfor;

  -- advance the read address stages
  for e: Entry do
    if entries[e].phase = ADDRESS then
      if entries[e].step = ADDRESS_STAGES + 1 then
        entries[e].phase := COMPUTED;
        undefine entries[e].step;
      else
        entries[e].step := entries[e].step + 1;
      endif;
    endif;
  endfor;

  -- issue the write
  if write_go then
    alias w: pipe[BANK_STAGE] do
      assert w.writes_ahead = 0 "write issued before an older write";
      if !w.in_error then
        for b: Bank do
          renumber(b, row_of(w.footprint, b), w.version[b]);
        endfor;
      endif;
    endalias;
    for s: Stage do
      if s != BANK_STAGE & pipe[s].full then
        if pipe[s].writes_ahead > 0 then
          pipe[s].writes_ahead := pipe[s].writes_ahead - 1;
        endif;
      endif;
    endfor;
    for e: Entry do
      if unissued(e) then
        if entries[e].writes_ahead > 0 then
          entries[e].writes_ahead := entries[e].writes_ahead - 1;
        endif;
      endif;
    endfor;
  endif;

  -- issue the read, checking what the banks give it
  if read_go then
    alias r: entries[head] do
      if !r.in_error then
        for b: Bank do
          assert r.expect[b] = 0 "stale read";
        endfor;
      endif;
      assert r.reads_ahead = 0 "read issued before an older read";
      if SPECIFIED_RULE then
        assert r.writes_ahead = 0 "read issued before an older write";
      endif;
      r.phase := ISSUED;
      r.step := 1;
      undefine r.expect;
      undefine r.reads_ahead;
      undefine r.writes_ahead;
    endalias;
    for e: Entry do
      if unissued(e) then
        if entries[e].reads_ahead > 0 then
          entries[e].reads_ahead := entries[e].reads_ahead - 1;
        endif;
      endif;
    endfor;
  endif;

  -- advance the write pipeline and close bubbles
  moving[BANK_STAGE] := write_go;
  for s: Stage do
    if s != BANK_STAGE then
      moving[s] := pipe[s].full & (!pipe[s - 1].full | moving[s - 1]);
    endif;
  endfor;
  if write_go then
    clear_write(BANK_STAGE);
  endif;
  for s: Stage do
    if s != BANK_STAGE & moving[s] then
      pipe[s - 1] := pipe[s];
      clear_write(s);
    endif;
  endfor;

  -- accept the read, which is older than a write accepted with it
  if read_in != 0 then
    got_slot := false;
    for e: Entry do
      if was_free[e] & !got_slot then
        slot := e;
        got_slot := true;
      endif;
    endfor;
    assert got_slot "read accepted without a free entry";
    alias r: entries[slot] do
      r.phase := ADDRESS;
      r.step := 1;
      r.order := next;
      r.in_error := read_in = READ_INPUTS & ERRORS;
      if r.in_error then
        undefine r.footprint;
      else
        r.footprint := read_in - 1;
        for b: Bank do
          r.expect[b] := reference[b][row_of(r.footprint, b)];
        endfor;
      endif;
      r.reads_ahead := 0;
      r.port_ahead := 0;
      for e: Entry do
        if e != slot then
          if unissued(e) then
            r.reads_ahead := r.reads_ahead + 1;
          endif;
          if entries[e].phase != FREE then
            r.port_ahead := r.port_ahead + 1;
          endif;
        endif;
      endfor;
      r.writes_ahead := 0;
      for s: Stage do
        if pipe[s].full then
          r.writes_ahead := r.writes_ahead + 1;
        endif;
      endfor;
    endalias;
    next := next + 1;
  endif;

  -- accept the write into the skid
  if write_in != 0 then
    assert !pipe[WRITE_STAGES - 1].full "write skid overflow";
    count := 0;
    for s: Stage do
      if pipe[s].full then
        count := count + 1;
      endif;
    endfor;
    alias w: pipe[pipe[SKID_HEAD].full ? WRITE_STAGES - 1 : SKID_HEAD] do
      w.full := true;
      w.order := next;
      w.writes_ahead := count;
      w.in_error := write_in = WRITE_INPUTS & ERRORS;
      if w.in_error then
        undefine w.footprint;
        undefine w.version;
      else
        w.footprint := write_in - 1;
        for b: Bank do
          alias version: reference[b][row_of(w.footprint, b)] do
            version := (version + 1) % VERSIONS;
            w.version[b] := version;
          endalias;
        endfor;
      endif;
    endalias;
    next := next + 1;
  endif;
  rotate(next);

  -- register the readies
  rq_ready := free_before >= 2;
  count := 0;
  for s: Stage do
    if s >= SKID_HEAD & pipe[s].full then
      count := count + 1;
    endif;
  endfor;
  wr_ready := count <= 1;
end;
endruleset;

invariant "an older read has its address when a write reaches the bank stage"
  pipe[BANK_STAGE].full
  -> forall e: Entry do entries[e].phase = ADDRESS -> entries[e].writes_ahead > 0 endforall;

invariant "the give-way flag belongs to a waiting read"
  gave_way -> exists e: Entry do entries[e].phase = COMPUTED endexists;
