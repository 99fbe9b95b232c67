`timescale 1ns/1ps
// Top-level testbench of the retransmission and timeout manager
module rtm_tb;

  import rtm_pkg::*;
  import rtm_ref_pkg::*;
  import rtm_stimulus_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EPOCH = 12'h00C;
  localparam logic [11:0] REG_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_TICK = 12'h014;
  localparam logic [11:0] REG_NODE_INDEX = 12'h020;
  localparam logic [11:0] REG_NODE_ROUTE = 12'h024;
  localparam logic [11:0] REG_NODE_FLAGS = 12'h028;
  localparam logic [11:0] REG_NODE_COMMAND = 12'h02C;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h080;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h084;
  localparam logic [31:0] ID_VALUE = 32'h5254_4D31;

  // AHB responses as the bench records them
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_CUT = 2;
  localparam int RESP_ANY = -1;

  localparam int NEVER = 32'h7fff_ffff;
  localparam int BUFFER_SEGMENTS = 2048;
  localparam int INIT_CYCLES = 256;

  // From the edge that first samples bist_start high to the first edge that sees bist_done: synchroniser 2,
  // idle wait 16, select and clear 2, March C- 5,120, compare pipeline 4, capture 1, hand-back 2, done and
  // its pin register 2
  localparam int BIST_PIN_CYCLES = 5149;

  // Final ack to completion, with no pass of the write left and the completion port ready
  localparam int COMPLETION_CYCLES = 64;

  // Pass end to resend at the port for TIMEOUT 1 and TICK 600: T x K + 600, and a margin for the resend to reach the port
  localparam int QUIET_EXPIRY_CYCLES = 1200 + 600 + 60;

  // Enough parked writes to reach the upper half of the slots
  localparam int PARKED_WRITES = 200;

  // Ports
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         fabric_clk = 0;
  logic         ahb_hresetn = 0;
  logic         desc_valid = 0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         pay_valid = 0;
  logic         pay_ready;
  logic [511:0] pay_data = '0;
  logic [63:0]  pay_side = '0;
  logic         cpl_valid;
  logic         cpl_ready = 0;
  logic [31:0]  cpl_data;
  logic         ack0_valid = 0;
  logic         ack0_ready;
  logic [63:0]  ack0_data = '0;
  logic         ack1_valid = 0;
  logic         ack1_ready;
  logic [63:0]  ack1_data = '0;
  logic         egr0_valid;
  logic         egr0_ready = 0;
  logic [511:0] egr0_data;
  logic [95:0]  egr0_hdr;
  logic         egr1_valid;
  logic         egr1_ready = 0;
  logic [511:0] egr1_data;
  logic [95:0]  egr1_hdr;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic         bist_start = 0;
  logic         bist_done;
  logic [46:0]  bist_fail;

  // Single slave: HREADY returns the slave's own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  rtm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .pay_valid     (pay_valid),
    .pay_ready     (pay_ready),
    .pay_data      (pay_data),
    .pay_side      (pay_side),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .ack0_valid    (ack0_valid),
    .ack0_ready    (ack0_ready),
    .ack0_data     (ack0_data),
    .ack1_valid    (ack1_valid),
    .ack1_ready    (ack1_ready),
    .ack1_data     (ack1_data),
    .egr0_valid    (egr0_valid),
    .egr0_ready    (egr0_ready),
    .egr0_data     (egr0_data),
    .egr0_hdr      (egr0_hdr),
    .egr1_valid    (egr1_valid),
    .egr1_ready    (egr1_ready),
    .egr1_data     (egr1_data),
    .egr1_hdr      (egr1_hdr),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int write_count = 0;
  real core_period = 0.851;
  real fabric_period = 1.25;
  int watchdog_cycles = 200000;
  bit nominal_clocks = 1;

  rtm_ref model = new();
  int errors = 0;
  int cycle = 0;

  // Seeded stimulus; the bench's own choices all come from here
  rtm_stimulus stimulus = new(1);

  function automatic int unsigned random32();
    return stimulus.next();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic bit chance(int permille);
    return stimulus.chance(permille);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    return stimulus.mix(value);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR: [%0d] %s", cycle, message);
    if (errors >= 30) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    void'($value$plusargs("seed=%d", seed));
    #(fabric_period * (0.1 + 0.8 * real'(seed % 97) / 97.0));
    forever begin
      #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
    end
  end

  // ------------------------------------------------------------------
  // West traffic

  logic [127:0] desc_queue [$];
  int pay_serial [$];
  int pay_segments [$];
  int pay_bad_last [$];
  logic [5:0] pay_last_byte [$];
  int pay_beat = 0;
  int west_gap_permille = 0;
  int next_serial = 1;

  function automatic void plan_write(int segments, logic [3:0] live, logic [3:0][7:0] nodes, logic [23:0] start_psn,
                                     int bad_last = -1, int last_byte = -1);
    descriptor_t d;
    d = '0;
    d.reserved = {12'(random32()), random32()};
    d.reserved_count = 2'(random32());
    d.write_id = 16'(next_serial);
    d.last_segment = 6'(segments - 1);
    d.start_psn = start_psn;
    d.live = live;
    d.node0 = nodes[0];
    d.node1 = nodes[1];
    d.node2 = nodes[2];
    d.node3 = nodes[3];
    desc_queue.push_back(d);
    pay_serial.push_back(next_serial);
    pay_segments.push_back(segments);
    pay_bad_last.push_back(bad_last);
    pay_last_byte.push_back(last_byte < 0 ? 6'(random32()) : 6'(last_byte));
    next_serial++;
  endfunction

  function automatic logic [3:0][7:0] pick_nodes(int first, int last);
    return stimulus.nodes(first, last);
  endfunction

  function automatic logic [23:0] pick_psn();
    return stimulus.psn();
  endfunction

  function automatic void plan_random_write(int smallest, int largest, int replicas, int first_node, int last_node);
    plan_write(random_range(smallest, largest), stimulus.live(replicas), stimulus.nodes(first_node, last_node), stimulus.psn());
  endfunction

  function automatic bit west_empty();
    return desc_queue.size() == 0 && pay_serial.size() == 0 && !desc_valid && !pay_valid;
  endfunction

  function automatic void west_flush();
    desc_queue.delete();
    pay_serial.delete();
    pay_segments.delete();
    pay_bad_last.delete();
    pay_last_byte.delete();
    pay_beat = 0;
  endfunction

  // ------------------------------------------------------------------
  // Transport peer: receives egress, acknowledges what arrived in order

  typedef struct packed {
    int          due;
    logic [63:0] data;
    int          key;
    bit          final_ack;
    int          expect_class;
  } ack_item_t;

  ack_item_t ack_queue [2][$];
  ack_item_t ack_current [2];

  int peer_node [int];
  int peer_received [int];
  int peer_acked [int];
  int peer_nak [int];
  bit peer_final [int];
  bit node_dead [256];
  int node_ack_cap [256];

  int round_trip = 300;
  int coalesce = 4;
  bit peer_manual = 0;
  bit nak_enable = 0;
  bit reack_enable = 0;
  int loss_permille = 0;
  int ack_drop_permille = 0;

  // A generation below 0 takes the one of the write that the model has in the slot
  function automatic logic [63:0] make_ack(logic [7:0] slot, int replica, bit nak, logic [23:0] psn, logic [7:0] node, logic [7:0] epoch,
                                           int generation = -1);
    ack_t a;
    a = '0;
    a.reserved = 5'(random32());
    a.slot = slot;
    a.replica = 2'(replica);
    a.nak = nak;
    a.psn = psn;
    a.node = node;
    a.epoch = epoch;
    a.generation = generation < 0 ? model.slot_generation[slot] : 8'(generation);
    return a;
  endfunction

  function automatic void queue_ack(int port, logic [63:0] data, int due, int key, bit final_ack, int expect_class);
    ack_item_t item;
    item.due = due;
    item.data = data;
    item.key = key;
    item.final_ack = final_ack;
    item.expect_class = expect_class;
    ack_queue[port].push_back(item);
  endfunction

  // Directed ack from a test, presented at once
  function automatic void send_ack(int port, logic [7:0] slot, int replica, bit nak, logic [23:0] psn,
                                   logic [7:0] node, logic [7:0] epoch, int expect_class, int generation = -1);
    queue_ack(port, make_ack(slot, replica, nak, psn, node, epoch, generation), cycle, -1, 0, expect_class);
  endfunction

  function automatic void peer_send(int key, header_t h, int last_segment, bit nak);
    int count;
    int port;
    logic [23:0] psn;
    count = peer_received[key];
    psn = h.psn - 24'(h.segment) + 24'(nak ? count : count - 1);
    if (!nak)
      peer_acked[key] = count;
    if (ack_drop_permille > 0 && chance(ack_drop_permille))
      return;
    port = int'(h.slot[0] ^ h.replica[0]);
    queue_ack(port, make_ack(h.slot, h.replica, nak, psn, h.node, h.epoch, int'(h.generation)),
              cycle + round_trip, key,
              !nak && count == last_segment + 1, -1);
  endfunction

  function automatic void peer_receive(int serial, logic [95:0] header_bits);
    header_t h;
    int key;
    int last_segment;
    int count;
    h = header_bits;
    key = serial * 4 + int'(h.replica);
    last_segment = int'(model.get(serial).last_segment);
    if (!peer_node.exists(key) || peer_node[key] != int'(h.node)) begin
      peer_node[key] = int'(h.node);
      peer_received[key] = 0;
      peer_acked[key] = 0;
      peer_nak[key] = -1;
      peer_final[key] = 0;
    end
    if (peer_manual || node_dead[h.node] || peer_final[key])
      return;
    if (loss_permille > 0 && chance(loss_permille))
      return;
    count = peer_received[key];
    if (int'(h.segment) == count) begin
      count++;
      peer_received[key] = count;
      if (count <= node_ack_cap[h.node]
          && (count - peer_acked[key] >= coalesce || count == last_segment + 1 || count == node_ack_cap[h.node]))
        peer_send(key, h, last_segment, 0);
    end else if (int'(h.segment) > count) begin
      if (nak_enable && peer_nak[key] != count && count <= node_ack_cap[h.node]) begin
        peer_nak[key] = count;
        peer_send(key, h, last_segment, 1);
      end
    end else if (reack_enable && count <= node_ack_cap[h.node]
                 && (h.last || (int'(h.segment) % coalesce) == coalesce - 1))
      peer_send(key, h, last_segment, 0);
  endfunction

  // Reset or BIST: the peer forgets every write
  function automatic void peer_flush();
    peer_node.delete();
    peer_received.delete();
    peer_acked.delete();
    peer_nak.delete();
    peer_final.delete();
    ack_queue[0].delete();
    ack_queue[1].delete();
  endfunction

  function automatic bit acks_idle();
    return ack_queue[0].size() == 0 && ack_queue[1].size() == 0 && !ack0_valid && !ack1_valid;
  endfunction

  // Test threads change bist_start on the falling edge, clear of the sampling edge
  logic next_bist_start = 0;

  always @(negedge core_clk)
    bist_start <= next_bist_start;

  // ------------------------------------------------------------------
  // Core-side driver and monitor, one process so the order inside a cycle is fixed

  bit judging = 0;
  int quiet_from = NEVER;
  int quiet_until = NEVER;
  bit quiet_registers = 0;
  bit waiting_open = 0;
  int open_deadline = NEVER;
  int open_cycle = 0;
  int flush_count = 0;
  int reset_low_edges = 0;
  int reset_first_edge = 0;
  int reset_release_edge = 0;
  bit bist_pin_last = 0;
  int bist_pin_edge = 0;
  bit bist_watch = 0;
  bit bist_done_last = 0;
  int bist_done_edge = 0;

  // Port policies: 0 always ready, 1 random, 2 held low
  int egress_ready_mode [2] = '{0, 0};
  int egress_ready_permille = 500;
  int completion_ready_mode = 0;
  int completion_ready_permille = 700;

  // Figures
  int egress_total [2] = '{0, 0};
  int completion_total = 0;
  int first_completion_cycle = 0;
  bit window_armed = 0;
  bit window_active = 0;
  int window_cycles = 0;
  int window_segments = 0;
  // Filling window: STEADY_CYCLES cycles of the throughput window that start STEADY_DELAY
  // cycles after its first completion, while the write slots still fill. Steady window:
  // STEADY_CYCLES cycles that start once every write slot has been busy for STEADY_DELAY
  // cycles in a row, but for up to STEADY_REFILL slots that a completion has just freed and
  // the next write's last payload beat has not yet taken.
  localparam int STEADY_DELAY = 1000;
  localparam int STEADY_REFILL = 2;
  localparam int STEADY_CYCLES = 8000;
  int window_opened = 0;
  int filling_cycles = 0;
  int filling_segments = 0;
  int full_run = 0;
  int steady_opened = 0;
  int steady_cycles = 0;
  int steady_segments = 0;
  int steady_busy_min = rtm_pkg::WRITES;
  int free_segments_min = BUFFER_SEGMENTS;
  int free_block_min [$];
  int busy_slots_max = 0;

  // Output values held while not ready
  logic         egress_waiting [2] = '{0, 0};
  logic [607:0] egress_held [2];
  logic         completion_waiting = 0;
  logic [31:0]  completion_held;

  function automatic void on_egress(int lane, logic [95:0] header_bits, logic [511:0] data);
    string message;
    int serial;
    int replica;
    message = model.egress(lane, header_bits, data, serial, replica);
    if (message != "")
      fail(message);
    egress_total[lane]++;
    if (!(model.get(serial).state inside {STATE_ACTIVE, STATE_COMPLETE}))
      return;
    peer_receive(serial, header_bits);
  endfunction

  // Cycle of the ack that left no live replica of a write unacknowledged
  int final_ack_at [int];
  bit completion_watch = 0;
  int completion_latency_max = 0;

  function automatic void on_ack(int port, logic [63:0] data);
    int serial;
    int kind;
    bit all_done;
    ack_t a;
    a = data;
    kind = model.ack(data, serial);
    if (ack_current[port].expect_class >= 0 && kind != ack_current[port].expect_class)
      fail($sformatf("bench: ack %h on port %0d meant as class %0d, model gives %0d", data, port, ack_current[port].expect_class, kind));
    if (serial >= 0 && model.replica_done(serial, int'(a.replica)))
      peer_final[serial * 4 + int'(a.replica)] = 1;
    if (serial >= 0 && !final_ack_at.exists(serial)) begin
      all_done = 1;
      for (int r = 0; r < 4; r++)
        if (model.get(serial).live[r] && !model.replica_done(serial, r))
          all_done = 0;
      if (all_done)
        final_ack_at[serial] = cycle;
    end
  endfunction

  function automatic void on_completion(logic [31:0] data);
    string message;
    completion_t c;
    int serial;
    c = data;
    serial = model.slot_owner[c.slot];
    message = model.completion(data);
    if (message != "") begin
      fail(message);
      return;
    end
    if (final_ack_at.exists(serial) && completion_watch) begin
      if (cycle - final_ack_at[serial] > completion_latency_max)
        completion_latency_max = cycle - final_ack_at[serial];
      if (cycle - final_ack_at[serial] > COMPLETION_CYCLES)
        fail($sformatf("write %0d in slot %0d completed %0d cycles after its final ack", serial, c.slot, cycle - final_ack_at[serial]));
    end
    completion_total++;
    if (first_completion_cycle == 0)
      first_completion_cycle = cycle;
    if (window_armed && !window_active) begin
      window_active = 1;
      window_opened = cycle;
      note("throughput window opens");
    end
  endfunction

  function automatic void present_ack(int port, bit taken);
    logic busy;
    busy = (port == 0) ? ack0_valid : ack1_valid;
    if (busy && !taken)
      return;
    while (ack_queue[port].size() > 0 && ack_queue[port][0].due <= cycle) begin
      ack_item_t item;
      item = ack_queue[port].pop_front();
      if (item.key >= 0 && peer_final.exists(item.key) && peer_final[item.key])
        continue;
      ack_current[port] = item;
      if (port == 0) begin
        ack0_valid <= 1;
        ack0_data <= item.data;
      end else begin
        ack1_valid <= 1;
        ack1_data <= item.data;
      end
      return;
    end
    if (port == 0)
      ack0_valid <= 0;
    else
      ack1_valid <= 0;
  endfunction

  // First ready and first transfer of desc, ack0 and ack1 after a quiet window
  int port_first_ready [3];
  int port_first_take [3];

  function automatic void start_quiet(int from, bit registers_reset);
    port_first_ready = '{0, 0, 0};
    port_first_take = '{0, 0, 0};
    quiet_from = from;
    quiet_until = NEVER;
    open_deadline = NEVER;
    quiet_registers = registers_reset;
    waiting_open = 0;
  endfunction

  always @(posedge core_clk) begin
    bit desc_taken;
    bit pay_taken;
    bit ack_taken [2];
    bit egress_taken [2];
    bit completion_taken;
    bit quiet;
    cycle++;
    model.now = cycle;

    // Core reset pin, sampled like the synchroniser's first stage
    if (!core_rst_n) begin
      if (reset_low_edges == 0) begin
        reset_first_edge = cycle;
        start_quiet(cycle + 4, 1);
      end
      reset_low_edges++;
    end else if (reset_low_edges > 0) begin
      reset_low_edges = 0;
      reset_release_edge = cycle;
      quiet_until = cycle + 2 + INIT_CYCLES;
      open_deadline = cycle + 270;
    end

    // BIST pin and done
    if (bist_start && !bist_pin_last && judging) begin
      bist_pin_edge = cycle;
      start_quiet(cycle + 8, 0);
      bist_watch = 1;
    end
    bist_pin_last = bist_start;
    if (bist_done && !bist_done_last && bist_watch) begin
      bist_done_edge = cycle;
      bist_watch = 0;
      quiet_until = cycle + INIT_CYCLES - 16;
      open_deadline = cycle + 270;
    end
    bist_done_last = bist_done;

    // Outstanding work is lost once the datapath is held
    if (cycle == quiet_from) begin
      model.flush(quiet_registers);
      peer_flush();
      west_flush();
      desc_valid <= 0;
      pay_valid <= 0;
      ack0_valid <= 0;
      ack1_valid <= 0;
      egress_waiting = '{0, 0};
      completion_waiting = 0;
      flush_count++;
      if (!judging)
        note("first reset has acted");
      judging = 1;
    end
    if (cycle == quiet_until)
      waiting_open = 1;
    quiet = cycle >= quiet_from && cycle < quiet_until;

    if (judging) begin
      // Control outputs are known once reset has acted
      if ($isunknown({desc_ready, pay_ready, ack0_ready, ack1_ready, egr0_valid, egr1_valid, cpl_valid, bist_done}))
        fail("unknown value on a core control output");

      // Ports closed from the datapath reset to the end of the initialisation walk
      if (quiet && (desc_ready || pay_ready || ack0_ready || ack1_ready || egr0_valid || egr1_valid || cpl_valid))
        fail($sformatf("core port open during reset, BIST or the walk: ready %b%b%b%b valid %b%b%b",
                       desc_ready, pay_ready, ack0_ready, ack1_ready, egr0_valid, egr1_valid, cpl_valid));
      if (quiet && quiet_registers && (bist_done || bist_fail != '0))
        fail("bist_done or bist_fail still high after a core reset");
      if (waiting_open && desc_ready && ack0_ready && ack1_ready) begin
        waiting_open = 0;
        open_cycle = cycle;
        note($sformatf("ports open, %0d cycles after the quiet window", cycle - quiet_until));
      end
      if (cycle >= quiet_until) begin
        if (port_first_ready[0] == 0 && desc_ready)
          port_first_ready[0] = cycle;
        if (port_first_ready[1] == 0 && ack0_ready)
          port_first_ready[1] = cycle;
        if (port_first_ready[2] == 0 && ack1_ready)
          port_first_ready[2] = cycle;
        if (port_first_take[0] == 0 && desc_valid && desc_ready)
          port_first_take[0] = cycle;
        if (port_first_take[1] == 0 && ack0_valid && ack0_ready)
          port_first_take[1] = cycle;
        if (port_first_take[2] == 0 && ack1_valid && ack1_ready)
          port_first_take[2] = cycle;
      end
      if (waiting_open && cycle > open_deadline) begin
        waiting_open = 0;
        fail("core ports still closed 270 cycles after the reset or BIST ended");
      end
    end

    // Transfers of this edge
    desc_taken = desc_valid && desc_ready;
    pay_taken = pay_valid && pay_ready;
    ack_taken[0] = ack0_valid && ack0_ready;
    ack_taken[1] = ack1_valid && ack1_ready;
    egress_taken[0] = egr0_valid && egr0_ready;
    egress_taken[1] = egr1_valid && egr1_ready;
    completion_taken = cpl_valid && cpl_ready;

    if (judging && !quiet) begin
      if (desc_taken) begin
        model.descriptor(desc_data);
        void'(desc_queue.pop_front());
      end
      if (pay_taken) begin
        model.payload(pay_data, pay_side);
        pay_beat++;
        if (pay_beat == pay_segments[0]) begin
          void'(pay_serial.pop_front());
          void'(pay_segments.pop_front());
          void'(pay_bad_last.pop_front());
          void'(pay_last_byte.pop_front());
          pay_beat = 0;
        end
      end
      if (ack_taken[0])
        on_ack(0, ack0_data);
      if (ack_taken[1])
        on_ack(1, ack1_data);
      if (egress_taken[0])
        on_egress(0, egr0_hdr, egr0_data);
      if (egress_taken[1])
        on_egress(1, egr1_hdr, egr1_data);
      if (completion_taken)
        on_completion(cpl_data);

      // A held output keeps its value until it is taken
      if (egress_waiting[0] && (!egr0_valid || {egr0_hdr, egr0_data} != egress_held[0]))
        fail("egress 0 changed a segment that was not taken");
      if (egress_waiting[1] && (!egr1_valid || {egr1_hdr, egr1_data} != egress_held[1]))
        fail("egress 1 changed a segment that was not taken");
      if (completion_waiting && (!cpl_valid || cpl_data != completion_held))
        fail("completion changed before it was taken");
      egress_waiting[0] = egr0_valid && !egr0_ready;
      egress_held[0] = {egr0_hdr, egr0_data};
      egress_waiting[1] = egr1_valid && !egr1_ready;
      egress_held[1] = {egr1_hdr, egr1_data};
      completion_waiting = cpl_valid && !cpl_ready;
      completion_held = cpl_data;

      // Throughput window and buffer figures
      if (window_active) begin
        window_cycles++;
        window_segments += int'(egress_taken[0]) + int'(egress_taken[1]);
        if (cycle >= window_opened + STEADY_DELAY && filling_cycles < STEADY_CYCLES) begin
          filling_cycles++;
          filling_segments += int'(egress_taken[0]) + int'(egress_taken[1]);
        end
        if (steady_opened == 0) begin
          full_run = (model.busy_slots >= rtm_pkg::WRITES - STEADY_REFILL) ? full_run + 1 : 0;
          if (full_run == STEADY_DELAY)
            steady_opened = cycle;
        end else if (steady_cycles < STEADY_CYCLES) begin
          steady_cycles++;
          steady_segments += int'(egress_taken[0]) + int'(egress_taken[1]);
          if (model.busy_slots < steady_busy_min)
            steady_busy_min = model.busy_slots;
        end
        if (window_cycles % 2048 == 1)
          free_block_min.push_back(BUFFER_SEGMENTS);
        if (BUFFER_SEGMENTS - model.retained_segments < free_block_min[$])
          free_block_min[$] = BUFFER_SEGMENTS - model.retained_segments;
      end
      if (BUFFER_SEGMENTS - model.retained_segments < free_segments_min)
        free_segments_min = BUFFER_SEGMENTS - model.retained_segments;
      if (model.busy_slots > busy_slots_max)
        busy_slots_max = model.busy_slots;
    end

    // Descriptor stream
    if (!desc_valid || desc_taken) begin
      if (desc_queue.size() > 0 && judging && !(west_gap_permille > 0 && chance(west_gap_permille))) begin
        desc_valid <= 1;
        desc_data <= desc_queue[0];
      end else
        desc_valid <= 0;
    end

    // Payload stream
    if (!pay_valid || pay_taken) begin
      if (pay_serial.size() > 0 && judging && !(west_gap_permille > 0 && chance(west_gap_permille))) begin
        sideband_t side;
        bit final_beat;
        final_beat = (pay_beat == pay_segments[0] - 1);
        side = '0;
        side.reserved = {25'(random32()), random32()};
        side.last = final_beat ^ (pay_beat == pay_bad_last[0]);
        side.last_byte = final_beat ? pay_last_byte[0] : 6'd63;
        pay_valid <= 1;
        pay_data <= stimulus.payload(pay_serial[0], pay_beat, DATA_MARK);
        pay_side <= side;
      end else
        pay_valid <= 0;
    end

    // Acks, egress ready and completion ready
    if (judging) begin
      present_ack(0, ack_taken[0]);
      present_ack(1, ack_taken[1]);
    end
    egr0_ready <= egress_ready_mode[0] == 0 || (egress_ready_mode[0] == 1 && chance(egress_ready_permille));
    egr1_ready <= egress_ready_mode[1] == 0 || (egress_ready_mode[1] == 1 && chance(egress_ready_permille));
    cpl_ready <= completion_ready_mode == 0 || (completion_ready_mode == 1 && chance(completion_ready_permille));

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d core cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master and protocol checks

  int fabric_cycle = 0;
  bit fabric_reset_seen = 0;
  bit ahb_error_first = 0;

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (judging) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown HREADYOUT or HRESP");
      // In reset the slave answers ready and OKAY
      if (fabric_reset_seen && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("HREADYOUT %b HRESP %b during the fabric reset", ahb_hreadyout, ahb_hresp));
      // An ERROR response takes two cycles
      if (!fabric_reset_seen && ahb_hresp && ahb_hreadyout && !ahb_error_first)
        fail("ERROR response without its first, not-ready cycle");
      if (!fabric_reset_seen && ahb_error_first && !ahb_hresp)
        fail("ERROR response dropped after its first cycle");
    end
    ahb_error_first = ahb_hresp && !ahb_hreadyout;
    fabric_reset_seen = !ahb_hresetn;
  end

  // One pipelined sequence of up to four transfers
  localparam int AHB_LIST = 4;
  logic [11:0] ahb_list_address [AHB_LIST];
  logic        ahb_list_write [AHB_LIST];
  logic [31:0] ahb_list_wdata [AHB_LIST];
  logic [2:0]  ahb_list_size [AHB_LIST];
  logic [1:0]  ahb_list_trans [AHB_LIST];
  logic [31:0] ahb_list_rdata [AHB_LIST];
  int          ahb_list_response [AHB_LIST];
  int          ahb_list_waits [AHB_LIST];

  function automatic void ahb_set(int index, bit write, logic [11:0] address, logic [31:0] wdata,
                                  logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    ahb_list_address[index] = address;
    ahb_list_write[index] = write;
    ahb_list_wdata[index] = wdata;
    ahb_list_size[index] = size;
    ahb_list_trans[index] = trans;
    ahb_list_response[index] = RESP_CUT;
    ahb_list_waits[index] = 0;
  endfunction

  // Master outputs change on the falling edge, half a cycle clear of the slave's sampling edge
  logic        next_hsel = 0;
  logic [11:0] next_haddr = '0;
  logic [1:0]  next_htrans = '0;
  logic        next_hwrite = 0;
  logic [2:0]  next_hsize = 3'd2;
  logic [31:0] next_hwdata = '0;
  logic        next_hresetn = 0;

  always @(negedge fabric_clk) begin
    ahb_hsel <= next_hsel;
    ahb_haddr <= next_haddr;
    ahb_htrans <= next_htrans;
    ahb_hwrite <= next_hwrite;
    ahb_hsize <= next_hsize;
    ahb_hwdata <= next_hwdata;
    ahb_hresetn <= next_hresetn;
  end

  function automatic void ahb_drive_address(int index);
    if (index < 0) begin
      next_hsel = 0;
      next_htrans = 2'b00;
    end else begin
      next_hsel = 1;
      next_htrans = ahb_list_trans[index];
      next_haddr = ahb_list_address[index];
      next_hwrite = ahb_list_write[index];
      next_hsize = ahb_list_size[index];
    end
  endfunction

  // At the nominal clocks a served transfer waits at least 6 cycles for the two synchronisers and the
  // core's access
  function automatic void check_waits(int index);
    if (nominal_clocks && ahb_list_response[index] == RESP_OKAY && ahb_list_waits[index] < 6)
      fail($sformatf("AHB %s of %h took %0d wait states", ahb_list_write[index] ? "write" : "read",
                     ahb_list_address[index], ahb_list_waits[index]));
  endfunction

  // Runs transfers 0..count-1 back to back; reset_at > 0 asserts the fabric reset after that many edges,
  // whether or not the transfers have finished by then
  task automatic ahb_execute(int count, int reset_at);
    int on_bus;
    int in_data;
    int issued;
    int finished;
    int edges;
    int waits;
    ahb_drive_address(0);
    on_bus = 0;
    issued = 1;
    in_data = -1;
    finished = 0;
    edges = 0;
    waits = 0;
    while (finished < count || edges < reset_at) begin
      @(posedge fabric_clk);
      edges++;
      if (edges == reset_at) begin
        fabric_reset(2);
        return;
      end
      if (finished >= count)
        continue;
      if (ahb_hreadyout) begin
        if (in_data >= 0) begin
          ahb_list_rdata[in_data] = ahb_hrdata;
          ahb_list_response[in_data] = ahb_hresp ? RESP_ERROR : RESP_OKAY;
          ahb_list_waits[in_data] = waits;
          finished++;
          if (ahb_list_trans[in_data][1])
            check_waits(in_data);
          // IDLE and BUSY get a zero-wait OKAY
          if (ahb_list_trans[in_data][1] == 0 && (waits != 0 || ahb_hresp))
            fail($sformatf("IDLE or BUSY transfer answered after %0d waits, HRESP %b", waits, ahb_hresp));
        end
        waits = 0;
        in_data = on_bus;
        if (in_data >= 0 && ahb_list_write[in_data])
          next_hwdata = ahb_list_wdata[in_data];
        if (issued < count) begin
          ahb_drive_address(issued);
          on_bus = issued;
          issued++;
        end else begin
          ahb_drive_address(-1);
          on_bus = -1;
        end
      end else begin
        waits++;
        if (waits > 64) begin
          fail($sformatf("AHB transfer to %h hangs", ahb_list_address[in_data < 0 ? 0 : in_data]));
          ahb_drive_address(-1);
          return;
        end
      end
    end
  endtask

  // Fabric reset for a number of fabric edges; returns right after the last edge that samples it low, and
  // the reset rises on the falling edge that follows
  task automatic fabric_reset(int edges);
    next_hresetn = 0;
    ahb_drive_address(-1);
    repeat (edges) @(posedge fabric_clk);
    next_hresetn = 1;
  endtask

  function automatic string response_name(int response);
    return response == RESP_OKAY ? "OKAY" : response == RESP_ERROR ? "ERROR" : "cut by reset";
  endfunction

  // ------------------------------------------------------------------
  // Register agent: every register operation runs in this one process, callers hand it over and wait

  localparam int OP_RUN = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_NODE_WRITE = 3;
  localparam int OP_NODE_CHECK = 4;
  localparam int OP_LOAD_NODES = 5;
  localparam int OP_CHECK_COUNTERS = 6;
  localparam int OP_CLEAR_COUNTERS = 7;

  int          op_kind;
  logic [11:0] op_address;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  int          op_response;
  int          op_count;
  int          op_reset_at;
  int          op_reset_before;
  bit          op_check;
  string       op_label;
  bit          op_pending = 0;
  logic [31:0] op_result;

  int counter_below [COUNTERS];
  int counter_above [COUNTERS];

  task automatic agent_write(logic [11:0] address, logic [31:0] data, int expect_response);
    ahb_set(0, 1, address, data);
    ahb_execute(1, 0);
    if (expect_response != RESP_ANY && ahb_list_response[0] != expect_response)
      fail($sformatf("AHB write %h to %h: %s, expected %s", data, address, response_name(ahb_list_response[0]),
                     response_name(expect_response)));
  endtask

  task automatic agent_read(logic [11:0] address, int expect_response, bit check, logic [31:0] value, logic [31:0] mask);
    ahb_set(0, 0, address, '0);
    ahb_execute(1, 0);
    op_result = ahb_list_rdata[0];
    if (expect_response != RESP_ANY && ahb_list_response[0] != expect_response)
      fail($sformatf("AHB read of %h: %s, expected %s", address, response_name(ahb_list_response[0]),
                     response_name(expect_response)));
    else if (check && ahb_list_response[0] == RESP_OKAY && (op_result & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, op_result, value, mask));
  endtask

  task automatic agent_node_write(int index, bit valid, bit spare, logic [31:0] route);
    agent_write(REG_NODE_INDEX, 32'(index), RESP_OKAY);
    agent_write(REG_NODE_ROUTE, route, RESP_OKAY);
    agent_write(REG_NODE_FLAGS, {30'b0, spare, valid}, RESP_OKAY);
    agent_write(REG_NODE_COMMAND, 32'h1, RESP_OKAY);
    if (ahb_list_response[0] == RESP_OKAY)
      model.node_write(index, valid, spare, route);
  endtask

  // The agent starts on a fabric edge, so its address phases begin right after one
  initial forever begin
    @(posedge fabric_clk);
    if (!op_pending)
      continue;
    case (op_kind)
      OP_RUN: begin
        if (op_reset_before > 0)
          fabric_reset(op_reset_before);
        ahb_execute(op_count, op_reset_at);
      end
      OP_WRITE:
        agent_write(op_address, op_data, op_response);
      OP_READ:
        agent_read(op_address, op_response, op_check, op_data, op_mask);
      OP_NODE_WRITE:
        agent_node_write(int'(op_address), op_data[0], op_data[1], op_mask);
      OP_NODE_CHECK: begin
        agent_write(REG_NODE_INDEX, 32'(op_address), RESP_OKAY);
        agent_write(REG_NODE_COMMAND, 32'h2, RESP_OKAY);
        agent_read(REG_NODE_ROUTE, RESP_OKAY, 1, model.node_route[op_address], '1);
        agent_read(REG_NODE_FLAGS, RESP_OKAY, 1, {30'b0, model.node_spare[op_address], model.node_valid[op_address]}, 32'h3);
      end
      OP_LOAD_NODES: begin
        // Nodes 1 to 15 carry replicas, 40 to 43 are spares
        for (int n = 1; n <= 15; n++)
          agent_node_write(n, 1, 0, node_route_of(n));
        for (int n = 40; n <= 43; n++)
          agent_node_write(n, 1, 1, node_route_of(n));
      end
      OP_CHECK_COUNTERS:
        for (int i = 0; i < COUNTERS; i++) begin
          agent_read(REG_COUNTERS + 12'(4 * i), RESP_OKAY, 0, '0, '0);
          if (int'(op_result) < model.expected[i] - counter_below[i] || int'(op_result) > model.expected[i] + counter_above[i])
            fail($sformatf("%s: counter %h reads %0d, expected %0d (-%0d/+%0d)", op_label, REG_COUNTERS + 12'(4 * i),
                           op_result, model.expected[i], counter_below[i], counter_above[i]));
        end
      OP_CLEAR_COUNTERS: begin
        for (int i = 0; i < COUNTERS; i++)
          agent_write(REG_COUNTERS + 12'(4 * i), random32(), RESP_OKAY);
        model.clear_counters();
        foreach (counter_below[i]) begin
          counter_below[i] = 0;
          counter_above[i] = 0;
        end
      end
      default:
        fail("register agent: unknown operation");
    endcase
    op_pending = 0;
  end

  task automatic register_op(int kind, logic [11:0] address = '0, logic [31:0] data = '0, logic [31:0] mask = '0,
                             int response = RESP_OKAY, bit check = 0);
    op_kind = kind;
    op_address = address;
    op_data = data;
    op_mask = mask;
    op_response = response;
    op_check = check;
    op_pending = 1;
    while (op_pending)
      @(posedge core_clk);
  endtask

  // reset_before > 0 puts the fabric in reset for that many edges, the first address phase follows at once
  task automatic ahb_run(int count, int reset_at = 0, int reset_before = 0);
    op_count = count;
    op_reset_at = reset_at;
    op_reset_before = reset_before;
    register_op(OP_RUN);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, int expect_response = RESP_OKAY);
    register_op(OP_WRITE, address, data, '0, expect_response);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input int expect_response = RESP_OKAY);
    register_op(OP_READ, address, '0, '0, expect_response);
    data = op_result;
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
    register_op(OP_READ, address, value, mask, RESP_OKAY, 1);
  endtask

  task automatic set_epoch(logic [7:0] value);
    model.epoch_begin(value);
    ahb_write(REG_EPOCH, 32'(value));
    model.epoch_end();
  endtask

  task automatic configure(int timeout, int tick);
    ahb_write(REG_TIMEOUT, 32'(timeout));
    ahb_write(REG_TICK, 32'(tick));
  endtask

  task automatic node_write(int index, bit valid, bit spare, logic [31:0] route);
    register_op(OP_NODE_WRITE, 12'(index), {30'b0, spare, valid}, route);
  endtask

  task automatic node_check(int index);
    register_op(OP_NODE_CHECK, 12'(index));
  endtask

  function automatic logic [31:0] node_route_of(int index);
    return mix(32'(index) + 32'h5eed_0000);
  endfunction

  task automatic load_nodes();
    register_op(OP_LOAD_NODES);
  endtask

  task automatic check_counters(string when);
    op_label = when;
    register_op(OP_CHECK_COUNTERS);
  endtask

  task automatic clear_counters();
    register_op(OP_CLEAR_COUNTERS);
  endtask

  // ------------------------------------------------------------------
  // Sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_open();
    while (cycle < quiet_until || waiting_open)
      @(posedge core_clk);
  endtask

  // Waits until every planned write has completed and the ports are idle
  task automatic wait_idle(int limit, string when);
    int start;
    start = cycle;
    while (!(west_empty() && model.outstanding_count() == 0 && acks_idle())) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic not finished after %0d cycles, %0d writes held, west %0d/%0d, acks %0d/%0d",
                       when, limit, model.outstanding_count(), desc_queue.size(), pay_serial.size(),
                       ack_queue[0].size(), ack_queue[1].size()));
        void'(model.report_outstanding(8));
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_passes(int serial, int replica, int passes, int limit, string what);
    int start;
    start = cycle;
    while (!(model.get(serial).passes[replica] >= passes && !model.get(serial).pass_open[replica])) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: write %0d replica %0d has not finished pass %0d after %0d cycles", what, serial, replica, passes, limit));
        return;
      end
    end
  endtask

  task automatic wait_pass_start(int serial, int replica, int passes, int limit, string what);
    int start;
    start = cycle;
    while (!(model.get(serial).passes[replica] >= passes)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: write %0d replica %0d has not started pass %0d after %0d cycles", what, serial, replica, passes, limit));
        return;
      end
    end
  endtask

  task automatic wait_acks_taken(int limit);
    int start;
    start = cycle;
    while (!acks_idle()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("acks not taken");
        return;
      end
    end
    wait_cycles(2);
  endtask

  // Both resets at their minimum lengths, from whatever state the simulator starts in
  task automatic bring_up();
    release_resets();
    wait_open();
    ahb_expect(REG_ID, ID_VALUE);
  endtask

  // Core reset pin low for a number of cycles, asserted and released between edges
  task automatic core_reset(int cycles);
    #(core_period * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
    core_rst_n = 0;
    #(core_period * real'(cycles));
    core_rst_n = 1;
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Start and end cycles of each pass, by (serial * 4 + replica) * 16 + pass
  int pass_started_at [int];
  int pass_ended_at [int];

  task automatic release_resets();
    fork
      begin
        repeat (2) @(posedge fabric_clk);
        next_hresetn = 1;
      end
      begin
        repeat (8) @(posedge core_clk);
        #(core_period * (0.2 + 0.6 * real'(random_range(0, 99)) / 100.0));
        core_rst_n = 1;
      end
    join
  endtask

  task automatic pulse_bist_pin();
    @(posedge core_clk);
    next_bist_start = 1;
    repeat (4) @(posedge core_clk);
    next_bist_start = 0;
  endtask

  task automatic wait_bist_done(int since, int limit);
    while (bist_done_edge <= since) begin
      @(posedge core_clk);
      if (cycle - since > limit) begin
        fail($sformatf("BIST not done %0d cycles after its start", limit));
        return;
      end
    end
  endtask

  // Macro numbering from RTM interface specification, section BIST results
  function automatic int bist_macro_number(string path);
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++)
        if (path == $sformatf("g_slice[%0d].u_slice.g_data[%0d].u_data", s, k))
          return 5 * s + k;
      if (path == $sformatf("g_slice[%0d].u_slice.u_link", s))
        return 5 * s + 4;
    end
    if (path == "u_tracker.u_write_table")
      return 40;
    for (int r = 0; r < 4; r++)
      if (path == $sformatf("u_tracker.g_replica[%0d].u_replica_table", r))
        return 41 + r;
    if (path == "u_wheel.u_slot_table")
      return 45;
    if (path == "u_membership.u_node_table")
      return 46;
    return -1;
  endfunction

  task automatic check_bist_result(logic [46:0] mask);
    logic [31:0] low;
    logic [31:0] high;
    if (bist_done !== 1'b1)
      fail($sformatf("bist_done %b at the result check", bist_done));
    if (bist_fail !== mask)
      fail($sformatf("bist_fail %h, expected %h", bist_fail, mask));
    ahb_read(REG_BIST_FAIL_LO, low);
    ahb_read(REG_BIST_FAIL_HI, high);
    $display("BIST_REGISTERS fail_mask %h", {high, low});
    if ({high, low} !== {17'b0, mask})
      fail($sformatf("BIST_FAIL_HI %h BIST_FAIL_LO %h, expected %h", high, low, {17'b0, mask}));
    ahb_expect(REG_STATUS, {27'b0, |mask, 1'b1, 1'b0, 2'b00}, 32'h1C);
  endtask

  // Transfers offered during an initialisation walk, taken in its first open cycle
  task automatic offer_during_walk(logic [7:0] slot0, logic [7:0] slot1, logic [63:0] extra0 = '0, bit use_extra = 0);
    plan_write(1, 4'b0001, {8'd0, 8'd0, 8'd0, 8'd0}, 24'h000100);
    if (use_extra)
      queue_ack(0, extra0, cycle, -1, 0, ACK_UNUSED);
    else
      send_ack(0, slot0, 0, 0, 24'h10, 8'd1, 8'd0, ACK_UNUSED);
    send_ack(1, slot1, 1, 0, 24'h10, 8'd2, 8'd0, ACK_UNUSED);
  endtask

  task automatic check_first_open_cycle(string when);
    string names [3] = '{"desc", "ack0", "ack1"};
    for (int p = 0; p < 3; p++)
      if (port_first_ready[p] == 0 || port_first_take[p] != port_first_ready[p])
        fail($sformatf("%s: %s ready first at %0d, transfer at %0d", when, names[p], port_first_ready[p], port_first_take[p]));
  endtask

  // The final ack of some replica still outstanding, for a slot that a reset is about to free
  function automatic logic [63:0] pending_final_ack();
    foreach (model.writes[serial]) begin
      write_t w;
      w = model.writes[serial];
      if (w.state == STATE_ACTIVE && w.bound)
        for (int r = 0; r < 4; r++)
          if (w.live[r] && w.epoch_known[r] && w.acked[r] != w.last_segment + 1)
            return make_ack(w.slot, r, 0, w.start_psn + 24'(w.last_segment), w.node[r], w.epoch[r], int'(w.generation));
    end
    return make_ack(8'd9, 0, 0, 24'h0, 8'd1, 8'd0);
  endfunction

  function automatic int ack_port(int serial, int replica);
    return int'(model.get(serial).slot[0]) ^ (replica & 1);
  endfunction

  function automatic void send_replica_ack(int serial, int replica, int count, bit nak, int expect_class,
                                           int node = -1, int epoch = -1);
    write_t w;
    w = model.get(serial);
    send_ack(ack_port(serial, replica), w.slot, replica, nak, w.start_psn + 24'(nak ? count : count - 1),
             node < 0 ? w.node[replica] : 8'(node), epoch < 0 ? w.epoch[replica] : 8'(epoch), expect_class,
             int'(w.generation));
  endfunction

  // ------------------------------------------------------------------
  // Sustained workload, then the whole buffer and every slot taken at once

  task automatic test_workload();
    int writes;
    int first;
    int extra;
    real rate;
    writes = write_count > 0 ? write_count : 180;
    bring_up();
    configure(8, 1000);
    set_epoch(8'(random_range(1, 255)));
    load_nodes();
    clear_counters();
    model.settle();
    model.exact_once = 1;
    round_trip = 2000;
    coalesce = 4;

    // Steady window: from the first completion until intake has nothing left to offer
    for (int i = 0; i < writes; i++)
      plan_random_write(8, 64, 3, 1, 15);
    window_armed = 1;
    while (!west_empty())
      @(posedge core_clk);
    window_armed = 0;
    window_active = 0;
    wait_idle(30000, "workload");
    rate = window_cycles > 0 ? real'(window_segments) / real'(window_cycles) : 0.0;
    $display("FIGURE egress_per_cycle %0.3f", rate);
    $display("FIGURE egress_window_cycles %0d", window_cycles);
    $display("FIGURE free_segments_min %0d", free_segments_min);
    foreach (free_block_min[i])
      note($sformatf("lowest free-segment proxy in window block %0d: %0d", i, free_block_min[i]));
    $display("FIGURE busy_slots_max %0d", busy_slots_max);
    if (rate < 1.8)
      fail($sformatf("sustained egress %0.3f segments per cycle, below 1.8", rate));
    if (window_cycles < 4000)
      fail($sformatf("steady window only %0d cycles long", window_cycles));
    check_counters("workload");

    // Right after the last completion, long before any deadline: 256 writes of 8 segments must all fit
    peer_manual = 1;
    first = next_serial;
    for (int i = 0; i < 256; i++)
      plan_write(8, 4'b0001, {24'b0, 8'(1 + i % 15)}, pick_psn());
    for (int i = 0; i < 4000 && !west_empty(); i++)
      @(posedge core_clk);
    if (!west_empty())
      fail($sformatf("intake stalled with %0d writes left, after every slot was released", pay_serial.size()));
    for (int s = first; s < first + 256; s++)
      wait_passes(s, 0, 1, 3000, "full buffer");
    if (model.busy_slots != 256)
      fail($sformatf("%0d slots busy, expected 256", model.busy_slots));

    // Nothing is left for one more write
    plan_write(8, 4'b0001, {24'b0, 8'd2}, pick_psn());
    extra = next_serial - 1;
    wait_cycles(600);
    if (model.get(extra).state != STATE_NONE)
      fail("a descriptor was taken with every slot busy");

    // Release everything; the waiting write then goes through
    for (int s = first; s < first + 256; s++)
      send_replica_ack(s, 0, 8, 0, ACK_ACCEPTED);
    peer_manual = 0;
    round_trip = 100;
    wait_idle(6000, "full buffer");
    check_counters("full buffer");

    // Completions go out while every stream context holds a pass of another write
    configure(120, 1175);
    model.settle();
    peer_manual = 1;
    first = next_serial;
    for (int i = 0; i < PARKED_WRITES; i++)
      plan_write(1, 4'b0001, {24'b0, 8'(1 + i % 15)}, pick_psn());
    for (int s = first; s < first + PARKED_WRITES; s++)
      wait_passes(s, 0, 1, 4000, "parked writes");
    extra = next_serial;
    for (int i = 0; i < 4; i++)
      plan_write(64, 4'b1111, pick_nodes(1, 15), pick_psn());
    for (int s = extra; s < extra + 4; s++)
      for (int r = 0; r < 4; r++)
        wait_pass_start(s, r, 1, 2000, "streams in every context");
    egress_ready_mode = '{2, 2};
    completion_watch = 1;
    for (int s = first; s < first + PARKED_WRITES; s++) begin
      send_replica_ack(s, 0, 1, 0, ACK_ACCEPTED);
      wait_cycles(32);
    end
    wait_cycles(COMPLETION_CYCLES);
    for (int s = first; s < first + PARKED_WRITES; s++)
      if (model.get(s).state != STATE_COMPLETE)
        fail($sformatf("write %0d in slot %0d not completed while other streams run", s, model.get(s).slot));
    $display("FIGURE completion_latency_max %0d", completion_latency_max);
    completion_watch = 0;
    egress_ready_mode = '{0, 0};
    for (int s = extra; s < extra + 4; s++)
      for (int r = 0; r < 4; r++)
        wait_passes(s, r, 1, 3000, "streams in every context");
    for (int s = extra; s < extra + 4; s++)
      for (int r = 0; r < 4; r++)
        send_replica_ack(s, r, 64, 0, ACK_ACCEPTED);
    peer_manual = 0;
    wait_idle(3000, "streams in every context");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Writes of 1 to 4 segments: the rate that per-write table costs allow
  task automatic test_short();
    int writes;
    real rate;
    writes = write_count > 0 ? write_count : 400;
    bring_up();
    configure(8, 1000);
    load_nodes();
    clear_counters();
    model.exact_once = 1;
    round_trip = 500;
    for (int i = 0; i < writes; i++)
      plan_random_write(1, 4, 3, 1, 15);
    window_armed = 1;
    while (!west_empty())
      @(posedge core_clk);
    window_armed = 0;
    window_active = 0;
    wait_idle(20000, "short writes");
    rate = window_cycles > 0 ? real'(window_segments) / real'(window_cycles) : 0.0;
    $display("FIGURE short_egress_per_cycle %0.3f", rate);
    $display("FIGURE short_writes_per_cycle %0.4f", rate / 7.5);
    $display("FIGURE short_window_cycles %0d", window_cycles);
    // The filling figure needs the whole filling window, about 1,100 writes or more
    if (filling_cycles == STEADY_CYCLES)
      $display("FIGURE short_filling_egress_per_cycle %0.3f", real'(filling_segments) / real'(filling_cycles));
    else
      note($sformatf("no filling figure: the run reached %0d of the window's %0d cycles", filling_cycles, STEADY_CYCLES));
    // The steady figure needs the whole steady window, about 2,500 writes or more
    if (steady_cycles == STEADY_CYCLES) begin
      $display("FIGURE short_steady_egress_per_cycle %0.3f", real'(steady_segments) / real'(steady_cycles));
      $display("FIGURE short_steady_start_after_first_completion %0d", steady_opened - window_opened);
      $display("FIGURE short_steady_busy_slots_min %0d", steady_busy_min);
    end else
      note($sformatf("no steady figure: the run reached %0d of the window's %0d cycles", steady_cycles, STEADY_CYCLES));
    if (window_cycles < 1000)
      fail($sformatf("steady window only %0d cycles long", window_cycles));
    check_counters("short writes");
    quiet_expiries();
  endtask

  // Restarted passes, a walk that puts every write back on the wheel and completions during that walk, then
  // one write on dead nodes whose expiry must still come within T x K + 600 of its pass end.
  task automatic quiet_expiries();
    int s;
    int first;
    int ended;
    int retransmit_before;
    int restarts;
    model.exact_once = 0;
    restarts = 0;
    retransmit_before = model.retransmit_passes;
    round_trip = 1;
    for (int n = 20; n <= 22; n++)
      node_dead[n] = 1;
    for (int round = 0; round < 3; round++) begin
      configure(3, 100);
      model.settle();
      peer_manual = 1;
      first = next_serial;
      for (int i = 0; i < 64; i++)
        plan_write(1, 4'b0001, {24'b0, 8'(1 + i % 15)}, pick_psn());
      for (int w = first; w < first + 64; w++)
        wait_passes(w, 0, 1, 4000, "expiry burst");

      // Restarted passes move every deadline past the list the writes rest on
      configure(30, 100);
      model.settle();
      for (int w = first; w < first + 64; w++)
        send_replica_ack(w, 0, 0, 1, ACK_NAK);
      for (int w = first; w < first + 64; w++)
        wait_passes(w, 0, 2, 4000, "expiry burst");
      restarts += 64;
      for (int w = first; w < first + 64; w++) begin
        send_replica_ack(w, 0, 1, 0, ACK_ACCEPTED);
        wait_cycles(24);
      end
      peer_manual = 0;
      wait_idle(8000, "expiry burst");

      // One write on dead nodes
      configure(1, 100);
      model.settle();
      plan_write(2, 4'b0111, {8'd0, 8'd22, 8'd21, 8'd20}, pick_psn());
      s = next_serial - 1;
      for (int r = 0; r < 3; r++)
        wait_passes(s, r, 1, 2000, "quiet expiry");
      ended = cycle;
      while (!(model.get(s).passes[0] >= 2 && model.get(s).passes[1] >= 2 && model.get(s).passes[2] >= 2)) begin
        @(posedge core_clk);
        if (cycle - ended > QUIET_EXPIRY_CYCLES) begin
          fail($sformatf("quiet expiry: write %0d not resent %0d cycles after its passes ended", s, cycle - ended));
          break;
        end
      end
      for (int r = 0; r < 3; r++)
        send_replica_ack(s, r, 2, 0, ACK_ACCEPTED);
      wait_idle(3000, "quiet expiry");
    end
    model.expected[COUNT_RESENDS] += model.retransmit_passes - retransmit_before - restarts;
    for (int n = 20; n <= 22; n++)
      node_dead[n] = 0;
    check_counters("quiet expiries");
  endtask

  // ------------------------------------------------------------------
  // BIST from the pin with traffic in flight, then from the register

  task automatic test_bist();
    int start;
    int pin_cycles;
    int register_cycles;
    bring_up();
    configure(8, 1000);
    load_nodes();
    round_trip = 400;
    for (int i = 0; i < 40; i++)
      plan_random_write(8, 64, 3, 1, 15);
    wait_cycles(1500);

    // Pin start in traffic: ports close, the table access is refused, results pass
    pulse_bist_pin();
    start = cycle;
    wait_cycles(100);
    ahb_expect(REG_STATUS, 32'h06, 32'h1E);
    ahb_write(REG_NODE_COMMAND, 32'h2, RESP_ERROR);
    if (bist_done)
      fail("bist_done high while BIST runs");
    wait_bist_done(start, 30000);
    pin_cycles = bist_done_edge - bist_pin_edge;
    $display("FIGURE bist_cycles %0d", pin_cycles);
    if (pin_cycles != BIST_PIN_CYCLES)
      fail($sformatf("BIST took %0d cycles from the pin edge, the schedule gives %0d", pin_cycles, BIST_PIN_CYCLES));
    check_bist_result('0);
    wait_open();

    // The walk cleared the membership table; reload it and run traffic
    node_check(1);
    node_check(40);
    load_nodes();
    clear_counters();
    for (int i = 0; i < 20; i++)
      plan_random_write(1, 64, 3, 1, 15);
    wait_idle(20000, "after pin BIST");
    check_counters("after pin BIST");

    // Register start; a second start while busy is ignored
    ahb_write(REG_CONTROL, 32'h1);
    start = cycle;
    start_quiet(cycle + 4, 0);
    bist_watch = 1;
    wait_cycles(20);
    if (bist_done)
      fail("bist_done still high after a new start");
    wait_cycles(1000);
    ahb_write(REG_CONTROL, 32'h1);
    ahb_expect(REG_STATUS, 32'h06, 32'h1E);
    wait_bist_done(start, 30000);
    register_cycles = bist_done_edge - start;
    $display("FIGURE bist_register_cycles %0d", register_cycles);
    if (register_cycles < BIST_PIN_CYCLES - 12 || register_cycles >= BIST_PIN_CYCLES)
      fail($sformatf("register BIST took %0d cycles, pin BIST %0d", register_cycles, pin_cycles));
    check_bist_result('0);
    wait_open();
    load_nodes();
    for (int i = 0; i < 20; i++)
      plan_random_write(1, 64, 3, 1, 15);
    wait_idle(20000, "after register BIST");
    check_counters("after register BIST");

    // A core reset aborts BIST and clears its results
    pulse_bist_pin();
    wait_cycles(2000);
    core_reset(8);
    wait_open();
    if (bist_done || bist_fail != '0)
      fail("BIST results left after a core reset during BIST");
    ahb_expect(REG_STATUS, 32'h0, 32'h1F);

    // A start pin already high when the reset ends starts nothing
    next_bist_start = 1;
    core_reset(8);
    wait_open();
    wait_cycles(100);
    next_bist_start = 0;
    ahb_expect(REG_STATUS, 32'h0, 32'h1F);
    load_nodes();
    for (int i = 0; i < 10; i++)
      plan_random_write(1, 64, 3, 1, 15);
    wait_idle(20000, "after BIST and reset");
  endtask

  task automatic test_bist_fault();
    string macro_path;
    int number;
    logic [46:0] mask;
    int start;
    macro_path = "";
    void'($value$plusargs("sram_fault=%s", macro_path));
    number = bist_macro_number(macro_path);
    if (number < 0) begin
      fail($sformatf("bist_fault needs +sram_fault with a macro instance of the BIST table, got '%s'", macro_path));
      return;
    end
    mask = '0;
    mask[number] = 1'b1;
    $display("BIST_EXPECTED macro %0d %s", number, macro_path);
    bring_up();
    pulse_bist_pin();
    start = cycle;
    wait_bist_done(start, 30000);
    check_bist_result(mask);
    wait_open();
    ahb_write(REG_CONTROL, 32'h1);
    start = cycle;
    start_quiet(cycle + 4, 0);
    bist_watch = 1;
    wait_bist_done(start, 30000);
    check_bist_result(mask);
    wait_open();
  endtask

  // ------------------------------------------------------------------
  // Core reset alone, both resets together, AHB across a core reset

  task automatic test_core_reset();
    logic [31:0] value;
    logic [63:0] late_ack;
    int flushes;

    // First reset: the walk keeps every port closed, the first open cycle takes a transfer
    release_resets();
    wait_cycles(16);
    ahb_expect(REG_STATUS, 32'h03, 32'h03);
    ahb_write(REG_NODE_COMMAND, 32'h2, RESP_ERROR);
    offer_during_walk(8'd3, 8'd4);
    wait_open();
    check_first_open_cycle("first walk");
    round_trip = 200;
    wait_idle(3000, "first walk");
    check_counters("first walk");

    // Core reset alone in traffic, with an AHB access crossing at the same time
    configure(8, 1000);
    load_nodes();
    for (int i = 0; i < 60; i++)
      plan_random_write(8, 64, 3, 1, 15);
    wait_cycles(random_range(1500, 3000));
    late_ack = pending_final_ack();
    flushes = flush_count;
    fork
      core_reset(8);
      begin
        repeat (random_range(0, 6)) @(posedge fabric_clk);
        ahb_read(REG_EPOCH, value, RESP_ANY);
      end
    join
    if (flush_count != flushes + 1)
      fail("core reset of 8 cycles not seen");
    offer_during_walk(8'd0, late_ack[7:0] ^ 8'h1, late_ack, 1);
    wait_open();
    check_first_open_cycle("core reset in traffic");
    ahb_expect(REG_EPOCH, 32'h0, 32'hFF);
    ahb_expect(REG_TIMEOUT, 32'd8, 32'hFF);
    ahb_expect(REG_TICK, 32'd1175, 32'hFFFF);
    wait_idle(3000, "core reset in traffic");
    // Events of the cycle before the datapath reset may still count
    foreach (counter_above[i])
      counter_above[i] = 2;
    check_counters("core reset in traffic");
    clear_counters();

    // Both resets together in traffic; the AHB master starts in the first cycle after its reset
    configure(8, 1000);
    load_nodes();
    for (int i = 0; i < 40; i++)
      plan_random_write(8, 64, 3, 1, 15);
    wait_cycles(random_range(1000, 2000));
    fork
      core_reset(8);
      begin
        repeat (random_range(0, 3)) @(posedge fabric_clk);
        ahb_set(0, 1, REG_NODE_INDEX, 32'h3C);
        ahb_set(1, 0, REG_NODE_INDEX, '0);
        ahb_run(2, 0, 2);
        if (ahb_list_response[0] == RESP_OKAY && ahb_list_response[1] == RESP_OKAY && ahb_list_rdata[1][7:0] != 8'h3C)
          fail($sformatf("NODE_INDEX reads %h after both resets", ahb_list_rdata[1]));
      end
    join
    offer_during_walk(8'd7, 8'd8);
    wait_open();
    check_first_open_cycle("both resets");
    wait_idle(3000, "both resets");
    clear_counters();

    // A long core reset: AHB to core registers ends in ERROR at once
    fork
      core_reset(120);
      begin
        wait_cycles(40);
        ahb_read(REG_EPOCH, value, RESP_ERROR);
        if (ahb_list_waits[0] > 8)
          fail($sformatf("ERROR during core reset took %0d wait states", ahb_list_waits[0]));
        ahb_write(REG_NODE_INDEX, 32'h5, RESP_ERROR);
      end
    join
    wait_open();

    // Core reset at each cycle of a register access
    for (int k = 0; k < 12; k++) begin
      fork
        ahb_read(REG_NODE_INDEX, value, RESP_ANY);
        begin
          wait_cycles(k);
          core_reset(8);
        end
      join
      wait_open();
      ahb_expect(REG_ID, ID_VALUE);
    end

    // Traffic after it all, counted exactly
    clear_counters();
    configure(8, 1000);
    load_nodes();
    for (int i = 0; i < 30; i++)
      plan_random_write(1, 64, 3, 1, 15);
    wait_idle(20000, "after core resets");
    check_counters("after core resets");
  endtask

  // ------------------------------------------------------------------
  // Fabric reset alone, with core traffic running throughout

  task automatic test_fabric_reset();
    bring_up();
    configure(8, 1000);
    load_nodes();
    clear_counters();
    round_trip = 300;
    west_gap_permille = 900;
    for (int i = 0; i < 80; i++)
      plan_random_write(1, 64, 3, 1, 15);

    // Write and read in the first cycles after the reset
    ahb_set(0, 1, REG_NODE_INDEX, 32'h5A);
    ahb_set(1, 0, REG_NODE_INDEX, '0);
    ahb_set(2, 0, REG_ID, '0);
    ahb_run(3, 0, 2);
    if (ahb_list_response[0] != RESP_OKAY || ahb_list_response[1] != RESP_OKAY || ahb_list_rdata[1][7:0] != 8'h5A
        || ahb_list_rdata[2] != ID_VALUE)
      fail($sformatf("first transfers after the fabric reset: %s %s, reads %h %h", response_name(ahb_list_response[0]),
                     response_name(ahb_list_response[1]), ahb_list_rdata[1], ahb_list_rdata[2]));
    ahb_set(0, 0, REG_ID, '0);
    ahb_set(1, 1, REG_NODE_INDEX, 32'h66);
    ahb_set(2, 0, REG_NODE_INDEX, '0);
    ahb_run(3, 0, 2);
    if (ahb_list_response[0] != RESP_OKAY || ahb_list_rdata[0] != ID_VALUE || ahb_list_rdata[2][7:0] != 8'h66)
      fail("read, write, read after the fabric reset");

    // Reset in each cycle of a read, a write and an error, through the crossing's return to idle
    for (int k = 1; k <= 18; k++)
      for (int kind = 0; kind < 3; kind++) begin
        ahb_set(0, kind == 1, kind == 2 ? 12'h0FC : REG_NODE_INDEX, 32'h80 + k);
        ahb_run(1, k);
        ahb_set(0, 1, REG_NODE_INDEX, 32'(k * 3 + kind));
        ahb_set(1, 0, REG_NODE_INDEX, '0);
        ahb_set(2, 0, REG_ID, '0);
        ahb_run(3);
        if (ahb_list_response[0] != RESP_OKAY || ahb_list_response[1] != RESP_OKAY || ahb_list_response[2] != RESP_OKAY
            || ahb_list_rdata[1][7:0] != 8'(k * 3 + kind) || ahb_list_rdata[2] != ID_VALUE)
          fail($sformatf("after a fabric reset at edge %0d of transfer kind %0d: %s %s %s, reads %h %h", k, kind,
                         response_name(ahb_list_response[0]), response_name(ahb_list_response[1]),
                         response_name(ahb_list_response[2]), ahb_list_rdata[1], ahb_list_rdata[2]));
      end

    // A longer fabric reset, then a table access
    ahb_set(0, 0, REG_ID, '0);
    ahb_run(1, 0, 10);
    node_write(30, 1, 0, 32'h3030_3030);
    node_check(30);

    west_gap_permille = 0;
    wait_idle(30000, "fabric resets");
    check_counters("fabric resets");
  endtask

  // ------------------------------------------------------------------
  // Acks, NAKs, stale and duplicate acks, epoch change, sideband errors, registers

  task automatic test_protocol();
    int s;
    logic [31:0] value;
    logic [7:0] slot;
    bring_up();

    // Reset values and malformed accesses
    ahb_expect(REG_EPOCH, 32'h0, 32'hFF);
    ahb_expect(REG_TIMEOUT, 32'd8, 32'hFF);
    ahb_expect(REG_TICK, 32'd1175, 32'hFFFF);
    ahb_expect(REG_STATUS, 32'h0, 32'h1F);
    ahb_expect(REG_BIST_FAIL_LO, 32'h0);
    ahb_expect(REG_BIST_FAIL_HI, 32'h0);
    ahb_read(12'h0FC, value, RESP_ERROR);
    ahb_write(12'h018, 32'h1, RESP_ERROR);
    ahb_set(0, 0, REG_ID, '0, 3'd0);
    ahb_run(1);
    if (ahb_list_response[0] != RESP_ERROR)
      fail("byte read of ID not refused");
    ahb_set(0, 1, REG_EPOCH, 32'h77, 3'd1);
    ahb_run(1);
    if (ahb_list_response[0] != RESP_ERROR)
      fail("halfword write of EPOCH not refused");
    ahb_expect(REG_EPOCH, 32'h0, 32'hFF);
    ahb_set(0, 0, REG_ID, '0, 3'd2, 2'b00);
    ahb_set(1, 0, REG_ID, '0, 3'd2, 2'b01);
    ahb_set(2, 0, REG_ID, '0);
    ahb_run(3);
    if (ahb_list_rdata[2] != ID_VALUE)
      fail("ID after IDLE and BUSY transfers");
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_write(REG_STATUS, 32'h1F);
    ahb_expect(REG_CONTROL, 32'h0);
    ahb_expect(REG_NODE_COMMAND, 32'h0);

    // No expiry in this test: 120 slots of 1175 cycles
    configure(120, 1175);
    ahb_expect(REG_TIMEOUT, 32'd120, 32'hFF);
    ahb_expect(REG_TICK, 32'd1175, 32'hFFFF);
    set_epoch(8'h21);
    ahb_expect(REG_EPOCH, 32'h21, 32'hFF);
    load_nodes();
    node_check(1);
    node_check(15);
    node_check(43);
    node_check(100);

    // Both command bits: only the write is done
    ahb_write(REG_NODE_INDEX, 32'd101);
    ahb_write(REG_NODE_ROUTE, 32'h0101_0101);
    ahb_write(REG_NODE_FLAGS, 32'h1);
    ahb_write(REG_NODE_COMMAND, 32'h3);
    model.node_write(101, 1, 0, 32'h0101_0101);
    ahb_write(REG_NODE_ROUTE, 32'h0);
    ahb_write(REG_NODE_FLAGS, 32'h0);
    node_check(101);

    // Write A: three replicas, PSNs across the 24-bit wrap
    model.settle();
    peer_manual = 1;
    plan_write(16, 4'b0111, {8'd12, 8'd3, 8'd2, 8'd1}, 24'hFFFFF8);
    s = next_serial - 1;
    for (int r = 0; r < 3; r++)
      wait_passes(s, r, 1, 3000, "write A");
    slot = model.get(s).slot;
    send_replica_ack(s, 0, 4, 0, ACK_ACCEPTED);
    send_replica_ack(s, 0, 4, 0, ACK_DUPLICATE);
    send_replica_ack(s, 0, 2, 0, ACK_DUPLICATE);
    send_replica_ack(s, 0, 6, 0, ACK_STALE, 9);
    send_replica_ack(s, 0, 6, 0, ACK_STALE, -1, 8'h22);
    send_replica_ack(s, 0, 17, 0, ACK_STALE);
    send_replica_ack(s, 0, 0, 0, ACK_STALE);
    send_replica_ack(s, 0, 64 + 3, 0, ACK_STALE);
    send_replica_ack(s, 0, 3 - 64, 0, ACK_STALE);
    send_replica_ack(s, 3, 3, 0, ACK_STALE, 12, 8'h21);
    send_ack(0, slot ^ 8'h80, 0, 0, 24'hFFFFF8, 8'd1, 8'h21, ACK_UNUSED);
    wait_acks_taken(200);

    // NAK on a replica whose pass has ended: a resend from the NAK's PSN
    send_replica_ack(s, 1, 5, 1, ACK_NAK);
    wait_passes(s, 1, 2, 1000, "NAK resend");
    if (model.get(s).pass_start[1] != 5)
      fail($sformatf("NAK for segment 5 resent from segment %0d", model.get(s).pass_start[1]));
    send_replica_ack(s, 2, 0, 1, ACK_NAK);
    wait_passes(s, 2, 2, 1000, "NAK resend");
    if (model.get(s).pass_start[2] != 0)
      fail($sformatf("NAK for segment 0 resent from segment %0d", model.get(s).pass_start[2]));

    // The write completes only with its last replica
    send_replica_ack(s, 1, 16, 0, ACK_ACCEPTED);
    send_replica_ack(s, 2, 16, 0, ACK_ACCEPTED);
    wait_acks_taken(200);
    wait_cycles(200);
    send_replica_ack(s, 0, 16, 0, ACK_ACCEPTED);
    wait_idle(2000, "write A");
    check_counters("acks");
    clear_counters();
    check_counters("cleared");

    // Epoch change: new writes carry it, acks under the old epoch are stale
    set_epoch(8'h22);
    model.settle();
    plan_write(4, 4'b1001, {8'd5, 8'd0, 8'd0, 8'd4}, pick_psn());
    s = next_serial - 1;
    wait_passes(s, 0, 1, 2000, "write B");
    wait_passes(s, 3, 1, 2000, "write B");
    send_replica_ack(s, 0, 4, 0, ACK_STALE, -1, 8'h21);
    send_replica_ack(s, 0, 4, 0, ACK_ACCEPTED);
    send_replica_ack(s, 3, 4, 0, ACK_ACCEPTED);
    wait_idle(2000, "write B");

    // Sideband and descriptor errors, and the extreme write sizes
    peer_manual = 0;
    round_trip = 100;
    west_gap_permille = 300;
    plan_write(3, 4'b0000, pick_nodes(1, 15), pick_psn());
    plan_write(5, 4'b0010, pick_nodes(1, 15), pick_psn(), 4);
    plan_write(6, 4'b0100, pick_nodes(1, 15), pick_psn(), 2);
    plan_write(64, 4'b1111, pick_nodes(1, 15), pick_psn());
    plan_write(1, 4'b0100, pick_nodes(1, 15), pick_psn(), -1, 0);
    plan_write(2, 4'b1000, pick_nodes(1, 15), pick_psn(), -1, 63);
    wait_idle(5000, "sideband");

    // A route change reaches the next stream to that node
    node_write(1, 1, 0, 32'hCAFE_0001);
    node_check(1);
    model.settle();
    plan_write(2, 4'b0001, {24'b0, 8'd1}, pick_psn());
    wait_idle(2000, "route change");

    // A route change while a pass runs: the pass keeps the route it started with
    ahb_write(REG_NODE_INDEX, 32'd2);
    ahb_write(REG_NODE_ROUTE, 32'hCAFE_0002);
    ahb_write(REG_NODE_FLAGS, 32'h1);
    plan_write(64, 4'b0001, {24'b0, 8'd2}, pick_psn());
    s = next_serial - 1;
    wait_pass_start(s, 0, 1, 2000, "route change in a pass");
    wait_cycles(4);
    egress_ready_mode = '{2, 2};
    ahb_write(REG_NODE_COMMAND, 32'h1);
    model.node_write(2, 1, 0, 32'hCAFE_0002);
    if (!model.get(s).pass_open[0])
      fail("bench: the pass ended before the route change");
    wait_cycles(30);
    egress_ready_mode = '{0, 0};
    wait_idle(2000, "route change in a pass");

    check_counters("protocol");
  endtask

  // ------------------------------------------------------------------
  // Expiry, retries, redirect to a spare, no spare, acks against expiries

  function automatic void record_passes(int serial, int replica);
    int key;
    key = serial * 4 + replica;
    if (model.get(serial).state != STATE_NONE) begin
      int passes;
      passes = int'(model.get(serial).passes[replica]);
      if (!pass_started_at.exists(key * 16 + passes))
        pass_started_at[key * 16 + passes] = cycle;
      if (!model.get(serial).pass_open[replica] && passes > 0 && !pass_ended_at.exists(key * 16 + passes))
        pass_ended_at[key * 16 + passes] = cycle;
    end
  endfunction

  task automatic test_redirect();
    int s;
    int key;
    int gap;
    int resends;
    int first_r4;
    int retransmit_before;
    int writes_r4 [$];
    bring_up();

    // Ticks below 600 act as 600, so a timeout of 2 expires 600 to 1,800 cycles after a pass ends
    configure(2, 100);
    load_nodes();
    clear_counters();
    model.settle();
    round_trip = 150;

    // Node 5 acknowledges 10 of 40 segments, then goes quiet
    node_ack_cap[5] = 10;
    plan_write(40, 4'b0111, {8'd0, 8'd6, 8'd5, 8'd4}, pick_psn());
    s = next_serial - 1;
    key = s * 4 + 1;
    while (!(model.get(s).passes[1] >= 5) && cycle < 40000) begin
      @(posedge core_clk);
      record_passes(s, 1);
    end
    for (int p = 2; p <= 5; p++) begin
      gap = pass_started_at[key * 16 + p] - pass_ended_at[key * 16 + p - 1];
      // The spec allows (T - 1) x K to T x K + 600 from the pass end, which is up to 6 cycles before its last segment
      if (gap < 600 - 6 || gap > 1200 + 600 + 40)
        fail($sformatf("pass %0d of write %0d started %0d cycles after the previous pass", p, s, gap));
    end
    if (!model.get(s).redirected[1] || model.get(s).node[1] == 8'd5)
      fail("fourth expiry did not redirect to a spare");

    // A late ack from the old node is stale now
    send_replica_ack(s, 1, 40, 0, ACK_STALE, 5);
    wait_idle(5000, "redirect");
    model.expected[COUNT_RESENDS] += 3;
    model.expected[COUNT_REDIRECTS] += 1;
    check_counters("redirect");

    // A second redirect takes the next spare, under the epoch in force when it happens
    node_dead[4] = 1;
    plan_write(8, 4'b0001, {24'b0, 8'd4}, pick_psn());
    s = next_serial - 1;
    wait_passes(s, 0, 1, 3000, "second redirect");
    set_epoch(model.epoch + 8'd1);
    model.settle();
    wait_pass_start(s, 0, 5, 12000, "second redirect");
    if (model.get(s).node[0] != 8'd41 || model.get(s).epoch[0] != model.epoch)
      fail($sformatf("second redirect went to node %0d under epoch %0d", model.get(s).node[0], model.get(s).epoch[0]));
    wait_idle(5000, "second redirect");
    node_dead[4] = 0;
    model.expected[COUNT_RESENDS] += 3;
    model.expected[COUNT_REDIRECTS] += 1;
    check_counters("second redirect");

    // No spare left: the fourth expiry resends to the same node
    for (int n = 40; n <= 43; n++)
      node_write(n, 1, 0, node_route_of(n));
    node_dead[7] = 1;
    plan_write(8, 4'b0001, {24'b0, 8'd7}, pick_psn());
    s = next_serial - 1;
    wait_pass_start(s, 0, 6, 12000, "no spare");
    if (model.get(s).node[0] != 8'd7)
      fail("replica moved with no spare in the table");
    send_replica_ack(s, 0, 8, 0, ACK_ACCEPTED);
    wait_idle(3000, "no spare");
    node_dead[7] = 0;
    model.expected[COUNT_RESENDS] += 3;
    model.expected[COUNT_NO_SPARE] += 2;
    check_counters("no spare");
    clear_counters();

    // Acks every cycle on one write while its replicas and three others expire
    for (int n = 40; n <= 43; n++)
      node_write(n, 1, 1, node_route_of(n));
    peer_manual = 1;
    retransmit_before = model.retransmit_passes;
    plan_write(64, 4'b1111, {8'd11, 8'd10, 8'd9, 8'd8}, pick_psn());
    first_r4 = next_serial - 1;
    for (int i = 0; i < 3; i++) begin
      plan_write(4, 4'b0001, {24'b0, 8'(12 + i)}, pick_psn());
      writes_r4.push_back(next_serial - 1);
    end
    for (int r = 0; r < 4; r++)
      wait_passes(first_r4, r, 1, 3000, "acks against expiries");
    foreach (writes_r4[i])
      wait_passes(writes_r4[i], 0, 1, 3000, "acks against expiries");
    for (int i = 0; i < 1400; i++) begin
      int r;
      int count;
      r = i % 4;
      count = 1 + i / 32;
      send_replica_ack(first_r4, r, count, 0, -1);
      if (i % 16 == 5)
        send_replica_ack(writes_r4[(i / 16) % 3], 0, 1 + (i / 48) % 3, 0, -1);
      @(posedge core_clk);
    end
    foreach (writes_r4[i])
      if (model.get(writes_r4[i]).passes[0] < 2)
        fail($sformatf("write %0d lost its expiry among acks", writes_r4[i]));
    for (int r = 0; r < 4; r++)
      if (model.get(first_r4).passes[r] < 2)
        fail($sformatf("write %0d replica %0d not resent among acks", first_r4, r));
    for (int r = 0; r < 4; r++)
      send_replica_ack(first_r4, r, 64, 0, -1);
    foreach (writes_r4[i])
      send_replica_ack(writes_r4[i], 0, 4, 0, -1);
    wait_idle(5000, "acks against expiries");
    resends = model.retransmit_passes - retransmit_before;
    model.expected[COUNT_RESENDS] = resends;
    counter_above[COUNT_RESENDS] = 8;
    check_counters("acks against expiries");
  endtask

  // ------------------------------------------------------------------
  // Egress and completion backpressure; late ack after a resend held at egress

  task automatic test_backpressure();
    int s;
    bring_up();
    configure(30, 1175);
    load_nodes();
    clear_counters();
    model.exact_once = 1;
    round_trip = 300;
    egress_ready_mode = '{1, 1};
    egress_ready_permille = 500;
    completion_ready_mode = 1;
    completion_ready_permille = 300;
    for (int i = 0; i < 50; i++)
      plan_random_write(1, 64, random_range(1, 4), 1, 15);
    wait_cycles(2000);

    // Long stalls on one lane, then the other
    egress_ready_mode = '{2, 1};
    wait_cycles(300);
    egress_ready_mode = '{1, 2};
    wait_cycles(300);
    egress_ready_mode = '{2, 2};
    completion_ready_mode = 2;
    wait_cycles(200);
    egress_ready_mode = '{1, 1};
    completion_ready_mode = 1;
    egress_ready_permille = 150;
    wait_cycles(1000);
    egress_ready_permille = 850;
    wait_idle(30000, "backpressure");
    check_counters("backpressure");

    // Resend held at egress when the last ack arrives late
    model.exact_once = 0;
    egress_ready_mode = '{0, 0};
    completion_ready_mode = 0;
    configure(3, 100);
    node_dead[3] = 1;
    plan_write(24, 4'b0001, {24'b0, 8'd3}, pick_psn());
    s = next_serial - 1;
    wait_passes(s, 0, 1, 3000, "late ack");
    send_replica_ack(s, 0, 10, 0, ACK_ACCEPTED);
    wait_pass_start(s, 0, 2, 4000, "late ack");
    if (model.get(s).pass_start[0] != 10)
      fail($sformatf("resend from segment %0d after 10 acknowledged", model.get(s).pass_start[0]));
    egress_ready_mode = '{2, 2};
    send_replica_ack(s, 0, 24, 0, ACK_ACCEPTED);
    for (int i = 0; i < 12; i++)
      plan_random_write(8, 32, 3, 4, 15);
    wait_cycles(400);
    egress_ready_mode = '{1, 1};
    egress_ready_permille = 600;
    wait_idle(20000, "late ack");
    model.expected[COUNT_RESENDS] += 1;
    check_counters("late ack");

    // The same with the resend still queued behind egress ready held low
    plan_write(24, 4'b0001, {24'b0, 8'd3}, pick_psn());
    s = next_serial - 1;
    wait_passes(s, 0, 1, 3000, "late ack, queued resend");
    send_replica_ack(s, 0, 10, 0, ACK_ACCEPTED);
    wait_cycles(20);
    egress_ready_mode = '{2, 2};
    wait_cycles(3 * 600 + 700);
    send_replica_ack(s, 0, 24, 0, ACK_ACCEPTED);
    for (int i = 0; i < 12; i++)
      plan_random_write(8, 32, 3, 4, 15);
    wait_cycles(400);
    egress_ready_mode = '{1, 1};
    wait_idle(20000, "late ack, queued resend");
    node_dead[3] = 0;
    model.expected[COUNT_RESENDS] += 1;
    check_counters("late ack, queued resend");
  endtask

  // ------------------------------------------------------------------
  // Random traffic with loss, NAKs, dropped acks, a dead node and backpressure

  task automatic test_random();
    int writes;
    int naks_before;
    logic [31:0] value;
    writes = write_count > 0 ? write_count : 150;
    bring_up();
    configure(random_range(1, 3), chance(500) ? 100 : 600);
    set_epoch(8'(random32()));
    load_nodes();
    clear_counters();
    round_trip = random_range(100, 400);
    // Redirects decided a few cycles apart may reach egress in either order
    model.spare_order_exact = 0;
    loss_permille = 10;
    nak_enable = 1;
    reack_enable = 1;
    ack_drop_permille = 20;
    node_dead[14] = 1;
    egress_ready_mode = '{1, 1};
    egress_ready_permille = 800;
    completion_ready_mode = 1;
    completion_ready_permille = 600;
    west_gap_permille = 200;
    for (int i = 0; i < writes; i++)
      plan_random_write(1, 64, random_range(1, 4), 1, 15);

    // Register traffic across the crossing while the core is busy
    for (int i = 0; i < 60 && !west_empty(); i++) begin
      ahb_read(REG_COUNTERS + 12'(4 * random_range(0, COUNTERS - 1)), value);
      ahb_expect(REG_ID, ID_VALUE);
      wait_cycles(50);
    end
    wait_cycles(2000);
    set_epoch(8'(random32()));
    wait_idle(60000, "random");

    note($sformatf("%0d resend passes, %0d redirects, %0d NAKs, %0d stale", model.retransmit_passes,
                   model.redirect_passes, model.expected[COUNT_NAKS], model.expected[COUNT_STALE]));
    if (model.redirect_passes == 0)
      fail("no redirect in the random run");
    model.expected[COUNT_REDIRECTS] = model.redirect_passes;
    model.expected[COUNT_RESENDS] = model.retransmit_passes > model.expected[COUNT_NAKS]
                                    ? model.retransmit_passes - model.expected[COUNT_NAKS] : 0;
    counter_above[COUNT_RESENDS] = model.expected[COUNT_NAKS] + 64;
    check_counters("random");
  endtask

  // One process per test, so the simulator builds each on its own
  bit run_started = 0;
  bit run_finished = 0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "short") begin
      test_short();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist") begin
      test_bist();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "protocol") begin
      test_protocol();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "redirect") begin
      test_redirect();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      run_finished = 1;
    end
  end

  // Directed cases of the tracker rules, the plan review, load and latency, and the review of the changed rules
  `include "rtm_cases_tracker.svh"
  `include "rtm_cases_plan.svh"
  `include "rtm_cases_load.svh"
  `include "rtm_cases_review.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("writes=%d", write_count));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    stimulus = new(seed);
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    nominal_clocks = core_period > 0.85 && core_period < 0.852 && fabric_period > 1.249 && fabric_period < 1.251;
    foreach (node_ack_cap[n])
      node_ack_cap[n] = 1000;
    foreach (counter_below[i]) begin
      counter_below[i] = 0;
      counter_above[i] = 0;
    end
    $display("test %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns", test_name, seed, core_period, fabric_period);

    if (!(test_name inside {"workload", "short", "bist", "bist_fault", "core_reset", "fabric_reset", "protocol",
                            "redirect", "backpressure", "random"}) && !tracker_case(test_name) && !plan_case(test_name)
        && !load_case(test_name) && !review_case(test_name))
      fail($sformatf("unknown test %s", test_name));
    else begin
      run_started = 1;
      wait (run_finished);
    end

    errors += model.errors;
    $display("core cycles %0d, egress %0d + %0d, completions %0d", cycle, egress_total[0], egress_total[1], completion_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
