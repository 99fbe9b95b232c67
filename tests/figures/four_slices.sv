// The block with four slices, for the figures of the four-slice option
module four_slices;
  defparam rtm_tb.dut.SLICES = 4;
endmodule
