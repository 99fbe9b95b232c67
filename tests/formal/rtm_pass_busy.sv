// Queued pass ends and the scheduler's busy flag, for the completion check
module rtm_pass_busy (
  input          rst,
  input          test_en,
  input          init_busy,
  input          stream_valid,
  input  [81:0]  stream_req,
  input          stop_valid,
  input  [7:0]   stop_slot,
  input  [1:0]   stop_replica,
  input          pass_ready,
  input          route_req_ready,
  input          route_rsp_valid,
  input  [23:0]  route_rsp_route,
  input  [7:0]   reserve,
  input  [7:0]   chase_done_valid,
  input  [127:0] chase_done_target,
  input  [255:0] chase_done_link,
  input  [15:0]  grant,
  input  [15:0]  context_held,
  input  [1:0]   credit_return
);

  // The clock toggles at every solver step, so one cycle is two steps. The
  // scheduler's gated groups run through the behavioural clock gate.
  (* gclk *) reg formal_step;
  reg clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  wire [255:0] write_busy;
  wire [3:0]   pass_waiting;
  wire [31:0]  pass_waiting_slot;

  rtm_tx_sched u_sched (
    .clk                  (clk),
    .rst                  (rst),
    .test_en              (test_en),
    .init_busy            (init_busy),
    .stream_valid         (stream_valid),
    .stream_ready         (),
    .stream_req           (stream_req),
    .stop_valid           (stop_valid),
    .stop_slot            (stop_slot),
    .stop_replica         (stop_replica),
    .pass_valid           (),
    .pass_ready           (pass_ready),
    .pass_slot            (),
    .pass_replica         (),
    .idle_valid           (),
    .idle_slot            (),
    .write_busy           (write_busy),
    .pass_waiting         (pass_waiting),
    .pass_waiting_slot    (pass_waiting_slot),
    .route_req_valid      (),
    .route_req_ready      (route_req_ready),
    .route_req_node       (),
    .route_rsp_valid      (route_rsp_valid),
    .route_rsp_route      (route_rsp_route),
    .reserve              (reserve),
    .chase_valid          (),
    .chase_index          (),
    .chase_tag            (),
    .chase_done_valid     (chase_done_valid),
    .chase_done_target    (chase_done_target),
    .chase_done_link      (chase_done_link),
    .want                 (),
    .want_index           (),
    .credit_ok            (),
    .grant                (grant),
    .entry_valid          (),
    .entry_context        (),
    .entry_segment        (),
    .entry_last_byte      (),
    .context_node         (),
    .context_route        (),
    .context_epoch        (),
    .context_generation   (),
    .context_start_psn    (),
    .context_slot         (),
    .context_replica      (),
    .context_retransmit   (),
    .context_last_segment (),
    .context_held         (context_held),
    .credit_return        (credit_return)
  );

  // Start in reset
  reg started = 1'b0;
  reg [255:0] busy_before;

  always @(posedge clk) begin
    started <= 1'b1;
    busy_before <= write_busy;
  end

  always @(*) begin
    if (!started) begin
      assume (rst);
    end
  end

  // The tracker completes a write only when write_busy of its slot was low in
  // the cycle before the commit, so a queued pass end must hold the flag high
  // in the cycle in which it waits and in the one before.
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_entry
      wire [7:0] slot = pass_waiting_slot[8*k +: 8];

      always @(*) begin
        if (started && !rst && pass_waiting[k]) begin
          assert (write_busy[slot]);
          assert (busy_before[slot]);
        end
      end
    end
  endgenerate

endmodule
