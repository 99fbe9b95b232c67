// Descriptor and payload intake
module rtm_intake
  import rtm_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic clk,
  input  logic rst,

  output logic init_busy,
  output logic [7:0] init_index,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,
  input  logic pay_valid,
  output logic pay_ready,
  input  logic [511:0] pay_data,
  input  logic [63:0] pay_side,

  input  logic [SLICES-1:0] free_valid,
  input  logic [SLICES-1:0][7:0] free_index,
  output logic [SLICES-1:0] free_pop,

  output logic [SLICES-1:0] reserve,
  output logic write_valid,
  output logic [2:0] write_slice,
  output logic [7:0] write_index,
  output link_t write_link,
  output logic [511:0] write_data,

  output logic new_valid,
  input  logic new_ready,
  output logic [7:0] new_slot,
  output write_entry_t new_write,
  output logic [3:0] new_live,
  output logic [31:0] new_nodes,
  input  logic slot_free_valid,
  input  logic [7:0] slot_free_slot,

  input  logic test_en,
  output logic event_write,
  output logic event_segment,
  output logic event_error
);

  // We take one write at a time. Every payload beat becomes one segment on the slice after the previous beat's,
  // and its link entry is written in the same cycle, because the next segment is already known as the head of
  // the next slice's free queue. A beat slot is reserved at the arbiter two cycles before the write reaches the
  // slice command stage. pay_ready follows the reservation, and a slot in which no beat arrives is issued again.

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ACTIVE,
    PHASE_DROP,
    PHASE_FINISH
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic       drop;
    logic [5:0] beat;
    logic       last;
    logic [2:0] slice;
    logic [7:0] index;
    logic [2:0] next_slice;
    logic [7:0] next_index;
  } beat_slot_t;

  function automatic logic [2:0] slice_after(input logic [2:0] slice);
    slice_after = (slice == 3'(SLICES - 1)) ? 3'd0 : slice + 3'd1;
  endfunction

  function automatic logic [SLICES-1:0] select_after(input logic [2:0] slice);
    select_after = '0;
    select_after[slice_after(slice)] = 1'b1;
  endfunction

  // Initialisation walk
  logic init_ending;
  logic init_clock;

  assign init_ending = init_busy & (init_index == 8'd255);

  rtm_clock_gate u_init_gate (
    .clk(clk),
    .en(rst | init_busy),
    .test_en(test_en),
    .gclk(init_clock)
  );

  always_ff @(posedge init_clock) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_index <= '0;
    end else if (init_busy) begin
      init_index <= init_index + 8'd1;
      init_busy <= ~init_ending;
    end
  end

  // Write-slot candidate, found below
  logic candidate_valid;
  logic [7:0] candidate_slot;
  logic [1:0] candidate_settle;
  logic slot_take;

  // Descriptor edge register
  // desc_ready rises only while a write slot is known to be free. Slots turn busy only through this unit,
  // so a descriptor that is taken always finds its slot. Only the fields in use are stored.
  typedef struct packed {
    logic [7:0]  node3;
    logic [7:0]  node2;
    logic [7:0]  node1;
    logic [7:0]  node0;
    logic [3:0]  live;
    logic [23:0] start_psn;
    logic [5:0]  last_segment;
    logic [15:0] write_id;
  } desc_fields_t;

  descriptor_t desc_in;
  desc_fields_t desc_q;
  logic desc_q_valid;
  logic desc_load;
  logic slot_known_free;
  logic desc_take;

  assign desc_load = desc_valid & desc_ready;
  assign slot_known_free = candidate_valid & (candidate_settle == 2'b00) & ~slot_take;
  assign desc_in = desc_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_q_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      desc_q_valid <= desc_load | (desc_q_valid & ~desc_take);
      if (desc_ready) begin
        desc_ready <= ~desc_valid;
      end else begin
        desc_ready <= (~desc_q_valid | desc_take) & (~init_busy | init_ending) & slot_known_free;
      end
    end
  end

  // The descriptor register loads whenever it is ready, so desc_valid drives only the valid flop
  always_ff @(posedge clk) begin
    if (desc_ready) begin
      desc_q.node3 <= desc_in.node3;
      desc_q.node2 <= desc_in.node2;
      desc_q.node1 <= desc_in.node1;
      desc_q.node0 <= desc_in.node0;
      desc_q.live <= desc_in.live;
      desc_q.start_psn <= desc_in.start_psn;
      desc_q.last_segment <= desc_in.last_segment;
      desc_q.write_id <= desc_in.write_id;
    end
  end

  // Write-slot bitmap
  // The first free slot is found in two registered steps, so a slot taken at one edge is offered again
  // only two cycles later; candidate_settle blocks the stale candidate in between.
  logic [255:0] slot_free;
  logic [15:0] group_any;
  logic [15:0][3:0] group_first;

  for (genvar g = 0; g < 16; g++) begin : g_slot_group
    logic slot_clock;

    rtm_clock_gate u_slot_gate (
      .clk(clk),
      .en(rst | (slot_take & (candidate_slot[7:4] == 4'(g))) | (slot_free_valid & (slot_free_slot[7:4] == 4'(g)))),
      .test_en(test_en),
      .gclk(slot_clock)
    );

    for (genvar b = 0; b < 16; b++) begin : g_slot
      always_ff @(posedge slot_clock) begin
        if (rst) begin
          slot_free[16*g + b] <= 1'b1;
        end else begin
          if (slot_take & (candidate_slot == 8'(16*g + b))) begin
            slot_free[16*g + b] <= 1'b0;
          end
          if (slot_free_valid & (slot_free_slot == 8'(16*g + b))) begin
            slot_free[16*g + b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_any <= '0;
      group_first <= '0;
      candidate_valid <= 1'b0;
      candidate_slot <= '0;
      candidate_settle <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] <= |slot_free[16*g +: 16];
        group_first[g] <= '0;
        for (int b = 15; b >= 0; b--) begin
          if (slot_free[16*g + b]) begin
            group_first[g] <= 4'(b);
          end
        end
      end
      candidate_valid <= |group_any;
      candidate_slot <= '0;
      for (int g = 15; g >= 0; g--) begin
        if (group_any[g]) begin
          candidate_slot <= {4'(g), group_first[g]};
        end
      end
      candidate_settle <= slot_take ? 2'b11 : {1'b0, candidate_settle[1]};
    end
  end

  // Current write
  phase_t phase;
  logic [2:0] start_slice;
  logic [7:0] write_slot;
  logic [15:0] write_id;
  logic [23:0] write_start_psn;
  logic [5:0] write_last;
  logic [3:0] write_live;
  logic [31:0] write_nodes;
  seg_addr_t write_first;
  logic [2:0] write_refs;
  logic error_seen;

  // Issue pointer: the next beat to reserve and its segment
  logic [5:0] issue_beat;
  logic issue_more;
  logic [2:0] issue_slice;
  logic [7:0] issue_index;
  logic [2:0] issue_next_slice;
  logic [SLICES-1:0] issue_next_select;
  logic next_free_valid;
  logic [7:0] next_free_index;

  // The next slice is also kept one-hot, so its free-queue head is an AND-OR of registers
  always_comb begin
    next_free_valid = |(free_valid & issue_next_select);
    next_free_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      next_free_index = next_free_index | (free_index[s] & {8{issue_next_select[s]}});
    end
  end

  // Beat slots
  // reserve_stage is seen at the arbiter and ready_stage drives pay_ready. When a ready slot sees no beat,
  // only the valid bit of the next slot reacts to pay_valid in that cycle; the slot is kept in missed_slot
  // and issued again from there one cycle later, which keeps pay_valid off the wide slot registers.
  beat_slot_t reserve_stage;
  beat_slot_t ready_stage;
  beat_slot_t missed_slot;
  beat_slot_t fresh_slot;
  logic miss;
  logic hit;
  logic replay;
  logic last_taken;
  logic issue_now;
  logic issue_last;
  logic start_write;
  logic start_drop;
  logic start_write_ok;
  logic start_drop_ok;
  logic finish_reached;
  logic finish_done;
  logic start_next;

  assign miss = ready_stage.valid & ~pay_valid;
  assign hit = ready_stage.valid & pay_valid;
  assign issue_last = (issue_beat == write_last);

  always_comb begin
    issue_now = 1'b0;
    if (phase == PHASE_ACTIVE) begin
      issue_now = issue_more & (issue_last | next_free_valid);
    end else if (phase == PHASE_DROP) begin
      issue_now = issue_more;
    end
  end

  always_comb begin
    fresh_slot.valid = issue_now;
    fresh_slot.drop = (phase == PHASE_DROP);
    fresh_slot.beat = issue_beat;
    fresh_slot.last = issue_last;
    fresh_slot.slice = issue_slice;
    fresh_slot.index = issue_index;
    fresh_slot.next_slice = issue_next_slice;
    fresh_slot.next_index = next_free_index;
  end

  // Write start
  // The start conditions are registered. Only the intake consumes the descriptor, the slot candidate and the
  // free-queue heads, and it consumes none of them while it idles, so the registered conditions cannot be stale.
  logic desc_error;

  assign desc_error = (desc_q.live == 4'd0);
  assign start_write = (phase == PHASE_IDLE) & start_write_ok;
  assign start_drop = (phase == PHASE_IDLE) & start_drop_ok;
  assign desc_take = start_write | start_drop;
  assign slot_take = start_write;
  assign finish_reached = (phase == PHASE_FINISH) | ((phase == PHASE_ACTIVE) & last_taken);
  assign finish_done = finish_reached & (~new_valid | new_ready);
  assign start_next = ((phase == PHASE_IDLE) & ~desc_take) | finish_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_write_ok <= 1'b0;
      start_drop_ok <= 1'b0;
    end else begin
      start_write_ok <= start_next & desc_q_valid & ~desc_error & candidate_valid & (candidate_settle == 2'b00)
                        & free_valid[start_slice];
      start_drop_ok <= start_next & desc_q_valid & desc_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      start_slice <= '0;
      issue_more <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_write) begin
            phase <= PHASE_ACTIVE;
            start_slice <= slice_after(start_slice);
          end else if (start_drop) begin
            phase <= PHASE_DROP;
          end
        end
        PHASE_ACTIVE: begin
          if (finish_done) begin
            phase <= PHASE_IDLE;
          end else if (last_taken) begin
            phase <= PHASE_FINISH;
          end
        end
        PHASE_DROP: begin
          if (last_taken) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          if (finish_done) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
      if (start_write | start_drop) begin
        issue_more <= 1'b1;
      end else if (replay) begin
        issue_more <= ~missed_slot.last;
      end else if (issue_now) begin
        issue_more <= ~issue_last;
      end
    end
  end

  // The issue gate leaves out the free-queue and last-beat terms of issue_now to keep its enable shallow
  logic issue_clock;

  rtm_clock_gate u_issue_gate (
    .clk(clk),
    .en(desc_take | replay | (issue_more & ((phase == PHASE_ACTIVE) | (phase == PHASE_DROP)))),
    .test_en(test_en),
    .gclk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (start_write | start_drop) begin
      issue_beat <= '0;
      issue_slice <= start_slice;
      issue_index <= free_index[start_slice];
      issue_next_slice <= slice_after(start_slice);
      issue_next_select <= select_after(start_slice);
    end else if (replay) begin
      issue_beat <= missed_slot.beat + 6'd1;
      issue_slice <= missed_slot.next_slice;
      issue_index <= missed_slot.next_index;
      issue_next_slice <= slice_after(missed_slot.next_slice);
      issue_next_select <= select_after(missed_slot.next_slice);
    end else if (issue_now) begin
      issue_beat <= issue_beat + 6'd1;
      issue_slice <= issue_next_slice;
      issue_index <= next_free_index;
      issue_next_slice <= slice_after(issue_next_slice);
      issue_next_select <= {issue_next_select[SLICES-2:0], issue_next_select[SLICES-1]};
    end
  end

  // Write fields
  logic write_clock;

  rtm_clock_gate u_write_gate (
    .clk(clk),
    .en(desc_take),
    .test_en(test_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (desc_take) begin
      write_slot <= candidate_slot;
      write_id <= desc_q.write_id;
      write_start_psn <= desc_q.start_psn;
      write_last <= desc_q.last_segment;
      write_live <= desc_q.live;
      write_nodes <= {desc_q.node3, desc_q.node2, desc_q.node1, desc_q.node0};
      write_first <= '{slice: start_slice, index: free_index[start_slice]};
      write_refs <= 3'(desc_q.live[0]) + 3'(desc_q.live[1]) + 3'(desc_q.live[2]) + 3'(desc_q.live[3]);
    end
  end

  // Beat pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_stage <= '0;
      ready_stage.valid <= 1'b0;
      replay <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      reserve_stage <= replay ? missed_slot : fresh_slot;
      ready_stage.valid <= reserve_stage.valid & ~replay & ~miss;
      replay <= miss;
      last_taken <= hit & ready_stage.last;
    end
  end

  always_ff @(posedge clk) begin
    ready_stage.drop <= reserve_stage.drop;
    ready_stage.beat <= reserve_stage.beat;
    ready_stage.last <= reserve_stage.last;
    ready_stage.slice <= reserve_stage.slice;
    ready_stage.index <= reserve_stage.index;
    ready_stage.next_slice <= reserve_stage.next_slice;
    ready_stage.next_index <= reserve_stage.next_index;
    missed_slot <= ready_stage;
  end

  assign pay_ready = ready_stage.valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (replay) begin
          reserve[s] <= ~missed_slot.drop & (missed_slot.slice == 3'(s));
        end else begin
          reserve[s] <= fresh_slot.valid & ~fresh_slot.drop & (fresh_slot.slice == 3'(s));
        end
      end
    end
  end

  // Payload edge register and write bus
  // The payload register is clocked whenever a beat may arrive, so its enable is a register; a cycle
  // without a beat leaves write_valid low and the macros ignore the data.
  logic pay_clock;
  logic [5:0] pay_last_byte;
  logic pay_last;
  logic pay_expected_last;
  logic [SLICES-1:0] start_pop;
  seg_addr_t write_next;
  logic write_last_flag;
  logic [7:0] write_owner;
  logic [2:0] write_owner_refs;

  rtm_clock_gate u_pay_gate (
    .clk(clk),
    .en(ready_stage.valid),
    .test_en(test_en),
    .gclk(pay_clock)
  );

  always_ff @(posedge pay_clock) begin
    write_data <= pay_data;
    pay_last_byte <= pay_side[5:0];
    pay_last <= pay_side[6];
    write_slice <= ready_stage.slice;
    write_index <= ready_stage.index;
    write_next <= '{slice: ready_stage.next_slice, index: ready_stage.next_index};
    write_last_flag <= ready_stage.last;
    write_owner <= write_slot;
    write_owner_refs <= write_refs;
    pay_expected_last <= ready_stage.last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      start_pop <= '0;
    end else begin
      write_valid <= hit & ~ready_stage.drop;
      for (int s = 0; s < SLICES; s++) begin
        start_pop[s] <= start_write & (start_slice == 3'(s));
      end
    end
  end

  // Each written beat takes the head of the next slice's free queue as its successor
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      free_pop[s] = start_pop[s] | (write_valid & ~write_last_flag & (write_next.slice == 3'(s)));
    end
  end

  always_comb begin
    write_link = '0;
    write_link.refs = write_owner_refs;
    write_link.owner = write_owner;
    write_link.last_byte = pay_last_byte;
    write_link.last = write_last_flag;
    write_link.next = write_last_flag ? '0 : write_next;
  end

  // New-write request to the tracker
  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid <= 1'b0;
    end else if (finish_done) begin
      new_valid <= 1'b1;
    end else if (new_ready) begin
      new_valid <= 1'b0;
    end
  end

  // The new-write gate leaves out new_ready, which comes from the tracker
  logic new_clock;

  rtm_clock_gate u_new_gate (
    .clk(clk),
    .en(finish_reached),
    .test_en(test_en),
    .gclk(new_clock)
  );

  always_ff @(posedge new_clock) begin
    if (finish_done) begin
      new_slot <= write_slot;
      new_write <= '0;
      new_write.write_id <= write_id;
      new_write.start_psn <= write_start_psn;
      new_write.last_segment <= write_last;
      new_write.first <= write_first;
      new_live <= write_live;
      new_nodes <= write_nodes;
    end
  end

  // Events
  logic sideband_mismatch;

  assign sideband_mismatch = write_valid & (pay_last != pay_expected_last) & ~error_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_seen <= 1'b0;
      event_write <= 1'b0;
      event_segment <= 1'b0;
      event_error <= 1'b0;
    end else begin
      if (start_write) begin
        error_seen <= 1'b0;
      end else if (sideband_mismatch) begin
        error_seen <= 1'b1;
      end
      event_write <= desc_load;
      event_segment <= hit;
      event_error <= start_drop | sideband_mismatch;
    end
  end

  // Checks
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    a_pop_from_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0) free_pop[s] |-> free_valid[s]);
  end

  wire unused_input = &{1'b0, desc_in.reserved, desc_in.reserved_count, pay_side[63:7]};

endmodule
