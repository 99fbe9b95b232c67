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
1.175 GHz (851 ps) at the slow corner (SS, 0.63 V, 100 C) and holds about
85,000 standard cells, 47 SRAM macros, memory BIST and 32 scan chains. LVT is
the base cell flavour. SLVT is kept for critical paths and stays under 35% of
the cells, and RVT may be used to recover leakage.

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
   which fills the write table and three replica tables and asks the transmit
   scheduler for three replica streams.
3. Each stream is bound to one egress lane. It reads the segments in order and
   sends each with a header that names the node, slot 5, the replica and the
   PSN ``start_psn + k``.
4. When a stream has granted its last segment, its pass ends and the replica
   is armed with a deadline. The first pass to end puts the write on the timer
   wheel at its deadline.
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
     - Replica streams, link chasing, lane choice, per-write stream count
   * - Egress (x2)
     - ``rtm_egress`` (``g_egress[l].u_egress``)
     -
     - Header, six-entry credit buffer, port register
   * - Tracker
     - ``rtm_tracker`` (``u_tracker``)
     - 5 x fakeram_256x64
     - Write table, four replica tables, acks, NAKs and expiries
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
memory, with the head held in a register.

The link of segment *k* is written when segment *k+1* is allocated, and the
last segment's link gets ``last`` set. The link also records the owning slot,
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

The scheduler runs one replica stream per (write, replica). A new write starts
one stream per live replica from segment 0. A resend starts from the replica's
first unacknowledged segment, and a redirect starts from segment 0. A stream is
bound to one egress lane for one pass, chosen by lane load, because either
transport pipeline reaches every node. The node's route is looked up in the
membership table once, when the stream starts.

A stream learns the address of its next segment by reading the current
segment's link, which takes three to four cycles from the far slices. One
stream can therefore be granted at most once per link return. Each stream
context keeps a queue of up to four upcoming addresses, filled by its link
reads, and each lane keeps at least four ready streams. Four streams with an
average link return of 3.5 cycles offer 1.14 grants per cycle to a lane that
must carry 0.9, and the queue lets a stream that lost a cycle to a slice
conflict catch up with back-to-back grants.

The scheduler counts the queued and running streams of every write and
reports a write as busy while its count is not zero. When a count returns to
zero it signals an idle event for that slot. A stop from the tracker ends the
replica's stream at its next link step without a pass end. A stream that
grants its last segment ends with a pass end.

Each egress lane builds the 96-bit header, holds a six-entry buffer of segment
and header, and registers both at the port. Six segments are in flight between
a grant and the return of its credit. The scheduler therefore grants a lane
only against a free buffer entry, and a port whose ready drops loses nothing.

Tracker
-------

The tracker holds a write table and four replica tables, one per replica slot,
each a 256x64 macro indexed by write slot. It serves new writes, pass ends,
acks from both ports and expiries from the wheel through one
read-modify-write pipeline. Because each table is single-port, an operation
reads its entries in one cycle and writes them back in a later one. The pipeline
issues at most one operation per cycle and at most one per table every two
cycles. An operation that meets an entry still in flight takes the newer value
from a forwarding path. Back-to-back operations on one write or replica thus
lose no update. Acks from the two ports are merged into at most one ack
operation per cycle, alternating between the ports when both hold one.

Per write, the tracker keeps in flops the in-use bit, the live mask, the done
mask, an on-wheel bit and a pending-completion bit. A write completes when its
done mask equals its live mask, no stream request of it waits in the tracker,
and the scheduler reports it idle. If the write is done while a stream still
runs, it completes at the idle event of its slot. Completion unlinks the write
from the wheel, reads the write table for the completion, clears the in-use bit
and returns the slot to the intake's free map. The rules for each ack, NAK and
expiry, as seen at the ports, are given in the interface specification
(section Acks, expiries and redirects).

Timer wheel
-----------

The wheel has 256 slots. Its current slot ``now`` advances every ``TICK`` core
cycles, which is 1 us at the reset value. Each slot entry in the 256x32 macro
holds the head, tail and length of a doubly linked list of write slots. The
previous and next links (8 bits each) and the list number of every write sit in
flops, and list operations cost no tracker table cycles. When a replica's pass
ends, the write is appended to the list of its deadline unless it is already on
the wheel. When ``now`` advances to slot *n*, the wheel walks list *n*, hands
each write to the tracker at most once every two cycles and empties the slot.

The macro has no write mask. Each append and unlink is therefore a whole-entry
read-modify-write of one slot entry, with the same forwarding rule as the
tracker. A full list of 256 writes takes 512 cycles to walk, which is why the
register block raises small ``TICK`` values to a floor above that.

Membership
----------

The node table holds 256 entries of ``{valid, spare, route}``. Software writes
and reads it indirectly through the node registers. The valid and spare bits
are mirrored in 512 flops, and spare selection needs no macro read. It picks
valid spare nodes in round-robin order and skips the node being replaced. Route
lookups from the scheduler read the macro and answer in request order. The
``valid`` bit is used only for spare selection and does not gate traffic.

Completion and release
----------------------

The completion unit queues completions from the tracker, sends them on the
completion port and releases the write's segments. A release walk follows the
links from the write's first segment, checks that each link names the write's
slot as owner with a non-zero ``refs``, and pushes the segment on its slice's
free list. A mismatch stops the walk and counts a sideband error.

Release must keep up with the 0.6 segments per cycle that the intake allocates
on the workload. A walk step waits for one link read of three to four cycles,
so one walk frees 0.25 to 0.33 segments per cycle. We run three interleaved
walks, which free 0.75 to 1.0 segments per cycle. Two walks would free 0.50 to
0.67, and at the average return of 3.5 cycles (0.57) the free lists would
drain slowly.

Registers and AHB-Lite slave
----------------------------

The AHB-Lite slave is the only logic on the fabric clock. It passes each access
to the register block through a four-phase request and acknowledge handshake
with two-stage synchronisers at both ends, and holds ``HREADYOUT`` low until
the answer returns. The register block lies outside the datapath reset, so
configuration, counters and BIST results survive a BIST run. The register map
is in the interface specification.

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
       last_segment [45:40], start_psn [39:16], write_id [15:0]
   * - Replica table (256x64)
     - 64
     - armed [63], deadline [62:55], retries [54:53], last_segment [52:47],
       acked [46:40], start_psn [39:16], epoch [15:8], node [7:0]
   * - Node table (256x34)
     - 34
     - valid [33], spare [32], route [31:0]

``acked`` counts the segments acknowledged, 0 to 64. ``armed`` means that a
pass has ended and ``deadline`` holds a valid wheel slot. For a free segment
only ``next`` is meaningful.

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
synchroniser. Every flop has a synchronous reset or none, because the ASAP7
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
* The register handshake must be closed before the core leaves reset. Otherwise
  the core would find an abandoned request still raised and answer it. The
  core-reset indication reaches the fabric slave within 3 fabric cycles
  (sampling and two stages, 3,750 ps), the slave drops its request at the next
  fabric edge, and the core's two-stage synchroniser sees the drop within
  2 core cycles. The worst case is 3,750 + 1,702 = 5,452 ps, or 6.4 core
  cycles, inside the 7 cycles (5,957 ps) of ``core_rst``.
* The core-reset indication is high for at least 5,957 ps, several fabric
  periods, which the fabric synchroniser cannot miss.

Fabric reset
------------

``ahb_hresetn`` is the slave's own synchronous reset, deasserted by the system
in step with ``fabric_clk``. It has no synchroniser and is timed as an AHB
input. The slave can then take a transfer in the first cycle after the reset
ends. In reset the slave drives ``HREADYOUT`` high with an OKAY response.

``ahb_hresetn`` must stay low for at least 2 fabric cycles. Every fabric flop
clears at the first edge. The second cycle keeps the request to the core low
for at least 2,500 ps, almost three core periods. The core's synchroniser sees
it fall with margin and lowers its acknowledge. After a reset the slave
raises no new request until it sees the acknowledge low, which keeps the
handshake clean whatever state the reset interrupted. The reset need not cover
the acknowledge's return, because the first access after reset simply waits
for it.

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
     - 0.0167 writes x 21.7 cycles
     - 36%
   * - Write table
     - 0.0167 writes x 2 cycles
     - 3.3%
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
so the chase rate computed in Transmit scheduler and egress is the limit, and
it leaves the required margin.

Tracker and wheel cycles
------------------------

The workload issues 0.6 / 36 = 0.0167 writes per cycle. For a write of *n*
segments and three live replicas, with ``a = ceil(n/4)`` acks per replica, the
tracker spends these cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Operation
     - Tracker issues
     - Cycles of each live replica table
   * - New write (table writes only)
     - 1
     - 1
   * - Pass end, one per replica
     - 3
     - 2
   * - Acks
     - 3a
     - 2a
   * - Completion (write table read)
     - 1
     -
   * - Total
     - 5 + 3a
     - 3 + 2a

On the workload ``a`` averages 9.37, which gives 33.1 issues and 21.7 replica
table cycles per write. The write table is written at intake and read at
completion (2 cycles per write, 4 with a redirect). The wheel spends one append
and one unlink per write, 4 cycles. Acks arrive at 0.47 per cycle for both
ports together, under the tracker's limit of one per cycle.

Short writes
------------

Short writes are limited by per-write costs, not by the ports. The tracker
issues 5 + 3a operations per write at one per cycle, and 256 write slots held
for a round trip of about 2,050 cycles allow 0.125 writes per cycle. Both limits
meet near 0.125 writes per cycle for writes of up to 4 segments.

.. list-table:: Sustained rate for short three-way writes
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
segments long. Its sustained rate is 1.5 egress segments per cycle, and the
block must reach at least 1.35, the same 10% allowance as the main target.

Write slots and retention buffer
--------------------------------

A write holds its slot and its segments from intake to completion, about 36
cycles of intake, up to 160 cycles of transmission while its streams share the
lanes, and the 2,000-cycle round trip, about 2,200 cycles in all. On the
workload that is 0.0167 x 2,200 = 37 slots of 256 and 0.6 x 2,200 = 1,320
segments of 2,048 (65%). Because slots are freed at completion and not at a
deadline, a long timeout costs no slots.

With four slices the buffer holds 1,024 segments, which the same hold time
fills at 0.47 segments per cycle. Four slices thus sustain about 1.4 to 1.5
egress segments per cycle. That is the figure the requirements give for four
slices.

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
   * - Egress buffers, 2 x 6 x 608
     - 7,296
   * - Egress port registers, 2 x 609
     - 1,218
   * - Rail registers, 2 x 512 with tags
     - 1,060
   * - Per-write state (links 16, list 8, live 4, done 4, three flags) x 256
     - 8,960
   * - Stream counts, free slot map, node valid and spare mirrors
     - 1,536
   * - Stream contexts and their address queues
     - about 2,400
   * - West and ack port registers
     - 870
   * - Intake, tracker and completion pipelines
     - about 2,400
   * - Counters, configuration, BIST and slice command registers
     - about 1,100
   * - AHB slave (fabric domain)
     - about 150
   * - Total
     - about 31,000

Scan needs 32 chains of at most 1,000 flops. The fabric flops take one chain of
their own, which leaves the core domain 31 chains and room for 31,000 flops. The
estimate is at that limit, which is about 3,000 flops above the planning
figure, because the design keeps the list number, live mask and flags of every
write in flops as well as the links and done mask. The flop count is
therefore reported from the first synthesis, and the stream contexts are the
first place to trim if it runs over.

BIST cycles
-----------

March C- on one background takes 10 operations per word, and we run a solid
and a checkerboard background, 20 operations per word. With one address
generator for all 256-word macros that is 5,120 cycles. The start synchroniser,
the 16-cycle idle wait, select and clear, the compare pipeline and the
hand-back add about 30 cycles. BIST takes about 5,150 core cycles from
``bist_start`` to ``bist_done``, against the limit of 25,000. The
initialisation walk then takes 256 more cycles before traffic resumes.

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
9 x 351.1 + 375.1). Synthesised cell area is not measured yet, and we estimate
it at 12,000 um2. At 63% starting utilisation the core is then
101,570 um2, which at 1.2:1 is about 349 x 291 um. The outline is fixed at RTL
freeze from the measured cell area, by the same calculation.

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
     - In the spine against the south tier, at the edge of their strip
   * - Tracker, wheel and membership macros
     - One row in the spine against the north tier, at the east end, about
       101 um long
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
     - On M5, in pin channels and end columns

The tiers cover most of the south edge, and buffers cannot sit on the macros,
so the ``core_clk`` pin is placed in the pin channel of slice 4, about 20 um
east of the middle, and its trunk rises through that channel into the spine.

Clock structure
---------------

The core clock runs from its pin up the slice 4 pin channel to the centre of
the spine and branches east and west along the spine. Taps run into every
strip's pin channel for the command and read registers, and to the end columns
for the port registers. The clock tree keeps every port register within 30 ps
of the mean arrival, because the port budgets count from that mean. The
insertion delay, about 335 ps from the pin, is the top level's to balance.
Clock gates sit at the root of each wide register group, such as the egress
buffer entries and the slice read registers.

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
