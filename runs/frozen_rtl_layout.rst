Layout of the frozen RTL
========================

The frozen RTL (bfa01ea) went through the whole flow with the stages as they now stand: the fast
corner loaded from the clock tree on, the SRAM clock pins on the register tree, scan enable and
test mode with buffer trees of their own, port buffers, and extraction with via resistance
before every repair on routed wires. Before this, the flow extracted with ideal vias and never
read the result back, so its post-route repair worked on placement estimates. That is why it
reported +21.4 ps where sign-off found -119.9 ps (run record "Post-route repair and the first
sign-off timing").

.. list-table:: Flow's own reports, SS for setup and FF for hold
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold WNS at FF
     - Macro paths in, out
     - Cells
   * - Synthesis
     - n/a
     - n/a
     - n/a
     - 113,151 (30,068 flops, 17,387 um2)
   * - Placement
     - +35.0 ps, 0
     - n/a (SS +14.8 ps)
     - +86.4, +51.7 ps
     - 134,878
   * - Clock tree
     - -10.9 ps, -13.3 ps
     - +6.6 ps
     - +39.6, +7.9 ps
     - 146,335
   * - Routing
     - +24.0 ps, 0
     - +6.2 ps
     - +47.6, +48.4 ps
     - 153,441
   * - Post-route repair
     - +23.8 ps, 0
     - +7.7 ps
     - +47.4, +48.3 ps
     - 157,510 (23,346 um2, SLVT 6.8%)
   * - Post-route repair with the scan enable tree repaired
     - +23.0 ps, 0
     - +7.7 ps
     - +47.6, +48.3 ps
     - 157,520

The lane select kept in one register per 32 bits took 5,000 repair buffers off the placement
(139,987 cells with a single select register per lane). Global routing left an overflow of
8,766 before its rerouting passes, and detailed routing ended with 0 violations, as did the
repair's routing.

The project's checks on the final database (``make check-final check-clocks ir-check equiv
scan-check x-check bist-check``) all passed, and each failed on its bad case:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, bands, wires, nets, supplies, macros, router report
     - PASS, 0 signal wires above M7 or in a band, every net wired
   * - Clocks, SS
     - core_clk insertion 323.7 to 387.6 ps, skew 63.9 ps, port registers within 20.0 ps of
       their mean; SRAM clock pins 26.8 ps after the register mean; fabric_clk skew 2.1 ps
   * - Clocks, FF
     - core_clk insertion 190.4 to 236.5 ps, port registers within 13.3 ps
   * - Static IR in BIST mode
     - 1.45% on VDD, 2.46% on VSS (limit 3%)
   * - Equivalence with the RTL
     - proved in 25 s, with scan enable and test mode low
   * - Scan shift
     - 32 chains, longest 968 flops, fabric chain 79 flops
   * - BIST on the routed netlist
     - 5,149 cycles, each macro type's fault on exactly its bits

The clock tree stage reads -10.9 ps, because the tree is built against ideal clocks and the
repair after it sees the first propagated arrivals. The route stage recovers it with extracted
parasitics.

Scan enable tree after routing
------------------------------

The whole sign-off run of this layout found 120 pins over the slew limit at SS, 112 of them SE
pins on the scan enable tree (run record "Whole sign-off of the frozen RTL"). The tree is sized
at placement and then kept from repair, and its nets are constant under case analysis, so the
flow never saw their edges on the routed wires. The post-route stage now lifts the case analysis
and the keep on that tree and on the test mode tree for one repair of slew and load. In the
flow's view that found 30 misses, which 29 buffers and 31 resized cells fixed. Sign-off's
electrical and slack checks on the result (``--only electrical,slack``) then found 7 pins over
at SS, worst 354 ps, all on one leaf net of lane 0's egress clock gates, none at TT or FF, and
setup +29.7 ps and hold +7.6 ps in every mode and corner. A trial of the same repair with a
tenth of each limit in hand also took a rail-to-egress path to -28 ps, through a slow buffer
that the repair placed, and was not kept.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before the tree repair
     - After
   * - Pins over the slew limit, SS / TT / FF
     - 120 / 8 / 5
     - 7 / 0 / 0
   * - Setup, hold
     - +29.7 ps, +7.6 ps
     - +29.7 ps, +7.6 ps
