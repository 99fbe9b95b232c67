The replay rules of the tracker and the timer wheel were model-checked in Murphi (rumur) before
their RTL was written, and the models have since been brought up to the slot generation, the
spare search that leaves out every node of the write and the tracker's issue rule for different
slots. There are two models in ``model/``. ``messages.m`` follows replicated writes message by
message, from intake through transmission, acks, NAKs, loss, expiry, resend, spare search,
redirect, completion, release and the next write in the same slot. ``pipeline.m`` follows the
tracker and wheel pipelines cycle by cycle, with the write table, the replica tables, the wheel
slot table and the per-write flops. Both models run with ``make model`` (``model/run.sh``), which
is not part of CI. The run fails on any error and prints the state counts.

Message model
-------------

One write slot holds a write of two segments (PSN offsets 0 and 1) for two replicas, and the
slot is taken again by the next write once the first completes. Replica 0 starts on node A,
replica 1 on node B, and node S is a spare that both can reach. The retention buffer has two
segments, so the next write in the slot waits for the release walk. The network holds up to two
packets or acks in any order and may lose any of them, and messages of a write may still be in
it when the next write takes the slot. A node advances on an in-order packet, may answer any
packet with a cumulative ack (acks are coalesced, so an answer is never required) and may answer
a gap with a NAK. A packet of an earlier write may draw an ack of everything up to it, under that
write's generation. Timing is left open: the wheel may hand a listed write to expiry at any
point, any subset of its armed replicas may be due, and the membership table may or may not have
S as a spare when a search is answered.

The retry limit is cut from three to one. The fourth expiry of the specification then becomes the
second, and a single retry already takes a replica through a resend and then a redirect, which are
the two paths that the count selects between.

A replica past its retries asks for a spare only while no other search runs. The search leaves
out the node of every live replica of the write, done ones included, and the redirect applies
when the answer comes back only if the replica is still not done and not armed. A replica that
finds the search taken stays armed, and the write goes back on the wheel.

The generation is kept as one bit per message, set when the message belongs to a write older
than the one in its slot, because the tracker only compares generations. A slot is not taken
while a message two writes old is still in the network. This stands for the 256 writes after
which the 8-bit generation repeats, where the specification allows a late ack to be taken.

The model checks these properties in every state:

* Ownership: no segment is released while a stream still has it ahead of it (design review, R3),
  a stream never chases past the write's last segment, a slot is reused only when no stream,
  request, pass end, spare search or wheel entry refers to it, and the scheduler's busy count
  equals the streams and pending pass ends of the write.
* Data: a replica's acknowledged count never exceeds what its current node holds of the write in
  the slot, and at completion every replica's current node holds the whole write, which covers
  the spare after a redirect (design review, R6) and a late ack of the write before.
* Order: no pass end, idle, expiry or spare answer reaches the tracker for a write that has
  completed, no replica has two streams or two requests, an armed replica has neither, and a
  replica that waits for a spare has no stream, request or pass end.
* Nodes: two live replicas of one write are never on the same node.
* Deadlock: from every reachable state every write can still complete and its segments return
  (a rumur liveness property), and a replica that waits for expiry is always held by the wheel.

A message that the receiving state does not expect is an assertion.

Left out of the message model:

* The epoch. With one spare and the nodes of the write left out of spare selection, a replica
  never returns to a node it has left, so the node check alone separates its passes. Streams take
  the node and epoch from the replica entry, never from the epoch register.
* A second spare, a spare that is the descriptor's node of another replica, node table changes
  other than the spare flag of S, and searches of other writes. With one slot, the search is
  taken only by the other replica of the same write.
* Lanes, credits and the egress buffer, and the read latency of a granted segment (a granted read
  counts as done).

Pipeline model
--------------

The tracker pipeline is modelled with the RTL's timing. An operation issues in cycle *c*, the
macros sample its read in *c+1*, the read register takes the data in *c+2*, the new entries are
computed in *c+3* and written back in *c+4*. Each table is a single-port macro indexed by write
slot. The write table holds the slot's generation, and each replica table holds ``acked``,
``armed`` and ``deadline`` of one replica.

.. list-table:: Tables of each operation
   :header-rows: 1

   * - operation
     - reads
     - writes
   * - new write
     - write table
     - write table (generation raised), every replica table
   * - ack or NAK of replica *r*
     - write table, replica table *r*
     - replica table *r*
   * - pass end of replica *r*
     - replica table *r*
     - replica table *r*
   * - expiry
     - every table
     - every replica table

An operation may not issue in the cycle after one on the same slot that uses one of its tables,
and never reads a table whose write-back falls in its read cycle. Two operations on different
slots may use one table in consecutive cycles. The read register takes the table's last write
data when that write was for its own slot. This is the only forwarding the tracker uses. The
per-write flops (in use, done mask, on-wheel flag, waiting requests) are updated in the modify
stage, so operations see them in issue order. The RTL updates them one cycle later and forwards
the last update, which gives the same order.

The model's tracker issues at most one operation per cycle, in the RTL's order: a new write, an
expiry, a pass end, then an ack or NAK. A source that cannot issue because its tables are busy
holds back the sources below it. In any cycle the ack may instead be urgent, which the model
leaves open: it then comes first and holds back the others while its tables are busy. This
stands for the RTL's forced ack, whose age the model does not count. An ack is final (every segment acknowledged), a NAK asks for
offset 1 onwards, and a late ack is a final ack of the write before in the slot. A write
completes in the modify stage of its last ack, or when its idle event is taken three cycles
after it arrives, once no pass end of the write is still before its modify stage. The wheel
takes appends and unlinks from a four-entry queue on every other cycle, and walks the list that
a tick selects by popping its head until it is empty. An unlink of a write that waits in the
expiry register withdraws it, and the tracker holds an expiry back while an unlink is queued.
An operation that may add a wheel request issues only while the queue has room for it, for every
such operation before its modify stage and for every idle event on its way. Each cycle brings at
most one new input: an ack or NAK, a pass end, a new write or a wheel tick.

The model checks that every modify stage sees exactly the value that all earlier operations left
in the entry of each table it reads (no lost update), that a matched ack carries the generation
of the write in the slot, that the tables and wheel slots hold every update once the pipelines
are empty, that every wheel list is well formed (linked both ways, length and tail right, every
linked write on the list that its flops name), that an armed replica stays held by the wheel,
and, as a liveness property, that every write can complete and both pipelines drain.

Once the macro holds a table's last write, the model forgets the forwarding register, which then
gives what the macro gives. The two generation values are a scalarset, so a state and its mirror
count once.

Two writes with two replicas do not finish within five minutes (27 million states explored
and 8 million still queued when the time ran out), so the model runs in two configurations. With one write and two replicas it covers acks, NAKs, late acks, pass ends, new
writes and expiries meeting on one write and on one replica back to back, including a late ack
right behind the new write of its slot. With two writes and one replica it covers operations of
different slots back to back on one table, and appends, unlinks and pops on one wheel slot back
to back with a list of two writes. That configuration has no late acks.

Left out of the pipeline model:

* Redirects, the spare search and the write table's redirected bits, which the message model
  covers.
* Completions as operations of their own with the commit-stage checks of the RTL, the stream
  request queue and its output register, and the completion picker.
* The ack port queues and their alternation, the one-cycle delays before a new write or an
  expiry may issue, and a tick that arrives during a walk. The queues add two rules that the
  model does not hold. An entry notes a pass end of its replica that issues while it waits, and
  such a NAK only raises ``acked``, so a NAK acts on its replica as it stood when the port took
  it; the message model's tracker, which takes each ack or NAK at once, assumes this of the
  ports. And an entry is forced 31 cycles after its transfer, which the model leaves open as the
  urgent ack above.
* The RTL wheel's link encoding and its two-entry hand-over queue. The model keeps a list number
  per write and one expiry register.

The models keep the per-write state of the design they were written for: an in-use bit and a done
mask per write, a list number per write and a list length per wheel slot. The RTL holds the same
facts in less space. Its ``outstanding`` count is 0 for a free slot and otherwise 1 plus the live
replicas not yet done, the live mask sits in the replica tables, and the wheel links carry the
list number only at the ends of a list. The models therefore check the protocol rules, the issue
rule and the forwarding rule, not the RTL's encoding.

Sizes and results
-----------------

The figures are from one run of ``make model`` with two threads (``MODEL_THREADS``, default 2),
on commit 4b58cfb with the models as this document describes them. Each run must end within five
minutes. The whole run took 13 minutes.

.. list-table:: Design runs
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
   * - messages
     - 1 slot taken by successive writes, 2 replicas, 2 segments, 1 shared spare, 2 messages in
       flight, retry limit 1
     - 3,026,390
     - 21,338,956
     - 136 s
   * - pipeline_replicas
     - 1 write, 2 replicas, late acks, 2 wheel slots, 4-entry wheel queue
     - 1,117,678
     - 7,629,232
     - 130 s
   * - pipeline_lists
     - 2 writes, 1 replica, no late acks, 2 wheel slots, 4-entry wheel queue
     - 3,241,986
     - 18,478,572
     - 265 s

Each rule that the models add to the contract can be switched off by a constant at the top of the
model. The run then switches each one off in turn, together with three deliberate faults, and fails
unless the expected counterexample is found. The counts are those at which the error was found,
and they vary a little between runs because the search is threaded.

.. list-table:: Fault runs
   :header-rows: 1

   * - run
     - constant
     - error found
     - states
     - rules fired
     - time
   * - messages_idle_first
     - ``PASS_BEFORE_IDLE: false``
     - pass end for a write that has completed
     - 2,943
     - 9,770
     - 0 s
   * - messages_expiry_after_unlink
     - ``UNLINK_CANCELS_EXPIRY: false``
     - expiry for a write that has completed
     - 14,811
     - 60,822
     - 0 s
   * - messages_done_armed
     - ``DONE_NEVER_ARMED: false``
     - stream chases past the last segment
     - 33,295
     - 143,490
     - 1 s
   * - messages_redirect_keeps_progress
     - ``REDIRECT_KEEPS_ACKED: true``
     - acknowledged segments are held by the replica's current node
     - 7,197
     - 26,743
     - 0 s
   * - messages_complete_while_busy
     - ``COMPLETE_WHILE_BUSY: true``
     - a free slot holds nothing
     - 6,585
     - 24,320
     - 0 s
   * - messages_no_generation
     - ``GENERATION_CHECK: false``
     - acknowledged segments are held by the replica's current node
     - 34,782
     - 155,268
     - 1 s
   * - messages_spare_own_node
     - ``SPARE_SKIPS_SIBLINGS: false``
     - two live replicas of one write never share a node
     - 189,845
     - 1,054,143
     - 4 s
   * - messages_searches_at_once
     - ``ONE_SEARCH_AT_A_TIME: false``
     - two live replicas of one write never share a node
     - 149,468
     - 830,946
     - 3 s
   * - pipeline_no_forwarding
     - ``NO_FORWARDING: true``
     - write table update lost
     - 780
     - 1,858
     - 0 s
   * - pipeline_idle_early
     - ``IDLE_IN_ORDER: false``
     - pass end for a free write slot
     - 349,645
     - 1,492,474
     - 6 s
   * - pipeline_pass_ahead
     - ``PASS_BEHIND_CHECK: false``
     - pass end for a free write slot
     - 280,414
     - 1,100,280
     - 5 s
   * - pipeline_same_slot
     - ``SAME_SLOT_SPACING: false``
     - write table update lost
     - 1,145
     - 3,640
     - 0 s
   * - pipeline_forward_any_slot
     - ``FORWARD_BY_SLOT: false``, lists configuration
     - replica entry update lost
     - 74,491
     - 255,602
     - 1 s
   * - pipeline_ack_without_generation
     - ``ACK_READS_WRITE_TABLE: false``
     - late ack of an earlier write taken
     - 1,568
     - 6,234
     - 0 s

Rules the RTL follows
---------------------

The models take the choice given here, or assume it where the item lies outside them (items 5, 6
and 8). Where the RTL reaches the same end by another route, the item says so.

1. The scheduler keeps a write busy until the pass end of each of its streams has been accepted
   (``pass_valid`` and ``pass_ready``), so the write cannot complete between a pass end and its
   arming. In the RTL this is ``write_busy``, which the tracker reads directly.
2. An unlink withdraws a write that the wheel has taken off its list for expiry but not yet
   handed over. An expiry that the tracker took before the unlink and that finds the write no
   longer in use when it is applied is dropped.
3. A done replica is never armed. A pass end for a done replica leaves it disarmed, and a NAK for a
   done replica requests no stream. The RTL counts such a NAK under ``NAKS``.
4. The tracker sees an idle event three cycles after it arrives, in the modify stage, after every
   operation issued in the same or an earlier cycle, and a write does not complete while a pass
   end of it is still before its modify stage. The RTL has no idle events in the tracker. A
   completion reads ``write_busy`` and checks, at its commit stage, the stream requests in the
   tracker's queue and those handed over in the last two cycles, a pass end still on its way
   through the pipeline, and a spare search for the write.
5. A write never looks idle to the tracker between the acceptance of a stream request and the
   moment the scheduler counts the stream. In the RTL ``write_busy`` rises in the cycle after the
   acceptance, and the tracker covers that cycle with its record of the requests handed over.
6. A stream request takes node and epoch from the replica entry. Only a new write or a redirect
   uses the epoch register.
7. No operation may act on the redirected replica entry as it was before the redirect. The RTL
   keeps issuing while a spare search runs, and the redirect reads the entry again and applies only
   if the replica is still live, not done, not armed and on the node it left.
8. A deadline counts as reached when (now - deadline) mod 256 is below 128, so ``TIMEOUT`` acts
   as at most 127. A slot that comes up while the wheel still walks an earlier list is not skipped.
   The walk trails ``now`` and walks every list in turn.
9. Spare selection leaves out every node that a live replica of the write has, done replicas
   included, so two replicas of one write never share a node (``test=spare_pair``).
10. One spare search runs at a time. A replica due for a redirect while a search runs, its
    sibling's included, stays armed and is examined again a slot later, so its search sees the
    node that the first one moved to. The node list is taken when the search is asked for, and it
    is still right when the answer comes back because only redirects move a replica.
11. A new write raises the generation of its slot, and every header carries it. An ack or NAK of
    another generation is stale, whatever its node, epoch and PSN, so a slot may be taken again
    while acks of its last write are still on their way (``test=late_ack``).
12. The tracker may issue on one table in consecutive cycles for different slots, never for the
    same slot, and never reads a table in the cycle of its write-back. The read register takes
    the table's last write data only for a read of the same slot. The last write then always
    belongs to the operation issued two cycles before on that slot, because the operation between
    them, if any, has not reached its modify stage.
13. Acks and NAKs read the write table for the generation, so two acks of one write issue at
    least two cycles apart, and a late ack two cycles behind the new write of its slot takes the
    new generation from the last write data and is stale.

Counterexamples
---------------

Each scenario below is a failing run of the model with the rule named in its title switched off.
Not all of them can be provoked from the ports, and the testbench does not run each as a directed
case (design review, R3). Writes have two segments, PSN s and s+1 (offsets 0 and 1). Replica 0
sends to node A and replica 1 to node B. None of the design runs found a rule of the RTL or of the
specification wrong.

Idle before pass end (rule 1)
  1. Replica 0 sends s and s+1, and its stream ends. Its pass end waits for ``pass_ready``.
  2. Replica 1 sends s and s+1. Its stream ends, the write's count reaches zero and the idle event
     is taken. Replica 0 has not acknowledged yet, so nothing completes.
  3. Node A acks s+1 (replica 0 done), then node B acks s+1 (replica 1 done). The count is zero, so
     the write completes and its slot is freed.
  4. The pass end of replica 0 is now accepted for a free slot. Had the slot been reused, it would
     arm replica 0 of the new write while that replica's first stream runs.

Expiry after unlink (rule 2)
  1. Both replicas send s and s+1 and end their passes. The write is on the wheel.
  2. Node B acks s+1 (replica 1 done).
  3. The wheel reaches the write's slot and takes it off the list for expiry, while the tracker is
     busy and leaves ``expiry_ready`` low.
  4. Node A acks s+1. The write completes, the tracker still has it on the wheel and sends an
     unlink, and the wheel finds it on no list.
  5. The tracker then takes the expiry for a freed, and possibly reused, slot.

Done replica armed by a late pass end (rule 3)
  1. Replica 1 sends s and s+1. Node B gets s+1 first and NAKs s, then gets s.
  2. The pass end arms replica 1, and its expiry resends from offset 0.
  3. The resend delivers s+1, node B acks s+1, and replica 1 is done. The stop finds no stream,
     because the resend has already granted its last segment.
  4. The pass end of the resend is accepted and arms the done replica.
  5. The late NAK for s arrives. Acked stays at 2, and since the replica is armed the tracker
     requests a stream from segment 2, past the last segment. With 64 segments the 6-bit
     ``from_segment`` wraps to 0 and the whole write is sent again.

Redirect that keeps progress (design review, R6; deliberate fault)
  1. Replica 1 sends s and s+1. Node B acks s only.
  2. An expiry resends from s+1 and a second expiry redirects replica 1 to node S.
  3. If acked is not reset, the spare stream starts at s+1 and node S never receives s. The run
     shows that the acknowledged count then exceeds what node S holds.

Completion while busy (design review, R3; deliberate fault)
  1. Both replicas send s and s+1, and nodes A and B ack s+1 while both pass ends still wait.
  2. If completion ignores the busy count, the slot is freed and its release walk starts while
     the pass ends are outstanding. The run fails on the first state with a free slot and a
     nonzero count.

Late ack of the write before (rule 11)
  1. Both replicas of the first write send s and s+1. Node A acks s and then s+1. Node B acks s,
     and that ack stays in the network.
  2. Node B acks s+1, which arrives first. The write completes and its segments are released.
  3. The next write takes the slot, to the same nodes with the same PSNs.
  4. Without the generation, the late ack of s from node B is taken for the new write. Replica 1
     counts s as acknowledged while node B holds none of the new write, so a resend would skip s.

Spare on a sibling's node (rule 9)
  1. Both replicas go unacknowledged, and their expiries use up the retries.
  2. Replica 0 is redirected to node S.
  3. The search for replica 1 leaves out only node B, its own, and also answers node S. Both
     replicas now sit on node S, so the write has one copy less than its live mask says.

Two searches at once (rule 10)
  1. Both replicas use up their retries, and one expiry finds both due.
  2. If each asks for a spare in that visit, both searches take the node list as the expiry read
     it, with neither replica on node S.
  3. Both answers give node S, and both replicas move there.

Pass end ahead of the completion (rule 4, pipeline)
  1. The final acks of replica 0 and replica 1 issue two cycles apart, since both read the write
     table.
  2. The pass end of replica 1 issues while the second ack is in its read register, and the
     write's busy count reaches zero.
  3. The second ack's modify stage sets replica 1 done. If it completes the write at once, the
     pass end's modify stage two cycles later finds a free slot.

Idle ahead of an operation in flight (rule 4, pipeline)
  1. The final acks of both replicas complete their replicas while the pass end of replica 1 still
     waits in its register.
  2. The pass end issues, and the write's count reaches zero.
  3. If the idle event is taken at once, the write completes before the pass end has entered the
     pipeline, and the pass end's modify stage finds a free slot.

Same slot back to back (rule 12, pipeline)
  1. A new write issues in cycle c. It reads the write table in c+1 and writes the raised
     generation back in c+4.
  2. A late ack of the write before, for the same slot, issues in c+1 and reads the write table in
     c+2.
  3. In c+3 the read register finds no last write of the slot, because the new write computes its
     entry in that cycle. The ack's modify stage sees the old generation, which its own matches,
     and the run reports the lost update.

Forwarding from another slot (rule 12, pipeline)
  1. A new write for slot 0 issues in cycle c and writes replica table 0 in c+4.
  2. A second final ack for slot 1 issues in c+2 and reads replica table 0 in c+3.
  3. If the read register took the last write data of the table whatever its slot, the ack of
     slot 1 would work on the fresh entry of slot 0 and write it back as its own.

No forwarding (pipeline, deliberate fault)
  1. A new write issues in cycle c and writes the raised generation back in c+4.
  2. A late ack of the write before, for the same slot, issues in c+2 and reads the write table
     in c+3, before that write.
  3. Without forwarding, its modify stage in c+5 sees the old generation, and the late ack would
     be taken for the new write.

Ack without the write table (rule 13, pipeline)
  1. A late ack of the write before arrives while the new write of its slot is in the pipeline.
  2. It issues after the new write, and its modify stage finds the slot in use.
  3. If the ack does not read the write table, nothing tells it from an ack of the new write, and
     it completes replica 0 of the new write.
