// Completion stream and segment release walks
module rtm_completion
  import rtm_pkg::*;
#(
  parameter int SLICES = 8,
  parameter int WALKS = 4,
  parameter int WALK_BITS = 2,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic complete_valid,
  output logic complete_ready,
  input  completion_t complete_data,
  input  seg_addr_t complete_first,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [31:0] cpl_data,

  output logic [SLICES-1:0] release_valid,
  input  logic [SLICES-1:0] release_ready,
  output logic [SLICES-1:0][7:0] release_index,
  output logic [SLICES-1:0][7:0] release_owner,
  output logic [SLICES-1:0][WALK_BITS-1:0] release_walk,
  input  logic [SLICES-1:0] release_done_valid,
  input  logic [SLICES-1:0][WALK_BITS-1:0] release_done_walk,
  input  logic [SLICES-1:0] release_done_ok,
  input  logic [SLICES-1:0] release_done_last,
  input  seg_addr_t [SLICES-1:0] release_done_next,

  output logic event_completion,
  output logic event_error
);

  // A completed write is queued twice: its completion word for the west port and its first segment for a
  // release walk. Each walk follows the write's links one segment at a time. A slice reads the link entry,
  // checks owner and reference count, frees the segment and returns the next address. Several walks run
  // at once so that the link round trip does not limit the release rate.

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // Completion words and first segments, with pointers that carry a wrap bit
  logic [QUEUE_DEPTH-1:0][31:0] word_entry;
  logic [QUEUE_DEPTH-1:0][7:0] start_owner;
  seg_addr_t [QUEUE_DEPTH-1:0] start_first;
  logic [QUEUE_BITS:0] push_pointer;
  logic [QUEUE_BITS:0] word_pointer;
  logic [QUEUE_BITS:0] start_pointer;
  logic word_push;
  logic word_pop;
  logic word_waiting;
  logic start_waiting;
  logic start_pop;

  function automatic logic queue_full(input logic [QUEUE_BITS:0] write, input logic [QUEUE_BITS:0] read);
    queue_full = (write == {~read[QUEUE_BITS], read[QUEUE_BITS-1:0]});
  endfunction

  assign complete_ready = ~queue_full(push_pointer, word_pointer) & ~queue_full(push_pointer, start_pointer);
  assign word_push = complete_valid & complete_ready;
  assign word_waiting = (word_pointer != push_pointer);
  assign start_waiting = (start_pointer != push_pointer);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pointer <= '0;
      word_pointer <= '0;
      start_pointer <= '0;
    end else begin
      if (word_push) begin
        push_pointer <= push_pointer + 1'b1;
      end
      if (word_pop) begin
        word_pointer <= word_pointer + 1'b1;
      end
      if (start_pop) begin
        start_pointer <= start_pointer + 1'b1;
      end
    end
  end

  // One gate per queue entry
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_write;
    logic entry_clock;

    assign entry_write = word_push && (push_pointer[QUEUE_BITS-1:0] == QUEUE_BITS'(e));

    rtm_clock_gate u_entry_gate (
      .clk(clk),
      .en(entry_write),
      .test_en(test_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_write) begin
        word_entry[e] <= complete_data;
        start_owner[e] <= complete_data.slot;
        start_first[e] <= complete_first;
      end
    end
  end

  // Completion port register
  assign word_pop = word_waiting & (~cpl_valid | cpl_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      event_completion <= 1'b0;
    end else begin
      if (word_pop) begin
        cpl_valid <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
      event_completion <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop) begin
      cpl_data <= word_entry[word_pointer[QUEUE_BITS-1:0]];
    end
  end

  // Release walks
  logic [WALKS-1:0] walk_active;
  logic [WALKS-1:0] walk_waiting;
  seg_addr_t [WALKS-1:0] walk_address;
  logic [WALKS-1:0][7:0] walk_owner;
  logic [WALKS-1:0] walk_sent;
  logic [WALKS-1:0] walk_start;
  logic [WALKS-1:0] walk_returned;
  logic [WALKS-1:0] walk_continue;
  logic [WALKS-1:0] walk_failed;
  seg_addr_t [WALKS-1:0] walk_next;

  // One free walk takes the oldest queued write
  always_comb begin
    walk_start = '0;
    for (int w = WALKS - 1; w >= 0; w--) begin
      if (!walk_active[w]) begin
        walk_start = '0;
        walk_start[w] = start_waiting;
      end
    end
  end

  assign start_pop = |walk_start;

  // Requests: per slice, the lowest walk that waits for it
  logic [WALKS-1:0] walk_request;
  logic [WALKS-1:0] walk_first;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      walk_request[w] = walk_active[w] & ~walk_waiting[w];
      walk_first[w] = walk_request[w];
      for (int v = 0; v < w; v++) begin
        if (walk_request[v] && walk_address[v].slice == walk_address[w].slice) begin
          walk_first[w] = 1'b0;
        end
      end
      walk_sent[w] = walk_first[w] & release_ready[walk_address[w].slice];
    end
    for (int s = 0; s < SLICES; s++) begin
      release_valid[s] = 1'b0;
      release_index[s] = '0;
      release_owner[s] = '0;
      release_walk[s] = '0;
      for (int w = 0; w < WALKS; w++) begin
        if (walk_first[w] && walk_address[w].slice == 3'(s)) begin
          release_valid[s] = 1'b1;
          release_index[s] = release_index[s] | walk_address[w].index;
          release_owner[s] = release_owner[s] | walk_owner[w];
          release_walk[s] = release_walk[s] | WALK_BITS'(w);
        end
      end
    end
  end

  // Results
  always_comb begin
    walk_returned = '0;
    walk_continue = '0;
    walk_failed = '0;
    walk_next = '0;
    for (int w = 0; w < WALKS; w++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (release_done_valid[s] && release_done_walk[s] == WALK_BITS'(w)) begin
          walk_returned[w] = 1'b1;
          walk_continue[w] = release_done_ok[s] & ~release_done_last[s];
          walk_failed[w] = ~release_done_ok[s];
          walk_next[w] = release_done_next[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= '0;
      walk_waiting <= '0;
      event_error <= 1'b0;
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        if (walk_start[w]) begin
          walk_active[w] <= 1'b1;
          walk_waiting[w] <= 1'b0;
        end else if (walk_sent[w]) begin
          walk_waiting[w] <= 1'b1;
        end else if (walk_returned[w]) begin
          walk_waiting[w] <= 1'b0;
          walk_active[w] <= walk_continue[w];
        end
      end
      event_error <= |walk_failed;
    end
  end

  // One gate per walk
  for (genvar w = 0; w < WALKS; w++) begin : g_walk
    logic walk_clock;

    rtm_clock_gate u_walk_gate (
      .clk(clk),
      .en(walk_start[w] || walk_returned[w]),
      .test_en(test_en),
      .gclk(walk_clock)
    );

    always_ff @(posedge walk_clock) begin
      if (walk_start[w]) begin
        walk_address[w] <= start_first[start_pointer[QUEUE_BITS-1:0]];
        walk_owner[w] <= start_owner[start_pointer[QUEUE_BITS-1:0]];
      end else if (walk_returned[w]) begin
        walk_address[w] <= walk_next[w];
      end
    end
  end

  // Checks
  a_result_waited : assert property (@(posedge clk) disable iff (rst !== 1'b0) (walk_returned & ~walk_waiting) == '0);

endmodule
