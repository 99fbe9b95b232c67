Port register window
====================

The port budgets count from the mean clock arrival over every register of ``core_clk``, and
the plan keeps every port register within 30 ps of that mean. On release 1.3's layout the
tracker's ack port edge registers (``u_tracker.g_port[0].edge_fields`` and
``u_tracker.g_port[1].edge_fields``) arrived up to 39.2 ps after it at SS (57 registers
beyond 30 ps), 35.9 ps at TT (10) and 34.9 ps at FF (one), and ``make check-clocks`` passed
only with one listed row for each port and corner (run record "Sign-off of record of
release 1.3"). This record covers the cause and the layout that meets the window.

Cause
-----

The clock tree stage takes the 47 SRAM clock pins off the tree before the tree builder runs
and hangs each afterwards on a twin of the leaf buffer nearest to its pin, placed beside the
pin. The twin was fed from the net that feeds that leaf. Only leaves of the ungated tree
count, since an SRAM's clock is not gated, and few of them lie near the SRAM rows. Read from
the clock tree stage's database of release 1.3's placement:

.. list-table:: Nets that fed SRAM twins, with the most twins
   :header-rows: 1

   * - Net
     - Loads, twins included
     - Twins
     - Longest distance from the net's driver to a twin
   * - ``clknet_leaf_104_core_clk``
     - 19
     - 9
     - 160.7 um (slice 7's north data macros)
   * - ``clknet_leaf_135_core_clk``
     - 23
     - 6
     - 140.3 um (slice 0's north data macros)
   * - ``clknet_9_0__f_core_clk``
     - 16
     - 4
     - 151.0 um
   * - ``clknet_7_6__f_core_clk``
     - 8
     - 4
     - 54.5 um

Seventeen nets fed twins in all. ``clknet_leaf_104_core_clk`` also feeds the leaf buffers
``clkbuf_leaf_201_core_clk`` and ``clkbuf_leaf_205_core_clk``, which clock the ack port edge
registers; its driver at (337.2, 150.4) um carried wires to twins on the north data macros at
y = 303 um and the south ones at y = 85 um. With those wires the leaves behind this net, and
behind the other nets that fed twins, came late. On the clock tree stage's estimate the
registers' skew at SS was 88.4 ps, against the 30 ps that the tree builder was given.

Change
------

``flow/cts.tcl`` (ff652ce) gives each net that would feed twins a feeder: a copy of the net's
driver, placed beside it and fed from the same input net, whose own net carries the twins.
The tree's nets then keep the load that the tree builder balanced, and each adds one input
pin beside its driver. The twins stay beside the SRAM pins, so each SRAM still sees its
nearby registers' arrival plus the feeder's wire. Nothing else in the flow changed.

Clock tree stage
----------------

Both runs start from the same placement. The figures are ``flow/check_clocks.tcl`` on the
stage's DEF with wires estimated from the placement, and the stage's summary.

.. list-table::
   :header-rows: 1

   * - Figure
     - Twins on the tree's nets
     - Twins on feeders
   * - Register skew, SS / TT / FF
     - 88.4 / 81.5 / 80.5 ps
     - 34.6 / 32.5 / 35.6 ps
   * - Widest port register from the register mean, SS / TT / FF
     - 47.2 / 43.7 / 42.5 ps
     - 19.6 / 14.5 / 16.1 ps
   * - SRAM clock pins at SS, from the register mean
     - 405.0 to 510.5 ps, +35.8 ps on average
     - 391.7 to 473.2 ps, +22.0 ps
   * - Setup at SS, hold at FF
     - +10.8 ps, +6.3 ps
     - +30.3 ps, +6.3 ps
   * - Macro paths at SS, in and out
     - +41.7 ps, +69.8 ps
     - +35.2 ps, +77.8 ps
   * - Slew misses before routing
     - 54 (worst -155.5 ps)
     - 22 (worst -61.1 ps)

Final layout
------------

The flow from the placement to the GDS took 20 min 52 s at 8 threads (``make gds`` at
ff652ce, with synthesis and placement already built from the same inputs). The first global route left 184 gcell edges
over their adjusted capacity and the repair's rerouting 185, all with free tracks, and both
router calls ended with no violation. The routing stage read -11.5 ps of setup at SS
(macro inputs -6.4 ps), which the ECO repaired.

.. list-table:: Final layout, the flow's figures
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Twins on feeders
   * - Setup at SS, worst
     - +15.6 ps (a read rail register)
     - +5.4 ps (output ``egr0_data[368]``)
   * - Setup at SS, register to register
     - +15.6 ps
     - +21.4 ps
   * - Setup at SS, outputs
     - +36.5 ps
     - +5.4 ps
   * - Hold at FF
     - +7.5 ps
     - +7.0 ps
   * - Macro paths at SS, in and out (``make check-macros``)
     - +52.1 ps, +49.0 ps
     - +72.9 ps, +39.0 ps
   * - Register skew at SS / TT / FF (``make check-clocks``)
     - 84.0 / 71.5 / 64.9 ps
     - 66.8 / 46.6 / 39.8 ps
   * - Widest port register from the mean, SS / TT / FF
     - 39.2 / 35.9 / 34.9 ps (listed)
     - 28.8 / 23.7 / 21.5 ps
   * - SRAM clock pins at SS
     - 367.3 to 455.5 ps
     - 360.8 to 420.8 ps (+16.9 ps from the register mean)
   * - Cells, cell area, SLVT share (the ECO's summary)
     - see the sign-off of record of release 1.3
     - 150,273, 23,026 um2, 8.8%

Every port register lies within the window at each corner, so ``tests/clocks/open_items.txt``
holds no row any more, and ``make check-clocks`` passes without one.

The block's worst setup is now an output of egress lane 0. The launching register
``g_egress[0].u_egress.egr_data[368]`` sees the clock at 405.1 ps late and its reference
register, a buffer entry of the same lane, at 346.5 ps early with 16.4 ps of common path
credit; the 5% OCV derate alone makes up most of that spread. The data path from the
register to the pin is 353 ps (clock to output, an inverter, a slew buffer and the output
buffer). Release 1.3's outputs read +36.5 ps in the same timer. Read in the router's timer
on both final layouts (DEF and SPEF of each, func mode at SS), the clocks did not cause the
loss: the mean arrival at the egress output registers is 377.2 and 379.1 ps on the two lanes,
against 376.7 and 377.8 ps on release 1.3's layout, and at the lanes' buffer entries 376.3
and 375.9 ps against 374.3 and 372.6 ps. The data path did: the register lies 186 um west of
its pin on both layouts, at (179.3, 178.2) um, and the repair sized its path less this time
(SDFHx2, INVx3 and BUFx3 against SDFHx4, INVx8 and BUFx6f), so the data reach the pin 109 ps
later than on release 1.3's layout (758.4 against 649.0 ps), where this port had +112.3 ps.
No ECO of the outputs was tried, since the slack is positive and the budgets hold as given.
