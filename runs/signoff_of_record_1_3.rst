Sign-off of record of release 1.3
=================================

``make signoff`` on a clean checkout of commit 2f5cf48, with an empty build folder, ran the
flow from synthesis and then ``signoff run signoff/rtm.toml -j 4 --record`` on the repaired
tracker (7a83236) and the layout of run record "Layout of the NAK repair" (link macro pin
channels and port gate enable copies, with the copies' cells and nets named apart in
59d3ede). ``make signoff`` took 9,774 s (2 h 43 min), of which the sign-off's checks took
8,572 s. The verdict:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  design       14 of 14 items passed, 183 s
   PASS  bench        16 of 16 items passed, 238 s
   PASS  grid         7 of 7 items passed, 313 s
   PASS  crossings    9 of 9 items passed, 373 s
   PASS  equiv        6 of 6 items passed, 899 s
   PASS  coverage     3 of 3 items passed, 899 s
   PASS  rtl          6 of 6 items passed, 1220 s
   PASS  lvs          7 of 7 items passed, 1700 s
   PASS  power        4 of 4 items passed, 2807 s
   PASS  electrical   19 of 19 items passed, 3414 s
   PASS  parasitics   3 of 3 items passed, 3414 s
   PASS  slack        54 of 54 items passed, 3425 s
   PASS  corners      14 of 14 items passed, 3425 s
   PASS  gatesim      24 of 24 items passed, 3901 s
   PASS  ir           2 of 2 items passed, 4182 s
   PASS  macros       19 of 19 items passed, 4688 s
   PASS  drc          3 of 3 items passed, 7203 s
   PASS  routing      6 of 6 items passed, 7261 s
   PASS  mutants      2 of 2 items passed, 7471 s
   PASS  exceptions   3 of 3 items passed, 8568 s
   PASS  clocks       24 of 24 items passed, 8569 s
   PASS  constrained  26 of 26 items passed, 8571 s
   PASS  sdc          30 of 30 items passed, 8572 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rtm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on af5d186 stopped in its rtl, structure, equivalence, crossing, power and IR
checks, whose netlist reader refused the copies' cells because each had the name of a
wire; it was ended, and the names were mended in 59d3ede.

The layout
----------

Synthesis gave 114,777 cells, 30,095 flops, 497 clock gates and 17,584 um2 of cells. The
stages' summaries equal those of the layout of 0daf6df step for step (placement +53.6 ps,
clock tree +10.8 ps, routing +7.3 ps, final +15.6 ps setup at SS and +7.5 ps hold at FF,
152,744 cells, 23,447 um2 of cells, 9.6% SLVT), and both router calls ended clean.

Figures
-------

``runs/signoff.csv`` is as this run wrote it.

.. list-table:: Against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (15778ea)
     - Release 1.3 (2f5cf48)
   * - Verdict
     - SIGNOFF PASS, 27 checks (lock in a run of its own)
     - SIGNOFF PASS, 28 checks
   * - Setup, worst over modes and corners
     - +17.5 ps
     - +15.5 ps (``u_rails.g_rail[0].rail_value[278]`` from ``g_slice[2].u_slice.read_select[8]``, func and bist at SS)
   * - Hold, worst
     - +7.0 ps (FF)
     - +7.5 ps (FF, ``u_sched.frontier[19]``)
   * - Register clock edge, worst
     - 42.0 ps at TT
     - 43.0 ps
   * - Port skew, ``core_clk`` (at most 42.55 ps)
     - 33.2 ps at SS
     - 39.1 ps
   * - Clock skew
     - not recorded
     - 84.0 ps
   * - Mutants, all and control
     - 86.7% (26 of 30), 95% (19 of 20)
     - 86.7% (26 of 30), 95% (19 of 20), survivors 7, 9, 26 and 27, and 97 in control
   * - Coverage, lines and branches
     - 99.07%, 95.46%
     - 99.09%, 95.57%
   * - Bench, workload and short writes
     - 1.987, 0.779
     - 1.987 segments per cycle, 0.776 in test=short; at most 51 slots busy
   * - Power, workload at TT
     - 354.6 mW, cells 42.9 mW
     - 354.1 mW, cells 42.43 mW
   * - IR drop, functional, VDD and VSS
     - 1.12%, 1.01%
     - 1.12% (7.81 mV), 1.02% (7.13 mV)
   * - Cells, synthesised, and cell area
     - 114,495, 23,149 um2
     - 114,777, 23,447 um2
   * - Wire
     - 2.90 m
     - 2.81 m

The cells' power splits, by ``tests/power_shares.py`` on this run's power and activity
files, into 14.27 mW in the 30,095 flops, 0.28 mW in the 497 clock gates, 9.37 mW in the
2,861 clock tree buffers, 11.37 mW of logic, 5.76 mW of other buffers, 1.13 mW of hold
buffers and 0.25 mW of leakage: 42.43 mW in all, against the target of 52 mW. The gated
clocks are active in 3.19% of cycles on average.

The port skew of 39.1 ps is that of the tracker's ack port edge registers, which the
project's clock check lists as open against the plan's 30 ps window (39.2 ps at SS in its
own count); the sign-off's limit is 42.55 ps. The output ports' figures were not read from
this run's reports, which list the worst paths by group; the router's timer gives the
outputs +36.5 ps setup at SS and +50.2 ps hold at FF on the flow's extraction.
