// BIST results at the pins of the netlist under the top-level testbench
module bist_monitor (
  input logic        clk,
  input logic        done,
  input logic [46:0] fail
);

  logic done_last = 1'b0;

  // One line per rising bist_done, with the fail mask as the pins give it
  always @(posedge clk) begin
    if (done === 1'b1 && done_last !== 1'b1) begin
      $display("BIST_RESULT fail_mask %h", fail);
    end
    done_last <= done;
  end

endmodule

bind rtm_tb bist_monitor u_bist_monitor (
  .clk  (core_clk),
  .done (bist_done),
  .fail (bist_fail)
);
