// Scan shift through every chain of the rtm netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int FABRIC_CHAIN = 31;
  localparam int CHAIN_LIMIT = 1000;
  localparam int EXTRA_BITS = 200;
  localparam int MAX_BITS = 4096;
  localparam time HALF_PERIOD = 5ns;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  // Tester side: every input but the clocks and the scan ports is idle.
  rtm dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (1'b1),
    .desc_valid    (1'b0),
    .desc_ready    (),
    .desc_data     ('0),
    .pay_valid     (1'b0),
    .pay_ready     (),
    .pay_data      ('0),
    .pay_side      ('0),
    .cpl_valid     (),
    .cpl_ready     (1'b0),
    .cpl_data      (),
    .ack0_valid    (1'b0),
    .ack0_ready    (),
    .ack0_data     ('0),
    .ack1_valid    (1'b0),
    .ack1_ready    (),
    .ack1_data     ('0),
    .egr0_valid    (),
    .egr0_ready    (1'b0),
    .egr0_data     (),
    .egr0_hdr      (),
    .egr1_valid    (),
    .egr1_ready    (1'b0),
    .egr1_data     (),
    .egr1_hdr      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int shifted [CHAINS];
  int errors = 0;
  int flop_errors = 0;
  int chain_errors [CHAINS];

  // Chain file
  task automatic read_chains(input string path);
    int file;
    string line;
    string name;
    int chain;
    int position;
    int flag;
    int next_position [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain file %s", path);
    end
    foreach (length[i]) begin
      length[i] = -1;
      next_position[i] = 0;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s %d", chain, position, name, flag) != 4 || chain < 0 || chain >= CHAINS) begin
        $error("chain file: bad line: %s", line);
        errors++;
        continue;
      end
      if (position != next_position[chain] || length[chain] >= 0) begin
        $error("chain file: chain %0d position %0d out of order", chain, position);
        errors++;
      end
      next_position[chain] = position + 1;
      if (name == $sformatf("scan_out[%0d]", chain)) begin
        length[chain] = position;
        inverting[chain] = flag[0];
      end
    end
    $fclose(file);
    foreach (length[i]) begin
      if (length[i] < 1) begin
        $error("chain file: chain %0d has no scan_out line or no flops", i);
        errors++;
      end
    end
  endtask

  // Content of one flop after the shift, from its place in the chain file
  task automatic check_flop(input int chain, input int position, input bit flop_inverting, input logic output_value);
    logic expected;
    expected = ~(pattern[chain][shifted[chain] - 1 - position] ^ flop_inverting);
    if (output_value !== expected) begin
      if (flop_errors < 20) begin
        $error("chain %0d position %0d: flop output %b, expected %b", chain, position, output_value, expected);
      end
      flop_errors++;
    end
  endtask

`include "scan_flops.svh"

  // Shift of the chains on one clock. scan_in changes and scan_out is sampled while
  // the clock is low, and the bit shifted in before rising edge t leaves the chain
  // before edge t + length.
  task automatic shift(input bit fabric_chains, input bit fabric_pulses);
    int longest;
    int bits;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ((i == FABRIC_CHAIN) == fabric_chains) begin
        longest = (length[i] > longest) ? length[i] : longest;
      end
    end
    bits = longest + EXTRA_BITS;
    if (bits > MAX_BITS) begin
      $fatal(1, "chain of %0d flops is longer than the testbench allows", longest);
    end

    for (int t = 0; t < bits; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if ((i == FABRIC_CHAIN) != fabric_chains) begin
          continue;
        end
        if (length[i] > 0 && t >= length[i]) begin
          if (scan_out[i] !== (pattern[i][t - length[i]] ^ inverting[i])) begin
            chain_errors[i]++;
          end
        end
        scan_in[i] = pattern[i][t];
      end
      #(HALF_PERIOD / 2);
      if (fabric_pulses) begin
        fabric_clk = 1'b1;
      end else begin
        core_clk = 1'b1;
      end
      #(HALF_PERIOD);
      core_clk = 1'b0;
      fabric_clk = 1'b0;
      #(HALF_PERIOD / 2);
    end

    for (int i = 0; i < CHAINS; i++) begin
      if ((i == FABRIC_CHAIN) == fabric_chains) begin
        shifted[i] = bits;
      end
    end
  endtask

  initial begin
    string path;
    int over_limit;
    bit fabric_on_core_clock;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    fabric_on_core_clock = $test$plusargs("fabric_chain_on_core_clock");
    read_chains(path);
    foreach (pattern[i, t]) begin
      pattern[i][t] = $urandom_range(1, 0);
    end

    // The core chains shift with the fabric clock stopped, then the fabric chain
    // with the core clock stopped. A flop on the other clock in any chain then
    // fails the shift, so this also shows that no chain crosses clocks.
    shift(1'b0, 1'b0);
    shift(1'b1, !fabric_on_core_clock);
    #(HALF_PERIOD);
    check_flops();

    over_limit = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %4d flops, %s, %s", i, length[i], inverting[i] ? "inverting" : "not inverting",
               chain_errors[i] == 0 ? "shift PASS" : $sformatf("shift FAIL (%0d bits wrong)", chain_errors[i]));
      if (chain_errors[i] != 0) begin
        errors++;
      end
      if (length[i] > CHAIN_LIMIT) begin
        over_limit++;
      end
    end
    $display("flops checked in place: %0d wrong", flop_errors);
    if (over_limit != 0) begin
      $error("%0d chains are longer than %0d flops", over_limit, CHAIN_LIMIT);
      errors++;
    end
    if (flop_errors != 0) begin
      errors++;
    end
    if (errors == 0) begin
      $display("scan shift: PASS");
    end else begin
      $error("scan shift: FAIL");
    end
    $finish;
  end

endmodule
