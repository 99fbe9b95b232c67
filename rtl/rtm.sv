// Retransmission and timeout manager
module rtm
  import rtm_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic ahb_hresetn,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,
  input  logic pay_valid,
  output logic pay_ready,
  input  logic [511:0] pay_data,
  input  logic [63:0] pay_side,
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [31:0] cpl_data,

  input  logic ack0_valid,
  output logic ack0_ready,
  input  logic [63:0] ack0_data,
  input  logic ack1_valid,
  output logic ack1_ready,
  input  logic [63:0] ack1_data,
  output logic egr0_valid,
  input  logic egr0_ready,
  output logic [511:0] egr0_data,
  output logic [95:0] egr0_hdr,
  output logic egr1_valid,
  input  logic egr1_ready,
  output logic [511:0] egr1_data,
  output logic [95:0] egr1_hdr,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,
  input  logic scan_en,
  input  logic test_mode,
  input  logic bist_start,
  output logic bist_done,
  output logic [46:0] bist_fail
);

  localparam int CONTEXTS = 8;
  localparam int TAG_BITS = $clog2(2 * CONTEXTS);
  localparam int WALKS = 4;
  localparam int WALK_BITS = $clog2(WALKS);

  // Resets
  logic core_rst_n_sync;
  logic core_rst;
  logic mbist_hold;
  logic dp_rst;

  rtm_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;

  always_ff @(posedge core_clk) begin
    dp_rst <= core_rst | mbist_hold;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  wire unused_scan = &{1'b0, scan_in, test_mode};

  // Configuration and BIST
  logic [7:0] cfg_epoch;
  logic [7:0] cfg_timeout;
  logic [15:0] cfg_tick;
  bist_cmd_t strip_cmd [STRIPS];
  logic [46:0] macro_fail;
  logic regs_bist_start;
  logic mbist_busy;
  logic mbist_done;
  logic [46:0] mbist_fail;
  events_t events;

  // Intake
  logic init_busy;
  logic [7:0] init_index;
  logic [SLICES-1:0] free_valid;
  logic [SLICES-1:0][7:0] free_index;
  logic [SLICES-1:0] free_pop;
  logic [SLICES-1:0] reserve;
  logic write_valid;
  logic [2:0] write_slice;
  logic [7:0] write_index;
  link_t write_link;
  logic [511:0] write_data;
  logic new_valid;
  logic new_ready;
  logic [7:0] new_slot;
  write_entry_t new_write;
  logic [3:0] new_live;
  logic [31:0] new_nodes;
  logic slot_free_valid;
  logic [7:0] slot_free_slot;
  logic intake_write_event;
  logic intake_segment_event;
  logic intake_error_event;

  rtm_intake #(
    .SLICES(SLICES)
  ) u_intake (
    .clk(core_clk),
    .rst(dp_rst),
    .init_busy(init_busy),
    .init_index(init_index),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .pay_valid(pay_valid),
    .pay_ready(pay_ready),
    .pay_data(pay_data),
    .pay_side(pay_side),
    .free_valid(free_valid),
    .free_index(free_index),
    .free_pop(free_pop),
    .reserve(reserve),
    .write_valid(write_valid),
    .write_slice(write_slice),
    .write_index(write_index),
    .write_link(write_link),
    .write_data(write_data),
    .new_valid(new_valid),
    .new_ready(new_ready),
    .new_slot(new_slot),
    .new_write(new_write),
    .new_live(new_live),
    .new_nodes(new_nodes),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .test_en(scan_en),
    .event_write(intake_write_event),
    .event_segment(intake_segment_event),
    .event_error(intake_error_event)
  );

  // Bank slices
  logic [SLICES-1:0] read_valid;
  logic [SLICES-1:0][1:0][7:0] read_index;
  logic [SLICES-1:0][1:0] read_lanes;
  logic [SLICES-1:0][511:0] slice_data;
  logic [SLICES-1:0][1:0][15:0] slice_select;
  logic [SLICES-1:0] chase_valid;
  logic [SLICES-1:0][7:0] chase_index;
  logic [SLICES-1:0][TAG_BITS-1:0] chase_tag;
  logic [SLICES-1:0] chase_done_valid;
  logic [SLICES-1:0][2*CONTEXTS-1:0] chase_done_target;
  link_t [SLICES-1:0] chase_done_link;
  logic [SLICES-1:0] release_valid;
  logic [SLICES-1:0] release_ready;
  logic [SLICES-1:0][7:0] release_index;
  logic [SLICES-1:0][7:0] release_owner;
  logic [SLICES-1:0][WALK_BITS-1:0] release_walk;
  logic [SLICES-1:0] release_done_valid;
  logic [SLICES-1:0][WALK_BITS-1:0] release_done_walk;
  logic [SLICES-1:0] release_done_ok;
  logic [SLICES-1:0] release_done_last;
  seg_addr_t [SLICES-1:0] release_done_next;
  logic [SLICES-1:0][4:0] slice_bist_fail;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    rtm_bank_slice #(
      .SLICE(s),
      .TAG_BITS(TAG_BITS),
      .TARGETS(2 * CONTEXTS),
      .WALK_BITS(WALK_BITS)
    ) u_slice (
      .clk(core_clk),
      .rst(dp_rst),
      .test_en(scan_en),
      .init_busy(init_busy),
      .init_index(init_index),
      .reserve(reserve[s]),
      .write_valid(write_valid),
      .write_slice(write_slice),
      .write_index(write_index),
      .write_link(write_link),
      .write_data(write_data),
      .free_valid(free_valid[s]),
      .free_index(free_index[s]),
      .free_pop(free_pop[s]),
      .read_valid(read_valid[s]),
      .read_index(read_index[s]),
      .read_lanes(read_lanes[s]),
      .read_data(slice_data[s]),
      .read_select(slice_select[s]),
      .chase_valid(chase_valid[s]),
      .chase_index(chase_index[s]),
      .chase_tag(chase_tag[s]),
      .chase_done_valid(chase_done_valid[s]),
      .chase_done_target(chase_done_target[s]),
      .chase_done_link(chase_done_link[s]),
      .release_valid(release_valid[s]),
      .release_ready(release_ready[s]),
      .release_index(release_index[s]),
      .release_owner(release_owner[s]),
      .release_walk(release_walk[s]),
      .release_done_valid(release_done_valid[s]),
      .release_done_walk(release_done_walk[s]),
      .release_done_ok(release_done_ok[s]),
      .release_done_last(release_done_last[s]),
      .release_done_next(release_done_next[s]),
      .bist(strip_cmd[s]),
      .bist_fail(slice_bist_fail[s])
    );
  end

  // Arbiter and read rails
  logic [1:0][SLICES-1:0] want;
  logic [1:0][SLICES-1:0][7:0] want_index;
  logic [1:0] credit_ok;
  logic [1:0][SLICES-1:0] grant;
  logic [1:0] rail_valid;
  logic [1:0][511:0] rail_data;

  rtm_bank_arbiter #(
    .SLICES(SLICES)
  ) u_arbiter (
    .clk(core_clk),
    .rst(dp_rst),
    .want(want),
    .want_index(want_index),
    .credit_ok(credit_ok),
    .reserve(reserve),
    .grant(grant),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_lanes(read_lanes)
  );

  rtm_read_rails #(
    .SLICES(SLICES)
  ) u_rails (
    .clk(core_clk),
    .rst(dp_rst),
    .test_en(scan_en),
    .slice_data(slice_data),
    .slice_select(slice_select),
    .rail_valid(rail_valid),
    .rail_data(rail_data)
  );

  // Transmit scheduler
  logic stream_valid;
  logic stream_ready;
  stream_req_t stream_req;
  logic stop_valid;
  logic [7:0] stop_slot;
  logic [1:0] stop_replica;
  logic pass_valid;
  logic pass_ready;
  logic [7:0] pass_slot;
  logic [1:0] pass_replica;
  logic [1:0] idle_valid;
  logic [1:0][7:0] idle_slot;
  logic [255:0] write_busy;
  logic [3:0] pass_waiting;
  logic [3:0][7:0] pass_waiting_slot;
  logic route_req_valid;
  logic route_req_ready;
  logic [7:0] route_req_node;
  logic route_rsp_valid;
  logic [23:0] route_rsp_route;
  logic [1:0] entry_valid;
  logic [1:0][$clog2(CONTEXTS)-1:0] entry_context;
  logic [1:0][5:0] entry_segment;
  logic [1:0][5:0] entry_last_byte;
  logic [1:0][CONTEXTS-1:0][7:0] context_node;
  logic [1:0][CONTEXTS-1:0][23:0] context_route;
  logic [1:0][CONTEXTS-1:0][7:0] context_epoch;
  logic [1:0][CONTEXTS-1:0][7:0] context_generation;
  logic [1:0][CONTEXTS-1:0][23:0] context_start_psn;
  logic [1:0][CONTEXTS-1:0][7:0] context_slot;
  logic [1:0][CONTEXTS-1:0][1:0] context_replica;
  logic [1:0][CONTEXTS-1:0] context_retransmit;
  logic [1:0][CONTEXTS-1:0][5:0] context_last_segment;
  logic [1:0][CONTEXTS-1:0] context_held;
  logic [1:0] credit_return;

  rtm_tx_sched #(
    .SLICES(SLICES),
    .CONTEXTS(CONTEXTS),
    .TAG_BITS(TAG_BITS)
  ) u_sched (
    .clk(core_clk),
    .rst(dp_rst),
    .test_en(scan_en),
    .init_busy(init_busy),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .stream_req(stream_req),
    .stop_valid(stop_valid),
    .stop_slot(stop_slot),
    .stop_replica(stop_replica),
    .pass_valid(pass_valid),
    .pass_ready(pass_ready),
    .pass_slot(pass_slot),
    .pass_replica(pass_replica),
    .idle_valid(idle_valid),
    .idle_slot(idle_slot),
    .write_busy(write_busy),
    .pass_waiting(pass_waiting),
    .pass_waiting_slot(pass_waiting_slot),
    .route_req_valid(route_req_valid),
    .route_req_ready(route_req_ready),
    .route_req_node(route_req_node),
    .route_rsp_valid(route_rsp_valid),
    .route_rsp_route(route_rsp_route),
    .reserve(reserve),
    .chase_valid(chase_valid),
    .chase_index(chase_index),
    .chase_tag(chase_tag),
    .chase_done_valid(chase_done_valid),
    .chase_done_target(chase_done_target),
    .chase_done_link(chase_done_link),
    .want(want),
    .want_index(want_index),
    .credit_ok(credit_ok),
    .grant(grant),
    .entry_valid(entry_valid),
    .entry_context(entry_context),
    .entry_segment(entry_segment),
    .entry_last_byte(entry_last_byte),
    .context_node(context_node),
    .context_route(context_route),
    .context_epoch(context_epoch),
    .context_generation(context_generation),
    .context_start_psn(context_start_psn),
    .context_slot(context_slot),
    .context_replica(context_replica),
    .context_retransmit(context_retransmit),
    .context_last_segment(context_last_segment),
    .context_held(context_held),
    .credit_return(credit_return)
  );

  // Egress lanes
  logic [1:0] egress_valid;
  logic [1:0] egress_ready;
  logic [1:0][511:0] egress_data;
  logic [1:0][95:0] egress_header;
  logic [1:0] egress_event;

  assign egress_ready = {egr1_ready, egr0_ready};
  assign egr0_valid = egress_valid[0];
  assign egr0_data = egress_data[0];
  assign egr0_hdr = egress_header[0];
  assign egr1_valid = egress_valid[1];
  assign egr1_data = egress_data[1];
  assign egr1_hdr = egress_header[1];

  for (genvar l = 0; l < 2; l++) begin : g_egress
    rtm_egress #(
      .CONTEXTS(CONTEXTS)
    ) u_egress (
      .clk(core_clk),
      .rst(dp_rst),
      .test_en(scan_en),
      .entry_valid(entry_valid[l]),
      .entry_context(entry_context[l]),
      .entry_segment(entry_segment[l]),
      .entry_last_byte(entry_last_byte[l]),
      .context_node(context_node[l]),
      .context_route(context_route[l]),
      .context_epoch(context_epoch[l]),
      .context_generation(context_generation[l]),
      .context_start_psn(context_start_psn[l]),
      .context_slot(context_slot[l]),
      .context_replica(context_replica[l]),
      .context_retransmit(context_retransmit[l]),
      .context_last_segment(context_last_segment[l]),
      .context_held(context_held[l]),
      .data_valid(rail_valid[l]),
      .data(rail_data[l]),
      .credit_return(credit_return[l]),
      .egr_valid(egress_valid[l]),
      .egr_ready(egress_ready[l]),
      .egr_data(egress_data[l]),
      .egr_hdr(egress_header[l]),
      .event_segment(egress_event[l])
    );
  end

  // Completion and release
  logic complete_valid;
  logic complete_ready;
  completion_t complete_data;
  seg_addr_t complete_first;
  logic completion_event;
  logic release_error_event;

  rtm_completion #(
    .SLICES(SLICES),
    .WALKS(WALKS),
    .WALK_BITS(WALK_BITS)
  ) u_completion (
    .clk(core_clk),
    .rst(dp_rst),
    .test_en(scan_en),
    .complete_valid(complete_valid),
    .complete_ready(complete_ready),
    .complete_data(complete_data),
    .complete_first(complete_first),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_index(release_index),
    .release_owner(release_owner),
    .release_walk(release_walk),
    .release_done_valid(release_done_valid),
    .release_done_walk(release_done_walk),
    .release_done_ok(release_done_ok),
    .release_done_last(release_done_last),
    .release_done_next(release_done_next),
    .event_completion(completion_event),
    .event_error(release_error_event)
  );

  // Tracker, timer wheel and membership
  logic [7:0] wheel_now;
  logic wheel_valid;
  logic wheel_ready;
  logic wheel_unlink;
  logic [7:0] wheel_write;
  logic [7:0] wheel_when;
  logic expiry_valid;
  logic expiry_ready;
  logic [7:0] expiry_write;
  logic spare_req_valid;
  logic [3:0][7:0] spare_req_nodes;
  logic [3:0] spare_req_live;
  logic spare_req_ready;
  logic spare_rsp_valid;
  logic spare_rsp_found;
  logic [7:0] spare_rsp_node;
  logic ev_ack;
  logic ev_nak;
  logic ev_duplicate;
  logic ev_stale;
  logic ev_unused;
  logic ev_resend;
  logic ev_redirect;
  logic ev_no_spare;
  logic [4:0] tracker_bist_fail;
  logic wheel_bist_fail;
  logic membership_bist_fail;
  logic node_req_valid;
  logic node_req_write;
  logic [7:0] node_req_index;
  node_entry_t node_req_wdata;
  logic node_req_ready;
  logic node_rsp_valid;
  node_entry_t node_rsp_rdata;

  rtm_tracker u_tracker (
    .clk(core_clk),
    .rst(dp_rst),
    .test_en(scan_en),
    .init_busy(init_busy),
    .init_index(init_index),
    .cfg_epoch(cfg_epoch),
    .cfg_timeout(cfg_timeout),
    .wheel_now(wheel_now),
    .ack0_valid(ack0_valid),
    .ack0_ready(ack0_ready),
    .ack0_data(ack0_data),
    .ack1_valid(ack1_valid),
    .ack1_ready(ack1_ready),
    .ack1_data(ack1_data),
    .new_valid(new_valid),
    .new_ready(new_ready),
    .new_slot(new_slot),
    .new_write(new_write),
    .new_live(new_live),
    .new_nodes(new_nodes),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .stream_req(stream_req),
    .stop_valid(stop_valid),
    .stop_slot(stop_slot),
    .stop_replica(stop_replica),
    .pass_valid(pass_valid),
    .pass_ready(pass_ready),
    .pass_slot(pass_slot),
    .pass_replica(pass_replica),
    .idle_valid(idle_valid),
    .idle_slot(idle_slot),
    .write_busy(write_busy),
    .pass_waiting(pass_waiting),
    .pass_waiting_slot(pass_waiting_slot),
    .wheel_valid(wheel_valid),
    .wheel_ready(wheel_ready),
    .wheel_unlink(wheel_unlink),
    .wheel_write(wheel_write),
    .wheel_when(wheel_when),
    .expiry_valid(expiry_valid),
    .expiry_ready(expiry_ready),
    .expiry_write(expiry_write),
    .spare_req_valid(spare_req_valid),
    .spare_req_nodes(spare_req_nodes),
    .spare_req_live(spare_req_live),
    .spare_req_ready(spare_req_ready),
    .spare_rsp_valid(spare_rsp_valid),
    .spare_rsp_found(spare_rsp_found),
    .spare_rsp_node(spare_rsp_node),
    .complete_valid(complete_valid),
    .complete_ready(complete_ready),
    .complete_data(complete_data),
    .complete_first(complete_first),
    .free_valid(slot_free_valid),
    .free_slot(slot_free_slot),
    .ev_ack(ev_ack),
    .ev_nak(ev_nak),
    .ev_duplicate(ev_duplicate),
    .ev_stale(ev_stale),
    .ev_unused(ev_unused),
    .ev_resend(ev_resend),
    .ev_redirect(ev_redirect),
    .ev_no_spare(ev_no_spare),
    .bist(strip_cmd[8]),
    .bist_fail(tracker_bist_fail)
  );

  rtm_timer_wheel u_wheel (
    .clk(core_clk),
    .rst(dp_rst),
    .test_en(scan_en),
    .init_busy(init_busy),
    .init_index(init_index),
    .cfg_tick(cfg_tick),
    .now(wheel_now),
    .wheel_valid(wheel_valid),
    .wheel_ready(wheel_ready),
    .wheel_unlink(wheel_unlink),
    .wheel_write(wheel_write),
    .wheel_when(wheel_when),
    .expiry_valid(expiry_valid),
    .expiry_ready(expiry_ready),
    .expiry_write(expiry_write),
    .bist(strip_cmd[8]),
    .bist_fail(wheel_bist_fail)
  );

  rtm_membership u_membership (
    .clk(core_clk),
    .rst(dp_rst),
    .test_en(scan_en),
    .init_busy(init_busy),
    .init_index(init_index),
    .node_req_valid(node_req_valid),
    .node_req_write(node_req_write),
    .node_req_index(node_req_index),
    .node_req_wdata(node_req_wdata),
    .node_req_ready(node_req_ready),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_rdata(node_rsp_rdata),
    .route_req_valid(route_req_valid),
    .route_req_node(route_req_node),
    .route_req_ready(route_req_ready),
    .route_rsp_valid(route_rsp_valid),
    .route_rsp_route(route_rsp_route),
    .spare_req_valid(spare_req_valid),
    .spare_req_nodes(spare_req_nodes),
    .spare_req_live(spare_req_live),
    .spare_req_ready(spare_req_ready),
    .spare_rsp_valid(spare_rsp_valid),
    .spare_rsp_found(spare_rsp_found),
    .spare_rsp_node(spare_rsp_node),
    .bist(strip_cmd[8]),
    .bist_fail(membership_bist_fail)
  );

  // Macro BIST results in the numbering of the BIST registers
  always_comb begin
    macro_fail = '0;
    for (int s = 0; s < SLICES; s++) begin
      macro_fail[5*s +: 5] = slice_bist_fail[s];
    end
    macro_fail[44:40] = tracker_bist_fail;
    macro_fail[45] = wheel_bist_fail;
    macro_fail[46] = membership_bist_fail;
  end

  // Event pulses
  // The intake and the release walks can both report an error in one cycle, so the walk's is held back a cycle.
  logic error_held;

  always_ff @(posedge core_clk) begin
    if (dp_rst) begin
      error_held <= 1'b0;
    end else begin
      error_held <= (release_error_event & (intake_error_event | error_held)) | (error_held & intake_error_event);
    end
  end

  always_comb begin
    events = '0;
    events.write_accepted = intake_write_event;
    events.segment_accepted = intake_segment_event;
    events.completion_sent = completion_event;
    events.ack_accepted = ev_ack;
    events.nak_accepted = ev_nak;
    events.ack_duplicate = ev_duplicate;
    events.ack_stale = ev_stale;
    events.ack_unused_slot = ev_unused;
    events.expiry_resend = ev_resend;
    events.redirect = ev_redirect;
    events.redirect_no_spare = ev_no_spare;
    events.egress0_segment = egress_event[0];
    events.egress1_segment = egress_event[1];
    events.sideband_error = intake_error_event | (release_error_event & ~error_held) | error_held;
  end

  // Register block and AHB-Lite slave
  logic reg_req;
  logic [9:0] reg_req_addr;
  logic reg_req_write;
  logic [31:0] reg_req_wdata;
  logic reg_ack;
  logic [31:0] reg_ack_rdata;
  logic reg_ack_error;

  rtm_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .req(reg_req),
    .req_addr(reg_req_addr),
    .req_write(reg_req_write),
    .req_wdata(reg_req_wdata),
    .ack(reg_ack),
    .ack_rdata(reg_ack_rdata),
    .ack_error(reg_ack_error),
    .cfg_epoch(cfg_epoch),
    .cfg_timeout(cfg_timeout),
    .cfg_tick(cfg_tick),
    .events(events),
    .bist_start(regs_bist_start),
    .bist_busy(mbist_busy),
    .bist_done(mbist_done),
    .bist_fail(mbist_fail),
    .dp_held(dp_rst | init_busy),
    .node_req_valid(node_req_valid),
    .node_req_write(node_req_write),
    .node_req_index(node_req_index),
    .node_req_wdata(node_req_wdata),
    .node_req_ready(node_req_ready),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_rdata(node_rsp_rdata)
  );

  rtm_ahb_slave u_ahb (
    .hclk(fabric_clk),
    .hresetn(ahb_hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .req(reg_req),
    .req_addr(reg_req_addr),
    .req_write(reg_req_write),
    .req_wdata(reg_req_wdata),
    .ack(reg_ack),
    .ack_rdata(reg_ack_rdata),
    .ack_error(reg_ack_error),
    .core_in_reset(core_rst)
  );

  rtm_mbist u_mbist (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .start_pin(bist_start),
    .start_reg(regs_bist_start),
    .hold(mbist_hold),
    .strip_cmd(strip_cmd),
    .macro_fail(macro_fail),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail)
  );

endmodule
