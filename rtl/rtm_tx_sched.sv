// Transmit scheduler for the replica streams
module rtm_tx_sched
  import rtm_pkg::*;
#(
  parameter int SLICES = 8,
  parameter int CONTEXTS = 8,
  parameter int TAG_BITS = 4,
  parameter int QUEUE_DEPTH = 2,
  parameter int CREDITS = 6,
  parameter int PASS_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic init_busy,

  input  logic stream_valid,
  output logic stream_ready,
  input  stream_req_t stream_req,
  input  logic stop_valid,
  input  logic [7:0] stop_slot,
  input  logic [1:0] stop_replica,
  output logic pass_valid,
  input  logic pass_ready,
  output logic [7:0] pass_slot,
  output logic [1:0] pass_replica,
  output logic [1:0] idle_valid,
  output logic [1:0][7:0] idle_slot,
  output logic [255:0] write_busy,
  output logic [PASS_DEPTH-1:0] pass_waiting,
  output logic [PASS_DEPTH-1:0][7:0] pass_waiting_slot,

  output logic route_req_valid,
  input  logic route_req_ready,
  output logic [7:0] route_req_node,
  input  logic route_rsp_valid,
  input  logic [23:0] route_rsp_route,

  input  logic [SLICES-1:0] reserve,
  output logic [SLICES-1:0] chase_valid,
  output logic [SLICES-1:0][7:0] chase_index,
  output logic [SLICES-1:0][TAG_BITS-1:0] chase_tag,
  input  logic [SLICES-1:0] chase_done_valid,
  input  logic [SLICES-1:0][2*CONTEXTS-1:0] chase_done_target,
  input  link_t [SLICES-1:0] chase_done_link,

  output logic [1:0][SLICES-1:0] want,
  output logic [1:0][SLICES-1:0][7:0] want_index,
  output logic [1:0] credit_ok,
  input  logic [1:0][SLICES-1:0] grant,

  output logic [1:0] entry_valid,
  output logic [1:0][$clog2(CONTEXTS)-1:0] entry_context,
  output logic [1:0][5:0] entry_segment,
  output logic [1:0][5:0] entry_last_byte,
  output logic [1:0][CONTEXTS-1:0][7:0] context_node,
  output logic [1:0][CONTEXTS-1:0][23:0] context_route,
  output logic [1:0][CONTEXTS-1:0][7:0] context_epoch,
  output logic [1:0][CONTEXTS-1:0][7:0] context_generation,
  output logic [1:0][CONTEXTS-1:0][23:0] context_start_psn,
  output logic [1:0][CONTEXTS-1:0][7:0] context_slot,
  output logic [1:0][CONTEXTS-1:0][1:0] context_replica,
  output logic [1:0][CONTEXTS-1:0] context_retransmit,
  output logic [1:0][CONTEXTS-1:0][5:0] context_last_segment,
  input  logic [1:0][CONTEXTS-1:0] context_held,
  input  logic [1:0] credit_return
);

  // Every lane owns CONTEXTS stream contexts, and a context runs one pass of one replica over its write. It chases
  // the write's links one slice read at a time and keeps the segments whose link entry has come back in a short
  // queue, so a segment is ready (address and last byte known) well before the lane can send it. Each cycle the
  // ready queue heads are sorted by slice into one candidate per slice and lane, registered, and handed to the
  // bank arbiter in the next cycle. A grant is registered and pops its context one cycle later, and the
  // context sits out the two arbitration cycles in which its registered candidate is stale. The egress
  // buffers keep only the context number and the segment fields of each grant and build the header from
  // the context at the port, so a context is not loaded again while an egress entry still refers to it.

  localparam int TOTAL = 2 * CONTEXTS;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);
  localparam int ROUTE_DEPTH = 4;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  typedef struct packed {
    logic        retransmit;
    logic [5:0]  from_segment;
    logic [5:0]  last_segment;
    logic [23:0] start_psn;
    logic [7:0]  epoch;
    logic [7:0]  generation;
    logic [7:0]  node;
    logic [1:0]  replica;
    logic [7:0]  slot;
  } stream_info_t;

  typedef struct packed {
    seg_addr_t  address;
    logic [5:0] segment;
    logic [5:0] last_byte;
  } entry_t;

  function automatic logic [CONTEXTS-1:0] lowest_context(input logic [CONTEXTS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      lowest_context[c] = bits[c] & ~seen;
      seen = seen | bits[c];
    end
  endfunction

  function automatic logic [TOTAL-1:0] lowest_total(input logic [TOTAL-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int c = 0; c < TOTAL; c++) begin
      lowest_total[c] = bits[c] & ~seen;
      seen = seen | bits[c];
    end
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] encode_context(input logic [CONTEXTS-1:0] onehot);
    encode_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (onehot[c]) begin
        encode_context = encode_context | CONTEXT_BITS'(c);
      end
    end
  endfunction

  function automatic logic [TAG_BITS-1:0] encode_total(input logic [TOTAL-1:0] onehot);
    encode_total = '0;
    for (int c = 0; c < TOTAL; c++) begin
      if (onehot[c]) begin
        encode_total = encode_total | TAG_BITS'(c);
      end
    end
  endfunction

  // Context state
  logic [TOTAL-1:0] active;
  logic [TOTAL-1:0] route_ok;
  logic [TOTAL-1:0] stopped;
  logic [TOTAL-1:0] stop_settled;
  logic [TOTAL-1:0] ending;
  logic [TOTAL-1:0] chase_wait;
  logic [TOTAL-1:0] chase_busy;

  // Each context writes its own entries of these arrays on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  stream_info_t [TOTAL-1:0] info;
  logic [TOTAL-1:0][23:0] route;
  seg_addr_t [TOTAL-1:0] frontier;
  logic [TOTAL-1:0][5:0] chase_segment;
  entry_t [TOTAL-1:0][QUEUE_DEPTH-1:0] queue;
  logic [TOTAL-1:0][QUEUE_DEPTH-1:0] queue_valid;
  /* verilator lint_on MULTIDRIVEN */

  logic [TOTAL-1:0] stop_hit;
  logic [TOTAL-1:0] pop;

  // The queue shifts toward entry 0, which is always the head
  logic [TOTAL-1:0] eligible;
  entry_t [TOTAL-1:0] head;

  always_comb begin
    for (int c = 0; c < TOTAL; c++) begin
      head[c] = queue[c][0];
      eligible[c] = active[c] & route_ok[c] & ~stopped[c] & ~ending[c] & queue_valid[c][0];
    end
  end

  // Context fields for the egress header
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        context_node[l][c] = info[l*CONTEXTS + c].node;
        context_route[l][c] = route[l*CONTEXTS + c];
        context_epoch[l][c] = info[l*CONTEXTS + c].epoch;
        context_generation[l][c] = info[l*CONTEXTS + c].generation;
        context_start_psn[l][c] = info[l*CONTEXTS + c].start_psn;
        context_slot[l][c] = info[l*CONTEXTS + c].slot;
        context_replica[l][c] = info[l*CONTEXTS + c].replica;
        context_retransmit[l][c] = info[l*CONTEXTS + c].retransmit;
        context_last_segment[l][c] = info[l*CONTEXTS + c].last_segment;
      end
    end
  end

  // Stream intake and lane choice
  // The context for the next stream is chosen a cycle ahead. The current choice is left out whenever a
  // request is on offer, so a stream can be taken in every cycle without stream_ready in that path.
  logic [1:0][CONTEXTS-1:0] lane_free;
  logic [1:0][CONTEXT_BITS:0] lane_load;
  logic load_lane;
  logic lane_turn;
  logic stream_take;
  logic [TOTAL-1:0] load;
  logic [TOTAL-1:0] load_target;
  logic [TAG_BITS-1:0] load_tag;
  logic target_valid;
  logic loaded_valid;
  logic [2:0] route_count;

  // The preferred lane is the one with fewer running streams, one cycle late
  logic lane_prefer;
  logic [1:0][CONTEXTS-1:0] lane_lowest;

  // A context is free once it has left and no grant of it waits in the egress lane
  logic [1:0][CONTEXTS-1:0] sent_pick;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_free[l] = ~active[l*CONTEXTS +: CONTEXTS] & ~context_held[l] & ~sent_pick[l]
                     & ~(load_target[l*CONTEXTS +: CONTEXTS] & {CONTEXTS{stream_valid}});
      lane_lowest[l] = lowest_context(lane_free[l]);
      lane_load[l] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        lane_load[l] = lane_load[l] + (CONTEXT_BITS+1)'(active[l*CONTEXTS + c]);
      end
    end
    load_lane = (lane_free[lane_prefer] != '0) ? lane_prefer : ~lane_prefer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_turn <= 1'b0;
      lane_prefer <= 1'b0;
      target_valid <= 1'b0;
      load_target <= '0;
      load_tag <= '0;
    end else begin
      if (stream_take) begin
        lane_turn <= ~lane_turn;
      end
      if (lane_load[0] != lane_load[1]) begin
        lane_prefer <= (lane_load[1] < lane_load[0]);
      end else begin
        lane_prefer <= lane_turn;
      end
      target_valid <= (lane_free[0] != '0) | (lane_free[1] != '0);
      load_target <= load_lane ? {lane_lowest[1], {CONTEXTS{1'b0}}} : {{CONTEXTS{1'b0}}, lane_lowest[0]};
      load_tag <= {load_lane, encode_context(lane_lowest[load_lane])};
    end
  end

  assign stream_ready = ~init_busy & target_valid & (route_count != 3'(ROUTE_DEPTH));
  assign stream_take = stream_valid & stream_ready;
  assign load = {TOTAL{stream_take}} & load_target;

  // Route lookups, answered in request order
  logic [ROUTE_DEPTH-1:0][TAG_BITS-1:0] route_fifo;
  logic [2:0] route_head;
  logic [2:0] route_send;
  logic [2:0] route_tail;
  logic [TAG_BITS-1:0] route_answer;

  assign route_count = route_tail - route_head;
  assign route_req_valid = (route_send != route_tail);
  assign route_req_node = info[route_fifo[route_send[1:0]]].node;
  assign route_answer = route_fifo[route_head[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      route_head <= '0;
      route_send <= '0;
      route_tail <= '0;
    end else begin
      if (stream_take) begin
        route_tail <= route_tail + 3'd1;
      end
      if (route_req_valid & route_req_ready) begin
        route_send <= route_send + 3'd1;
      end
      if (route_rsp_valid) begin
        route_head <= route_head + 3'd1;
      end
    end
  end

  // Route lookup tags
  logic route_fifo_clock;

  rtm_clock_gate u_route_fifo_gate (
    .clk(clk),
    .en(stream_take),
    .test_en(test_en),
    .gclk(route_fifo_clock)
  );

  always_ff @(posedge route_fifo_clock) begin
    if (stream_take) begin
      route_fifo[route_tail[1:0]] <= load_tag;
    end
  end

  // Stops
  // A stop is matched against the running contexts and against the request on offer. A request that a
  // stop has hit is still taken, and its context starts stopped and leaves without a pass end.
  logic request_stopped;
  logic request_hit;

  assign request_hit = stop_valid & (stream_req.slot == stop_slot) & (stream_req.replica == stop_replica);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_stopped <= 1'b0;
      stop_hit <= '0;
    end else begin
      if (stream_take | ~stream_valid) begin
        request_stopped <= 1'b0;
      end else if (request_hit) begin
        request_stopped <= 1'b1;
      end
      for (int c = 0; c < TOTAL; c++) begin
        if (load[c]) begin
          stop_hit[c] <= request_stopped | request_hit;
        end else begin
          stop_hit[c] <= stop_valid & active[c] & (info[c].slot == stop_slot) & (info[c].replica == stop_replica);
        end
      end
    end
  end

  // Candidate per slice and lane
  logic [CONTEXTS-1:0] context_mask;
  logic [1:0][SLICES-1:0] candidate_want;
  logic [1:0][SLICES-1:0][CONTEXT_BITS-1:0] candidate_context;
  logic [1:0][SLICES-1:0][7:0] candidate_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_mask <= '1;
    end else if (context_mask == {1'b1, {(CONTEXTS-1){1'b0}}}) begin
      context_mask <= '1;
    end else begin
      context_mask <= {context_mask[CONTEXTS-2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_want <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        for (int s = 0; s < SLICES; s++) begin
          logic [CONTEXTS-1:0] match;
          logic [CONTEXTS-1:0] pick_masked;
          logic [CONTEXTS-1:0] pick_any;
          logic [7:0] index_masked;
          logic [7:0] index_any;
          for (int c = 0; c < CONTEXTS; c++) begin
            match[c] = eligible[l*CONTEXTS + c] & ~sent_pick[l][c] & ~stop_hit[l*CONTEXTS + c]
                       & (head[l*CONTEXTS + c].address.slice == 3'(s));
          end
          // Both picks and their indexes are formed side by side, and the rotation chooses at the end
          pick_masked = lowest_context(match & context_mask);
          pick_any = lowest_context(match);
          index_masked = '0;
          index_any = '0;
          for (int c = 0; c < CONTEXTS; c++) begin
            index_masked = index_masked | (head[l*CONTEXTS + c].address.index & {8{pick_masked[c]}});
            index_any = index_any | (head[l*CONTEXTS + c].address.index & {8{pick_any[c]}});
          end
          candidate_want[l][s] <= |match;
          if (|pick_masked) begin
            candidate_context[l][s] <= encode_context(pick_masked);
            candidate_index[l][s] <= index_masked;
          end else begin
            candidate_context[l][s] <= encode_context(pick_any);
            candidate_index[l][s] <= index_any;
          end
        end
      end
    end
  end

  // Requests to the arbiter
  // The context granted at the last edge still shows its old head in the candidates, so it is masked.
  logic [1:0] sent_valid;
  logic [1:0][CONTEXT_BITS-1:0] sent_context;
  logic [1:0][CREDIT_BITS-1:0] credit_count;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < SLICES; s++) begin
        want[l][s] = candidate_want[l][s] & ~(sent_valid[l] & (candidate_context[l][s] == sent_context[l]));
      end
      credit_ok[l] = credit_return[l] | (sent_valid[l] ? (credit_count[l] > CREDIT_BITS'(1)) : (credit_count[l] != '0));
    end
  end

  assign want_index = candidate_index;

  // Grants
  logic [1:0] granted;
  logic [1:0][CONTEXT_BITS-1:0] grant_context;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      granted[l] = |grant[l];
      grant_context[l] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (grant[l][s]) begin
          grant_context[l] = grant_context[l] | candidate_context[l][s];
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      pop[l*CONTEXTS +: CONTEXTS] = sent_pick[l];
    end
  end

  // Grant register (C0)
  // A sent context pops its queue head at the edge that writes the egress entry, so the entry still sees it.
  // The credit of a grant is taken when it is sent, one cycle after the grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= '0;
      sent_pick <= '0;
      for (int l = 0; l < 2; l++) begin
        credit_count[l] <= CREDIT_BITS'(CREDITS);
      end
    end else begin
      sent_valid <= granted;
      for (int l = 0; l < 2; l++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          sent_pick[l][c] <= granted[l] & (grant_context[l] == CONTEXT_BITS'(c));
        end
        credit_count[l] <= credit_count[l] + CREDIT_BITS'(credit_return[l]) - CREDIT_BITS'(sent_valid[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sent_context <= grant_context;
  end

  // Egress entry of each sent grant
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      entry_valid[l] = sent_valid[l];
      entry_context[l] = sent_context[l];
      entry_segment[l] = '0;
      entry_last_byte[l] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        entry_segment[l] = entry_segment[l] | (head[l*CONTEXTS + c].segment & {6{sent_pick[l][c]}});
        entry_last_byte[l] = entry_last_byte[l] | (head[l*CONTEXTS + c].last_byte & {6{sent_pick[l][c]}});
      end
    end
  end

  // Link chase requests, one per slice
  logic [TOTAL-1:0] chase_mask;
  logic [TOTAL-1:0] chase_issue;
  logic [SLICES-1:0][TOTAL-1:0] chase_pick;
  logic [SLICES-1:0][TOTAL-1:0] chase_masked;
  logic [SLICES-1:0][TOTAL-1:0] chase_any;
  logic [SLICES-1:0] chase_use_masked;

  always_ff @(posedge clk) begin
    if (rst) begin
      chase_mask <= '1;
    end else if (chase_mask == {1'b1, {(TOTAL-1){1'b0}}}) begin
      chase_mask <= '1;
    end else begin
      chase_mask <= {chase_mask[TOTAL-2:0], 1'b0};
    end
  end

  always_comb begin
    chase_issue = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic [TOTAL-1:0] match;
      for (int c = 0; c < TOTAL; c++) begin
        match[c] = chase_wait[c] & ~stopped[c] & (frontier[c].slice == 3'(s)) & ~queue_valid[c][QUEUE_DEPTH-1];
      end
      chase_masked[s] = lowest_total(match & chase_mask);
      chase_any[s] = lowest_total(match);
      chase_use_masked[s] = |(match & chase_mask);
      chase_pick[s] = chase_use_masked[s] ? chase_masked[s] : chase_any[s];
      chase_issue = chase_issue | (chase_pick[s] & {TOTAL{~reserve[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chase_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        chase_valid[s] <= (|chase_pick[s]) & ~reserve[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      logic [7:0] index_masked;
      logic [7:0] index_any;
      index_masked = '0;
      index_any = '0;
      for (int c = 0; c < TOTAL; c++) begin
        index_masked = index_masked | (frontier[c].index & {8{chase_masked[s][c]}});
        index_any = index_any | (frontier[c].index & {8{chase_any[s][c]}});
      end
      chase_tag[s] <= encode_total(chase_pick[s]);
      chase_index[s] <= chase_use_masked[s] ? index_masked : index_any;
    end
  end

  // Link chase results
  logic [TOTAL-1:0] returned;
  link_t [TOTAL-1:0] returned_link;

  always_comb begin
    for (int c = 0; c < TOTAL; c++) begin
      returned[c] = 1'b0;
      returned_link[c] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (chase_done_valid[s] && chase_done_target[s][c]) begin
          returned[c] = 1'b1;
          returned_link[c] = returned_link[c] | chase_done_link[s];
        end
      end
    end
  end

  // Pass ends and stops
  // A context that has granted its last segment pushes its pass end into a short queue and leaves at once, so
  // it can take a new stream while the tracker is busy. Contexts push in rotation, so neither lane waits on
  // the other. write_busy covers the queued pass ends until the tracker takes them.
  typedef struct packed {
    logic [7:0] slot;
    logic [1:0] replica;
  } pass_entry_t;

  pass_entry_t [PASS_DEPTH-1:0] pass_queue;
  logic [PASS_DEPTH-1:0] pass_queue_valid;
  logic [TOTAL-1:0] pass_candidate;
  logic [TOTAL-1:0] pass_pick;
  logic [TOTAL-1:0] pass_mask;
  logic pass_push;
  logic pass_leave;
  pass_entry_t pass_new;
  logic [PASS_DEPTH-1:0] pass_shifted;
  logic [TOTAL-1:0] stop_candidate;
  logic [TOTAL-1:0] stop_leave;
  logic [TOTAL-1:0] leave;

  assign pass_candidate = active & ending & ~stopped;
  assign pass_pick = (|(pass_candidate & pass_mask)) ? lowest_total(pass_candidate & pass_mask)
                                                      : lowest_total(pass_candidate);
  assign pass_push = (pass_candidate != '0) & ~pass_queue_valid[PASS_DEPTH-1];
  assign pass_valid = pass_queue_valid[0];
  assign pass_slot = pass_queue[0].slot;
  assign pass_replica = pass_queue[0].replica;
  assign pass_leave = pass_valid & pass_ready;

  // The queue's entries, for the tracker's completion check
  always_comb begin
    for (int k = 0; k < PASS_DEPTH; k++) begin
      pass_waiting[k] = pass_queue_valid[k];
      pass_waiting_slot[k] = pass_queue[k].slot;
    end
  end

  assign stop_candidate = active & stop_settled & route_ok & ~chase_busy & ~pop;
  assign stop_leave = lowest_total(stop_candidate);
  assign leave = stop_leave | (pass_pick & {TOTAL{pass_push}});

  always_comb begin
    pass_new = '0;
    for (int c = 0; c < TOTAL; c++) begin
      pass_new.slot = pass_new.slot | (info[c].slot & {8{pass_pick[c]}});
      pass_new.replica = pass_new.replica | (info[c].replica & {2{pass_pick[c]}});
    end
    pass_shifted = pass_leave ? (pass_queue_valid >> 1) : pass_queue_valid;
  end

  // Pass end queue and rotation
  logic pass_clock;

  rtm_clock_gate u_pass_gate (
    .clk(clk),
    .en(rst | pass_push | pass_leave),
    .test_en(test_en),
    .gclk(pass_clock)
  );

  // The rotation restarts above the context that pushed last
  always_ff @(posedge pass_clock) begin
    if (rst) begin
      pass_mask <= '1;
    end else if (pass_push) begin
      logic seen;
      seen = 1'b0;
      for (int c = 0; c < TOTAL; c++) begin
        pass_mask[c] <= seen;
        seen = seen | pass_pick[c];
      end
    end
  end

  // The queue shifts toward entry 0, which drives the pass outputs
  always_ff @(posedge pass_clock) begin
    if (rst) begin
      pass_queue_valid <= '0;
    end else begin
      for (int k = 0; k < PASS_DEPTH; k++) begin
        pass_queue_valid[k] <= pass_shifted[k] | (pass_push & ((k == 0) | pass_shifted[(k == 0) ? 0 : k - 1]));
      end
    end
  end

  always_ff @(posedge pass_clock) begin
    for (int k = 0; k < PASS_DEPTH; k++) begin
      if (pass_push & ~pass_shifted[k] & ((k == 0) | pass_shifted[(k == 0) ? 0 : k - 1])) begin
        pass_queue[k] <= pass_new;
      end else if (pass_leave) begin
        pass_queue[k] <= pass_queue[(k == PASS_DEPTH - 1) ? k : k + 1];
      end
    end
  end

  // Context updates
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      route_ok <= '0;
      stopped <= '0;
      stop_settled <= '0;
      ending <= '0;
      chase_wait <= '0;
      chase_busy <= '0;
    end else begin
      for (int c = 0; c < TOTAL; c++) begin
        if (load[c]) begin
          active[c] <= 1'b1;
          route_ok[c] <= 1'b0;
          stopped[c] <= 1'b0;
          stop_settled[c] <= 1'b0;
          ending[c] <= 1'b0;
          chase_wait[c] <= 1'b1;
          chase_busy[c] <= 1'b0;
        end else if (leave[c]) begin
          active[c] <= 1'b0;
          route_ok[c] <= 1'b0;
          stopped[c] <= 1'b0;
          stop_settled[c] <= 1'b0;
          ending[c] <= 1'b0;
          chase_wait[c] <= 1'b0;
          chase_busy[c] <= 1'b0;
        end else begin
          if (route_rsp_valid && route_answer == TAG_BITS'(c)) begin
            route_ok[c] <= 1'b1;
          end
          if (stop_hit[c] & active[c]) begin
            stopped[c] <= 1'b1;
          end
          stop_settled[c] <= stopped[c];
          if (pop[c] && head[c].segment == info[c].last_segment) begin
            ending[c] <= 1'b1;
          end
          if (chase_issue[c]) begin
            chase_wait[c] <= 1'b0;
            chase_busy[c] <= 1'b1;
          end else if (returned[c]) begin
            chase_busy[c] <= 1'b0;
            chase_wait[c] <= (chase_segment[c] != info[c].last_segment) & ~stopped[c];
          end
        end
      end
    end
  end

  // Context fields and ready queues
  logic [TOTAL-1:0] route_load;

  always_comb begin
    for (int c = 0; c < TOTAL; c++) begin
      route_load[c] = route_rsp_valid && route_answer == TAG_BITS'(c);
    end
  end

  for (genvar c = 0; c < TOTAL; c++) begin : g_context
    logic context_clock;
    logic queue_clock;

    rtm_clock_gate u_context_gate (
      .clk(clk),
      .en(load[c] | route_load[c]),
      .test_en(test_en),
      .gclk(context_clock)
    );

    rtm_clock_gate u_queue_gate (
      .clk(clk),
      .en(load[c] | returned[c] | pop[c]),
      .test_en(test_en),
      .gclk(queue_clock)
    );

    always_ff @(posedge context_clock) begin
      if (load[c]) begin
        info[c].retransmit <= stream_req.retransmit;
        info[c].from_segment <= stream_req.from_segment;
        info[c].last_segment <= stream_req.last_segment;
        info[c].start_psn <= stream_req.start_psn;
        info[c].epoch <= stream_req.epoch;
        info[c].generation <= stream_req.generation;
        info[c].node <= stream_req.node;
        info[c].replica <= stream_req.replica;
        info[c].slot <= stream_req.slot;
      end
      if (route_load[c]) begin
        route[c] <= route_rsp_route;
      end
    end

    always_ff @(posedge queue_clock) begin
      logic keep;
      keep = returned[c] & (chase_segment[c] >= info[c].from_segment) & ~stopped[c];
      if (load[c]) begin
        frontier[c] <= stream_req.first;
        chase_segment[c] <= '0;
        queue_valid[c] <= '0;
      end else begin
        logic [QUEUE_DEPTH-1:0] shifted;
        shifted = pop[c] ? (queue_valid[c] >> 1) : queue_valid[c];
        if (returned[c]) begin
          frontier[c] <= returned_link[c].next;
          chase_segment[c] <= chase_segment[c] + 6'd1;
        end
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
          if (keep & ~shifted[k] & ((k == 0) | shifted[(k == 0) ? 0 : k - 1])) begin
            queue[c][k] <= '{address: frontier[c], segment: chase_segment[c], last_byte: returned_link[c].last_byte};
            queue_valid[c][k] <= 1'b1;
          end else begin
            if (pop[c]) begin
              queue[c][k] <= queue[c][(k == QUEUE_DEPTH - 1) ? k : k + 1];
            end
            queue_valid[c][k] <= shifted[k];
          end
        end
      end
    end
  end

  // Busy writes and idle events
  // write_busy is registered from the context state, so a stream taken at the last edge is added directly.
  logic [255:0] busy_register;
  logic [7:0] loaded_slot;
  logic [1:0] left_valid;
  logic [1:0][7:0] left_slot;
  logic [1:0] still_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_register <= '0;
      loaded_valid <= 1'b0;
      left_valid <= '0;
      idle_valid <= '0;
    end else begin
      for (int w = 0; w < 256; w++) begin
        logic any;
        any = 1'b0;
        for (int c = 0; c < TOTAL; c++) begin
          any = any | (active[c] & (info[c].slot == 8'(w)));
        end
        for (int k = 0; k < PASS_DEPTH; k++) begin
          any = any | (pass_queue_valid[k] & (pass_queue[k].slot == 8'(w)));
        end
        busy_register[w] <= any;
      end
      loaded_valid <= stream_take;
      left_valid <= {stop_leave != '0, pass_leave};
      idle_valid[0] <= left_valid[0] & ~still_busy[0];
      idle_valid[1] <= left_valid[1] & ~still_busy[1] & ~(left_valid[0] & (left_slot[0] == left_slot[1]));
    end
  end

  always_ff @(posedge clk) begin
    loaded_slot <= stream_req.slot;
    left_slot[0] <= pass_slot;
    left_slot[1] <= info[encode_total(stop_leave)].slot;
    idle_slot <= left_slot;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      still_busy[k] = 1'b0;
      for (int c = 0; c < TOTAL; c++) begin
        still_busy[k] = still_busy[k] | (active[c] & (info[c].slot == left_slot[k]));
      end
      for (int q = 0; q < PASS_DEPTH; q++) begin
        still_busy[k] = still_busy[k] | (pass_queue_valid[q] & (pass_queue[q].slot == left_slot[k]));
      end
    end
    write_busy = busy_register;
    if (loaded_valid) begin
      write_busy[loaded_slot] = 1'b1;
    end
  end

  // Checks
  for (genvar l = 0; l < 2; l++) begin : g_check
    a_credit_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) granted[l] |-> credit_ok[l]);
    a_credit_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(credit_return[l] && !granted[l] && credit_count[l] == CREDIT_BITS'(CREDITS)));
  end

  // write_busy must not drop for a single cycle while a stream or its pass end is still here, since the
  // tracker may complete the write in that cycle
  for (genvar c = 0; c < TOTAL; c++) begin : g_busy_context
    a_busy_while_active : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      active[c] |-> write_busy[info[c].slot]);
  end
  for (genvar k = 0; k < PASS_DEPTH; k++) begin : g_busy_pass
    a_busy_until_pass_taken : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      pass_queue_valid[k] |-> write_busy[pass_queue[k].slot]);
  end
  a_busy_after_take : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stream_take |=> write_busy[$past(stream_req.slot)]);

  a_held_not_loaded : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (load & {context_held[1], context_held[0]}) == '0);
  a_grant_after_stop : assert property (@(posedge clk) disable iff (rst !== 1'b0) (pop & stopped & stop_settled) == '0);
  a_pop_active : assert property (@(posedge clk) disable iff (rst !== 1'b0) (pop & ~active) == '0);
  a_return_busy : assert property (@(posedge clk) disable iff (rst !== 1'b0) (returned & ~chase_busy) == '0);

  wire unused_link = &{1'b0, returned_link};

endmodule
