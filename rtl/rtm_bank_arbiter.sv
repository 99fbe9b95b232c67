// Read grants for the two egress lanes over the bank slices
module rtm_bank_arbiter #(
  parameter int SLICES = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic [1:0][SLICES-1:0] want,
  input  logic [1:0][SLICES-1:0][7:0] want_index,
  input  logic [1:0] credit_ok,
  input  logic [SLICES-1:0] reserve,
  output logic [1:0][SLICES-1:0] grant,

  output logic [SLICES-1:0] read_valid,
  output logic [SLICES-1:0][1:0][7:0] read_index,
  output logic [SLICES-1:0][1:0] read_lanes
);

  // Each lane offers at most one candidate segment per slice. Lane 0 takes the first candidate at or after a
  // rotating start and lane 1 the last one before it, so the two lanes seldom meet. When they meet on one
  // slice with different segments, the lane whose turn it is keeps the slice and the other lane falls back to
  // its candidate from the opposite end. Slices reserved for an intake write are never granted.

  logic [SLICES-1:0] start_mask;
  logic [1:0][SLICES-1:0] available;
  logic [1:0][SLICES-1:0] low_pick;
  logic [1:0][SLICES-1:0] high_pick;
  logic [SLICES-1:0] same_segment;
  logic collide;
  logic turn;

  function automatic logic [SLICES-1:0] lowest(input logic [SLICES-1:0] bits);
    logic [SLICES-1:0] seen;
    seen = '0;
    for (int s = 0; s < SLICES; s++) begin
      lowest[s] = bits[s] & ~|seen;
      seen[s] = bits[s];
    end
  endfunction

  function automatic logic [SLICES-1:0] highest(input logic [SLICES-1:0] bits);
    logic [SLICES-1:0] seen;
    seen = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      highest[s] = bits[s] & ~|seen;
      seen[s] = bits[s];
    end
  endfunction

  // Rotating start, held as a mask of the slices at or after it
  always_ff @(posedge clk) begin
    if (rst) begin
      start_mask <= '1;
    end else if (start_mask == {1'b1, {(SLICES-1){1'b0}}}) begin
      start_mask <= '1;
    end else begin
      start_mask <= {start_mask[SLICES-2:0], 1'b0};
    end
  end

  // Candidates from both ends
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      available[l] = want[l] & ~reserve & {SLICES{credit_ok[l]}};
      low_pick[l] = (|(available[l] & start_mask)) ? lowest(available[l] & start_mask) : lowest(available[l]);
      high_pick[l] = (|(available[l] & ~start_mask)) ? highest(available[l] & ~start_mask) : highest(available[l]);
    end
    for (int s = 0; s < SLICES; s++) begin
      same_segment[s] = (want_index[0][s] == want_index[1][s]);
    end
  end

  // Lane conflict
  assign collide = |(low_pick[0] & high_pick[1] & ~same_segment);

  always_comb begin
    if (!collide) begin
      grant[0] = low_pick[0];
      grant[1] = high_pick[1];
    end else if (!turn) begin
      grant[0] = low_pick[0];
      grant[1] = low_pick[1] & ~low_pick[0];
    end else begin
      grant[0] = high_pick[0] & ~high_pick[1];
      grant[1] = high_pick[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else if (collide) begin
      turn <= ~turn;
    end
  end

  // Grant register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      read_lanes <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        read_valid[s] <= grant[0][s] | grant[1][s];
        read_lanes[s] <= {grant[1][s], grant[0][s]};
      end
    end
  end

  // Both lanes' indexes are registered and the slice picks by its lane bits, which keeps the grant off
  // the index registers.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      read_index[s][0] <= want_index[0][s];
      read_index[s][1] <= want_index[1][s];
    end
  end

  // Checks
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    a_reserved : assert property (@(posedge clk) disable iff (rst !== 1'b0) !((grant[0][s] || grant[1][s]) && reserve[s]));
    a_shared : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (grant[0][s] && grant[1][s]) |-> (want_index[0][s] == want_index[1][s]));
  end
  a_one_per_lane0 : assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant[0]));
  a_one_per_lane1 : assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant[1]));

endmodule
