// Memory BIST controller
//
// One address generator runs March C- over all 47 macros at once, first with a solid and then with
// a checkerboard background, so every macro sees the same command in the same cycle. A start holds
// the datapath as in reset, lets the macros go idle, switches every collar to BIST, runs the march
// and switches back before the hold is released. The collars compare read data and keep a sticky
// fail flag each, which we capture at the end as the pass/fail result per macro.
module rtm_mbist (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  logic                start_pin,
  input  logic                start_reg,
  output logic                hold,
  output rtm_pkg::bist_cmd_t  strip_cmd [rtm_pkg::STRIPS],
  input  logic [46:0]         macro_fail,
  output logic                bist_done,
  output logic [46:0]         bist_fail,
  output logic                busy,
  output logic                done,
  output logic [46:0]         fail
);

  import rtm_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    SELECT,
    CLEAR,
    MARCH,
    DRAIN,
    CAPTURE,
    RELEASE
  } state_t;

  // Clear stays high through the core reset, so it resets every collar's flags
  localparam bist_cmd_t RESET_COMMAND = '{clear: 1'b1, default: '0};

  localparam logic [3:0] QUIESCE_CYCLES = 4'd15;
  localparam logic [3:0] DRAIN_CYCLES = 4'd3;
  localparam logic [3:0] RELEASE_CYCLES = 4'd1;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic [3:0] wait_count;
  logic       start_pin_sync;
  logic       start_pin_previous;
  logic       start;
  logic       background;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] count;
  logic       single_op_element;
  logic       last_op;
  logic       read_op;
  logic       write_one;
  logic       read_one;
  logic       descending;
  bist_cmd_t  command;

  // Start from the pin or a register
  rtm_sync #(.WIDTH(1), .STAGES(2)) u_start_sync (
    .clk (clk),
    .d   (start_pin),
    .q   (start_pin_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pin_previous <= 1'b1;
    end else begin
      start_pin_previous <= start_pin_sync;
    end
  end

  assign start = (start_pin_sync & ~start_pin_previous) | start_reg;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign single_op_element = (element == 3'd0) || (element == LAST_ELEMENT);
  assign last_op = single_op_element || second_op;
  assign read_op = (element != 3'd0) && !second_op;
  assign write_one = (element == 3'd1) || (element == 3'd3);
  assign read_one = (element == 3'd2) || (element == 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);

  // Sequencer. Outside a run it changes only on a start.
  logic sequencer_clock;

  rtm_clock_gate u_sequencer_gate (
    .clk(clk),
    .en(rst || start || busy),
    .test_en(test_en),
    .gclk(sequencer_clock)
  );

  always_ff @(posedge sequencer_clock) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      count <= '0;
      hold <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUIESCE;
            wait_count <= QUIESCE_CYCLES;
            hold <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= '0;
          end
        end

        QUIESCE: begin
          if (wait_count == '0) begin
            state <= SELECT;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        SELECT: begin
          state <= CLEAR;
        end

        CLEAR: begin
          state <= MARCH;
          background <= 1'b0;
          element <= '0;
          second_op <= 1'b0;
          count <= '0;
        end

        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count <= count + 1'b1;
            if (count == 8'hff) begin
              if (element != LAST_ELEMENT) begin
                element <= element + 1'b1;
              end else begin
                element <= '0;
                background <= 1'b1;
                if (background) begin
                  state <= DRAIN;
                  wait_count <= DRAIN_CYCLES;
                end
              end
            end
          end
        end

        // The last compare lands in the collars three cycles after its command
        DRAIN: begin
          if (wait_count == '0) begin
            state <= CAPTURE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        CAPTURE: begin
          state <= RELEASE;
          wait_count <= RELEASE_CYCLES;
          fail <= macro_fail;
        end

        RELEASE: begin
          if (wait_count == '0) begin
            state <= IDLE;
            hold <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command of this cycle
  always_comb begin
    command = '0;
    case (state)
      SELECT, DRAIN: begin
        command.sel = 1'b1;
      end

      CLEAR: begin
        command.sel = 1'b1;
        command.clear = 1'b1;
      end

      MARCH: begin
        command.sel = 1'b1;
        command.ce = 1'b1;
        command.we = !read_op;
        command.addr = descending ? ~count : count;
        command.invert = read_op ? read_one : (second_op && write_one);
        command.checkerboard = background;
        command.compare = read_op;
      end

      default: begin
        command = '0;
      end
    endcase
  end

  // One register and gate per strip, placed with its strip. The command is zero outside
  // a run, so the gate opens while busy and for the one cycle that takes the reset
  // command (clear set) back to zero.
  for (genvar s = 0; s < STRIPS; s++) begin : g_strip
    logic strip_clock;

    rtm_clock_gate u_strip_gate (
      .clk(clk),
      .en(rst || busy || strip_cmd[s].clear),
      .test_en(test_en),
      .gclk(strip_clock)
    );

    always_ff @(posedge strip_clock) begin
      if (rst) begin
        strip_cmd[s] <= RESET_COMMAND;
      end else begin
        strip_cmd[s] <= command;
      end
    end
  end

  // Result pins
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= done;
      bist_fail <= fail;
    end
  end

  // Checks
  command_in_run: assert property (@(posedge clk) disable iff (rst !== 1'b0) (command != '0) |-> busy);

endmodule
