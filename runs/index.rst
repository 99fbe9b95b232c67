====
Runs
====

Each row is one run of the flow or of sign-off that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) in the functional mode with 5% OCV (10% on the SRAMs) and 25 ps of
setup uncertainty, unless the row says otherwise. The record of each run, under the title named in the first column,
gives the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 8 8 10 12 8 16

   * - Run
     - Stage reached
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Sign-off of record of release 1.4
     - whole sign-off from a clean checkout of bc79467 (layout of ff652ce), SIGNOFF PASS; every port register within the 30 ps window
     - 7a83236
     - +21.5 (sign-off), +5.4 (flow, an output)
     - 0
     - +7.1 at FF
     - 184 edges after the first route, 185 after rerouting
     - 0
     - 23,026
   * - Port register window, twins on feeders
     - final layout of ff652ce (SRAM clock twins on feeders), every port register within 30 ps of the mean (28.8 ps at SS); handed to the checks and the sign-off
     - 7a83236
     - +5.4 (flow, output egr0_data[368]); +21.4 register to register
     - 0
     - +7.0 at FF
     - 184 edges after the first route, 185 after rerouting
     - 0
     - 23,026
   * - Sign-off of record of release 1.3
     - whole sign-off from a clean checkout of 2f5cf48, SIGNOFF PASS; port register window missed by the ack port edge registers (39.2 ps at SS) in the project's own check
     - 7a83236
     - +15.5 (sign-off), +15.6 (flow)
     - 0
     - +7.5 at FF
     - 172 edges after the first route, 179 after rerouting
     - 0
     - 23,447
   * - Layout of the NAK repair, link macro pin channels
     - final layout of 0daf6df (port gate enable copies and link macro pin channels), handed to the checks and the sign-off
     - 7a83236
     - +15.6 (flow, a read rail register)
     - 0
     - +7.5 at FF
     - 172 edges after the first route, 179 after the repair's rerouting
     - 0
     - 23,447
   * - Layout of the NAK repair, port gate enable copies alone
     - routing stage clean; the ECO's router left 28 violations, then 99, and the run was stopped
     - 7a83236
     - -72.4 (routing stage), +9.9 on estimates in the ECO
     - -121.0 (routing stage)
     - +5.3 at FF (routing stage)
     - 399 edges after the first route
     - 28 (ECO, first call)
     - 23,144 (routing stage)
   * - Layout of the NAK repair
     - final layout of 9b5ae68 with the ECO's copy of the port gates' enable gate; not handed on
     - 9b5ae68
     - -15.7 (flow, a port gate's enable)
     - -21.5
     - +5.9 at FF
     - not read; the routing stage left 19 violations (14 after four calls)
     - 24
     - 23,033 (first ECO)
   * - Sign-off of record of release 1.2
     - whole sign-off from a clean checkout of 15778ea, SIGNOFF PASS; port register window at SS missed by 3.1 ps in the project's own check
     - 9155cbd
     - +17.5 (sign-off), +10.6 (flow, an output)
     - 0
     - +7.0 at FF
     - 23,598 before rerouting, 432 edges after
     - 0
     - 23,149
   * - Sign-off of record of release 1.2, ECO for the late port registers (taken back)
     - final layout of 477d494, not signed off
     - 9155cbd
     - -11.2
     - -11.2
     - +7.0 at FF
     - as above
     - 3
     - 23,149
   * - Clock gating and the clock tree for power, trial 4
     - final layout, that of the whole sign-off of the gated design (SIGNOFF FAIL on rtl, clocks and goals)
     - c10c944
     - +9.4
     - 0
     - +6.6 at FF
     - 22,582 before rerouting, 288 edges after
     - 0
     - 22,951
   * - Clock gating and the clock tree for power, trial 3
     - final layout, 37.5 ps slew aim, power read
     - 6a499ed
     - -36.9
     - -84.6
     - +7.4 at FF
     - 19,682 before rerouting, 187 edges after
     - 0
     - 23,007
   * - Clock gating and the clock tree for power, trial 2
     - final layout, port gate missed by 51.7 ps after the tree
     - 6a499ed
     - -46.5
     - -147.0
     - +6.9 at FF
     - 16,280 before rerouting, 122 edges after
     - 0
     - 23,004
   * - Clock gating and the clock tree for power, trial 1
     - final layout, power read
     - e81b733
     - -5.9
     - -5.9
     - +7.4 at FF
     - 10,134 before rerouting, 148 edges after
     - 0
     - 22,843
   * - Capture clock of the output ports in the two timers
     - both timers read on the final layout of release 1.1, func at SS and FF
     - 617b368
     - +17.9 at the outputs (router), +52.4 there (sign-off)
     - 0
     - +46.9 at the outputs at FF (router), +70.2 (sign-off)
     - n/a
     - n/a
     - 22,426
   * - Sign-off of record of release 1.1
     - whole sign-off from a clean checkout of fcea42c, SIGNOFF PASS
     - 617b368
     - +41.8 (sign-off)
     - 0
     - +7.4 at FF (sign-off)
     - 5,441 before rerouting, 68 edges after
     - 0
     - 22,426
   * - Whole sign-off of release 1.1
     - whole sign-off, SIGNOFF FAIL on gatesim alone (mended in 8a7923e)
     - 617b368
     - +41.8 (sign-off)
     - 0
     - +7.4 at FF (sign-off)
     - 5,441 before rerouting, 68 edges after
     - 0
     - 22,426
   * - M7 bands, the ground grid at the east edge and the macro margin (committed flow)
     - post-route repair, project checks
     - 617b368
     - +22.9 (flow)
     - 0
     - +7.4 at FF (flow)
     - 5,441 before rerouting, 68 edges after
     - 0
     - 22,426
   * - M7 bands, the ground grid at the east edge and the macro margin (first trial)
     - post-route repair, project checks
     - bfa01ea
     - +12.8 (flow); macro paths +22.8 in, +29.7 out
     - 0
     - +7.2 at FF (flow)
     - 9,571 before rerouting
     - 0
     - 22,430
   * - Whole sign-off of the closure layout
     - whole sign-off, SIGNOFF PASS
     - bfa01ea
     - +15.3 (sign-off)
     - 0
     - +7.3 at FF (sign-off)
     - 85 edges after rerouting
     - 0
     - 22,467
   * - Flow and sign-off correlation (comparison layout)
     - post-route repair, sign-off slack and electrical
     - bfa01ea
     - +14.1 (flow), +14.3 (sign-off)
     - 0
     - +7.3 at FF (both)
     - not recorded
     - 0
     - not recorded
   * - Hold buffers, cell count and congestion (closure layout)
     - post-route repair
     - bfa01ea
     - +16.2
     - 0
     - +7.3 at FF
     - 2,961 before rerouting
     - 0
     - 22,467
   * - Post-route repair and the first sign-off timing
     - sign-off timing
     - e64e997
     - -119.9 (sign-off)
     - -713 (sign-off)
     - -10.7 at FF (sign-off)
     - not recorded
     - 0
     - 22,187
   * - Layout of the frozen RTL
     - post-route repair
     - bfa01ea
     - +23.8
     - 0
     - +7.7 at FF
     - 8,766 before rerouting
     - 0
     - 23,346
   * - Whole sign-off of the frozen RTL
     - whole sign-off
     - bfa01ea
     - met in every mode and corner
     - 0
     - met at SS, TT and FF
     - n/a
     - 0 (deck passed on sampled windows)
     - 23,346
   * - Layout of the frozen RTL (scan enable tree repaired)
     - post-route repair, sign-off slack and electrical
     - bfa01ea
     - +29.7 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 8,766 before rerouting
     - 0
     - 23,346
   * - Trial synthesis
     - synthesis
     - before 6db7ee4
     - -79 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,583
   * - Placement of the full design
     - placement
     - 98aa7b6
     - +47.3
     - 0
     - n/a
     - n/a
     - n/a
     - 21,298
   * - BIST pattern paths
     - placement
     - e64e997
     - +48.1
     - 0
     - n/a
     - n/a
     - n/a
     - 21,315
   * - First routes (second route)
     - detailed route
     - 98aa7b6
     - +3.0
     - 0
     - not reported
     - not recorded
     - 0
     - 22,065
   * - First routes (third route)
     - detailed route
     - 98aa7b6
     - -95.9
     - -685.2
     - not reported
     - not recorded
     - 0
     - 22,269
   * - First routes (first route)
     - detailed route
     - before 2ea990a
     - +26.7 (after the tree)
     - 0
     - +5 (after the tree)
     - 1,414 tracks (at placement)
     - 42
     - n/a

Testbench runs
--------------

Runs of the testbench that decided a figure of the specification, outside the flow and
sign-off:

- Short writes over draws: ``make figures`` on the RTL and testbench of 069f1e1 for the
  seeds 1 to 60; single steady windows give 0.630 to 0.691 segments per cycle (mean 0.665)
  and the windows while the slots fill 0.696 to 0.753 (mean 0.723), with 8 and 4 slices.
