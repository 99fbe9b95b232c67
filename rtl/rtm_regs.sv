// Register block in the core clock domain
//
// We answer one request of the AHB slave at a time: the synchronised request loads address,
// direction and write data into our own registers, the access runs, and the acknowledge is raised
// with the read data and error flag held behind it until the request falls. Accesses to the node
// table go through the membership unit and complete when the table has answered. The event
// counters, the configuration and the BIST control and results live here as well.
module rtm_regs (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 req,
  input  logic [9:0]           req_addr,
  input  logic                 req_write,
  input  logic [31:0]          req_wdata,
  output logic                 ack,
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,
  output logic [7:0]           cfg_epoch,
  output logic [7:0]           cfg_timeout,
  output logic [15:0]          cfg_tick,
  input  rtm_pkg::events_t     events,
  output logic                 bist_start,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [46:0]          bist_fail,
  input  logic                 dp_held,
  output logic                 node_req_valid,
  output logic                 node_req_write,
  output logic [7:0]           node_req_index,
  output rtm_pkg::node_entry_t node_req_wdata,
  input  logic                 node_req_ready,
  input  logic                 node_rsp_valid,
  input  rtm_pkg::node_entry_t node_rsp_rdata
);

  import rtm_pkg::*;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    ACCESS,
    NODE_REQUEST,
    NODE_RESPONSE,
    ACKNOWLEDGE
  } state_t;

  localparam int COUNTERS = 14;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_EPOCH = 10'h003;
  localparam logic [9:0] ADDRESS_TIMEOUT = 10'h004;
  localparam logic [9:0] ADDRESS_TICK = 10'h005;
  localparam logic [9:0] ADDRESS_NODE_INDEX = 10'h008;
  localparam logic [9:0] ADDRESS_NODE_ROUTE = 10'h009;
  localparam logic [9:0] ADDRESS_NODE_FLAGS = 10'h00a;
  localparam logic [9:0] ADDRESS_NODE_COMMAND = 10'h00b;
  localparam logic [9:0] ADDRESS_COUNTER_FIRST = 10'h010;
  localparam logic [9:0] ADDRESS_COUNTER_LAST = 10'h01d;
  localparam logic [9:0] ADDRESS_BIST_FAIL_LOW = 10'h020;
  localparam logic [9:0] ADDRESS_BIST_FAIL_HIGH = 10'h021;

  localparam logic [31:0] IDENTIFIER = 32'h5254_4d31;
  localparam logic [7:0] TIMEOUT_RESET = 8'd8;
  localparam logic [15:0] TICK_RESET = 16'd1175;
  localparam logic [15:0] TICK_MINIMUM = 16'd600;

  state_t                state;
  logic                  req_sync;
  logic                  req_dropped;
  logic [9:0]            access_addr;
  logic                  access_write;
  logic [31:0]           access_wdata;
  logic                  answer;
  logic                  answer_error;
  logic [31:0]           answer_data;
  logic                  read_after_write;
  logic [7:0]            epoch;
  logic [7:0]            timeout;
  logic [15:0]           tick;
  logic [7:0]            node_index;
  logic [23:0]           node_route;
  logic [1:0]            node_flags;
  logic [COUNTERS-1:0]   event_pulse;
  logic [COUNTERS-1:0]   event_seen;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]   counter_clear;
  logic                  counter_address;
  logic [3:0]            counter_index;
  logic                  mapped;
  logic [31:0]           read_data;
  logic                  node_command;
  logic                  write_access;

  // Request from the fabric domain
  rtm_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Address decode
  assign counter_address = (access_addr >= ADDRESS_COUNTER_FIRST) && (access_addr <= ADDRESS_COUNTER_LAST);
  assign counter_index = 4'(access_addr - ADDRESS_COUNTER_FIRST);
  assign write_access = (state == ACCESS) && access_write;
  assign node_command = write_access && (access_addr == ADDRESS_NODE_COMMAND) && (access_wdata[1:0] != 2'b00);

  // Read data. STATUS shows the init walk as the datapath held while no BIST runs.
  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (access_addr)
      ADDRESS_ID: read_data = IDENTIFIER;
      ADDRESS_CONTROL: read_data = '0;
      ADDRESS_STATUS: read_data = {27'd0, |bist_fail, bist_done, bist_busy, dp_held, dp_held & ~bist_busy};
      ADDRESS_EPOCH: read_data = {24'd0, epoch};
      ADDRESS_TIMEOUT: read_data = {24'd0, timeout};
      ADDRESS_TICK: read_data = {16'd0, tick};
      ADDRESS_NODE_INDEX: read_data = {24'd0, node_index};
      ADDRESS_NODE_ROUTE: read_data = {8'd0, node_route};
      ADDRESS_NODE_FLAGS: read_data = {30'd0, node_flags};
      ADDRESS_NODE_COMMAND: read_data = '0;
      ADDRESS_BIST_FAIL_LOW: read_data = bist_fail[31:0];
      ADDRESS_BIST_FAIL_HIGH: read_data = {17'd0, bist_fail[46:32]};
      default: begin
        mapped = counter_address;
        for (int i = 0; i < COUNTERS; i++) begin
          if (counter_address && counter_index == 4'(i)) begin
            read_data = counter[i];
          end
        end
      end
    endcase
  end

  // Answer of the access in this cycle
  always_comb begin
    answer = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    case (state)
      ACCESS: begin
        if (!node_command) begin
          answer = 1'b1;
          answer_error = !mapped;
          answer_data = access_write ? '0 : read_data;
        end else if (dp_held) begin
          answer = 1'b1;
          answer_error = 1'b1;
        end
      end

      NODE_REQUEST: begin
        if (node_req_ready) begin
          answer = node_req_write && !read_after_write;
        end else if (dp_held) begin
          answer = 1'b1;
          answer_error = 1'b1;
        end
      end

      NODE_RESPONSE: begin
        answer = node_rsp_valid || dp_held;
        answer_error = !node_rsp_valid;
      end

      default: begin
        answer = 1'b0;
      end
    endcase
  end

  // Handshake and access sequence. An access whose request fell before its answer
  // (a fabric reset) is dropped without an acknowledge, because the slave may already
  // be waiting on a new request.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
      req_dropped <= 1'b0;
      read_after_write <= 1'b0;
      node_req_write <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req_sync) begin
        req_dropped <= 1'b1;
      end

      if (answer) begin
        state <= (req_sync && !req_dropped) ? ACKNOWLEDGE : IDLE;
        ack <= req_sync && !req_dropped;
      end else begin
        case (state)
          WAIT_LOW: begin
            if (!req_sync) begin
              state <= IDLE;
            end
          end

          IDLE: begin
            if (req_sync) begin
              state <= ACCESS;
              req_dropped <= 1'b0;
            end
          end

          ACCESS: begin
            state <= NODE_REQUEST;
            node_req_write <= access_wdata[0];
            read_after_write <= access_wdata[0] && access_wdata[1];
          end

          // A write followed by a read goes out as two requests
          NODE_REQUEST: begin
            if (node_req_ready && !node_req_write) begin
              state <= NODE_RESPONSE;
            end else if (node_req_ready) begin
              node_req_write <= 1'b0;
              read_after_write <= 1'b0;
            end
          end

          ACKNOWLEDGE: begin
            if (!req_sync) begin
              state <= IDLE;
              ack <= 1'b0;
            end
          end

          NODE_RESPONSE: begin
            state <= NODE_RESPONSE;
          end

          default: begin
            state <= WAIT_LOW;
          end
        endcase
      end
    end
  end

  // Access registers
  logic access_clock;

  rtm_clock_gate u_access_gate (
    .clk(clk),
    .en(rst || (state == IDLE && req_sync)),
    .test_en(test_en),
    .gclk(access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (rst) begin
      access_addr <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else if (!answer && state == IDLE && req_sync) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
  end

  // The answer data has no reset, because a core reset must not change it under an
  // acknowledge that the slave's synchroniser still carries. Its gate opens in every
  // state that can answer, which keeps the address decode off the enable.
  logic answer_clock;

  rtm_clock_gate u_answer_gate (
    .clk(clk),
    .en(state == ACCESS || state == NODE_REQUEST || state == NODE_RESPONSE),
    .test_en(test_en),
    .gclk(answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (!rst && answer) begin
      ack_rdata <= answer_data;
      ack_error <= answer_error;
    end
  end

  // Node table request
  assign node_req_valid = (state == NODE_REQUEST);
  assign node_req_index = node_index;
  assign node_req_wdata = '{valid: node_flags[0], spare: node_flags[1], reserved: 8'd0, route: node_route};

  // BIST start pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_access && (access_addr == ADDRESS_CONTROL) && access_wdata[0];
    end
  end

  // Configuration and node registers
  logic config_clock;

  rtm_clock_gate u_config_gate (
    .clk(clk),
    .en(rst || write_access || state == NODE_RESPONSE),
    .test_en(test_en),
    .gclk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (rst) begin
      epoch <= '0;
      timeout <= TIMEOUT_RESET;
      tick <= TICK_RESET;
      node_index <= '0;
      node_route <= '0;
      node_flags <= '0;
    end else begin
      if (write_access) begin
        case (access_addr)
          ADDRESS_EPOCH: epoch <= access_wdata[7:0];
          ADDRESS_TIMEOUT: timeout <= access_wdata[7:0];
          ADDRESS_TICK: tick <= access_wdata[15:0];
          ADDRESS_NODE_INDEX: node_index <= access_wdata[7:0];
          ADDRESS_NODE_ROUTE: node_route <= access_wdata[23:0];
          ADDRESS_NODE_FLAGS: node_flags <= access_wdata[1:0];
          default: begin
          end
        endcase
      end

      if (state == NODE_RESPONSE && node_rsp_valid) begin
        node_route <= node_rsp_rdata.route;
        node_flags <= {node_rsp_rdata.spare, node_rsp_rdata.valid};
      end
    end
  end

  assign cfg_epoch = epoch;
  // Deadlines are compared within half the wheel, so longer timeouts are cut to 127 slots
  always_comb begin
    if (timeout == '0) begin
      cfg_timeout = 8'd1;
    end else if (timeout > 8'd127) begin
      cfg_timeout = 8'd127;
    end else begin
      cfg_timeout = timeout;
    end
  end
  assign cfg_tick = (tick < TICK_MINIMUM) ? TICK_MINIMUM : tick;

  // Event counters, in address order
  assign event_pulse[0] = events.write_accepted;
  assign event_pulse[1] = events.segment_accepted;
  assign event_pulse[2] = events.completion_sent;
  assign event_pulse[3] = events.ack_accepted;
  assign event_pulse[4] = events.nak_accepted;
  assign event_pulse[5] = events.ack_duplicate;
  assign event_pulse[6] = events.ack_stale;
  assign event_pulse[7] = events.ack_unused_slot;
  assign event_pulse[8] = events.expiry_resend;
  assign event_pulse[9] = events.redirect;
  assign event_pulse[10] = events.redirect_no_spare;
  assign event_pulse[11] = events.egress0_segment;
  assign event_pulse[12] = events.egress1_segment;
  assign event_pulse[13] = events.sideband_error;

  // A clear and an increment in the same cycle leave zero. The clear is applied in the
  // cycle after the access, which the slave cannot see before its acknowledge arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen <= '0;
      counter_clear <= '0;
    end else begin
      event_seen <= event_pulse;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_clear[i] <= write_access && counter_address && (counter_index == 4'(i));
      end
    end
  end

  // One gate per counter
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clock;

    rtm_clock_gate u_counter_gate (
      .clk(clk),
      .en(rst || counter_clear[i] || event_seen[i]),
      .test_en(test_en),
      .gclk(counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= '0;
      end else if (event_seen[i]) begin
        counter[i] <= counter[i] + 1'b1;
      end
    end
  end

endmodule
