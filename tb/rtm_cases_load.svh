// Directed cases: load and latency

  function automatic bit load_case(string name);
    return name inside {"egress_latency", "wheel_queue", "lookup_burst", "stale_unlink", "wheel_lists"};
  endfunction

  // Settings that earlier cases of a run may have changed
  task automatic load_start();
    configure(120, 1175);
    load_nodes();
    clear_counters();
    model.settle();
    model.exact_once = 0;
    peer_manual = 0;
    coalesce = 4;
    egress_ready_mode = '{0, 0};
    completion_ready_mode = 0;
  endtask

  // ------------------------------------------------------------------
  // Latency through an idle block

  // From the edge that takes a write's last beat to its grant register, and from the grant register to the
  // transfer at the port (interface specification, section Latency through an idle block)
  localparam int IDLE_TO_GRANT_CYCLES = 17;
  localparam int GRANT_TO_PORT_CYCLES = 6;

  int latency_clock = 0;
  int latency_probe = -1;
  int latency_beat_at = -1;
  int latency_out_at = -1;

  // Own cycle count, so that beat and segment are timed in one process
  always @(posedge core_clk) begin
    latency_clock++;
    if (latency_probe >= 0) begin
      if (pay_valid && pay_ready && int'(pay_data[23:0]) == latency_probe && pay_side[6])
        latency_beat_at = latency_clock;
      for (int l = 0; l < 2; l++) begin
        header_t h;
        logic [511:0] data;
        bit taken;
        taken = (l == 0) ? egr0_valid && egr0_ready : egr1_valid && egr1_ready;
        h = (l == 0) ? egr0_hdr : egr1_hdr;
        data = (l == 0) ? egr0_data : egr1_data;
        if (taken && latency_out_at < 0 && int'(data[23:0]) == latency_probe && h.segment == 0 && !h.retransmit)
          latency_out_at = latency_clock;
      end
    end
  end

  task automatic test_egress_latency();
    int latency;
    int latency_max;
    int probes;
    plan_start();
    load_start();
    round_trip = 20;

    // Writes of one to three segments start on every slice, one at a time
    latency_max = 0;
    probes = 32;
    for (int i = 0; i < probes; i++) begin
      latency_beat_at = -1;
      latency_out_at = -1;
      latency_probe = next_serial;
      plan_write(1 + i % 3, 4'b0001 << (i % 4), pick_nodes(1, 15), pick_psn());
      wait_pass_start(latency_probe, i % 4, 1, 2000, "egress latency");
      latency = latency_out_at - latency_beat_at;
      if (latency_beat_at < 0 || latency_out_at < 0)
        fail($sformatf("egress latency: write %0d not timed", latency_probe));
      else if (latency > IDLE_TO_GRANT_CYCLES + GRANT_TO_PORT_CYCLES)
        fail($sformatf("egress latency: write %0d left the port %0d cycles after its last beat, allowed %0d",
                       latency_probe, latency, IDLE_TO_GRANT_CYCLES + GRANT_TO_PORT_CYCLES));
      if (latency > latency_max)
        latency_max = latency;
      latency_probe = -1;
      wait_idle(3000, "egress latency");
      wait_cycles(i % 7);
    end
    $display("FIGURE idle_write_latency_cycles %0d", latency_max);
    $display("FIGURE egress_latency_max_cycles %0d", latency_max - IDLE_TO_GRANT_CYCLES);
    check_counters("egress latency");
  endtask

  // ------------------------------------------------------------------
  // The wheel's request queue filled with appends and unlinks, then a quiet expiry

  // A write on dead nodes, resent within T x K + 600 of its pass end
  task automatic quiet_resend(string what, int psn = -1);
    int s;
    int ended;
    int retransmit_before;
    retransmit_before = model.retransmit_passes;
    configure(1, 100);
    model.settle();
    for (int n = 20; n <= 22; n++)
      node_dead[n] = 1;
    plan_write(2, 4'b0111, {8'd0, 8'd22, 8'd21, 8'd20}, psn < 0 ? pick_psn() : 24'(psn));
    s = next_serial - 1;
    for (int r = 0; r < 3; r++)
      wait_passes(s, r, 1, 2000, what);
    ended = cycle;
    while (!(model.get(s).passes[0] >= 2 && model.get(s).passes[1] >= 2 && model.get(s).passes[2] >= 2)) begin
      @(posedge core_clk);
      if (cycle - ended > QUIET_EXPIRY_CYCLES) begin
        fail($sformatf("%s: write %0d not resent %0d cycles after its passes ended", what, s, cycle - ended));
        break;
      end
    end
    for (int r = 0; r < 3; r++)
      send_replica_ack(s, r, 2, 0, ACK_ACCEPTED);
    wait_idle(3000, what);
    for (int n = 20; n <= 22; n++)
      node_dead[n] = 0;
    model.expected[COUNT_RESENDS] += model.retransmit_passes - retransmit_before;
  endtask

  // One-segment writes acknowledged as soon as they leave give the wheel an append and an unlink each, about
  // as fast as it takes them
  task automatic wheel_flood(int writes);
    configure(120, 100);
    model.settle();
    round_trip = 1;
    for (int i = 0; i < writes; i++)
      plan_write(1, 4'b0001 << (i % 4), pick_nodes(1, 15), pick_psn());
    wait_idle(20000, "wheel queue, flood");
  endtask

  // The same during the walk of a list whose 64 writes are all put back for a later deadline, which takes
  // half the wheel's cycles. The writes rest on the list of their first pass end, and a NAK restart moves
  // their deadlines 30 slots on. The flood starts a delay after the restarts.
  task automatic wheel_walk_flood(int writes, int delay);
    int first;
    configure(3, 100);
    model.settle();
    peer_manual = 1;
    first = next_serial;
    for (int i = 0; i < 64; i++)
      plan_write(1, 4'b0001 << (i % 4), pick_nodes(1, 15), pick_psn());
    for (int w = first; w < first + 64; w++)
      wait_passes(w, (w - first) % 4, 1, 4000, "wheel queue, walk");
    configure(30, 100);
    model.settle();
    for (int w = first; w < first + 64; w++)
      send_replica_ack(w, (w - first) % 4, 0, 1, ACK_NAK);
    for (int w = first; w < first + 64; w++)
      wait_passes(w, (w - first) % 4, 2, 4000, "wheel queue, walk");
    peer_manual = 0;
    round_trip = 1;
    wait_cycles(delay);
    for (int i = 0; i < writes; i++)
      plan_write(1, 4'b0001 << (i % 4), pick_nodes(1, 15), pick_psn());
    while (!west_empty())
      @(posedge core_clk);
    for (int w = first; w < first + 64; w++)
      send_replica_ack(w, (w - first) % 4, 1, 0, ACK_ACCEPTED);
    wait_idle(20000, "wheel queue, walk");
  endtask

  // Floods that run the wheel's request queue full, each followed by a quiet expiry, which must not wait for
  // an unlink that has already gone
  task automatic test_wheel_queue();
    int floods [3] = '{400, 300, 500};
    int delays [5] = '{450, 600, 300, 750, 900};
    plan_start();
    load_start();
    foreach (floods[i]) begin
      wheel_flood(floods[i]);
      quiet_resend("wheel queue, quiet expiry after the flood");
    end
    foreach (delays[i]) begin
      wheel_walk_flood(300, delays[i]);
      quiet_resend("wheel queue, quiet expiry after the walk");
    end
    check_counters("wheel queue");
  endtask

  // Floods of one-segment writes, all on replica 0 and acknowledged as they leave, fill the wheel's request
  // queue with an unlink as its fourth entry. That entry stays behind in the queue's storage once the queue
  // has drained, and the quiet expiry that follows must not wait for it. Nodes and PSNs are fixed, so the
  // case takes no draw from the stimulus, and what ran before it moves only the fabric clock's phase.
  task automatic test_stale_unlink();
    logic [3:0][7:0] nodes;
    string what;
    what = "stale unlink";
    plan_start();
    load_start();
    for (int round = 0; round < 6; round++) begin
      configure(120, 100);
      model.settle();
      round_trip = 1;
      wait_cycles(round);
      for (int i = 0; i < 400; i++) begin
        nodes = '0;
        nodes[0] = 8'(1 + (i * (1 + 2 * round)) % 15);
        plan_write(1, 4'b0001, nodes, 24'(300000 + 1000 * round + i));
      end
      wait_idle(20000, what);
      quiet_resend(what, 400000 + round);
    end
    check_counters(what);
  endtask

  // ------------------------------------------------------------------
  // Every write slot on a few long wheel lists

  // Every slot holds a one-segment write whose node does not answer, so the passes end within a few wheel
  // slots and each list holds dozens of writes. Some writes then get their final ack while they rest inside
  // a list, which unlinks them there: in the first round every third slot, in the second every even slot
  // and, once those unlinks are done, every slot that is 1 modulo 4, whose neighbours have changed by then.
  // In the second round 128 new writes then take the lowest free slots, before the walk reaches the old
  // lists, so a link left pointing at a freed slot leads the walk into a new write's list. Each old write
  // that kept its slot must be resent, which it can only be if the walk still finds it on its list.
  localparam int WHEEL_LIST_TIMEOUT = 4;

  function automatic bit wheel_list_middle(int slot, int round, int step);
    if (round == 0)
      return step == 0 && slot % 3 == 1;
    return (step == 0) ? (slot % 2 == 0) : (slot % 4 == 1);
  endfunction

  task automatic test_wheel_lists();
    int first;
    int refill;
    int retransmit_before;
    int resend_limit;
    string what;
    what = "wheel lists";
    plan_start();
    load_start();
    // Expiry bound of the interface specification, with up to 4 cycles for each write ahead on the lists
    resend_limit = WHEEL_LIST_TIMEOUT * 600 + 600 + 4 * WRITES + 60;
    for (int round = 0; round < 2; round++) begin
      retransmit_before = model.retransmit_passes;
      configure(WHEEL_LIST_TIMEOUT, 600);
      model.settle();
      peer_manual = 1;
      first = next_serial;
      for (int i = 0; i < WRITES; i++)
        plan_write(1, 4'b0001 << (i % 4), pick_nodes(1, 15), pick_psn());
      for (int w = first; w < first + WRITES; w++)
        wait_passes(w, (w - first) % 4, 1, 20000, what);
      // The middle acks and their unlinks must all come before the first expiry
      for (int step = 0; step < 2; step++) begin
        for (int w = first; w < first + WRITES; w++)
          if (wheel_list_middle(model.get(w).slot, round, step))
            send_replica_ack(w, (w - first) % 4, 1, 0, ACK_ACCEPTED);
        wait_cycles(150);
      end
      if (model.retransmit_passes != retransmit_before)
        fail($sformatf("%s: %0d resends before the middle acks were done", what, model.retransmit_passes - retransmit_before));
      refill = next_serial;
      if (round == 1)
        for (int i = 0; i < WRITES / 2; i++)
          plan_write(1, 4'b0001 << (i % 4), pick_nodes(1, 15), pick_psn());
      for (int w = first; w < first + WRITES; w++)
        if (!wheel_list_middle(model.get(w).slot, round, 0) && !wheel_list_middle(model.get(w).slot, round, 1))
          wait_passes(w, (w - first) % 4, 2, resend_limit, what);
      for (int w = first; w < first + WRITES; w++)
        if (!wheel_list_middle(model.get(w).slot, round, 0) && !wheel_list_middle(model.get(w).slot, round, 1))
          send_replica_ack(w, (w - first) % 4, 1, 0, ACK_ACCEPTED);
      for (int w = refill; w < next_serial; w++) begin
        wait_passes(w, (w - refill) % 4, 1, 20000, what);
        send_replica_ack(w, (w - refill) % 4, 1, 0, ACK_ACCEPTED);
      end
      peer_manual = 0;
      wait_idle(20000, what);
      model.expected[COUNT_RESENDS] += model.retransmit_passes - retransmit_before;
    end
    check_counters(what);
  endtask

  // ------------------------------------------------------------------
  // Route lookups held back by node table accesses

  bit table_busy = 0;
  bit table_loop_done = 1;

  // Write and read of an unused node entry, over and over, from the register agent
  task automatic keep_table_busy();
    ahb_write(REG_NODE_INDEX, 32'd200);
    ahb_write(REG_NODE_ROUTE, 32'h00C0_FFEE);
    ahb_write(REG_NODE_FLAGS, 32'h0);
    model.node_write(200, 0, 0, 32'h00C0_FFEE);
    table_busy = 1;
    table_loop_done = 0;
    fork
      begin
        while (table_busy)
          ahb_write(REG_NODE_COMMAND, 32'h3);
        table_loop_done = 1;
      end
    join_none
  endtask

  // Each round holds every stream context with egress ready low, lets seven one-replica writes queue their
  // stream requests, and then opens egress, so that streams start in consecutive cycles while the node table
  // keeps serving the register accesses ahead of their route lookups.
  task automatic test_lookup_burst();
    int rounds;
    rounds = 100;
    plan_start();
    load_start();
    round_trip = 20;
    keep_table_busy();
    for (int round = 0; round < rounds; round++) begin
      egress_ready_mode = '{2, 2};
      for (int i = 0; i < 4; i++)
        plan_write(1, 4'b1111, pick_nodes(1, 15), pick_psn());
      wait_cycles(60);
      for (int i = 0; i < 7; i++)
        plan_write(1, 4'b0001 << ((round + i) % 4), pick_nodes(1, 15), pick_psn());
      wait_cycles(80 + round % 5);
      egress_ready_mode = '{0, 0};
      wait_idle(3000, "lookup burst");
    end
    table_busy = 0;
    while (!table_loop_done)
      @(posedge core_clk);
    check_counters("lookup burst");
  endtask

  // ------------------------------------------------------------------
  // Dispatch

  initial begin
    wait (run_started);
    if (test_name == "egress_latency") begin
      test_egress_latency();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "wheel_queue") begin
      test_wheel_queue();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lookup_burst") begin
      test_lookup_burst();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stale_unlink") begin
      test_stale_unlink();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "wheel_lists") begin
      test_wheel_lists();
      run_finished = 1;
    end
  end
