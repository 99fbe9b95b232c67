Layout of the NAK repair
========================

The tracker of release 1.2 applied a NAK against its replica as the replica stood when the NAK
issued, which could be hundreds of cycles after the port took it, so a NAK taken while a restart
waited in the stream request queue restarted the replica a second time. The repair (5f74af2,
9b5ae68) notes in each ack port entry a pass end of its replica that issues while the entry
waits, and forces an entry 31 cycles after its transfer. This record covers the throughput
trials of the repair and the layouts of its RTL.

Throughput
----------

A first form of the repair gave an ack urgency after 8 cycles at the head of its port, ahead of
new writes. In the simulator, ``test=short`` fell from 0.798 to 0.704 egress segments per cycle
(seed 1), since new writes set the rate of short writes. Variants that let pass ends or
completions go first gave 0.61 to 0.68, and urgency counted from the port transfer was worse.
Forcing an entry at 31 cycles, behind redirects alone, leaves the rate where it was:

.. list-table:: ``test=short`` in the simulator, egress segments per cycle
   :header-rows: 1

   * - Tracker
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Longest ack wait
   * - ed875ae (release 1.2)
     - 0.798
     - 0.788
     - 0.818
     - 0.795
     - not measured
   * - No forcing
     - 0.798
     - 0.788
     - 0.818
     - 0.795
     - 42 cycles
   * - Urgent after 8 cycles at the head
     - 0.704
     - 0.704
     - 0.726
     - 0.706
     - 22 cycles
   * - Forced 31 cycles after the transfer (9b5ae68)
     - 0.789
     - 0.790
     - 0.825
     - 0.806
     - 34 cycles

``test=workload`` gave 1.991 in every variant. With the repair, ``make bench`` (the sign-off
command's lock, design, bench, coverage and mutant checks) passed: coverage 99.09% of lines and
95.57% of branches, mutants 86.7% (26 of 30) and 95% (19 of 20) in control, with survivors 7, 9,
26 and 27 and 97 in control, the same as release 1.2's draw. The directed case
``nak_during_restart`` fails on the tracker of ed875ae (three passes) and passes on the repair.

First layout
------------

The flow from synthesis took 44 minutes on 8 threads. Synthesis gave 114,777 cells, 30,095 flops
and 497 clock gates. The router's two calls left 31 and then 19 violations, most over the link
macro of slice 5, where release 1.2's first call had ended clean. After the ECO the flow's final
report read -17.6 ps setup at SS, on the clock gate check of the egress port gates of lane 0, whose
enable comes from ``egr0_ready`` 380 ps after the mean clock arrival, 15 router violations, one
pin over the slew limit, and +20.4 ps on the paths out of the data macros of slice 7, under the
specification's 30 ps. Every ``core_clk`` port register lay within 25.3 ps of the register mean at
SS, so the window that release 1.2's layout missed is met.

The enable path ran from the pin at the east edge 170 um west to the gate that forms
``port_load``, which the placer had put among the lane's entry logic, and back east to the port
gates, 237 ps in all, while the port gates' own clock arrives about 170 ps before their
registers'. The repair's note that area counts for little here (``-area_per_period 20``) left
the slack at -17.6 ps. A copy of the gate that forms ``port_load``, placed among the port gates
and fed from the pin's buffer, first for the eight gates fed from it alone (the ninth, fed from
another gate, fell to -30.0 ps) and then for all nine, brought the repair to +4.9 ps on
estimated wires and the macro paths to +42.9 and +35.7 ps. The routed result still missed by
15.7 ps at the ninth gate's enable, whose new net came out long, and the router left 24
violations after four calls.

A repair on the routed extraction, after the ECO's first router call, brought every path to
+5.0 ps on estimated wires, but with a margin of 5 ps it resized 1,135 cells and added 615
buffers, and the router's calls then went from 60 to 45 and 111 violations while the nets in
violations were ripped up between calls; that run was stopped. The routing stage with up to
four calls in place of two ended at 31, 19, 14 and 14 violations, so the routed database itself
does not close over the link macro of slice 5, where the router asks for fewer wires over the
macro, wider channels or fewer straps across them. The ECO that would have followed was not
run.

.. list-table:: Layouts of the repaired tracker (9b5ae68), flow's final report at SS
   :header-rows: 1

   * - ECO
     - Setup
     - Router violations
     - Macro paths in, out
     - Pins over slew
   * - As in release 1.2
     - -17.6 ps
     - 15
     - +30.3, +20.4 ps
     - 1 (-185.9 ps)
   * - Area per period 20
     - -17.6 ps (repair on estimates; stopped before routing)
     - not reached
     - not reached
     - not reached
   * - Copy of the enable gate for all nine port gates
     - -15.7 ps
     - 24
     - +42.9, +35.7 ps
     - 1 (-200.4 ps)

What was not run or not met
---------------------------

No layout of the repaired tracker met the flow's setup or left the router clean, so none was
handed to ``make test`` or to the sign-off. The tree keeps release 1.2's tracker and layout. The
flow changes of these trials (the copy of the enable gate in the ECO, the further router calls
and the repair on the routed extraction) are kept as ``eco/nak_repair_flow.patch``, which applies
to the flow at commit e3beb92 and is outside the build and CI. A repaired layout needs the congestion over the link macro of slice 5
mended first, in the floorplan or the placement, which is a change of the frozen outline's
contents that this record did not try.
