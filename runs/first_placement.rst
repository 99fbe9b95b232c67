Placement of the full design
============================

The run is ``make test`` in a clean clone, on the RTL of commit 98aa7b6 with the flow of
e2cde6b, at 4 threads. Synthesis took 20 s, the floorplan 20 s and placement about 2 minutes in
1.9 GB. Timing is at the slow corner with ideal clocks, 5% OCV on cells and nets, 10% on the
SRAMs and 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesised cells, flops, clock gates
     - 113,156, 29,679, 25
   * - Die, core
     - 365.80 x 304.83 um, 363.64 x 302.67 um (1.2:1)
   * - Starting utilisation
     - 63.0% from 17,296 um2 of cells and 51,990 um2 of macros
   * - Placed utilisation
     - 67.0%
   * - Placed cells, area, SLVT
     - 138,571, 21,298 um2, 7.8%
   * - WNS, TNS (func, SS)
     - +47.3 ps, 0
   * - Macro paths, inputs and outputs
     - +119.4 ps, +55.7 ps
   * - Scan chains
     - 32, longest 955 flops, fabric chain 87

The worst register paths run inside the tracker, from the replica-table read registers through
the modify stage to the write-back data (``u_tracker.g_table[4].read`` to ``g_table[4].wdata``,
+47.3 ps). The worst macro input path starts at ``dp_rst``, whose fan-out to every unit's chip
enables takes six repeaters (+119.4 ps against the 30 ps target). The macro output paths (+55.7 ps)
end at the slice read registers and the tracker's read registers beside the macros.

The floorplan check passed every item: outline, pins by edge, macro orientation (R0 and MY
only), the pin channels, the 1 um keep-out around each macro, the 38 M7 bands (33.2% of the M7
width) free of our supply wires and of signal wires, signals on M2 to M7 and the supply mesh on
M8 and M9. The early sign-off check passed sdc, constrained and exceptions in all three modes and
the tap rule on 138,571 cells.

Earlier placements on the RTL before the flop cuts (synthesis of 122,190 cells, 32,008 flops)
reached +14.8 ps and then +67.9 ps once the repair margin was raised to 30 ps, and failed the
scan-chain limit with 1,029 flops a chain.

Not checked in this run: bist and shift timing (placement repairs the functional mode only),
hold, and routing congestion, which the first route records.
