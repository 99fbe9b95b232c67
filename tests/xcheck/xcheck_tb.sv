// Control outputs of rtm stay known after the resets, from an unknown start
`timescale 1ps/1fs

module xcheck_tb;

  localparam realtime CORE_HALF = 425.5ps;
  localparam realtime FABRIC_HALF = 625ps;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ahb_hresetn = 1'bx;

  // Idle inputs: no valid, downstream ready, data buses unknown
  logic [127:0] desc_data = 'x;
  logic [511:0] pay_data = 'x;
  logic [63:0] pay_side = 'x;
  logic [63:0] ack0_data = 'x;
  logic [63:0] ack1_data = 'x;
  logic [11:0] ahb_haddr = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic [2:0] ahb_hsize = 'x;
  logic ahb_hwrite = 1'bx;

  logic desc_ready;
  logic pay_ready;
  logic cpl_valid;
  logic [31:0] cpl_data;
  logic ack0_ready;
  logic ack1_ready;
  logic egr0_valid;
  logic [511:0] egr0_data;
  logic [95:0] egr0_hdr;
  logic egr1_valid;
  logic [511:0] egr1_data;
  logic [95:0] egr1_hdr;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] scan_out;
  logic bist_done;
  logic [46:0] bist_fail;

  rtm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .pay_valid     (1'b0),
    .pay_ready     (pay_ready),
    .pay_data      (pay_data),
    .pay_side      (pay_side),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (1'b1),
    .cpl_data      (cpl_data),
    .ack0_valid    (1'b0),
    .ack0_ready    (ack0_ready),
    .ack0_data     (ack0_data),
    .ack1_valid    (1'b0),
    .ack1_ready    (ack1_ready),
    .ack1_data     (ack1_data),
    .egr0_valid    (egr0_valid),
    .egr0_ready    (1'b1),
    .egr0_data     (egr0_data),
    .egr0_hdr      (egr0_hdr),
    .egr1_valid    (egr1_valid),
    .egr1_ready    (1'b1),
    .egr1_data     (egr1_data),
    .egr1_hdr      (egr1_hdr),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // The fabric clock starts at a phase of its own, chosen by plusarg.
  int fabric_phase_ps = 137;
  initial begin
    void'($value$plusargs("fabric_phase_ps=%d", fabric_phase_ps));
    #(fabric_phase_ps * 1ps);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end
  always #(CORE_HALF) core_clk = ~core_clk;

  // Resets at the specification's minimum lengths unless a plusarg changes them
  int core_reset_cycles = 8;
  int fabric_reset_cycles = 2;
  int check_cycles = 1000;
  bit core_reset_done = 1'b0;
  bit fabric_reset_done = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    repeat (3) @(negedge core_clk);
    if (core_reset_cycles > 0) begin
      core_rst_n = 1'b0;
      repeat (core_reset_cycles) @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    core_reset_done = 1'b1;
  end

  initial begin
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    repeat (2) @(negedge fabric_clk);
    if (fabric_reset_cycles > 0) begin
      ahb_hresetn = 1'b0;
      repeat (fabric_reset_cycles) @(negedge fabric_clk);
    end
    ahb_hresetn = 1'b1;
    fabric_reset_done = 1'b1;
  end

  // Checks on the falling edges, from the end of each reset
  int core_errors = 0;
  int fabric_errors = 0;

  // A one-bit output arrives zero-extended.
  function automatic void report(input string name, input logic [46:0] value, inout int errors);
    if ($isunknown(value)) begin
      if (errors < 20) begin
        $error("%s is unknown (%0b) at %0t", name, value, $time);
      end
      errors++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_reset_done) begin
      report("desc_ready", desc_ready, core_errors);
      report("pay_ready", pay_ready, core_errors);
      report("cpl_valid", cpl_valid, core_errors);
      report("ack0_ready", ack0_ready, core_errors);
      report("ack1_ready", ack1_ready, core_errors);
      report("egr0_valid", egr0_valid, core_errors);
      report("egr1_valid", egr1_valid, core_errors);
      report("bist_done", bist_done, core_errors);
      report("bist_fail", bist_fail, core_errors);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_reset_done) begin
      report("ahb_hreadyout", ahb_hreadyout, fabric_errors);
      report("ahb_hresp", ahb_hresp, fabric_errors);
    end
  end

  // Verdict
  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    wait (core_reset_done && fabric_reset_done);
    repeat (check_cycles) @(posedge core_clk);
    $display("x-check: core reset %0d cycles, fabric reset %0d cycles, %0d core cycles checked, %0d unknown core outputs, %0d unknown fabric outputs",
             core_reset_cycles, fabric_reset_cycles, check_cycles, core_errors, fabric_errors);
    if (core_errors + fabric_errors == 0) begin
      $display("x-check: PASS");
    end else begin
      $error("x-check: FAIL");
    end
    $finish;
  end

endmodule
