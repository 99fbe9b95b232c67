// Node membership table
//
// The node table macro holds {valid, spare, route} for 256 nodes and serves one
// access per cycle: register reads and writes first, then route lookups, each
// answered three cycles after it is taken. The valid and spare bits are mirrored
// in flops, so a spare search never reads the macro. It runs round robin from the
// node picked last, skips the nodes of the write's live replicas, and looks at
// one group of sixteen nodes per cycle, one stage fetching a group's flags and
// the next picking from them.
module rtm_membership (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  init_busy,
  input  logic [7:0]            init_index,
  input  logic                  node_req_valid,
  input  logic                  node_req_write,
  input  logic [7:0]            node_req_index,
  input  rtm_pkg::node_entry_t  node_req_wdata,
  output logic                  node_req_ready,
  output logic                  node_rsp_valid,
  output rtm_pkg::node_entry_t  node_rsp_rdata,
  input  logic                  route_req_valid,
  input  logic [7:0]            route_req_node,
  output logic                  route_req_ready,
  output logic                  route_rsp_valid,
  output logic [23:0]           route_rsp_route,
  input  logic                  spare_req_valid,
  input  logic [3:0][7:0]       spare_req_nodes,
  input  logic [3:0]            spare_req_live,
  output logic                  spare_req_ready,
  output logic                  spare_rsp_valid,
  output logic                  spare_rsp_found,
  output logic [7:0]            spare_rsp_node,
  input  rtm_pkg::bist_cmd_t    bist,
  output logic                  bist_fail
);

  import rtm_pkg::*;

  localparam int NODES = 256;

  function automatic logic [3:0] first_of_sixteen(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  logic held;
  assign held = rst || init_busy;

  // --------------------------------------------------------------------------
  // Table accesses

  logic        node_take;
  logic        route_take;
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [33:0] table_wdata;
  logic [33:0] table_rdata;
  node_entry_t read_entry;

  // Access tags: macro cycle, read register, answer
  logic [2:0]  node_read_tag;
  logic [2:0]  route_tag;

  assign node_req_ready = !held;
  assign route_req_ready = !held && !node_req_valid;
  assign node_take = node_req_valid && node_req_ready;
  assign route_take = route_req_valid && route_req_ready;

  rtm_sram_256x34 u_node_table (
    .clk       (clk),
    .ce        (table_ce),
    .we        (table_we),
    .addr      (table_addr),
    .wdata     (table_wdata),
    .rdata     (table_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
      table_addr <= '0;
    end else if (init_busy) begin
      table_ce <= 1'b1;
      table_we <= 1'b1;
      table_addr <= init_index;
    end else if (node_take) begin
      table_ce <= 1'b1;
      table_we <= node_req_write;
      table_addr <= node_req_index;
    end else if (route_take) begin
      table_ce <= 1'b1;
      table_we <= 1'b0;
      table_addr <= route_req_node;
    end else begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end
  end

  // Write data
  logic write_clock;

  rtm_clock_gate u_write_gate (
    .clk(clk),
    .en(held || node_req_valid),
    .test_en(test_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (rst) begin
      table_wdata <= '0;
    end else if (init_busy) begin
      table_wdata <= '0;
    end else if (node_take) begin
      table_wdata <= 34'(node_req_wdata);
    end
  end

  always_ff @(posedge clk) begin
    if (held) begin
      node_read_tag <= '0;
      route_tag <= '0;
    end else begin
      node_read_tag <= {node_read_tag[1:0], node_take && !node_req_write};
      route_tag <= {route_tag[1:0], route_take};
    end
  end

  // Read register
  logic read_clock;

  rtm_clock_gate u_read_gate (
    .clk(clk),
    .en(rst || node_read_tag[1] || route_tag[1]),
    .test_en(test_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (rst) begin
      read_entry <= '0;
    end else if (node_read_tag[1] || route_tag[1]) begin
      read_entry <= node_entry_t'(table_rdata);
    end
  end

  assign node_rsp_valid = node_read_tag[2];
  assign node_rsp_rdata = read_entry;
  assign route_rsp_valid = route_tag[2];
  assign route_rsp_route = read_entry.route;

  // --------------------------------------------------------------------------
  // Valid and spare mirrors

  logic [NODES-1:0] node_valid;
  logic [NODES-1:0] node_spare;

  // One gate per group of sixteen nodes
  for (genvar g = 0; g < NODES / 16; g++) begin : g_mirror
    logic mirror_write;
    logic mirror_clock;

    assign mirror_write = node_take && node_req_write && (node_req_index[7:4] == 4'(g));

    rtm_clock_gate u_mirror_gate (
      .clk(clk),
      .en(rst || mirror_write),
      .test_en(test_en),
      .gclk(mirror_clock)
    );

    always_ff @(posedge mirror_clock) begin
      if (rst) begin
        node_valid[16*g +: 16] <= '0;
        node_spare[16*g +: 16] <= '0;
      end else if (mirror_write) begin
        for (int i = 0; i < 16; i++) begin
          if (node_req_index[3:0] == 4'(i)) begin
            node_valid[16*g + i] <= node_req_wdata.valid;
            node_spare[16*g + i] <= node_req_wdata.spare;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Spare search. Visit 0 looks above the last pick in its own group, visits 1
  // to 15 the following groups, and visit 16 that group again from its start.

  logic        searching;
  logic [4:0]  visit;
  logic [3:0]  visit_group;
  logic [3:0][7:0] exclude;
  logic [3:0]  exclude_live;
  logic [7:0]  pointer;
  logic [15:0] visit_bits;
  logic        check_valid;
  logic        check_last;
  logic [3:0]  check_group;
  logic [15:0] check_bits;
  logic        check_found;

  assign spare_req_ready = !held && !searching && !spare_rsp_valid;

  // Fetch: the group's valid spare nodes, less those of the write
  always_comb begin
    visit_bits = node_valid[16*visit_group +: 16] & node_spare[16*visit_group +: 16];
    for (int r = 0; r < 4; r++) begin
      if (exclude_live[r] && exclude[r][7:4] == visit_group) begin
        visit_bits[exclude[r][3:0]] = 1'b0;
      end
    end
    if (visit == 5'd0) begin
      visit_bits = visit_bits & ~((16'd2 << pointer[3:0]) - 16'd1);
    end
  end

  assign check_found = check_valid && (check_bits != '0);

  // Search registers. check_valid is set only while searching, so the enable leaves it out.
  logic search_clock;

  rtm_clock_gate u_search_gate (
    .clk(clk),
    .en(held || searching || spare_rsp_valid || spare_req_valid),
    .test_en(test_en),
    .gclk(search_clock)
  );

  always_ff @(posedge search_clock) begin
    if (held) begin
      searching <= 1'b0;
      visit <= '0;
      visit_group <= '0;
      exclude <= '0;
      exclude_live <= '0;
      pointer <= 8'd255;
      check_valid <= 1'b0;
      check_last <= 1'b0;
      check_group <= '0;
      check_bits <= '0;
      spare_rsp_valid <= 1'b0;
      spare_rsp_found <= 1'b0;
      spare_rsp_node <= '0;
    end else begin
      spare_rsp_valid <= 1'b0;
      check_valid <= 1'b0;

      if (!searching) begin
        if (spare_req_valid && spare_req_ready) begin
          searching <= 1'b1;
          visit <= '0;
          visit_group <= pointer[7:4];
          exclude <= spare_req_nodes;
          exclude_live <= spare_req_live;
        end
      end else if (check_found || (check_valid && check_last)) begin
        // Pick
        searching <= 1'b0;
        spare_rsp_valid <= 1'b1;
        spare_rsp_found <= check_found;
        spare_rsp_node <= {check_group, first_of_sixteen(check_bits)};
        if (check_found) begin
          pointer <= {check_group, first_of_sixteen(check_bits)};
        end
      end else if (visit <= 5'd16) begin
        check_valid <= 1'b1;
        check_last <= (visit == 5'd16);
        check_group <= visit_group;
        check_bits <= visit_bits;
        visit <= visit + 5'd1;
        visit_group <= visit_group + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks

  one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    !(node_take && route_take));

  // The answer leaves two cycles after its group was fetched, and a node command
  // in between may clear the flags that the search saw, which the specification
  // allows. The node is checked against the flags of the fetch cycle.
  // The search gate relies on this
  check_in_search: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    check_valid |-> searching);

  spare_is_spare: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    spare_rsp_valid && spare_rsp_found |-> ($past(node_valid & node_spare, 2) & (256'd1 << spare_rsp_node)) != '0);

  spare_is_new: assert property (@(posedge clk) disable iff (rst !== 1'b0 || init_busy !== 1'b0)
    spare_rsp_valid && spare_rsp_found |-> !(exclude_live[0] && spare_rsp_node == exclude[0])
                                           && !(exclude_live[1] && spare_rsp_node == exclude[1])
                                           && !(exclude_live[2] && spare_rsp_node == exclude[2])
                                           && !(exclude_live[3] && spare_rsp_node == exclude[3]));

endmodule
