// 256x34 single-port SRAM with its BIST collar
module rtm_sram_256x34 (
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [33:0]       wdata,
  output logic [33:0]       rdata,
  input  rtm_pkg::bist_cmd_t bist,
  output logic              bist_fail
);

  localparam int WIDTH = 34;
  localparam logic [WIDTH-1:0] ODD_BITS = {(WIDTH / 2){2'b10}};

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] pattern;
  logic             compare_pending;
  logic             expect_invert;
  logic             expect_checkerboard;
  logic             expect_odd_address;
  logic [WIDTH-1:0] expected;

  // March pattern of the command's address
  assign pattern = {WIDTH{bist.invert}} ^ ({WIDTH{bist.checkerboard}} & (bist.addr[0] ? ~ODD_BITS : ODD_BITS));

  // Collar multiplexer
  assign macro_ce = bist.sel ? bist.ce : ce;
  assign macro_we = bist.sel ? bist.we : we;
  assign macro_addr = bist.sel ? bist.addr : addr;
  assign macro_wdata = bist.sel ? pattern : wdata;

  fakeram7_256x34 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Expected word of a read, one cycle behind the command
  always_ff @(posedge clk) begin
    compare_pending <= bist.sel & bist.ce & ~bist.we & bist.compare;
    expect_invert <= bist.invert;
    expect_checkerboard <= bist.checkerboard;
    expect_odd_address <= bist.addr[0];
  end

  assign expected = {WIDTH{expect_invert}} ^ ({WIDTH{expect_checkerboard}} & (expect_odd_address ? ~ODD_BITS : ODD_BITS));

  // Sticky fail flag. The controller holds clear high through the core reset, which
  // makes clear the reset of this flag and of compare_pending one cycle later.
  always_ff @(posedge clk) begin
    if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (compare_pending && rdata != expected) begin
      bist_fail <= 1'b1;
    end
  end

  // The select is untimed, so the macro must be idle on both sides of a change
  select_while_idle: assert property (
    @(posedge clk) disable iff (bist.clear !== 1'b0)
    ($changed(bist.sel) && !$isunknown($past(bist.sel))) |-> (!ce && !$past(ce) && !bist.ce && !$past(bist.ce))
  ) else $error("BIST select changed while the macro was enabled");

endmodule
