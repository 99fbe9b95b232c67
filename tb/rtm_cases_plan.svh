// Directed cases: plan

  function automatic bit plan_case(string name);
    return name inside {"plan", "later_deadline", "last_byte", "recycle", "fabric_cut"};
  endfunction

  // A case starts from the first reset, or from a core reset when the cases share one run
  bit plan_chained = 0;

  task automatic plan_start();
    peer_manual = 0;
    if (plan_chained) begin
      core_reset(8);
      wait_open();
      ahb_expect(REG_ID, ID_VALUE);
    end else
      bring_up();
    plan_chained = 1;
  endtask

  // Resend window after a pass end seen at the port, at TICK 600. It opens (T - 1) x K cycles after the pass end,
  // less the 6 cycles by which a pass end may precede its last segment, and closes at T x K + 600 with 60 more
  // cycles for the resend to reach the port.
  function automatic int resend_earliest(int timeout);
    return (timeout - 1) * 600 - 6;
  endfunction

  function automatic int resend_latest(int timeout);
    return timeout * 600 + 600 + 60;
  endfunction

  // ------------------------------------------------------------------
  // A write put back on the wheel for a later deadline of another replica

  task automatic test_later_deadline();
    int first;
    int start;
    int done;
    int gap;
    int nak_delay [3] = '{650, 900, 1150};
    bit restarted [3];
    int ended [3];
    int resent [3];
    plan_start();
    configure(20, 600);
    load_nodes();
    clear_counters();

    // TICK applies from the next slot
    wait_cycles(1300);
    model.settle();
    peer_manual = 1;
    first = next_serial;
    for (int i = 0; i < 3; i++)
      plan_write(16, 4'b0011, {16'b0, 8'(4 + 2 * i), 8'(3 + 2 * i)}, pick_psn());
    for (int i = 0; i < 3; i++)
      for (int r = 0; r < 2; r++)
        wait_passes(first + i, r, 1, 3000, "later deadline");

    // Replica 0 acknowledges everything, replica 1 all but its last segment
    for (int i = 0; i < 3; i++) begin
      send_replica_ack(first + i, 0, 16, 0, ACK_ACCEPTED);
      send_replica_ack(first + i, 1, 15, 0, ACK_ACCEPTED);
    end

    // A NAK for the last segment restarts replica 1 one or two slots after replica 0 was armed, and the
    // resent segment is lost again. The write still rests on replica 0's list.
    start = cycle;
    restarted = '{0, 0, 0};
    ended = '{0, 0, 0};
    resent = '{0, 0, 0};
    done = 0;
    while (done < 3 && cycle - start < 3000) begin
      @(posedge core_clk);
      for (int i = 0; i < 3; i++) begin
        if (!restarted[i] && cycle - start >= nak_delay[i]) begin
          send_replica_ack(first + i, 1, 15, 1, ACK_NAK);
          restarted[i] = 1;
        end
        if (restarted[i] && ended[i] == 0 && model.get(first + i).passes[1] >= 2 && !model.get(first + i).pass_open[1]) begin
          ended[i] = cycle;
          done++;
        end
      end
    end
    if (done < 3)
      fail($sformatf("later deadline: only %0d of 3 NAK restarts ended", done));

    // Replica 1 must be resent at its own deadline
    done = 0;
    while (done < 3 && cycle - ended[2] <= resend_latest(20) + 100) begin
      @(posedge core_clk);
      for (int i = 0; i < 3; i++)
        if (resent[i] == 0 && model.get(first + i).passes[1] >= 3) begin
          resent[i] = cycle;
          done++;
        end
    end
    for (int i = 0; i < 3; i++) begin
      gap = resent[i] - ended[i];
      if (resent[i] == 0)
        fail($sformatf("later deadline: write %0d replica 1 not resent %0d cycles after its pass ended", first + i,
                       cycle - ended[i]));
      else if (gap < resend_earliest(20) || gap > resend_latest(20))
        fail($sformatf("later deadline: write %0d replica 1 resent %0d cycles after its pass ended, allowed %0d to %0d",
                       first + i, gap, resend_earliest(20), resend_latest(20)));
      else
        note($sformatf("later deadline: write %0d NAK after %0d cycles, replica 1 resent %0d cycles after its pass ended",
                       first + i, nak_delay[i], gap));
      if (model.get(first + i).passes[0] != 1)
        fail($sformatf("later deadline: write %0d replica 0 sent %0d times after its final ack", first + i,
                       model.get(first + i).passes[0]));
      if (model.get(first + i).pass_start[1] != 15)
        fail($sformatf("later deadline: write %0d resent from segment %0d, 15 acknowledged", first + i,
                       model.get(first + i).pass_start[1]));
    end

    for (int i = 0; i < 3; i++)
      send_replica_ack(first + i, 1, 16, 0, ACK_ACCEPTED);
    peer_manual = 0;
    wait_idle(3000, "later deadline");
    model.expected[COUNT_RESENDS] += 3;
    check_counters("later deadline");
  endtask

  // ------------------------------------------------------------------
  // last_byte of partial segments through resends and redirects

  int last_byte_planned [int];
  int last_byte_node [int];
  int last_byte_seen [3];
  int full_byte_seen;

  // Pass kinds: 0 first pass, 1 resend to the descriptor's node, 2 after a redirect
  function automatic void check_last_byte(int lane, logic [95:0] header_bits, logic [511:0] data);
    header_t h;
    int serial;
    int kind;
    h = header_bits;
    serial = int'(data[23:0]);
    if (!last_byte_planned.exists(serial))
      return;
    if (int'(h.segment) == int'(model.get(serial).last_segment)) begin
      kind = !h.retransmit ? 0 : int'(h.node) == last_byte_node[serial * 4 + int'(h.replica)] ? 1 : 2;
      last_byte_seen[kind]++;
      if (int'(h.last_byte) != last_byte_planned[serial])
        fail($sformatf("lane %0d: write %0d last segment %0d (pass kind %0d) carries last_byte %0d, intake gave %0d",
                       lane, serial, h.segment, kind, h.last_byte, last_byte_planned[serial]));
    end else begin
      full_byte_seen++;
      if (h.last_byte != 6'd63)
        fail($sformatf("lane %0d: write %0d full segment %0d carries last_byte %0d", lane, serial, h.segment, h.last_byte));
    end
  endfunction

  always @(posedge core_clk) begin
    if (judging && last_byte_planned.num() > 0) begin
      if (egr0_valid && egr0_ready)
        check_last_byte(0, egr0_hdr, egr0_data);
      if (egr1_valid && egr1_ready)
        check_last_byte(1, egr1_hdr, egr1_data);
    end
  end

  task automatic plan_last_byte(int segments, logic [3:0] live, logic [3:0][7:0] nodes, int last_byte);
    plan_write(segments, live, nodes, pick_psn(), -1, last_byte);
    last_byte_planned[next_serial - 1] = last_byte;
    for (int r = 0; r < 4; r++)
      last_byte_node[(next_serial - 1) * 4 + r] = int'(nodes[r]);
  endtask

  task automatic test_last_byte();
    int retransmit_before;
    int redirect_before;
    plan_start();
    configure(1, 600);
    load_nodes();
    clear_counters();
    wait_cycles(1300);
    model.settle();
    round_trip = 100;
    retransmit_before = model.retransmit_passes;
    redirect_before = model.redirect_passes;

    // Nodes 20 to 25 never answer, node 26 acknowledges only the first segment
    for (int n = 20; n <= 25; n++)
      node_dead[n] = 1;
    node_ack_cap[26] = 1;
    full_byte_seen = 0;
    last_byte_seen = '{0, 0, 0};
    plan_last_byte(1, 4'b0001, {8'd0, 8'd0, 8'd0, 8'd20}, 0);
    plan_last_byte(3, 4'b0011, {8'd0, 8'd0, 8'd21, 8'd1}, 17);
    plan_last_byte(8, 4'b0100, {8'd0, 8'd22, 8'd0, 8'd0}, 62);
    plan_last_byte(5, 4'b1000, {8'd23, 8'd0, 8'd0, 8'd0}, 63);
    plan_last_byte(2, 4'b0001, {8'd0, 8'd0, 8'd0, 8'd26}, 31);
    plan_last_byte(64, 4'b0110, {8'd0, 8'd24, 8'd25, 8'd0}, 1);
    plan_last_byte(1, 4'b1001, {8'd3, 8'd0, 8'd0, 8'd2}, 40);
    wait_idle(20000, "last byte");

    note($sformatf("last_byte checked on %0d first, %0d resent and %0d redirected last segments, 63 on %0d others",
                   last_byte_seen[0], last_byte_seen[1], last_byte_seen[2], full_byte_seen));
    if (last_byte_seen[0] < 9 || last_byte_seen[1] < 7 * 3 || last_byte_seen[2] < 7)
      fail("last byte: too few passes of each kind");
    for (int n = 20; n <= 25; n++)
      node_dead[n] = 0;
    node_ack_cap[26] = 1000;
    last_byte_planned.delete();
    model.expected[COUNT_RESENDS] = model.retransmit_passes - retransmit_before;
    model.expected[COUNT_REDIRECTS] = model.redirect_passes - redirect_before;
    check_counters("last byte");
  endtask

  // ------------------------------------------------------------------
  // Sustained egress with a buffer whose every segment has been recycled

  // 256 writes of 8 segments take every slot and, one segment per slice each, every segment of the buffer
  task automatic fill_and_release(string when);
    int first;
    int start;
    peer_manual = 1;
    first = next_serial;
    for (int i = 0; i < 256; i++)
      plan_write(8, 4'b0001, {24'b0, 8'(1 + i % 15)}, pick_psn());
    start = cycle;
    while (!west_empty() && cycle - start < 6000)
      @(posedge core_clk);
    if (model.retained_segments != BUFFER_SEGMENTS)
      fail($sformatf("%s: buffer filled to %0d of %0d segments", when, model.retained_segments, BUFFER_SEGMENTS));
    for (int s = first; s < first + 256; s++)
      wait_passes(s, 0, 1, 3000, when);
    for (int s = first; s < first + 256; s++)
      send_replica_ack(s, 0, 8, 0, ACK_ACCEPTED);
    peer_manual = 0;
    wait_idle(8000, when);
    if (model.retained_segments != 0)
      fail($sformatf("%s: %0d segments still held after every completion", when, model.retained_segments));
  endtask

  task automatic test_recycle();
    int writes;
    int beats_before;
    real rate;
    writes = write_count > 0 ? write_count : 180;
    plan_start();
    configure(8, 1000);
    set_epoch(8'(random_range(1, 255)));
    load_nodes();
    clear_counters();
    model.settle();
    model.exact_once = 1;
    fill_and_release("first recycling");
    fill_and_release("second recycling");

    // The workload of the throughput target, measured from its first completion
    round_trip = 2000;
    coalesce = 4;
    beats_before = model.expected[COUNT_SEGMENTS];
    for (int i = 0; i < writes; i++)
      plan_random_write(8, 64, 3, 1, 15);
    window_armed = 1;
    while (!west_empty())
      @(posedge core_clk);
    window_armed = 0;
    window_active = 0;
    wait_idle(30000, "recycled workload");
    rate = window_cycles > 0 ? real'(window_segments) / real'(window_cycles) : 0.0;
    note($sformatf("egress per cycle after two full recyclings: %0.3f over %0d cycles, %0d segments allocated",
                   rate, window_cycles, model.expected[COUNT_SEGMENTS] - beats_before));
    if (rate < 1.8)
      fail($sformatf("recycled buffer: sustained egress %0.3f segments per cycle, below 1.8", rate));
    if (window_cycles < 4000)
      fail($sformatf("recycled buffer: steady window only %0d cycles long", window_cycles));
    check_counters("recycled workload");

    // The buffer still fills completely after the workload's releases
    fill_and_release("third recycling");
    fill_and_release("fourth recycling");
    note($sformatf("every segment allocated and released 4 times, %0d beats in all", model.expected[COUNT_SEGMENTS]));
    check_counters("recycle");
  endtask

  // ------------------------------------------------------------------
  // A fabric reset in every cycle of a register write: the old or the new value, and nothing else touched

  localparam int PLAN_RW_REGISTERS = 6;
  node_entry_t route_probe;
  realtime last_core_edge = 0;
  bit fabric_reset_low = 0;
  int fabric_reset_quarter = 0;

  always @(posedge core_clk)
    last_core_edge = $realtime;

  // Where the first fabric edge of a reset falls in the core cycle, in quarters
  always @(posedge fabric_clk) begin
    if (!ahb_hresetn && !fabric_reset_low)
      fabric_reset_quarter = int'($floor(($realtime - last_core_edge) / core_period * 4.0)) % 4;
    fabric_reset_low = !ahb_hresetn;
  end

  task automatic test_fabric_cut();
    logic [11:0] targets [PLAN_RW_REGISTERS] = '{REG_EPOCH, REG_TIMEOUT, REG_TICK, REG_NODE_INDEX, REG_NODE_ROUTE,
                                                 REG_NODE_FLAGS};
    logic [31:0] masks [PLAN_RW_REGISTERS] = '{32'hFF, 32'hFF, 32'hFFFF, 32'hFF, 32'((64'd1 << $bits(route_probe.route)) - 1),
                                              32'h3};
    logic [31:0] held [PLAN_RW_REGISTERS];
    logic [31:0] counters [COUNTERS];
    logic [31:0] value;
    logic [31:0] got;
    int response;
    int taken;
    int kept;
    int cut;
    bit [3:0] quarters;
    plan_start();
    configure(8, 1000);
    load_nodes();
    round_trip = 200;

    // Some traffic first, so that every counter that a stray write could clear holds a value
    for (int i = 0; i < 6; i++)
      plan_random_write(1, 8, 3, 1, 15);
    send_ack(0, 8'd200, 0, 0, 24'h0, 8'd1, 8'd0, ACK_UNUSED);
    wait_idle(5000, "fabric cut");
    for (int t = 0; t < PLAN_RW_REGISTERS; t++) begin
      ahb_read(targets[t], got);
      held[t] = got & masks[t];
    end
    for (int i = 0; i < COUNTERS; i++)
      ahb_read(REG_COUNTERS + 12'(4 * i), counters[i]);

    taken = 0;
    kept = 0;
    cut = 0;
    for (int k = 1; k <= 16; k++) begin
      quarters = '0;
      for (int t = 0; t < PLAN_RW_REGISTERS; t++) begin
        do
          value = (held[t] ^ random32()) & masks[t];
        while (value == held[t] || value == 0);
        ahb_set(0, 1, targets[t], value);
        ahb_run(1, k);
        response = ahb_list_response[0];
        quarters[fabric_reset_quarter] = 1;
        if (response == RESP_CUT)
          cut++;

        // The target holds its old or its new value, and no other register moved
        ahb_read(targets[t], got);
        got = got & masks[t];
        if (got == value)
          taken++;
        else if (got == held[t])
          kept++;
        else
          fail($sformatf("fabric reset at edge %0d of a write of %h to %h: reads %h, old value %h", k, value,
                         targets[t], got, held[t]));
        if (response == RESP_OKAY && got != value)
          fail($sformatf("fabric reset at edge %0d: write of %h to %h answered OKAY but not applied", k, value, targets[t]));
        held[t] = got;
        for (int u = 0; u < PLAN_RW_REGISTERS; u++)
          if (u != t) begin
            ahb_read(targets[u], got);
            if ((got & masks[u]) != held[u])
              fail($sformatf("fabric reset at edge %0d of a write to %h: register %h reads %h, held %h", k, targets[t],
                             targets[u], got, held[u]));
          end
        for (int i = 0; i < COUNTERS; i++) begin
          ahb_read(REG_COUNTERS + 12'(4 * i), got);
          if (got != counters[i])
            fail($sformatf("fabric reset at edge %0d of a write to %h: counter %h reads %0d, held %0d", k, targets[t],
                           REG_COUNTERS + 12'(4 * i), got, counters[i]));
        end
        ahb_expect(REG_ID, ID_VALUE);
        ahb_expect(REG_STATUS, 32'h0, 32'h1F);
        ahb_expect(REG_BIST_FAIL_LO, 32'h0);
        ahb_expect(REG_BIST_FAIL_HI, 32'h0);
      end
      note($sformatf("fabric reset at edge %0d: first reset edge in %0d of 4 quarters of the core cycle", k,
                     $countones(quarters)));
    end
    note($sformatf("cut writes: %0d applied, %0d not applied, %0d answered before the reset", taken, kept,
                   PLAN_RW_REGISTERS * 16 - cut));

    // Traffic still runs under the values left behind
    configure(8, 1000);
    set_epoch(8'h5C);
    load_nodes();
    clear_counters();
    model.settle();
    for (int i = 0; i < 10; i++)
      plan_random_write(1, 16, 3, 1, 15);
    wait_idle(8000, "after fabric cuts");
    check_counters("after fabric cuts");
  endtask

  // ------------------------------------------------------------------
  // Dispatch

  initial begin
    wait (run_started);
    if (test_name == "plan") begin
      // The cases together run for about 340,000 cycles
      if (!$test$plusargs("watchdog="))
        watchdog_cycles = 500000;
      test_late_ack();
      test_spare_pair();
      test_later_deadline();
      test_last_byte();
      test_fabric_cut();
      test_recycle();
      test_egress_latency();
      test_wheel_queue();
      test_lookup_burst();
      test_review();
      test_stale_unlink();
      test_wheel_lists();
      test_spare_sweep();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "later_deadline") begin
      test_later_deadline();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "last_byte") begin
      test_last_byte();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "recycle") begin
      test_recycle();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fabric_cut") begin
      test_fabric_cut();
      run_finished = 1;
    end
  end
