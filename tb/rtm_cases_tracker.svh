// Directed cases: tracker

  function automatic bit tracker_case(string name);
    return name inside {"spare_pair", "late_ack", "spare_sweep"};
  endfunction

  // ------------------------------------------------------------------
  // A late ack of a resent copy reaching the next write in the same slot

  task automatic late_ack_round(logic [23:0] psn_second, string what);
    int first;
    int second;
    int completions;
    write_t w;

    // The first write on node 2 is resent once by the timer, then its first ack completes it
    plan_write(8, 4'b0001, {24'b0, 8'd2}, 24'd1000);
    first = next_serial - 1;
    wait_passes(first, 0, 2, 4000, what);
    send_replica_ack(first, 0, 8, 0, ACK_ACCEPTED);
    wait_idle(2000, what);

    // The next write takes the same slot to the same node under the same epoch
    plan_write(8, 4'b0001, {24'b0, 8'd2}, psn_second);
    second = next_serial - 1;
    wait_passes(second, 0, 1, 2000, what);
    w = model.get(second);
    if (w.slot != model.get(first).slot)
      fail($sformatf("%s: bench expects slot %0d again, the second write has slot %0d", what, model.get(first).slot,
                     w.slot));

    if (model.get(first).generation + 8'd1 != w.generation)
      fail($sformatf("%s: generations %0d and %0d in slot %0d", what, model.get(first).generation, w.generation, w.slot));

    // Node 2 now acknowledges the resent copy of the first write
    completions = completion_total;
    send_ack(ack_port(second, 0), w.slot, 0, 0, 24'd1007, 8'd2, model.get(first).epoch[0], ACK_STALE,
             int'(model.get(first).generation));
    wait_acks_taken(200);
    wait_cycles(COMPLETION_CYCLES + 20);
    if (completion_total != completions || !model.outstanding(second))
      fail($sformatf("%s: the late ack of write %0d completed write %0d", what, first, second));

    // Only the second write's own ack completes it
    send_replica_ack(second, 0, 8, 0, ACK_ACCEPTED);
    wait_idle(2000, what);
    model.expected[COUNT_RESENDS] += 1;
    check_counters(what);
    ahb_expect(REG_COUNTERS + 12'(4 * COUNT_ACKS), 32'd2);
    ahb_expect(REG_COUNTERS + 12'(4 * COUNT_STALE), 32'd1);
    ahb_expect(REG_COUNTERS + 12'(4 * COUNT_COMPLETIONS), 32'd2);
    clear_counters();
  endtask

  // Late acks of the first write in every cycle while the next one takes its slot, so that one of them
  // issues right behind the new write in the tracker
  task automatic late_ack_flood();
    int first;
    int second;
    int start;
    int sent;
    logic [7:0] slot;
    logic [31:0] stale;
    logic [31:0] unused;

    plan_write(8, 4'b0001, {24'b0, 8'd2}, 24'd1000);
    first = next_serial - 1;
    wait_passes(first, 0, 2, 4000, "flood");
    send_replica_ack(first, 0, 8, 0, ACK_ACCEPTED);
    wait_idle(2000, "flood");
    slot = model.get(first).slot;

    plan_write(8, 4'b0001, {24'b0, 8'd2}, 24'd1000);
    second = next_serial - 1;
    start = cycle;
    sent = 0;
    while (!(model.get(second).passes[0] >= 1 && !model.get(second).pass_open[0])) begin
      for (int p = 0; p < 2; p++)
        if (ack_queue[p].size() == 0) begin
          send_ack(p, slot, 0, 0, 24'd1007, 8'd2, model.get(first).epoch[0], -1, int'(model.get(first).generation));
          sent++;
        end
      @(posedge core_clk);
      if (cycle - start > 3000) begin
        fail("flood: the second write sent nothing");
        break;
      end
    end
    wait_acks_taken(200);
    wait_cycles(COMPLETION_CYCLES + 20);
    if (!model.outstanding(second) || model.get(second).slot != slot)
      fail($sformatf("flood: write %0d in slot %0d completed by the acks of write %0d in slot %0d", second,
                     model.get(second).slot, first, slot));

    // The model counts an ack as unused until the write's first segment shows its slot
    send_replica_ack(second, 0, 8, 0, ACK_ACCEPTED);
    wait_idle(2000, "flood");
    ahb_expect(REG_COUNTERS + 12'(4 * COUNT_ACKS), 32'd2);
    ahb_expect(REG_COUNTERS + 12'(4 * COUNT_COMPLETIONS), 32'd2);
    ahb_read(REG_COUNTERS + 12'(4 * COUNT_STALE), stale);
    ahb_read(REG_COUNTERS + 12'(4 * COUNT_UNUSED), unused);
    if (stale + unused != 32'(sent) || stale == 0)
      fail($sformatf("flood: %0d late acks sent, %0d counted stale and %0d unused", sent, stale, unused));
    note($sformatf("flood: %0d late acks, %0d stale", sent, stale));
    clear_counters();
  endtask

  task automatic test_late_ack();
    plan_start();

    // A timeout of 2 slots of 600 cycles resends soon, and the acks come from the test alone
    configure(2, 100);
    load_nodes();
    clear_counters();
    model.settle();
    peer_manual = 1;

    late_ack_round(24'd200, "second write on PSN 200");
    late_ack_round(24'd1000, "second write on PSN 1000");
    late_ack_flood();
  endtask

  // ------------------------------------------------------------------
  // Spare choice when several replicas of one write are redirected

  task automatic wait_redirected(int serial, logic [3:0] replicas, int limit, string what);
    int start;
    start = cycle;
    while ((model.get(serial).redirected & replicas) != replicas) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: write %0d redirected %b after %0d cycles, expected %b", what, serial,
                       model.get(serial).redirected, limit, replicas));
        return;
      end
    end
  endtask

  task automatic set_spares(int first, int last, logic [255:0] spares);
    for (int n = first; n <= last; n++)
      node_write(n, 1, spares[n], node_route_of(n));
  endtask

  task automatic test_spare_pair();
    int s;
    int started [2];
    write_t w;
    plan_start();

    // Ticks below 600 act as 600, so every expiry comes 600 to 1,800 cycles after its pass
    configure(2, 100);
    load_nodes();
    clear_counters();
    model.settle();
    round_trip = 150;

    // Two spares, 40 and 42, and replica C on node 41, which is flagged spare as well
    set_spares(40, 43, (256'd1 << 40) | (256'd1 << 41) | (256'd1 << 42));
    node_dead[4] = 1;
    node_dead[5] = 1;
    plan_write(8, 4'b0111, {8'd0, 8'd41, 8'd5, 8'd4}, pick_psn());
    s = next_serial - 1;
    wait_redirected(s, 4'b0001, 15000, "two spares");
    started[0] = cycle;
    wait_redirected(s, 4'b0010, 3000, "two spares");
    started[1] = cycle;
    w = model.get(s);
    if (w.node[0] == w.node[1] || w.node[0] == 8'd41 || w.node[1] == 8'd41
        || !(w.node[0] inside {8'd40, 8'd42}) || !(w.node[1] inside {8'd40, 8'd42}))
      fail($sformatf("two spares: replicas A and B on nodes %0d and %0d, C on node 41", w.node[0], w.node[1]));
    note($sformatf("two spares: A on node %0d, B on node %0d, %0d cycles later", w.node[0], w.node[1],
                   started[1] - started[0]));
    wait_idle(5000, "two spares");
    node_dead[4] = 0;
    node_dead[5] = 0;
    model.expected[COUNT_RESENDS] += 6;
    model.expected[COUNT_REDIRECTS] += 2;
    check_counters("two spares");

    // One spare: A takes it, B finds none and is resent to its own node, which then answers
    set_spares(40, 43, 256'd1 << 40);
    node_dead[7] = 1;
    node_dead[8] = 1;
    plan_write(8, 4'b0111, {8'd0, 8'd9, 8'd8, 8'd7}, pick_psn());
    s = next_serial - 1;
    wait_redirected(s, 4'b0001, 15000, "one spare");
    node_dead[8] = 0;
    wait_idle(5000, "one spare");
    node_dead[7] = 0;
    w = model.get(s);
    if (w.node[0] != 8'd40 || w.node[1] != 8'd8 || w.redirected != 4'b0001 || w.passes[1] != 5)
      fail($sformatf("one spare: A on node %0d, B on node %0d after %0d passes, redirected %b", w.node[0], w.node[1],
                     w.passes[1], w.redirected));
    model.expected[COUNT_RESENDS] += 6;
    model.expected[COUNT_REDIRECTS] += 1;
    model.expected[COUNT_NO_SPARE] += 1;
    check_counters("one spare");

    // Three replicas fail with two spares: the third may not join either of the first two on its spare
    set_spares(40, 43, (256'd1 << 40) | (256'd1 << 41));
    node_dead[10] = 1;
    node_dead[11] = 1;
    node_dead[12] = 1;
    plan_write(8, 4'b0111, {8'd0, 8'd12, 8'd11, 8'd10}, pick_psn());
    s = next_serial - 1;
    wait_redirected(s, 4'b0011, 15000, "spare held by the write");
    node_dead[12] = 0;
    wait_idle(5000, "spare held by the write");
    node_dead[10] = 0;
    node_dead[11] = 0;
    w = model.get(s);
    if (w.node[0] == w.node[1] || w.node[2] != 8'd12 || w.redirected != 4'b0011)
      fail($sformatf("spare held by the write: replicas on nodes %0d, %0d and %0d, redirected %b", w.node[0], w.node[1],
                     w.node[2], w.redirected));
    model.expected[COUNT_RESENDS] += 9;
    model.expected[COUNT_REDIRECTS] += 2;
    model.expected[COUNT_NO_SPARE] += 1;
    check_counters("spare held by the write");
  endtask

  // ------------------------------------------------------------------
  // Spare search over a full node table

  // Every node is valid and every eighth is a spare. Forty one-replica writes on dead nodes each reach their
  // fourth expiry and are redirected. The searches run one at a time and each starts after the spare chosen
  // last, so forty of them pass every node of the table and must take every one of the 32 spares; a search
  // that takes a node which is no spare fails at once. Redirects close together may leave egress in either
  // order, so the order itself is not checked.
  localparam int SWEEP_WRITES = 40;

  task automatic test_spare_sweep();
    int first;
    int chosen [int];
    write_t w;
    string what;
    what = "spare sweep";
    plan_start();
    configure(1, 100);
    load_nodes();
    clear_counters();
    model.settle();
    model.spare_order_exact = 0;
    round_trip = 150;
    for (int n = 0; n < 256; n++)
      node_write(n, 1, n % 8 == 0, node_route_of(n));
    for (int n = 1; n <= 7; n++)
      node_dead[n] = 1;
    first = next_serial;
    for (int i = 0; i < SWEEP_WRITES; i++)
      plan_write(1, 4'b0001, {24'b0, 8'(1 + i % 7)}, pick_psn());
    for (int w = first; w < first + SWEEP_WRITES; w++)
      wait_redirected(w, 4'b0001, 60000, what);
    wait_idle(10000, what);
    for (int w = first; w < first + SWEEP_WRITES; w++)
      chosen[int'(model.get(w).node[0])] = 1;
    for (int n = 0; n < 256; n += 8)
      if (!chosen.exists(n))
        fail($sformatf("%s: spare %0d was never chosen by %0d redirects", what, n, SWEEP_WRITES));
    for (int n = 1; n <= 7; n++)
      node_dead[n] = 0;
    model.spare_order_exact = 1;
    model.expected[COUNT_RESENDS] += 3 * SWEEP_WRITES;
    model.expected[COUNT_REDIRECTS] += SWEEP_WRITES;
    check_counters(what);
  endtask

  initial begin
    wait (run_started);
    if (test_name == "spare_pair") begin
      test_spare_pair();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "late_ack") begin
      test_late_ack();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "spare_sweep") begin
      test_spare_sweep();
      run_finished = 1;
    end
  end
