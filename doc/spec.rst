==========================
RTM block specification
==========================

The retransmission and timeout manager (``rtm``) holds every replicated write
of the NIC until each live replica has acknowledged it. The host DMA block
hands us a descriptor and the payload on the west edge. We cut the payload into
64-byte segments, keep one copy of each in the retention buffer, and send it to
every replica through two 512-bit egress ports on the east edge. Acks and NAKs
come back on two ack ports beside them. The tracker keeps the state of every
replica, a timer wheel resends what was not acknowledged in time, and after
three retries a replica moves to a spare node under the current epoch. Once
every live replica has acknowledged a write, its segments return to the free
lists and a completion goes back west.

The block is one flat level in ASAP7 with top module ``rtm``. It runs at
1.175 GHz (851 ps) at the slow corner (SS, 0.63 V, 100 C) and holds 47 SRAM
macros, memory BIST and 32 scan chains. We planned it at about 85,000 standard
cells, and the frozen RTL synthesises to 113,151 at 8 slices (section Outline
says why). LVT is the base cell flavour. SLVT is kept for critical paths and
stays under 35% of the cells, and RVT may be used to recover leakage.

The parameter ``SLICES`` sets the number of bank slices. It is 8, and
integration accepts 4 to 8 after trial synthesis. Every figure in this document
is for 8 slices unless the text says otherwise. The ports, registers and
formats are specified in the RTM interface specification. The findings of the
design review, with their fixes, are kept in the RTM design review.

A write from start to end
=========================

An example shows how the units work together. The host sends a descriptor for
a write of 10 segments with live mask ``0111``, and the previous write started
on slice 2.

1. The intake takes a free write slot, say slot 5, and places the ten segments
   on slices 3, 4, 5, 6, 7, 0, 1, 2, 3 and 4, popping one entry from each
   slice's free list. Each segment's link entry points to the next segment and
   records slot 5 as its owner and 3 as its reference count.
2. When the tenth link is written, the intake hands the write to the tracker,
   which fills the write table and the four replica tables and asks the
   transmit scheduler for three replica streams. Replica 3 is not live, so its
   entry is written with ``acked`` = 127, a count that no live replica reaches.
3. Each stream takes a stream context on one egress lane. It follows the links
   of slot 5 in order, and each segment leaves with a header that names the
   node, slot 5, the replica and the PSN ``start_psn + k``.
4. When a stream has granted its last segment, its pass ends. When the
   tracker takes the pass end, some cycles later, the replica is armed with a
   deadline from the ``TIMEOUT`` of that cycle. The first pass end taken puts
   the write on the timer wheel at its deadline.
5. The far ends acknowledge. When all three replicas have acknowledged
   segment 9 and no stream of slot 5 is queued or running, the tracker unlinks
   the write from the wheel, frees slot 5 and sends the completion. A release
   walk then returns the ten segments to their free lists.

If replica 1 had not acknowledged by its deadline, the wheel would have handed
the write back to the tracker, and a new stream would have resent replica 1
from its first unacknowledged segment.

Units
=====

Every SRAM is a kit macro behind a wrapper that also holds its BIST collar
(``rtm_sram_256x128``, ``rtm_sram_256x64``, ``rtm_sram_256x32`` and
``rtm_sram_256x34``). Clock gates (``rtm_clock_gate``, an integrated clock gate
whose test enable is ``scan_en``) and synchronisers (``rtm_sync``, two stages)
have wrappers of their own. The macro count is 8 x 5 + 5 + 1 + 1 = 47.

.. list-table::
   :header-rows: 1
   :widths: 18 22 25 35

   * - Unit
     - Module (instance)
     - Macros
     - Job
   * - Intake
     - ``rtm_intake`` (``u_intake``)
     -
     - Descriptor and payload accept, slot and segment allocation, link
       writes, initialisation walk
   * - Bank slice (x8)
     - ``rtm_bank_slice`` (``g_slice[s].u_slice``)
     - 4 x fakeram_256x128, 1 x fakeram7_256x32
     - 256 segments of 512 bits, their links and free list
   * - Bank arbiter
     - ``rtm_bank_arbiter`` (``u_arbiter``)
     -
     - One access per slice per cycle, up to two reads per cycle
   * - Read rails
     - ``rtm_read_rails`` (``u_rails``)
     -
     - Two 512-bit AND-OR gather rails with one register stage
   * - Transmit scheduler
     - ``rtm_tx_sched`` (``u_sched``)
     -
     - Stream contexts, link chasing, lane choice, per-write busy flags
   * - Egress (x2)
     - ``rtm_egress`` (``g_egress[l].u_egress``)
     -
     - Six-entry credit buffer, header rebuild, port register
   * - Tracker
     - ``rtm_tracker`` (``u_tracker``)
     - 5 x fakeram_256x64
     - Write table, four replica tables, acks, NAKs, expiries and completions
   * - Timer wheel
     - ``rtm_timer_wheel`` (``u_wheel``)
     - 1 x fakeram7_256x32
     - 256 slots of 1 us, one list of writes per slot
   * - Membership
     - ``rtm_membership`` (``u_membership``)
     - 1 x fakeram7_256x34
     - Node table, route lookup, spare selection
   * - Completion
     - ``rtm_completion`` (``u_completion``)
     -
     - Completion stream and release walks
   * - Registers
     - ``rtm_regs`` (``u_regs``), ``rtm_ahb_slave`` (``u_ahb``)
     -
     - AHB-Lite slave on the fabric clock, register block on the core clock
   * - BIST
     - ``rtm_mbist`` (``u_mbist``)
     -
     - Controller, one command register per strip, collars in the wrappers

Intake
------

The intake registers the descriptor and payload inputs at the block edge. A
descriptor takes a write slot from a 256-bit free map, which the tracker refills
when a write completes. The segments of a write are striped across the slices
in rotation, and each write starts one slice after the start of the previous
one. Consecutive segments of a stream therefore fall on different slices. Each
slice keeps its own free list, threaded through the ``next`` field of its link
memory, and holds the next few free segments in a four-entry queue whose head
the intake sees. The intake takes one write at a time.

Each segment's link is written in the same cycle as its data, because its
successor is already known as the head of the next slice's free queue. The last
segment's link gets ``last`` set. The link also records the owning slot,
the number of live replicas (``refs``) and ``last_byte`` from the sideband.
Intake writes are reserved at the arbiter two cycles ahead, which means a read
that the arbiter has granted is never cancelled. The write goes to the tracker
only after all its segments and links are in the slices, together with the
address of its first segment. Starting a new write then costs no table read.

The intake also runs the initialisation walk after every datapath reset. For
256 cycles it drives ``init_busy`` and counts ``init_index`` from 0 to 255, and
every unit with a macro writes its initial value at that index. Each link entry
*i* becomes ``{next = i+1 on the same slice, last = (i == 255)}``, which builds
a full free list with head 0 on every slice. The write table, the replica
tables, the wheel's slot table and the node table are written to zero.

Bank slices, arbiter and read rails
-----------------------------------

A segment is one 512-bit word across the four 256x128 macros of a slice, macro
*k* holding bits ``[128k+127:128k]``. A slice therefore stores 256 segments,
and the eight slices hold 2,048 segments (128 KiB). Each slice has a command
register (address, chip enables, write enable and rail selects) and a 512-bit
read register, both placed in its pin channel beside the macros.

The arbiter grants at most one access per slice per cycle and up to two reads
per cycle, one per egress lane. When both lanes want the same segment in the
same cycle, one read serves both rails. The read rails gather the two 512-bit
words from the eight read registers with AND-OR logic from one-hot selects, and
register them once in the spine. The read latency is the same for all slices,
which lets the scheduler line up the header with the data.

.. list-table:: Read pipeline
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Place
   * - C0
     - Arbiter grant
     - East end of the spine
   * - C1
     - Slice command register
     - Pin channel of the slice
   * - C2
     - Macros sample the address
     - Tiers
   * - C3
     - Slice read register
     - Pin channel, beside the macros
   * - C4
     - Rail register, one stage for all slices
     - Spine, placed by timing
   * - C5
     - Egress port register, with the header
     - East edge

The requirement allows 6 cycles from the arbiter to the egress port when
uncontended. The pipeline uses five, and the spare cycle is kept as margin.

Transmit scheduler and egress
-----------------------------

The scheduler runs one replica stream per (write, replica) in a stream context.
Each lane has eight contexts, and a stream keeps its lane for the whole pass. A
new write starts one stream per live replica from segment 0. A resend starts
from the replica's first unacknowledged segment, and a redirect starts from
segment 0. The lane is chosen when the stream starts, the one with fewer
running streams first, because either transport pipeline reaches every node.
The node's route is looked up in the membership table at the same time, and
the stream sends nothing until the route has come back. At most four lookups
are outstanding, and the scheduler takes at most one stream request every two
cycles.

A stream learns the address of its next segment by reading the current
segment's link, which takes three to four cycles from the far slices, and it
has one link read in flight at a time. Each context keeps the next two
segments whose links have come back (address, index and ``last_byte``) in a
small queue. Every cycle the queue heads are sorted by slice into one candidate
per slice and lane, which the arbiter sees a cycle later. Eight contexts with
an average link return of 3.5 cycles can offer up to 2.3 grants per cycle to a
lane that must carry 0.9, and the queue lets a context that lost a cycle to a
slice conflict catch up with back-to-back grants.

The scheduler raises ``write_busy`` for a write while any context holds a
stream of it. The flag rises in the cycle after the scheduler accepts the
stream request, and stays high until that stream's pass end has been taken by
the tracker or the stream has ended on a stop. A stream that grants its last
segment offers a pass end from a one-entry register. The scheduler also
signals an idle event when a write's last stream leaves, but the tracker
completes from ``write_busy`` and does not use these events.

A stop from the tracker ends the replica's stream without a pass end. It is
matched against the running contexts and against the request on offer, and a
request that the stop hits is still taken but starts stopped. The tracker
withdraws the replica's requests that still wait in its own queue. A stopped
context gets no further grants. Segments it was granted before the stop still
leave the port.

Each egress lane holds a six-entry buffer and the port register. Six segments
are in flight between a grant and the return of its credit, so the scheduler
grants a lane only against a free buffer entry, and a port whose ready drops
loses nothing. An entry holds the segment data and 15 bits besides: the stream
context number, the segment index and ``last_byte``. The header is rebuilt
from the stream context as the entry moves into the port register, with
``psn = start_psn + segment`` and ``last`` set when the segment equals
``last_segment``. A context is therefore not loaded with a new stream while an
egress entry or a grant on its way to the buffer still names it.

Tracker
-------

The tracker holds a write table and four replica tables, one per replica slot,
each a 256x64 macro indexed by write slot. New writes, pass ends, acks and NAKs
from both ports, expiries from the wheel, redirects and completions all run
through one read-modify-write pipeline. An operation issues in cycle *c*, the
tables it needs are read in *c+1* and their entries registered in *c+2*, the
new entries are computed in *c+3*, and in *c+4* they are written back while the
per-write flops and the outputs (stream requests, stops, wheel requests and
completions) are updated.

The pipeline issues at most one operation per cycle, and each table serves one
read or one write-back per cycle. Two rules at issue keep it that way. Two
operations on one slot that share a table issue at least two cycles apart, and
an operation does not issue while the operation issued three cycles before it
writes back a table that it reads, because that write-back falls in its read
cycle. Operations on different slots may otherwise use one table in consecutive
cycles, since each reads its own entry before the other writes back. An
operation can therefore miss only the write-back of an operation on its own slot
issued two cycles before it, and the read register then takes that value from
the table's last write data. Back-to-back operations on one write or replica
thus lose no update. When several sources hold an
operation, the tracker issues in this order: a redirect, a completion, a new
write, an expiry, a pass end, and then acks and NAKs, alternating between the
two ports when both hold one. A source whose tables are busy in that cycle
holds back every source below it, so an expiry that needs all five tables is
not starved by a stream of acks. An ack or NAK whose transfer at the port lies
31 cycles back is forced and comes second, after a redirect, unless it is a
NAK that may restart its replica. A forced entry whose tables are busy holds
back every source below it in the same way. It issues within 8 more cycles,
and an entry behind it reaches the head already forced if it has waited as
long, so an ack issues at most 48 cycles after its transfer at the port
(interface specification, section Acks, expiries and redirects). The
simulation check ``ack_wait_bounded`` in the tracker holds every ack of every
testbench run to that figure. Acks come last otherwise, since new writes set
the rate of short writes.

Each ack port has an edge register and a two-entry queue, and its ready counts
the beat that may arrive while it is high. Pass ends wait in a one-entry
register, stream requests in a four-entry queue with an output register, and
wheel requests in a four-entry queue. An operation issues only when the queues
it may fill have room for it. An entry of the ack port queue, and the edge
register, note a pass end of their replica that issues while they wait. A NAK
so noted cannot restart its replica, so it needs no room in the stream request
queue and only raises ``acked``. Any other NAK may restart, and issues only when
the stream request queue has room, with the lowest priority, while the entries
behind it wait. The tracker thus applies a NAK to the replica as it stood when
the port took it, as the message model of the protocol assumes, however long
the NAK waits for room.

Per write, the tracker keeps two fields in flops. ``outstanding`` (3 bits) is 0
for a free slot and otherwise 1 plus the number of live replicas that are not
yet fully acknowledged. ``on_wheel`` is set while the write rests on a wheel
list or is held by the wheel for an expiry. The live mask is kept in the
replica tables, since a replica that is not live is written with ``acked`` =
127. A write can complete once ``outstanding`` is 1 and ``write_busy`` is low.
A picker looks at 16 slots per cycle in rotation for such a write. The
completion reads every table, checks again at the commit stage that no stream
request of the write waits in the tracker's queue, was handed over in the last
two cycles or waits for a spare, and that no pass end of it is on its way
through the pipeline. It then unlinks the write from the wheel, sends the
completion, clears ``outstanding`` and returns the slot to the intake's free
map. The rules for each ack, NAK and expiry, as seen at the ports, are given in
the interface specification (section Acks, expiries and redirects).

The write table entry holds the slot's ``generation`` (8 bits), which counts
the writes that have taken the slot since the datapath reset. A new write reads
the old entry and writes it back with the generation raised by one, so the
initialisation walk's zero entry gives the first write generation 1. The
stream requests carry it into the stream context, from which every header of
the write is built. Every ack and NAK reads the write table beside its replica
table, and one whose generation differs is stale. This is what keeps a late ack
of a resent copy from completing the next write in the slot. Connections have
PSN spaces of their own, so that next write can go to the same node, under the
same epoch, with the same PSNs. Two acks of one write always share a table,
so the second issues at least two cycles after the first. After a core reset or
BIST the generations start again, and a late ack from before can carry the
generation of the write that takes its slot afterwards. Software therefore
writes a new ``EPOCH`` value after every datapath reset (interface
specification, section AHB-Lite access), and such an ack is then stale by its
epoch.

A redirect waits for the spare search in the membership unit, which runs one
search at a time, while the tracker keeps issuing. The request carries the
nodes of all live replicas of the write, taken from the entries that the
expiry writes back, and the search picks none of them. Only a redirect changes
a replica's node, and redirects go through the search one at a time, so that
list is still right when the answer comes back. An expiry that finds two
replicas due for a redirect sends the lower one and puts the write back on the
next slot, where the other sees its sibling's new node. When the answer is
back, the redirect reads the replica entry again and applies only if the
replica is still live, not done, not armed and on the node it left.

The expiry clears ``armed`` when it asks for the spare, so until the redirect
is applied a NAK only raises ``acked``, and an ack that finishes the replica
leaves the redirect nothing to do. The redirect is then dropped without a
count, although the search has already moved its pointer to the node it picked.
The redirect also needs room in the stream request queue, and while the
scheduler is stalled behind egress it waits for as long as the stall lasts. It
never reads the node flags again, so it applies the node that the search picked
even if software has cleared that node's flags in the meantime.

Every expiry reserves the spare channel at issue and releases it at commit,
whether or not it finds an exhausted replica, because issue does not yet know.
An expiry that issues up to four cycles after another one therefore finds the
channel taken, and a redirect that it would start waits one slot. Two writes
handed over one after the other from one list are such a pair when nothing else
holds the tracker.

Timer wheel
-----------

The wheel has 256 slots. Its current slot ``now`` starts at 0 after a datapath
reset and advances every ``TICK`` core cycles, which is 1 us at the reset
value. Each slot heads a doubly linked list of write slots, and its entry in
the 256x32 macro is ``{valid, head, tail}``. The previous and next links of
every write sit in flops, 9 bits each: an end flag and either the neighbour or,
at an end of the list, the list number. An unlink thus finds its list without
a list number per write. With the tracker's 4 bits, a write takes 22 bits of
flops for its state.

When a replica's pass ends, the write is appended to the list of its deadline
unless it is already on the wheel. A deadline that the walk has already passed
puts the write on the next list to walk. The walk trails ``now`` and walks
every list in turn until it catches up, so a list that is still being walked
when ``now`` advances delays the next one but is never skipped. It pops one
write at a time from the head of the list and hands it to the tracker through a
two-entry hand-over queue. An unlink of a write that waits in that queue
withdraws it.

Appends, unlinks and pops issue on every other cycle only, as whole-entry
read-modify-writes of one slot entry, because the macro has no write mask. An
operation reads in the cycle after it issues and writes back three cycles after
that, so reads and write-backs never share a cycle. It can miss only the
write-back of the operation issued two cycles before it, and the read register
takes that value instead when both name the same slot entry. The link flops
are updated the cycle after the modify stage, before the next operation reads
them. The walk and the tracker's requests take turns, so the walk hands over
one write every 2 cycles, or one every 4 cycles while the tracker also sends
requests. A list of 256 writes thus takes at least 512 cycles, and up to 1,024
while the tracker sends requests. The register block raises ``TICK`` values
below 600 to 600.

Membership
----------

The node table holds 256 entries of ``{valid, spare, route}``, with a 24-bit
route. Software writes and reads it indirectly through the node registers. The
macro serves one access per cycle, register accesses ahead of route lookups
from the scheduler, and both a register read and a lookup answer 3 cycles after
they are accepted. The valid and spare bits are mirrored in 512 flops, so spare
selection needs no macro read. It picks valid spare nodes in round-robin order
from the node picked last and skips the nodes of the write's live replicas, up
to four, which come with the request. The search looks at 16 nodes per cycle
and answers 2 to 18 cycles after the request is accepted. After every
datapath reset it starts at node 0. The ``valid`` bit is used only for spare
selection and does not gate traffic.

Completion and release
----------------------

The completion unit queues completions from the tracker, sends them on the
completion port and releases the write's segments. A release walk follows the
links from the write's first segment, checks that each link names the write's
slot as owner with a non-zero ``refs``, and pushes the segment on its slice's
free list. A mismatch stops the walk and counts a sideband error.

Release must keep up with the 0.6 segments per cycle that the intake allocates
on the workload. A walk step waits for one link read of three to four cycles,
so one walk frees 0.25 to 0.33 segments per cycle. We run four interleaved
walks, which free 1.0 to 1.33 segments per cycle, from a queue of four
completed writes. Two walks would free 0.50 to 0.67, and at the average return
of 3.5 cycles (0.57) the free lists would drain slowly.

Registers and AHB-Lite slave
----------------------------

The AHB-Lite slave is the only logic on the fabric clock. It passes each access
to the register block through a four-phase request and acknowledge handshake
with two-stage synchronisers at both ends, and holds ``HREADYOUT`` low until
the answer returns. At the nominal clocks this costs 6 or 7 wait states. A
transfer whose address phase lies in the last cycle of the previous transfer,
or in the cycle after it, also waits until the previous handshake has closed,
and takes up to 9: the slave raises a new request only after the previous
acknowledge has fallen through its synchroniser, about two fabric cycles after
the previous transfer ended. The register block lies outside the datapath
reset, so configuration, counters and BIST results survive a BIST run. The
register map is in the interface specification.

BIST controller and collars
---------------------------

One controller in the core domain drives all 47 collars from one address
generator through one command register per strip. Strips 0 to 7 are the bank
slices and strip 8 holds the tracker, wheel and membership macros. Each collar
muxes the macro's inputs between the functional path and the BIST command,
compares read data against the expected pattern one cycle after the read, and
keeps a sticky fail flag. The schedule is given below in BIST schedule.

Internal formats
----------------

These entries are not seen at the ports. They matter for the reference model
and for reading waveforms. Fields are listed from the most significant bit.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Entry
     - Width
     - Fields
   * - Segment address
     - 11
     - slice [10:8], index [7:0]
   * - Link (256x32)
     - 32
     - reserved [31:29], refs [28:26], owner [25:18], last_byte [17:12],
       last [11], next [10:0]
   * - Write table (256x64)
     - 64
     - redirected [63:60], reserved [59:57], first [56:46],
       generation [45:38], reserved [37:16], write_id [15:0]
   * - Replica table (256x64)
     - 64
     - armed [63], deadline [62:55], retries [54:53], last_segment [52:47],
       acked [46:40], start_psn [39:16], epoch [15:8], node [7:0]
   * - Wheel slot (256x32)
     - 32
     - reserved [31:17], valid [16], head [15:8], tail [7:0]
   * - Wheel link (flops, two per write)
     - 9
     - end [8], neighbour or list number [7:0]
   * - Egress buffer entry (flops)
     - 527
     - Stream context number (3 bits), segment index (6), last_byte (6) and
       the segment data (512), held in separate registers
   * - Node table (256x34)
     - 34
     - valid [33], spare [32], reserved [31:24] (written 0), route [23:0]

``acked`` counts the segments acknowledged, 0 to 64, and 127 marks a replica
that is not live. ``armed`` means that a pass has ended and ``deadline`` holds
a valid wheel slot. For a free segment only ``next`` is meaningful.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Clock
     - Pin
     - Period
     - Use
   * - ``core_clk``
     - South edge, next to the middle
     - 851 ps (func, bist), 10 ns (shift)
     - All datapath logic, macros and BIST
   * - ``fabric_clk``
     - North edge, beside the AHB pins
     - 1,250 ps (func, bist), 10 ns (shift)
     - AHB-Lite slave only

The two clocks are asynchronous. Signals cross between them only through the
register handshake and the core-reset indication, each through a two-stage
synchroniser. ``fabric_clk`` may stop while ``core_clk`` runs. The core domain
and its ports keep running, and the slave resumes when the clock returns. Every flop has a synchronous reset or none, because the ASAP7
scan flops have no asynchronous reset. Uncertainty is 25 ps for setup and
10 ps for hold in every mode, with 5% OCV on cells and nets and 10% on the
SRAMs, whose only timing view is typical.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - ``core_clk``
     - ``fabric_clk``
     - Held by case analysis
   * - func
     - 851 ps
     - 1,250 ps
     - ``test_mode`` = 0, ``scan_en`` = 0, collar select functional
   * - bist
     - 851 ps
     - 1,250 ps
     - ``test_mode`` = 0, ``scan_en`` = 0, collar select BIST
   * - shift
     - 10 ns
     - 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

The collar select is one register per strip, driven by the BIST controller.
The func constraints therefore time only the functional paths through the
collar muxes, and the bist constraints only the BIST paths. The select itself
is never timed. It may therefore change only while all macros of its strip are
idle. The wrapper asserts that the select never changes in a cycle in which the
functional chip enable is high or was high in the cycle before.

Core reset
----------

``core_rst_n`` is an asynchronous pin. A two-stage synchroniser without reset
turns it into ``core_rst``, which resets the register block and the BIST
controller. One more register gives ``dp_rst`` (``core_rst`` or the BIST hold),
which resets every datapath unit. The core domain is in reset from the cycle in
which ``core_rst`` asserts. The macros keep their contents through a reset,
which is why the initialisation walk runs after every datapath reset, and every
core port stays not ready until the walk has finished.

``core_rst_n`` must stay low for at least 8 core cycles. One cycle can be lost
when the synchroniser samples the falling edge, so ``core_rst`` is then high
for at least 7 cycles. That is long enough for everything the reset must clear:

* Every core flop clears at the first edge at which its reset is high, so one
  cycle of ``dp_rst`` empties every pipeline, including the read pipeline, the
  egress buffers and the tracker, because each stage has a reset valid bit.
* The register handshake recovers by itself. The register block leaves reset
  waiting for the request to be low and takes no access before that, so an
  access that the reset abandoned is never answered. The slave
  drops that request and ends the access with ERROR once its synchroniser has
  seen the core-reset indication, within 3 fabric cycles (3,750 ps).
* The core-reset indication is high for at least 7 cycles (5,957 ps), several
  fabric periods, which the fabric synchroniser cannot miss. A shorter pulse
  could leave the slave waiting for an acknowledge that never comes.

Fabric reset
------------

``ahb_hresetn`` is the slave's own synchronous reset, deasserted by the system
in step with ``fabric_clk``. It has no synchroniser and is timed as an AHB
input. The slave can then take a transfer in the first cycle after the reset
ends. In reset the slave drives ``HREADYOUT`` high with an OKAY response.

``ahb_hresetn`` must stay low for at least 2 fabric cycles. Every fabric flop
clears at the first edge, which drops the request to the core. The register
block drops an access whose request falls before it has answered, without an
acknowledge. It may still have raised one just before its synchroniser showed
the request low (up to 3 core cycles, 2,553 ps), and that acknowledge then
takes up to 3 fabric cycles (3,750 ps) to show in the slave's synchroniser. The
slave therefore keeps its request low for 7 fabric cycles after the reset ends,
which with the reset itself is at least 11,250 ps, and then raises no new
request until it sees the acknowledge low. This keeps the handshake clean
whatever state the reset interrupted. A transfer in the first cycle after the
reset is taken and has about 12 wait states instead of 6 or 7.

A reset of one domain alone
---------------------------

A core reset alone clears the datapath, the register block and the BIST
results. Every outstanding write is lost without a completion, the
configuration returns to its reset values, the counters read zero, and the
initialisation walk clears the tables, the free lists and the node table, so
software must reload the membership. The fabric slave keeps running and
answers accesses with ERROR while the core is in reset.

A fabric reset alone clears only the AHB slave. Traffic, configuration,
counters and BIST results are untouched. An access whose data phase the reset
cuts short may or may not have taken effect.

BIST also holds the datapath as a core reset does (see BIST schedule), but
leaves the register block and its own results alone. The exact port behaviour
for each case is given in the interface specification (section Resets at the
ports).

Sizes and margins
=================

Workload
--------

The throughput requirement is stated on the three-way fan-out workload. Every
write has three live replicas, and write sizes are drawn uniformly from 8 to
64 segments (36 on average). The far end acknowledges every fourth segment of
a pass and the pass's last segment, about 2,000 cycles after the segment left
the egress port. Both egress ports are always ready, the host offers
descriptors and payload back to back, and ``TIMEOUT`` and ``TICK`` keep their
reset values, which means no replica expires. The figure ``egress_per_cycle``
counts the segments sent on both egress ports per core cycle in steady state,
after the first completions, and must be at least 1.8.

Throughput
----------

Each stored segment goes out three times, and 1.8 egress segments per cycle
need 0.6 segment writes per cycle, which is 45 GB/s into the block and 1.08 Tb/s
out of it. The two egress ports carry at most 2 segments per cycle, and the
target leaves 10% of that for lost grants.

.. list-table:: Occupancy on the workload
   :header-rows: 1
   :widths: 30 45 25

   * - Resource
     - Demand per cycle
     - Occupancy
   * - Data macros, 8 single-port slices
     - 0.6 writes + 1.8 reads
     - 30%
   * - Link macros, 8 single-port
     - 1.8 chase reads, 0.6 link writes, 0.6 allocation reads, 0.6 release
       reads, 0.6 release writes
     - 52.5%
   * - Replica table, each live one
     - 0.0167 writes x 22.7 cycles
     - 38%
   * - Write table
     - 0.0167 writes x 31.1 cycles
     - 52%
   * - Tracker issue
     - 0.0167 writes x 33.1 operations
     - 55%
   * - Wheel slot table
     - 0.0167 writes x 4 cycles
     - 6.7%

A lane loses a cycle when every one of its ready streams waits for a slice that
is reserved for an intake write (7.5% of slice cycles) or taken by the other
lane (1 in 8). With one candidate per lane that happens in about 20% of cycles,
which would cap the rate near 1.6. With four candidates it falls to about 0.2%,
and a lane has up to eight, so the chase rate computed in Transmit scheduler and
egress is the limit, and it leaves the required margin.

The testbench run ``test=workload`` measures ``egress_per_cycle`` 1.984 over a
window of 7,371 cycles. It sets ``TICK`` to 1,000, so its timeout of 8 slots is
four round trips, and no replica expires.

Tracker and wheel cycles
------------------------

The workload issues 0.6 / 36 = 0.0167 writes per cycle. For a write of *n*
segments and three live replicas, with ``a = ceil(n/4)`` acks per replica, the
tracker spends these cycles. A table cycle is one read or one write-back of the
macro.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Operation
     - Tracker issues
     - Cycles of the write table
     - Cycles of each live replica table
   * - New write
     - 1
     - 2
     - 1
   * - Pass end, one per replica
     - 3
     -
     - 2
   * - Acks
     - 3a
     - 3a
     - 2a
   * - Completion (reads every table)
     - 1
     - 1
     - 1
   * - Total
     - 5 + 3a
     - 3 + 3a
     - 4 + 2a

On the workload ``a`` averages 9.37, which gives 33.1 issues, 31.1 write table
cycles and 22.7 cycles of each live replica table per write. Because every ack
reads the write table for the generation, that table is the busiest, at 52% of
cycles. This is only possible because acks of different slots may use it in
consecutive cycles. Under a rule of one use every two cycles, the table would
serve 0.5 operations per cycle, and the new writes and completions would leave
0.467 for acks against the 0.47 that arrive. A redirect adds a read and a write
of the write table. The wheel spends one append and one unlink per write, 4
cycles. Acks arrive at 0.47 per cycle for both ports together, under the
tracker's limit of one per cycle.

Short writes
------------

Short writes are limited by per-write costs, not by the ports. The tracker
issues 5 + 3a operations per write at one per cycle, and 256 write slots held
for a round trip of about 2,050 cycles allow 0.125 writes per cycle. Both limits
meet near 0.125 writes per cycle for writes of up to 4 segments. The table
gives the design's bound from these two limits alone.

.. list-table:: Bound for short three-way writes
   :header-rows: 1
   :widths: 20 25 25 30

   * - Segments per write
     - Tracker issues per write
     - Writes per cycle
     - Egress segments per cycle
   * - 1
     - 8
     - 0.125
     - 0.375
   * - 2
     - 8
     - 0.125
     - 0.75
   * - 4
     - 8
     - 0.125
     - 1.5
   * - 5
     - 11
     - 0.091
     - 1.36
   * - 6
     - 11
     - 0.091
     - 1.64
   * - 7
     - 11
     - 0.091
     - 1.91
   * - 8 and more
     -
     -
     - port limited, 1.8 required

The short-write workload is the three-way fan-out workload with every write 4
segments long. By the table its bound is 1.5 egress segments per cycle, and
the target is at least 1.35, the same 10% allowance as the main target.

The RTL does not reach this bound, which is an open item of the design. In
steady state, once every write slot is busy, it sustains 0.664 egress segments
per cycle with 8 slices and 0.667 with 4 (``short_steady_egress_per_cycle`` of
``make figures``), which is 0.089 writes per cycle and 71% of the bound of 0.94
for these writes. These figures are one draw of write sizes and nodes, the
testbench's seed 1; single steady windows of 60 draws, this one among them,
give 0.63 to 0.69 with either slice count, 0.665 on average. While the slots
fill, the rate is higher: 0.727 with 8 slices and 0.725 with 4
(``short_filling_egress_per_cycle``; 0.70 to 0.75 over the 60 draws). The
figures hold under these conditions: three live replicas, writes of 1 to 4
segments drawn uniformly (7.5 egress segments per write on average), the host
back to back, both egress ports ready, and ``TIMEOUT`` 8 and ``TICK`` 1,000.
Each node acknowledges every fourth segment and the last, 500 cycles after the
segment left, on ack port 0 when the slot number and the replica number are
both even or both odd and on ack port 1 otherwise. Each window is 8,000 cycles
long. The steady window starts once every write slot has been busy for 1,000
cycles in a row, but for up to two that a completion has just freed and the
next write's last payload beat has not yet taken; that is about 6,200 cycles
after the first completion in this draw (5,500 to 6,600 over the 60 draws), and
no slot count in the window falls below 254.
The window while the slots fill starts 1,000 cycles after the first
completion, and about 220 of the 256 slots are busy in it on average. 3,000
writes are sent. The testbench run ``test=short`` sends 400 and counts from the first
completion until the intake runs dry, which includes the start while slots and
stream contexts are still free, so its ``short_egress_per_cycle`` is higher.
The 4-segment workload itself is not run, so the 1.35 target is not shown.

The cost lies in the per-write path between the intake and the scheduler. A
new write needs all five tracker tables in one issue slot and room for its
stream requests, and the scheduler takes one stream request every two cycles
at most, and only into a free stream context.

Write slots and retention buffer
--------------------------------

A write holds its slot and its segments from intake to completion, about 36
cycles of intake, up to 160 cycles of transmission while its streams share the
lanes, and the 2,000-cycle round trip, about 2,200 cycles in all. On the
workload that is 0.0167 x 2,200 = 37 slots of 256 and 0.6 x 2,200 = 1,320
segments of 2,048 (65%). Because slots are freed at completion and not at a
deadline, a long timeout costs no slots. The testbench run ``test=workload``
sees at most 51 slots busy at once.

With four slices the buffer holds 1,024 segments. The same workload then gives
1.229 egress segments per cycle over a steady window of 50,004 cycles (600
writes, ``make figures``), so four slices miss both the 1.8 target and the 1.5
that the requirements expect of them, which counts the buffer over the round
trip alone. The buffer is full, and at 0.41 segments written per cycle each
segment is held about 2,500 cycles, longer than the 2,200 above, since the
three passes of a write share the lanes and the release walk follows the
completion.

Flops and scan chains
---------------------

The flop count is an estimate until trial synthesis measures it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Group
     - Flops
   * - Slice read registers, 8 x 512
     - 4,096
   * - Egress buffers, 2 x 6 x 527
     - 6,324
   * - Egress port registers, 2 x 609
     - 1,218
   * - Rail registers, 2 x 512 with tags
     - 1,060
   * - Per-write state (wheel links 18, outstanding 3, on_wheel 1) x 256
     - 5,632
   * - Write busy flags, free slot map, node valid and spare mirrors
     - 1,024
   * - Stream contexts (16) and their address queues
     - about 3,000
   * - West and ack port registers
     - 870
   * - Intake, tracker and completion pipelines
     - about 2,400
   * - Counters, configuration, BIST and slice command registers
     - about 1,100
   * - AHB slave (fabric domain)
     - about 150
   * - Total
     - about 27,000

Scan needs 32 chains of at most 1,000 flops. The fabric flops take one chain of
their own, which leaves the core domain 31 chains and room for 31,000 flops.
The estimate leaves about 4,000 of that free. Three choices keep it there. The
egress buffers hold a context number and the segment fields instead of a 96-bit
header, the per-write state is a 3-bit ``outstanding`` count, an on-wheel bit
and two 9-bit wheel links, with the live mask kept in the replica tables, and
the slot generation sits in the write table. The stream contexts
are the first place to trim if synthesis finds more.

BIST cycles
-----------

March C- on one background takes 10 operations per word, and we run a solid
and a checkerboard background, 20 operations per word. With one address
generator for all 256-word macros that is 5,120 cycles. The start synchroniser,
the 16-cycle idle wait, select and clear, the compare pipeline and the
hand-back add about 30 cycles. BIST takes about 5,150 core cycles from
``bist_start`` to ``bist_done``, against the limit of 25,000. The testbench run
``test=bist`` measures 5,149 cycles from the ``bist_start`` edge and 5,143 from the end
of the AHB transfer that writes ``CONTROL``. The initialisation walk then takes 256 more cycles
before traffic resumes.

Macro power
-----------

BIST runs all 47 macros in every cycle, which is the case the IR analysis
covers. At the stated figures this is 32 x 4 + 5 x 2.5 + 10 x 1.5 = 155.5 mW,
or 247 mA per rail at 0.63 V. Each slice strip draws 17.5 mW and the tracker
group 15.5 mW.

Floorplan
=========

Outline
-------

The macros take 51,990 um2 by their LEF sizes (32 x 1,404.5 + 5 x 702.2 +
9 x 351.1 + 375.1). The outline is fixed at RTL freeze from the measured
synthesised cell area.

We planned the block at about 85,000 standard cells. The frozen RTL is that of
commit bfa01ea, and at 8 slices its synthesis gives 113,151 cells and
17,387 um2, with 30,068 flops and 25 clock gates. That is a third more cells
than the plan for the same function, with nothing added and nothing left out.
The flops are close to the estimate of about 27,000 in Flops and scan chains,
and the difference lies in the logic around them, for two reasons.

First, the kit's flop has an inverted output only and no enable. 13,499
inverters sit on flop outputs, and 10,856 flops that keep their value when not
loaded take a hold path through logic. The wide register groups (the egress
buffers and the slice read registers) are clock gated instead and need no such
logic.

Second, much of the per-write state sits in flops that are read and written by
write slot, and every such access needs a 256-way decode or a 256-to-1 select.
The timer wheel's 4,608 link flops take three writes and three reads by slot,
and the wheel comes to 19,890 cells for 4,960 flops. The transmit scheduler
keeps 256 busy flags and sorts the queue heads of 16 stream contexts by slice
every cycle. The tracker reads its per-write counts at several pipeline stages
and looks at 16 slots per cycle for a write that can complete. These three units
hold 55,440 cells, about half of the block.

The table counts each cell of the synthesised netlist under the unit whose
registers, macros or output ports it feeds, so a collar counts with its macro's
unit. The 1,750 cells that feed more than one unit are shared evenly among those
units. Clock gates are among the other cells, and every figure but the flops is
rounded to tens.

.. list-table:: Synthesised cells by unit, frozen RTL
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Flops
     - Other cells
     - Cells
   * - Bank slices (8)
     - 6,344
     - 16,990
     - 23,330
   * - Timer wheel
     - 4,960
     - 14,930
     - 19,890
   * - Transmit scheduler
     - 3,412
     - 16,190
     - 19,610
   * - Tracker
     - 3,197
     - 12,740
     - 15,940
   * - Egress (2)
     - 7,646
     - 8,100
     - 15,750
   * - Read rails
     - 1,026
     - 4,110
     - 5,140
   * - Intake
     - 1,352
     - 2,600
     - 3,960
   * - Membership
     - 679
     - 2,570
     - 3,250
   * - Registers
     - 620
     - 2,580
     - 3,200
   * - Completion
     - 332
     - 1,360
     - 1,690
   * - BIST controller
     - 256
     - 350
     - 610
   * - Bank arbiter
     - 161
     - 340
     - 500
   * - AHB-Lite slave
     - 79
     - 170
     - 250
   * - Reset logic and scan ties
     - 4
     - 40
     - 40
   * - Total
     - 30,068
     - 83,083
     - 113,151

Four slices would remove about a third of the cells, but they give 27 macros
and 1.229 egress segments per cycle on the workload (section Write slots and
retention buffer), against the 47 macros and 1.8 that the block must have. ``SLICES`` therefore stays at 8 (run record "Trial synthesis
and the slice count"). The layout adds its buffers to these, and the routed
design holds 141,496 cells, 5,187 of them hold buffers and 17,654 repair
buffers (run record "Hold buffers, cell count and congestion").

At 63% starting utilisation the core is then (17,387 + 51,990) / 0.63 =
110,122 um2, which at 1.2:1 is 363.6 x 302.9 um. On the rows and sites of the
kit the core is 363.64 x 302.67 um, and with a margin of 1.08 um on each side
the die is 365.80 x 304.83 um. A later RTL change needs a reason from a report, a
review or a failing test, which the README names with the change.

Macro placement
---------------

The 32 data macros sit in two tiers along the north and south edges, 16 in
each. Each tier is 84 um tall, which leaves a spine of about 123 um between
them that runs the full width. Each slice owns a vertical strip with two data
macros in each tier. The fakeram pins are on M4 along the macro's left edge, so
only R0 and MY are used. The west macro of a strip is MY and the east macro R0,
so both pin edges face one shared pin channel, where the collars, the command
register and the read register sit. Slices run from 0 on the west to 7 on the
east.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Place
   * - End columns
     - About 8 um on the west and 10 um on the east, for the port registers
   * - Strip
     - About 41 um wide, two 16.72 um macros and a pin channel of about 8 um
   * - Data macros
     - North tier MY and R0 pairs, south tier the same, touching the edge
   * - Link macros
     - In the spine, 10.8 um under the north tier, at the west edge of their
       strip, pins facing east, with a 4 um channel along the pin edge that
       the placer keeps free of logic
   * - Tracker, wheel and membership macros
     - One row in the spine, 8.1 um over the south tier, at the east end,
       about 116 um long
   * - Intake
     - West end of the spine and the west column
   * - AHB-Lite slave
     - North end of the west column
   * - Arbiter, scheduler, egress, tracker logic
     - East end of the spine and the east column

The middle of the spine stays free of macros along its whole length, because
it carries the write bus from the intake to every strip and the two read rails
from the strips to the egress. Below five slices the spine is too low for this
arrangement. At four slices the core is about 262 x 219 um and the spine about
51 um, which one row of 42 um macros would fill. The link, tracker, wheel and
membership macros then move into the tier rows.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Placement
   * - West
     - Descriptor, payload and sideband, completion (742 pins)
     - Full edge height on M4 and M6
   * - East
     - Two egress ports with headers, two ack ports (1,352 pins)
     - Full edge height on M4 and M6
   * - North
     - AHB-Lite (87 pins) and ``fabric_clk``
     - West end of the edge, on M5
   * - South
     - Scan, BIST, ``scan_en``, ``test_mode``, ``core_clk``, ``core_rst_n``
     - On M5, along the middle half of the edge

The tiers cover most of the south edge, and buffers cannot sit on the macros.
The ``core_clk`` pin is placed at the middle of the edge, under the south-west
macro of slice 4, and the root buffer of its tree stands about 20 um west of
it in the pin channel of slice 3, from where the trunk rises into the spine.

Clock structure
---------------

The core clock runs from its pin up the slice 3 pin channel to the centre of
the spine and branches east and west along the spine. Taps run into every
strip's pin channel for the command and read registers, and to the end columns
for the port registers. The clock tree is to keep every port register within
30 ps of the mean arrival, because the port budgets count from that mean; on
release 1.4's layout the widest is 28.8 ps at SS (``make check-clocks``). The
insertion delay, about 374 ps from the pin to the mean at SS, is the top level's
to balance.
The SRAM clock pins stay off the tree builder's sinks. Each is hung afterwards
on a copy of the ungated leaf buffer nearest to it, placed beside the pin, and
these copies are fed through one feeder for each tree net that would feed them:
a copy of that net's driver beside it. The tree's own nets thus keep the load
that the tree builder balanced.
Clock gates sit at the root of each wide register group, such as the egress
buffer entries and the slice read registers.

From release 1.2 every register group of eight flops or more that loads on an
enable has a gate of its own, 497 gates in all. The wheel's link table has one
gate per write slot, the tracker's slot state and intake's free-slot bitmap one
per group of slots, and the scheduler one per context. Each gate's enable is the
OR of its group's load conditions, the synchronous reset included, and the
registers keep their own enables inside the gated clock, so a gate only removes
edges on which nothing would load. Groups that load in most cycles (pipeline
stages, the scheduler's busy flags, the arbiter's read index) stay on the
ungated clock. On the workload the gated clocks run in about 3% of cycles. The
egress port registers have one gate per 64 data bits and one for the header, so
that each gate lies among its registers and late in the tree, where its enable
from ``egr_ready`` has time to settle. Synthesis forms that enable in gates
that also drive the lane's entry logic, so the layout copies the gates on the
way from ``egr_ready`` to the nine port gates before placement, and the copies
stand between the pin and the gates. The clock path has a slew limit of
75 ps, from which the tree builder aims at 57.8 ps at the registers. It saved no
measurable power against the libraries' 37.5 ps, but the layout tried at the
libraries' aim did not route clean. A leaf whose routed wire still gives a register
more than 62 ps at SS is split after routing, so that every register's clock edge
stays under the sign-off's 60 ps at TT.

The fabric clock enters on the north edge beside the AHB pins and feeds a small
tree for the AHB slave alone.

Power grid and the M7 bands
---------------------------

Signals route on M1 to M7, and M8 and M9 carry the power mesh. The standard
cell rails are on M1 and M2. Vertical M5 straps join them, and over the macros
the same straps join the macros' M4 rails. Via stacks take the M5 straps up to
the M8 straps, and the M9 straps are the block's supply pins. The IR analysis
feeds each net over the M9 straps, because the drop above those pins is the top
level's share of the hierarchy's budget.

The top level keeps one third of the M7 tracks for the host-to-port buses that
cross the block. They are bands 3.2 um wide every 9.6 um across the whole
block, 50 tracks each and about 1,800 in all. Our own wiring is blocked in the
bands, and every M5-to-M8 via stack lands between them. Static IR drop must stay
within 3% per rail, which is 18.9 mV at 0.63 V.

Routing demand
--------------

The spine carries 1,536 long horizontal wires (the write bus and two rails)
plus control. Its 123 um offer about 2,560 M4 and 1,920 M6 tracks, of which
the long buses use about a third. Each strip sends about 512 vertical wires
through each tier (read data and write data of two macros). M5 over the macros
and in the channel gives about 860 tracks per strip and M7 outside the bands
another 430, so these wires use about 40%. These buses share M5 and M6 with the
collars and their control, which is the congestion risk the requirements name.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Path
     - Budget
     - Basis
   * - Macro read
     - 240 ps clock to output at the slow corner (218 ps plus 10%), read
       register beside the macro
     - 851 ps period
   * - Macro input
     - Collar mux plus 55 ps setup after the slice command register, 30 ps
       slack kept
     - Functional paths with BIST muxing in place
   * - Rail
     - C3 to C5 across about 300 um in two cycles
     - 6-cycle limit

The port budgets are listed with the ports in the interface specification.
Every input and output is registered at the block edge. Inputs are driven by
``BUFx4_ASAP7_75t_L``, and outputs see 10 fF, or 20 fF on the east edge across
the channel. In func and bist modes ``bist_start`` is asynchronous and is
synchronised, ``bist_done`` and ``bist_fail`` are quasi-static and bounded by
``set_max_delay``, and ``scan_out`` is gated by ``test_mode``, so it is
constant outside shift. ``core_rst_n`` is bounded by ``set_max_delay`` into its
synchroniser.

BIST schedule
=============

BIST starts on a rising edge of ``bist_start`` (synchronised) or a write of
``CONTROL`` bit 0, and a start while BIST runs is ignored. The controller then
runs these steps:

1. It raises the hold, which puts the datapath in reset and every core port in
   the not-ready state, and waits 16 cycles so that every macro is idle.
2. It switches every collar to BIST and clears the sticky fail flags.
3. It runs March C- on all 47 macros at once from one address generator, first
   with a solid background and then with a checkerboard, where bit *i* of the
   word at address *a* is ``invert ^ (checkerboard & (i[0] ^ a[0]))``. The
   elements are ⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0), ⇕(r0).
4. It switches the collars back, waits 2 cycles and drops the hold. The
   datapath then runs its initialisation walk.
5. It sets done and leaves the per-macro fail flags as they are until the next
   start.

Each collar compares a read one cycle later against the pattern of its own
address and background, so every macro is checked in place. The results lie
outside the datapath reset. Because the walk rewrites the node table, software
reloads the membership after BIST, once the datapath is no longer held. The
testbench checks BIST with a fault that the macro model injects at a bit and
address chosen by plusargs.

Scan architecture
=================

Scan uses 32 chains of at most 1,000 flops each, collar flops included, with
``scan_in`` and ``scan_out`` on the south edge. Chain 31 holds the fabric-domain
flops alone, so no chain crosses clocks, and chains 0 to 30 share the core
flops evenly. Flops are swapped for scan flops after the floorplan, and the
chains are stitched by location after global placement. A reset synchroniser's
first stage is never the first or last flop of a chain. In shift mode
``scan_en`` enables every clock gate, both clocks run at 100 MHz, and a full
load takes 1,000 shift cycles, 10 us. Until the chains are stitched,
``scan_out`` is tied low and ``scan_in`` and ``test_mode`` are unread.

Protocol models
===============

.. include:: protocol_models.rst
