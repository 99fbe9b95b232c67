// Two gather rails from the slice read registers to the egress lanes
module rtm_read_rails #(
  parameter int SLICES = 8,
  parameter int SELECT_GROUPS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [SLICES-1:0][511:0] slice_data,
  input  logic [SLICES-1:0][1:0][SELECT_GROUPS-1:0] slice_select,
  output logic [1:0] rail_valid,
  output logic [1:0][511:0] rail_data
);

  for (genvar l = 0; l < 2; l++) begin : g_rail
    logic [511:0] gathered;
    logic [SLICES-1:0] lane_select;
    logic any_select;
    logic rail_clock;
    logic [511:0] rail_value;

    always_comb begin
      gathered = '0;
      any_select = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        lane_select[s] = slice_select[s][l][0];
        for (int g = 0; g < SELECT_GROUPS; g++) begin
          gathered[32*g +: 32] = gathered[32*g +: 32]
            | (slice_data[s][32*g +: 32] & {32{slice_select[s][l][g]}});
        end
      end
      any_select = |lane_select;
    end

    rtm_clock_gate u_rail_gate (
      .clk(clk),
      .en(any_select),
      .test_en(test_en),
      .gclk(rail_clock)
    );

    always_ff @(posedge rail_clock) begin
      rail_value <= gathered;
    end

    assign rail_data[l] = rail_value;

    always_ff @(posedge clk) begin
      if (rst) begin
        rail_valid[l] <= 1'b0;
      end else begin
        rail_valid[l] <= any_select;
      end
    end

    a_one_slice : assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(lane_select));
  end

endmodule
