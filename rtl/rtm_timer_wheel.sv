// Timer wheel
//
// Each of the 256 wheel slots holds a doubly linked list of write slots. The
// slot table keeps {valid, head, tail} of every list, and the links sit in
// flops: a head's previous link and a tail's next link carry an end flag and the
// list number instead of a neighbour, so an unlink finds its list without a list
// number per write. Inserts, unlinks and the walk of due lists issue on every
// other cycle as whole-entry read-modify-writes of the slot table, forwarding the
// last write-back. The links are read in the modify stage and written the cycle
// after it, before the next operation reads them.
// The tracker sends an insert only for a write that is off the wheel and an
// unlink only for one that is on it or waiting to be handed over.
module rtm_timer_wheel (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               init_busy,
  input  logic [7:0]         init_index,
  input  logic [15:0]        cfg_tick,
  output logic [7:0]         now,
  input  logic               wheel_valid,
  output logic               wheel_ready,
  input  logic               wheel_unlink,
  input  logic [7:0]         wheel_write,
  input  logic [7:0]         wheel_when,
  output logic               expiry_valid,
  input  logic               expiry_ready,
  output logic [7:0]         expiry_write,
  input  rtm_pkg::bist_cmd_t bist,
  output logic               bist_fail
);

  import rtm_pkg::*;

  localparam logic [15:0] TICK_MINIMUM = 16'd600;

  // A list this far behind the walk counts as already walked
  localparam logic [7:0] PAST_WINDOW = 8'd32;

  typedef enum logic [2:0] {
    INSERT        = 3'd0,
    UNLINK_HEAD   = 3'd1,
    UNLINK_TAIL   = 3'd2,
    UNLINK_BOTH   = 3'd3,
    UNLINK_MIDDLE = 3'd4,
    POP           = 3'd5
  } wheel_op_t;

  // Link: end flag, then the neighbour, or the list number at an end
  typedef struct packed {
    logic       at_end;
    logic [7:0] value;
  } link_t;

  typedef struct packed {
    logic [14:0] reserved;
    logic        valid;
    logic [7:0]  head;
    logic [7:0]  tail;
  } list_entry_t;

  typedef struct packed {
    logic       valid;
    wheel_op_t  kind;
    logic [7:0] write;
    logic [7:0] list;
    link_t      previous;
    link_t      following;
  } operation_t;

  logic held;
  assign held = rst || init_busy;

  // Links of every write slot, each entry on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  link_t [WRITES-1:0] previous_link;
  link_t [WRITES-1:0] next_link;
  /* verilator lint_on MULTIDRIVEN */

  // --------------------------------------------------------------------------
  // Tick and walk position

  logic [15:0] tick_count;
  logic [15:0] tick_length;
  logic [7:0]  walked;

  // Cycles per slot; a new TICK value takes effect at the next slot
  always_ff @(posedge clk) begin
    tick_length <= (cfg_tick < TICK_MINIMUM) ? TICK_MINIMUM : cfg_tick;
  end

  // The count runs from the slot length down to 1
  always_ff @(posedge clk) begin
    if (held) begin
      tick_count <= tick_length;
      now <= '0;
    end else if (tick_count == 16'd1) begin
      tick_count <= tick_length;
      now <= now + 8'd1;
    end else begin
      tick_count <= tick_count - 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Expiry hand-over: two writes popped and not yet taken

  logic [1:0]      present_valid;
  logic [1:0][7:0] present_write;
  logic            present_push;
  logic [7:0]      present_pushed;
  logic            cancel;

  assign expiry_valid = present_valid[0];
  assign expiry_write = present_write[0];

  always_ff @(posedge clk) begin
    logic [1:0]      keep_valid;
    logic [1:0][7:0] keep_write;
    if (held) begin
      present_valid <= '0;
      present_write <= '0;
    end else begin
      keep_valid = present_valid;
      keep_write = present_write;

      // Taken by the tracker, or withdrawn by an unlink of the same write
      if (expiry_valid && expiry_ready) begin
        keep_valid[0] = 1'b0;
      end
      for (int i = 0; i < 2; i++) begin
        if (cancel && present_write[i] == wheel_write) begin
          keep_valid[i] = 1'b0;
        end
      end
      if (!keep_valid[0]) begin
        keep_valid = {1'b0, keep_valid[1]};
        keep_write = {keep_write[1], keep_write[1]};
      end

      if (present_push) begin
        if (!keep_valid[0]) begin
          keep_valid[0] = 1'b1;
          keep_write[0] = present_pushed;
        end else begin
          keep_valid[1] = 1'b1;
          keep_write[1] = present_pushed;
        end
      end

      present_valid <= keep_valid;
      present_write <= keep_write;
    end
  end

  // --------------------------------------------------------------------------
  // Issue, on even cycles only, so reads and write-backs never share a cycle

  logic        phase;
  logic        turn_to_walk;
  operation_t  issue;
  operation_t  stage1;
  operation_t  stage2;
  operation_t  stage3;
  logic [5:0]  step;
  logic        walk_wanted;
  logic        request_allowed;
  logic        request_taken;
  logic        request_presented;
  logic [1:0]  pops_claimed;
  link_t       request_previous;
  link_t       request_next;
  logic [7:0]  lookup_write;
  logic        lookup_fresh;
  logic        links_pending;
  logic [7:0]  insert_list;

  always_ff @(posedge clk) begin
    if (held) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign pops_claimed = 2'(present_valid[0]) + 2'(present_valid[1])
                      + 2'(stage2.valid && stage2.kind == POP);
  assign walk_wanted = (walked != now) && (pops_claimed < 2'd2);

  assign request_allowed = !held && !phase && (!wheel_unlink || lookup_fresh);
  assign wheel_ready = request_allowed && (!turn_to_walk || !walk_wanted);
  assign request_taken = wheel_valid && wheel_ready;

  assign request_presented = (present_valid[0] && present_write[0] == wheel_write)
                          || (present_valid[1] && present_write[1] == wheel_write);
  assign cancel = request_taken && wheel_unlink && request_presented;

  // An unlink uses the links of its write looked up the cycle before, so it is
  // taken only when that lookup is for the same write and no operation that can
  // change them is in flight.
  always_ff @(posedge clk) begin
    lookup_write <= wheel_write;
    request_previous <= previous_link[wheel_write];
    request_next <= next_link[wheel_write];
  end

  assign lookup_fresh = (lookup_write == wheel_write) && !stage2.valid && !links_pending;
  assign insert_list = ((walked - wheel_when) < PAST_WINDOW) ? walked + 8'd1 : wheel_when;

  always_comb begin
    issue = '0;
    if (request_taken) begin
      issue.write = wheel_write;
      issue.previous = request_previous;
      issue.following = request_next;
      if (!wheel_unlink) begin
        issue.valid = 1'b1;
        issue.kind = INSERT;
        issue.list = insert_list;
      end else if (!request_presented) begin
        issue.valid = 1'b1;
        if (request_previous.at_end && request_next.at_end) begin
          issue.kind = UNLINK_BOTH;
          issue.list = request_previous.value;
        end else if (request_previous.at_end) begin
          issue.kind = UNLINK_HEAD;
          issue.list = request_previous.value;
        end else if (request_next.at_end) begin
          issue.kind = UNLINK_TAIL;
          issue.list = request_next.value;
        end else begin
          issue.kind = UNLINK_MIDDLE;
        end
      end
    end else if (!held && !phase && walk_wanted) begin
      issue.valid = 1'b1;
      issue.kind = POP;
      issue.list = walked + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (held) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      step <= '0;
      turn_to_walk <= 1'b0;
    end else begin
      stage1 <= issue;
      stage2 <= stage1;
      stage3 <= stage2;
      step <= stage2.valid ? (6'd1 << stage2.kind) : 6'd0;
      if (issue.valid) begin
        turn_to_walk <= !(issue.kind == POP);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot table

  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;
  logic [31:0] table_read;
  logic        last_valid;
  logic [7:0]  last_list;
  list_entry_t entry;
  list_entry_t entry_next;
  logic        entry_write;

  rtm_sram_256x32 u_slot_table (
    .clk       (clk),
    .ce        (table_ce),
    .we        (table_we),
    .addr      (table_addr),
    .wdata     (table_wdata),
    .rdata     (table_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
      table_addr <= '0;
    end else if (init_busy) begin
      table_ce <= 1'b1;
      table_we <= 1'b1;
      table_addr <= init_index;
    end else if (entry_write) begin
      table_ce <= 1'b1;
      table_we <= 1'b1;
      table_addr <= stage3.list;
    end else if (issue.valid && issue.kind != UNLINK_MIDDLE) begin
      table_ce <= 1'b1;
      table_we <= 1'b0;
      table_addr <= issue.list;
    end else begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end
  end

  // Last write-back
  logic last_clock;

  rtm_clock_gate u_last_gate (
    .clk(clk),
    .en(held || entry_write),
    .test_en(test_en),
    .gclk(last_clock)
  );

  always_ff @(posedge last_clock) begin
    if (rst) begin
      last_valid <= 1'b0;
      last_list <= '0;
    end else if (init_busy) begin
      last_valid <= 1'b0;
    end else if (entry_write) begin
      last_valid <= 1'b1;
      last_list <= stage3.list;
    end
  end

  // Write data
  logic write_data_clock;

  rtm_clock_gate u_write_data_gate (
    .clk(clk),
    .en(init_busy || entry_write),
    .test_en(test_en),
    .gclk(write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (init_busy) begin
      table_wdata <= '0;
    end else if (entry_write) begin
      table_wdata <= 32'(entry_next);
    end
  end

  // Read register; the operation issued two cycles earlier writes back after
  // this read, so its value is taken instead.
  logic read_data_clock;

  rtm_clock_gate u_read_data_gate (
    .clk(clk),
    .en(stage2.valid && stage2.kind != UNLINK_MIDDLE),
    .test_en(test_en),
    .gclk(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (stage2.valid && stage2.kind != UNLINK_MIDDLE) begin
      if (last_valid && last_list == stage2.list) begin
        table_read <= table_wdata;
      end else begin
        table_read <= table_rdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Modify

  logic        previous_we;
  logic [7:0]  previous_index;
  link_t       previous_data;
  logic        next_we;
  logic [7:0]  next_index;
  link_t       next_data;
  logic        own_next_we;
  logic        linked_we;
  logic [7:0]  linked_index;
  logic        linked_data;
  logic        walked_we;
  logic [7:0]  walked_data;
  logic [7:0]  popped;
  logic [7:0]  popped_next;

  assign entry = list_entry_t'(table_read);
  assign popped = entry.head;
  assign popped_next = next_link[popped].value;

  always_comb begin
    entry_next = entry;
    entry_write = 1'b0;
    previous_we = 1'b0;
    previous_index = '0;
    previous_data = '0;
    next_we = 1'b0;
    next_index = '0;
    next_data = '0;
    own_next_we = 1'b0;
    linked_we = 1'b0;
    linked_index = stage3.write;
    linked_data = 1'b0;
    walked_we = 1'b0;
    walked_data = walked;
    present_push = 1'b0;
    present_pushed = popped;

    // Kind decoded a stage early, for the 256-way link enables
    if (step[INSERT]) begin
      entry_write = 1'b1;
      entry_next.valid = 1'b1;
      entry_next.tail = stage3.write;
      previous_we = 1'b1;
      previous_index = stage3.write;
      own_next_we = 1'b1;
      linked_we = 1'b1;
      linked_data = 1'b1;
      if (entry.valid) begin
        next_we = 1'b1;
        next_index = entry.tail;
        next_data = '{at_end: 1'b0, value: stage3.write};
        previous_data = '{at_end: 1'b0, value: entry.tail};
      end else begin
        entry_next.head = stage3.write;
        previous_data = '{at_end: 1'b1, value: stage3.list};
      end

      // A list that the walk has just passed is walked again
      if (stage3.list == walked) begin
        walked_we = 1'b1;
        walked_data = walked - 8'd1;
      end
    end

    if (step[UNLINK_HEAD]) begin
      entry_write = 1'b1;
      entry_next.head = stage3.following.value;
      previous_we = 1'b1;
      previous_index = stage3.following.value;
      previous_data = '{at_end: 1'b1, value: stage3.list};
      linked_we = 1'b1;
    end

    if (step[UNLINK_TAIL]) begin
      entry_write = 1'b1;
      entry_next.tail = stage3.previous.value;
      next_we = 1'b1;
      next_index = stage3.previous.value;
      next_data = '{at_end: 1'b1, value: stage3.list};
      linked_we = 1'b1;
    end

    if (step[UNLINK_BOTH]) begin
      entry_write = 1'b1;
      entry_next = '0;
      linked_we = 1'b1;
    end

    if (step[UNLINK_MIDDLE]) begin
      previous_we = 1'b1;
      previous_index = stage3.following.value;
      previous_data = stage3.previous;
      next_we = 1'b1;
      next_index = stage3.previous.value;
      next_data = stage3.following;
      linked_we = 1'b1;
    end

    if (step[POP]) begin
      if (!entry.valid) begin
        walked_we = 1'b1;
        walked_data = stage3.list;
      end else begin
        entry_write = 1'b1;
        if (popped == entry.tail) begin
          entry_next = '0;
        end else begin
          entry_next.head = popped_next;
          previous_we = 1'b1;
          previous_index = popped_next;
          previous_data = '{at_end: 1'b1, value: stage3.list};
        end
        linked_we = 1'b1;
        linked_index = popped;
        present_push = 1'b1;
      end
    end
  end

  // Link writes, registered and applied the next cycle
  logic        pending_previous_we;
  logic [7:0]  pending_previous_index;
  link_t       pending_previous_data;
  logic        pending_next_we;
  logic [7:0]  pending_next_index;
  link_t       pending_next_data;
  logic        pending_own_we;
  logic [7:0]  pending_own_index;
  link_t       pending_own_data;

  always_ff @(posedge clk) begin
    if (held) begin
      pending_previous_we <= 1'b0;
      pending_next_we <= 1'b0;
      pending_own_we <= 1'b0;
    end else begin
      pending_previous_we <= previous_we;
      pending_next_we <= next_we;
      pending_own_we <= own_next_we;
    end
    pending_previous_index <= previous_index;
    pending_previous_data <= previous_data;
    pending_next_index <= next_index;
    pending_next_data <= next_data;
    pending_own_index <= stage3.write;
    pending_own_data <= '{at_end: 1'b1, value: stage3.list};
  end

  assign links_pending = pending_previous_we || pending_next_we || pending_own_we;

  // Links carry no reset: a link is read only while its write is linked.
  for (genvar i = 0; i < WRITES; i++) begin : g_link
    logic previous_load;
    logic next_load;
    logic own_load;
    logic link_clock;

    assign previous_load = pending_previous_we && pending_previous_index == 8'(i);
    assign next_load = pending_next_we && pending_next_index == 8'(i);
    assign own_load = pending_own_we && pending_own_index == 8'(i);

    rtm_clock_gate u_link_gate (
      .clk(clk),
      .en(previous_load || next_load || own_load),
      .test_en(test_en),
      .gclk(link_clock)
    );

    always_ff @(posedge link_clock) begin
      if (previous_load) begin
        previous_link[i] <= pending_previous_data;
      end
      if (next_load) begin
        next_link[i] <= pending_next_data;
      end
      if (own_load) begin
        next_link[i] <= pending_own_data;
      end
    end
  end

  // Walk position
  logic walk_clock;

  rtm_clock_gate u_walk_gate (
    .clk(clk),
    .en(held || step[INSERT] || step[POP]),
    .test_en(test_en),
    .gclk(walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (held) begin
      walked <= '0;
    end else if (walked_we) begin
      walked <= walked_data;
    end
  end

  // --------------------------------------------------------------------------
  // Checks

  insert_not_presented: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    request_taken && !wheel_unlink |-> !request_presented);

  one_operation_in_flight_for_unlink: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    issue.valid && issue.kind != INSERT && issue.kind != POP |-> !stage2.valid);

  // Only the list the walk has just finished can lie behind it at an insert
  rewalk_only_last: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    stage3.valid && stage3.kind == INSERT |-> stage3.list == walked || (walked - stage3.list) >= PAST_WINDOW);

  presentation_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    present_push |-> !(present_valid[1] && !(expiry_valid && expiry_ready) && !cancel));

`ifndef SYNTHESIS
  // Which writes are on a list, kept for the checks only
  logic [WRITES-1:0] linked;

  always_ff @(posedge clk) begin
    if (held) begin
      linked <= '0;
    end else if (linked_we) begin
      linked[linked_index] <= linked_data;
    end
  end

  // An insert may be taken while an unlink of the same write is still in flight,
  // so the write must be off every list when the insert is applied.
  insert_unlinked: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    stage3.valid && stage3.kind == INSERT |-> !linked[stage3.write]);

  unlink_linked: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    request_taken && wheel_unlink |-> linked[wheel_write] || request_presented);

  pop_linked: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    present_push |-> linked[popped]);
`endif

endmodule
