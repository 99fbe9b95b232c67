The replay rules of the tracker and the timer wheel were model-checked in Murphi (rumur) before
their RTL was written. There are two models in ``model/``. ``messages.m`` follows a replicated write
message by message, from intake through transmission, acks, NAKs, loss, expiry, resend, redirect,
completion and release. ``pipeline.m`` follows the tracker and wheel pipelines cycle by cycle, with
the replica tables, the wheel slot table and the per-write flops. Both models run with
``make model`` (``model/run.sh``), which is not part of CI. The run fails on any error and prints the
state counts.

Message model
-------------

One write slot holds a write of two segments (PSN offsets 0 and 1) for two replicas. Replica 0
starts on node A, replica 1 on node B, and node S is the single spare. The retention buffer has
two segments, so the next write in the slot waits for the release walk. The network holds up to
two packets or acks in any order and may lose any of them. A node advances on an in-order packet,
may answer any packet with a cumulative ack (acks are coalesced, so an answer is never required)
and may answer a gap with a NAK. Timing is left open: the wheel may hand a listed write to expiry
at any point, any subset of its armed replicas may be due, and the membership table may or may not
have a spare.

The retry limit is cut from three to one. The fourth expiry of the specification then becomes the
second, and a single retry already takes a replica through a resend and then a redirect, which are
the two paths that the count selects between.

The model checks these properties in every state:

* Ownership: no segment is released while a stream still has it ahead of it (design review, R3),
  a stream never chases past the write's last segment, a slot is reused only when no stream,
  request, pass end or wheel entry refers to it, and the scheduler's busy count equals the
  streams and pending pass ends of the write.
* Data: a replica's acknowledged count never exceeds what its current node holds, and at
  completion every replica's current node holds the whole write, which covers the spare after a
  redirect (design review, R6).
* Order: no pass end, idle or expiry reaches the tracker for a write that has completed, no
  replica has two streams or two requests, and an armed replica has neither.
* Deadlock: from every reachable state every write can still complete and its segments return
  (a rumur liveness property), and a replica that waits for expiry is always held by the wheel.

A message that the receiving state does not expect is an assertion.

Left out of the message model:

* The epoch. With one spare and the current node excluded from spare selection, a replica never
  returns to a node it has left, so the node check alone separates its passes. Streams take the
  node and epoch from the replica entry, never from the epoch register.
* Late acks of an earlier write in the same slot. Every header carries the slot's generation and
  every ack returns it, so such an ack is stale whatever its PSN (``test=late_ack``). The model
  has one write per slot and no generation.
* A second spare, node table changes other than "no spare found", lanes, credits and the
  egress buffer, and the read latency of a granted segment (a granted read counts as done).

Pipeline model
--------------

The tracker and the wheel each run a four-stage pipeline on single-port macros: the entry is read
in cycle c, its data is registered in c+1, the new value is computed in c+2 and written back in
c+3. A table takes a new operation at most every two cycles and never in the cycle that an older
operation writes it back, so reads and writes alternate on each port. An operation that reads an
entry while an older operation on it is still in flight takes the older operation's result from
the write port, which is the only forwarding the design uses. The per-write flops (in use, done
mask, on-wheel flag, waiting requests) and the wheel's previous, next and list flops are read and
written in the modify stage, so operations see them in issue order.

The model's tracker issues one operation per cycle, with priority to pass ends, then expiries, then
acks, then new writes. A new write writes both replica entries. An ack is final (every segment
acknowledged) and a NAK asks for offset 1 onwards. The wheel takes appends and unlinks from a
four-entry queue, and walks the list that a tick selects by popping its head until it is empty.
The tracker holds issue while the queue lacks room for every operation in flight plus two. Each
cycle brings at most one new input: an ack or NAK, a pass end, a new write or a wheel tick.

The model checks that every modify stage sees exactly the value that all earlier operations left
in the entry (no lost update), that the tables and wheel slots hold every update once the
pipelines are empty, that every wheel list is well formed (linked both ways, length and tail
right, every linked write on the list that its flops name), that an armed replica stays held by
the wheel, and, as a liveness property, that every write can complete and both pipelines drain.

Two writes with two replicas do not finish within five minutes (over 44 million states), so the
model runs in two configurations. With one write and two replicas it covers acks, NAKs, pass ends
and expiries meeting on one write and on one replica back to back. With two writes and one replica
it covers appends, unlinks and pops on one wheel slot back to back, with a list of two writes.
Redirects and their spare request, the write table, the ack port merge, stale acks and a tick
arriving during a walk are left out.

The models keep the per-write state of the design they were written for: an in-use bit and a done
mask per write, a list number per write and a list length per wheel slot. The RTL holds the same
facts in less space. Its ``outstanding`` count is 0 for a free slot and otherwise 1 plus the live
replicas not yet done, the live mask sits in the replica tables, and the wheel links carry the
list number only at the ends of a list. The RTL pipeline also has one more stage and a different
issue order (section Tracker). The models therefore check the protocol rules and the forwarding
rule, not the RTL's encoding or its exact timing.

Sizes and results
-----------------

The figures are from ``model/run.sh`` with four threads.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
   * - messages
     - 1 slot, 2 replicas, 2 segments, 1 spare, 2 messages in flight, retry limit 1
     - 4,185,557
     - 34,467,210
     - 101 s
   * - pipeline, replicas
     - 1 write, 2 replicas, 2 wheel slots, 4-entry wheel queue
     - 132,670
     - 429,642
     - 4 s
   * - pipeline, lists
     - 2 writes, 1 replica, 2 wheel slots, 4-entry wheel queue
     - 275,028
     - 807,116
     - 8 s

Each rule that the models add to the contract can be switched off by a constant at the top of the
model. The run then switches each one off in turn, together with two deliberate faults, and fails
unless the expected counterexample is found. The whole run takes under three minutes.

Rules the RTL follows
---------------------

The models take the choice given here, or assume it where the item lies outside them (items 5 to
9). Where the RTL reaches the same end by another route, the item says so.

1. The scheduler keeps a write busy until the pass end of each of its streams has been accepted
   (``pass_valid`` and ``pass_ready``), so the write cannot complete between a pass end and its
   arming. In the RTL this is ``write_busy``, which the tracker reads directly.
2. An unlink withdraws a write that the wheel has taken off its list for expiry but not yet
   handed over. An expiry that the tracker took before the unlink and that finds the write no
   longer in use when it is applied is dropped.
3. A done replica is never armed. A pass end for a done replica leaves it disarmed, and a NAK for a
   done replica requests no stream. The RTL counts such a NAK under ``NAKS``.
4. The tracker sees an idle event two cycles after it arrives, in the modify stage, after every
   operation issued in the same or an earlier cycle. The RTL has no idle events in the tracker. A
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
9. Spare selection excludes every node that a live replica of the write has, so two replicas of
   one write never share a spare (``test=spare_pair``). The message model has one spare and cannot
   show this.

Counterexamples
---------------

Each scenario below is a failing run of the model with the rule named in its title switched off.
Not all of them can be provoked from the ports, and the testbench does not run each as a directed
case (design review, R3). Writes have two segments, PSN s and s+1 (offsets 0 and 1). Replica 0
sends to node A and replica 1 to node B.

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

No forwarding (pipeline)
  1. The pass end of replica 0 issues in cycle c. It reads the replica 0 entry and writes it back
     armed in c+3.
  2. An ack or NAK for replica 0 issues in c+2 and reads the entry before that write.
  3. Without forwarding from the write port, its modify stage in c+4 works on the unarmed entry.
     A NAK then requests no resend and writes the entry back unarmed, so the replica is never
     resent.

Idle ahead of an operation in flight (rule 4, pipeline)
  1. The final ack of replica 1 issues in cycle c, with replica 0 already done.
  2. The pass end of replica 1 is accepted in c+2, and the count of the write reaches zero.
  3. In c+2 the ack's modify stage sets replica 1 done but still sees the count as one. If the
     idle event is taken at once, it completes the write in the same cycle.
  4. The pass end's modify stage in c+4 finds a free slot.
