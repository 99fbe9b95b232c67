// Shared formats of the retransmission and timeout manager
package rtm_pkg;

  // Sizes
  localparam int WRITES = 256;
  localparam int REPLICAS = 4;
  localparam int SEGMENTS_PER_SLICE = 256;
  localparam int MAX_SEGMENTS = 64;
  localparam int MACROS = 47;
  localparam int STRIPS = 9;

  // Segment address: slice and entry within the slice
  typedef struct packed {
    logic [2:0] slice;
    logic [7:0] index;
  } seg_addr_t;

  // Descriptor on desc_data
  typedef struct packed {
    logic [43:0] reserved;
    logic [7:0]  node3;
    logic [7:0]  node2;
    logic [7:0]  node1;
    logic [7:0]  node0;
    logic [3:0]  live;
    logic [23:0] start_psn;
    logic [1:0]  reserved_count;
    logic [5:0]  last_segment;
    logic [15:0] write_id;
  } descriptor_t;

  // Per-segment sideband on pay_side
  typedef struct packed {
    logic [56:0] reserved;
    logic        last;
    logic [5:0]  last_byte;
  } sideband_t;

  // Ack or NAK on ack0_data and ack1_data
  typedef struct packed {
    logic [4:0]  reserved;
    logic [7:0]  generation;
    logic [7:0]  epoch;
    logic [7:0]  node;
    logic [23:0] psn;
    logic        nak;
    logic [1:0]  replica;
    logic [7:0]  slot;
  } ack_t;

  // Completion on cpl_data
  typedef struct packed {
    logic [3:0]  live;
    logic [3:0]  redirected;
    logic [7:0]  slot;
    logic [15:0] write_id;
  } completion_t;

  // Replica header on egr0_hdr and egr1_hdr
  typedef struct packed {
    logic [5:0]  segment;
    logic [5:0]  last_byte;
    logic        retransmit;
    logic        last;
    logic [1:0]  replica;
    logic [7:0]  slot;
    logic [23:0] psn;
    logic [7:0]  epoch;
    logic [7:0]  generation;
    logic [23:0] route;
    logic [7:0]  node;
  } header_t;

  // Link memory entry, one per segment
  typedef struct packed {
    logic [2:0]  reserved;
    logic [2:0]  refs;
    logic [7:0]  owner;
    logic [5:0]  last_byte;
    logic        last;
    seg_addr_t   next;
  } link_t;

  // Write table record
  typedef struct packed {
    logic [3:0]  redirected;
    logic [2:0]  reserved;
    seg_addr_t   first;
    logic [7:0]  generation;
    logic [21:0] unused;
    logic [15:0] write_id;
  } write_record_t;

  // New write from the intake
  typedef struct packed {
    logic [3:0]  redirected;
    logic [2:0]  reserved;
    seg_addr_t   first;
    logic [5:0]  last_segment;
    logic [23:0] start_psn;
    logic [15:0] write_id;
  } write_entry_t;

  // Replica table entry; acked counts segments acknowledged, 0 to 64
  typedef struct packed {
    logic        armed;
    logic [7:0]  deadline;
    logic [1:0]  retries;
    logic [5:0]  last_segment;
    logic [6:0]  acked;
    logic [23:0] start_psn;
    logic [7:0]  epoch;
    logic [7:0]  node;
  } replica_entry_t;

  // Membership table entry
  typedef struct packed {
    logic        valid;
    logic        spare;
    logic [7:0]  reserved;
    logic [23:0] route;
  } node_entry_t;

  // Stream request from the tracker to the transmit scheduler
  typedef struct packed {
    logic        retransmit;
    logic [5:0]  from_segment;
    seg_addr_t   first;
    logic [5:0]  last_segment;
    logic [23:0] start_psn;
    logic [7:0]  epoch;
    logic [7:0]  generation;
    logic [7:0]  node;
    logic [1:0]  replica;
    logic [7:0]  slot;
  } stream_req_t;

  // BIST command, broadcast to every collar through one register per strip
  typedef struct packed {
    logic       sel;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       invert;
    logic       checkerboard;
    logic       compare;
    logic       clear;
  } bist_cmd_t;

  // Event pulses counted in the register block
  typedef struct packed {
    logic write_accepted;
    logic segment_accepted;
    logic completion_sent;
    logic ack_accepted;
    logic nak_accepted;
    logic ack_duplicate;
    logic ack_stale;
    logic ack_unused_slot;
    logic expiry_resend;
    logic redirect;
    logic redirect_no_spare;
    logic egress0_segment;
    logic egress1_segment;
    logic sideband_error;
  } events_t;

endpackage
