// Reference model and scoreboard of the retransmission and timeout manager
package rtm_ref_pkg;

  import rtm_pkg::*;

  // Event counters in register order, 0x040 to 0x074
  localparam int COUNT_WRITES = 0;
  localparam int COUNT_SEGMENTS = 1;
  localparam int COUNT_COMPLETIONS = 2;
  localparam int COUNT_ACKS = 3;
  localparam int COUNT_NAKS = 4;
  localparam int COUNT_DUPLICATES = 5;
  localparam int COUNT_STALE = 6;
  localparam int COUNT_UNUSED = 7;
  localparam int COUNT_RESENDS = 8;
  localparam int COUNT_REDIRECTS = 9;
  localparam int COUNT_NO_SPARE = 10;
  localparam int COUNT_EGRESS0 = 11;
  localparam int COUNT_EGRESS1 = 12;
  localparam int COUNT_SIDEBAND = 13;
  localparam int COUNTERS = 14;

  // Ack classes, as the tracker counts them
  localparam int ACK_ACCEPTED = 0;
  localparam int ACK_NAK = 1;
  localparam int ACK_DUPLICATE = 2;
  localparam int ACK_STALE = 3;
  localparam int ACK_UNUSED = 4;

  // Write states
  localparam int STATE_INTAKE = 0;
  localparam int STATE_ACTIVE = 1;
  localparam int STATE_COMPLETE = 2;
  localparam int STATE_DROPPED = 3;
  localparam int STATE_FLUSHED = 4;
  localparam int STATE_NONE = 7;

  // Segments that may still leave once a pass is stopped: the stream's address queue, the arbiter to
  // port pipeline and the egress buffer
  localparam int LATE_SEGMENTS = 16;

  // Segment data marker in bits [31:30] of the first word
  localparam logic [1:0] DATA_MARK = 2'b10;

  typedef struct packed {
    logic [15:0]     write_id;
    logic [5:0]      last_segment;
    logic [23:0]     start_psn;
    logic [3:0]      live;
    logic [3:0][7:0] node;
    logic [3:0][7:0] epoch;
    logic [3:0]      epoch_known;
    logic [7:0]      epoch_at_intake;
    logic [7:0]      epoch_alternate_at_intake;
    logic [3:0]      redirected;
    logic [3:0][6:0] acked;
    logic [3:0]      pass_open;
    logic [3:0][6:0] pass_next;
    logic [3:0]      pass_retransmit;
    logic [3:0]      pass_lane;
    logic [3:0][6:0] late_segments;
    logic [3:0][23:0] pass_route;
    logic [3:0][7:0] passes;
    logic [3:0][6:0] pass_start;
    logic [6:0]      beats;
    logic            bound;
    logic [7:0]      slot;
    logic [7:0]      generation;
    logic [2:0]      state;
    logic            sideband_bad;
  } write_t;

  class rtm_ref;

    // Writes by serial (the descriptor's write ID), in descriptor order
    write_t writes [int];
    int intake_order [$];
    logic [511:0] segment_data [int];
    logic [5:0] segment_last_byte [int];
    int segment_seen [int];
    int slot_owner [256];

    // Writes that took each slot since the datapath reset, modulo 256
    logic [7:0] slot_generation [256];

    // Membership table as programmed, and the configured epoch
    logic node_valid [256];
    logic node_spare [256];
    logic [23:0] node_route [256];
    logic [7:0] epoch;
    logic [7:0] epoch_alternate;

    // A pass decided before a register change may leave the port after it, so the value before the
    // change stays acceptable for a while
    localparam int CHANGE_GRACE = 2000;
    int now;
    logic [7:0] epoch_before;
    int epoch_changed_at;
    logic [23:0] route_before [256];
    int route_changed_at [256];

    // Predicted counters, exact unless a test widens them
    int expected [COUNTERS];
    int retransmit_passes;
    int redirect_passes;
    int retained_segments;
    int busy_slots;
    int open_writes;
    int completions;
    int errors;

    // No segment may be sent twice while set
    bit exact_once;

    // Spare search: the first valid spare after the one chosen last that no live replica of the write has
    int spare_next;
    bit spare_order_exact;

    function new();
      foreach (slot_owner[i]) slot_owner[i] = -1;
      foreach (slot_generation[i]) slot_generation[i] = '0;
      foreach (node_valid[i]) begin
        node_valid[i] = 0;
        node_spare[i] = 0;
        node_route[i] = '0;
        route_before[i] = '0;
        route_changed_at[i] = -CHANGE_GRACE;
      end
      now = 0;
      epoch_before = '0;
      epoch_changed_at = -CHANGE_GRACE;
      epoch = '0;
      epoch_alternate = '0;
      exact_once = 0;
      spare_next = 0;
      spare_order_exact = 1;
      clear_counters();
    endfunction

    function void clear_counters();
      foreach (expected[i]) expected[i] = 0;
      retransmit_passes = 0;
      redirect_passes = 0;
    endfunction

    // Core reset or BIST: outstanding writes are lost, the tables are walked to zero
    function void flush(bit registers_reset);
      foreach (writes[serial]) begin
        write_t w;
        w = writes[serial];
        if (w.state == STATE_INTAKE || w.state == STATE_ACTIVE) begin
          w.state = STATE_FLUSHED;
          writes[serial] = w;
        end
      end
      intake_order.delete();
      foreach (slot_owner[i]) slot_owner[i] = -1;
      foreach (slot_generation[i]) slot_generation[i] = '0;
      foreach (node_valid[i]) begin
        node_valid[i] = 0;
        node_spare[i] = 0;
        node_route[i] = '0;
        route_before[i] = '0;
      end
      retained_segments = 0;
      busy_slots = 0;
      open_writes = 0;
      spare_next = 0;
      if (registers_reset) begin
        clear_counters();
        epoch = '0;
        epoch_alternate = '0;
      end
    endfunction

    // Epoch register write: both values are valid while the write crosses
    function void epoch_begin(logic [7:0] value);
      epoch_before = epoch;
      epoch_alternate = epoch;
      epoch = value;
      epoch_changed_at = now;
    endfunction

    function void epoch_end();
      epoch_alternate = epoch;
      epoch_changed_at = now;
    endfunction

    // No pass is in flight: only the values now in force are acceptable
    function void settle();
      epoch_changed_at = now - CHANGE_GRACE;
      epoch_alternate = epoch;
      foreach (route_changed_at[i])
        route_changed_at[i] = now - CHANGE_GRACE;
    endfunction

    function bit epoch_acceptable(logic [7:0] value);
      return value == epoch || value == epoch_alternate || (value == epoch_before && now - epoch_changed_at < CHANGE_GRACE);
    endfunction

    // The node table keeps 24 bits of route
    function void node_write(int index, logic valid, logic spare, logic [31:0] route);
      route_before[index] = node_route[index];
      route_changed_at[index] = now;
      node_valid[index] = valid;
      node_spare[index] = spare;
      node_route[index] = route[23:0];
    endfunction

    // Record of a write, or an empty one in state NONE. Reading a missing key through a member select
    // creates the entry in Verilator, so the bench reads records only through here.
    function write_t get(int serial);
      write_t w;
      if (writes.exists(serial))
        w = writes[serial];
      else begin
        w = '0;
        w.state = STATE_NONE;
      end
      return w;
    endfunction

    function bit outstanding(int serial);
      write_t w;
      w = get(serial);
      return w.state == STATE_INTAKE || w.state == STATE_ACTIVE;
    endfunction

    // Kept as a count, since the bench asks for it in every cycle of a wait
    function int outstanding_count();
      return open_writes;
    endfunction

    function bit replica_done(int serial, int replica);
      write_t w;
      w = get(serial);
      return w.state != STATE_NONE && w.acked[replica] == w.last_segment + 1;
    endfunction

    // A node that a live replica of the write is sent to, the expiring one included
    function bit serves_write(write_t w, int node);
      for (int r = 0; r < 4; r++)
        if (w.live[r] && int'(w.node[r]) == node)
          return 1;
      return 0;
    endfunction

    function int next_spare(write_t w);
      for (int i = 0; i < 256; i++) begin
        int n;
        n = (spare_next + i) % 256;
        if (node_valid[n] && node_spare[n] && !serves_write(w, n))
          return n;
      end
      return -1;
    endfunction

    // Keeps the first of several problems found on one segment
    function string first_problem(string problem, string message);
      return problem != "" ? problem : message;
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR: %s", message);
    endfunction

    // Descriptor transfer
    function void descriptor(logic [127:0] bits);
      descriptor_t d;
      write_t w;
      d = bits;
      w = '0;
      w.write_id = d.write_id;
      w.last_segment = d.last_segment;
      w.start_psn = d.start_psn;
      w.live = d.live;
      w.node = {d.node3, d.node2, d.node1, d.node0};
      w.epoch_at_intake = epoch;
      w.epoch_alternate_at_intake = epoch_alternate;
      w.state = STATE_INTAKE;
      if (writes.exists(int'(d.write_id)))
        error($sformatf("bench reuses write ID %0d", d.write_id));
      writes[int'(d.write_id)] = w;
      open_writes++;
      intake_order.push_back(int'(d.write_id));
      expected[COUNT_WRITES]++;
      if (d.live == 0)
        expected[COUNT_SIDEBAND]++;
    endfunction

    // Payload beat transfer, paired with descriptors in order
    function void payload(logic [511:0] data, logic [63:0] side_bits);
      sideband_t side;
      write_t w;
      int serial;
      int key;
      side = side_bits;
      if (intake_order.size() == 0) begin
        error("payload beat accepted before its descriptor");
        return;
      end
      serial = intake_order[0];
      w = writes[serial];
      key = serial * 64 + int'(w.beats);
      segment_data[key] = data;
      segment_last_byte[key] = side.last_byte;
      if (side.last != (w.beats == w.last_segment) && !w.sideband_bad) begin
        w.sideband_bad = 1;
        expected[COUNT_SIDEBAND]++;
      end
      w.beats++;
      expected[COUNT_SEGMENTS]++;
      if (w.live != 0)
        retained_segments++;
      if (w.beats == w.last_segment + 1) begin
        void'(intake_order.pop_front());
        w.state = (w.live == 0) ? STATE_DROPPED : STATE_ACTIVE;
        if (w.live != 0)
          busy_slots++;
        else
          open_writes--;
      end
      writes[serial] = w;
    endfunction

    // Egress transfer: identify the segment by its data, then check its header
    function string egress(int lane, logic [95:0] header_bits, logic [511:0] data, output int serial, output int replica);
      header_t h;
      write_t w;
      int segment;
      int key;
      bit redirect;
      logic [23:0] psn;
      string problem;
      h = header_bits;
      problem = "";
      serial = int'(data[23:0]);
      segment = int'(data[29:24]);
      replica = int'(h.replica);
      if (data[31:30] != DATA_MARK || !writes.exists(serial))
        return $sformatf("lane %0d: segment data %h matches no write", lane, data[31:0]);
      w = writes[serial];
      key = serial * 64 + segment;
      if (w.state == STATE_FLUSHED)
        return $sformatf("lane %0d: write %0d segment %0d sent after a reset lost it", lane, serial, segment);
      if (w.state == STATE_DROPPED)
        return $sformatf("lane %0d: write %0d had no live replica but segment %0d was sent", lane, serial, segment);
      if (w.state == STATE_INTAKE)
        return $sformatf("lane %0d: write %0d segment %0d sent before its payload was complete", lane, serial, segment);
      if (segment > w.last_segment || data != segment_data[key])
        return $sformatf("lane %0d: write %0d segment %0d data differs from its payload", lane, serial, segment);
      if (h.segment != segment)
        return $sformatf("lane %0d: write %0d header segment %0d on the data of segment %0d", lane, serial, h.segment, segment);
      if (!w.live[replica])
        return $sformatf("lane %0d: write %0d segment %0d sent to replica %0d, live mask %b", lane, serial, segment, replica, w.live);

      // Slot binding
      if (!w.bound) begin
        if (slot_owner[h.slot] >= 0)
          problem = first_problem(problem, $sformatf("lane %0d: write %0d given slot %0d, still held by write %0d", lane, serial, h.slot, slot_owner[h.slot]));
        w.bound = 1;
        w.slot = h.slot;
        slot_owner[h.slot] = serial;
        slot_generation[h.slot]++;
        w.generation = slot_generation[h.slot];
      end else if (h.slot != w.slot)
        problem = first_problem(problem, $sformatf("lane %0d: write %0d segment %0d in slot %0d, write holds slot %0d", lane, serial, segment, h.slot, w.slot));
      if (h.generation != w.generation)
        problem = first_problem(problem, $sformatf("lane %0d: write %0d segment %0d generation %0d, slot %0d is at %0d", lane, serial, segment, h.generation, w.slot, w.generation));

      // Destination, and redirect to a spare
      redirect = 0;
      if (h.node != w.node[replica]) begin
        if (w.pass_open[replica] || w.passes[replica] == 0)
          problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d sent to node %0d inside a pass to node %0d", lane, serial, replica, h.node, w.node[replica]));
        if (!node_valid[h.node] || !node_spare[h.node])
          problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d redirected to node %0d, which is no valid spare", lane, serial, replica, h.node));
        else if (serves_write(w, int'(h.node)))
          problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d redirected to node %0d, which a live replica of the write already has", lane, serial, replica, h.node));
        else if (spare_order_exact && int'(h.node) != next_spare(w))
          problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d redirected to node %0d, the spare search gives node %0d", lane, serial, replica, h.node, next_spare(w)));
        spare_next = (int'(h.node) + 1) % 256;
        if (!epoch_acceptable(h.epoch))
          problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d redirected under epoch %0d, current %0d", lane, serial, replica, h.epoch, epoch));
        redirect = 1;
        w.node[replica] = h.node;
        w.epoch[replica] = h.epoch;
        w.epoch_known[replica] = 1;
        w.acked[replica] = 0;
        w.redirected[replica] = 1;
      end

      // Epoch, learnt on the first segment of a replica
      if (!w.epoch_known[replica]) begin
        if (h.epoch != w.epoch_at_intake && h.epoch != w.epoch_alternate_at_intake && !epoch_acceptable(h.epoch))
          problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d epoch %0d, configured %0d", lane, serial, replica, h.epoch, epoch));
        w.epoch[replica] = h.epoch;
        w.epoch_known[replica] = 1;
      end else if (h.epoch != w.epoch[replica])
        problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d epoch %0d, replica holds %0d", lane, serial, replica, h.epoch, w.epoch[replica]));

      // Header fields of the segment
      psn = w.start_psn + 24'(segment);
      if (h.psn != psn)
        problem = first_problem(problem, $sformatf("lane %0d: write %0d segment %0d PSN %h, expected %h", lane, serial, segment, h.psn, psn));
      if (h.last != (segment == w.last_segment))
        problem = first_problem(problem, $sformatf("lane %0d: write %0d segment %0d last flag %b", lane, serial, segment, h.last));
      if (h.last_byte != segment_last_byte[key])
        problem = first_problem(problem, $sformatf("lane %0d: write %0d segment %0d last byte %0d, payload gave %0d", lane, serial, segment, h.last_byte, segment_last_byte[key]));

      // Pass order
      if (w.pass_open[replica]) begin
        if (h.route != w.pass_route[replica])
          problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d route changed inside a pass", lane, serial, replica));
        if (lane != int'(w.pass_lane[replica]))
          problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d segment %0d moved lanes inside a pass", lane, serial, replica, segment));
        if (segment != w.pass_next[replica] || h.retransmit != w.pass_retransmit[replica])
          problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d segment %0d (retransmit %b) inside a pass at segment %0d (retransmit %b)", lane, serial, replica, segment, h.retransmit, w.pass_next[replica], w.pass_retransmit[replica]));
      end else begin
        if (w.passes[replica] == 0) begin
          if (segment != 0 || h.retransmit)
            problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d first pass starts at segment %0d, retransmit %b", lane, serial, replica, segment, h.retransmit));
        end else begin
          if (!h.retransmit)
            problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d later pass without the retransmit flag", lane, serial, replica));
          if (redirect && segment != 0)
            problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d redirect to node %0d starts at segment %0d", lane, serial, replica, h.node, segment));
          if (segment > w.acked[replica])
            problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d resend starts at segment %0d, only %0d acknowledged", lane, serial, replica, segment, w.acked[replica]));
          // An expiry that the tracker took ahead of the final ack still starts its pass, which the ack then stops
          if (w.acked[replica] == w.last_segment + 1 && !redirect)
            w.late_segments[replica] = 1;
          if (redirect)
            redirect_passes++;
          else
            retransmit_passes++;
        end
        w.passes[replica]++;
        w.pass_start[replica] = 7'(segment);
        w.pass_retransmit[replica] = h.retransmit;
        w.pass_lane[replica] = 1'(lane);
        w.pass_open[replica] = 1;
        w.pass_route[replica] = h.route;
        if (h.route != node_route[h.node] && !(h.route == route_before[h.node] && now - route_changed_at[h.node] < CHANGE_GRACE))
          problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d pass starts with route %h, node %0d has route %h", lane, serial, replica, h.route, h.node, node_route[h.node]));
      end
      if (w.pass_open[replica] && w.late_segments[replica] != 0 && w.passes[replica] > 0 && segment != w.pass_start[replica])
        w.late_segments[replica]++;
      if (w.late_segments[replica] > LATE_SEGMENTS)
        problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d sent %0d segments of a pass stopped by its final ack", lane, serial, replica, w.late_segments[replica]));
      w.pass_next[replica] = 7'(segment + 1);
      if (segment == w.last_segment)
        w.pass_open[replica] = 0;

      // Copies of one segment
      segment_seen[key * 4 + replica]++;
      if (exact_once && (h.retransmit || segment_seen[key * 4 + replica] > 1))
        problem = first_problem(problem, $sformatf("lane %0d: write %0d replica %0d segment %0d sent %0d times, retransmit %b", lane, serial, replica, segment, segment_seen[key * 4 + replica], h.retransmit));
      expected[lane == 0 ? COUNT_EGRESS0 : COUNT_EGRESS1]++;
      writes[serial] = w;
      return problem;
    endfunction

    // Ack or NAK accepted at a port; returns its class
    function int ack(logic [63:0] bits, output int serial);
      ack_t a;
      write_t w;
      int replica;
      int offset;
      a = bits;
      serial = slot_owner[a.slot];
      if (serial < 0) begin
        expected[COUNT_UNUSED]++;
        return ACK_UNUSED;
      end
      w = writes[serial];
      replica = int'(a.replica);
      offset = int'(24'(a.psn - w.start_psn));
      if (!w.live[replica] || a.generation != w.generation || a.node != w.node[replica] || offset > w.last_segment
          || a.epoch != (w.epoch_known[replica] ? w.epoch[replica] : w.epoch_at_intake)) begin
        expected[COUNT_STALE]++;
        return ACK_STALE;
      end
      if (a.nak) begin
        if (offset > w.acked[replica])
          w.acked[replica] = 7'(offset);
        writes[serial] = w;
        expected[COUNT_NAKS]++;
        return ACK_NAK;
      end
      if (offset + 1 <= w.acked[replica]) begin
        expected[COUNT_DUPLICATES]++;
        return ACK_DUPLICATE;
      end
      w.acked[replica] = 7'(offset + 1);
      writes[serial] = w;
      expected[COUNT_ACKS]++;
      return ACK_ACCEPTED;
    endfunction

    // Completion transfer
    function string completion(logic [31:0] bits);
      completion_t c;
      write_t w;
      int serial;
      c = bits;
      serial = slot_owner[c.slot];
      if (serial < 0)
        return $sformatf("completion for slot %0d, which holds no write (write ID %0d)", c.slot, c.write_id);
      w = writes[serial];
      if (c.write_id != w.write_id || c.live != w.live || c.redirected != w.redirected)
        return $sformatf("completion {id %0d, live %b, redirected %b} for slot %0d, expected {id %0d, live %b, redirected %b}",
                         c.write_id, c.live, c.redirected, c.slot, w.write_id, w.live, w.redirected);
      for (int r = 0; r < 4; r++)
        if (w.live[r] && w.acked[r] != w.last_segment + 1)
          return $sformatf("write %0d completed with replica %0d at %0d of %0d segments acknowledged", serial, r, w.acked[r], w.last_segment + 1);
      w.state = STATE_COMPLETE;
      open_writes--;
      writes[serial] = w;
      slot_owner[c.slot] = -1;
      retained_segments -= int'(w.last_segment) + 1;
      busy_slots--;
      completions++;
      expected[COUNT_COMPLETIONS]++;
      return "";
    endfunction

    // End of traffic: every write still held is reported
    function int report_outstanding(int limit);
      int count = 0;
      foreach (writes[serial]) begin
        write_t w;
        w = writes[serial];
        if (w.state == STATE_INTAKE || w.state == STATE_ACTIVE) begin
          if (count < limit)
            error($sformatf("write %0d (slot %0d, bound %b, state %0d, beats %0d of %0d) outstanding, acked %0d/%0d/%0d/%0d, passes %0d/%0d/%0d/%0d, live %b",
                            serial, w.slot, w.bound, w.state, w.beats, w.last_segment + 1,
                            w.acked[0], w.acked[1], w.acked[2], w.acked[3],
                            w.passes[0], w.passes[1], w.passes[2], w.passes[3], w.live));
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage
