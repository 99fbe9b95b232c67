// Write and replica tracker
//
// The tracker holds every outstanding write in a write table and four replica
// tables (single-port 256x64 macros indexed by write slot) and a few flops per
// write. Acks, NAKs, pass ends, expiries, redirects, new writes and completions
// all run through one pipeline: issue, table read, read register, modify and
// write back, then commit of the per-write flops and the outputs. Two
// operations on one slot that share a table issue at least two cycles apart,
// while operations on different slots may use a table in consecutive cycles,
// since each reads its own entry before the other writes back. An operation
// can thus miss only the write-back of an operation on its own slot issued two
// cycles before it, and the read register takes that value from the last write
// of the table instead. The live mask is kept in the replica tables
// themselves: a replica that is not live holds an acked count that no live
// replica can reach. The write table also keeps the slot's generation, raised
// when a new write takes the slot, which every header carries and every ack
// must bring back.
module rtm_tracker (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,
  input  logic                       init_busy,
  input  logic [7:0]                 init_index,
  input  logic [7:0]                 cfg_epoch,
  input  logic [7:0]                 cfg_timeout,
  input  logic [7:0]                 wheel_now,
  input  logic                       ack0_valid,
  output logic                       ack0_ready,
  input  logic [63:0]                ack0_data,
  input  logic                       ack1_valid,
  output logic                       ack1_ready,
  input  logic [63:0]                ack1_data,
  input  logic                       new_valid,
  output logic                       new_ready,
  input  logic [7:0]                 new_slot,
  input  rtm_pkg::write_entry_t      new_write,
  input  logic [3:0]                 new_live,
  input  logic [31:0]                new_nodes,
  output logic                       stream_valid,
  input  logic                       stream_ready,
  output rtm_pkg::stream_req_t       stream_req,
  output logic                       stop_valid,
  output logic [7:0]                 stop_slot,
  output logic [1:0]                 stop_replica,
  input  logic                       pass_valid,
  output logic                       pass_ready,
  input  logic [7:0]                 pass_slot,
  input  logic [1:0]                 pass_replica,
  input  logic [1:0]                 idle_valid,
  input  logic [1:0][7:0]            idle_slot,
  input  logic [255:0]               write_busy,
  input  logic [3:0]                 pass_waiting,
  input  logic [3:0][7:0]            pass_waiting_slot,
  output logic                       wheel_valid,
  input  logic                       wheel_ready,
  output logic                       wheel_unlink,
  output logic [7:0]                 wheel_write,
  output logic [7:0]                 wheel_when,
  input  logic                       expiry_valid,
  output logic                       expiry_ready,
  input  logic [7:0]                 expiry_write,
  output logic                       spare_req_valid,
  output logic [3:0][7:0]            spare_req_nodes,
  output logic [3:0]                 spare_req_live,
  input  logic                       spare_req_ready,
  input  logic                       spare_rsp_valid,
  input  logic                       spare_rsp_found,
  input  logic [7:0]                 spare_rsp_node,
  output logic                       complete_valid,
  input  logic                       complete_ready,
  output rtm_pkg::completion_t       complete_data,
  output rtm_pkg::seg_addr_t         complete_first,
  output logic                       free_valid,
  output logic [7:0]                 free_slot,
  output logic                       ev_ack,
  output logic                       ev_nak,
  output logic                       ev_duplicate,
  output logic                       ev_stale,
  output logic                       ev_unused,
  output logic                       ev_resend,
  output logic                       ev_redirect,
  output logic                       ev_no_spare,
  input  rtm_pkg::bist_cmd_t         bist,
  output logic [4:0]                 bist_fail
);

  import rtm_pkg::*;

  // Completion follows write_busy rather than the idle events
  logic unused_inputs;
  assign unused_inputs = ^{idle_valid, idle_slot};

  // Table numbers: the write table, then one per replica
  localparam int TABLES = 5;
  localparam int WRITE_TABLE = 0;

  // Queue depths
  localparam int ACK_DEPTH = 2;
  // Age of an ack port entry, in cycles since its transfer at the port, at
  // which every source but a redirect gives way to it. Ages saturate there.
  localparam int ACK_FORCED = 31;
  localparam int STREAM_DEPTH = 4;
  localparam int WHEEL_DEPTH = 4;

  // acked of a replica that is not live
  localparam logic [6:0] NOT_LIVE = 7'h7F;

  typedef enum logic [2:0] {
    OP_ACK      = 3'd0,
    OP_PASS     = 3'd1,
    OP_EXPIRY   = 3'd2,
    OP_REDIRECT = 3'd3,
    OP_NEW      = 3'd4,
    OP_COMPLETE = 3'd5
  } op_kind_t;

  typedef enum logic [2:0] {
    SPARE_IDLE     = 3'd0,
    SPARE_RESERVED = 3'd1,
    SPARE_REQUEST  = 3'd2,
    SPARE_WAIT     = 3'd3,
    SPARE_ANSWERED = 3'd4,
    SPARE_REDIRECT = 3'd5
  } spare_state_t;

  // Fields of an ack or NAK that the tracker uses
  typedef struct packed {
    logic [7:0]  slot;
    logic [1:0]  replica;
    logic        nak;
    logic [23:0] psn;
    logic [7:0]  node;
    logic [7:0]  epoch;
    logic [7:0]  generation;
  } ack_fields_t;

  // Operation in the issue, read and read-register stages
  typedef struct packed {
    logic               valid;
    op_kind_t           kind;
    logic [7:0]         slot;
    logic [1:0]         replica;
    logic [TABLES-1:0]  reads;
    logic [TABLES-1:0]  writes;
    logic [2:0]         stream_need;
    logic               wheel_need;
    logic               spare_reserved;
    logic               nak;
    logic               ended;
    logic [23:0]        psn;
    logic [7:0]         node;
    logic [7:0]         epoch;
    logic [7:0]         generation;
  } operation_t;

  // Operation in the commit stage, with what the modify stage found
  typedef struct packed {
    logic               valid;
    op_kind_t           kind;
    logic [7:0]         slot;
    logic [1:0]         replica;
    logic [TABLES-1:0]  writes;
    logic [2:0]         stream_need;
    logic               wheel_need;
    logic               spare_reserved;
    logic               nak;
    logic               ack_matched;
    logic               ack_duplicate;
    logic               ack_finish;
    logic [3:0]         stream_mask;
    logic               stream_from_zero;
    logic               stream_retransmit;
    logic               stream_resend;
    logic [3:0]         spare_pick;
    logic               pass_arm;
    logic [3:0]         later;
    logic [3:0][7:0]    distance;
    logic [3:0]         due;
    logic [7:0]         soon;
    logic               redirect_matched;
    logic               redirect_found;
    logic               pass_behind;
    logic               busy;
    logic [2:0]         outstanding;
    logic               on_wheel;
    logic [7:0]         generation;
    logic [3:0]         live;
    logic [3:0]         redirected;
    seg_addr_t          first;
    logic [15:0]        write_id;
  } result_t;

  // Per-write state written by the commit stage one cycle earlier
  typedef struct packed {
    logic        valid;
    logic [7:0]  slot;
    logic [2:0]  outstanding;
    logic        on_wheel;
  } commit_t;

  typedef struct packed {
    logic        alive;
    logic        resend;
    stream_req_t request;
  } stream_entry_t;

  typedef struct packed {
    logic        unlink;
    logic [7:0]  write;
    logic [7:0]  when;
  } wheel_entry_t;

  typedef struct packed {
    completion_t data;
    seg_addr_t   first;
  } finish_entry_t;

  function automatic logic [TABLES-1:0] replica_table(input logic [1:0] replica);
    return TABLES'(2) << replica;
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  function automatic logic [3:0] lowest_one(input logic [3:0] mask);
    return mask & (~mask + 4'd1);
  endfunction

  function automatic logic [1:0] one_index(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (onehot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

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

  // Per-write state. outstanding is 0 for a free slot, otherwise one more than
  // the number of live replicas not yet fully acknowledged. on_wheel is set
  // while the write sits on the wheel or is held by it for an expiry.
  logic [WRITES-1:0][2:0] outstanding;
  logic [WRITES-1:0]      on_wheel;

  operation_t    issue;
  operation_t    stage1;
  operation_t    stage2;
  operation_t    stage3;
  result_t       result;
  commit_t       commit;

  // --------------------------------------------------------------------------
  // Ack ports

  logic [1:0]           port_valid;
  logic [1:0][63:0]     port_data;
  logic [1:0]           port_ready;
  logic [1:0]           head_valid;
  ack_fields_t [1:0]    head;
  logic [1:0]           head_take;
  logic [1:0]           head_ended;
  logic [1:0]           head_forced;

  // The pass end that issues in this cycle. An ack or NAK of its replica that
  // the port took before then, and that still waits, notes it as ended: a NAK
  // taken while the pass was queued or running must not restart the replica
  // that this pass end arms, however long it waits for its turn.
  logic                 ending_now;
  logic [7:0]           ending_slot;
  logic [1:0]           ending_replica;

  assign port_valid = {ack1_valid, ack0_valid};
  assign port_data = {ack1_data, ack0_data};
  assign ack0_ready = port_ready[0];
  assign ack1_ready = port_ready[1];

  for (genvar p = 0; p < 2; p++) begin : g_port
    ack_t        raw;
    logic        unused_reserved;
    logic        edge_valid;
    ack_fields_t edge_fields;
    logic        first_valid;
    ack_fields_t first;
    logic        second_valid;
    ack_fields_t second;
    logic        ready;
    logic        keep_first;
    logic        keep_second;
    ack_fields_t next_first;
    ack_fields_t next_second;
    logic        first_clock;
    logic        second_clock;
    logic        edge_hit;
    logic        first_hit;
    logic        second_hit;
    logic        first_ended;
    logic        second_ended;
    logic        next_first_ended;
    logic        next_second_ended;
    logic [4:0]  first_age;
    logic [4:0]  second_age;
    logic [4:0]  next_first_age;
    logic [4:0]  next_second_age;

    assign raw = ack_t'(port_data[p]);
    assign unused_reserved = ^raw.reserved;
    assign port_ready[p] = ready;

    // Block-edge register
    always_ff @(posedge clk) begin
      if (rst) begin
        edge_valid <= 1'b0;
        edge_fields <= '0;
      end else begin
        edge_valid <= port_valid[p] && ready;
        if (port_valid[p] && ready) begin
          edge_fields <= '{slot: raw.slot, replica: raw.replica, nak: raw.nak, psn: raw.psn,
                           node: raw.node, epoch: raw.epoch, generation: raw.generation};
        end
      end
    end

    // Two entries that shift toward the head, so issue reads the head straight
    // from a register. Ready counts the beat that may arrive while it is high,
    // so a beat taken at the port always finds room one cycle later.
    always_comb begin
      keep_first = first_valid && !head_take[p];
      keep_second = second_valid;
      next_first = first;
      next_second = second;
      next_first_ended = first_ended || first_hit;
      next_second_ended = second_ended || second_hit;
      next_first_age = (first_age == 5'(ACK_FORCED)) ? first_age : first_age + 5'd1;
      next_second_age = (second_age == 5'(ACK_FORCED)) ? second_age : second_age + 5'd1;
      if (!keep_first && keep_second) begin
        keep_first = 1'b1;
        keep_second = 1'b0;
        next_first = second;
        next_first_ended = second_ended || second_hit;
        next_first_age = next_second_age;
      end
      if (edge_valid) begin
        if (!keep_first) begin
          keep_first = 1'b1;
          next_first = edge_fields;
          next_first_ended = edge_hit;
          next_first_age = 5'd2;
        end else begin
          keep_second = 1'b1;
          next_second = edge_fields;
          next_second_ended = edge_hit;
          next_second_age = 5'd2;
        end
      end
    end

    assign edge_hit = ending_now && edge_fields.slot == ending_slot && edge_fields.replica == ending_replica;
    assign first_hit = ending_now && first.slot == ending_slot && first.replica == ending_replica;
    assign second_hit = ending_now && second.slot == ending_slot && second.replica == ending_replica;

    // Ended flags and ages of the two entries. An entry enters the queue two
    // cycles after its transfer, and its age saturates at ACK_FORCED.
    always_ff @(posedge clk) begin
      if (rst) begin
        first_ended <= 1'b0;
        second_ended <= 1'b0;
        first_age <= '0;
        second_age <= '0;
      end else begin
        first_ended <= keep_first && next_first_ended;
        second_ended <= keep_second && next_second_ended;
        first_age <= keep_first ? next_first_age : '0;
        second_age <= keep_second ? next_second_age : '0;
      end
    end

    assign head_ended[p] = first_ended;
    assign head_forced[p] = first_valid && (first_age == 5'(ACK_FORCED));

    always_ff @(posedge clk) begin
      if (rst) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        first_valid <= keep_first;
        second_valid <= keep_second;
        ready <= !init_busy && (3'(keep_first) + 3'(keep_second) + 3'(ready) + 3'd1 <= 3'(ACK_DEPTH));
      end
    end

    // Entry registers. The head moves only on a new beat or a shift from the
    // second entry, so the take from issue stays out of the enable.
    rtm_clock_gate u_first_gate (
      .clk(clk),
      .en(rst || edge_valid || second_valid),
      .test_en(test_en),
      .gclk(first_clock)
    );

    always_ff @(posedge first_clock) begin
      if (rst) begin
        first <= '0;
      end else begin
        first <= next_first;
      end
    end

    rtm_clock_gate u_second_gate (
      .clk(clk),
      .en(rst || edge_valid),
      .test_en(test_en),
      .gclk(second_clock)
    );

    always_ff @(posedge second_clock) begin
      if (rst) begin
        second <= '0;
      end else begin
        second <= next_second;
      end
    end

    assign head_valid[p] = first_valid;
    assign head[p] = first;
  end

  // --------------------------------------------------------------------------
  // Output queues and spare channel state

  stream_entry_t [STREAM_DEPTH-1:0] stream_queue;
  stream_entry_t                   stream_out;
  logic                            stream_out_alive;
  logic                            stream_out_resend;
  stream_req_t                     stream_out_request;
  logic                            stream_out_clock;
  logic [2:0]                      stream_count;
  logic [1:0]                      stream_read;
  logic [1:0]                      stream_write;

  wheel_entry_t [WHEEL_DEPTH-1:0]  wheel_queue;
  logic [2:0]                      wheel_count;

  finish_entry_t                   finish_entry_held;
  logic                            finish_valid;

  spare_state_t                    spare_state;
  logic [7:0]                      spare_slot;
  logic [1:0]                      spare_replica;
  logic [7:0]                      spare_old_node;
  logic [3:0][7:0]                 spare_nodes;
  logic [3:0]                      spare_live;
  logic                            spare_found;
  logic [7:0]                      spare_node;

  // Slots of the stream requests handed over in the last two cycles, since the
  // scheduler's busy flag of a slot rises only after it takes the request
  logic [1:0]                      recent_valid;
  logic [1:0][7:0]                 recent_slot;

  function automatic logic stream_holds(input stream_entry_t [STREAM_DEPTH-1:0] queue,
                                        input logic [2:0] count, input logic [1:0] read,
                                        input logic out_alive, input logic [7:0] out_slot,
                                        input logic [7:0] slot);
    logic found;
    found = out_alive && out_slot == slot;
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      if (3'(2'(i) - read) < count && queue[i].alive && queue[i].request.slot == slot) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  logic spare_active;
  assign spare_active = (spare_state != SPARE_IDLE) && (spare_state != SPARE_RESERVED);

  // --------------------------------------------------------------------------
  // Completion picker. A write is a candidate once all its live replicas are
  // done and the scheduler holds no stream of it. The picker looks at one group
  // of sixteen slots per cycle, in rotation, and takes the lowest candidate.

  logic [WRITES-1:0]     finishable;
  logic [3:0]            scan_group;
  logic [15:0]           scan_bits;
  logic                  candidate_valid;
  logic [7:0]            candidate_slot;
  logic                  candidate_clear;
  logic                  candidate_checked;
  logic                  complete_in_flight;
  logic                  pick_enable;
  logic                  complete_settling;

  for (genvar s = 0; s < WRITES; s++) begin : g_finishable
    assign finishable[s] = (outstanding[s] == 3'd1) && !write_busy[s];
  end

  assign scan_bits = finishable[16*scan_group +: 16];

  assign complete_in_flight = (stage1.valid && stage1.kind == OP_COMPLETE)
                           || (stage2.valid && stage2.kind == OP_COMPLETE)
                           || (stage3.valid && stage3.kind == OP_COMPLETE)
                           || (result.valid && result.kind == OP_COMPLETE);

  // A completion clears its slot only at commit, so the picker also skips the
  // cycle after a completion commits.
  assign pick_enable = !held && !candidate_valid && !complete_in_flight && !complete_settling;

  // The candidate's check is a cycle old when used. The commit stage checks the
  // write again, so an old pass costs at most an aborted completion.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_clear <= 1'b0;
    end else begin
      candidate_clear <= !stream_holds(stream_queue, stream_count, stream_read, stream_out.alive,
                                       stream_out.request.slot, candidate_slot)
                      && !(recent_valid[0] && recent_slot[0] == candidate_slot)
                      && !(recent_valid[1] && recent_slot[1] == candidate_slot)
                      && !(spare_active && spare_slot == candidate_slot);
    end
  end

  // --------------------------------------------------------------------------
  // Issue

  logic [TABLES-1:0] last_used;
  logic [TABLES-1:0] third_written;
  logic [3:0]        stream_claimed;
  logic [2:0]        wheel_claimed;
  logic [3:0]        push_mask;
  logic              stream_pop;
  logic              wheel_push;
  logic              wheel_pop;

  assign last_used = stage1.valid ? (stage1.reads | stage1.writes) : '0;
  assign third_written = stage3.valid ? stage3.writes : '0;

  // Queue room taken by entries and claimed by operations in flight, kept as
  // running counts so that issue needs a single small addition
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_claimed <= '0;
      wheel_claimed <= '0;
    end else begin
      stream_claimed <= stream_claimed + 4'(issue.stream_need) + 4'(count_ones(push_mask))
                      - 4'(result.valid ? result.stream_need : 3'd0) - 4'(stream_pop);
      wheel_claimed <= wheel_claimed + 3'(issue.wheel_need) + 3'(wheel_push)
                     - 3'(result.valid && result.wheel_need) - 3'(wheel_pop);
    end
  end

  // The operation issued in the last cycle blocks only its own slot. Another slot's entry in the same table
  // is read before that operation writes back, so nothing needs forwarding from it.
  function automatic logic tables_free(input logic [TABLES-1:0] reads, input logic [TABLES-1:0] writes,
                                       input logic [7:0] slot, input logic [TABLES-1:0] used,
                                       input logic [TABLES-1:0] written);
    return ((stage1.slot != slot) || (((reads | writes) & used) == '0)) && ((reads & written) == '0);
  endfunction

  logic              pass_held;
  logic              pass_skid_clock;
  logic [7:0]        pass_held_slot;
  logic [1:0]        pass_held_replica;
  logic              redirect_wanted;
  logic              complete_wanted;
  logic              new_wanted;
  logic              expiry_wanted;
  logic              pass_wanted;
  logic [1:0]        ack_wanted;
  logic [1:0]        may_restart;
  logic [1:0]        ack_can;
  logic              forced_go;
  logic [1:0]        ack_pick;
  logic [TABLES-1:0] redirect_tables;
  logic [TABLES-1:0] new_tables;
  logic [TABLES-1:0] ack_reads [2];
  logic [TABLES-1:0] ack_writes [2];
  logic [7:0]        expiry_seen_write;
  logic [2:0]        expiry_outstanding;
  logic [2:0]        expiry_need;
  logic              new_seen;
  logic [2:0]        new_need;
  logic              expiry_unlink_waits;
  logic              new_in_flight;
  logic              ack_turn;
  logic              issue_redirect;
  logic              issue_complete;
  logic              issue_new;
  logic              issue_expiry;
  logic              issue_pass;
  logic [1:0]        issue_ack;

  assign redirect_tables = TABLES'(1) | replica_table(spare_replica);
  assign new_tables = '1;

  assign new_in_flight = (stage1.valid && stage1.kind == OP_NEW)
                      || (stage2.valid && stage2.kind == OP_NEW)
                      || (stage3.valid && stage3.kind == OP_NEW);

  // Stream requests that an expiry or a new write may make, found a cycle ahead.
  // The count of a presented write can only fall meanwhile, so the old value is
  // a safe bound, and a new write stays on the intake's outputs until taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      expiry_seen_write <= '0;
      expiry_outstanding <= '0;
      new_seen <= 1'b0;
      new_need <= '0;
    end else begin
      expiry_seen_write <= expiry_write;
      expiry_outstanding <= outstanding[expiry_write];
      new_seen <= new_valid && !new_ready;
      new_need <= count_ones(new_live);
    end
  end

  assign expiry_need = (expiry_outstanding == 3'd0) ? 3'd0 : expiry_outstanding - 3'd1;

  // An expiry waits while any completion is in flight or any unlink is queued,
  // since the unlink of a completed write withdraws its expiry at the wheel.
  always_comb begin
    expiry_unlink_waits = 1'b0;
    for (int i = 0; i < WHEEL_DEPTH; i++) begin
      if (3'(i) < wheel_count && wheel_queue[i].unlink) begin
        expiry_unlink_waits = 1'b1;
      end
    end
  end

  // Wanted: the source holds an operation and the queues it may fill have room
  assign redirect_wanted = (spare_state == SPARE_ANSWERED) && (stream_claimed + 4'd1 <= 4'(STREAM_DEPTH));
  assign complete_wanted = candidate_valid && candidate_checked && candidate_clear && !complete_in_flight
                        && !finish_valid && (wheel_claimed < 3'(WHEEL_DEPTH));
  // A NAK may restart its replica, and so needs room in the stream queue,
  // unless a pass end of the replica issued while it waited
  assign may_restart = head_valid & {head[1].nak, head[0].nak} & ~head_ended;

  assign new_wanted = new_valid && new_seen && !new_in_flight
                   && (stream_claimed + 4'(new_need) <= 4'(STREAM_DEPTH));
  assign expiry_wanted = expiry_valid && (expiry_seen_write == expiry_write)
                      && !expiry_unlink_waits && !complete_in_flight
                      && (stream_claimed + 4'(expiry_need) <= 4'(STREAM_DEPTH))
                      && (wheel_claimed < 3'(WHEEL_DEPTH));
  assign pass_wanted = pass_held && (wheel_claimed < 3'(WHEEL_DEPTH));

  for (genvar p = 0; p < 2; p++) begin : g_ack_issue
    assign ack_reads[p] = replica_table(head[p].replica) | TABLES'(1);
    assign ack_writes[p] = replica_table(head[p].replica);
    assign ack_can[p] = head_valid[p] && (!may_restart[p] || stream_claimed + 4'd1 <= 4'(STREAM_DEPTH));
    assign ack_wanted[p] = ack_can[p]
                        && tables_free(ack_reads[p], ack_writes[p], head[p].slot, last_used, third_written);
  end

  // A forced head that needs no room goes ahead of every source but a redirect
  // and holds them back while its tables are busy. A NAK that may restart
  // keeps its place behind every other source.
  assign forced_go = ((head_forced & ~may_restart) != 2'b00);
  assign ack_pick = (ack_wanted == 2'b11) ? (ack_turn ? 2'b10 : 2'b01) : ack_wanted;

  // Fixed priority, acks last, except that a forced ack comes after redirects.
  // A wanted operation whose tables are busy holds back every source below it,
  // so an expiry that needs all five tables is not starved by a stream of acks,
  // and an ack issues a few cycles after it is forced at the latest. A NAK that
  // may restart waits instead until it finds room in the stream queue, which
  // only the scheduler makes and which redirects, new writes and expiries take
  // first; the entries behind it wait with it.
  always_comb begin
    issue_redirect = 1'b0;
    issue_complete = 1'b0;
    issue_new = 1'b0;
    issue_expiry = 1'b0;
    issue_pass = 1'b0;
    issue_ack = 2'b00;
    if (!held) begin
      if (redirect_wanted) begin
        issue_redirect = tables_free(redirect_tables, redirect_tables, spare_slot, last_used, third_written);
      end else if (forced_go) begin
        issue_ack = ack_pick;
      end else if (complete_wanted) begin
        issue_complete = tables_free('1, '0, candidate_slot, last_used, third_written);
      end else if (new_wanted) begin
        issue_new = tables_free(TABLES'(1), new_tables, new_slot, last_used, third_written);
      end else if (expiry_wanted) begin
        issue_expiry = tables_free('1, TABLES'(5'b11110), expiry_write, last_used, third_written);
      end else if (pass_wanted) begin
        issue_pass = tables_free(replica_table(pass_held_replica), replica_table(pass_held_replica),
                                 pass_held_slot, last_used, third_written);
      end else begin
        issue_ack = ack_pick;
      end
    end
  end

  assign head_take = issue_ack;
  assign ending_now = issue_pass;
  assign ending_slot = pass_held_slot;
  assign ending_replica = pass_held_replica;
  assign expiry_ready = issue_expiry;

  // Pass ends wait in a one-entry skid register, so pass_ready is a register
  // and the scheduler sees no path through the issue priority.
  assign pass_ready = !pass_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_held <= 1'b0;
    end else if (pass_valid && pass_ready) begin
      pass_held <= 1'b1;
    end else if (issue_pass) begin
      pass_held <= 1'b0;
    end
  end

  rtm_clock_gate u_pass_skid_gate (
    .clk(clk),
    .en(rst || (pass_valid && pass_ready)),
    .test_en(test_en),
    .gclk(pass_skid_clock)
  );

  always_ff @(posedge pass_skid_clock) begin
    if (rst) begin
      pass_held_slot <= '0;
      pass_held_replica <= '0;
    end else if (pass_valid && pass_ready) begin
      pass_held_slot <= pass_slot;
      pass_held_replica <= pass_replica;
    end
  end

  ack_fields_t taken;
  logic        taken_ended;
  assign taken = issue_ack[1] ? head[1] : head[0];
  assign taken_ended = issue_ack[1] ? head_ended[1] : head_ended[0];

  always_comb begin
    issue = '0;
    if (issue_redirect) begin
      issue.valid = 1'b1;
      issue.kind = OP_REDIRECT;
      issue.slot = spare_slot;
      issue.replica = spare_replica;
      issue.reads = redirect_tables;
      issue.writes = redirect_tables;
      issue.stream_need = 3'd1;
    end else if (issue_complete) begin
      issue.valid = 1'b1;
      issue.kind = OP_COMPLETE;
      issue.slot = candidate_slot;
      issue.reads = '1;
      issue.wheel_need = 1'b1;
    end else if (issue_new) begin
      issue.valid = 1'b1;
      issue.kind = OP_NEW;
      issue.slot = new_slot;
      issue.reads = TABLES'(1);
      issue.writes = new_tables;
      issue.stream_need = new_need;
    end else if (issue_expiry) begin
      issue.valid = 1'b1;
      issue.kind = OP_EXPIRY;
      issue.slot = expiry_write;
      issue.reads = '1;
      issue.writes = TABLES'(5'b11110);
      issue.stream_need = expiry_need;
      issue.wheel_need = 1'b1;
      issue.spare_reserved = (spare_state == SPARE_IDLE);
    end else if (issue_pass) begin
      issue.valid = 1'b1;
      issue.kind = OP_PASS;
      issue.slot = pass_held_slot;
      issue.replica = pass_held_replica;
      issue.reads = replica_table(pass_held_replica);
      issue.writes = replica_table(pass_held_replica);
      issue.wheel_need = 1'b1;
    end else if (issue_ack != 2'b00) begin
      issue.valid = 1'b1;
      issue.kind = OP_ACK;
      issue.slot = taken.slot;
      issue.replica = taken.replica;
      issue.reads = issue_ack[1] ? ack_reads[1] : ack_reads[0];
      issue.writes = issue_ack[1] ? ack_writes[1] : ack_writes[0];
      issue.stream_need = 3'(taken.nak && !taken_ended);
      issue.nak = taken.nak;
      issue.ended = taken_ended;
      issue.psn = taken.psn;
      issue.node = taken.node;
      issue.epoch = taken.epoch;
      issue.generation = taken.generation;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      ack_turn <= 1'b0;
    end else begin
      stage1 <= issue;
      stage2 <= stage1;
      stage3 <= stage2;
      if (issue_ack != 2'b00) begin
        ack_turn <= issue_ack[0];
      end
    end
  end

  // The new write stays on the intake's outputs until the modify stage reads it
  assign new_ready = stage3.valid && (stage3.kind == OP_NEW);

  // --------------------------------------------------------------------------
  // Tables. The macro command comes straight from the stage registers: an
  // operation reads in stage 1, its entry is registered in stage 2, and the
  // write-back computed in stage 3 goes to the macro while the operation sits
  // in the result register.

  logic [TABLES-1:0]       table_ce;
  logic [TABLES-1:0]       table_we;
  logic [TABLES-1:0][7:0]  table_addr;
  logic [TABLES-1:0][63:0] table_wdata;
  logic [TABLES-1:0][63:0] table_rdata;
  logic [TABLES-1:0][63:0] table_read;
  logic [TABLES-1:0][63:0] next_entry;

  rtm_sram_256x64 u_write_table (
    .clk       (clk),
    .ce        (table_ce[WRITE_TABLE]),
    .we        (table_we[WRITE_TABLE]),
    .addr      (table_addr[WRITE_TABLE]),
    .wdata     (table_wdata[WRITE_TABLE]),
    .rdata     (table_rdata[WRITE_TABLE]),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  for (genvar r = 0; r < REPLICAS; r++) begin : g_replica
    rtm_sram_256x64 u_replica_table (
      .clk       (clk),
      .ce        (table_ce[r+1]),
      .we        (table_we[r+1]),
      .addr      (table_addr[r+1]),
      .wdata     (table_wdata[r+1]),
      .rdata     (table_rdata[r+1]),
      .bist      (bist),
      .bist_fail (bist_fail[r+1])
    );
  end

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic        write_back;
    logic [63:0] wdata;
    logic [63:0] read;
    logic        last;
    logic [7:0]  last_slot;
    logic        write_data_clock;
    logic        read_clock;

    // Macro command: initialisation walk, write-back, or read of stage 1
    assign write_back = result.valid && result.writes[t];
    assign table_ce[t] = !rst && (init_busy || write_back || (stage1.valid && stage1.reads[t]));
    assign table_we[t] = init_busy || write_back;
    assign table_addr[t] = init_busy ? init_index : (write_back ? result.slot : stage1.slot);
    assign table_wdata[t] = wdata;
    assign table_read[t] = read;

    // Last write and its data
    rtm_clock_gate u_write_data_gate (
      .clk(clk),
      .en(held || (stage3.valid && stage3.writes[t])),
      .test_en(test_en),
      .gclk(write_data_clock)
    );

    always_ff @(posedge write_data_clock) begin
      if (held) begin
        last <= 1'b0;
        last_slot <= '0;
      end else if (stage3.valid && stage3.writes[t]) begin
        last <= 1'b1;
        last_slot <= stage3.slot;
      end
    end

    // Write data is loaded only by writes, so it doubles as the forwarding
    // source for the last write of the table.
    always_ff @(posedge write_data_clock) begin
      if (held) begin
        wdata <= '0;
      end else if (stage3.valid && stage3.writes[t]) begin
        wdata <= next_entry[t];
      end
    end

    // Read register with forwarding
    rtm_clock_gate u_read_gate (
      .clk(clk),
      .en(stage2.valid && stage2.reads[t]),
      .test_en(test_en),
      .gclk(read_clock)
    );

    always_ff @(posedge read_clock) begin
      if (stage2.valid && stage2.reads[t]) begin
        if (last && last_slot == stage2.slot) begin
          read <= wdata;
        end else begin
          read <= table_rdata[t];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Modify

  write_record_t         write_entry;
  write_record_t         write_next;
  replica_entry_t [3:0]  entry;
  replica_entry_t [3:0]  written;
  /* verilator lint_off UNUSEDSIGNAL */
  write_record_t         write_written;
  replica_entry_t        chosen;
  /* verilator lint_on UNUSEDSIGNAL */
  replica_entry_t [3:0]  replica_next;
  logic [3:0]            entry_live;
  logic [3:0]            done;
  logic [7:0]            deadline_next;
  logic [7:0]            now_seen;
  logic [7:0]            timeout;

  logic [3:0][23:0]      replica_offset;
  logic [23:0]           offset;
  logic                  in_range;
  logic [7:0]            slot_generation;
  logic                  generation_matched;
  logic                  ack_matched;
  logic                  ack_duplicate;
  logic                  ack_finish;
  logic                  nak_raise;
  logic                  nak_restart;
  logic                  redirect_matched;

  logic [3:0]            considered;
  logic [3:0]            due;
  logic [3:0]            resend;
  logic [3:0]            exhausted;
  logic [3:0]            spare_pick;
  logic [3:0]            later;
  logic [3:0][7:0]       distance;

  assign write_entry = write_record_t'(table_read[WRITE_TABLE]);
  assign write_written = write_record_t'(table_wdata[WRITE_TABLE]);
  for (genvar r = 0; r < REPLICAS; r++) begin : g_entry
    assign entry[r] = replica_entry_t'(table_read[r+1]);
    assign written[r] = replica_entry_t'(table_wdata[r+1]);
    assign done[r] = (entry[r].acked == 7'(entry[r].last_segment) + 7'd1);
    assign entry_live[r] = (entry[r].acked != NOT_LIVE);
  end

  // Deadline of a pass ending now, and the wheel's slot one cycle late
  assign timeout = (cfg_timeout == 8'd0) ? 8'd1 : cfg_timeout;

  always_ff @(posedge clk) begin
    if (rst) begin
      deadline_next <= '0;
      now_seen <= '0;
    end else begin
      deadline_next <= wheel_now + timeout;
      now_seen <= wheel_now;
    end
  end

  // Every ack and NAK reads the write table for the slot's generation
  assign slot_generation = write_entry.generation;
  assign generation_matched = (write_entry.generation == stage3.generation);

  // Ack and NAK checks on the operation's replica
  // One subtractor per replica, so the replica select comes after the subtract
  assign chosen = entry[stage3.replica];
  for (genvar r = 0; r < REPLICAS; r++) begin : g_offset
    assign replica_offset[r] = stage3.psn - entry[r].start_psn;
  end
  assign offset = replica_offset[stage3.replica];
  assign in_range = (offset[23:6] == '0) && (offset[5:0] <= chosen.last_segment);
  assign ack_matched = in_range && entry_live[stage3.replica] && generation_matched
                    && (chosen.node == stage3.node) && (chosen.epoch == stage3.epoch);
  assign ack_duplicate = ({1'b0, offset[5:0]} < chosen.acked);
  assign ack_finish = (offset[5:0] == chosen.last_segment);
  assign nak_raise = ({1'b0, offset[5:0]} > chosen.acked);
  assign nak_restart = chosen.armed && !done[stage3.replica] && !stage3.ended;

  // A redirect applies only if the replica still waits for it on its old node
  assign redirect_matched = entry_live[stage3.replica] && !done[stage3.replica] && !chosen.armed
                         && (chosen.node == spare_old_node);

  // Expiry: due replicas resend or ask for a spare; the rest put the write back
  always_comb begin
    for (int r = 0; r < REPLICAS; r++) begin
      considered[r] = entry_live[r] && !done[r] && entry[r].armed;
      // Reached when bit 7 of (now - deadline) is clear, written as a compare of
      // the low bits so that no subtractor sits before the write-back.
      due[r] = considered[r] && !(now_seen[7] ^ entry[r].deadline[7]
                                  ^ (now_seen[6:0] < entry[r].deadline[6:0]));
      resend[r] = due[r] && (entry[r].retries != 2'd3);
      exhausted[r] = due[r] && (entry[r].retries == 2'd3);
    end
    spare_pick = stage3.spare_reserved ? lowest_one(exhausted) : 4'd0;
    for (int r = 0; r < REPLICAS; r++) begin
      // A replica that found the spare channel busy tries again next slot
      later[r] = (considered[r] && !due[r]) || (exhausted[r] && !spare_pick[r]);
      distance[r] = due[r] ? 8'd1 : (entry[r].deadline - now_seen);
    end
  end

  // New entries
  always_comb begin
    for (int r = 0; r < REPLICAS; r++) begin
      replica_next[r] = entry[r];
      case (stage3.kind)
        OP_ACK: begin
          if (2'(r) == stage3.replica && ack_matched) begin
            if (stage3.nak) begin
              if (nak_raise) begin
                replica_next[r].acked = {1'b0, offset[5:0]};
              end
              if (nak_restart) begin
                replica_next[r].armed = 1'b0;
              end
            end else if (!ack_duplicate) begin
              replica_next[r].acked = {1'b0, offset[5:0]} + 7'd1;
              if (ack_finish) begin
                replica_next[r].armed = 1'b0;
              end
            end
          end
        end

        OP_PASS: begin
          if (2'(r) == stage3.replica && entry_live[r] && !done[r]) begin
            replica_next[r].armed = 1'b1;
            replica_next[r].deadline = deadline_next;
          end
        end

        OP_EXPIRY: begin
          if (resend[r]) begin
            replica_next[r].retries = entry[r].retries + 2'd1;
            replica_next[r].armed = 1'b0;
          end else if (spare_pick[r]) begin
            replica_next[r].armed = 1'b0;
          end
        end

        OP_REDIRECT: begin
          if (2'(r) == stage3.replica && redirect_matched && spare_found) begin
            replica_next[r].node = spare_node;
            replica_next[r].epoch = cfg_epoch;
            replica_next[r].acked = '0;
            replica_next[r].retries = '0;
            replica_next[r].armed = 1'b0;
          end
        end

        OP_NEW: begin
          if (new_live[r]) begin
            replica_next[r] = '{armed: 1'b0, deadline: 8'd0, retries: 2'd0,
                                last_segment: new_write.last_segment, acked: 7'd0,
                                start_psn: new_write.start_psn, epoch: cfg_epoch,
                                node: new_nodes[8*r +: 8]};
          end else begin
            replica_next[r] = '0;
            replica_next[r].acked = NOT_LIVE;
          end
        end

        default: begin
        end
      endcase
    end

    write_next = write_entry;
    if (stage3.kind == OP_NEW) begin
      write_next = '{redirected: 4'd0, reserved: 3'd0, first: new_write.first,
                     generation: write_entry.generation + 8'd1, unused: 22'd0,
                     write_id: new_write.write_id};
    end else if (stage3.kind == OP_REDIRECT && redirect_matched && spare_found) begin
      write_next.redirected[stage3.replica] = 1'b1;
    end
  end

  always_comb begin
    next_entry[WRITE_TABLE] = 64'(write_next);
    for (int r = 0; r < REPLICAS; r++) begin
      next_entry[r+1] = 64'(replica_next[r]);
    end
  end

  // Findings for the commit stage
  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else begin
      result.valid <= stage3.valid;
      result.kind <= stage3.kind;
      result.slot <= stage3.slot;
      result.replica <= stage3.replica;
      result.writes <= stage3.writes;
      result.stream_need <= stage3.stream_need;
      result.wheel_need <= stage3.wheel_need;
      result.spare_reserved <= stage3.spare_reserved;
      result.nak <= stage3.nak;
      result.ack_matched <= ack_matched;
      result.ack_duplicate <= ack_duplicate;
      result.ack_finish <= ack_finish;
      result.spare_pick <= spare_pick;
      result.pass_arm <= entry_live[stage3.replica] && !done[stage3.replica];
      result.later <= later;
      result.distance <= distance;
      result.due <= due;
      result.soon <= now_seen + 8'd1;
      result.redirect_matched <= redirect_matched;
      result.redirect_found <= spare_found;
      result.pass_behind <= (pass_held && pass_held_slot == stage3.slot)
                         || (pass_valid && pass_ready && pass_slot == stage3.slot)
                         || (stage1.valid && stage1.kind == OP_PASS && stage1.slot == stage3.slot)
                         || (stage2.valid && stage2.kind == OP_PASS && stage2.slot == stage3.slot);
      result.busy <= write_busy[stage3.slot];
      result.outstanding <= outstanding[stage3.slot];
      result.on_wheel <= on_wheel[stage3.slot];
      result.generation <= slot_generation + 8'(stage3.kind == OP_NEW);
      result.live <= entry_live;
      result.redirected <= write_entry.redirected;
      result.first <= write_entry.first;
      result.write_id <= write_entry.write_id;
      result.stream_from_zero <= (stage3.kind == OP_NEW) || (stage3.kind == OP_REDIRECT && spare_found);
      result.stream_retransmit <= (stage3.kind != OP_NEW);
      result.stream_resend <= (stage3.kind == OP_EXPIRY);
      case (stage3.kind)
        OP_ACK: result.stream_mask <= (stage3.nak && ack_matched && nak_restart) ? (4'd1 << stage3.replica) : 4'd0;
        OP_EXPIRY: result.stream_mask <= resend;
        OP_REDIRECT: result.stream_mask <= redirect_matched ? (4'd1 << stage3.replica) : 4'd0;
        OP_NEW: result.stream_mask <= new_live;
        default: result.stream_mask <= 4'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Commit

  logic [2:0]        current_outstanding;
  logic [3:0]        read_live;
  logic              current_on_wheel;
  logic              in_use;
  logic [2:0]        outstanding_next;
  logic              on_wheel_next;
  logic              finish_allowed;
  logic              stream_push;
  wheel_entry_t      wheel_entry;
  logic              finish_push;
  finish_entry_t     finish_entry;
  logic              stop_now;
  logic              free_now;
  logic              spare_request;
  logic              spare_done;
  logic              spare_release;
  logic              count_ack;
  logic              count_nak;
  logic              count_duplicate;
  logic              count_stale;
  logic              count_unused;
  logic              count_redirect;
  logic              count_no_spare;
  logic [3:0]        nearest;
  stream_req_t [3:0] request;
  seg_addr_t         request_first;

  assign current_outstanding = (commit.valid && commit.slot == result.slot) ? commit.outstanding : result.outstanding;
  assign current_on_wheel = (commit.valid && commit.slot == result.slot) ? commit.on_wheel : result.on_wheel;
  assign in_use = (current_outstanding != 3'd0);
  assign read_live = result.live;

  // The busy flag is a cycle old here. A stream request taken since then is
  // still in the recent slots, and a pass end taken from the scheduler before
  // its count fell is found behind the completion, which must wait for its
  // modify stage.
  assign finish_allowed = (current_outstanding == 3'd1) && !result.busy && !result.pass_behind
                       && !stream_holds(stream_queue, stream_count, stream_read, stream_out.alive,
                                        stream_out.request.slot, result.slot)
                       && !(recent_valid[0] && recent_slot[0] == result.slot)
                       && !(recent_valid[1] && recent_slot[1] == result.slot)
                       && !(spare_active && spare_slot == result.slot);

  // Earliest deadline among the replicas that put the write back
  always_comb begin
    for (int a = 0; a < REPLICAS; a++) begin
      nearest[a] = result.later[a];
      for (int b = 0; b < REPLICAS; b++) begin
        if (result.later[b] && b != a) begin
          if (b < a ? (result.distance[b] <= result.distance[a]) : (result.distance[b] < result.distance[a])) begin
            nearest[a] = 1'b0;
          end
        end
      end
    end
  end

  // Stream requests built from the entries just written back
  assign request_first = (result.kind == OP_NEW || result.kind == OP_REDIRECT)
                       ? write_written.first
                       : result.first;

  always_comb begin
    for (int r = 0; r < REPLICAS; r++) begin
      request[r].retransmit = result.stream_retransmit;
      request[r].from_segment = result.stream_from_zero ? 6'd0 : written[r].acked[5:0];
      request[r].first = request_first;
      request[r].last_segment = written[r].last_segment;
      request[r].start_psn = written[r].start_psn;
      request[r].epoch = written[r].epoch;
      request[r].generation = result.generation;
      request[r].node = written[r].node;
      request[r].replica = 2'(r);
      request[r].slot = result.slot;
    end
  end

  always_comb begin
    outstanding_next = current_outstanding;
    on_wheel_next = current_on_wheel;
    stream_push = 1'b0;
    wheel_push = 1'b0;
    wheel_entry = '0;
    finish_push = 1'b0;
    finish_entry = '0;
    stop_now = 1'b0;
    free_now = 1'b0;
    spare_request = 1'b0;
    spare_done = 1'b0;
    spare_release = 1'b0;
    count_ack = 1'b0;
    count_nak = 1'b0;
    count_duplicate = 1'b0;
    count_stale = 1'b0;
    count_unused = 1'b0;
    count_redirect = 1'b0;
    count_no_spare = 1'b0;

    if (result.valid) begin
      case (result.kind)
        OP_ACK: begin
          if (!in_use) begin
            count_unused = 1'b1;
          end else if (!result.ack_matched) begin
            count_stale = 1'b1;
          end else if (result.nak) begin
            count_nak = 1'b1;
            stream_push = 1'b1;
          end else if (result.ack_duplicate) begin
            count_duplicate = 1'b1;
          end else begin
            count_ack = 1'b1;
            if (result.ack_finish) begin
              outstanding_next = current_outstanding - 3'd1;
              stop_now = 1'b1;
            end
          end
        end

        OP_PASS: begin
          if (in_use && result.pass_arm && !current_on_wheel) begin
            wheel_push = 1'b1;
            wheel_entry = '{unlink: 1'b0, write: result.slot,
                            when: written[result.replica].deadline};
            on_wheel_next = 1'b1;
          end
        end

        OP_EXPIRY: begin
          if (in_use) begin
            stream_push = 1'b1;
            spare_request = result.spare_reserved && (result.spare_pick != 4'd0);
            on_wheel_next = (result.later != 4'd0);
            if (result.later != 4'd0) begin
              wheel_push = 1'b1;
              wheel_entry.unlink = 1'b0;
              wheel_entry.write = result.slot;
              for (int r = 0; r < REPLICAS; r++) begin
                if (nearest[r]) begin
                  wheel_entry.when = result.due[r] ? result.soon : written[r].deadline;
                end
              end
            end
          end
          spare_release = result.spare_reserved && !spare_request;
        end

        OP_REDIRECT: begin
          if (in_use && result.redirect_matched) begin
            stream_push = 1'b1;
            count_redirect = result.redirect_found;
            count_no_spare = !result.redirect_found;
          end
          spare_done = 1'b1;
        end

        OP_NEW: begin
          outstanding_next = count_ones(result.stream_mask) + 3'd1;
          on_wheel_next = 1'b0;
          stream_push = 1'b1;
        end

        OP_COMPLETE: begin
          if (finish_allowed) begin
            finish_push = 1'b1;
            finish_entry.data = '{live: read_live, redirected: result.redirected,
                                  slot: result.slot, write_id: result.write_id};
            finish_entry.first = result.first;
            free_now = 1'b1;
            if (current_on_wheel) begin
              wheel_push = 1'b1;
              wheel_entry = '{unlink: 1'b1, write: result.slot, when: 8'd0};
            end
            outstanding_next = '0;
            on_wheel_next = 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Per-write flops, gated in groups of four slots
  for (genvar g = 0; g < WRITES / 4; g++) begin : g_slot_group
    logic            slot_clock;
    logic [3:0][2:0] group_outstanding;
    logic [3:0]      group_on_wheel;

    rtm_clock_gate u_slot_gate (
      .clk(clk),
      .en(rst || (result.valid && result.slot[7:2] == 6'(g))),
      .test_en(test_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (rst) begin
        group_outstanding <= '0;
        group_on_wheel <= '0;
      end else begin
        if (result.valid && result.slot[7:2] == 6'(g)) begin
          group_outstanding[result.slot[1:0]] <= outstanding_next;
          group_on_wheel[result.slot[1:0]] <= on_wheel_next;
        end
      end
    end

    assign outstanding[4*g +: 4] = group_outstanding;
    assign on_wheel[4*g +: 4] = group_on_wheel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= '0;
    end else begin
      commit <= '{valid: result.valid, slot: result.slot, outstanding: outstanding_next,
                  on_wheel: on_wheel_next};
    end
  end

  // Pulses and events
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_valid <= 1'b0;
      stop_slot <= '0;
      stop_replica <= '0;
      free_valid <= 1'b0;
      free_slot <= '0;
      {ev_no_spare, ev_redirect, ev_unused, ev_stale, ev_duplicate, ev_nak, ev_ack} <= '0;
    end else begin
      stop_valid <= stop_now;
      stop_slot <= result.slot;
      stop_replica <= result.replica;
      free_valid <= free_now;
      free_slot <= result.slot;
      ev_ack <= count_ack;
      ev_nak <= count_nak;
      ev_duplicate <= count_duplicate;
      ev_stale <= count_stale;
      ev_unused <= count_unused;
      ev_redirect <= count_redirect;
      ev_no_spare <= count_no_spare;
    end
  end

  // --------------------------------------------------------------------------
  // Stream request queue. An ack that finishes a replica withdraws the
  // replica's waiting requests, because the stop it sends would reach the
  // scheduler before them.

  logic [3:0][1:0]  push_position;
  logic             stream_skip;
  logic             stream_load;
  logic             stream_taken;
  logic             stream_withdrawn;
  stream_entry_t    stream_head;
  logic [3:0]       stream_fill;

  assign push_mask = stream_push ? result.stream_mask : 4'd0;

  always_comb begin
    logic [1:0] position;
    position = stream_write;
    for (int r = 0; r < REPLICAS; r++) begin
      push_position[r] = position;
      position = position + 2'(push_mask[r]);
    end
  end

  // Entries that a push may fill, found from the registered mask alone
  always_comb begin
    logic [1:0] position;
    position = stream_write;
    stream_fill = '0;
    for (int r = 0; r < REPLICAS; r++) begin
      if (result.valid && result.stream_mask[r]) begin
        stream_fill[position] = 1'b1;
      end
      position = position + 2'(result.stream_mask[r]);
    end
  end

  // Output register in front of the scheduler, loaded from the queue head
  assign stream_out = '{alive: stream_out_alive, resend: stream_out_resend, request: stream_out_request};
  assign stream_valid = stream_out.alive;
  assign stream_req = stream_out.request;
  assign stream_taken = stream_valid && stream_ready;
  assign stream_withdrawn = stop_now && stream_out.request.slot == result.slot
                         && stream_out.request.replica == result.replica;

  assign stream_head = stream_queue[stream_read];
  assign stream_skip = (stream_count != 3'd0) && !stream_head.alive;
  assign stream_load = (stream_count != 3'd0) && stream_head.alive && (!stream_valid || stream_taken);
  assign stream_pop = stream_load || stream_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_count <= '0;
      stream_read <= '0;
      stream_write <= '0;
      recent_valid <= '0;
      recent_slot <= '0;
      stream_out_alive <= 1'b0;
      ev_resend <= 1'b0;
    end else begin
      if (stream_load) begin
        stream_out_alive <= stream_head.alive;
      end else if (stream_taken || stream_withdrawn) begin
        stream_out_alive <= 1'b0;
      end

      stream_count <= stream_count + count_ones(push_mask) - 3'(stream_pop);
      stream_write <= stream_write + 2'(count_ones(push_mask));
      if (stream_pop) begin
        stream_read <= stream_read + 2'd1;
      end
      recent_valid <= {recent_valid[0], stream_taken};
      recent_slot <= {recent_slot[0], stream_req.slot};
      ev_resend <= stream_taken && stream_out.resend;
    end
  end

  rtm_clock_gate u_stream_out_gate (
    .clk(clk),
    .en(rst || (stream_count != 3'd0 && (!stream_out_alive || stream_ready))),
    .test_en(test_en),
    .gclk(stream_out_clock)
  );

  always_ff @(posedge stream_out_clock) begin
    if (rst) begin
      stream_out_resend <= 1'b0;
      stream_out_request <= '0;
    end else if (stream_load) begin
      stream_out_resend <= stream_head.resend;
      stream_out_request <= stream_head.request;
    end
  end

  // Queue entries. The alive flag stays on the free-running clock, since a
  // finishing ack may clear it in any cycle.
  for (genvar i = 0; i < STREAM_DEPTH; i++) begin : g_stream_entry
    logic        entry_alive;
    logic        entry_resend;
    stream_req_t entry_request;
    logic        stream_entry_clock;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_alive <= 1'b0;
      end else begin
        if (stop_now && entry_request.slot == result.slot && entry_request.replica == result.replica) begin
          entry_alive <= 1'b0;
        end
        for (int r = 0; r < REPLICAS; r++) begin
          if (push_mask[r] && push_position[r] == 2'(i)) begin
            entry_alive <= 1'b1;
          end
        end
      end
    end

    rtm_clock_gate u_stream_entry_gate (
      .clk(clk),
      .en(rst || stream_fill[i]),
      .test_en(test_en),
      .gclk(stream_entry_clock)
    );

    always_ff @(posedge stream_entry_clock) begin
      if (rst) begin
        entry_resend <= 1'b0;
        entry_request <= '0;
      end else begin
        for (int r = 0; r < REPLICAS; r++) begin
          if (push_mask[r] && push_position[r] == 2'(i)) begin
            entry_resend <= result.stream_resend;
            entry_request <= request[r];
          end
        end
      end
    end

    assign stream_queue[i] = '{alive: entry_alive, resend: entry_resend, request: entry_request};
  end

  // --------------------------------------------------------------------------
  // Wheel request queue

  logic [1:0] wheel_fill;
  logic       wheel_queue_clock;

  assign wheel_valid = (wheel_count != 3'd0);
  assign wheel_unlink = wheel_queue[0].unlink;
  assign wheel_write = wheel_queue[0].write;
  assign wheel_when = wheel_queue[0].when;
  assign wheel_pop = wheel_valid && wheel_ready;
  assign wheel_fill = 2'(wheel_count - 3'(wheel_pop));

  // Head in entry 0, so the wheel sees its request straight from a register.
  // Only operations that may push and a queue with an entry to pop open the gate.
  rtm_clock_gate u_wheel_queue_gate (
    .clk(clk),
    .en(rst || wheel_valid || (result.valid && result.wheel_need)),
    .test_en(test_en),
    .gclk(wheel_queue_clock)
  );

  always_ff @(posedge wheel_queue_clock) begin
    if (rst) begin
      wheel_queue <= '0;
      wheel_count <= '0;
    end else begin
      if (wheel_pop) begin
        for (int i = 0; i < WHEEL_DEPTH - 1; i++) begin
          wheel_queue[i] <= wheel_queue[i + 1];
        end
      end
      if (wheel_push) begin
        wheel_queue[wheel_fill] <= wheel_entry;
      end
      wheel_count <= wheel_count + 3'(wheel_push) - 3'(wheel_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Completion output register

  logic finish_pop;
  logic finish_clock;
  assign complete_valid = finish_valid;
  assign complete_data = finish_entry_held.data;
  assign complete_first = finish_entry_held.first;
  assign finish_pop = complete_valid && complete_ready;

  rtm_clock_gate u_finish_gate (
    .clk(clk),
    .en(rst || (result.valid && result.kind == OP_COMPLETE)),
    .test_en(test_en),
    .gclk(finish_clock)
  );

  always_ff @(posedge finish_clock) begin
    if (rst) begin
      finish_entry_held <= '0;
    end else begin
      if (finish_push) begin
        finish_entry_held <= finish_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid <= 1'b0;
    end else begin
      if (finish_push) begin
        finish_valid <= 1'b1;
      end else if (finish_pop) begin
        finish_valid <= 1'b0;
      end
    end
  end

  // Picker registers
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_settling <= 1'b0;
    end else begin
      complete_settling <= result.valid && (result.kind == OP_COMPLETE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_group <= '0;
      candidate_valid <= 1'b0;
      candidate_checked <= 1'b0;
      candidate_slot <= '0;
    end else begin
      candidate_checked <= candidate_valid && !(pick_enable && scan_bits != '0);
      if (pick_enable) begin
        scan_group <= scan_group + 4'd1;
      end
      if (pick_enable && scan_bits != '0) begin
        candidate_valid <= 1'b1;
        candidate_slot <= {scan_group, first_of_sixteen(scan_bits)};
      end else if (candidate_valid && (issue_complete || (candidate_checked && !candidate_clear))) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Spare channel: one request at a time, reserved by the expiry that may use it. The request carries
  // the node of every live replica of the write, and the search picks none of them. Only a redirect
  // moves a replica, and redirects pass through this channel one at a time, so the list is still
  // current when the answer is applied.

  assign spare_req_valid = (spare_state == SPARE_REQUEST);
  assign spare_req_nodes = spare_nodes;
  assign spare_req_live = spare_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_state <= SPARE_IDLE;
    end else begin
      case (spare_state)
        SPARE_IDLE: begin
          if (issue_expiry) begin
            spare_state <= SPARE_RESERVED;
          end
        end

        SPARE_RESERVED: begin
          if (spare_request) begin
            spare_state <= SPARE_REQUEST;
          end else if (spare_release) begin
            spare_state <= SPARE_IDLE;
          end
        end

        SPARE_REQUEST: begin
          if (spare_req_ready) begin
            spare_state <= SPARE_WAIT;
          end
        end

        SPARE_WAIT: begin
          if (spare_rsp_valid) begin
            spare_state <= SPARE_ANSWERED;
          end
        end

        SPARE_ANSWERED: begin
          if (issue_redirect) begin
            spare_state <= SPARE_REDIRECT;
          end
        end

        SPARE_REDIRECT: begin
          if (spare_done) begin
            spare_state <= SPARE_IDLE;
          end
        end

        default: begin
          spare_state <= SPARE_IDLE;
        end
      endcase
    end
  end

  // Request list, loaded by the expiry that found an exhausted replica
  logic spare_list_clock;

  rtm_clock_gate u_spare_list_gate (
    .clk(clk),
    .en(rst || (spare_state == SPARE_RESERVED && result.valid && result.kind == OP_EXPIRY
                && result.spare_reserved && result.spare_pick != 4'd0)),
    .test_en(test_en),
    .gclk(spare_list_clock)
  );

  always_ff @(posedge spare_list_clock) begin
    if (rst) begin
      spare_slot <= '0;
      spare_replica <= '0;
      spare_old_node <= '0;
      spare_nodes <= '0;
      spare_live <= '0;
    end else if (spare_state == SPARE_RESERVED && spare_request) begin
      spare_slot <= result.slot;
      spare_replica <= one_index(result.spare_pick);
      spare_old_node <= written[one_index(result.spare_pick)].node;
      for (int r = 0; r < REPLICAS; r++) begin
        spare_nodes[r] <= written[r].node;
        spare_live[r] <= (written[r].acked != NOT_LIVE);
      end
    end
  end

  // Answer from the membership table
  logic spare_answer_clock;

  rtm_clock_gate u_spare_answer_gate (
    .clk(clk),
    .en(rst || (spare_state == SPARE_WAIT && spare_rsp_valid)),
    .test_en(test_en),
    .gclk(spare_answer_clock)
  );

  always_ff @(posedge spare_answer_clock) begin
    if (rst) begin
      spare_found <= 1'b0;
      spare_node <= '0;
    end else if (spare_state == SPARE_WAIT && spare_rsp_valid) begin
      spare_found <= spare_rsp_found;
      spare_node <= spare_rsp_node;
    end
  end

  // --------------------------------------------------------------------------
  // Checks

  // Table spacing: one operation per table entry every two cycles, and a read
  // never meets the write-back of the operation issued three cycles before
  table_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stage1.valid && stage2.valid && stage1.slot == stage2.slot
    |-> ((stage1.reads | stage1.writes) & (stage2.reads | stage2.writes)) == '0);

  table_port: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    issue.valid && stage3.valid |-> (issue.reads & stage3.writes) == '0);

  idle_when_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    init_busy |-> !issue.valid && head_take == 2'b00);

  new_slot_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    issue_new |-> outstanding[new_slot] == 3'd0 && new_live != 4'd0);

  outstanding_no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    result.valid && result.kind == OP_ACK && in_use && result.ack_matched && !result.nak
    && !result.ack_duplicate && result.ack_finish |-> current_outstanding > 3'd1);

  queues_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stream_claimed <= 4'(STREAM_DEPTH) && wheel_claimed <= 3'(WHEEL_DEPTH));

  spare_answer_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    spare_rsp_valid |-> spare_state == SPARE_WAIT);

  // A write must not complete, nor its slot and segments be released, while a
  // pass end of it still waits in the scheduler's queue. The segments would be
  // freed under a stream that has just read them, and a new write in the slot
  // would take the old pass end as its own (design review R3).
  complete_after_pass_end: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    finish_push || free_now |-> !(pass_waiting[0] && pass_waiting_slot[0] == result.slot)
                                && !(pass_waiting[1] && pass_waiting_slot[1] == result.slot)
                                && !(pass_waiting[2] && pass_waiting_slot[2] == result.slot)
                                && !(pass_waiting[3] && pass_waiting_slot[3] == result.slot))
    else $error("tracker: slot %0d completes while a pass end of it waits in the scheduler", result.slot);

`ifndef SYNTHESIS
  // An ack or NAK issues at most ACK_WAIT_LIMIT cycles after its transfer at
  // the port, leaving out the cycles in which the datapath is held and those in
  // which a NAK that may restart its replica stands at the head of the port
  // (interface specification, section Acks, expiries and redirects).
  localparam int ACK_WAIT_LIMIT = 48;
  int unsigned ack_clock;
  int unsigned ack_excused [2];
  int unsigned ack_taken_at [2][$];
  int unsigned ack_excused_at [2][$];
  int unsigned ack_wait_longest;
  int unsigned ack_wait;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      for (int p = 0; p < 2; p++) begin
        ack_taken_at[p].delete();
        ack_excused_at[p].delete();
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (head_take[p]) begin
          ack_wait = (ack_clock - ack_taken_at[p].pop_front()) - (ack_excused[p] - ack_excused_at[p].pop_front());
          if (ack_wait > ack_wait_longest) begin
            ack_wait_longest = ack_wait;
          end
          ack_wait_bounded: assert (ack_wait <= ACK_WAIT_LIMIT)
            else $error("tracker: ack port %0d issued an ack %0d cycles after its transfer", p, ack_wait);
        end
        if (port_valid[p] && port_ready[p]) begin
          ack_taken_at[p].push_back(ack_clock);
          ack_excused_at[p].push_back(ack_excused[p]);
        end
        if (init_busy || may_restart[p]) begin
          ack_excused[p] = ack_excused[p] + 1;
        end
      end
      ack_clock = ack_clock + 1;
    end
  end

  final begin
    $display("tracker: longest ack wait %0d cycles", ack_wait_longest);
  end

  // Every entry that the modify stage works on equals the table's content at
  // that moment, so no write-back starts from a stale value.
  logic [63:0] shadow [TABLES][WRITES];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TABLES; t++) begin
      if (table_ce[t] && table_we[t]) begin
        shadow[t][table_addr[t]] <= table_wdata[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst === 1'b0 && stage3.valid) begin
      for (int t = 0; t < TABLES; t++) begin
        if (stage3.reads[t]) begin
          no_stale_entry: assert (table_read[t] == shadow[t][stage3.slot])
            else $error("table %0d slot %0d: modify stage holds %h, table holds %h",
                        t, stage3.slot, table_read[t], shadow[t][stage3.slot]);
        end
      end
    end
  end
`endif

endmodule
