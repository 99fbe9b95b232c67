Sign-off of record of release 1.2
=================================

``make signoff`` on a clean checkout of commit 15778ea ran
``signoff run signoff/rtm.toml -j 4 --record`` on the gated design with the three fixes of
the first whole sign-off (run record "Whole sign-off of the gated design"): the event
counters as a packed array (9155cbd), the frozen outline (19d8988), and the ECO's split of
slow clock leaves (003030b, with the second router call of 15778ea). The build folder
held the flow's stages up to routing from a clean checkout of 003030b, whose inputs are
the same file for file, so the run redid the ECO, the GDS and the whole sign-off. `make signoff` took 10,832 s (3 h 1 min),
of which the sign-off's checks took 8,807 s. The verdict:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1553 s
   PASS  slack        54 of 54 items passed, 3479 s
   PASS  gatesim      24 of 24 items passed, 5602 s
   PASS  drc          3 of 3 items passed, 8641 s
           note: the deck ran on 230 of the die's 1147 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 8775 s
   PASS  clocks       24 of 24 items passed, 8804 s
   PASS  sdc          30 of 30 items passed, 8807 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rtm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check ran in a run of its own on the same checkout, with the locked files in
place, and passed (3 of 3 items); the run above could not find them from its folder and
marks it not applicable.

The layout
----------

Synthesis gave the same netlist as before the fixes but for the counters' names: 114,495
cells, 30,068 flops, 497 clock gates and 17,534 um2 of cells. The floorplan gives the frozen
core of 363.64 x 302.67 um (die 365.80 x 304.83 um). Global routing left an overflow of
23,598 in its first round and 432 gcell edges over capacity after rerouting (288 on the
first layout of the gated design), and the router's first call ended with no violation.
After routing the setup slack was -28.9 ps at SS, which the ECO's repair made good.

The ECO sized drivers in six rounds (43, 8, 5, 1, 1 and 0), which left two drivers at
their largest size with pins over 90% of the 320 ps limit: a BUFx24 whose 2-pin net ran
322 um between cells 65 um apart, and a scan enable leaf. Each got a relay buffer half
way along its routed wire, one of which the placer moved 14.7 um to a free site. Two
clock leaves gave a register more than 62 ps at SS and were split (1 of 4 and 2 of 9
registers moved to a twin). The ECO's first router call left two shorts and its second
call none. The flow's final report reads +10.6 ps setup at SS and +7.0 ps hold at FF,
no pin over the slew or load limit (32.6 ps in hand), 152,144 cells and 23,149 um2 of
cells, 8.8% SLVT. In the router's timer at TT the slowest clock edge at a register is
under 45 ps; at a clock gate's own clock pin it is 59.8 ps (``u_membership.u_read_gate``),
which the sign-off does not judge and the ECO left, since the leaf has that gate as its
only load that may be moved.

Figures
-------

``runs/signoff.csv`` is as this run wrote it.

.. list-table:: Against the first whole sign-off of the gated design and release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (fcea42c)
     - First try (2a1283e)
     - Release 1.2 (15778ea)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (rtl, clocks, goals)
     - SIGNOFF PASS
   * - Setup, worst over modes and corners
     - +41.8 ps
     - +9.4 ps
     - +17.5 ps (``egr_hdr[71]`` of egress lane 0, func and bist at SS)
   * - Hold, worst
     - +7.4 ps (FF)
     - +6.5 ps (FF)
     - +7.0 ps (FF)
   * - Register clock edge at TT, worst
     - not recorded
     - 64.0 ps (8 over 60)
     - 42.0 ps
   * - Port skew, ``core_clk``, func, SS / TT / FF (at most 42.55 ps)
     - 24.2 / 23.7 / 23.0 ps
     - 20.0 / 13.2 / 11.5 ps
     - 33.2 / 21.1 / 19.9 ps
   * - Mutants, all and control
     - 86.7%, 90%
     - 86.7%, 95%
     - 86.7% (26 of 30), 95% (19 of 20)
   * - Coverage, lines and branches
     - 99.04%, 97.89%
     - 99.07%, 95.46%
     - 99.07%, 95.46%
   * - Power, workload at TT
     - 372.8 mW, cells 61.1 mW
     - 355.2 mW, cells 43.5 mW
     - 354.6 mW, cells 42.9 mW
   * - IR drop, functional, VDD and VSS
     - 1.12%, 1.03%
     - 1.12%, 1.03%
     - 1.12%, 1.01%
   * - Cells, synthesised and routed
     - 113,151, 142,883
     - 114,495, 148,762
     - 114,495, 152,144
   * - Cell area, wire
     - 22,426 um2, 2.72 m
     - 22,951 um2, 2.86 m
     - 23,149 um2, 2.90 m
   * - Die
     - 365.80 x 304.83 um
     - 366.12 x 305.10 um
     - 365.80 x 304.83 um (111,506 um2)

The cells' power splits, by ``tests/power_shares.py`` on this run's power and activity
files, into 13.84 mW in the 30,068 flops, 0.28 mW in the 497 clock gates, 9.99 mW in the
3,071 clock tree buffers, 11.72 mW of logic, 5.97 mW of other buffers, 0.91 mW of hold
buffers and 0.22 mW of leakage: 42.92 mW in all, against the target of 52 mW. The gated
clocks are active in 3.19% of cycles on average.

The survivors are those of the first try (7, 9, 26 and 27 over all modules, 97 in
control), and the testbench's notes give each. The outputs read +53.7 ps of setup here
(``egr0_hdr[5]``), where the router's timer reads +10.6 ps for the same path (run record
"Capture clock of the output ports in the two timers").

What failed or was not checked
------------------------------

The project's own ``make check-clocks`` fails this layout's port register window at SS:
four of the tracker's ack registers (``u_tracker.g_port[0].edge_fields``) sit 33.1 ps
after the registers' mean, against 30 ps, where the sign-off allows 42.55 ps. They were
already at +32.9 ps on the routed database, before the ECO, so the tree and not the ECO's
leaf split placed them: their leaf buffer hangs on a leaf net whose routed wire is 193 um.
An ECO that made that leaf buffer and its feed two sizes stronger (477d494) gave -11.2 ps
of setup and three router violations, and was taken back (1ce0b9f). The miss is listed in
``tests/clocks/open_items.txt``, which makes the check report it as OPEN.

DRC ran on the command's draw of 230 of the 1,147 windows; no other draw ran on this
layout. The clock pin of ``u_membership.u_read_gate``, a clock gate, sees 59.8 ps at TT
in the router's timer; the sign-off judges clock edges at registers only.
