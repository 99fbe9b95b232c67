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

Layout that closed
------------------

The congestion maps of the routing stage, of release 1.2's layout and of the repaired
tracker's, both show one column of horizontal overflow at x = 232 to 237 um, from the link
macro of slice 5 down to the south tier, at its worst around the macro's south-east corner
(233.4, 167.0 um). The link macro's pins face east from that corner upwards, rd_out[0] 48 nm
above it, and the router's knots of every trial lay there, on M6 and at the corner's
vias. In release 1.2's final global route that column held 184 of the 452 tracks of
overflow; its layout routed clean by a small margin, and the repaired tracker's did not.

Two changes went into the next layout together (0daf6df):

* The gates on the way from ``egr_ready`` to each lane's nine port gates are copied before
  placement and drive the gates alone (``flow/port_gate_enable.tcl``): one OA211 gate for
  lane 0, and an inverter, an AO32, an AO21 and an inverter for lane 1, as synthesis formed
  them. The placer sets the copies between the pin and the gates.
* Each link macro keeps a channel of 4 um along its pin edge, reaching 2 um below its
  south-east corner, free of logic in global placement (a soft blockage, so that repair and
  hold buffers of the macro's pins may still stand there).

A first run with the copies alone, and with the placer's routability option, gave +46.9 ps
after placement and +29.9 ps after the tree (release 1.2's tree stage: +3.6 ps), but the
same overflow column (399 gcell edges over by 408 tracks after rerouting). The option made
no difference: a run without it, at another thread count, gave the same placement figures,
because the placer already swells cells where its route estimate overflows. The routing
stage ended clean, the ECO's first router call left 28 violations round the same corner and the
second stood at 99 when the run was stopped. The same ECO on that routed database, at 6 threads and without the hold repair's
padding (a margin just under 0), touched 1,954 nets in place of 2,061 and its router call
still left 34, so the padding was not the cause.

With the link macros' pin channels as well, the routing stage's global route ended with
172 gcell edges over by 173 tracks, its router call ended clean, and the ECO's first call
ended clean too.

.. list-table:: Layout of 0daf6df, flow's reports at SS (hold at FF)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Macro paths in, out
     - Router violations
     - Cells
   * - Placement
     - +53.6 ps
     - +16.6 ps (SS)
     - +84.9, +72.8 ps
     - not routed
     - 136,918
   * - Clock tree
     - +10.8 ps
     - +6.3 ps
     - +41.7, +69.8 ps
     - not routed
     - 145,484
   * - Routing
     - +7.3 ps
     - +6.4 ps
     - +32.5, +35.6 ps
     - 0
     - 152,006
   * - ECO (final)
     - +15.6 ps
     - +7.5 ps
     - +51.9, +49.0 ps
     - 0
     - 152,744

The final layout has no pin over slew, 9.6% SLVT cells and 23,447 um2 of cells, and passes
``make check-final``, ``make check-macros``, ``make ir-check`` (BIST 2.15% VDD and 2.05% VSS)
and ``make equiv``. Its ack port edge registers arrive up to 39.2 ps after the register mean
at SS (35.9 at TT, 34.9 at FF): they hang on two leaves fed by one clock net of 18 loads
and 74 fF, and are listed in the clock check's open items. Ten of that net's loads are
the twins of leaf buffers that the clock tree stage gives the SRAM clock pins of the east
end, two of them about 150 um north of the net's driver at the north tier's pins.

What was not run or not met
---------------------------

The flow changes of the failed trials (the copy of the enable gate in the ECO, the further
router calls and the repair on the routed extraction) are kept as
``eco/nak_repair_flow.patch``, which applies to the flow at commit e3beb92 and is outside the
build and CI; the layout of 0daf6df needs none of them. The port register window of the
ack port edge registers was not mended in this layout.
