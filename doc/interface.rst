============================
RTM interface specification
============================

The block takes replicated writes on its west edge and returns a completion
for each there. It sends every segment to every live replica on two egress
ports on the east edge and takes acks and NAKs on two ack ports beside them.
Software reaches the configuration, the membership table, the counters and
the BIST results over AHB-Lite on the north edge, and the south edge carries
scan, BIST and the core clock and reset. Everything here can be observed at the
ports or registers, and a testbench can check the block against it. The block
specification explains the design behind it.

Ports
=====

Every input and output is registered at the block edge. Input budgets are the
external delay before the clock edge and output budgets the external delay
after it, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 11 14 45

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``desc_valid``
     - 1
     - in
     - core
     - 300 ps
     - Descriptor valid
   * - ``desc_ready``
     - 1
     - out
     - core
     - 300 ps
     - Descriptor ready
   * - ``desc_data``
     - 128
     - in
     - core
     - 300 ps
     - Descriptor, format below
   * - ``pay_valid``
     - 1
     - in
     - core
     - 300 ps
     - Payload beat valid
   * - ``pay_ready``
     - 1
     - out
     - core
     - 300 ps
     - Payload beat ready
   * - ``pay_data``
     - 512
     - in
     - core
     - 300 ps
     - One 64-byte segment, byte *b* in bits ``[8b+7:8b]``
   * - ``pay_side``
     - 64
     - in
     - core
     - 300 ps
     - Sideband of the beat, format below
   * - ``cpl_valid``
     - 1
     - out
     - core
     - 300 ps
     - Completion valid
   * - ``cpl_ready``
     - 1
     - in
     - core
     - 300 ps
     - Completion ready
   * - ``cpl_data``
     - 32
     - out
     - core
     - 300 ps
     - Completion, format below
   * - ``ack0_valid``, ``ack1_valid``
     - 1
     - in
     - core
     - 380 ps
     - Ack or NAK valid
   * - ``ack0_ready``, ``ack1_ready``
     - 1
     - out
     - core
     - 425 ps
     - Ack ready
   * - ``ack0_data``, ``ack1_data``
     - 64
     - in
     - core
     - 380 ps
     - Ack or NAK, format below
   * - ``egr0_valid``, ``egr1_valid``
     - 1
     - out
     - core
     - 425 ps
     - Egress segment valid
   * - ``egr0_ready``, ``egr1_ready``
     - 1
     - in
     - core
     - 380 ps
     - Egress ready
   * - ``egr0_data``, ``egr1_data``
     - 512
     - out
     - core
     - 425 ps
     - Segment data, as received on ``pay_data``
   * - ``egr0_hdr``, ``egr1_hdr``
     - 96
     - out
     - core
     - 425 ps
     - Replica header, format below
   * - ``ahb_hsel``
     - 1
     - in
     - fabric
     - 625 ps
     - AHB-Lite HSEL
   * - ``ahb_haddr``
     - 12
     - in
     - fabric
     - 625 ps
     - HADDR, byte address
   * - ``ahb_htrans``
     - 2
     - in
     - fabric
     - 625 ps
     - HTRANS
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric
     - 625 ps
     - HWRITE
   * - ``ahb_hsize``
     - 3
     - in
     - fabric
     - 625 ps
     - HSIZE, only word (``010``) accesses are served
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric
     - 625 ps
     - HWDATA
   * - ``ahb_hready``
     - 1
     - in
     - fabric
     - 625 ps
     - HREADY of the bus
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric
     - 625 ps
     - HRDATA
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric
     - 625 ps
     - HREADYOUT
   * - ``ahb_hresp``
     - 1
     - out
     - fabric
     - 625 ps
     - HRESP, 0 OKAY and 1 ERROR
   * - ``ahb_hresetn``
     - 1
     - in
     - fabric
     - 625 ps
     - AHB reset, active low, deasserted in step with ``fabric_clk``
   * - ``fabric_clk``
     - 1
     - in
     -
     -
     - 800 MHz fabric clock, asynchronous to ``core_clk``
   * - ``core_clk``
     - 1
     - in
     -
     -
     - 1.175 GHz core clock, 100 MHz in shift
   * - ``core_rst_n``
     - 1
     - in
     - async
     - max delay
     - Core reset, active low, synchronised inside
   * - ``scan_in``
     - 32
     - in
     - shift
     - 40% of 10 ns
     - Scan chain inputs, chain 31 on the fabric clock
   * - ``scan_out``
     - 32
     - out
     - shift
     - 40% of 10 ns
     - Scan chain outputs, low when ``test_mode`` is 0
   * - ``scan_en``
     - 1
     - in
     - static
     - 40% of 10 ns
     - Scan shift enable, also enables every clock gate
   * - ``test_mode``
     - 1
     - in
     - static
     - 40% of 10 ns
     - Test mode, 0 in functional and BIST operation
   * - ``bist_start``
     - 1
     - in
     - async
     - 40% of 10 ns
     - A rising edge starts BIST, synchronised inside
   * - ``bist_done``
     - 1
     - out
     - core
     - quasi-static
     - BIST finished since the last start
   * - ``bist_fail``
     - 47
     - out
     - core
     - quasi-static
     - Per-macro BIST fail, numbering below

Transfers
=========

A transfer happens on a rising clock edge at which valid and ready are both
high. Once the block raises an output valid, it keeps valid high and the data
stable until the transfer. The block takes whatever its input holds at an edge
where its ready is high, and never needs the source to hold valid. Every ready
output depends only on registered state, and there is no combinational path
from an input port to an output port. A ready may be low at any time, and
nothing offered to the block is ever dropped at a port for lack of space.

Writes
------

The n-th descriptor owns the payload beats that follow the beats of the
descriptors before it. A write has ``last_segment + 1`` beats, and the
descriptor's count rules. A beat whose ``last`` flag disagrees with the count
(set before the final beat, or clear on it) counts one sideband error for the
write, however many beats disagree. A beat that arrives before its descriptor
waits at the port.

A descriptor whose live mask is zero is dropped and counted as a sideband
error. A dropped descriptor counts one sideband error, whatever the last flags
of its beats. Its beats are still taken and discarded, and it gets no slot, no
egress and no completion. The block does not check write IDs. Two
outstanding writes may carry the same ID. Reserved descriptor and sideband
bits are ignored.

``desc_ready`` is low while no write slot is free, and ``pay_ready`` is low
while the slice that takes the next segment has no free entry. A write is
recorded, and its first segments can be sent, only after its last beat has been
taken.

Egress
------

Every segment of a write goes to each live replica at least once. A pass of a
replica sends its segments in ascending order on one lane, without gaps, from
its start segment to ``last_segment``. Passes of different replicas and writes
interleave freely on both lanes, and a later pass may use the other lane.

* The first pass of a replica starts at segment 0 with ``retransmit`` = 0.
* A resend starts at the replica's first unacknowledged segment, and a redirect
  at segment 0. Both carry ``retransmit`` = 1 and the node, epoch and route in
  force for the replica when the pass starts.
* ``psn`` is ``start_psn + segment`` modulo 2\ :sup:`24`, ``last`` is set on
  segment ``last_segment``, and ``last_byte`` is the value from that beat's
  sideband.
* ``route`` is the node table's route for ``node`` when the pass starts. The
  node's valid flag does not gate traffic.
* ``generation`` is the generation of the write's slot, the same on every pass
  of every replica of the write, resends and redirects included. Each slot's
  generation is 0 after a datapath reset (a core reset or BIST) and rises by
  one, modulo 256, when a new write takes the slot. The first write in a slot
  after a reset thus carries 1, the next write in that slot 2, and so on.

Since the generations start again after a datapath reset, a late ack of a write
lost by the reset can match the first write in its slot afterwards when both
went to the same node under the same epoch with the same PSNs. Software
therefore writes ``EPOCH`` with a value that no header before the reset
carried, after every core reset and every BIST run and before the first new
descriptor, and acks from before the reset then count under ``STALE``. If the
epoch is kept, such a late ack counts for the new write.

A pass whose replica becomes fully acknowledged is stopped. Segments of it that
were granted before the stop reached the stream still leave the port, and they
may leave after the ack that completed the replica was taken. A lane grants
only against room in its six-entry segment buffer, so at most 7 segments of a
stopped pass can still leave: six in the buffer and one in the port register.
The same 7 bound the granted segments of a pass that can still wait in a
stalled port while a later pass of the replica starts on the other lane.

Completions
-----------

A write completes when every live replica has acknowledged its last segment
and no pass of the write is queued or running. Its completion then goes out on
``cpl_data`` and its slot is free for a new descriptor. Completions leave in
the order the writes complete, not in descriptor order.

A slot is in use from the record of its write until the block completes the
write, at the latest when its completion is offered on ``cpl_data``. A new
descriptor may take the slot while that completion waits, and an ack to the
slot in that time counts under ``UNUSED``.

Latency through an idle block
-----------------------------

A segment must reach its egress port register within 6 cycles of its grant
at the bank arbiter when nothing ahead of it holds the lane or the port. The
grant is not seen at the ports, so we check it on the first segment of a
write that meets no other traffic. Counted from the edge that takes the
write's last beat, with the egress port ready, the steps are:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Step
     - Cycles
     - Edge
   * - Intake records the write and hands it to the tracker
     - 3
     - 3
   * - Tracker pipeline and stream request, taken by the scheduler
     - 6
     - 9
   * - Route lookup and the first link read
     - 5
     - 14
   * - Candidate, arbiter grant and grant register
     - 3
     - 17
   * - Grant register to egress port register
     - 4, at most 5
     - 21
   * - Transfer at the ready port
     - 1
     - 22

The first segment therefore leaves a ready port at edge 22 after the last
beat, and never later than edge 23. A write sent alone to an idle block, of
any size and to any replica, must meet that.

Acks, expiries and redirects
============================

Each ack or NAK is matched to a replica by slot, generation, replica number,
node, epoch and PSN range. The generation tells a late ack of an earlier write
in the slot from one for the write that holds the slot now, even when both
writes went to the same node under the same epoch with the same PSNs. It fails
only if the slot has been taken by exactly a multiple of 256 writes since the
acknowledged header was sent. The offset of an ack is ``psn - start_psn``
modulo 2\ :sup:`24`. The tracker checks each ack or NAK in this order and
takes the first class that fits.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Condition
     - Effect
     - Counter
   * - Slot not in use
     - None
     - ``UNUSED``
   * - Generation differs from the slot's, replica not live, node or epoch
       differs from the replica's, or offset above ``last_segment``
     - None
     - ``STALE``
   * - Ack with ``offset + 1 <= acked``
     - None
     - ``DUPLICATES``
   * - Ack otherwise
     - ``acked = offset + 1``
     - ``ACKS``
   * - NAK otherwise
     - ``acked = max(acked, offset)``, then a resend if the replica is armed
     - ``NAKS``

A NAK for PSN *p* acknowledges every segment before *p* and asks for *p* on.
An ack for PSN *p* acknowledges every segment up to *p*. When ``acked`` reaches
``last_segment + 1`` the replica is done, its deadline is dropped and its
stream is stopped. The stop also cancels a stream request of that replica that
is still queued or being loaded, and such a stream sends nothing.

A replica is armed from the time the tracker takes its pass end until an
expiry, a NAK restart or its final ack. It is not armed while a stream of it is
queued or running, nor while its redirect is pending. A NAK restarts the
replica only when it is armed. The restart is a
resend from ``acked`` and does not raise the retry count. A NAK that arrives
while a pass is queued or running only raises ``acked``. That pass continues,
and the replica is resent when its deadline expires. The tracker judges this by
the replica's state when the port took the NAK: a NAK taken before the tracker
takes the pass end of a queued or running pass only raises ``acked``, however
long it waits to be applied. A NAK for a done replica counts under ``NAKS`` and
requests nothing.

Acks and NAKs wait in a queue of two entries behind each ack port. The tracker
applies each one at most 51 core cycles after its transfer at the port (it
issues it within 48 cycles and applies it 3 cycles later), with two
exceptions. Nothing is applied while the datapath is held for BIST or the
walk. And a NAK that may restart its replica, one whose pass end the tracker
has not taken since the port took the NAK, keeps the lowest priority in the
tracker and issues only when the stream request queue has room for the
restart. Redirects, new writes and expiries take that room first, so while
egress holds the streams such a NAK waits at the head of its port for as long
as the stall lasts, and the acks and NAKs behind it on that port wait with it.
The 51 cycles count from the end of that wait for them.

When the tracker takes a pass end, the replica is armed with ``deadline = now +
T`` modulo 256, with ``now`` and *T* as they stand in that cycle, unless it is
already done, and a done replica is never armed. *T* is the ``TIMEOUT`` value,
1 when that is 0 and 127 when it is above 127. The wheel's
current slot ``now`` starts at 0 after a datapath reset and advances every *K*
core cycles, where *K* is ``TICK``, or 600 when ``TICK`` is below 600. A write
rests on the list of the first deadline set while it is off the wheel. When
that slot comes up, the tracker examines each live replica that is armed and
not done. A deadline counts as reached when ``(now - deadline)`` modulo 256 is
below 128. A replica whose deadline is not reached puts the write back on the
wheel at that deadline. A replica whose deadline is reached expires:

* With fewer than 3 retries, it is resent from ``acked`` and its retry count
  rises by one. ``RESENDS`` rises when the scheduler takes the resend's stream
  request, so a resend that a final ack stops after that is counted even if
  none of its segments leaves, and one that a final ack cancels before then is
  not counted.
* With 3 retries it is redirected. The tracker asks for a spare, the first node
  after the one chosen last whose valid and spare flags are set and which is
  not the current node of any live replica of the write, the expiring one
  included (after a core reset or BIST, node 0 is the first candidate). Done
  replicas count as live here, since their node holds a copy. The replica
  takes the spare as its node and the ``EPOCH`` register as its epoch,
  ``acked`` and the retry count go to 0, the write's redirected bit for the
  replica is set, the replica is sent again from segment 0, and ``REDIRECTS``
  rises. Two live replicas of one write are thus never on the same node
  through a redirect.
* With 3 retries and no spare, ``NO_SPARE`` rises, the retry count stays at 3,
  and the replica is resent to its current node from ``acked``. ``RESENDS``
  does not rise. The next expiry tries again.

Only one spare search runs at a time, and every expiry holds the spare channel
from its issue to its commit. A replica that is due for a redirect while
another search runs, including one for another replica of the same write, or
in an expiry that issues up to four cycles after another expiry, stays armed
and is examined again one slot later. On a list of many expiring writes it can
thus wait several slots. When several
replicas of one write are due for a redirect in the same visit, the lowest
replica number searches first, and each of the others searches in a later
slot and sees the nodes that the earlier ones moved to. For example, replicas
0 and 1 of a write on nodes 4 and 5, with replica 2 on node 41, reach their
fourth expiry together while nodes 40, 41 and 42 are valid spares. Replica 0
moves to node 40, and one slot later replica 1 moves to node 42. With node 40
as the only spare, replica 1 instead counts ``NO_SPARE`` and is resent to
node 5.

A redirect is pending from its expiry until its stream request is queued: the
spare search runs first, and the request then waits for room in the stream
queue for as long as egress holds the streams ahead of it. A pending redirect
applies the node that its search picked, even if a ``NODE_COMMAND`` clears that
node's flags meanwhile, and only searches that start after the command use the
new flags. A NAK against a pending redirect only raises ``acked``, and the
redirect then sends from segment 0. A final ack from the old node drops the
redirect: no pass, no count under ``REDIRECTS``, and the write completes. The
next search still starts after the node that the dropped redirect picked.

A pass ends when its last segment is granted, at most 6 cycles before that
segment leaves a ready port. The tracker takes the pass end some cycles later,
and no bound caps that wait: pass ends queue one a cycle in the scheduler's
four-entry queue and then in the tracker's one-entry register, and the tracker
issues a pass end only when the wheel request queue has room and no redirect,
forced ack, completion, new write or expiry issues or waits for busy
tables in that cycle. Under load the pass end is thus taken after the segment
has left the port. The tracker acts on an expiry no earlier than (*T* - 1) x
*K* core cycles after it took the pass end, and so after the pass ended. While the wheel's lists are
short, it acts no later than *T* x *K* + 600 core cycles after the pass ended.
The wheel hands over at most one write every 2 cycles, or every 4 while the
tracker also sends it requests, so each write ahead on the same list, or on a
list the walk still has to pass, can add up to 4 cycles. An expiry that resends
also waits for room in the stream request queue, so while egress is busy it
can act later than this. The resent segments then follow as the lanes
allow. After a redirect, acks and NAKs from the old
node, or carrying the old epoch, are stale.

Formats
=======

Fields marked reserved are ignored on input and zero on output.

Descriptor
----------

.. list-table:: ``desc_data``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 127:84
     - reserved
     -
   * - 83:76
     - ``node3``
     - Node of replica 3
   * - 75:68
     - ``node2``
     - Node of replica 2
   * - 67:60
     - ``node1``
     - Node of replica 1
   * - 59:52
     - ``node0``
     - Node of replica 0
   * - 51:48
     - ``live``
     - Live replicas, bit *r* for replica *r*, at least one set
   * - 47:24
     - ``start_psn``
     - PSN of segment 0
   * - 23:22
     - ``reserved_count``
     - Reserved
   * - 21:16
     - ``last_segment``
     - Number of segments minus one, 0 to 63
   * - 15:0
     - ``write_id``
     - Returned in the completion

Sideband
--------

.. list-table:: ``pay_side``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 63:7
     - reserved
     -
   * - 6
     - ``last``
     - Set on the write's final beat
   * - 5:0
     - ``last_byte``
     - Index of the last valid byte of the segment, 63 for a full one

Ack
---

.. list-table:: ``ack0_data``, ``ack1_data``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 63:59
     - reserved
     -
   * - 58:51
     - ``generation``
     - Generation from the header being acknowledged
   * - 50:43
     - ``epoch``
     - Epoch from the header being acknowledged
   * - 42:35
     - ``node``
     - Node that sends the ack
   * - 34:11
     - ``psn``
     - PSN acknowledged (ack) or asked for (NAK)
   * - 10
     - ``nak``
     - 1 for a NAK
   * - 9:8
     - ``replica``
     - Replica number from the header
   * - 7:0
     - ``slot``
     - Write slot from the header

Replica header
--------------

.. list-table:: ``egr0_hdr``, ``egr1_hdr``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 95:90
     - ``segment``
     - Segment index within the write
   * - 89:84
     - ``last_byte``
     - Last valid byte of the segment
   * - 83
     - ``retransmit``
     - 1 on every pass of the replica but the first
   * - 82
     - ``last``
     - Set on segment ``last_segment``
   * - 81:80
     - ``replica``
     - Replica number
   * - 79:72
     - ``slot``
     - Write slot
   * - 71:48
     - ``psn``
     - ``start_psn + segment``
   * - 47:40
     - ``epoch``
     - Epoch of the replica
   * - 39:32
     - ``generation``
     - Generation of the write's slot
   * - 31:8
     - ``route``
     - Route of the node from the node table
   * - 7:0
     - ``node``
     - Destination node

Completion
----------

.. list-table:: ``cpl_data``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - ``live``
     - Live mask of the descriptor
   * - 27:24
     - ``redirected``
     - Replicas redirected at least once
   * - 23:16
     - ``slot``
     - Write slot the write held
   * - 15:0
     - ``write_id``
     - Write ID of the descriptor

Registers
=========

The registers are 32 bits wide at byte addresses on ``ahb_haddr``. Counters
count events of the core domain, wrap at 2\ :sup:`32` and are cleared by a
write of any value. A write to another read-only register is ignored with an
OKAY response, and a read of a write-only register returns 0. Bits outside the
fields listed read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 13 53

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5254_4D31
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - [0] start BIST
   * - 0x008
     - ``STATUS``
     - RO
     - 0x3, then 0
     - [0] initialisation walk busy, [1] datapath held (reset, BIST or walk),
       [2] BIST busy, [3] BIST done, [4] any BIST fail
   * - 0x00C
     - ``EPOCH``
     - RW
     - 0
     - [7:0] epoch for new writes and redirects
   * - 0x010
     - ``TIMEOUT``
     - RW
     - 8
     - [7:0] timeout in wheel slots, 0 acts as 1 and values above 127 as
       127, read back as written
   * - 0x014
     - ``TICK``
     - RW
     - 1175
     - [15:0] core cycles per wheel slot, values below 600 act as 600
   * - 0x020
     - ``NODE_INDEX``
     - RW
     - 0
     - [7:0] node table entry for ``NODE_COMMAND``
   * - 0x024
     - ``NODE_ROUTE``
     - RW
     - 0
     - [23:0] route to write, or the route read. Bits [31:24] read 0 and
       writes to them are ignored
   * - 0x028
     - ``NODE_FLAGS``
     - RW
     - 0
     - [0] valid, [1] spare
   * - 0x02C
     - ``NODE_COMMAND``
     - WO
     - 0
     - [0] write entry ``NODE_INDEX`` from ``NODE_ROUTE`` and ``NODE_FLAGS``,
       [1] read it into them
   * - 0x040
     - ``WRITES``
     - RO, clear
     - 0
     - Descriptors taken, including those with no live replica
   * - 0x044
     - ``SEGMENTS``
     - RO, clear
     - 0
     - Payload beats taken
   * - 0x048
     - ``COMPLETIONS``
     - RO, clear
     - 0
     - Completions sent
   * - 0x04C
     - ``ACKS``
     - RO, clear
     - 0
     - Acks accepted
   * - 0x050
     - ``NAKS``
     - RO, clear
     - 0
     - NAKs accepted
   * - 0x054
     - ``DUPLICATES``
     - RO, clear
     - 0
     - Duplicate acks
   * - 0x058
     - ``STALE``
     - RO, clear
     - 0
     - Stale acks and NAKs
   * - 0x05C
     - ``UNUSED``
     - RO, clear
     - 0
     - Acks and NAKs to an unused slot
   * - 0x060
     - ``RESENDS``
     - RO, clear
     - 0
     - Expiry resends, counted when the resent stream starts
   * - 0x064
     - ``REDIRECTS``
     - RO, clear
     - 0
     - Redirects to a spare
   * - 0x068
     - ``NO_SPARE``
     - RO, clear
     - 0
     - Redirects that found no spare
   * - 0x06C
     - ``EGRESS0``
     - RO, clear
     - 0
     - Segments sent on egress port 0
   * - 0x070
     - ``EGRESS1``
     - RO, clear
     - 0
     - Segments sent on egress port 1
   * - 0x074
     - ``SIDEBAND``
     - RO, clear
     - 0
     - Sideband and descriptor errors, including release walk mismatches,
       counted when the intake takes the first beat whose last flag
       disagrees, or, for a zero live mask, when the intake reaches the
       descriptor
   * - 0x080
     - ``BIST_FAIL_LO``
     - RO
     - 0
     - [31:0] fail of macros 0 to 31
   * - 0x084
     - ``BIST_FAIL_HI``
     - RO
     - 0
     - [14:0] fail of macros 32 to 46

AHB-Lite access
---------------

Only word transfers (``HSIZE`` = ``010``) to the addresses above are served.
Any other size or address gets the two-cycle ERROR response. IDLE and BUSY
transfers get a zero-wait OKAY. A served transfer waits while the slave passes
it to the core domain and back. At the nominal clocks that is 6 or 7 wait
states. A transfer whose address phase lies in the last cycle of the previous
transfer, or in the cycle after it, also waits until the previous handshake has
closed, and takes up to 9. The first transfer after a fabric reset has about
12. Every transfer completes within 64 fabric cycles, whatever the core
domain is doing.

``NODE_COMMAND`` completes when the table access is done. A read loads
``NODE_ROUTE`` and ``NODE_FLAGS`` from the entry. When both bits are set, only
the write is done. While the datapath is held (``STATUS`` bit 1), a
``NODE_COMMAND`` write gets ERROR and the table is not touched. A read of
``NODE_COMMAND``, which is write-only, gets OKAY with 0 then as at any time. A datapath
reset clears the node table, so software loads it after every core reset and
every BIST run, once ``STATUS`` bit 1 has cleared.

Resets at the ports
===================

The minimum reset lengths and the reasons for them are given in the block
specification. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Behaviour at the ports
   * - ``core_rst_n`` falls
     - By the fifth rising edge of ``core_clk`` after the fall, and until the
       walk ends, ``desc_ready``, ``pay_ready``, ``ack0_ready``,
       ``ack1_ready``, ``egr0_valid``, ``egr1_valid`` and ``cpl_valid`` are
       low. ``bist_done`` and ``bist_fail`` go low. Every outstanding write is
       lost without a completion.
   * - Core domain in reset
     - From 6 fabric cycles after ``core_rst_n`` falls until it rises, every
       AHB transfer to a register gets ERROR, and a transfer already waiting
       for the core ends with ERROR. IDLE and BUSY transfers still get OKAY.
   * - ``core_rst_n`` rises
     - Registers hold their reset values. A transfer that starts within 6
       fabric cycles of the rise may still get ERROR, and later transfers are
       served. The core ports stay not ready during the initialisation walk,
       and become ready within 270 core cycles of the rise if nothing else
       holds them back.
   * - ``ahb_hresetn`` low
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY. The core domain and
       its ports are unaffected. A transfer cut short may or may not have taken
       effect.
   * - ``ahb_hresetn`` rises
     - A transfer in the first cycle after the rise is taken and served, with
       about 12 wait states, because the slave keeps its request to the core
       low for 7 fabric cycles after the reset.
   * - BIST start
     - Within 8 core cycles of the start (the ``bist_start`` edge or the
       ``CONTROL`` write reaching the core), the core ports behave as at a
       ``core_rst_n`` fall and outstanding writes are lost. Registers and
       counters keep their values. A transfer at the edge at which the hold
       takes effect may be left out of its counter. The walk runs as BIST
       ends, and the ports become ready within 270 core cycles after
       ``bist_done`` rises.

A ``bist_start`` that is high while the core reset ends does not start BIST.
Only a rising edge seen after the reset does. A core reset during BIST aborts
it and clears its results.

BIST results
============

``bist_fail`` bit *m* and the ``BIST_FAIL`` registers report macro *m*. A fail
stays set until the next start. ``bist_done`` and ``STATUS`` bit 3 rise when the
run ends and stay high until the next start or core reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Macro *m*
     - Instance
     - Macro type
   * - 5s + k, k = 0 to 3
     - ``g_slice[s].u_slice.g_data[k].u_data``, slice *s* = 0 to 7
     - fakeram_256x128
   * - 5s + 4
     - ``g_slice[s].u_slice.u_link``
     - fakeram7_256x32
   * - 40
     - ``u_tracker.u_write_table``
     - fakeram_256x64
   * - 41 to 44
     - ``u_tracker.g_replica[r].u_replica_table``, *m* = 41 + *r*
     - fakeram_256x64
   * - 45
     - ``u_wheel.u_slot_table``
     - fakeram7_256x32
   * - 46
     - ``u_membership.u_node_table``
     - fakeram7_256x34

A fault in every instance of one macro type fails exactly the bits of that
type. For fakeram7_256x32 these are bits 4, 9, 14, 19, 24, 29, 34, 39 and 45,
for fakeram_256x64 bits 40 to 44, for fakeram7_256x34 bit 46, and for
fakeram_256x128 the remaining 32 bits.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. "Order free" means that the block may take either order, and a
checker must accept both outcomes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ack and expiry on one replica
     - The tracker applies them one after the other with forwarding, and the
       order is free while the ack waits to be applied, at most 51 cycles
       after its transfer outside the waits given under Acks, expiries and
       redirects. If the ack completes the replica first, the expiry finds
       it not armed and nothing is resent. If the expiry comes first, the
       replica is resent and counted, then the ack stops that pass as
       described under Egress. No update is lost either way.
   * - Acks and expiries on different replicas of one write
     - Independent. Each replica ends as if the others did not exist.
   * - Two acks for one write on both ports in one cycle
     - Both are taken and handled one after the other, alternating between the
       ports, and the order is free. For one replica, ``acked`` ends at the
       larger value. The second counts as a duplicate if it acknowledges no
       more than the first. The split between accepted and duplicate therefore
       depends on the order. For two replicas, both are accepted.
   * - Stale and duplicate acks
     - Counted and otherwise ignored, as the ack table says.
   * - Late ack of an earlier write against the write that now holds the slot
     - The generations differ, so the ack counts under ``STALE`` and changes
       nothing, whatever its node, epoch and PSN.
   * - A NAK while the replica's stream is queued or running
     - ``acked`` rises to the NAK's offset if that is higher, and the pass
       continues. The resend comes at the deadline. This holds even when the
       NAK waits at its port until after the pass has ended.
   * - A NAK on an armed replica
     - A resend from ``acked`` starts at once, without raising the retry
       count.
   * - A NAK against the pass end of its replica
     - Order free as seen at the ports. If the tracker takes the pass end
       before the port takes the NAK, the replica is armed and the NAK
       restarts it. Otherwise the NAK only raises ``acked`` and the resend
       comes at the deadline.
   * - A NAK against an expiry of its replica
     - Order free. If the NAK is applied first, the replica restarts and the
       expiry finds it not armed. If the expiry is applied first, its resend or
       redirect goes ahead and the NAK only raises ``acked``.
   * - A NAK or a final ack against a pending redirect
     - A NAK only raises ``acked``, and the redirect sends from segment 0. A
       final ack from the old node drops the redirect with no pass and no
       count, and the write completes.
   * - ``NODE_COMMAND`` against a pending redirect to that node
     - The redirect moves the replica to the node its search picked, whatever
       flags the command leaves.
   * - Duplicate final ack while the write's completion waits
     - The slot is no longer in use, so the ack counts under ``UNUSED``, and a
       new descriptor may take the slot before the completion leaves.
   * - A redirect with no spare
     - Counted under ``NO_SPARE``, resent to the current node from ``acked``,
       retry count kept at 3. A spare on which a live replica of the same
       write already is does not count.
   * - Two replicas of one write due for a redirect in one visit
     - The lower replica number searches first, and the other searches one
       slot later and leaves out the node that the first moved to. No
       redirect puts two live replicas of the write on one node.
   * - Completion against a queued or running pass
     - The write completes only after the pass has ended or stopped. Its
       segments and slot stay held until then.
   * - Final ack against a queued or loading stream request of the replica
     - The stop cancels the request, and the stream sends nothing. A request
       already taken by the scheduler starts stopped and leaves without a pass
       end.
   * - Release against a stream's last read
     - Release starts only after the write's last stream has ended, and the
       freed segment is written again only after that read has sampled the
       macro. Every segment leaves with the data of its own write.
   * - Two lanes on one segment
     - One read serves both lanes in the same cycle.
   * - Two lanes on one slice, different segments
     - One is granted, and the other waits or takes another stream. Order free.
   * - Intake write against reads on one slice
     - Intake writes are reserved two cycles ahead, so the write always goes
       and a granted read is never cancelled.
   * - Appends and unlinks on one wheel slot
     - Applied one after the other with forwarding, order free. The list holds
       exactly the writes appended and not unlinked.
   * - Unlink against the walk of the same slot
     - A completed write is never resent. The walk either no longer finds it,
       or the unlink withdraws it from the hand-over. The tracker holds back an
       expiry while a completion or an unlink is on its way.
   * - ``TIMEOUT`` or ``TICK`` written in traffic
     - ``TIMEOUT`` applies to the pass ends that the tracker takes after the
       write reaches the core, which can include a pass whose last segment was
       granted before the write (section Acks, expiries and redirects),
       ``TICK`` from the next slot. After ``TIMEOUT`` is lowered, a replica
       armed while its write rests on a later slot expires when that slot comes
       up.
   * - ``EPOCH`` written in traffic
     - A new write takes the value in force when the tracker records it, and a
       redirect the value in force at the redirect. Around the write either
       value may appear. Outstanding replicas keep their epoch.
   * - AHB clear against a core increment of one counter
     - The clear wins in the core cycle it is applied. Events before the clear's
       address phase are cleared, events after its data phase ends are counted,
       and events in between may be either.
   * - ``NODE_COMMAND`` write against a route lookup of the same node
     - The lookup returns the old or the new route, order free. Passes that
       start after the transfer completes use the new route. Spare selection
       uses the new flags from then on.
   * - ``NODE_COMMAND`` accesses against route lookups of other nodes
     - The table access goes first and the lookups wait. Streams that start
       meanwhile, however many and however close together, each get their
       own node's route, and no stream is left without one.
   * - AHB access during the core reset
     - ERROR, as under Resets at the ports.
   * - AHB access during BIST or the walk
     - Served normally, except a ``NODE_COMMAND`` write, which gets ERROR.
       A ``CONTROL`` start while BIST runs is ignored.
   * - Completion port held not ready
     - Completions queue. When the queue is full, completions wait in the
       tracker and the ack ports may go not ready. Nothing is lost.
