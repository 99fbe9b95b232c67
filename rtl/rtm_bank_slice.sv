// One bank slice: segment store, link memory and free list
module rtm_bank_slice
  import rtm_pkg::*;
#(
  parameter int SLICE = 0,
  parameter int TAG_BITS = 4,
  parameter int TARGETS = 16,
  parameter int WALK_BITS = 2,
  parameter int SELECT_GROUPS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic init_busy,
  input  logic [7:0] init_index,

  input  logic reserve,
  input  logic write_valid,
  input  logic [2:0] write_slice,
  input  logic [7:0] write_index,
  input  link_t write_link,
  input  logic [511:0] write_data,

  output logic free_valid,
  output logic [7:0] free_index,
  input  logic free_pop,

  input  logic read_valid,
  input  logic [1:0][7:0] read_index,
  input  logic [1:0] read_lanes,
  output logic [511:0] read_data,
  output logic [1:0][SELECT_GROUPS-1:0] read_select,

  input  logic chase_valid,
  input  logic [7:0] chase_index,
  input  logic [TAG_BITS-1:0] chase_tag,
  output logic chase_done_valid,
  output logic [TARGETS-1:0] chase_done_target,
  output link_t chase_done_link,

  input  logic release_valid,
  output logic release_ready,
  input  logic [7:0] release_index,
  input  logic [7:0] release_owner,
  input  logic [WALK_BITS-1:0] release_walk,
  output logic release_done_valid,
  output logic [WALK_BITS-1:0] release_done_walk,
  output logic release_done_ok,
  output logic release_done_last,
  output seg_addr_t release_done_next,

  input  bist_cmd_t bist,
  output logic [4:0] bist_fail
);

  // Data reads come from the arbiter grant and intake writes from the write bus, in a cycle the arbiter
  // left free. The link memory serves intake writes and chase reads first, both scheduled outside; release
  // reads, free-list pushes and free-list refills use the cycles left over. The free list is threaded
  // through the link entries, and a few free segments are kept in a small queue whose head the intake sees.

  localparam int FREE_DEPTH = 4;

  typedef enum logic [1:0] {
    LINK_NONE,
    LINK_CHASE,
    LINK_RELEASE,
    LINK_REFILL
  } link_kind_t;

  // The initialisation walk runs one cycle behind the intake's counter, from local copies, to keep the
  // counter's fan-out to the slices off the free-list logic.
  logic init_walk;
  logic [7:0] init_walk_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_walk <= 1'b1;
      init_walk_index <= '0;
    end else begin
      init_walk <= init_busy;
      init_walk_index <= init_index;
    end
  end

  logic write_here;

  assign write_here = write_valid & (write_slice == 3'(SLICE));

  // Slice command register, data side
  logic command_valid;
  logic [1:0][7:0] command_lane_index;
  logic [7:0] command_index;
  logic [1:0] command_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_lanes <= '0;
    end else begin
      command_valid <= read_valid;
      command_lanes <= read_valid ? read_lanes : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    command_lane_index <= read_index;
  end

  assign command_index = command_lanes[0] ? command_lane_index[0] : command_lane_index[1];

  // Data macros
  logic data_ce;
  logic [7:0] data_address;
  logic [511:0] data_out;

  assign data_ce = command_valid | write_here;
  assign data_address = write_here ? write_index : command_index;

  for (genvar k = 0; k < 4; k++) begin : g_data
    rtm_sram_256x128 u_data (
      .clk(clk),
      .ce(data_ce),
      .we(write_here),
      .addr(data_address),
      .wdata(write_data[128*k +: 128]),
      .rdata(data_out[128*k +: 128]),
      .bist(bist),
      .bist_fail(bist_fail[k])
    );
  end

  // Slice read register. The lane select is kept in one register for each group of 32 data bits,
  // because a single select driving all 512 gates of the rails took 180 ps of buffering.
  logic read_pending;
  logic [1:0] read_pending_lanes;
  logic read_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_pending_lanes <= '0;
      read_select <= '0;
    end else begin
      read_pending <= command_valid;
      read_pending_lanes <= command_lanes;
      for (int l = 0; l < 2; l++) begin
        read_select[l] <= {SELECT_GROUPS{read_pending_lanes[l]}};
      end
    end
  end

  rtm_clock_gate u_read_gate (
    .clk(clk),
    .en(read_pending),
    .test_en(test_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= data_out;
  end

  // Free queue and free list state
  logic [FREE_DEPTH-1:0][7:0] queue_entry;
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic [7:0] list_head;
  logic [8:0] list_count;
  logic refill_busy;
  logic refill_started;
  logic [7:0] refill_index;
  logic push_pending;
  logic push_done;
  logic [7:0] push_index;

  // Release buffer and the release in flight
  logic release_buffer_valid;
  logic [7:0] release_buffer_index;
  logic [7:0] release_buffer_owner;
  logic [WALK_BITS-1:0] release_buffer_walk;
  logic release_busy;
  logic [7:0] release_busy_index;
  logic [7:0] release_busy_owner;
  logic [WALK_BITS-1:0] release_busy_walk;

  // Returns
  logic refill_return;
  logic release_return;
  logic release_ok;
  logic release_to_queue;

  // Link port selection
  logic reserved_now;
  logic port_free;
  logic init_op;
  logic chase_op;
  logic push_op;
  logic release_op;
  logic refill_op;
  logic refill_wanted;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_now <= 1'b0;
    end else begin
      reserved_now <= reserve;
    end
  end

  assign init_op = init_walk;
  assign chase_op = ~init_walk & chase_valid;
  assign port_free = ~init_walk & ~chase_valid & ~reserved_now;
  // A refill into the last free place waits while a release is in flight, because that release may
  // take the place first.
  assign refill_wanted = ~refill_busy & (list_count != 9'd0)
                         & ((queue_count < 3'(FREE_DEPTH - 1)) | ((queue_count < 3'(FREE_DEPTH)) & ~release_busy));
  assign push_op = port_free & push_pending & ~refill_busy & ~push_done;
  assign release_op = port_free & ~push_op & release_buffer_valid & ~release_busy & ~push_pending;
  assign refill_op = port_free & ~push_op & ~release_op & refill_wanted & ~push_done;

  // Slice command register, link side
  logic link_command_valid;
  logic link_command_write;
  logic [7:0] link_command_index;
  logic [7:0] link_command_next;
  logic link_command_last;
  link_t link_command_data;
  link_kind_t link_command_kind;
  logic [TAG_BITS-1:0] link_command_tag;

  // Init and push write free entries, which hold only a next index in this slice and a last flag
  always_comb begin
    link_command_data = '0;
    link_command_data.next = '{slice: 3'(SLICE), index: link_command_next};
    link_command_data.last = link_command_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_command_valid <= 1'b0;
      link_command_write <= 1'b0;
      link_command_kind <= LINK_NONE;
    end else begin
      link_command_valid <= init_op | chase_op | push_op | release_op | refill_op;
      link_command_write <= init_op | push_op;
      if (chase_op) begin
        link_command_kind <= LINK_CHASE;
      end else if (release_op) begin
        link_command_kind <= LINK_RELEASE;
      end else if (refill_op) begin
        link_command_kind <= LINK_REFILL;
      end else begin
        link_command_kind <= LINK_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_op) begin
      link_command_index <= init_walk_index;
    end else if (chase_op) begin
      link_command_index <= chase_index;
    end else if (push_op) begin
      link_command_index <= push_index;
    end else if (release_op) begin
      link_command_index <= release_buffer_index;
    end else begin
      link_command_index <= list_head;
    end
    link_command_next <= init_op ? init_walk_index + 8'd1 : list_head;
    link_command_last <= init_op & (init_walk_index == 8'd255);
    link_command_tag <= chase_tag;
  end

  // Link macro
  logic link_ce;
  logic link_we;
  logic [7:0] link_address;
  link_t link_wdata;
  logic [31:0] link_out;

  assign link_ce = link_command_valid | write_here;
  assign link_we = link_command_write | write_here;
  assign link_address = write_here ? write_index : link_command_index;
  assign link_wdata = write_here ? write_link : link_command_data;

  rtm_sram_256x32 u_link (
    .clk(clk),
    .ce(link_ce),
    .we(link_we),
    .addr(link_address),
    .wdata(link_wdata),
    .rdata(link_out),
    .bist(bist),
    .bist_fail(bist_fail[4])
  );

  // Link read register
  link_kind_t link_pending_kind;
  logic [TAG_BITS-1:0] link_pending_tag;
  link_kind_t link_return_kind;
  logic [TARGETS-1:0] link_return_target;
  link_t link_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_pending_kind <= LINK_NONE;
      link_return_kind <= LINK_NONE;
    end else begin
      link_pending_kind <= (link_command_valid & ~link_command_write) ? link_command_kind : LINK_NONE;
      link_return_kind <= link_pending_kind;
    end
  end

  always_ff @(posedge clk) begin
    link_pending_tag <= link_command_tag;
    if (link_pending_kind != LINK_NONE) begin
      link_return <= link_out;
      for (int t = 0; t < TARGETS; t++) begin
        link_return_target[t] <= (link_pending_tag == TAG_BITS'(t));
      end
    end
  end

  assign refill_return = (link_return_kind == LINK_REFILL);
  assign release_return = (link_return_kind == LINK_RELEASE);
  assign release_ok = (link_return.owner == release_busy_owner) & (link_return.refs != 3'd0);
  assign release_to_queue = release_return & release_ok & ({1'b0, queue_count} + 4'(refill_busy) < 4'(FREE_DEPTH));

  assign chase_done_valid = (link_return_kind == LINK_CHASE);
  assign chase_done_target = link_return_target;
  assign chase_done_link = link_return;

  assign release_done_valid = release_return;
  assign release_done_walk = release_busy_walk;
  assign release_done_ok = release_ok;
  assign release_done_last = link_return.last;
  assign release_done_next = link_return.next;

  // Free queue
  logic queue_push;
  logic [7:0] queue_push_index;

  assign queue_push = refill_return | release_to_queue;
  assign queue_push_index = refill_return ? refill_index : release_busy_index;
  assign free_valid = (queue_count != 3'd0);
  assign free_index = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (rst | init_walk) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (free_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(free_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= queue_push_index;
    end
  end

  // Free list in the link memory
  // The head and count follow a push or a refill one cycle late, which keeps the link port choice off
  // them. The cycle after a push takes no push or refill, and a refill in flight blocks both.
  always_ff @(posedge clk) begin
    if (rst | init_walk) begin
      list_head <= '0;
      list_count <= 9'd256;
      refill_busy <= 1'b0;
      refill_started <= 1'b0;
      push_pending <= 1'b0;
      push_done <= 1'b0;
    end else begin
      push_done <= push_op;
      refill_started <= refill_op;
      if (push_done) begin
        list_head <= push_index;
      end else if (refill_return) begin
        list_head <= link_return.next.index;
      end
      list_count <= list_count + 9'(push_done) - 9'(refill_started);
      if (refill_op) begin
        refill_busy <= 1'b1;
      end else if (refill_return) begin
        refill_busy <= 1'b0;
      end
      if (push_op) begin
        push_pending <= 1'b0;
      end else if (release_return & release_ok & ~release_to_queue) begin
        push_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_op) begin
      refill_index <= list_head;
    end
    if (release_return & ~push_pending) begin
      push_index <= release_busy_index;
    end
  end

  // Release requests
  assign release_ready = ~release_buffer_valid & ~init_walk;

  always_ff @(posedge clk) begin
    if (rst | init_walk) begin
      release_buffer_valid <= 1'b0;
      release_busy <= 1'b0;
    end else begin
      if (release_valid & release_ready) begin
        release_buffer_valid <= 1'b1;
      end else if (release_op) begin
        release_buffer_valid <= 1'b0;
      end
      if (release_op) begin
        release_busy <= 1'b1;
      end else if (release_return) begin
        release_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_ready) begin
      release_buffer_index <= release_index;
      release_buffer_owner <= release_owner;
      release_buffer_walk <= release_walk;
    end
    if (release_op) begin
      release_busy_index <= release_buffer_index;
      release_busy_owner <= release_buffer_owner;
      release_busy_walk <= release_buffer_walk;
    end
  end

  // Checks
  a_read_write_clash : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(command_valid && write_here));
  a_chase_on_reserved : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(chase_valid && reserved_now));
  a_push_refill_apart : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push_done && refill_return));
  a_queue_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(queue_push && !free_pop && queue_count == 3'(FREE_DEPTH)));

endmodule
