// Egress lane: six-entry segment buffer and port register
module rtm_egress
  import rtm_pkg::*;
#(
  parameter int ENTRIES = 6,
  parameter int CONTEXTS = 8,
  parameter int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic entry_valid,
  input  logic [CONTEXT_BITS-1:0] entry_context,
  input  logic [5:0] entry_segment,
  input  logic [5:0] entry_last_byte,
  input  logic [CONTEXTS-1:0][7:0] context_node,
  input  logic [CONTEXTS-1:0][23:0] context_route,
  input  logic [CONTEXTS-1:0][7:0] context_epoch,
  input  logic [CONTEXTS-1:0][7:0] context_generation,
  input  logic [CONTEXTS-1:0][23:0] context_start_psn,
  input  logic [CONTEXTS-1:0][7:0] context_slot,
  input  logic [CONTEXTS-1:0][1:0] context_replica,
  input  logic [CONTEXTS-1:0] context_retransmit,
  input  logic [CONTEXTS-1:0][5:0] context_last_segment,
  output logic [CONTEXTS-1:0] context_held,
  input  logic data_valid,
  input  logic [511:0] data,
  output logic credit_return,

  output logic egr_valid,
  input  logic egr_ready,
  output logic [511:0] egr_data,
  output logic [95:0] egr_hdr,
  output logic event_segment
);

  // Entries are taken in grant order. An entry gets the stream context number and the segment fields a
  // cycle after the grant and the data five cycles after it, so the data of the oldest entry can go
  // straight from the rail into the port register. The header is built from the stream context as the
  // entry moves into the port register, and the scheduler does not reuse a context that an entry still
  // names. An entry is handed back to the scheduler as a credit when it leaves for the port register; the
  // scheduler grants only against credits, so the buffer never overflows.

  // Pointers are one-hot rings
  logic [ENTRIES-1:0][511:0] entry_data;
  logic [ENTRIES-1:0][CONTEXT_BITS-1:0] entry_context_value;
  logic [ENTRIES-1:0][5:0] entry_segment_value;
  logic [ENTRIES-1:0][5:0] entry_last_byte_value;
  logic [ENTRIES-1:0] entry_present;
  logic [ENTRIES-1:0] data_present;
  logic [ENTRIES-1:0] entry_pointer;
  logic [ENTRIES-1:0] data_pointer;
  logic [ENTRIES-1:0] read_pointer;

  // Contexts named by a waiting entry
  always_comb begin
    context_held = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        context_held[c] = context_held[c] | (entry_present[e] & (entry_context_value[e] == CONTEXT_BITS'(c)));
      end
    end
  end

  // Port register load
  logic port_free;
  logic bypass;
  logic head_data;
  logic head_ready;
  logic port_load;
  logic header_clock;
  logic [511:0] head_data_value;
  logic [CONTEXTS-1:0] head_context;
  logic [5:0] head_segment;
  logic [5:0] head_last_byte;

  assign port_free = ~egr_valid | egr_ready;
  assign bypass = data_valid & ((data_pointer & read_pointer) != '0);
  assign head_data = (data_present & read_pointer) != '0;
  assign head_ready = ((entry_present & read_pointer) != '0) & (head_data | bypass);
  assign port_load = port_free & head_ready;

  always_comb begin
    head_data_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_data_value = head_data_value | (entry_data[e] & {512{read_pointer[e]}});
    end
  end

  // Fields of the next head entry, registered so that the header build starts from flops. Both choices
  // are formed before the port's ready selects one, which keeps egr_ready to a single multiplexer.
  logic [1:0][ENTRIES-1:0] read_next;
  logic [1:0][CONTEXTS-1:0] next_context;
  logic [1:0][5:0] next_segment;
  logic [1:0][5:0] next_last_byte;

  always_comb begin
    read_next[0] = read_pointer;
    read_next[1] = {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
    for (int k = 0; k < 2; k++) begin
      logic [CONTEXT_BITS-1:0] context_number;
      context_number = '0;
      next_segment[k] = '0;
      next_last_byte[k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        context_number = context_number | (entry_context_value[e] & {CONTEXT_BITS{read_next[k][e]}});
        next_segment[k] = next_segment[k] | (entry_segment_value[e] & {6{read_next[k][e]}});
        next_last_byte[k] = next_last_byte[k] | (entry_last_byte_value[e] & {6{read_next[k][e]}});
      end
      if (entry_valid && (entry_pointer & read_next[k]) != '0) begin
        context_number = entry_context;
        next_segment[k] = entry_segment;
        next_last_byte[k] = entry_last_byte;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        next_context[k][c] = (context_number == CONTEXT_BITS'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    head_context <= port_load ? next_context[1] : next_context[0];
    head_segment <= port_load ? next_segment[1] : next_segment[0];
    head_last_byte <= port_load ? next_last_byte[1] : next_last_byte[0];
  end

  // Header of the head entry
  header_t head_header;

  always_comb begin
    logic [CONTEXTS-1:0] pick;
    logic [23:0] start_psn;
    logic [5:0] last_segment;
    pick = head_context;
    head_header = '0;
    start_psn = '0;
    last_segment = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (pick[c]) begin
        head_header.retransmit = head_header.retransmit | context_retransmit[c];
        head_header.replica = head_header.replica | context_replica[c];
        head_header.slot = head_header.slot | context_slot[c];
        head_header.epoch = head_header.epoch | context_epoch[c];
        head_header.generation = head_header.generation | context_generation[c];
        head_header.route = head_header.route | context_route[c];
        head_header.node = head_header.node | context_node[c];
        start_psn = start_psn | context_start_psn[c];
        last_segment = last_segment | context_last_segment[c];
      end
    end
    head_header.psn = start_psn + 24'(head_segment);
    head_header.last = (head_segment == last_segment);
    head_header.segment = head_segment;
    head_header.last_byte = head_last_byte;
  end

  // Port registers, one gate per 64 data bits and one for the header
  // A single gate for all 608 port registers along the east edge needed a deep tree behind
  // it, which put the gate early in the tree and left its enable from egr_ready short of time.
  for (genvar lane = 0; lane < 8; lane++) begin : g_port_lane
    logic lane_clock;

    rtm_clock_gate u_port_gate (
      .clk(clk),
      .en(port_load),
      .test_en(test_en),
      .gclk(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      egr_data[64*lane +: 64] <= head_data ? head_data_value[64*lane +: 64] : data[64*lane +: 64];
    end
  end

  rtm_clock_gate u_header_gate (
    .clk(clk),
    .en(port_load),
    .test_en(test_en),
    .gclk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    egr_hdr <= head_header;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egr_valid <= 1'b0;
      credit_return <= 1'b0;
      event_segment <= 1'b0;
    end else begin
      if (port_load) begin
        egr_valid <= 1'b1;
      end else if (egr_ready) begin
        egr_valid <= 1'b0;
      end
      credit_return <= port_load;
      event_segment <= egr_valid & egr_ready;
    end
  end

  // Entry bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_present <= '0;
      data_present <= '0;
      entry_pointer <= ENTRIES'(1);
      data_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
    end else begin
      entry_present <= (entry_present & ~(read_pointer & {ENTRIES{port_load}}))
                       | (entry_pointer & {ENTRIES{entry_valid}});
      data_present <= (data_present & ~(read_pointer & {ENTRIES{port_load}}))
                      | (data_pointer & {ENTRIES{data_valid & ~(port_load & bypass)}});
      if (entry_valid) begin
        entry_pointer <= {entry_pointer[ENTRIES-2:0], entry_pointer[ENTRIES-1]};
      end
      if (data_valid) begin
        data_pointer <= {data_pointer[ENTRIES-2:0], data_pointer[ENTRIES-1]};
      end
      if (port_load) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
    end
  end

  // Entry storage
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic data_clock;
    logic [511:0] data_value;

    rtm_clock_gate u_data_gate (
      .clk(clk),
      .en(data_valid & data_pointer[e]),
      .test_en(test_en),
      .gclk(data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_value <= data;
    end

    assign entry_data[e] = data_value;

    always_ff @(posedge clk) begin
      if (entry_valid & entry_pointer[e]) begin
        entry_context_value[e] <= entry_context;
        entry_segment_value[e] <= entry_segment;
        entry_last_byte_value[e] <= entry_last_byte;
      end
    end
  end

  // Checks
  a_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    entry_valid |-> (entry_present & entry_pointer) == '0);
  a_data_without_entry : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    data_valid |-> ((entry_present & data_pointer) != '0) && ((data_present & data_pointer) == '0));

  // An entry written into an empty buffer is the grant of the edge before, and it must reach the port
  // register within 6 cycles of that grant unless the port is held meanwhile.
  // Written with $past, because Verilator takes no delay range in a property.
  a_grant_to_port : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(entry_valid && entry_present == '0, 5)
    |-> (port_load || !port_free) || $past(port_load || !port_free, 1) || $past(port_load || !port_free, 2)
        || $past(port_load || !port_free, 3) || $past(port_load || !port_free, 4))
    else $error("egress: an uncontended segment missed the port register 6 cycles after its grant");

endmodule
