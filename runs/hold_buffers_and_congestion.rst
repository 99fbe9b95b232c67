Hold buffers, cell count and congestion
=======================================

The layout of the frozen RTL (commit 4c704ff) held 157,520 cells against 113,151
synthesised: 21,732 hold buffers and 18,712 repair buffers (``rebuffer``) among them.
Global routing reported an overflow of 8,766 after the repair at global route, before its
rerouting passes, and 69 overflowing gcell edges at the end.

Hold buffers by path class
--------------------------

Each hold buffer was traced forward through buffers to the pin that it serves and back to
the cell that launches the path, on the DEF of each stage. A scan path ends on an SI pin,
and its launching flop is the chain neighbour. Two neighbours are on the same clock leaf
when their clock pins share a net, and siblings when their leaf nets hang on one buffer.

.. list-table:: Hold buffers of the final layouts by path class
   :header-rows: 1

   * - Class
     - Before (4c704ff)
     - After
   * - Scan, neighbours on leaves of different branches
     - 17,478
     - 1,334
   * - Scan, neighbours on one leaf or on sibling leaves
     - 16
     - 38
   * - From input ports (1,531 of them on ``pay_data`` at the clock tree stage)
     - 1,909
     - 2,025
   * - Functional, register to register on different leaves
     - 1,210
     - 968
   * - Into macro pins
     - 420
     - 312
   * - Other endpoints (gate inputs of clock gates and the like)
     - 699
     - 510
   * - Total
     - 21,732
     - 5,187

Scan paths were the largest class by far, and the cause was the chain order. The chains
were stitched after the first global placement in bands of equal flop count, 11.7 um wide
and the full core height, so a chain crossed a clock leaf every few flops, and the skew
between leaves (up to 64 ps) fell on a path that is only a clock-to-output delay long.
The chains are now stitched again after the clock tree (``flow/cts.tcl``): each clock
leaf's flops form units of at most 16 in location order, the units are banded and run
north and south as before, and each chain stays in its clock domain (31 core chains of
955 to 979 flops and the fabric chain of 79). At the clock tree stage this took the scan
hold buffers from 9,145 to 443, and the stage's total from 11,295 to 2,629. The route
stage then added 1,815 (6,390 before) and the post-route repair 738 (4,050 before).

The 5 ps hold margin of the clock tree stage was looked at again. Every hold miss that
the later stages fix costs a buffer between placed or routed cells, and the margin
covers the difference between the placement estimate and the routed wires, which the
final hold slack of +7.3 ps at FF shows to be needed. It stays at 5 ps.

The largest class left is input hold: ``pay_data`` meets its payload register behind
the intake's clock gate, which is clocked up to 33 ps after the mean arrival that the
port budgets count from, with an input delay of 0 for hold. That is a property of the
budget rather than of the chain order, and it was left as it is.

Repair buffers
--------------

The repair buffers were counted by the unit of the register or port that they lead to.
The slices (1,229 of those counted after the change), the egress lanes (886) and the
read rails (199) hold most, which are the read crossbar's long wires from the strips to
the spine and along it to the east edge, where the buffers serve their purpose. The
total fell from 18,712 to 17,654 with the shorter scan wires, and the cells of the final
layout from 157,520 to 141,496 (cell area 22,431 um2, SLVT 11.2%).

Congestion
----------

The congestion map of the first round of global routing is in
``doc/images/rtm_congestion.png`` (``make picture-congestion``). Its overflow by region
(11,865 tracks over 8,706 gcell edges in that round):

.. list-table:: First-round overflow by region
   :header-rows: 1

   * - Region
     - Edges
     - Overflow (tracks)
   * - Over the link and wheel macros, horizontal
     - 3,074
     - 6,112
   * - Spine, east end (tracker and egress), horizontal
     - 2,031
     - 2,483
   * - Spine, write bus and read rails, horizontal
     - 1,915
     - 1,694
   * - Over the tracker macros, horizontal
     - 659
     - 680
   * - Over the data macros, horizontal
     - 454
     - 463
   * - Tier pin channels, vertical
     - 146
     - 187
   * - Elsewhere
     - 427
     - 246

The overflow is horizontal demand on the east-west buses of the spine. Over a macro only
M6 runs east-west, so the link macros of slices 2 and 4 to 7, which stand in the
spine's upper half, and the row of tracker macros at its east end take the write bus
and the read rails on one layer. The column just west of the write table, where its pins
face the spine, is the worst spot. The map shows the intake end and the pin channels
nearly clear, so the channel blockages of the floorplan work as meant.

What was tried: a region adjustment that gives M6 its full capacity over every macro
(the flow keeps a tenth of each layer back everywhere) made the first round worse
(20,877 tracks of overflow in the router's own count, against 13,803) and the last one
too (4,083 tracks over 1,960 edges, against 604 over 598), so it was dropped. Moving the link macros was not tried, because their place
at the strips' west edges sets the link latency that the scheduler's queues hide. With
the fewer hold buffers of the new chain order, the overflow before the rerouting passes
of the post-repair route fell from 8,766 to 2,961, and global routing ends with 85
overflowing edges (69 before), which the detailed router clears with no violation.

Slack
-----

.. list-table:: Final layouts, flow's view
   :header-rows: 1

   * - Figure
     - Before (4c704ff)
     - After
   * - Setup WNS, SS
     - +23.0 ps (own extraction); +29.7 ps in sign-off
     - +16.2 ps
   * - Hold WNS, FF
     - +7.7 ps
     - +7.3 ps
   * - Cells
     - 157,520
     - 141,496
   * - Hold buffers
     - 21,732
     - 5,187
   * - Router violations
     - 0
     - 0

The setup figures of the two columns come from different extractions (record "Flow and
sign-off correlation"). The new worst path runs from ``ack1_valid`` to the enables of the
ack port's edge register, a port path that the chain order does not touch.

The scan chain order for hand-off is traced from the final database by ``make handoff``
(``rtm_scan_chains.txt``), not taken from the stitch script's file.
