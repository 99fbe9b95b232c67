// Simulation model of the fakeram_256x64 macro
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int WIDTH = 64;
  localparam int DEPTH = 256;

  logic [WIDTH-1:0] memory [DEPTH];

  // Stuck-at-one read fault of one instance, chosen by plusargs
  string fault_instance = "";
  int    fault_bit = 5;
  int    fault_address = 17;
  bit    fault_enable = 1'b0;

  function automatic bit ends_with(string text, string tail);
    return text.len() > tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // +sram_fault names the collar wrapper that holds this model (or the model itself)
  // by its path below the block, as in the table of BIST results. In a flat netlist the
  // path is one escaped name, which a flattening tool may also prefix (u_g_slice[1]...),
  // so escapes and spaces are dropped and the name may follow a dot or an underscore.
  function automatic bit follows(string text, string tail);
    return ends_with(text, {".", tail}) || ends_with(text, {"_", tail});
  endfunction

  function automatic bit selected(string path, string target);
    string plain;
    int last_dot;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path.getc(i) != "\\" && path.getc(i) != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    last_dot = 0;
    for (int i = 0; i < plain.len(); i++) begin
      if (plain.getc(i) == ".") begin
        last_dot = i;
      end
    end
    return target != "" && (follows(plain, target) || follows(plain.substr(0, last_dot - 1), target));
  endfunction

  initial begin
    void'($value$plusargs("sram_fault=%s", fault_instance));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    void'($value$plusargs("sram_fault_addr=%d", fault_address));
    fault_enable = selected($sformatf("%m"), fault_instance);
    if (fault_enable && (fault_bit < 0 || fault_bit >= WIDTH || fault_address < 0 || fault_address >= DEPTH)) begin
      $fatal(1, "fakeram_256x64: fault bit %0d or address %0d out of range", fault_bit, fault_address);
    end
    if (fault_enable) begin
      $display("SRAM_FAULT %m bit %0d address %0d", fault_bit, fault_address);
    end
  end

  function automatic logic [WIDTH-1:0] read_word(input logic [7:0] address);
    logic [WIDTH-1:0] word;
    word = memory[address];
    if (fault_enable && int'(address) == fault_address) begin
      word[fault_bit] = 1'b1;
    end
    return word;
  endfunction

  // Plain write. The read port is undefined after a write access and holds its last
  // read while the macro is idle. An unknown enable, address or write enable spoils
  // every word that the access could have written.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= read_word(addr_in);
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int i = 0; i < DEPTH; i++) begin
            memory[i] <= 'x;
          end
        end else begin
          memory[addr_in] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
