Sign-off of record of release 1.4
=================================

``make signoff`` on a clean checkout of commit bc79467, with an empty build folder, ran the
flow from synthesis and then ``signoff run signoff/rtm.toml -j 4 --record`` on the RTL of
release 1.3 (7a83236) and the layout of run record "Port register window", whose clock tree
stage feeds the SRAM clock twins through feeders of their own (ff652ce). ``make signoff``
took 11,509 s (3 h 12 min), of which the sign-off's checks took 10,146 s; for its first
hour the machine also ran the same flow in the working build and the project's own checks,
so its times are not comparable with release 1.3's. The verdict:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  design       14 of 14 items passed, 193 s
   PASS  grid         7 of 7 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 385 s
   PASS  crossings    9 of 9 items passed, 457 s
   PASS  coverage     3 of 3 items passed, 473 s
   PASS  rtl          6 of 6 items passed, 730 s
   PASS  bench        16 of 16 items passed, 1380 s
   PASS  lvs          7 of 7 items passed, 2485 s
   PASS  macros       19 of 19 items passed, 2852 s
   PASS  power        4 of 4 items passed, 3167 s
   PASS  parasitics   3 of 3 items passed, 3666 s
   PASS  electrical   19 of 19 items passed, 3666 s
   PASS  slack        54 of 54 items passed, 3678 s
   PASS  corners      14 of 14 items passed, 3678 s
   PASS  gatesim      24 of 24 items passed, 4378 s
   PASS  ir           2 of 2 items passed, 4566 s
   PASS  routing      6 of 6 items passed, 8753 s
   PASS  drc          3 of 3 items passed, 8814 s
   PASS  mutants      2 of 2 items passed, 9031 s
   PASS  exceptions   3 of 3 items passed, 10139 s
   PASS  clocks       24 of 24 items passed, 10141 s
   PASS  constrained  26 of 26 items passed, 10143 s
   PASS  sdc          30 of 30 items passed, 10146 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rtm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout
----------

Synthesis gave 114,777 cells and 30,095 flops, as in release 1.3. The stages' summaries
equal those of the working build of ff652ce step for step (clock tree +30.3 ps, routing
-11.5 ps, final +5.4 ps setup at SS and +7.0 ps hold at FF, 150,273 cells, 23,026 um2 of
cells, 8.8% SLVT), and both router calls ended clean.

Figures
-------

``runs/signoff.csv`` is as this run wrote it.

.. list-table:: Against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (2f5cf48)
     - Release 1.4 (bc79467)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup, worst over modes and corners
     - +15.5 ps
     - +21.5 ps (``u_rails.g_rail[0].rail_value[46]`` from ``g_slice[2].u_slice.read_select[1]``, func and bist at SS)
   * - Hold, worst
     - +7.5 ps (FF)
     - +7.1 ps (FF, the scan input of ``u_intake.write_data[12]`` from ``u_intake.write_data[192]``)
   * - Outputs in the sign-off's timer, setup at SS and hold at FF
     - +77.0 ps, +67.0 ps
     - +41.7 ps (``egr1_hdr[87]``), +66.7 ps (``egr1_data[179]``)
   * - Register clock edge, worst
     - 43.0 ps
     - 45.5 ps at TT (``g_slice[6].u_slice.read_data[509]``; at most 60)
   * - Port skew, ``core_clk`` (at most 42.55 ps)
     - 39.1 ps
     - 28.8 ps at SS (``g_egress[1].u_egress.egr_hdr[87]``), 23.7 ps at TT, 21.5 ps at FF
   * - Clock skew
     - 84.0 ps
     - 66.6 ps
   * - Mutants, all and control
     - 86.7% (26 of 30), 95% (19 of 20)
     - 86.7% (26 of 30), 95% (19 of 20), survivors 7, 9, 26 and 27, and 97 in control (the testbench of bc79467)
   * - Coverage, lines and branches
     - 99.09%, 95.57%
     - 99.09%, 95.57%
   * - Bench, workload and short writes
     - 1.987, 0.776
     - 1.987 segments per cycle, 0.776 in test=short; at most 51 slots busy
   * - Power, workload at TT
     - 354.1 mW, cells 42.43 mW
     - 353.1 mW, cells 41.41 mW
   * - IR drop, functional, VDD and VSS
     - 1.12% (7.81 mV), 1.02% (7.13 mV)
     - 1.11% (7.80 mV), 1.02% (7.13 mV)
   * - Cells, placed, and cell area
     - 152,744, 23,447 um2
     - 150,273, 23,026 um2
   * - Wire
     - 2.81 m
     - 2.80 m

The cells' power splits, by ``tests/power_shares.py`` on this run's power and activity
files, into 13.87 mW in the 30,095 flops, 0.28 mW in the 497 clock gates, 9.45 mW in the
2,878 clock tree buffers (feeders and SRAM twins included), 11.02 mW of logic, 5.65 mW of
other buffers, 0.92 mW in 8,761 hold buffers and 0.21 mW of leakage: 41.41 mW in all,
against the target of 52 mW. The gated clocks are active in 3.19% of cycles on average.

Every port register lies within the plan's 30 ps window in the sign-off's own count
(28.8 ps at SS), as in the project's clock check (28.8 ps, run record "Port register
window"). The sign-off's timer reads the outputs optimistically (run record "Capture clock
of the output ports in the two timers"): its +41.7 ps for ``egr1_hdr[87]`` is +8.3 ps in the
flow's final report, and the block's worst output there is ``egr0_data[368]`` at +5.4 ps,
which the sign-off reads at +45.6 ps. Read in the router's timer on the final DEF and SPEF
with the func constraints, outside the flow's session, the outputs give +48.2 ps of hold
at FF (``egr1_data[179]``), and ``egr1_hdr[87]`` +2.3 ps of setup at SS, 6 ps under the
flow's final report for the same port; that difference was not traced.

The testbench of this run is that of bc79467. The cases ``wheel_lists`` and
``spare_sweep`` and the mend of the bench's ``node_write`` came after it (422a371), and
their bench, coverage and mutant figures come from ``make bench`` on that commit
(``signoff run --only lock,design,bench,coverage,mutants``, 24 min 40 s, SIGNOFF PARTIAL as
``--only`` gives it): the bench's 16 items pass, coverage is 99.09% of lines and 95.57% of
branches as here, and the mutant check catches 29 of 30 (96.7%) and 20 of 20 in control
(100%), with mutant 26 the only survivor; 7, 9, 27 and 97 are caught by the plan run.
