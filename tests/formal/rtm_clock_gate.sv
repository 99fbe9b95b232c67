// Behavioural model of the clock gate cell for the formal jobs
module rtm_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Enable latch, open while the clock is low
  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch <= en | test_en;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
