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

Review of the changed tracker rules
===================================

The tracker rules changed after the second review. Each slot got a generation,
a spare search leaves out the nodes of every live replica of the write,
operations on different slots may use one table in consecutive cycles, and
every ack reads the write table. These rules were reviewed again against the
requirements, both specifications and the RTL, with every case worked through
the RTL cycle by cycle. The RTL was frozen by then, so each fix was first a
statement in the specifications. The directed cases named below
run at the end of ``test=plan`` (each also alone by its name). T4 and T8 needed
an RTL change, which came later and adds no logic.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Every slot's generation starts again at 0 after a core reset or BIST.
       A write in slot 0 to node 2 is lost by BIST while its final ack is in
       the network. The first write in slot 0 afterwards goes to node 2 under
       the same epoch with the same PSNs, carries generation 1 again, and the
       late ack completes it although node 2 never acknowledged it.
     - medium
     - Software writes an ``EPOCH`` value that no header before the reset
       carried after every core reset and BIST run, before new descriptors,
       so acks from before count as stale. The interface specification states
       this rule, the limit of the generation across a reset, and the outcome
       when the epoch is kept.
     - ``reset_generation``: BIST and a core reset with a new epoch (the late
       ack counts under ``STALE``, no completion), and a core reset with the
       epoch kept (the ack completes the new write, as stated).
   * - T2
     - A replica at its fourth expiry waits for its spare search and then for
       room to queue the redirect, which lasts as long as egress holds the
       streams ahead of it. It is not armed meanwhile. A NAK from the old node
       restarted nothing, and a final ack dropped the redirect with no count
       after the search pointer had moved. The interface specification called
       such a replica armed and gave no outcome for either meeting.
     - medium
     - A replica is armed from the time the tracker takes its pass end until
       an expiry, a NAK restart or its final ack, and not while its redirect
       is pending. The interface specification gives the outcome of a NAK and
       of a final ack against a pending redirect, of a NAK against a pass end
       and of a NAK against an expiry, and the next search starts after the
       node that a dropped redirect picked.
     - ``pending_redirect``: every stream context filled with egress held, so
       that the redirect waits. A final ack from the old node (no pass, no
       count, the write completes, the next search takes the following spare),
       and a NAK taken before the expiry and applied after it (no resend, then
       the redirect from segment 0).
   * - T3
     - Writes A, due for its first resend, and B, due for a redirect, rest on
       one list in that order. Every expiry holds the spare channel from issue
       to commit, so B's expiry two cycles later found it taken although no
       search ran, and B's redirect came one slot after A's resend.
     - low
     - A redirect due in an expiry that issues up to four cycles after another
       expiry waits one slot, and on a list of many expiring writes it can wait
       several. Holding the channel only for an exhausted replica would need an
       RTL change, and the delay costs no data.
     - ``deferred_redirect``: 611 cycles from A's resend to B's redirect at a
       slot of 600 cycles.
   * - T4
     - A ``NODE_COMMAND`` write that clears the flags of the node that a running
       search picks, taken in the cycle that fetches the node's group or the
       next, makes the membership assertion ``spare_is_spare`` fail, although
       the specification allows the change.
     - low
     - Fixed. The assertion now compares with the flags of the cycle that
       fetched the node's group, two cycles before the answer leaves. The
       synthesised netlist is unchanged.
     - ``spare_fetch``: a command clearing the only spare, written one cycle
       later in each round, until a search fetches the spare's group in the
       cycle the command lands and moves the replica there. The assertion of
       release 1.0 fails in that round.
   * - T5
     - A redirect waits for queue room after its search picked node N.
       Software then clears N's flags and the ``NODE_COMMAND`` completes. The
       redirect still moves the replica to N, because it never reads the flags
       again.
     - low
     - A pending redirect applies the node that its search picked, and only
       searches that start after the command use the new flags.
     - ``pending_redirect``: node 252 loses its flags while the redirect waits,
       and the replica moves there.
   * - T6
     - ``RESENDS`` counted a resend when the scheduler took it, not at the
       expiry. With egress held the counter lagged the expiries, and a resend
       that a final ack withdrew from the queue was never counted.
     - low
     - ``RESENDS`` counts a resend when its stream starts, and a resend that a
       final ack cancels before then is not counted.
     - ``pending_redirect``: ``RESENDS`` read with three resends waiting behind
       held egress, one of which its final ack then cancels.
   * - T7
     - The slot is freed when the write completes in the block, before its
       completion leaves. With ``cpl_ready`` low a duplicate final ack counted
       as ``UNUSED``, and a new descriptor could take the slot while the
       earlier completion still waited. The specification did not say when a
       slot is in use.
     - low
     - A slot is in use from the record of its write until the block completes
       it, at the latest when the completion is offered, and a new write may
       take it while that completion waits. The testbench's reference model
       keeps a slot until the completion transfer and is stricter than this.
     - ``early_free``: a duplicate final ack while the completion waits counts
       under ``UNUSED``, and the next descriptor takes the slot before the
       completion leaves.
   * - T8
     - Acks to slots 3 and 4 on replica table 0 issued in consecutive cycles,
       which the block specification's rule of one use per table every two
       cycles forbids. With every ack reading the write table, that rule would
       leave 0.467 acks per cycle against the workload's 0.47. The wheel
       request queue has four entries, not two.
     - low
     - Fixed. The block specification gives the issue rule as the RTL has
       it, the redone cycle and occupancy tables (write table 52%, each live
       replica table 38%) and the queue depth, and the header comment of the
       tracker RTL now states the same rule.
     - ``test=workload`` measures 1.987 egress segments per cycle with every
       ack reading the write table. The use of one table in consecutive cycles
       cannot be seen at the ports. The tracker's assertions ``table_spacing``
       and ``table_port`` check the rule in every run.

Hand-off review of release 1.0
==============================

Release 1.0 was read as the chip team's integrator would read it, target by target,
against the requirements, the locked limits and the hand-off views, and a clean checkout
of it was signed off on a second machine of the same kind. Each finding below was shown on
the release itself. Release 1.1 fixes each at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The 38 M7 bands of 50 tracks held 1,900 of the die's 5,716 M7 tracks,
       33.24%, six tracks short of the third owed to the top level. The floorplan
       check passed any share above 30%.
     - medium
     - Bands of 51 tracks at the same pitch, 1,938 tracks (33.9%). The floorplan
       check counts the tracks inside the bands on the layout's track grid and
       fails below a third.
     - ``make check`` (``m7_share``), which also fails release 1.0's bands as a
       bad case; ``make check-final``; the LEF read-back.
   * - H2
     - BIST-mode IR drop read 2.72% on VSS against 1.55% on VDD, at a tap cell on
       the core's east edge. The M7 pair after the last band had room for its
       VDD strap only, and the last VSS strap on M5 stood 2 um in, so the east
       edge drew its ground current sideways from 9 um away.
     - medium
     - M7 pairs 0.5 um apart and 0.5 um after each band, so that the last pair
       fits, one more pair in the west margin, and an M5 offset that puts a VSS
       strap at the east edge. VSS 1.54% and VDD 1.50% in BIST mode.
     - ``make ir-check`` and the sign-off IR check; run record "M7 bands, the
       ground grid at the east edge and the macro margin".
   * - H3
     - The SRAM models chose a fault by macro type, and the checks compared the
       type's bits. With ``bist_fail`` bits 4 and 9 swapped, or a slice's four
       data macros ORed into one bit, every run still passed.
     - medium
     - A fault is chosen by instance, and each run expects exactly that
       instance's bit from the interface specification on the port and on the
       AHB-Lite registers.
     - ``make bist-macro-check``: all 47 instances alone on the RTL, and a copy
       of the RTL with bits 4 and 9 swapped, which must fail on both;
       ``make bist-check``: 12 instances, every type and slice, on the routed
       netlist.
   * - H4
     - The 30 ps that every functional macro path must keep was read only from
       the flow's two worst slacks at SS with the layout constraints. Two trial
       layouts of release 1.1 ended at 22.8 ps into a data macro and 17.6 ps out
       of one while the flow passed.
     - high
     - The repairs of the clock tree, route and post-route stages keep the
       margin on every path into or out of a macro (30 ps more setup
       uncertainty on the clock pins that capture them while they run).
     - ``make check-macros``: func constraints, the final SPEF, SS, TT and FF,
       failing on a late macro clock.
   * - H5
     - The clock check centred the port registers on their own mean arrival,
       while the port budgets count from the mean over all registers, so a
       uniform shift of every port register passed. It read 22.0 ps at SS where
       sign-off read 23.2 ps.
     - low
     - The check centres on the mean arrival of all registers of the clock.
     - ``make check-clocks``, with every port register shifted by 50 ps as a
       bad case; the README gives the sign-off's figure beside it.
   * - H6
     - Mutant 27, which leaves pass end queue entry 3 out of a write's busy
       flag (the hazard of R3), survived with no check of the hazard, and the
       catch of mutant 26 depended on the runs ahead of it.
     - medium
     - Assertion ``complete_after_pass_end`` in the tracker. No directed case
       holds a finishing write in entry 3 long enough, so the property is
       proved on the scheduler by k-induction. Mutant 26 gets a case of its
       own. T4 and T8 are fixed in the same RTL change, which adds no logic.
     - ``make formal``, with mutant 27's change as the bad case;
       ``stale_unlink`` and ``spare_fetch`` in ``test=plan``; the netlist is
       byte for byte that of release 1.0.
   * - H7
     - ``make signoff`` on a clean checkout on a second machine of the same kind
       ended SIGNOFF FAIL: the constraint audit of each mode ran past its hour
       at SS, most of it in per-port work over the 2,059 ports.
     - high
     - Every sign-off time-out is tripled (``patience = 3``). The SDC's own
       procedures take under a second once the timing graph is built, so none
       was changed.
     - The run of record gives the duration of each check.
   * - H8
     - The hand-off Liberty set had func at SS, TT and FF and shift at FF only,
       while the top signs off all three modes at both corners.
     - medium
     - Models of bist at SS and FF and of shift at SS added, each written in a
       session of its own corner.
     - ``make handoff-check`` reads back each of the seven models in its own
       mode and corner, and fails on a model read at the wrong corner.
   * - H9
     - Case analysis in the func and bist constraints leaves the BIST collar
       select path untimed in sign-off; only the layout constraints timed it.
     - low
     - A check on the final layout holds it to its two-cycle bound, which the
       RTL gives and the assertion ``select_while_idle`` checks, and to hold.
     - ``make check-macros`` (``collar_select``), failing on a slow select wire.
   * - H10
     - The README gave 311.7 mW of macro power "at the specification's
       figures", which total 155.5 mW; it named a release tag that no
       checkout of main carries; and a synthesis tool setting stood in the
       Makefile.
     - low
     - The power record states that sign-off adds the configured macro power
       to the Liberty's own, and gives the block's power at the specification's
       figures. Each release is named by its commit. The setting is in the
       synthesis script under ``tools/``.
     - Run record of the whole sign-off of release 1.1; README.

Review of clock gating for release 1.2
======================================

The power report of release 1.1's sign-off gives the cells 61.1 mW on the workload at
TT, of which the flops draw 29.8 mW and the clock tree buffers 13.0 mW. Only 25 clock
gates served the 30,068 flops, so about 16,000 flops in the wheel, the scheduler, the
tracker, intake, the read rails and the small units were clocked in every cycle whether
they loaded or not. Release 1.2 gates the register groups that load on an enable,
through ``rtm_clock_gate``, and sizes the clock tree's leaf buffers to their load. The
plan was reviewed against the requirements, the locked limits and the RTL before the
RTL was changed. Each row gives the case that would fail without its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A gate whose enable is narrower than its group's load conditions drops a
       load. A link table entry gated on its write decode alone keeps its old
       value through a core reset, and the next walk follows a stale link.
     - high
     - Each gate's enable is the OR of every load condition of its group, the
       synchronous reset and the initialisation walk included. The registers keep
       their own enables inside the gated domain, so the gate only removes edges
       on which nothing would load.
     - Every bench run on the RTL and on both netlists (``test=core_reset`` and
       ``test=fabric_reset`` reset in mid-traffic); the final netlist proved
       equal to the new RTL; mutants on the new draw.
   * - G2
     - At power-up an enable built from unreset state is unknown. The gate's latch
       then holds X, the gated clock is X, and its flops stay unknown through
       reset.
     - medium
     - The reset term in every enable of a group with a reset forces the enable to
       1 in four-state simulation as in silicon.
     - ``make x-check``: four-state simulation in which no control output is
       unknown after reset.
   * - G3
     - A gated flop whose gate is closed in scan shift holds its value, and every
       chain through it shifts wrong data.
     - high
     - Every gate's test enable is ``scan_en``, as for the 25 gates of release 1.1.
     - ``make scan-check``, shift through all 32 chains in simulation; the
       sign-off in shift mode.
   * - G4
     - Registers of the BIST controller gated on functional enables stop in BIST
       mode, and the March C- sequence stalls or reports a false fail.
     - high
     - Registers that BIST uses keep a clock in BIST mode: their enables include
       the BIST run state, or they stay on the ungated clock.
     - ``test=bist`` and ``test=bist_fault``; ``make bist-check`` and
       ``make bist-macro-check`` (every macro within 25,000 cycles, a fault caught
       per instance).
   * - G5
     - A gate sits early in the tree, so its enable has about the gate's insertion
       delay less than a flop's data input. An enable decoded through a table
       compare or an arbiter would miss the gating check at SS.
     - medium
     - Enables come from registers or a shallow decode of them. Where the exact
       load condition is deep, a wider enable from registered terms is used and
       the inner enable keeps the function. A gate that serves many registers
       spread over the die needs a deep tree behind it and so sits earliest. The
       egress port gate of release 1.1 serves 608 port registers along the east
       edge, with an enable from ``egr_ready``, and in the first placements with
       the new gates its check missed by 52 ps, its gate 145 ps from the root. It
       is split into one gate per 64 data bits and one for the header, so that
       each gate lies among its registers and late in the tree.
     - The gating checks in the flow's timing at placement and after routing, and
       the sign-off's slack check in func, bist and shift.
   * - G6
     - A gated port register arrives later by the gate's delay and leaves the
       30 ps window about the registers' mean arrival that the port budgets
       assume.
     - medium
     - Registers that capture an input port or drive an output port stay on the
       ungated clock, apart from those gated in release 1.1 (the egress port
       registers and intake's payload registers).
     - ``make check-clocks`` and the sign-off's clocks check.
   * - G7
     - The scheduler's pass end property is proved by k-induction on the RTL. A
       formal model that takes the gate as a wire proves the ungated design.
     - medium
     - The formal sources model the gate as a latch on the clock's low phase and
       an AND, with the gated clock as its own clock.
     - ``make formal``, with the dropped queue entry as the case that must fail.
   * - G8
     - Leaf buffers of the size of the root's (BUFx12f and BUFx8) drive a handful
       of gates or flops each, and a smaller leaf buffer can push the slew past
       320 ps or the skew past the port window.
     - low
     - Leaf buffers are sized to their load by the tree builder's buffer list,
       and the tree's figures (insertion, skew, slew, buffer count and power) are
       given before and after.
     - ``make check-clocks``; the sign-off's clocks and electrical checks; the
       power record.
   * - G9
     - A gate whose enable is high in most cycles costs its own clock power and
       saves nothing.
     - low
     - Groups that load in most cycles, and groups under eight flops, stay on the
       ungated clock. The mean activity of the gated clocks on the workload is
       measured.
     - The power record of release 1.2.

Faults found by the first whole sign-off of release 1.2
-------------------------------------------------------

The first ``make signoff`` of the gated design (run record "Whole sign-off of the gated
design") failed three checks that the review above had not foreseen. Each row gives the
case and its fix, made before the next layout.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G10
     - The fourteen event counters of ``u_regs`` were an unpacked array with one
       gated clock per counter. The sign-off's RTL reader takes such an array for a
       memory with fourteen write clocks, cannot map it, and reads no RTL.
     - high
     - The counters are one packed array. Every register stays, under the name
       ``counter[416]`` and so on in place of ``counter[13][0]``.
     - The sign-off's rtl check; the final netlist proved equal to the RTL.
   * - G11
     - The tree is built on estimated wires. A leaf buffer placed beside one group
       of slice 6's read registers also drove a second group about 14 um away, and
       its routed wire of 128 um gave eight registers clock edges of 64 ps at TT,
       where the sign-off allows 60.
     - medium
     - After routing, the ECO splits each leaf net that gives a register more than
       62 ps at SS (about 54 ps at TT) at the widest gap between its registers, and
       a twin of the leaf buffer, fed from the same net, drives the far group.
     - The sign-off's clocks check; the ECO's report of slow clock edges.
   * - G12
     - The floorplan derived the outline from the synthesised cell area, so the
       gated netlist, with 17,534 um2 of cells against the frozen RTL's 17,387 um2,
       grew the die to 366.12 x 305.10 um, past the frozen outline's area.
     - medium
     - The floorplan gives the frozen core of 363.636 x 302.67 um, whatever the
       netlist's area.
     - The sign-off's goals check (die area); ``make check`` (outline and starting
       utilisation).
