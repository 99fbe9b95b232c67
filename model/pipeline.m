-- Tracker and timer wheel pipelines, cycle by cycle

const
  -- Two writes with two replicas run far past five minutes, so the checks
  -- use one write with two replicas, and two writes with one replica
  WRITES: 1;
  REPLICAS: 2;
  LISTS: 2;
  LAST: 1;
  WHEEL_FIFO: 4;

  -- Late acks of an earlier write in the slot
  LATE_ACKS: true;

  -- Rules that the model adds (true), or the plain rule that fails (false)
  IDLE_IN_ORDER: true;
  PASS_BEHIND_CHECK: true;
  SAME_SLOT_SPACING: true;
  FORWARD_BY_SLOT: true;
  ACK_READS_WRITE_TABLE: true;

  -- Fault that the checks must catch (false in the design)
  NO_FORWARDING: false;

type
  write_t: 0..WRITES-1;
  replica_t: 0..REPLICAS-1;
  list_t: 0..LISTS-1;
  count_t: 0..LAST+1;
  length_t: 0..WRITES;
  fifo_t: 0..WHEEL_FIFO-1;

  -- table 0 is the write table, table r+1 the table of replica r
  table_t: 0..REPLICAS;

  -- Two generations tell a late ack of the write before from one of the
  -- write in the slot, which is all that the comparison needs. Their values
  -- are interchangeable, which halves the states.
  generation_t: scalarset(2);

  entry_t: record
    acked: count_t;
    armed: boolean;
    deadline: list_t;
  end;

  kind_t: enum { NEW, ACK, NAK, PASS, EXPIRY };

  -- generation: of an ack or NAK; slot_generation: the write table entry
  op_t: record
    valid: boolean;
    kind: kind_t;
    write: write_t;
    replica: replica_t;
    generation: generation_t;
    reads: array [table_t] of boolean;
    writes: array [table_t] of boolean;
    slot_generation: generation_t;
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
  -- tables: macros, and the value every operation up to the modify stage has left
  write_table: array [write_t] of generation_t;
  table: array [replica_t] of array [write_t] of entry_t;
  expected_generation: array [write_t] of generation_t;
  expected: array [replica_t] of array [write_t] of entry_t;

  -- last write of each table, which the read register takes for its own slot
  last_valid: array [table_t] of boolean;
  last_slot: array [table_t] of write_t;
  last_generation: generation_t;
  last_entry: array [replica_t] of entry_t;

  -- tracker pipeline: read, read register, modify, write back
  stage: array [1..3] of op_t;
  result: op_t;

  -- per-write flops
  in_use: array [write_t] of boolean;
  done: array [write_t] of array [replica_t] of boolean;
  on_wheel: array [write_t] of boolean;
  request: array [write_t] of array [replica_t] of boolean;

  -- input registers
  ack_in: op_t;
  pass_in: op_t;
  new_in: op_t;
  idle_line: array [1..3] of record valid: boolean; write: write_t; end;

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

function next_generation(g: generation_t): generation_t;
var n: generation_t;
begin
  for x: generation_t do
    if x != g then n := x; end;
  end;
  return n;
end;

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

function may_request_wheel(op: op_t): boolean;
begin
  return op.kind = ACK | op.kind = PASS | op.kind = EXPIRY;
end;

-- Room in the wheel request queue for every operation before its modify
-- stage and every idle event that may add a request, so the tracker holds
-- issue rather than drop one
function wheel_room(): boolean;
var n: 0..WHEEL_FIFO+4;
begin
  n := fifo_count();
  for k: 1..2 do
    if stage[k].valid then
      if may_request_wheel(stage[k]) then n := n + 1; end;
    end;
    if idle_line[k+1].valid then n := n + 1; end;
  end;
  return n < WHEEL_FIFO;
end;

function unlink_waiting(): boolean;
begin
  for i: fifo_t do
    if fifo[i].valid then
      if fifo[i].unlink then return true; end;
    end;
  end;
  return false;
end;

-- Tracker: completion and the modify stage

-- A pass end taken by the tracker no longer counts in the scheduler's busy
-- count, so the completion looks for one still before its modify stage
function pass_behind(w: write_t): boolean;
begin
  for k: 1..2 do
    if stage[k].valid then
      if stage[k].kind = PASS & stage[k].write = w then return true; end;
    end;
  end;
  return false;
end;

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
  if PASS_BEHIND_CHECK & pass_behind(w) then waiting := true; end;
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

-- Whether an ack or NAK belongs to the write in its slot
function ack_matches(op: op_t): boolean;
begin
  if !in_use[op.write] then return false; end;
  if ACK_READS_WRITE_TABLE then return op.slot_generation = op.generation; end;
  return true;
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

  -- every entry read equals what all earlier operations left
  if op.reads[0] then
    assert op.slot_generation = expected_generation[w] "write table update lost";
  end;
  for x: replica_t do
    if op.reads[x+1] then
      assert entry_equal(op.data[x], expected[x][w]) "replica entry update lost";
    end;
  end;

  switch op.kind
  case NEW:
    in_use[w] := true;
    on_wheel[w] := false;
    op.slot_generation := next_generation(op.slot_generation);
    for x: replica_t do
      op.data[x].acked := 0;
      op.data[x].armed := false;
      undefine op.data[x].deadline;
      done[w][x] := false;
      request[w][x] := true;
    end;

  case ACK:
    if ack_matches(op) & op.data[r].acked < LAST+1 then
      assert op.generation = expected_generation[w] "late ack of an earlier write taken";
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
    if ack_matches(op) & !done[w][r] then
      assert op.generation = expected_generation[w] "late NAK of an earlier write taken";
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

  if op.writes[0] then
    expected_generation[w] := op.slot_generation;
  end;
  for x: replica_t do
    if op.writes[x+1] then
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
    assert linked[w] "unlink of a write that has left its list";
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

-- An operation may not follow the one issued in the cycle before on a table
-- entry that both use, and never reads a table in the cycle of its write-back
function tables_free(op: op_t): boolean;
begin
  for t: table_t do
    if op.reads[t] | op.writes[t] then
      if SAME_SLOT_SPACING & stage[1].valid then
        if stage[1].write = op.write & (stage[1].reads[t] | stage[1].writes[t]) then return false; end;
      end;
    end;
    if op.reads[t] & stage[3].valid then
      if stage[3].writes[t] then return false; end;
    end;
  end;
  return true;
end;

function forwarded(t: table_t; w: write_t): boolean;
begin
  if NO_FORWARDING | !last_valid[t] then return false; end;
  return !FORWARD_BY_SLOT | last_slot[t] = w;
end;

procedure read_register(var op: op_t);
begin
  if op.reads[0] & forwarded(0, op.write) then
    op.slot_generation := last_generation;
  end;
  for r: replica_t do
    if op.reads[r+1] & forwarded(r+1, op.write) then
      op.data[r] := last_entry[r];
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

procedure ack_tables(var op: op_t; r: replica_t);
begin
  for t: table_t do
    op.reads[t] := (t = r+1) | (t = 0 & ACK_READS_WRITE_TABLE);
    op.writes[t] := (t = r+1);
  end;
end;

function new_in_flight(): boolean;
begin
  for k: 1..3 do
    if stage[k].valid then
      if stage[k].kind = NEW then return true; end;
    end;
  end;
  return false;
end;

function new_in_flight_for(w: write_t): boolean;
begin
  for k: 1..3 do
    if stage[k].valid then
      if stage[k].kind = NEW & stage[k].write = w then return true; end;
    end;
  end;
  return false;
end;

procedure clock(urgent: boolean);
var chosen: op_t;
    wheel_new: wheel_op_t;
    took: boolean;
    w: write_t;
begin
  -- macro read of stage 1, which never shares its table with a write-back
  if stage[1].valid then
    if result.valid then
      for t: table_t do
        assert !(stage[1].reads[t] & result.writes[t]) "read and write-back on one table port";
      end;
    end;
    if stage[1].reads[0] then
      stage[1].slot_generation := write_table[stage[1].write];
    end;
    for r: replica_t do
      if stage[1].reads[r+1] then
        stage[1].data[r] := table[r][stage[1].write];
      end;
    end;
  end;

  -- read register, before the modify stage below loads the tables' last writes
  if stage[2].valid then
    read_register(stage[2]);
  end;

  -- write back. Once the macro holds a table's last write, forwarding it
  -- gives what the macro gives, so the model forgets it.
  if result.valid then
    if result.writes[0] then
      write_table[result.write] := result.slot_generation;
      last_valid[0] := false;
      undefine last_slot[0];
      undefine last_generation;
    end;
    for r: replica_t do
      if result.writes[r+1] then
        table[r][result.write] := result.data[r];
        last_valid[r+1] := false;
        undefine last_slot[r+1];
        undefine last_entry[r];
      end;
    end;
  end;

  -- modify
  if stage[3].valid then
    modify(stage[3]);
    if stage[3].writes[0] then
      last_valid[0] := true;
      last_slot[0] := stage[3].write;
      last_generation := stage[3].slot_generation;
    end;
    for r: replica_t do
      if stage[3].writes[r+1] then
        last_valid[r+1] := true;
        last_slot[r+1] := stage[3].write;
        last_entry[r] := stage[3].data[r];
      end;
    end;
  end;
  if IDLE_IN_ORDER & idle_line[3].valid then
    try_complete(idle_line[3].write);
  end;
  idle_line[3] := idle_line[2];
  idle_line[2] := idle_line[1];
  undefine idle_line[1];
  idle_line[1].valid := false;

  -- wheel write-back, modify and read register
  if wheel_stage[3].valid then
    slot_table[wheel_stage[3].list] := wheel_stage[3].data;
  end;
  if wheel_stage[2].valid then
    wheel_forward(wheel_stage[2]);
    wheel_modify(wheel_stage[2]);
  end;
  if wheel_stage[1].valid then
    wheel_forward(wheel_stage[1]);
  end;

  -- tracker issue: new write, expiry, pass end, ack. A source whose tables are
  -- busy holds back the sources below it. An ack that has waited long enough
  -- at its port (urgent, left open) goes first and holds back the others.
  undefine chosen;
  chosen.valid := false;
  took := false;
  if urgent & ack_in.valid then
    if wheel_room() & tables_free(ack_in) then
      chosen := ack_in;
      clear_op(ack_in);
      took := true;
    end;
  elsif new_in.valid & !new_in_flight() then
    if tables_free(new_in) then
      chosen := new_in;
      clear_op(new_in);
      took := true;
    end;
  elsif expiry_out.valid & !unlink_waiting() then
    chosen.valid := true;
    chosen.kind := EXPIRY;
    chosen.write := expiry_out.write;
    undefine chosen.replica;
    undefine chosen.generation;
    for t: table_t do
      chosen.reads[t] := true;
      chosen.writes[t] := (t != 0);
    end;
    if wheel_room() & tables_free(chosen) then
      expiry_out.valid := false;
      undefine expiry_out.write;
      took := true;
    end;
  elsif pass_in.valid then
    if wheel_room() & tables_free(pass_in) then
      chosen := pass_in;
      clear_op(pass_in);
      w := chosen.write;
      busy[w] := busy[w] - 1;
      if busy[w] = 0 then idle_event(w); end;
      took := true;
    end;
  elsif ack_in.valid then
    if wheel_room() & tables_free(ack_in) then
      chosen := ack_in;
      clear_op(ack_in);
      took := true;
    end;
  end;
  if !took then
    clear_op(chosen);
  end;

  -- wheel issue: requests from the tracker, then the walk. An unlink of a
  -- write on no list withdraws it from the expiry register, or finds that
  -- the tracker has its expiry already, which the tracker then drops.
  undefine wheel_new;
  wheel_new.valid := false;
  if !wheel_issued[3] & !wheel_issued[1] then
    if fifo[0].valid then
      if fifo[0].unlink & !linked[fifo[0].write] then
        if expiry_out.valid & expiry_out.write = fifo[0].write then
          expiry_out.valid := false;
          undefine expiry_out.write;
        end;
      else
        wheel_new.valid := true;
        wheel_new.write := fifo[0].write;
        if fifo[0].unlink then
          wheel_new.kind := UNLINK;
          wheel_new.list := list_of[fifo[0].write];
        else
          wheel_new.kind := APPEND;
          wheel_new.list := fifo[0].list;
        end;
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
  result := stage[3];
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

function tracker_quiet(): boolean;
begin
  return !result.valid & !(exists k: 1..3 do stage[k].valid end);
end;

function quiet(): boolean;
begin
  return tracker_quiet() & !(exists k: 1..3 do wheel_stage[k].valid end);
end;

invariant "tables hold every update"
  tracker_quiet() ->
    forall w: write_t do
      write_table[w] = expected_generation[w] &
      forall r: replica_t do
        in_use[w] -> entry_equal(table[r][w], expected[r][w])
      end
    end;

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
  tracker_quiet() ->
    forall w: write_t do forall r: replica_t do
      (in_use[w] & table[r][w].armed & !done[w][r]) -> held_by_wheel(w)
    end end;

liveness "every write completes and the pipelines drain"
  (forall w: write_t do !in_use[w] end) & quiet() & !walking;

-- The initialisation walk gives every slot the same generation
ruleset first_generation: generation_t do
startstate
begin
  for w: write_t do
    write_table[w] := first_generation;
    expected_generation[w] := first_generation;
    for r: replica_t do
      table[r][w].acked := 0;
      table[r][w].armed := false;
      undefine table[r][w].deadline;
      expected[r][w] := table[r][w];
    end;
  end;
  for t: table_t do
    last_valid[t] := false;
    undefine last_slot[t];
  end;
  undefine last_generation;
  undefine last_entry;
  for k: 1..3 do
    clear_op(stage[k]);
    undefine wheel_stage[k];
    wheel_stage[k].valid := false;
    wheel_issued[k] := false;
  end;
  clear_op(result);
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
  for k: 1..3 do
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
end;

-- Each cycle at most one new input arrives: an ack or NAK, a pass end from
-- the scheduler, a new write from intake, or a wheel tick.
ruleset urgent: boolean do
rule "cycle with no input"
  true
==>
begin
  clock(urgent);
end;
end;

-- An ack or NAK of the write in the slot, or a late ack of an earlier write.
-- An ack of the write that takes the slot next cannot come before its headers.
ruleset w: write_t; r: replica_t; nak: boolean; g: generation_t; urgent: boolean do
  rule "cycle with an ack"
    !ack_in.valid &
    (in_use[w] & g = expected_generation[w] |
     LATE_ACKS & !nak & (in_use[w] != (g = expected_generation[w])))
  ==>
  begin
    clock(urgent);
    ack_in.valid := true;
    ack_in.kind := (nak ? NAK : ACK);
    ack_in.write := w;
    ack_in.replica := r;
    ack_in.generation := g;
    ack_tables(ack_in, r);
  end;
end;

ruleset w: write_t; r: replica_t; urgent: boolean do
  rule "cycle with a pass end"
    !pass_in.valid & stream[w][r] = RUNNING
  ==>
  begin
    clock(urgent);
    -- a stream stopped in this cycle ends without a pass end
    if stream[w][r] = RUNNING then
      pass_in.valid := true;
      pass_in.kind := PASS;
      pass_in.write := w;
      pass_in.replica := r;
      undefine pass_in.generation;
      for t: table_t do
        pass_in.reads[t] := (t = r+1);
        pass_in.writes[t] := (t = r+1);
      end;
      stream[w][r] := NONE;
    end;
  end;
end;

ruleset w: write_t; urgent: boolean do
  rule "cycle with a new write"
    !new_in.valid & !in_use[w] & busy[w] = 0 & !new_in_flight_for(w)
  ==>
  begin
    clock(urgent);
    new_in.valid := true;
    new_in.kind := NEW;
    new_in.write := w;
    undefine new_in.replica;
    undefine new_in.generation;
    for t: table_t do
      new_in.reads[t] := (t = 0);
      new_in.writes[t] := true;
    end;
  end;
end;

-- The tick is at least 600 cycles, longer than a walk, so a tick never
-- arrives during a walk or while an expiry is still with the tracker.
ruleset urgent: boolean do
rule "cycle with a wheel tick"
  !walking & !expiry_out.valid & !(exists k: 1..3 do stage[k].valid & stage[k].kind = EXPIRY end)
==>
begin
  clock(urgent);
  now := (now + 1) % LISTS;
  walking := true;
end;
end;
