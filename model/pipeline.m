-- Tracker and timer wheel pipelines, cycle by cycle

const
  -- Two writes with two replicas run far past five minutes, so the checks
  -- use one write with two replicas, and two writes with one replica
  WRITES: 1;
  REPLICAS: 2;
  LISTS: 2;
  LAST: 1;
  WHEEL_FIFO: 4;

  -- Rules that the model adds (true), or the plain rule that fails (false)
  IDLE_IN_ORDER: true;

  -- Fault that the checks must catch (false in the design)
  NO_FORWARDING: false;

type
  write_t: 0..WRITES-1;
  replica_t: 0..REPLICAS-1;
  list_t: 0..LISTS-1;
  count_t: 0..LAST+1;
  length_t: 0..WRITES;
  fifo_t: 0..WHEEL_FIFO-1;

  entry_t: record
    acked: count_t;
    armed: boolean;
    deadline: list_t;
  end;

  kind_t: enum { NEW, ACK, NAK, PASS, EXPIRY };

  op_t: record
    valid: boolean;
    kind: kind_t;
    write: write_t;
    replica: replica_t;
    uses: array [replica_t] of boolean;
    data: array [replica_t] of entry_t;
  end;

  -- wheel slot entry; head and tail are meaningful only when length > 0
  slot_entry_t: record
    head: write_t;
    tail: write_t;
    length: length_t;
  end;

  wheel_kind_t: enum { APPEND, UNLINK, POP };

  wheel_op_t: record
    valid: boolean;
    kind: wheel_kind_t;
    write: write_t;
    list: list_t;
    data: slot_entry_t;
  end;

  request_t: record
    valid: boolean;
    unlink: boolean;
    write: write_t;
    list: list_t;
  end;

  stream_state_t: enum { NONE, RUNNING, STOPPING };

  history_t: array [1..3] of boolean;

var
  -- replica tables: macro, and the value every issued operation has made
  table: array [replica_t] of array [write_t] of entry_t;
  expected: array [replica_t] of array [write_t] of entry_t;
  issued: array [replica_t] of history_t;

  -- tracker pipeline: read, data, modify, write back
  stage: array [1..3] of op_t;

  -- per-write flops
  in_use: array [write_t] of boolean;
  done: array [write_t] of array [replica_t] of boolean;
  on_wheel: array [write_t] of boolean;
  request: array [write_t] of array [replica_t] of boolean;

  -- input registers
  ack_in: op_t;
  pass_in: op_t;
  new_in: op_t;
  idle_line: array [1..2] of record valid: boolean; write: write_t; end;

  -- scheduler
  stream: array [write_t] of array [replica_t] of stream_state_t;
  busy: array [write_t] of 0..REPLICAS;

  -- timer wheel
  now: list_t;
  walking: boolean;
  slot_table: array [list_t] of slot_entry_t;
  slot_expected: array [list_t] of slot_entry_t;
  wheel_issued: history_t;
  wheel_stage: array [1..3] of wheel_op_t;
  linked: array [write_t] of boolean;
  list_of: array [write_t] of list_t;
  next_of: array [write_t] of record valid: boolean; write: write_t; end;
  prev_of: array [write_t] of record valid: boolean; write: write_t; end;
  fifo: array [fifo_t] of request_t;
  expiry_out: record valid: boolean; write: write_t; end;

-- Helpers

function entry_equal(a: entry_t; b: entry_t): boolean;
begin
  return a.acked = b.acked & a.armed = b.armed & (!a.armed | a.deadline = b.deadline);
end;

function slot_equal(a: slot_entry_t; b: slot_entry_t): boolean;
begin
  return a.length = b.length & (a.length = 0 | (a.head = b.head & a.tail = b.tail));
end;

function fifo_count(): 0..WHEEL_FIFO;
var n: 0..WHEEL_FIFO;
begin
  n := 0;
  for i: fifo_t do
    if fifo[i].valid then n := n + 1; end;
  end;
  return n;
end;

procedure wheel_request(unlink: boolean; w: write_t; l: list_t);
var placed: boolean;
begin
  placed := false;
  for i: fifo_t do
    if !placed & !fifo[i].valid then
      fifo[i].valid := true;
      fifo[i].unlink := unlink;
      fifo[i].write := w;
      if unlink then undefine fifo[i].list; else fifo[i].list := l; end;
      placed := true;
    end;
  end;
  assert placed "wheel request lost";
end;

-- Room in the wheel request queue for every operation in flight, so the
-- tracker holds issue rather than drop a request
function wheel_room(): boolean;
var n: 0..WHEEL_FIFO+3;
begin
  n := fifo_count();
  for k: 1..2 do
    if stage[k].valid then n := n + 1; end;
  end;
  return n + 2 <= WHEEL_FIFO;
end;

-- Tracker: completion and the modify stage

procedure try_complete(w: write_t);
var all: boolean;
    waiting: boolean;
begin
  all := true;
  waiting := false;
  for r: replica_t do
    if !done[w][r] then all := false; end;
    if request[w][r] then waiting := true; end;
  end;
  if in_use[w] & all & !waiting & busy[w] = 0 then
    if on_wheel[w] then
      wheel_request(true, w, 0);
      on_wheel[w] := false;
    end;
    in_use[w] := false;
  end;
end;

procedure insert(w: write_t; l: list_t);
begin
  if !on_wheel[w] then
    wheel_request(false, w, l);
    on_wheel[w] := true;
  end;
end;

procedure modify(var op: op_t);
var w: write_t;
    r: replica_t;
    again: boolean;
    when: list_t;
begin
  w := op.write;
  if op.kind = ACK | op.kind = NAK | op.kind = PASS then
    r := op.replica;
  end;

  if op.kind != NEW then
    for x: replica_t do
      if op.uses[x] then
        assert entry_equal(op.data[x], expected[x][w]) "replica entry update lost";
      end;
    end;
  end;

  switch op.kind
  case NEW:
    in_use[w] := true;
    on_wheel[w] := false;
    for x: replica_t do
      op.data[x].acked := 0;
      op.data[x].armed := false;
      undefine op.data[x].deadline;
      done[w][x] := false;
      request[w][x] := true;
    end;

  case ACK:
    if in_use[w] & op.data[r].acked < LAST+1 then
      op.data[r].acked := LAST+1;
      op.data[r].armed := false;
      undefine op.data[r].deadline;
      done[w][r] := true;
      if stream[w][r] = RUNNING then
        stream[w][r] := STOPPING;
      end;
      try_complete(w);
    end;

  case NAK:
    -- NAK for PSN offset 1: acknowledges offset 0 and asks for 1 on
    if in_use[w] & !done[w][r] then
      if op.data[r].acked < LAST then
        op.data[r].acked := LAST;
      end;
      if op.data[r].armed then
        op.data[r].armed := false;
        undefine op.data[r].deadline;
        assert !request[w][r] "second stream request for one replica";
        request[w][r] := true;
      end;
    end;

  case PASS:
    assert in_use[w] "pass end for a free write slot";
    if !done[w][r] then
      op.data[r].armed := true;
      op.data[r].deadline := (now + 1) % LISTS;
      insert(w, op.data[r].deadline);
    end;

  case EXPIRY:
    -- an expiry taken before the write completed finds the slot free
    if in_use[w] then
      on_wheel[w] := false;
      again := false;
      for x: replica_t do
        if op.data[x].armed & !done[w][x] then
          if op.data[x].deadline = now then
            op.data[x].armed := false;
            undefine op.data[x].deadline;
            assert !request[w][x] "second stream request for one replica";
            request[w][x] := true;
          else
            again := true;
            when := op.data[x].deadline;
          end;
        end;
      end;
      if again then
        insert(w, when);
      end;
    end;
  end;

  for x: replica_t do
    if op.uses[x] then
      expected[x][w] := op.data[x];
    end;
  end;
end;

-- Timer wheel: modify stage

procedure wheel_modify(var op: wheel_op_t);
var w: write_t;
    h: write_t;
begin
  assert slot_equal(op.data, slot_expected[op.list]) "wheel slot update lost";
  if op.kind != POP then
    w := op.write;
  end;

  switch op.kind
  case APPEND:
    assert !linked[w] "append of a write already on a list";
    if op.data.length = 0 then
      op.data.head := w;
      prev_of[w].valid := false;
    else
      next_of[op.data.tail].valid := true;
      next_of[op.data.tail].write := w;
      prev_of[w].valid := true;
      prev_of[w].write := op.data.tail;
    end;
    op.data.tail := w;
    op.data.length := op.data.length + 1;
    next_of[w].valid := false;
    undefine next_of[w].write;
    linked[w] := true;
    list_of[w] := op.list;

  case UNLINK:
    if linked[w] then
      assert list_of[w] = op.list "unlink read the wrong wheel slot";
      if prev_of[w].valid then
        next_of[prev_of[w].write] := next_of[w];
      elsif next_of[w].valid then
        op.data.head := next_of[w].write;
      end;
      if next_of[w].valid then
        prev_of[next_of[w].write] := prev_of[w];
      elsif prev_of[w].valid then
        op.data.tail := prev_of[w].write;
      end;
      op.data.length := op.data.length - 1;
      linked[w] := false;
      undefine list_of[w];
      undefine next_of[w];
      undefine prev_of[w];
      next_of[w].valid := false;
      prev_of[w].valid := false;
    elsif expiry_out.valid & expiry_out.write = w then
      expiry_out.valid := false;
      undefine expiry_out.write;
    end;

  case POP:
    if op.data.length = 0 then
      walking := false;
    else
      h := op.data.head;
      assert linked[h] & list_of[h] = op.list "popped write is not on this list";
      if next_of[h].valid then
        op.data.head := next_of[h].write;
        prev_of[op.data.head].valid := false;
        undefine prev_of[op.data.head].write;
      end;
      op.data.length := op.data.length - 1;
      linked[h] := false;
      undefine list_of[h];
      undefine next_of[h];
      undefine prev_of[h];
      next_of[h].valid := false;
      prev_of[h].valid := false;
      assert !expiry_out.valid "expiry register overwritten";
      expiry_out.valid := true;
      expiry_out.write := h;
    end;
  end;

  if op.data.length = 0 then
    undefine op.data.head;
    undefine op.data.tail;
  end;
  slot_expected[op.list] := op.data;
end;

-- One core clock cycle

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

function table_free(r: replica_t): boolean;
begin
  return !issued[r][3] & !issued[r][1];
end;

function op_tables_free(op: op_t): boolean;
begin
  for r: replica_t do
    if op.uses[r] & !table_free(r) then return false; end;
  end;
  return true;
end;

procedure forward(var op: op_t);
begin
  if stage[3].valid & !NO_FORWARDING then
    for r: replica_t do
      if op.uses[r] & stage[3].uses[r] & stage[3].write = op.write then
        op.data[r] := stage[3].data[r];
      end;
    end;
  end;
end;

procedure wheel_forward(var op: wheel_op_t);
begin
  if wheel_stage[3].valid & wheel_stage[3].list = op.list & !NO_FORWARDING then
    op.data := wheel_stage[3].data;
  end;
end;

procedure idle_event(w: write_t);
begin
  if IDLE_IN_ORDER then
    idle_line[1].valid := true;
    idle_line[1].write := w;
  else
    try_complete(w);
  end;
end;

procedure clock();
var chosen: op_t;
    wheel_new: wheel_op_t;
    took: boolean;
    w: write_t;
begin
  -- write back
  if stage[3].valid then
    for r: replica_t do
      if stage[3].uses[r] then
        table[r][stage[3].write] := stage[3].data[r];
      end;
    end;
  end;
  if wheel_stage[3].valid then
    slot_table[wheel_stage[3].list] := wheel_stage[3].data;
  end;

  -- modify, with the forwarded entry
  if stage[2].valid then
    forward(stage[2]);
    modify(stage[2]);
  end;
  if IDLE_IN_ORDER & idle_line[2].valid then
    try_complete(idle_line[2].write);
  end;
  idle_line[2] := idle_line[1];
  undefine idle_line[1];
  idle_line[1].valid := false;
  if wheel_stage[2].valid then
    wheel_forward(wheel_stage[2]);
    wheel_modify(wheel_stage[2]);
  end;

  -- data register snoops the write port
  if stage[1].valid then
    forward(stage[1]);
  end;
  if wheel_stage[1].valid then
    wheel_forward(wheel_stage[1]);
  end;

  -- tracker issue: pass end, expiry, ack, new write
  undefine chosen;
  chosen.valid := false;
  took := false;
  if !wheel_room() then
    -- hold issue
  elsif pass_in.valid & op_tables_free(pass_in) then
    chosen := pass_in;
    clear_op(pass_in);
    w := chosen.write;
    busy[w] := busy[w] - 1;
    if busy[w] = 0 then idle_event(w); end;
    took := true;
  elsif expiry_out.valid then
    chosen.valid := true;
    chosen.kind := EXPIRY;
    chosen.write := expiry_out.write;
    undefine chosen.replica;
    for r: replica_t do chosen.uses[r] := true; end;
    if op_tables_free(chosen) then
      expiry_out.valid := false;
      undefine expiry_out.write;
      took := true;
    end;
  end;
  if !took & wheel_room() & ack_in.valid & op_tables_free(ack_in) then
    chosen := ack_in;
    clear_op(ack_in);
    took := true;
  end;
  if !took & wheel_room() & new_in.valid & op_tables_free(new_in) then
    chosen := new_in;
    clear_op(new_in);
    took := true;
  end;
  if took then
    for r: replica_t do
      if chosen.uses[r] then
        chosen.data[r] := table[r][chosen.write];
      end;
    end;
  else
    clear_op(chosen);
  end;
  for r: replica_t do
    issued[r][3] := issued[r][2];
    issued[r][2] := issued[r][1];
    issued[r][1] := took & chosen.uses[r];
  end;

  -- wheel issue: requests from the tracker, then the walk
  undefine wheel_new;
  wheel_new.valid := false;
  if !wheel_issued[3] & !wheel_issued[1] then
    if fifo[0].valid then
      wheel_new.valid := true;
      wheel_new.write := fifo[0].write;
      if fifo[0].unlink then
        wheel_new.kind := UNLINK;
        if linked[fifo[0].write] then
          wheel_new.list := list_of[fifo[0].write];
        else
          wheel_new.list := 0;
        end;
      else
        wheel_new.kind := APPEND;
        wheel_new.list := fifo[0].list;
      end;
      for i: fifo_t do
        if i < WHEEL_FIFO-1 then fifo[i] := fifo[i+1]; end;
      end;
      undefine fifo[WHEEL_FIFO-1];
      fifo[WHEEL_FIFO-1].valid := false;
    elsif walking & !expiry_out.valid & !(exists k: 1..3 do wheel_stage[k].valid & wheel_stage[k].kind = POP end) then
      wheel_new.valid := true;
      wheel_new.kind := POP;
      undefine wheel_new.write;
      wheel_new.list := now;
    end;
  end;
  if wheel_new.valid then
    wheel_new.data := slot_table[wheel_new.list];
  end;
  wheel_issued[3] := wheel_issued[2];
  wheel_issued[2] := wheel_issued[1];
  wheel_issued[1] := wheel_new.valid;

  -- advance
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := chosen;
  wheel_stage[3] := wheel_stage[2];
  wheel_stage[2] := wheel_stage[1];
  wheel_stage[1] := wheel_new;

  -- scheduler: requests are taken at once and stopped streams end
  for x: write_t do
    for r: replica_t do
      if stream[x][r] = STOPPING then
        stream[x][r] := NONE;
        busy[x] := busy[x] - 1;
        if busy[x] = 0 then idle_event(x); end;
      end;
      if request[x][r] then
        assert stream[x][r] = NONE "second stream for one replica";
        request[x][r] := false;
        stream[x][r] := RUNNING;
        busy[x] := busy[x] + 1;
      end;
    end;
  end;
end;

-- Checks

function quiet(): boolean;
begin
  return !(exists k: 1..3 do stage[k].valid | wheel_stage[k].valid end);
end;

invariant "replica tables hold every update"
  !(exists k: 1..3 do stage[k].valid end) ->
    forall r: replica_t do forall w: write_t do
      in_use[w] -> entry_equal(table[r][w], expected[r][w])
    end end;

invariant "wheel slots hold every update"
  !(exists k: 1..3 do wheel_stage[k].valid end) ->
    forall l: list_t do slot_equal(slot_table[l], slot_expected[l]) end;

function linked_count(l: list_t): length_t;
var n: length_t;
begin
  n := 0;
  for w: write_t do
    if linked[w] then
      if list_of[w] = l then n := n + 1; end;
    end;
  end;
  return n;
end;

function list_well_formed(l: list_t): boolean;
var h: write_t;
    seen: length_t;
    more: boolean;
begin
  seen := 0;
  if slot_table[l].length > 0 then
    h := slot_table[l].head;
    if prev_of[h].valid then return false; end;
    more := true;
    for k: length_t do
      if more then
        if !linked[h] | list_of[h] != l then return false; end;
        seen := seen + 1;
        if next_of[h].valid then
          if seen >= slot_table[l].length then return false; end;
          if !prev_of[next_of[h].write].valid | prev_of[next_of[h].write].write != h then return false; end;
          h := next_of[h].write;
        else
          more := false;
          if h != slot_table[l].tail then return false; end;
        end;
      end;
    end;
  end;
  if seen != slot_table[l].length then return false; end;
  return linked_count(l) = seen;
end;

invariant "wheel lists are well formed"
  !(exists k: 1..3 do wheel_stage[k].valid end) ->
    forall l: list_t do list_well_formed(l) end;

-- An armed replica of a write in use must reach expiry one way or another
function held_by_wheel(w: write_t): boolean;
begin
  if linked[w] then return true; end;
  if expiry_out.valid & expiry_out.write = w then return true; end;
  for i: fifo_t do
    if fifo[i].valid & !fifo[i].unlink & fifo[i].write = w then return true; end;
  end;
  for k: 1..3 do
    if wheel_stage[k].valid & wheel_stage[k].kind = APPEND & wheel_stage[k].write = w then return true; end;
    if stage[k].valid & stage[k].kind = EXPIRY & stage[k].write = w then return true; end;
  end;
  return false;
end;

invariant "a waiting replica stays on the wheel"
  !(exists k: 1..3 do stage[k].valid end) ->
    forall w: write_t do forall r: replica_t do
      (in_use[w] & table[r][w].armed & !done[w][r]) -> held_by_wheel(w)
    end end;

liveness "every write completes and the pipelines drain"
  (forall w: write_t do !in_use[w] end) & quiet() & !walking;

startstate
begin
  for r: replica_t do
    for w: write_t do
      undefine table[r][w];
      undefine expected[r][w];
    end;
    for k: 1..3 do issued[r][k] := false; end;
  end;
  for k: 1..3 do
    clear_op(stage[k]);
    undefine wheel_stage[k];
    wheel_stage[k].valid := false;
    wheel_issued[k] := false;
  end;
  for w: write_t do
    in_use[w] := false;
    on_wheel[w] := false;
    busy[w] := 0;
    linked[w] := false;
    undefine list_of[w];
    undefine next_of[w];
    undefine prev_of[w];
    next_of[w].valid := false;
    prev_of[w].valid := false;
    for r: replica_t do
      done[w][r] := false;
      request[w][r] := false;
      stream[w][r] := NONE;
    end;
  end;
  clear_op(ack_in);
  clear_op(pass_in);
  clear_op(new_in);
  for k: 1..2 do
    undefine idle_line[k];
    idle_line[k].valid := false;
  end;
  now := 0;
  walking := false;
  for l: list_t do
    slot_table[l].length := 0;
    undefine slot_table[l].head;
    undefine slot_table[l].tail;
    slot_expected[l] := slot_table[l];
  end;
  for i: fifo_t do
    undefine fifo[i];
    fifo[i].valid := false;
  end;
  undefine expiry_out;
  expiry_out.valid := false;
end;

-- Each cycle at most one new input arrives: an ack or NAK, a pass end from
-- the scheduler, a new write from intake, or a wheel tick.
rule "cycle with no input"
  true
==>
begin
  clock();
end;

ruleset w: write_t; r: replica_t; nak: boolean do
  rule "cycle with an ack"
    !ack_in.valid & in_use[w]
  ==>
  begin
    clock();
    ack_in.valid := true;
    ack_in.kind := (nak ? NAK : ACK);
    ack_in.write := w;
    ack_in.replica := r;
    for x: replica_t do ack_in.uses[x] := (x = r); end;
  end;
end;

ruleset w: write_t; r: replica_t do
  rule "cycle with a pass end"
    !pass_in.valid & stream[w][r] = RUNNING
  ==>
  begin
    clock();
    -- a stream stopped in this cycle ends without a pass end
    if stream[w][r] = RUNNING then
      pass_in.valid := true;
      pass_in.kind := PASS;
      pass_in.write := w;
      pass_in.replica := r;
      for x: replica_t do pass_in.uses[x] := (x = r); end;
      stream[w][r] := NONE;
    end;
  end;
end;

ruleset w: write_t do
  rule "cycle with a new write"
    !new_in.valid & !in_use[w] & busy[w] = 0 &
    !(exists k: 1..3 do stage[k].valid & stage[k].write = w end) &
    !(ack_in.valid & ack_in.write = w)
  ==>
  begin
    clock();
    new_in.valid := true;
    new_in.kind := NEW;
    new_in.write := w;
    undefine new_in.replica;
    for x: replica_t do new_in.uses[x] := true; end;
  end;
end;

-- The tick is at least 600 cycles, longer than a walk, so a tick never
-- arrives during a walk or while an expiry is still with the tracker.
rule "cycle with a wheel tick"
  !walking & !expiry_out.valid & !(exists k: 1..3 do stage[k].valid & stage[k].kind = EXPIRY end)
==>
begin
  clock();
  now := (now + 1) % LISTS;
  walking := true;
end;
