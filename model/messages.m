-- Replicated-write messages of the retransmission and timeout manager

const
  SLOTS: 1;
  REPLICAS: 2;
  LAST: 1;
  SEGMENTS: 2;
  NETWORK: 2;

  -- The specification's limit is three retries. One retry already takes a
  -- replica through a resend and then a redirect, so the limit is one here.
  RETRY_LIMIT: 1;

  -- Rules that the model adds to the tracker and scheduler (true), or the
  -- plain rule that fails (false)
  PASS_BEFORE_IDLE: true;
  UNLINK_CANCELS_EXPIRY: true;
  DONE_NEVER_ARMED: true;
  GENERATION_CHECK: true;
  SPARE_SKIPS_SIBLINGS: true;
  ONE_SEARCH_AT_A_TIME: true;

  -- Faults that the checks must catch (false in the design)
  REDIRECT_KEEPS_ACKED: false;
  COMPLETE_WHILE_BUSY: false;

type
  slot_t: 0..SLOTS-1;
  replica_t: 0..REPLICAS-1;
  offset_t: 0..LAST;
  count_t: 0..LAST+1;
  segment_t: scalarset(SEGMENTS);
  retry_t: 0..RETRY_LIMIT;
  net_t: 0..NETWORK-1;
  walker_t: 0..1;

  -- node 0 is the replica's own node, node 1 the spare that all replicas share
  where_t: 0..1;

  kind_t: enum { DATA, ACK, NAK };

  message_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    replica: replica_t;
    node: where_t;
    offset: offset_t;
    earlier: boolean;
  end;

  replica_entry_t: record
    node: where_t;
    acked: count_t;
    retries: retry_t;
    armed: boolean;
    done: boolean;
  end;

  request_t: record
    valid: boolean;
    from: count_t;
  end;

  stream_state_t: enum { NONE, RUNNING, STOPPING };

  stream_t: record
    state: stream_state_t;
    segment: segment_t;
  end;

  -- stale marks a message that outlived its write (it must never be taken)
  pass_t: record
    valid: boolean;
    stale: boolean;
  end;

  link_t: record
    free: boolean;
    owner: slot_t;
    last: boolean;
    next: segment_t;
  end;

  wheel_state_t: enum { OFF, LISTED, PRESENTED };

  walk_t: record
    valid: boolean;
    slot: slot_t;
    segment: segment_t;
  end;

  -- excluded: the spare was the node of a live replica when the search was asked for
  search_t: record
    valid: boolean;
    excluded: boolean;
  end;

var
  -- tracker flops, write table and replica tables
  in_use: array [slot_t] of boolean;
  on_wheel: array [slot_t] of boolean;
  first: array [slot_t] of segment_t;
  replica: array [slot_t] of array [replica_t] of replica_entry_t;
  request: array [slot_t] of array [replica_t] of request_t;

  -- scheduler
  stream: array [slot_t] of array [replica_t] of stream_t;
  busy: array [slot_t] of 0..2*REPLICAS;
  pass: array [slot_t] of array [replica_t] of pass_t;

  -- timer wheel
  wheel: array [slot_t] of wheel_state_t;
  presented_stale: boolean;

  -- membership: spare searches, one at a time in the design
  search: array [slot_t] of array [replica_t] of search_t;

  -- retention buffer and release walks
  link: array [segment_t] of link_t;
  walk: array [walker_t] of walk_t;

  -- nodes: next expected offset of each write at each node, and the network
  received: array [slot_t] of array [replica_t] of array [where_t] of count_t;
  network: array [net_t] of message_t;

-- Network kept sorted, valid entries first, so that equal contents are one state

function kind_code(k: kind_t): 0..2;
begin
  if k = DATA then return 0; elsif k = ACK then return 1; else return 2; end;
end;

function message_less(a: message_t; b: message_t): boolean;
begin
  if a.valid != b.valid then return a.valid; end;
  if !a.valid then return false; end;
  if a.kind != b.kind then return kind_code(a.kind) < kind_code(b.kind); end;
  if a.slot != b.slot then return a.slot < b.slot; end;
  if a.replica != b.replica then return a.replica < b.replica; end;
  if a.node != b.node then return a.node < b.node; end;
  if a.offset != b.offset then return a.offset < b.offset; end;
  return !a.earlier & b.earlier;
end;

procedure sort_network();
var swap: message_t;
begin
  for i: net_t do
    for j: net_t do
      if j < NETWORK-1 then
        if message_less(network[j+1], network[j]) then
          swap := network[j];
          network[j] := network[j+1];
          network[j+1] := swap;
        end;
      end;
    end;
  end;
end;

function network_room(): boolean;
begin
  return !network[NETWORK-1].valid;
end;

procedure send(kind: kind_t; s: slot_t; r: replica_t; n: where_t; o: offset_t; earlier: boolean);
begin
  assert network_room() "send without room";
  network[NETWORK-1].valid := true;
  network[NETWORK-1].kind := kind;
  network[NETWORK-1].slot := s;
  network[NETWORK-1].replica := r;
  network[NETWORK-1].node := n;
  network[NETWORK-1].offset := o;
  network[NETWORK-1].earlier := earlier;
  sort_network();
end;

procedure remove(i: net_t);
begin
  undefine network[i];
  network[i].valid := false;
  sort_network();
end;

-- Segment chains

function position_of(s: slot_t; g: segment_t): offset_t;
var h: segment_t;
    found: 0..LAST+1;
begin
  h := first[s];
  found := LAST+1;
  for k: offset_t do
    if found = LAST+1 then
      if h = g then
        found := k;
      elsif !link[h].last then
        h := link[h].next;
      end;
    end;
  end;
  assert found <= LAST "stream on a segment outside its write";
  return found;
end;

-- Whether a stream still has segment g ahead of it
function stream_reads(s: slot_t; r: replica_t; g: segment_t): boolean;
var h: segment_t;
    more: boolean;
begin
  if stream[s][r].state = NONE then return false; end;
  if !in_use[s] then return true; end;
  if stream[s][r].state = RUNNING then
    h := stream[s][r].segment;
  else
    h := first[s];
  end;
  more := true;
  for k: count_t do
    if more then
      if h = g then return true; end;
      if link[h].free | link[h].last then
        more := false;
      else
        h := link[h].next;
      end;
    end;
  end;
  return false;
end;

-- Tracker steps

procedure ask_stream(s: slot_t; r: replica_t; from: count_t);
begin
  assert !request[s][r].valid "second stream request for one replica";
  request[s][r].valid := true;
  request[s][r].from := from;
end;

function requests_waiting(s: slot_t): boolean;
begin
  for r: replica_t do
    if request[s][r].valid then return true; end;
  end;
  return false;
end;

function search_waiting(s: slot_t): boolean;
begin
  for r: replica_t do
    if search[s][r].valid then return true; end;
  end;
  return false;
end;

function search_running(): boolean;
begin
  for s: slot_t do
    if search_waiting(s) then return true; end;
  end;
  return false;
end;

-- Whether a search for replica r leaves the spare out
function spare_excluded(s: slot_t; r: replica_t): boolean;
begin
  if SPARE_SKIPS_SIBLINGS then
    for x: replica_t do
      if replica[s][x].node = 1 then return true; end;
    end;
    return false;
  else
    return replica[s][r].node = 1;
  end;
end;

function all_done(s: slot_t): boolean;
begin
  for r: replica_t do
    if !replica[s][r].done then return false; end;
  end;
  return true;
end;

procedure complete(s: slot_t);
begin
  -- every live replica's current node holds the whole write
  for r: replica_t do
    assert replica[s][r].acked = LAST+1 "completion before the last ack";
    assert received[s][r][replica[s][r].node] = LAST+1 "completion while a node misses segments";
  end;

  -- unlink, which also withdraws a write that the wheel is handing to expiry
  if on_wheel[s] then
    if wheel[s] = LISTED | (UNLINK_CANCELS_EXPIRY & wheel[s] = PRESENTED) then
      wheel[s] := OFF;
    elsif wheel[s] = PRESENTED then
      presented_stale := true;
    end;
    on_wheel[s] := false;
  end;

  for r: replica_t do
    if pass[s][r].valid then
      pass[s][r].stale := true;
    end;
  end;

  if !walk[0].valid then
    walk[0].valid := true;
    walk[0].slot := s;
    walk[0].segment := first[s];
  else
    assert !walk[1].valid "no release walk free";
    walk[1].valid := true;
    walk[1].slot := s;
    walk[1].segment := first[s];
  end;

  in_use[s] := false;
  for r: replica_t do
    undefine replica[s][r];
  end;
  undefine first[s];
end;

procedure try_complete(s: slot_t);
begin
  if all_done(s) & !requests_waiting(s) & !search_waiting(s) & (busy[s] = 0 | COMPLETE_WHILE_BUSY) then
    complete(s);
  end;
end;

procedure stop(s: slot_t; r: replica_t);
begin
  if stream[s][r].state = RUNNING then
    stream[s][r].state := STOPPING;
  end;
end;

procedure insert(s: slot_t);
begin
  if !on_wheel[s] then
    assert wheel[s] = OFF "insert of a write that the wheel still holds";
    wheel[s] := LISTED;
    on_wheel[s] := true;
  end;
end;

procedure idle(s: slot_t);
begin
  assert in_use[s] "idle for a write that has left its slot";
  try_complete(s);
end;

procedure stream_ends(s: slot_t; r: replica_t);
begin
  undefine stream[s][r];
  stream[s][r].state := NONE;
  busy[s] := busy[s] - 1;
  if busy[s] = 0 then
    idle(s);
  end;
end;

-- Checks on every state

function streams_held(s: slot_t): 0..2*REPLICAS;
var n: 0..2*REPLICAS;
begin
  n := 0;
  for r: replica_t do
    if stream[s][r].state != NONE then n := n + 1; end;
    if PASS_BEFORE_IDLE & pass[s][r].valid then n := n + 1; end;
  end;
  return n;
end;

invariant "the busy count matches the streams"
  forall s: slot_t do busy[s] = streams_held(s) end;

invariant "acknowledged segments are held by the replica's current node"
  forall s: slot_t do forall r: replica_t do
    in_use[s] -> replica[s][r].acked <= received[s][r][replica[s][r].node]
  end end;

invariant "a done replica is never armed"
  forall s: slot_t do forall r: replica_t do
    (in_use[s] & DONE_NEVER_ARMED) -> !(replica[s][r].done & replica[s][r].armed)
  end end;

invariant "an armed replica has no stream, request or pass end"
  forall s: slot_t do forall r: replica_t do
    (in_use[s] & replica[s][r].armed) ->
      (stream[s][r].state = NONE & !request[s][r].valid & !pass[s][r].valid)
  end end;

invariant "a replica waiting for expiry is on the wheel"
  forall s: slot_t do forall r: replica_t do
    (in_use[s] & replica[s][r].armed & !replica[s][r].done) -> wheel[s] != OFF
  end end;

invariant "the tracker's wheel flag matches the wheel"
  forall s: slot_t do
    in_use[s] -> (on_wheel[s] = (wheel[s] != OFF))
  end;

invariant "a free slot holds nothing"
  forall s: slot_t do
    !in_use[s] -> (!requests_waiting(s) & !search_waiting(s) & busy[s] = 0)
  end;

invariant "two live replicas of one write never share a node"
  forall s: slot_t do forall r: replica_t do forall x: replica_t do
    (in_use[s] & r != x) -> !(replica[s][r].node = 1 & replica[s][x].node = 1)
  end end end;

invariant "a replica waiting for a spare has no stream, request or pass end"
  forall s: slot_t do forall r: replica_t do
    search[s][r].valid ->
      (!replica[s][r].armed & stream[s][r].state = NONE & !request[s][r].valid & !pass[s][r].valid)
  end end;

-- Every write can still complete, so nothing deadlocks or loops without end
liveness "every write completes and its segments return"
  (forall s: slot_t do !in_use[s] end) & (forall w: walker_t do !walk[w].valid end);

startstate
begin
  for s: slot_t do
    in_use[s] := false;
    on_wheel[s] := false;
    undefine first[s];
    busy[s] := 0;
    wheel[s] := OFF;
    for r: replica_t do
      undefine replica[s][r];
      undefine request[s][r];
      request[s][r].valid := false;
      undefine stream[s][r];
      stream[s][r].state := NONE;
      undefine pass[s][r];
      pass[s][r].valid := false;
      undefine search[s][r];
      search[s][r].valid := false;
      for n: where_t do
        received[s][r][n] := 0;
      end;
    end;
  end;
  presented_stale := false;
  for w: walker_t do
    undefine walk[w];
    walk[w].valid := false;
  end;
  for g: segment_t do
    undefine link[g];
    link[g].free := true;
  end;
  for i: net_t do
    undefine network[i];
    network[i].valid := false;
  end;
end;

-- Intake: a new write takes a free slot and LAST+1 free segments, and the
-- slot's generation rises. Messages keep one bit of the generation, set when
-- they belong to an earlier write than the slot's, which is all that the
-- comparison sees. A slot is not taken again while a message of the write
-- before is in the network, which stands for the 256 writes after which the
-- generation repeats.
ruleset s: slot_t; g0: segment_t; g1: segment_t do
  rule "intake accepts a write"
    !in_use[s] & g0 != g1 & link[g0].free & link[g1].free &
    !(exists i: net_t do network[i].valid & network[i].slot = s & network[i].earlier end)
  ==>
  begin
    assert wheel[s] = OFF "slot reused while on the wheel";
    assert busy[s] = 0 "slot reused while streams run";
    for r: replica_t do
      assert stream[s][r].state = NONE "slot reused under a stream";
      assert !request[s][r].valid "slot reused with a stream request pending";
    end;

    assert !search_waiting(s) "slot reused while a spare search runs";

    in_use[s] := true;
    on_wheel[s] := false;
    for i: net_t do
      if network[i].valid then
        if network[i].slot = s then
          network[i].earlier := true;
        end;
      end;
    end;
    sort_network();
    first[s] := g0;

    link[g0].free := false;
    link[g0].owner := s;
    link[g0].last := false;
    link[g0].next := g1;
    link[g1].free := false;
    link[g1].owner := s;
    link[g1].last := true;
    undefine link[g1].next;

    for r: replica_t do
      replica[s][r].node := 0;
      replica[s][r].acked := 0;
      replica[s][r].retries := 0;
      replica[s][r].armed := false;
      replica[s][r].done := false;
      for n: where_t do
        received[s][r][n] := 0;
      end;
      ask_stream(s, r, 0);
    end;
  end;
end;

-- Scheduler

ruleset s: slot_t; r: replica_t do
  rule "scheduler takes a stream request and chases to its first segment"
    request[s][r].valid
  ==>
  var g: segment_t;
  begin
    assert in_use[s] "stream request for a free slot";
    assert stream[s][r].state = NONE "second stream for one replica";
    g := first[s];
    for k: count_t do
      if k < request[s][r].from then
        assert !link[g].free & link[g].owner = s "stream chases a segment it does not own";
        assert !link[g].last "stream chases past the last segment";
        g := link[g].next;
      end;
    end;
    stream[s][r].state := RUNNING;
    stream[s][r].segment := g;
    undefine request[s][r];
    request[s][r].valid := false;
    busy[s] := busy[s] + 1;
  end;

  rule "stream sends a segment"
    stream[s][r].state = RUNNING & network_room()
  ==>
  var g: segment_t;
  begin
    g := stream[s][r].segment;
    assert !link[g].free & link[g].owner = s "stream reads a segment it does not own";
    send(DATA, s, r, replica[s][r].node, position_of(s, g), false);
    if link[g].last then
      pass[s][r].valid := true;
      pass[s][r].stale := false;
      if PASS_BEFORE_IDLE then
        undefine stream[s][r];
        stream[s][r].state := NONE;
      else
        stream_ends(s, r);
      end;
    else
      stream[s][r].segment := link[g].next;
    end;
  end;

  rule "stopped stream ends"
    stream[s][r].state = STOPPING
  ==>
  begin
    stream_ends(s, r);
  end;

  -- Tracker: pass end
  rule "tracker takes a pass end"
    pass[s][r].valid
  ==>
  begin
    assert !pass[s][r].stale & in_use[s] "pass end for a write that has completed";
    undefine pass[s][r];
    pass[s][r].valid := false;
    if !(DONE_NEVER_ARMED & replica[s][r].done) then
      replica[s][r].armed := true;
      insert(s);
    end;
    if PASS_BEFORE_IDLE then
      busy[s] := busy[s] - 1;
      if busy[s] = 0 then
        idle(s);
      end;
    end;
  end;
end;

-- Nodes: a packet in order advances the node, a gap may draw a NAK, and any
-- packet may draw a cumulative ack (acks are coalesced, so none is required).
-- A packet of an earlier write in the slot may draw an ack of everything up
-- to it, under its own generation.
ruleset i: net_t; answer: boolean do
  rule "node takes a packet"
    network[i].valid & network[i].kind = DATA
  ==>
  var m: message_t;
      expected: count_t;
  begin
    m := network[i];
    remove(i);
    if in_use[m.slot] & !m.earlier then
      expected := received[m.slot][m.replica][m.node];
      if m.offset = expected then
        expected := expected + 1;
        received[m.slot][m.replica][m.node] := expected;
      end;
      if answer then
        if m.offset > expected then
          send(NAK, m.slot, m.replica, m.node, expected, false);
        elsif expected > 0 then
          send(ACK, m.slot, m.replica, m.node, expected - 1, false);
        end;
      end;
    elsif answer then
      send(ACK, m.slot, m.replica, m.node, m.offset, m.earlier);
    end;
  end;
end;

-- Tracker: ack and NAK
ruleset i: net_t do
  rule "tracker takes an ack or NAK"
    network[i].valid & network[i].kind != DATA
  ==>
  var m: message_t;
      s: slot_t;
      r: replica_t;
  begin
    m := network[i];
    remove(i);
    s := m.slot;
    r := m.replica;
    if !in_use[s] then
      -- unused slot: dropped and counted
    elsif GENERATION_CHECK & m.earlier then
      -- earlier write in the slot: stale
    elsif m.node != replica[s][r].node then
      -- stale: dropped and counted
    elsif m.kind = ACK then
      if m.offset + 1 > replica[s][r].acked then
        replica[s][r].acked := m.offset + 1;
        if replica[s][r].acked = LAST+1 then
          replica[s][r].done := true;
          replica[s][r].armed := false;
          stop(s, r);
          try_complete(s);
        end;
      end;
    else
      if m.offset > replica[s][r].acked then
        replica[s][r].acked := m.offset;
      end;
      if replica[s][r].armed & !(DONE_NEVER_ARMED & replica[s][r].done) then
        replica[s][r].armed := false;
        ask_stream(s, r, replica[s][r].acked);
      end;
    end;
  end;

  rule "network loses a message"
    network[i].valid
  ==>
  begin
    remove(i);
  end;
end;

-- Timer wheel: time reaches the write's list and the wheel hands it over
ruleset s: slot_t do
  rule "wheel hands a write to expiry"
    wheel[s] = LISTED & !(exists x: slot_t do wheel[x] = PRESENTED end)
  ==>
  begin
    wheel[s] := PRESENTED;
    presented_stale := false;
  end;
end;

-- Tracker: expiry. Which armed replicas are due is left open (due). A replica
-- past its retries asks for a spare only while no search runs, so of two in
-- one visit the lower asks. The other stays armed and the write goes back on
-- the wheel, and its own search later sees the node the first one moved to.
ruleset s: slot_t; due: 0..3 do
  rule "tracker takes an expiry"
    wheel[s] = PRESENTED
  ==>
  var again: boolean;
  begin
    assert !presented_stale & in_use[s] "expiry for a write that has completed";
    wheel[s] := OFF;
    on_wheel[s] := false;
    again := false;
    for r: replica_t do
      if replica[s][r].armed & !replica[s][r].done then
        if ((due / (r = 0 ? 1 : 2)) % 2) = 1 then
          if replica[s][r].retries < RETRY_LIMIT then
            replica[s][r].armed := false;
            replica[s][r].retries := replica[s][r].retries + 1;
            ask_stream(s, r, replica[s][r].acked);
          elsif ONE_SEARCH_AT_A_TIME & search_running() then
            again := true;
          else
            replica[s][r].armed := false;
            search[s][r].valid := true;
            search[s][r].excluded := spare_excluded(s, r);
          end;
        else
          again := true;
        end;
      end;
    end;
    if again then
      insert(s);
    end;
    try_complete(s);
  end;
end;

-- Membership: the search finds the spare unless it is left out, and the
-- table may have no spare at all (spare). The redirect applies only to a
-- replica that still waits for it.
ruleset s: slot_t; r: replica_t; spare: boolean do
  rule "tracker takes the answer of a spare search"
    search[s][r].valid
  ==>
  var found: boolean;
  begin
    assert in_use[s] "spare search for a write that has completed";
    found := spare & !search[s][r].excluded;
    undefine search[s][r];
    search[s][r].valid := false;
    if !replica[s][r].done & !replica[s][r].armed then
      if found then
        replica[s][r].node := 1;
        received[s][r][0] := 0;
        if !REDIRECT_KEEPS_ACKED then
          replica[s][r].acked := 0;
        end;
        replica[s][r].retries := 0;
      end;
      ask_stream(s, r, replica[s][r].acked);
    end;
    try_complete(s);
  end;
end;

-- Completion: a release walk pushes each segment back on its free list
ruleset w: walker_t do
  rule "release walk frees a segment"
    walk[w].valid
  ==>
  var g: segment_t;
      s: slot_t;
  begin
    g := walk[w].segment;
    s := walk[w].slot;
    assert !link[g].free & link[g].owner = s "release of a segment the write does not own";
    for x: slot_t do
      for r: replica_t do
        assert !stream_reads(x, r, g) "segment released under a stream";
      end;
    end;
    if link[g].last then
      undefine walk[w];
      walk[w].valid := false;
    else
      walk[w].segment := link[g].next;
    end;
    undefine link[g];
    link[g].free := true;
  end;
end;
