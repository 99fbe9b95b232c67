Clock gating and the clock tree for power
=========================================

Release 1.1's sign-off read 61.14 mW in the cells on the workload at TT (power less
macro power), and half of it, 29.74 mW, in the flops. Only 25 clock gates served the
30,068 flops, so about 16,000 flops in the wheel, the scheduler, the tracker, intake and
the small units took a clock edge in every cycle whether they loaded or not. The clock
tree drew 13.58 mW more, built of BUFx12f and BUFx8 down to the leaves for the
libraries' slew aim of 37.5 ps. The target of release 1.2 is 52 mW of cells or less.

Every figure below comes from ``signoff run --only power`` on the final layout of the
run named, split into groups by ``tests/power_shares.py`` from the sign-off's power
table and activity annotation. A group is named by cell type (flops, clock gates,
buffers, the rest as logic), with the tree's cells by their names from the tree builder
(``clkbuf_*`` and the SRAM clock buffers) and hold buffers by theirs (``hold*``). The
activity of a gated clock is its edges per input clock edge.

The gates
---------

The register groups that load on an enable were put behind ``rtm_clock_gate`` in each
unit, with the registers' own enables kept inside the gated domain, so each gate only
removes edges on which nothing would load (design review, section Review of clock gating
for release 1.2). Flop counts are from the synthesised netlist.

.. list-table:: Gated flops by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Gated in release 1.2
     - New gates
     - Gated clock activity (trial 3)
   * - ``u_wheel``
     - 4,960
     - 4,689 (link table per entry, write-back, read data, walk)
     - 260
     - 0.0009
   * - ``u_sched``
     - 3,412
     - 2,636 (context information, route and queue, pass end queue, route FIFO)
     - 34
     - 0.0495
   * - ``u_tracker``
     - 3,197
     - 2,547 (slot state by four slots, edge stages, table data, stream queue, wheel queue, spare list)
     - 88
     - 0.0222
   * - ``u_intake``
     - 1,354
     - 498 (initialisation, free-slot bitmap by 16 slots, issue, write records)
     - 20
     - 0.0394
   * - ``u_regs``, ``u_membership``, ``u_completion``, ``u_mbist``
     - 1,887
     - 1,725 (configuration, counters, membership mirror by 16 nodes, completion entries and walks, BIST sequencer and strips)
     - 54
     - 0.0004 to 0.0792

What stays on the ungated clock loads in most cycles (pipeline stages, the scheduler's
256 busy flags, the arbiter's read index), is a group under eight flops, or is a port or
synchroniser register. The egress port gate of release 1.1 became eight gates of 64 data
bits and one for the header (trial 2 below). The netlist has 497 clock gates in all.

Trials
------

Each trial is a whole flow run at 8 threads, judged at clock tree synthesis and at the
end of the flow, and the first and third by their power.

*Trial 1* gated the wheel, the scheduler, the tracker and the small units, and had the
tree aim at 75 ps of clock slew (an option of the router's own, later replaced by a
clock-path transition limit). A flop's clock pin energy in the TT Liberty moves by
under 1% between 40 and 80 ps of slew (0.4838 against 0.4865 in DFFHQNx1's table), so a
softer aim lets smaller cells drive the leaves at no cost in the flops. The cells fell
to 43.16 mW, the flops to 14.43 mW and the tree to 10.16 mW. The flow ended 5.9 ps short
on one egress output.

*Trial 2* added intake's gates. At clock tree synthesis the egress port gate's check
missed by 51.7 ps: its enable comes from the input ``egr1_ready``, 380 ps after the
reference register, and its gate sat 145 ps from the root because the 608 port registers
behind it, spread along the east edge, needed four tree levels. The fix splits the gate
so that each part lies among its registers, late in the tree.

*Trial 3* kept the libraries' slew aim, to give the tree change its own figure on the
RTL of trial 2. The tree took 2,764 cells for 10.46 mW, where trial 1's softer aim took
2,151 for 10.16 mW. The same port gate miss showed (-52.7 ps at clock tree synthesis),
so it is not caused by the aim.

*Trial 4* has the split port gate and the 75 ps aim, set as a clock-path transition
limit, from which the tree builder takes 57.8 ps. Clock tree synthesis ended at
+15.3 ps, with the port gates at +28.5 ps. After routing, the ECO's single round of
driver sizing left two far-end slew misses (-43.4 ps), because a long wire's resistance
sets much of that slew and a larger cell loads its own input net more. The ECO now checks
again after each round, for up to six rounds. The six rounds sized 54, 10, 8, 5, 3 and 1
drivers and left no pin over the limit. This is the layout of the whole sign-off of the
gated design (run record "Whole sign-off of the gated design"), whose power check reads 43.46 mW in the cells, 29% under release 1.1 and
8.5 mW under the target. The flops draw 13.96 mW and the tree 10.72 mW.

Against trial 3, the softer slew aim did not pay: the tree took 2,711 cells for
10.72 mW, where trial 3's took 2,764 for 10.46 mW. The tree builder already sizes each
cell to its load, and trial 4 has the 16 more port gates, whose clocks run in 26% of
cycles, so the aim's own effect is within what one layout differs from the next. The
tree's saving of about 2.9 mW against release 1.1 comes from the gates, which leave the
tree behind them idle. The limit also let eight registers reach 64.0 ps of clock slew at
TT, over the sign-off's 60 ps (run record "Whole sign-off of the gated design").

.. list-table:: Cell power on the workload at TT, mW
   :header-rows: 1

   * - Group
     - Release 1.1
     - Trial 1
     - Trial 3
     - Trial 4
   * - Flops (30,068)
     - 29.74
     - 14.43
     - 13.77
     - 13.96
   * - Clock gates
     - 0.02 (25)
     - 0.25 (461)
     - 0.25 (481)
     - 0.28 (497)
   * - Clock tree buffers
     - 13.58 (1,665)
     - 10.16 (2,151)
     - 10.46 (2,764)
     - 10.72 (2,711)
   * - Logic
     - 11.56
     - 11.90
     - 11.93
     - 11.64
   * - Other buffers
     - 5.42
     - 5.49
     - 5.67
     - 5.79
   * - Hold buffers
     - 0.63
     - 0.71
     - 0.94
     - 0.84
   * - Leakage, every cell
     - 0.19
     - 0.21
     - 0.22
     - 0.23
   * - Cells in all
     - 61.14
     - 43.16
     - 43.24
     - 43.46
   * - Mean gated clock activity
     - 0.1375 (25 gates)
     - 0.0197
     - 0.0199
     - 0.0319

.. list-table:: Flow timing at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - Run
     - Setup after the tree
     - Setup, final
     - Hold, final
   * - Release 1.1
     - +2.5
     - +22.9
     - +7.4
   * - Trial 1
     - +6.7
     - -5.9
     - +7.4
   * - Trial 2
     - -51.7
     - -46.5
     - +6.9
   * - Trial 3
     - -52.7
     - -36.9
     - +7.4
   * - Trial 4
     - +15.3
     - +9.4
     - +6.6

The gates cost wiring. The first round of global routing left an overflow of 22,582
on trial 4, against 5,441 on release 1.1, 8,015 of it horizontal over the wheel's link
macros, where the link table's 256 gates and their clock nets lie, and 288 gcell edges
over after rerouting against 68. The router still ended without a violation.

What was not done
-----------------

The gated clocks' activity is averaged over gates, not weighted by the flops behind
them. The split of the tree's saving between the gates and the slew aim rests on trials
3 and 4, which differ by the split port gate as well. Power was checked on routed layouts, since the flow routes in about ten minutes,
and not on a placed database. The final setup margin of the flow, +9.4 ps, is below
release 1.1's +22.9 ps. Its worst paths are output ports, which the sign-off's timer
reads optimistically (run record "Capture clock of the output ports in the two timers").
