First routes
============

The clock tree and routing stages (``make route``) ran on the full design three times. The
figures are the flow's own reports at the slow corner in the functional mode, with propagated
clocks after the tree; sign-off's extraction has not judged these databases.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, constraints
     - After the tree, WNS
     - After routing, WNS, TNS
     - Router DRC
     - Cells, area
   * - First route
     - just before 2ea990a, functional
     - +26.7 ps, hold met
     - not reported
     - 42 after 8 rounds, and 44 layout faults that stopped extraction (RCX-0577)
     - 135,529, n/a
   * - Second route
     - 98aa7b6, functional
     - +6.8 ps
     - +3.0 ps, 0
     - 0
     - 141,083, 22,065 um2
   * - Third route
     - 98aa7b6, functional and BIST paths together
     - not recorded
     - -95.9 ps, -685.2 ps
     - 0
     - 145,907, 22,269 um2

First route. Global routing at placement overflowed by 1,414 tracks, 1,028 of them on M6, with
28% of the die above capacity, most of it in the spine where the two 512-bit read rails, the
write bus and the link and BIST control meet. Detailed routing left 42 violations and shorts
that stopped extraction.

Second route. It routed clean and met setup by 3.0 ps in the functional mode. Its macro input
paths kept only +11.8 ps, short of the 30 ps target, and it left the BIST pattern paths untimed
(record "BIST pattern paths and the layout constraints").

Third route. With the BIST paths repaired alongside the functional ones, routing is clean but
setup misses by 95.9 ps on the read rails, from the slice read registers of slice 5 to the rail
register (``g_slice[5].u_slice.read_data[415]`` to ``u_rails.g_rail[1].rail_value[415]``), and
the worst macro input path (``u_intake.write_valid`` to slice 6's link macro) misses by 45.2 ps.
This is the risk that the plan names for the read crossbar: the rail register is placed by timing
between the slices and the east edge, and the rails share M5 and M6 with the BIST control in the
spine. The next steps are a rail register placed per group of slices, and the chip enables of
each slice driven from a local copy of ``write_valid`` and ``dp_rst``.

Not run on any of these databases: a whole sign-off, hold at the fast corner after routing, the
scan-shift simulation on the routed netlist, equivalence, IR drop, DRC and LVS.
