// Directed cases: review of the changed tracker rules

  function automatic bit review_case(string name);
    return name inside {"review", "reset_generation", "pending_redirect", "deferred_redirect", "early_free",
                        "spare_fetch", "nak_during_restart"};
  endfunction

  task automatic expect_counter(int index, int value, string what);
    logic [31:0] got;
    ahb_read(REG_COUNTERS + 12'(4 * index), got);
    if (got != 32'(value))
      fail($sformatf("%s: counter %h reads %0d, expected %0d", what, REG_COUNTERS + 12'(4 * index), got, value));
  endtask

  // ------------------------------------------------------------------
  // Late final ack of a write lost by a datapath reset, against the first write in its slot after the reset

  task automatic reset_generation_round(bit use_bist, logic [7:0] epoch_before, logic [7:0] epoch_after, string what);
    int first;
    int second;
    int start;
    int completions;
    bit matched;
    logic [63:0] late;
    write_t w;

    set_epoch(epoch_before);
    model.settle();
    plan_write(4, 4'b0001, {24'b0, 8'd2}, 24'd3000);
    first = next_serial - 1;
    wait_passes(first, 0, 1, 2000, what);
    w = model.get(first);
    late = make_ack(w.slot, 0, 0, w.start_psn + 24'd3, w.node[0], w.epoch[0], int'(w.generation));

    // The write is lost and its final ack stays in the network
    if (use_bist) begin
      pulse_bist_pin();
      start = cycle;
      wait_bist_done(start, 30000);
    end else
      core_reset(8);
    wait_open();
    configure(8, 1000);
    load_nodes();
    if (epoch_after != epoch_before)
      set_epoch(epoch_after);
    model.settle();

    // Writes that complete in the slot bring its generation back to that of the lost write
    for (int i = 1; i < int'(w.generation); i++) begin
      plan_write(1, 4'b0001, {24'b0, 8'd2}, 24'd100 + 24'(i));
      wait_passes(next_serial - 1, 0, 1, 2000, what);
      send_replica_ack(next_serial - 1, 0, 1, 0, ACK_ACCEPTED);
      wait_idle(2000, what);
    end
    clear_counters();

    // Same node, PSNs, slot and generation
    plan_write(4, 4'b0001, {24'b0, 8'd2}, 24'd3000);
    second = next_serial - 1;
    wait_passes(second, 0, 1, 2000, what);
    if (model.get(second).slot != w.slot || model.get(second).generation != w.generation)
      fail($sformatf("%s: bench expects slot %0d generation %0d again, the write after the reset has slot %0d generation %0d",
                     what, w.slot, w.generation, model.get(second).slot, model.get(second).generation));

    matched = epoch_after == w.epoch[0];
    completions = completion_total;
    queue_ack(ack_port(second, 0), late, cycle, -1, 0, matched ? ACK_ACCEPTED : ACK_STALE);
    wait_acks_taken(200);
    wait_cycles(COMPLETION_CYCLES + 20);
    if (matched) begin
      // Software kept the epoch: the block takes the old ack as the new write's own
      if (completion_total != completions + 1 || model.outstanding(second))
        fail($sformatf("%s: the ack from before the reset did not complete write %0d", what, second));
      expect_counter(COUNT_ACKS, 1, what);
      expect_counter(COUNT_STALE, 0, what);
    end else begin
      if (completion_total != completions || !model.outstanding(second))
        fail($sformatf("%s: the ack from before the reset completed write %0d", what, second));
      expect_counter(COUNT_STALE, 1, what);
      expect_counter(COUNT_ACKS, 0, what);
      send_replica_ack(second, 0, 4, 0, ACK_ACCEPTED);
    end
    wait_idle(2000, what);
    expect_counter(COUNT_COMPLETIONS, 1, what);
    check_counters(what);
  endtask

  task automatic test_reset_generation();
    plan_start();
    configure(8, 1000);
    load_nodes();
    clear_counters();
    peer_manual = 1;
    reset_generation_round(1, 8'h31, 8'h32, "new epoch after BIST");
    reset_generation_round(0, 8'h33, 8'h00, "new epoch after a core reset");
    reset_generation_round(0, 8'h00, 8'h00, "epoch kept across a core reset");
    peer_manual = 0;
  endtask

  // ------------------------------------------------------------------
  // Acks, NAKs and a flag change while a replica waits for its redirect

  // With TIMEOUT 1 a replica expires at the first slot after its pass end, and a slot of 1,000 cycles leaves
  // time to set up the stall before the next expiry
  localparam int REVIEW_TICK = 1000;

  // Sends a write to node 4, which never answers, and returns once its third resend has left. resent_at is
  // the cycle in which that resend started, a few cycles into its slot, so the fourth expiry comes before
  // resent_at + REVIEW_TICK.
  task automatic exhaust_replica(output int serial, output int resent_at, input string what);
    ahb_write(REG_TIMEOUT, 32'd1);
    plan_write(4, 4'b0001, {24'b0, 8'd4}, pick_psn());
    serial = next_serial - 1;
    wait_pass_start(serial, 0, 4, 3 * REVIEW_TICK + 2000, what);
    resent_at = cycle;
    wait_passes(serial, 0, 4, 200, what);
  endtask

  // Long three-way writes fill every stream context with egress held not ready, so the stream requests that
  // follow wait in the tracker. The setup must end before the slot in which the exhausted replica expires.
  task automatic stall_streams(int writes, int deadline, string what);
    int start;
    egress_ready_mode = '{2, 2};
    for (int i = 0; i < writes; i++)
      plan_write(64, 4'b0111, pick_nodes(5, 15), pick_psn());
    start = cycle;
    while (!west_empty() && cycle - start < 2000)
      @(posedge core_clk);
    wait_cycles(60);
    if (cycle > deadline)
      fail($sformatf("%s: the stall was set up at cycle %0d, after the deadline %0d", what, cycle, deadline));
  endtask

  // Waits past the fourth expiry, then lengthens the timeout so that the passes that end after the stall are
  // not resent before their acks return
  task automatic hold_past_expiry(int expiry_by);
    while (cycle < expiry_by + 200)
      @(posedge core_clk);
    ahb_write(REG_TIMEOUT, 32'd100);
  endtask

  // 18 streams leave one request in the queue and 21 fill it
  localparam int STALL_ONE_LEFT = 6;
  localparam int STALL_FULL = 7;

  // Write x expires right behind w, and its three resends fill the stream queue that w's redirect needs, so
  // the redirect waits as long as egress is held
  task automatic hold_redirect(output int w, output int x, input string what);
    int resent_at;
    exhaust_replica(w, resent_at, what);
    plan_write(1, 4'b0111, {8'd0, 8'd22, 8'd21, 8'd20}, pick_psn());
    x = next_serial - 1;
    for (int n = 20; n <= 22; n++)
      node_dead[n] = 1;
    for (int r = 0; r < 3; r++)
      wait_passes(x, r, 1, 300, what);
    stall_streams(STALL_ONE_LEFT, resent_at + REVIEW_TICK - 100, what);
    hold_past_expiry(resent_at + REVIEW_TICK);
  endtask

  task automatic test_pending_redirect();
    int w;
    int x;
    int resent_at;
    string what;
    plan_start();
    configure(1, REVIEW_TICK);
    for (int n = 1; n <= 15; n++)
      node_write(n, 1, 0, node_route_of(n));
    node_write(250, 1, 1, node_route_of(250));
    node_write(252, 1, 1, node_route_of(252));
    clear_counters();
    wait_cycles(1300);
    model.settle();
    round_trip = 300;
    node_dead[4] = 1;

    // Final ack
    what = "final ack against a pending redirect";
    hold_redirect(w, x, what);

    // No resend of x has started yet. The final ack of x replica 2 cancels its queued resend, which is
    // never counted.
    expect_counter(COUNT_RESENDS, 3, what);
    expect_counter(COUNT_REDIRECTS, 0, what);
    send_replica_ack(w, 0, 4, 0, ACK_ACCEPTED);
    send_replica_ack(x, 2, 1, 0, ACK_ACCEPTED);
    wait_acks_taken(200);
    wait_cycles(COMPLETION_CYCLES + 20);
    if (!model.outstanding(w))
      fail($sformatf("%s: write %0d completed while its redirect was pending", what, w));
    for (int n = 20; n <= 21; n++)
      node_dead[n] = 0;
    egress_ready_mode = '{0, 0};
    wait_idle(10000, what);
    node_dead[22] = 0;
    if (model.get(w).passes[0] != 4 || model.get(w).redirected != 4'b0000 || model.get(x).passes[2] != 1)
      fail($sformatf("%s: write %0d sent %0d passes, redirected %b, replica 2 of write %0d sent %0d passes", what, w,
                     model.get(w).passes[0], model.get(w).redirected, x, model.get(x).passes[2]));
    expect_counter(COUNT_RESENDS, 5, what);
    expect_counter(COUNT_REDIRECTS, 0, what);
    expect_counter(COUNT_NO_SPARE, 0, what);
    model.expected[COUNT_RESENDS] += 5;
    check_counters(what);

    // The dropped search picked node 250, so the next one starts after it and takes 252. That node loses its
    // spare flag while the redirect waits, and the replica still moves there.
    model.spare_next = 251;
    what = "spare flag cleared under a pending redirect";
    hold_redirect(w, x, what);
    ahb_write(REG_NODE_INDEX, 32'd252);
    ahb_write(REG_NODE_ROUTE, node_route_of(252));
    ahb_write(REG_NODE_FLAGS, 32'h0);
    ahb_write(REG_NODE_COMMAND, 32'h1);
    expect_counter(COUNT_REDIRECTS, 0, what);
    for (int n = 20; n <= 22; n++)
      node_dead[n] = 0;
    egress_ready_mode = '{0, 0};
    wait_redirected(w, 4'b0001, 3000, what);
    model.node_write(252, 0, 0, node_route_of(252));
    wait_idle(10000, what);
    if (model.get(w).node[0] != 8'd252 || model.get(w).passes[0] != 5)
      fail($sformatf("%s: write %0d moved to node %0d after %0d passes", what, w, model.get(w).node[0],
                     model.get(w).passes[0]));
    model.expected[COUNT_RESENDS] += 6;
    model.expected[COUNT_REDIRECTS] += 1;
    check_counters(what);

    // A NAK taken while the stream queue is full waits in the block. The expiry comes first when egress
    // opens, and the NAK then meets the pending redirect: it only raises acked, and the redirect follows.
    // Node 252 is no spare now, so the search wraps round to 250.
    what = "NAK against a pending redirect";
    exhaust_replica(w, resent_at, what);
    stall_streams(STALL_FULL, resent_at + REVIEW_TICK - 100, what);
    send_replica_ack(w, 0, 2, 1, ACK_NAK);
    hold_past_expiry(resent_at + REVIEW_TICK);
    egress_ready_mode = '{0, 0};
    wait_redirected(w, 4'b0001, 3000, what);
    wait_idle(10000, what);
    if (model.get(w).passes[0] != 5 || model.get(w).node[0] != 8'd250 || model.get(w).pass_start[0] != 0)
      fail($sformatf("%s: write %0d sent %0d passes, the last to node %0d from segment %0d, expected one redirect to node 250 from 0",
                     what, w, model.get(w).passes[0], model.get(w).node[0], model.get(w).pass_start[0]));
    model.expected[COUNT_RESENDS] += 3;
    model.expected[COUNT_REDIRECTS] += 1;
    check_counters(what);
    node_dead[4] = 0;
  endtask

  // ------------------------------------------------------------------
  // A redirect behind another write's expiry on the same list waits one slot

  task automatic test_deferred_redirect();
    int first;
    int second;
    int resent;
    int moved;
    string what;
    what = "redirect behind an expiry";
    plan_start();
    configure(1, 600);
    load_nodes();
    clear_counters();
    wait_cycles(1300);
    model.settle();
    round_trip = 100;
    node_dead[24] = 1;
    node_dead[25] = 1;

    // The one-segment write ends its first pass before the long write ends its third resend, so it rests
    // ahead of it on the list of the next slot
    plan_write(64, 4'b0001, {24'b0, 8'd24}, pick_psn());
    second = next_serial - 1;
    wait_pass_start(second, 0, 4, 5000, what);
    plan_write(1, 4'b0001, {24'b0, 8'd25}, pick_psn());
    first = next_serial - 1;
    wait_passes(first, 0, 1, 300, what);
    if (!model.get(second).pass_open[0])
      fail($sformatf("%s: bench expects write %0d to end its pass before write %0d", what, first, second));
    node_dead[25] = 0;

    wait_pass_start(first, 0, 2, 1500, what);
    resent = cycle;
    wait_redirected(second, 4'b0001, 2000, what);
    moved = cycle;
    if (moved - resent < 500 || moved - resent > 700)
      fail($sformatf("%s: redirect %0d cycles after the resend ahead of it, one slot of 600 expected", what,
                     moved - resent));
    else
      note($sformatf("%s: redirect %0d cycles after the resend ahead of it", what, moved - resent));
    wait_idle(5000, what);
    node_dead[24] = 0;
    if (model.get(second).passes[0] != 5)
      fail($sformatf("%s: write %0d sent %0d passes", what, second, model.get(second).passes[0]));
    model.expected[COUNT_RESENDS] += 4;
    model.expected[COUNT_REDIRECTS] += 1;
    check_counters(what);
  endtask

  // ------------------------------------------------------------------
  // The slot is free once the write completes in the block, before its completion leaves

  task automatic test_early_free();
    int first;
    int second;
    int start;
    int completions;
    string what;
    what = "slot freed before the completion leaves";
    plan_start();
    configure(8, 1000);
    load_nodes();
    clear_counters();
    model.settle();
    round_trip = 100;

    completion_ready_mode = 2;
    plan_write(2, 4'b0001, {24'b0, 8'd3}, pick_psn());
    first = next_serial - 1;
    start = cycle;
    while (!cpl_valid && cycle - start < 3000)
      @(posedge core_clk);
    if (!cpl_valid)
      fail($sformatf("%s: no completion offered", what));

    // The model still holds the slot until the transfer and calls this ack a duplicate
    send_replica_ack(first, 0, 2, 0, -1);
    wait_acks_taken(200);
    expect_counter(COUNT_UNUSED, 1, what);
    expect_counter(COUNT_DUPLICATES, 0, what);
    model.expected[COUNT_DUPLICATES]--;
    model.expected[COUNT_UNUSED]++;

    // A new descriptor takes the slot while the completion waits. Egress is held so that its first header
    // reaches the model only after the completion.
    egress_ready_mode = '{2, 2};
    completions = completion_total;
    plan_write(1, 4'b0001, {24'b0, 8'd3}, pick_psn());
    second = next_serial - 1;
    start = cycle;
    while (!west_empty() && cycle - start < 500)
      @(posedge core_clk);
    wait_cycles(20);
    if (completion_total != completions || !cpl_valid)
      fail($sformatf("%s: completion of write %0d left before the next write was taken", what, first));
    completion_ready_mode = 0;
    wait_cycles(20);
    egress_ready_mode = '{0, 0};
    wait_idle(3000, what);
    if (model.get(second).slot != model.get(first).slot)
      fail($sformatf("%s: write %0d took slot %0d, bench expects slot %0d of write %0d", what, second,
                     model.get(second).slot, model.get(first).slot, first));
    check_counters(what);
  endtask

  // ------------------------------------------------------------------
  // Flags of a spare cleared while a running search fetches its group

  // Cycles from the start of the last resend to the NODE_COMMAND write of the first round, and the rounds
  localparam int SPARE_FETCH_LEAD = 50;
  localparam int SPARE_FETCH_ROUNDS = 24;

  // The replica of a write on dead node 4 has used its three resends, and node 40 is the only spare. Each
  // round clears node 40's flags with a NODE_COMMAND written one cycle later than in the round before,
  // timed from the start of the last resend, so the expiry that searches comes at the same distance. While
  // the command lands before the search fetches node 40's group, no spare is found, NO_SPARE rises and the
  // replica is resent to node 4. The first round in which the command lands later moves the replica to
  // node 40, which the interface specification allows for a search that started before the command. The
  // sweep moves by less than two cycles a round, so that round's command lands in the fetch cycle or the
  // next, where the membership assertion spare_is_spare must hold (design review, case T4).
  task automatic test_spare_fetch();
    int w;
    int resent_at;
    int round;
    int passes;
    string what;
    what = "spare flags cleared during the search";
    plan_start();
    configure(1, REVIEW_TICK);
    for (int n = 1; n <= 15; n++)
      node_write(n, 1, 0, node_route_of(n));
    clear_counters();
    wait_cycles(1300);
    model.settle();
    round_trip = 300;
    node_dead[4] = 1;
    node_dead[40] = 1;
    exhaust_replica(w, resent_at, what);

    // A first search without a spare, so that every round starts from a resend that a search began
    wait_pass_start(w, 0, 5, 2 * REVIEW_TICK, what);
    resent_at = cycle;
    model.expected[COUNT_NO_SPARE] += 1;
    wait_passes(w, 0, 5, 200, what);
    passes = 5;
    for (round = 0; round < SPARE_FETCH_ROUNDS; round++) begin
      node_write(40, 1, 1, node_route_of(40));
      ahb_write(REG_NODE_INDEX, 32'd40);
      ahb_write(REG_NODE_ROUTE, node_route_of(40));
      ahb_write(REG_NODE_FLAGS, 32'h0);
      while (cycle < resent_at + REVIEW_TICK - SPARE_FETCH_LEAD + round)
        @(posedge core_clk);
      ahb_write(REG_NODE_COMMAND, 32'h1);
      passes++;
      wait_pass_start(w, 0, passes, 2 * REVIEW_TICK, what);
      resent_at = cycle;
      model.node_write(40, 0, 0, node_route_of(40));
      if (model.get(w).redirected[0])
        break;
      model.expected[COUNT_NO_SPARE] += 1;
      wait_passes(w, 0, passes, 200, what);
    end
    if (round == 0 || round == SPARE_FETCH_ROUNDS)
      fail($sformatf("%s: the replica moved to node 40 in round %0d of %0d, the sweep must start before the fetch and reach it",
                     what, round, SPARE_FETCH_ROUNDS));
    $display("[%0d] spare fetch: redirect to node 40 in round %0d, after %0d rounds without a spare", cycle, round, round);
    send_replica_ack(w, 0, 4, 0, ACK_ACCEPTED);
    wait_idle(5000, what);
    node_dead[4] = 0;
    node_dead[40] = 0;
    model.expected[COUNT_RESENDS] += 3;
    model.expected[COUNT_REDIRECTS] += 1;
    check_counters(what);
  endtask

  // ------------------------------------------------------------------
  // A NAK taken while the replica's restart is queued only raises acked, however long it waits for the
  // stream queue (interface specification, section Acks, expiries and redirects)

  // Writes that take every stream context with egress held: the pass of the first, of one segment, still ends
  // into the egress pipeline, and the other sixteen hold the contexts
  localparam int RESTART_STREAMS = 17;

  task automatic test_nak_during_restart();
    int w;
    int start;
    string what;
    what = "NAK while the restart of its replica is queued";
    plan_start();
    configure(100, 1000);
    load_nodes();
    clear_counters();
    model.settle();
    round_trip = 100;
    node_dead[4] = 1;

    // Replica 0 of w on node 4, which never answers, is armed after its first pass
    plan_write(18, 4'b0001, {24'b0, 8'd4}, pick_psn());
    w = next_serial - 1;
    wait_passes(w, 0, 1, 3000, what);
    wait_cycles(100);

    // With egress held, writes of 1 and 8 segments and fifteen of 64 segments take every stream context, and
    // the one of 8 segments ends first when egress opens
    egress_ready_mode = '{2, 2};
    plan_write(1, 4'b0001, {24'b0, 8'd5}, pick_psn());
    plan_write(8, 4'b0001, {24'b0, 8'd6}, pick_psn());
    for (int i = 0; i < RESTART_STREAMS - 2; i++)
      plan_write(64, 4'b0001, {24'b0, 8'(7 + i % 9)}, pick_psn());
    start = cycle;
    while (!west_empty() && cycle - start < 3000)
      @(posedge core_clk);
    wait_cycles(60);

    // The first NAK finds the replica armed and restarts it from segment 1. The restart's request waits in
    // the tracker's output register, four more writes fill the stream queue behind it, and the second NAK for
    // the same PSN waits for room.
    send_replica_ack(w, 0, 1, 1, ACK_NAK);
    wait_acks_taken(200);
    wait_cycles(20);
    for (int i = 0; i < 4; i++)
      plan_write(1, 4'b0001, {24'b0, 8'(7 + i)}, pick_psn());
    start = cycle;
    while (!west_empty() && cycle - start < 1000)
      @(posedge core_clk);
    wait_cycles(20);
    send_replica_ack(w, 0, 1, 1, ACK_NAK);
    wait_cycles(20);

    // One more write waits at the tracker and takes the room that the restart leaves when the write of 8
    // segments frees its context. The next room comes only when a pass of 64 segments ends, long after the
    // restart's, so the second NAK still waits when the restart's pass ends.
    plan_write(1, 4'b0001, {24'b0, 8'd11}, pick_psn());
    wait_cycles(100);
    egress_ready_mode = '{0, 0};

    // Exactly one restart pass, and none after it before the deadline
    start = cycle;
    while (model.outstanding_count() > 1 && cycle - start < 20000)
      @(posedge core_clk);
    wait_cycles(500);
    if (model.get(w).passes[0] != 2 || model.get(w).pass_start[0] != 1)
      fail($sformatf("%s: write %0d sent %0d passes, the last from segment %0d, expected the first pass and one restart from segment 1",
                     what, w, model.get(w).passes[0], model.get(w).pass_start[0]));
    node_dead[4] = 0;
    send_replica_ack(w, 0, 18, 0, ACK_ACCEPTED);
    wait_idle(10000, what);
    check_counters(what);
    expect_counter(COUNT_NAKS, 2, what);
    expect_counter(COUNT_RESENDS, 0, what);
  endtask

  // ------------------------------------------------------------------
  // Dispatch

  task automatic test_review();
    watchdog_cycles += 100000;
    model.exact_once = 0;
    test_reset_generation();
    test_pending_redirect();
    test_deferred_redirect();
    test_early_free();
    test_spare_fetch();
    test_nak_during_restart();
  endtask

  initial begin
    wait (run_started);
    if (test_name == "review") begin
      test_review();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "nak_during_restart") begin
      test_nak_during_restart();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_generation") begin
      test_reset_generation();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "pending_redirect") begin
      test_pending_redirect();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "deferred_redirect") begin
      test_deferred_redirect();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "early_free") begin
      test_early_free();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "spare_fetch") begin
      test_spare_fetch();
      run_finished = 1;
    end
  end
