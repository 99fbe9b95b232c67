======================
RTM integration notes
======================

The ``rtm`` block goes into the NIC as one flat hard block of 365.796 x 304.830 um
(111,506 um2) in ASAP7. Its intake and completion face the host DMA block on the
west, and its egress and ack ports face the transport pipelines across the channel
on the east. AHB-Lite enters on the north edge, and scan and BIST on the south.
Every port is registered at the block edge. The top level feeds the block two
clocks, two resets and one supply pair on M9, and routes top-level buses across it
in bands of M7 that the block leaves free.

The figures here are for release 1.4, the RTL of commit 7a83236 on the final layout
that the flow builds from commit ff652ce, and each names the run that measured it, as
in the README's table of targets. The block's sign-off is in the run of record "Sign-off
of record of release 1.4", on a clean checkout of bc79467, whose flow builds the same
layout. The project's own checks read that layout in the make targets of ``make test``
on the built flow of ff652ce. The items that
stay open are listed in the README.

Placement in the NIC
====================

The block is placed unrotated (R0), with the origin at its south-west corner. Any
other orientation turns a pin edge away from its neighbour. The core lies 1.08 um
inside each edge of the die.

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - Edge
     - Neighbour
     - Ports
     - Pins
   * - West
     - Host DMA block, next door
     - Descriptor, payload and sideband in, completion out
     - 742
   * - East
     - Transport pipelines, across a channel
     - Two egress ports with replica headers, two ack ports
     - 1,352
   * - North
     - AHB-Lite fabric
     - AHB-Lite slave and ``fabric_clk``
     - 88
   * - South
     - Test access
     - Scan, BIST, ``scan_en``, ``test_mode``, ``core_clk``, ``core_rst_n``
     - 117

Inside, the 32 data macros stand in two tiers along the north and south edges
(y = 1.104 to 85.104 um and 219.792 to 303.792 um). The west and east pins
therefore sit in the spine between the tiers, at y = 86.124 to 218.700 um, where
the port registers are. The block specification (section Floorplan) describes
the macro placement.

Pins
====

Every signal pin lies on the die edge. West and east pins are on M4 and M6 (the
horizontal layers) at a pitch of 0.096 um on M4 and 0.128 um on M6, two tracks
each. North and south pins are on M5 at a pitch of 0.096 um. The pin shapes are
0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6 and 0.024 x 0.084 um on M5.

The tables give the span of each port along its edge, from the centre of its
first pin to the centre of its last, measured from the south-west corner (y on
the west and east edges, x on the north and south edges). The pin placer
interleaves the ports of an edge, and their spans overlap. The position of each
bit is in the final DEF and the LEF. The figures are from the final DEF of the
final layout of release 1.4, whose pins the floorplan script placed
(``flow/floorplan.tcl``), and the hand-off LEF gives the same pins.

West edge
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 28 30

   * - Port
     - Width
     - Dir
     - Layer (pins)
     - Span in y (um)
   * - ``pay_data``
     - 512
     - in
     - M4 (289), M6 (223)
     - 86.124 to 218.700
   * - ``pay_side``
     - 64
     - in
     - M4 (39), M6 (25)
     - 98.604 to 193.808
   * - ``pay_valid``
     - 1
     - in
     - M4
     - 158.508
   * - ``pay_ready``
     - 1
     - out
     - M6
     - 158.608
   * - ``desc_data``
     - 128
     - in
     - M4 (71), M6 (57)
     - 103.308 to 157.836
   * - ``desc_valid``
     - 1
     - in
     - M6
     - 157.840
   * - ``desc_ready``
     - 1
     - out
     - M4
     - 142.860
   * - ``cpl_data``
     - 32
     - out
     - M4 (15), M6 (17)
     - 123.276 to 138.256
   * - ``cpl_valid``
     - 1
     - out
     - M4
     - 142.284
   * - ``cpl_ready``
     - 1
     - in
     - M6
     - 142.224

East edge
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 28 30

   * - Port
     - Width
     - Dir
     - Layer (pins)
     - Span in y (um)
   * - ``egr0_data``
     - 512
     - out
     - M4 (297), M6 (215)
     - 89.232 to 215.340
   * - ``egr0_hdr``
     - 96
     - out
     - M4 (49), M6 (47)
     - 120.208 to 162.448
   * - ``egr0_valid``
     - 1
     - out
     - M4
     - 128.460
   * - ``egr0_ready``
     - 1
     - in
     - M6
     - 128.400
   * - ``egr1_data``
     - 512
     - out
     - M4 (287), M6 (225)
     - 86.124 to 218.700
   * - ``egr1_hdr``
     - 96
     - out
     - M4 (61), M6 (35)
     - 134.796 to 168.208
   * - ``egr1_valid``
     - 1
     - out
     - M6
     - 168.720
   * - ``egr1_ready``
     - 1
     - in
     - M4
     - 168.684
   * - ``ack0_data``
     - 64
     - in
     - M4 (41), M6 (23)
     - 145.548 to 213.804
   * - ``ack0_valid``
     - 1
     - in
     - M4
     - 149.196
   * - ``ack0_ready``
     - 1
     - out
     - M6
     - 149.136
   * - ``ack1_data``
     - 64
     - in
     - M4 (41), M6 (23)
     - 141.036 to 215.532
   * - ``ack1_valid``
     - 1
     - in
     - M6
     - 146.960
   * - ``ack1_ready``
     - 1
     - out
     - M6
     - 146.832

North edge
----------

All north pins are on M5, in the west quarter of the edge above the AHB slave.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Width
     - Dir
     - Span in x (um)
   * - ``fabric_clk``
     - 1
     - in
     - 83.916
   * - ``ahb_hwrite``
     - 1
     - in
     - 84.012
   * - ``ahb_hwdata``
     - 32
     - in
     - 84.108 to 86.988 for bits 23 to 0, 0.780 to 1.452 for bits 31 to 24
   * - ``ahb_hsize``
     - 3
     - in
     - 85.836 to 86.220
   * - ``ahb_haddr``
     - 12
     - in
     - 86.124 to 91.404
   * - ``ahb_htrans``
     - 2
     - in
     - 86.412 for bit 1, 1.548 for bit 0
   * - ``ahb_hsel``
     - 1
     - in
     - 86.508
   * - ``ahb_hready``
     - 1
     - in
     - 86.604
   * - ``ahb_hresp``
     - 1
     - out
     - 87.084
   * - ``ahb_hresetn``
     - 1
     - in
     - 87.180
   * - ``ahb_hreadyout``
     - 1
     - out
     - 87.276
   * - ``ahb_hrdata``
     - 32
     - out
     - 87.372 to 90.444

South edge
----------

All south pins are on M5. The scan ports alternate in pairs, ``scan_in[n]`` at
x = 91.500 + 0.192n um and ``scan_out[n]`` 0.096 um east of it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Width
     - Dir
     - Span in x (um)
   * - ``scan_in``, ``scan_out``
     - 32 each
     - in, out
     - 91.500 to 97.548
   * - ``test_mode``
     - 1
     - in
     - 97.644
   * - ``scan_en``
     - 1
     - in
     - 165.900
   * - ``core_clk``
     - 1
     - in
     - 182.892
   * - ``core_rst_n``
     - 1
     - in
     - 199.692
   * - ``bist_start``
     - 1
     - in
     - 226.188
   * - ``bist_done``
     - 1
     - out
     - 229.452
   * - ``bist_fail``
     - 47
     - out
     - 180.108 to 247.212

Inputs with no load
-------------------

122 input pins carry reserved fields and connect to nothing inside the block, so
they add no load and are not timed. They are ``desc_data[127:84]`` and
``desc_data[23:22]``, ``pay_side[63:7]``, ``ack0_data[63:59]`` and
``ack1_data[63:59]``, ``ahb_hwdata[31:24]`` (no writable field is wider than
24 bits) and ``ahb_htrans[0]`` (the slave tells transfers apart by bit 1 alone).
The pin placer put the nine unread AHB pins at the west end of the north edge.
The top may drive them or tie them as it likes.

M7 bands for the top level
==========================

A third of the M7 tracks over the block belong to the top level, for the buses
that cross it. M7 is vertical in the kit, so the bands run north to south over
the full height of the die, y = 0 to 304.830 um. There are 38 bands, each 3.264 um
wide on a pitch of 9.6 um. Band *k* (k = 0 to 37) covers x = 3.632 + 9.6k to
6.896 + 9.6k um. The first band is 3.632 to 6.896 um and the last 358.832 to
362.096 um. The band edges lie halfway between M7 tracks (x = 0.016 + 0.064n um),
so each band holds 51 whole tracks and the bands 1,938 of the die's 5,716 M7
tracks, 33.9%. A third would be 1,906 tracks. Release 1.0 had bands of 50 tracks,
1,900 in all, six short of a third.

The floorplan script derives the bands from the die width. It fits as many bands
of 51 tracks on the 9.6 um pitch as the width allows, centres them, and moves them
to the nearest track boundary. ``make check`` counts the tracks inside the bands on
the layout's own M7 track grid and fails below a third.

The block has no wire or via in any band (``make check-final`` on the final
layout of release 1.4). A top-level wire in a band must stay on M7 for the whole
crossing, because M6 below it and M8 above it belong to the block, and it enters
and leaves at the north and south edges. The block's M7 power straps stand in
the 6.336 um between bands, a VDD and a VSS strap 0.5 um apart, starting 0.5 um
east of each band (VDD at x = 7.396 + 9.6k to 7.940 + 9.6k um, VSS at
8.440 + 9.6k to 8.984 + 9.6k um), and one more pair stands ahead of the first
band (VDD at 1.562 to 2.106 um, VSS at 2.606 to 3.150 um). The DEF holds each band as an
M7 routing blockage, which keeps the block's router out of it. It is not an
obstruction for the top.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow corner,
with no switched or separate domain. Its supply pins are the M9 straps of its
mesh, 38 for each net, 1.6 um wide. They run north to south from y = 1.071 to
303.759 um, which stops them 1.07 um inside the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 15 15

   * - Net
     - Layer
     - Strap centres in x (um)
     - Width
     - Count
   * - ``VDD``
     - M9
     - 3.08 + 9.6k, k = 0 to 37 (3.08 to 358.28)
     - 1.6 um
     - 38
   * - ``VSS``
     - M9
     - 7.88 + 9.6k, k = 0 to 37 (7.88 to 363.08)
     - 1.6 um
     - 38

The power grid script (``flow/pdn.tcl``) builds the grid below the pins. Rails on
M1 and M2 rise through M5 and M6 straps to M7 straps that stand between the bands,
and from there to the M8 and M9 mesh.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - Standard-cell rails
   * - M5
     - vertical
     - 0.12
     - 2.16
     - Joins the rails, and over the macros their M4 rails
   * - M6
     - horizontal
     - 0.288
     - 12.96
     - Wide pitch, because M6 carries the buses over the tiers
   * - M7
     - vertical
     - 0.544
     - 9.6
     - A VDD and VSS pair, 0.5 um apart, after each band and ahead of the first
   * - M8
     - horizontal
     - 1.6
     - 9.6
     - Spreads the current
   * - M9
     - vertical
     - 1.6
     - 9.6
     - Supply pins

The top level connects its grid to each M9 strap of both nets, from the Pad layer
through V9 along the length of the straps. The block's IR analyses feed each net
all along its M9 straps and count only the drop below the pins. The top must hold
the straps within its share of the drop (see Static IR drop). The top runs no
other wire on M8 or M9 over the block.

The block draws about 353 mW on the
functional workload at TT (sign-off power check on the bench run
``test=workload``, run "Sign-off of record of release 1.4") and about 328 mW in BIST
at SS (``make ir-check`` on the final layout of release 1.4). These are 560 mA
and 520 mA at 0.63 V. The functional figure holds each macro twice: the
sign-off adds the specification's figures (155.5 mW for the 47) to what the
macros' Liberty views give on the workload. At the specification's macro figures
alone the block draws 196.9 mW on the workload (41.4 mW of cells), which is the
figure for the top's budget. Both figures are estimates (see Estimates).

Clocks
======

The block has two clocks, asynchronous to each other. Each has a single pin on
M5 and feeds a separate tree.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Clock
     - Pin
     - Period (func, bist)
     - Period (shift)
   * - ``core_clk``
     - South edge, x = 182.892 um
     - 851 ps (1.175 GHz)
     - 10 ns, from the same source as ``fabric_clk``
   * - ``fabric_clk``
     - North edge, x = 83.916 um
     - 1,250 ps (800 MHz)
     - 10 ns

The port budgets count from the mean clock arrival over every register of the
clock, with clock gates and SRAMs left out. The top therefore balances the
registers next to the block against that mean. At SS it is 373.9 ps after the
``core_clk`` pin and 117.2 ps after the ``fabric_clk`` pin. The port registers
are those of the ports with budgets, on the west, east and north edges, which
are 2,066 registers on ``core_clk`` and 75 on ``fabric_clk``. The registers at
the south pins (scan, BIST and reset) are not counted, because those pins have
no budget in func mode. Every port register stays within 30 ps of the mean at
SS, TT and FF, which ``make check-clocks`` checks. Because the check counts from
the mean of all registers, as the budgets do, it also fails when the port
registers move together. Its bad case puts a 50 ps clock wire on all 2,141 of
them, which moves the mean of the ``core_clk`` port registers to 46.7 ps after the
mean of all registers at SS, and fails. The table
gives the figures of ``make check-clocks`` on the final layout of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 16 11 27 11 19 16

   * - Clock, corner
     - Registers
     - Insertion, min to max (mean)
     - Skew
     - Port registers, mean
     - Widest from the register mean
   * - ``core_clk``, SS
     - 30,016
     - 349.3 to 416.2 ps (373.9 ps)
     - 66.8 ps
     - 373.9 ps (2,066)
     - 28.8 ps
   * - ``core_clk``, TT
     - 30,016
     - 261.6 to 308.1 ps (277.8 ps)
     - 46.6 ps
     - 278.6 ps
     - 23.7 ps
   * - ``core_clk``, FF
     - 30,016
     - 208.4 to 248.2 ps (223.5 ps)
     - 39.8 ps
     - 225.1 ps
     - 21.5 ps
   * - ``fabric_clk``, SS
     - 79
     - 115.1 to 119.1 ps (117.2 ps)
     - 4.0 ps
     - 117.3 ps (75)
     - 1.9 ps
   * - ``fabric_clk``, TT
     - 79
     - 85.4 to 89.6 ps (87.7 ps)
     - 4.2 ps
     - 87.8 ps
     - 2.0 ps
   * - ``fabric_clk``, FF
     - 79
     - 68.8 to 73.2 ps (71.3 ps)
     - 4.4 ps
     - 71.3 ps
     - 2.2 ps

In the same run the 47 SRAM clock pins see ``core_clk`` at 360.8 to 420.8 ps at
SS, which is inside the block and does not concern the top. The two clocks need
no balance against each other.

Resets
======

Each clock domain has a reset. Either can be applied alone, and the block
specification (section A reset of one domain alone) says what each clears.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - Reset
     - Kind
     - Minimum low
     - After the release
   * - ``core_rst_n``
     - Asynchronous, active low, two-stage synchroniser inside. The wire to
       the synchroniser is bounded to 851 ps.
     - 8 core cycles (6,808 ps), with ``core_clk`` running
     - AHB transfers to registers are served from 6 fabric cycles after the
       rise. The core ports become ready within 270 core cycles, once the
       initialisation walk has ended.
   * - ``ahb_hresetn``
     - Synchronous to ``fabric_clk``, active low, released in step with it and
       timed as an AHB input
     - 2 fabric cycles (2,500 ps), with ``fabric_clk`` running
     - A transfer in the first cycle after the rise is taken, with about 12
       wait states.

The core ports go not ready by the fifth ``core_clk`` edge after ``core_rst_n``
falls, and from 6 fabric cycles after the fall every AHB transfer to a register
gets ERROR. During a fabric reset ``ahb_hreadyout`` is high with an OKAY response,
and the core side keeps running. The full behaviour is in the interface
specification (section Resets at the ports).

The two resets need no order between them. A bring-up runs as follows:

1. Start both clocks and hold both resets low for at least their minimum
   length. Keep ``bist_start`` low, because a ``bist_start`` that is high while
   the core reset ends does not start BIST.
2. Release ``ahb_hresetn`` in step with ``fabric_clk`` and ``core_rst_n`` at any
   time, in either order.
3. From 6 fabric cycles after ``core_rst_n`` rises, poll ``STATUS`` (0x008) until
   it reads 0. It reads 0x3 while the initialisation walk runs.
4. Load the node table, ``EPOCH``, ``TIMEOUT`` and ``TICK`` over AHB-Lite, then
   start traffic. The node table must be loaded again after each core reset and
   each BIST run, because the walk clears it.

Port budgets
============

The budgets are the specification's, as the interface specification (section
Ports) gives them and the constraints of each mode set them. An input budget is
the delay outside the block, from the clock edge to the pin, and an output budget
is the delay outside the block from the pin to the capturing edge, both counted
from the mean clock arrival over the registers of the clock (see Clocks). Minimum
delays are 0.

On release 1.4's layout every port register lies within 30 ps of that mean at each
corner (28.8 ps at most, at SS; see Clocks).

.. list-table::
   :header-rows: 1
   :widths: 16 36 12 12 12 12

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
     - Load
   * - West
     - ``desc_*``, ``pay_*``, ``cpl_*``
     - ``core_clk``
     - 300 ps
     - 300 ps
     - 10 fF
   * - East, acks
     - ``ack0_*``, ``ack1_*``
     - ``core_clk``
     - 380 ps
     - 425 ps (ready)
     - 20 fF
   * - East, egress
     - ``egr0_*``, ``egr1_*``
     - ``core_clk``
     - 380 ps (ready)
     - 425 ps
     - 20 fF
   * - North
     - ``ahb_*``, ``ahb_hresetn`` included
     - ``fabric_clk``
     - 625 ps
     - 625 ps
     - 10 fF
   * - South, shift
     - Every port, on the clock of its chain or domain
     - both at 10 ns
     - 4,000 ps
     - 4,000 ps
     - as above

Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the analysis. Clock margins
are 25 ps for setup and 10 ps for hold, with 5% OCV on cells and nets.

Budget the output paths with the flow's figures, not the sign-off's. The sign-off's
timer captures the setup check of an output at the late clock arrival of the
reference register and the hold check at the early one, with no credit for the trunk
that the register shares with the launching one. On release 1.1's layout that read
the egress outputs about 29 ps optimistic in both (run record "Capture clock of the
output ports in the two timers"), and the sign-off's pending list keeps the item
under ``output_port_capture``. The router's timer captures soundly. On release 1.4's
layout the flow's final report gives the outputs +5.4 ps of setup at SS
(``egr0_data[368]``), where the sign-off of record reads its worst output at +41.7 ps
(``egr1_hdr[87]``, +8.3 ps in the flow's report). A read of the final DEF and SPEF in the
router's timer outside the flow gives the outputs +48.2 ps of hold at FF
(``egr1_data[179]``) and the sign-off +66.7 ps at the same port; that read gives
``egr1_hdr[87]`` 6 ps less setup than the flow's report, a difference not traced (run
record "Sign-off of record of release 1.4"). Inputs are timed soundly by both timers.

In func and bist modes the south pins are not synchronous ports. ``core_rst_n``
and ``bist_start`` are asynchronous and each is bounded to 851 ps into its
synchroniser, without a hold check. ``bist_done`` and ``bist_fail`` are
quasi-static and each is bounded to 851 ps from its edge register. The scan
inputs are static outside shift and are bounded to 851 ps, also without a hold
check, and ``scan_out`` is held low by ``test_mode``. ``scan_en`` and
``test_mode`` are held low.

Scan
====

Scan uses 32 chains with their ports on the south edge. Chains 0 to 30 hold the
``core_clk`` flops and chain 31 the ``fabric_clk`` flops, so no chain crosses
clocks. The collar flops are in the chains. The figures are from ``make
scan-check`` and ``make handoff`` on the routed netlist of the final layout of
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Chains
     - Clock
     - Flops per chain
     - ``scan_out`` against ``scan_in``
   * - 1, 5, 7, 8, 11, 14, 16, 18, 19, 22, 24, 25, 26, 27, 28, 29
     - ``core_clk``
     - odd, 955 to 977
     - inverted
   * - 0, 2, 3, 4, 6, 9, 10, 12, 13, 15, 17, 20, 21, 23, 30
     - ``core_clk``
     - even, 954 to 982
     - not inverted
   * - 31
     - ``fabric_clk``
     - 79
     - inverted

The chains hold all 30,095 flops, within the limit of 1,000 per chain. The flow
orders them again after the clock tree, by clock leaf and location, so the length
of each chain follows its leaves, and the scan order file gives each chain's
length. The kit's
scan flop has an inverted output only, and a chain with an odd number of flops
returns the complement of what was shifted in. The scan order file gives, for
each position of each chain, the flop and whether its output is inverted
against ``scan_in``.

The shift procedure is:

1. Hold ``test_mode`` and ``scan_en`` high for the whole shift. ``scan_en`` also
   enables all clock gates, which lets all flops shift, and ``test_mode`` opens
   the gates in front of ``scan_out``.
2. Run ``core_clk`` and ``fabric_clk`` at 100 MHz (10 ns) from one source. The
   tester has 40% of the period (4,000 ps) each way at the scan ports.
3. Shift 982 cycles to load or unload the longest chain, chain 0 (9.82 us). The
   fabric chain needs 79.

The project's shift simulation holds both resets inactive and the functional
inputs idle. It shifts the core chains with ``fabric_clk`` stopped and then the
fabric chain with ``core_clk`` stopped, so a flop on the wrong clock in any chain
would fail it. No capture mode is constrained, and capture timing is not part of
this hand-off.

The scan enable and test mode trees are built by location and load. In the
flow's final report on the final layout of release 1.4 every pin of the block,
those of these trees included, has at least 9.3 ps of its slew limit in hand.

BIST schedule
=============

One BIST run tests all 47 macros together, at speed on ``core_clk``, from one
address generator. Every macro is 256 words deep, and all of them step through the
same address in the same cycle. Each collar compares its read data one cycle later
against the pattern for its address and background and keeps a sticky fail
flag. Each macro is thus checked in place.

The algorithm is March C- with the elements ⇕(w0), ⇑(r0, w1), ⇑(r1, w0),
⇓(r0, w1), ⇓(r1, w0), ⇕(r0), which is 10 operations per word. It runs once on a
solid background and once on a checkerboard. In the checkerboard, bit *i* of the
word at address *a* is ``invert ^ (i[0] ^ a[0])``, where ``invert`` is 0 for the
w0 and r0 operations and 1 for w1 and r1.

.. list-table:: Schedule of one run
   :header-rows: 1
   :widths: 30 16 14 40

   * - Step
     - Core cycles
     - Macros
     - What happens
   * - Start, hold and select
     - part of 29
     - none
     - The start passes its synchroniser, the datapath is held in reset and
       waits 16 cycles until all macros are idle, the collars switch to
       BIST and the fail flags clear
   * - March C-, solid background
     - 2,560
     - all 47
     - 10 operations x 256 words
   * - March C-, checkerboard
     - 2,560
     - all 47
     - 10 operations x 256 words
   * - Hand-back
     - part of 29
     - none
     - The compare pipeline drains, the collars switch back, the hold drops
       2 cycles later and ``bist_done`` rises
   * - Whole run
     - 5,149
     -
     - From the ``bist_start`` edge to ``bist_done`` (4.38 us), against the
       specification's limit of 25,000. From the end of the AHB transfer that
       writes ``CONTROL`` it is 5,143.
   * - Initialisation walk
     - 256
     - all but the data macros
     - Runs after ``bist_done``. The core ports are ready within 270 core
       cycles of ``bist_done``.

The 5,149 and 5,143 cycles are from the bench run ``test=bist`` on the RTL, and
``make bist-check`` measures 5,149 on the routed netlist of the final layout of
release 1.4.
With all 47 macros active the macros draw 155.5 mW at the
specification's figures (32 x 4 + 5 x 2.5 + 10 x 1.5 mW), and the static IR drop
of this case is given under Static IR drop.

Running BIST
------------

1. Hold ``test_mode`` and ``scan_en`` low and run ``core_clk`` at 1.175 GHz with
   ``core_rst_n`` high.
2. Start with a rising edge on ``bist_start``, which is synchronised inside, or
   write 1 to ``CONTROL`` (0x004) bit 0. A start while BIST runs is ignored, so
   ``bist_start`` may stay high until the run is done. It must be low again
   before the next start.
3. Within 8 core cycles of the start the core ports go not ready, as at a core
   reset, and outstanding writes are lost. Registers and counters keep their
   values. AHB accesses are served, except ``NODE_COMMAND``, which gets ERROR.
4. Wait for ``bist_done``, or poll ``STATUS`` (0x008), where bit 2 is high while
   BIST runs and bit 3 rises with ``bist_done``.
5. Read the result on ``bist_fail[46:0]`` or in ``BIST_FAIL_LO`` (0x080) and
   ``BIST_FAIL_HI`` (0x084). ``STATUS`` bit 4 is set when any macro failed.
   ``bist_done`` and ``bist_fail`` change in one cycle at the end of the run
   and settle at the pins within 851 ps, so a tester can sample ``bist_fail``
   once it has seen ``bist_done`` high.
6. Once ``STATUS`` bit 1 has cleared, software loads the node table again.

The results hold until the next start or core reset. A core reset during BIST
aborts the run and clears its results.

Result bits
-----------

Bit *m* of ``bist_fail`` reports macro *m*. ``BIST_FAIL_LO`` bits 31 to 0 hold
macros 31 to 0, and ``BIST_FAIL_HI`` bits 14 to 0 hold macros 46 to 32.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Macro *m*
     - Instance
     - Macro type
   * - 5s + k, k = 0 to 3
     - ``g_slice[s].u_slice.g_data[k].u_data``, slice s = 0 to 7
     - fakeram_256x128
   * - 5s + 4
     - ``g_slice[s].u_slice.u_link``
     - fakeram7_256x32
   * - 40
     - ``u_tracker.u_write_table``
     - fakeram_256x64
   * - 41 to 44
     - ``u_tracker.g_replica[r].u_replica_table``, m = 41 + r
     - fakeram_256x64
   * - 45
     - ``u_wheel.u_slot_table``
     - fakeram7_256x32
   * - 46
     - ``u_membership.u_node_table``
     - fakeram7_256x34

For example, a fault in the link macro of slice 3 sets bit 19 alone, which reads
as ``BIST_FAIL_LO`` = 0x0008_0000 and ``BIST_FAIL_HI`` = 0. A fault in all
instances of one type sets that type's bits: 4, 9, 14, 19, 24, 29, 34, 39 and 45
for fakeram7_256x32, 40 to 44 for fakeram_256x64, 46 for fakeram7_256x34, and the
remaining 32 bits for fakeram_256x128.

The testbench faults one instance at a time, named by its path in the table
(``+sram_fault=g_slice[3].u_slice.u_link``), and expects exactly that bit on
``bist_fail`` and in the registers. ``make bist-macro-check`` runs all 47
instances this way on the RTL, and ``make bist-check`` runs twelve of them on
the routed netlist, which cover every macro type and every slice. Both pass on
the RTL and on the routed netlist of the final layout of release 1.4.

Collar select timing
--------------------

Each strip of collars takes its select from one register in the BIST
controller, nine registers for the 47 collars. The func and bist constraints
hold the select constant by case analysis, so sign-off leaves its paths untimed,
and only the layout constraints time them, in one cycle like any other path. The
select has two cycles. The controller raises it two cycles before the first BIST
enable and drops it four cycles after the last enable has fallen, with the
datapath held in reset throughout. The assertion ``select_while_idle`` in every
SRAM wrapper checks in each testbench run that the functional and the BIST
enable of the macro are both low in the cycle in which the select changes and in
the cycle before, so the first edge after a change finds every macro disabled.

``make check-macros`` times every path from the select registers with the
layout constraints on the final layout at SS, TT and FF. It fails if setup
slack at two cycles or hold slack at the launch edge is below 0, and it prints
the one-cycle slack as well. The paths reach 5,264 endpoints: the enable, write
enable, address and write data pins of the 47 macros, the 47 compare flags, and
the scan inputs of the nine flops that follow the select registers in their
chains. The figures are from ``make check-macros`` on the final layout of
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Setup, one cycle (not required)
     - Setup, two cycles
     - Hold
   * - SS
     - +35.1 ps
     - +886.1 ps
     - +25.3 ps
   * - TT
     - +251.2 ps
     - +1,102.2 ps
     - +14.6 ps
   * - FF
     - +369.1 ps
     - +1,220.1 ps
     - +8.7 ps

The worst hold at each corner is at the scan input of a flop after a select
register. The worst setup is at the address pins of the macros, whose
checks come from the SRAMs' typical view, so the setup figures are estimates.

Static IR drop
==============

The specification allows 3% per rail, 18.9 mV at 0.63 V, for the whole hierarchy.
The drops of the levels add. The drop inside the block, below its M9 pins, and the
top's drop down to those pins therefore share the 3%. Both of the block's analyses
feed each net along its M9 straps as ideal supplies, and their figures are the
block's part alone. The top budgets the rest in each mode.

.. list-table::
   :header-rows: 1
   :widths: 24 26 13 13 12 12

   * - Mode
     - Run
     - Block, VDD
     - Block, VSS
     - Top, VDD
     - Top, VSS
   * - Functional workload
     - Sign-off IR check, run "Sign-off of record of release 1.4"
     - 1.11% (7.80 mV)
     - 1.02% (7.13 mV)
     - 1.89% (13.2 mV)
     - 1.98% (13.9 mV)
   * - BIST, all 47 macros active
     - ``make ir-check`` on the final layout of release 1.4
     - 1.72% (10.80 mV)
     - 1.73% (10.90 mV)
     - 1.28% (8.10 mV)
     - 1.27% (8.00 mV)

While BIST runs, the top therefore has 8.10 mV on VDD and 8.00 mV on VSS from
its supply to the block's M9 straps. The functional analysis runs at TT (0.70 V),
and its percentages and the top's share are of that supply. It uses the activity
of the bench run ``test=workload``; where its worst points lie was not recorded for
this layout. The BIST analysis sets each macro at its
full figure in each cycle and lets all inputs toggle in a tenth of the cycles,
which overstates the cells, since the datapath is held in reset through the
march. Its worst points are an AO21 gate at x = 195.4, y = 218.4 um on VDD and a
tap cell at x = 292.9, y = 110.2 um on VSS, the latter in the channel between the
second and third replica tables of the tracker's macro row. All of
these figures are estimates (see Estimates).

Hand-off views
==============

``make handoff`` builds the views from the final database of the flow into
``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - The layout, with the kit's cells and the macros merged in
   * - LEF
     - Abstract of the block: outline, signal pins, the M9 supply pins and the
       obstructions
   * - Liberty
     - Port timing of the block, one model for each mode at SS and FF and one
       of the func mode at TT (see Timing models)
   * - Netlist
     - Verilog of the final database, with the scan chains stitched
   * - SPEF
     - Parasitics of the final database, one file per corner
   * - SDC
     - One set per mode (func, bist and shift), with the clock margins,
       drivers, loads and derates that the modes share
   * - Scan order
     - Chain, position, flop and polarity for each scan flop of the 32 chains

Timing models
-------------

The top level signs off func, bist and shift at SS and FF, so each mode has a
model at both corners. The TT model of the func mode is for typical-corner
estimates. The last column gives the read-back of ``make handoff-check`` on the
final layout of release 1.4, as the largest difference of a port slack between
the model and the flat block, setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 10 9 20 43 18

   * - Mode
     - Corner
     - File
     - Use at the top level
     - Read-back (ps)
   * - func
     - SS
     - ``rtm_func_ss.lib``
     - Setup of the functional ports at 1.175 GHz
     - 1.15 / 0.56
   * - func
     - TT
     - ``rtm_func_tt.lib``
     - Typical-corner estimates, not signed off
     - 0.87 / 0.43
   * - func
     - FF
     - ``rtm_func_ff.lib``
     - Hold of the functional ports
     - 0.64 / 0.36
   * - bist
     - SS
     - ``rtm_bist_ss.lib``
     - Setup in memory BIST mode, at speed on the core clock
     - 1.15 / 0.56
   * - bist
     - FF
     - ``rtm_bist_ff.lib``
     - Hold in memory BIST mode
     - 0.64 / 0.36
   * - shift
     - SS
     - ``rtm_shift_ss.lib``
     - Setup in scan shift at 100 MHz
     - 1.42 / 0.86
   * - shift
     - FF
     - ``rtm_shift_ff.lib``
     - Hold in scan shift, where that mode binds
     - 0.76 / 0.50

Every port is registered, and the collar selects that tell bist from func only
change paths into and out of the macros. The port arcs of a bist model are
therefore those of the func model at the same corner. On the final layout of
release 1.4 the two are the same but for the library name, with the core clock's
minimum period at 829.3 ps at SS and 683.7 ps at FF in both. The bist models are still
written, so that the top level reads each mode's own model.

Each model is written in a session with only its own corner loaded, from the
mode's constraints without the driving cell. With several corners loaded, the FF
model would carry the SS clock-to-output delays and hide hold misses at the top.
The sessions are independent, so ``make -j 4 handoff`` writes four at a time.

``make handoff-check`` times each model in a wrapper at its own corner and holds
the setup and hold slack of every port to within 3 ps of the flat block, timed
from the hand-off netlist and SPEF in the same mode and at the same corner. The
clock ports and the ports under ``set_max_delay -ignore_clock_latency`` are left
out, because a model holds the clock tree's latency inside its arcs. Two broken
models must fail: the SS func model with a slower ``egr0_valid``, and the SS bist
model held to the flat block at FF, which is how a model written with the slow
corner loaded would read there.

Estimates
=========

The SRAM macros have a typical timing view only, and their power in these
analyses is the specification's figure. These figures rest on them and are
estimates:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - Setup slack of the functional paths into and out of the macros, with
       the BIST muxing in place (30 ps required)
     - SS +72.9 ps in, +39.0 ps out; TT +243.1 ps in, +132.3 ps out;
       FF +331.2 ps in, +167.3 ps out
     - ``make check-macros`` on the final layout of release 1.4
   * - Setup of the collar select paths at two cycles
     - +886.1 ps at SS (see Collar select timing)
     - ``make check-macros`` on the final layout of release 1.4
   * - Setup and hold at SS and FF on paths that start or end at a macro, in
       func and bist modes
     - no worse than the sign-off's worst, +21.5 ps setup and +7.1 ps hold
     - Sign-off of record of release 1.4
   * - BIST mode at 1.175 GHz, the pattern paths through the collars
     - met at SS, TT and FF (+21.5 ps setup at SS, +7.1 ps hold at FF)
     - Sign-off of record of release 1.4
   * - Static IR drop in both modes
     - see Static IR drop
     - as given there
   * - Power
     - 353 mW functional at TT (196.9 mW at the specification's macro figures),
       328 mW in BIST at SS
     - as given under Power

The macros are timed with twice the cells' derate (10% OCV) to cover the missing
corners. The port timing of the block does not rest on the SRAM view, because
every port is registered.
