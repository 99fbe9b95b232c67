=====================
RTM design review
=====================

The architecture plan was reviewed before any design work, against the
requirements alone. Each finding was shown with a failing case, and the plan
was fixed before the specification was written. The table keeps each finding,
its fix or the reason for none, and the testbench run (``test=NAME``) or check
that covers it. The block specification gives the figures behind each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four-segment writes with a 4 us timeout. Slots were freed only when the
       wheel walk reached a write's deadline. Each was held about 4,700
       cycles and 256 slots carried only 0.65 egress segments per cycle.
     - high
     - Wheel lists are doubly linked. A completing write is unlinked at once
       and its slot freed. A slot is then held for the round trip only.
     - ``test=workload`` runs with a timeout of four round trips and measures
       the rate. Its last part fills every slot and the buffer with 256 writes
       right after the last completion, long before any deadline.
   * - R2
     - The workload allocates 0.6 segments per cycle, but one release walk
       freed fewer. The free lists drained and intake fell to about 0.5.
     - high
     - Several interleaved release walks, enough to free more than 0.6
       segments per cycle against the link return time. Link memory
       occupancy is in the budget.
     - ``test=workload`` reports the smallest free-segment count seen from the
       ports in each part of its window, which must stay stable.
   * - R3
     - Replica r0 of slot 5 was acked to PSN 103 of 107, the timer resent r0
       from 104, and a late ack for 107 completed the write. Release then
       overwrote links the resend still read and the slot was reused. The same
       held for a resend queued behind a port that was not ready.
     - high
     - The scheduler's ``write_busy`` flag per write, high while a stream of
       the write is queued or running. A write completes only when every live
       replica is acked and the flag is low, and an ack that finishes a
       replica stops its stream.
     - The message model (no segment freed while a stream reads it), and
       ``test=backpressure`` with a late final ack after a resend held at
       egress. The fix is only weakly observable at the ports. A completion
       that ignored the flag was not caught by any run, since the stop that
       the final ack sends ends the stream first.
   * - R4
     - The wheel appended write w behind tail x while the tracker updated x
       for an ack. Both read x and the later write-back dropped the other's
       change. Then w fell off the wheel or the ack was lost.
     - high
     - Wheel links and the per-write ``outstanding`` count live in flops.
       Wheel slot updates are read-modify-writes with the same forwarding as
       the tracker.
     - The pipeline model with the wheel operations in it, and
       ``test=redirect`` with acks every cycle on one write while its replicas
       and three other writes expire.
   * - R5
     - Egress ready dropped while grants were still in flight. Six segments
       beyond the one in the output register arrived, and a one- or two-entry
       skid buffer lost four.
     - medium
     - A six-entry buffer per lane, granted against credits.
     - ``test=backpressure`` toggles egress ready at random, the scoreboard
       checks every segment exactly once, and an assertion catches overflow.
   * - R6
     - Node 7 acked to s+40 and stopped. The fourth expiry moved the replica to
       spare node 12 under the same epoch and resent from s+41. Node 12
       never got s to s+40, and a late ack from node 7 was still accepted.
     - high
     - A redirect resets the acknowledged count to before the write's start.
       Acks and NAKs carry their source node, and one from another node or
       epoch is dropped and counted.
     - ``test=redirect`` checks that the spare receives the whole write and
       that a late ack from the old node moves the stale counter.
   * - R7
     - A core reset alone with a final ack in flight. The ack ports were ready
       during the initialisation walk, the tracker read the write table before
       the walk cleared it, and a pre-reset write freed segments onto lists
       that already held them.
     - high
     - Every core port stays not ready and the tracker, wheel and release stay
       idle until the walk ends. Acks to unused slots are dropped and counted.
     - ``test=core_reset`` offers acks and a descriptor during the walk that
       follows a core reset in traffic and checks that they are taken in the
       first open cycle.
   * - R8
     - The AHB master wrote in the first cycle after HRESETn rose. A reset
       synchroniser kept the slave in reset for two more edges. The slave missed
       the address phase and answered OKAY. HREADYOUT low in reset also broke
       AHB-Lite.
     - high
     - ``ahb_hresetn`` is the slave's own synchronous reset, without a
       synchroniser, timed as an AHB input. In reset HREADYOUT is high with
       OKAY.
     - ``test=fabric_reset`` writes and reads in the first cycle after
       ``ahb_hresetn`` rises, after a reset at each cycle of a read, a write
       and an ERROR, and checks HREADYOUT and HRESP during the reset.
   * - R9
     - BIST started with about 100 writes outstanding. The collars switched
       with the ports open, payload was lost, March data left under valid
       headers, and the tables kept the pattern.
     - high
     - BIST holds the datapath as a core reset does, and the walk runs again
       afterwards. BIST results lie outside that reset, and software reloads
       the membership.
     - ``test=bist`` starts BIST in traffic and checks the ports, the results
       and traffic after the walk.
   * - R10
     - Three streams per lane with a three-cycle link loop gave one candidate
       per cycle. Slice reservations and lane conflicts then left 1.60 to 1.80
       segments per cycle, and 1.43 with a registered link return.
     - high
     - Eight stream contexts per lane, each with a two-entry queue of
       upcoming segments filled by its link reads.
     - ``test=workload`` measures ``egress_per_cycle`` against 1.8 and
       reaches 1.984.
       Placed timing covers the link-to-scheduler path.
   * - R11
     - At four slices the core is about 262 x 219 um, and the spine is too low
       for a row of 42 um macros beside the buses.
     - medium
     - Below five slices the link, tracker, wheel and membership macros move
       into the tier rows.
     - The trial floorplan at the slice count that trial synthesis sets (not a
       testbench run).
   * - R12
     - With list links and done masks in the write table, a write cost about
       17 cycles of a single-port table, 2.5 table cycles per cycle at 0.15
       writes per cycle.
     - high
     - Wheel links and per-write counts in flops, the first address passed
       from the intake, and a workload of writes of 8 to 64 segments. The
       specification states a separate, lower bound for short writes.
     - ``test=workload`` and ``test=short``. The short-write rate measured
       (0.779 egress segments per cycle) is 83% of the specification's bound,
       which is an open item of the design.
   * - R13
     - East outputs need data 401 ps after the clock pin's edge, and the clock
       tree from the south edge takes about 335 ps.
     - medium, not a fault
     - No change. Port budgets count from the mean clock arrival at the port
       registers, and insertion delay is the top level's to balance. The port
       registers are kept within 30 ps of the mean.
     - Sign-off's clock and port-budget checks at every corner.
   * - R14
     - Case analysis holds the collar select in every mode, so its switching
       path is never timed.
     - medium
     - The select changes only while every macro of its strip is idle, and an
       assertion in the wrapper checks it.
     - ``test=bist`` and ``test=bist_fault`` run with that assertion active.
   * - R15
     - The plan fed the grid at a bump pitch that nothing states.
     - medium
     - The M9 straps are the block's supply pins and the analysis feeds each
       net over them, because the drop above them is the top level's share.
     - Sign-off's IR check at 3% per rail.

Second review
=============

A second reading of the plan against the requirements gave six more cases.
Each was run on the design as it then stood, as a directed case of
``test=plan``, and two of them changed the design.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A write is resent, completes on the first ack, and its slot goes to a
       new write to the same node and epoch. The ack of the resent copy then
       arrives. With the new write on another PSN range the range check drops
       it, but connections have their own PSN spaces, and on the same range the
       ack completed the new write's replica.
     - high
     - Each slot has an 8-bit generation, raised when a write takes it, kept
       in the write table and carried in every header and ack. An ack of
       another generation is stale. The route field is 24 bits to make room in
       the header, and an ack now reads the write table beside its replica
       table.
     - ``late_ack`` in ``test=plan``, which failed on the earlier design with
       both writes on PSN 1000.
   * - S2
     - Two replicas of one write end their passes a slot apart. The write
       rests on the earlier deadline, that replica is acknowledged, and the
       other's last segment is lost.
     - high
     - None needed. A visit that finds an unexpired replica puts the write
       back on the wheel at that replica's deadline.
     - ``later_deadline`` in ``test=plan``, resend within the expiry bound.
   * - S3
     - Two failed replicas of one write reach their fourth expiry in the same
       visit, and spare selection skipped only the replica's own node, so both
       could move to the same spare, or to a node that already held the write.
     - high
     - The spare search leaves out the current node of every live replica of
       the write. A second redirect of the same visit searches a slot later and
       sees the first one's new node. With no such spare the replica counts
       ``NO_SPARE`` and is resent to its node.
     - ``spare_pair`` in ``test=plan``, which failed on the earlier design.
   * - S4
     - The 64-bit payload sideband looked unused, so a host field such as the
       valid bytes of a partial last beat would be lost on every pass.
     - medium
     - None needed. The sideband's fields are ``last`` and ``last_byte``. The
       link entry keeps ``last_byte`` and every header carries it, and the
       other 57 bits are reserved.
     - ``last_byte`` in ``test=plan``, on first passes, resends and redirects.
   * - S5
     - Two release walks at four cycles a step free 0.5 segments per cycle
       against 0.6 allocated, which a short run does not show.
     - high
     - None needed. Four interleaved walks run, as the specification states.
     - ``recycle`` in ``test=plan`` allocates and frees every segment four
       times and measures 1.99 segments per cycle after two full recyclings.
   * - S6
     - A fabric reset during a register write cleared the request's address
       and data while the core synchroniser had already caught the request,
       so the core could write 0 to register 0.
     - high
     - None needed. The request's address, direction and data have no reset
       and are held while the request is high, so the access is done as
       requested or not at all.
     - ``fabric_cut`` in ``test=plan``, a reset at each cycle of a write to
       every RW register.
