Whole sign-off of the closure layout
====================================

``make signoff`` on a clean checkout of commit 2428dd9 rebuilt the block from the RTL to GDS
at 8 threads and ran ``signoff run signoff/rtm.toml -j 4 --record``. The flow took 20 minutes
and the sign-off 1 h 43 min, 2 h 4 min in all. Memory in use on the machine, read from time
to time, stayed at or below 27 GB. The layout is the one of the record "Hold buffers, cell
count and congestion", cell for cell: the flow's final report gave the same +16.2 ps
setup, +7.3 ps hold and 141,496 cells, and the pending list was empty. The verdict:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2270 s
   PASS  slack        54 of 54 items passed, 2279 s
   PASS  gatesim      24 of 24 items passed, 3306 s
   PASS  drc          3 of 3 items passed, 5862 s
           note: the deck ran on 230 of the die's 1147 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 6057 s
   SIGNOFF PASS rtm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The five checks that do not apply are frozen (no ECO), antenna (the kit has no antenna
rules), rebuilt (no rebuilt view), levels (no hardened block inside) and faults (none
listed), and record, which writes ``runs/signoff.csv`` without comparing.

.. list-table:: Figures of the run, against the whole sign-off of the frozen RTL
   :header-rows: 1

   * - Figure
     - Frozen RTL layout (bfa01ea)
     - Closure layout (2428dd9)
   * - Setup slack, worst over modes and corners
     - +29.7 ps
     - +15.3 ps (func and bist at SS, ``ack1_valid`` to the ack port's edge register)
   * - Hold slack, worst
     - +7.6 ps
     - +7.3 ps (FF, a scan path in slice 2)
   * - Pins over the slew limit
     - 120 at SS, 8 at TT, 5 at FF
     - none; worst 307.8 ps at SS against 320 ps
   * - Port register skew, ``core_clk``
     - not recorded
     - 23.2 ps at SS, 19.0 at TT, 17.2 at FF (at most 42.6)
   * - Mutants caught, all and control
     - error (out of memory)
     - 26 of 30 (86.7%), 19 of 20 (95%)
   * - Coverage, lines and branches
     - 99.0%, 97.7%
     - 99.04%, 97.89%
   * - Static IR drop, functional workload
     - 1.11% VDD, 1.03% VSS
     - 1.11% VDD (7.77 mV), 1.03% VSS (7.19 mV)
   * - Power, ``test=workload`` at TT
     - 372.3 mW
     - 373.9 mW (311.7 mW of it in the macros, at the specification's figures)
   * - Cell area, cells
     - 23,346 um2, 157,510
     - 22,467 um2, 141,496
   * - Wire length
     - 2.60 m
     - 2.71 m
   * - DRC, LVS, router violations
     - passed, passed, 0
     - passed, passed, 0

The setup figure is 14 ps below the frozen RTL's layout because the worst path is now an
input path (``ack1_valid`` to the enables of the ack port's edge register), which the
chain order does not touch. The flow's final report reads it within a picosecond. The
mutant check ran to the end this time at four jobs. Its survivors are 24, 27, 28 and 29
over all modules and 107 in control, which ``tb/README.rst`` lists with what is known of
each.

What the run leaves out, in its own notes: equivalence and the RTL proof compare with
``scan_en`` at 0, and the scan outputs are not compared, so the project's scan shift
simulation covers them. DRC ran on a sample of 230 windows and does not judge 268,089
markers in 13 rules that stock blocks break too. LVS traced metal and vias to the cells'
pins without devices, since the kit has no LVS deck. The SRAMs have a typical timing view
only, so every path that touches a macro, their power and the IR drop are estimates.
