// Egress lane: six-entry segment buffer and port register
module rtm_egress
  import rtm_pkg::*;
#(
  parameter int ENTRIES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic header_valid,
  input  header_t header,
  input  logic data_valid,
  input  logic [511:0] data,
  output logic credit_return,

  output logic egr_valid,
  input  logic egr_ready,
  output logic [511:0] egr_data,
  output logic [95:0] egr_hdr,
  output logic event_segment
);

  // Entries are taken in grant order. The header of a granted segment lands in its entry a cycle after the
  // grant and the data five cycles after it, so the data of the oldest entry can go straight from the rail
  // into the port register. An entry is handed back to the scheduler as a credit when it leaves for the port
  // register; the scheduler grants only against credits, so the buffer never overflows.

  // Pointers are one-hot rings
  logic [ENTRIES-1:0][511:0] entry_data;
  header_t [ENTRIES-1:0] entry_header;
  logic [ENTRIES-1:0] header_present;
  logic [ENTRIES-1:0] data_present;
  logic [ENTRIES-1:0] header_pointer;
  logic [ENTRIES-1:0] data_pointer;
  logic [ENTRIES-1:0] read_pointer;

  // Port register load
  logic port_free;
  logic bypass;
  logic head_data;
  logic head_ready;
  logic port_load;
  logic port_clock;
  logic [511:0] head_data_value;
  header_t head_header;

  assign port_free = ~egr_valid | egr_ready;
  assign bypass = data_valid & ((data_pointer & read_pointer) != '0);
  assign head_data = (data_present & read_pointer) != '0;
  assign head_ready = ((header_present & read_pointer) != '0) & (head_data | bypass);
  assign port_load = port_free & head_ready;

  always_comb begin
    head_data_value = '0;
    head_header = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_data_value = head_data_value | (entry_data[e] & {512{read_pointer[e]}});
      head_header = head_header | (entry_header[e] & {$bits(header_t){read_pointer[e]}});
    end
  end

  rtm_clock_gate u_port_gate (
    .clk(clk),
    .en(port_load),
    .test_en(test_en),
    .gclk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    egr_data <= head_data ? head_data_value : data;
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
      header_present <= '0;
      data_present <= '0;
      header_pointer <= ENTRIES'(1);
      data_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
    end else begin
      header_present <= (header_present & ~(read_pointer & {ENTRIES{port_load}}))
                        | (header_pointer & {ENTRIES{header_valid}});
      data_present <= (data_present & ~(read_pointer & {ENTRIES{port_load}}))
                      | (data_pointer & {ENTRIES{data_valid & ~(port_load & bypass)}});
      if (header_valid) begin
        header_pointer <= {header_pointer[ENTRIES-2:0], header_pointer[ENTRIES-1]};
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
    logic header_clock;
    logic [511:0] data_value;
    header_t header_value;

    rtm_clock_gate u_data_gate (
      .clk(clk),
      .en(data_valid & data_pointer[e]),
      .test_en(test_en),
      .gclk(data_clock)
    );

    rtm_clock_gate u_header_gate (
      .clk(clk),
      .en(header_valid & header_pointer[e]),
      .test_en(test_en),
      .gclk(header_clock)
    );

    always_ff @(posedge data_clock) begin
      data_value <= data;
    end

    always_ff @(posedge header_clock) begin
      header_value <= header;
    end

    assign entry_data[e] = data_value;
    assign entry_header[e] = header_value;
  end

  // Checks
  a_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    header_valid |-> (header_present & header_pointer) == '0);
  a_data_without_header : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    data_valid |-> ((header_present & data_pointer) != '0) && ((data_present & data_pointer) == '0));

endmodule
