Whole sign-off of release 1.1
=============================

``make signoff`` on a clean checkout of commit f61ccec rebuilt the block from the RTL to GDS
at 8 threads and ran ``signoff run signoff/rtm.toml -j 4 --record``. It took 8,530 s (2 h
22 min) in all, about 20 minutes of it in the flow. The flow's final report gave +22.9 ps
setup at SS, +7.4 ps hold at FF and 142,883 cells, the layout of the committed flow in the
record "M7 bands, the ground grid at the east edge and the macro margin", cell for cell.
The verdict:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 3647 s
           fail synth/test=bist_fault,sram_fault=g_slice_1_.u_slice.u_link: fails from seed1,
             seed2, seed3, ones: BENCH FAIL, after: BIST_EXPECTED macro 9 g_slice[1].u_slice.u_link
           fail final/test=bist_fault,sram_fault=g_slice_1_.u_slice.u_link: (the same)
   PASS  drc          3 of 3 items passed, 6888 s
           note: the deck ran on 230 of the die's 1147 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 7078 s
   SIGNOFF FAIL rtm (not signed off): 27 passed; failed: gatesim; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Every other check passed. ``runs/signoff.csv`` is as this run wrote it.

The gate-level failure
----------------------

The SRAM models of release 1.1 take a fault in one instance, named by its path. The
sign-off's gate-level runs read a netlist that it flattens itself, in which each macro is
one escaped name with a prefix of its own, such as ``u_g_slice[1].u_slice.u_link.u_macro``.
The models looked for the path after a dot, so no model took the fault, the bench saw a
clean BIST result and failed on the missing bit 9, on both netlists. The project's own
routed-netlist check (``make bist-check``) reads the netlist unflattened and passed. The
fix (commit 8a7923e) drops escapes and spaces from the model's path and lets the named
path follow a dot or an underscore. A standalone Verilator run with four instances, named
as in the RTL, in the project's netlist and in the sign-off's flat netlist, and two
other slices, took the fault in exactly the two that the path names.

On the same layout, at commit 8a7923e, ``signoff run signoff/rtm.toml --only gatesim,bench
-j 2`` then gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 483 s
   PASS  gatesim      24 of 24 items passed, 1008 s
   SIGNOFF PARTIAL rtm (not signed off): 2 passed

The models are testbench files, so the netlist, the layout and every other check of the
whole run are the same at both commits. No single whole run has passed at 8a7923e: a second
whole run did not fit before the release was handed in, and it is the first step for the
next one.

Check durations
---------------

The report gives each check's time as seconds from the start of the sign-off at which the
check ended (lock 0 s to sdc 7,511 s). The audits of the constraints, one session per mode
at SS, were read from their files' times: func 45 minutes and bist 44 minutes side by side,
then shift 36 minutes, each after its own timing session of 7 to 10 minutes. The default
time-out is an hour, which they met here. On a machine of the same kind at about half the
speed, which ran release 1.0's sign-off in 4 h 24 min against 2 h 4 min here, they would
not, so ``signoff/rtm.toml`` sets ``patience = 3``.

.. list-table:: End of each check, seconds from the start of the sign-off
   :header-rows: 1

   * - Check
     - End (s)
     - Check
     - End (s)
   * - lock
     - 0
     - power
     - 2,654
   * - size
     - 40
     - corners, slack, parasitics, electrical
     - 2,589 to 2,598
   * - structure, placement, design
     - 89 to 163
     - lvs, macros
     - 2,507 to 2,578
   * - bench, grid, crossings, coverage
     - 226 to 284
     - gatesim
     - 3,647
   * - equiv
     - 741
     - ir
     - 4,114
   * - rtl
     - 1,264
     - routing
     - 5,528
   * - drc
     - 6,888
     - mutants
     - 7,078
   * - clocks, exceptions, constrained, sdc
     - 7,507 to 7,511
     -
     -

Nothing of the project's own makes the audit slower than it must be. The SDC's procedure
that finds the collar select registers (a fan-out walk from the BIST controller's 256
registers) took 0.5 s in a session of the final layout once the timing graph was built,
which the audit builds anyway. The port budgets' helper ``at_mean_arrival``, which belongs
to the sign-off command, took 75 s for its first call in the same session. Most of each
audit is its own per-port pass over the 2,059 ports.

Figures
-------

.. list-table:: Figures of the run, against the whole sign-off of release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (2428dd9)
     - Release 1.1 (f61ccec)
   * - Setup slack, worst over modes and corners
     - +15.3 ps
     - +41.8 ps (func and bist, SS)
   * - Hold slack, worst
     - +7.3 ps (FF)
     - +7.4 ps (FF, every mode)
   * - Pins over the slew limit
     - none
     - none
   * - Port register skew, ``core_clk``, func
     - 23.2 ps at SS, 19.0 at TT, 17.2 at FF (at most 42.6)
     - 24.2 ps at SS, 23.7 at TT, 23.0 at FF (at most 42.6); in shift 40.5 ps at SS
       (at most 500), at the first flop of scan chain 26
   * - Mutants caught, all and control
     - 86.7%, 95%
     - 86.7% (26 of 30), 95% (19 of 20)
   * - Coverage, lines and branches
     - 99.04%, 97.89%
     - 99.04%, 97.89%
   * - Static IR drop, functional workload at TT
     - 1.11% VDD (7.77 mV), 1.03% VSS (7.19 mV)
     - 1.12% VDD (7.82 mV), 1.03% VSS (7.18 mV)
   * - Power, ``test=workload`` at TT
     - 373.9 mW
     - 372.8 mW
   * - Cell area, cells
     - 22,467 um2, 141,496
     - 22,426 um2, 142,883
   * - Wire length
     - 2.71 m
     - 2.72 m
   * - DRC, LVS, router violations
     - passed, passed, 0
     - passed, passed, 0
   * - Gate-level bench, both netlists
     - 24 of 24
     - 22 of 24; 24 of 24 at 8a7923e

Power at the specification's macro figures
------------------------------------------

The sign-off's power check adds each macro's configured figure (``power.macro_mw``: 4 mW
for a 256x128, 2.5 mW for a 256x64 and 1.5 mW for the others, 155.5 mW for the 47) to the
power that the macro's own Liberty view gives on the workload ('signoff help layout',
section power). Its ``macro_power_mw`` of 311.7 mW is therefore 156.2 mW from the Liberty
views (``power/instances.tsv``, the 47 macros) and 155.5 mW configured, and release 1.0's
README was wrong to give 311.7 mW as the specification's figures. The cells draw 61.1 mW
(internal 184.8, switching 26.3 and leakage 6.3 mW over cells and macros together). At the
specification's macro figures the block draws 61.1 + 155.5 = 216.6 mW on the workload at
TT, which is the figure for the top's budget. Both the cells' share and the macro figures
are estimates, since the workload is the bench's and the SRAMs have a typical view only.

DRC with other seeds
--------------------

The deck runs on a sample of the die's 1,147 windows. Besides the run's own draw, it ran
with ``--seed 2`` and ``--seed 3`` on the same GDS, each with its own output folder:
both passed (3 of 3 items each, 284,688 and 278,837 stock markers not judged). Each draw
holds 230 windows. The window files carry no name of their place, so each window was
known by the centre of its small shapes, in bins of 5 um: the three draws covered 467
distinct windows of the 1,147, and the other 680 were not checked.

What the run leaves out, in its own notes: equivalence and the RTL proof compare with
``scan_en`` at 0, and the scan outputs are not compared, so the project's scan shift
simulation covers them. DRC does not judge 277,226 markers in rules that stock blocks
break too. LVS traced metal and vias to the cells' pins without devices, since the kit has
no LVS deck. Every path that touches a macro, their power and the IR drop are estimates.
