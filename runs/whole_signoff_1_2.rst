Whole sign-off of the gated design
==================================

``make signoff`` on a clean checkout of commit 2a1283e, the gated RTL with the tree's
75 ps slew limit and the ECO's repeated slew repair, rebuilt the block at 8 threads and
ran ``signoff run signoff/rtm.toml -j 4 --record``. It took 2 h 51 min. Its layout is
byte for byte that of trial 4 in the record "Clock gating and the clock tree for power".
The verdict:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 160 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  clocks       21 of 24 items passed, 8904 s
           fail slew/func/TT: 63.997 ps (at most 60), g_slice[6].u_slice.read_data[137]$_DFF_P_/CLK; 8 of 30068 pins over
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2/max: 1.117e+05 (at most 1.1151e+05)
   SIGNOFF FAIL rtm (not signed off): 24 passed; failed: rtl, clocks, goals

Every other check passed: setup and hold in the three modes at SS, TT and FF, slew and
load, the port registers' skew, the bench on the RTL and on both netlists, coverage,
mutants, equivalence, crossings, placement, routing, grid, IR, power, the constraint
audits, DRC and LVS.

Causes and fixes
----------------

*rtl.* The event counters of ``u_regs`` were an unpacked array written from one
gated clock per counter. The command's reader takes such an array for a memory with
fourteen write clocks, which it cannot map, and so it read no RTL. A run of its reading
steps on the RTL, stopped after the memory mapping, listed ``u_regs.counter`` as the only
memory left. A packed array keeps every register but renames the counters' flops.

*clocks.* The command holds clock edges at the registers to 60 ps at TT. The tree's
75 ps limit on the clock path let the tree builder aim at 57.8 ps at SS, and eight read
registers of slice 6 reached 64.0 ps at TT. They lie in two groups about 14 um apart on
one leaf net of 32 registers, whose routed wire was 128 um long. Going back to the
libraries' aim of 37.5 ps was tried first (below). The fix taken instead keeps the 75 ps
aim and has the ECO split, after routing, each leaf net that gives a register more than
62 ps at SS, at the widest gap between its registers (design review, row G11). On this
run's routed database that took the eight registers to a twin of their leaf buffer, and
the worst clock edge at TT fell from 64.0 to 46.2 ps in the router's timer.

*goals.* The floorplan derived the outline from the synthesised cell area, and the gated
netlist's larger area gave a die of 366.12 x 305.10 um against the frozen 365.80 x 304.83 um.
The fix is for the floorplan to give the frozen core of 363.636 x 302.67 um.

Figures
-------

.. list-table:: Against the sign-off of record of release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - Setup, worst (func and bist, SS)
     - +41.8 ps
     - +9.4 ps
   * - Hold, worst (FF)
     - +7.4 ps
     - +6.5 ps
   * - Port skew, func, SS / TT / FF
     - 24.2 / 23.7 / 23.0 ps
     - 20.0 / 13.2 / 11.5 ps
   * - Mutants, main and control
     - 86.7%, 90%
     - 86.7%, 95%
   * - Coverage, lines and branches
     - 99.04%, 97.89%
     - 99.07%, 95.46%
   * - Power, workload at TT
     - 372.8 mW, cells 61.1 mW
     - 355.2 mW, cells 43.5 mW
   * - IR drop, functional
     - 1.12%
     - 1.12%
   * - Cells, synthesised and routed
     - 113,151, 142,883
     - 114,495, 148,762
   * - Cell area
     - 22,426 um2
     - 22,951 um2
   * - Wire
     - 2.72 m
     - 2.86 m
   * - Die
     - 365.80 x 304.83 um
     - 366.12 x 305.10 um

The output ports read +75.3 ps of setup at SS and +66.5 ps of hold at FF here, which
the sign-off's timer overstates (run record "Capture clock of the output ports in the
two timers"). The router's timer reads +39.6 and +43.7 ps.

Four mutants of the main draw and one of control survived. The testbench's notes list
them. The command could not try survivors for equivalence, because its prover does not
model the memory of the counters above.

What was not checked
--------------------

The three fixes were first tried together (commits 862e960, 36422bb and b4020ea). The
tree at the libraries' aim took more cells and wire, global routing left 907 gcell edges
over capacity against 288, and the router ended its two calls with 52 violations, so the
fixes were taken back (commit bbb9dea). ``make -k -j 4 test`` at commit bbb9dea passed on
this run's layout in 18 minutes. The packed counters and the frozen outline came back
with the ECO's leaf split in place of the libraries' aim, and their layout is that of
the run record "Sign-off of record of release 1.2".
