# Hualien-RTM: retransmission and timeout manager

`rtm` is the replicated-write retransmission and timeout manager of a dual-port 400G RDMA NIC.
It takes a descriptor and a payload from the host DMA block on the west edge, keeps each 64-byte
segment once in a 128 KiB retention buffer, and sends it to every live replica through two
512-bit egress ports on the east edge. Acks and NAKs come back on two ack ports. A tracker keeps
the state of every replica, a timer wheel resends what was not acknowledged in time, and after
three retries a replica moves to a spare node under the current epoch. When every live replica
has acknowledged a write, its segments return to the free lists and a completion goes west.

The block is one flat ASAP7 level at 1.175 GHz (851 ps at SS, 0.63 V, 100 C) with 47 SRAM
macros, memory BIST on all of them, and 32 scan chains. An AHB-Lite slave on an asynchronous
800 MHz fabric clock holds configuration, the membership table, counters and BIST results.

![Placed layout](doc/images/rtm_placed.png)

The design is **not signed off**. The whole flow runs from the RTL to GDS. A whole sign-off run
of the frozen RTL met setup and hold in every mode and corner and passed the logic, layout and
deck checks; it failed on slew on the scan enable tree and on items fixed after it (run record
"Whole sign-off of the frozen RTL"). A repair of that tree after routing took the slew misses
from 120 to 7 pins, which stay open with the mutant bar. Open items are below and in
`signoff/pending`.

![Routed layout](doc/images/rtm_final.png)

## RTL freeze

The RTL is frozen at commit bfa01ea. Its synthesis gives 113,151 cells, 30,068 flops and
17,387 um2 of cells. With 51,990 um2 of macros, 63% starting utilisation at 1.2:1 gives a core
of 363.64 x 302.67 um on the kit's rows and a die of 365.80 x 304.83 um (specification,
section Outline). Later RTL changes need a reason from a report, a review or a failing test:

| Commit | Change | Reason |
|---|---|---|
| bfa01ea | lane select kept in one register per 32 bits in each slice | sign-off timing of the routed design missed setup by 120 ps on the read rails, 180 ps of it in the select's fan-out (run record "Post-route repair and the first sign-off timing") |
| (this change) | assertion `a_grant_to_port` in the egress lane, no logic | the specification's 6 cycles from grant to port register had no check (block specification, egress pipeline); synthesis output unchanged, the layout equal cell for cell |

## Targets and results

Each figure names the run that made it. Bench figures come from the sign-off command's bench
check on the frozen RTL; layout figures from the flow and sign-off runs recorded in `runs/`
("Layout of the frozen RTL", "Whole sign-off of the frozen RTL"). Figures that rest on the SRAMs'
typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained egress, three-way fan-out | at least 1.8 segments per cycle | 1.987; 1.993 after two full recyclings of the buffer | bench test=workload, test=plan |
| BIST of all 47 macros | at most 25,000 core cycles | 5,149 on the RTL and on the routed netlist | bench test=bist, make bist-check |
| BIST fault reported per macro | the failing macro alone | exactly the macro type's bits, on the RTL and the routed netlist | bench test=bist_fault, make bist-check |
| Short writes (1 to 4 segments) | design bound 0.94, no locked limit | 0.779 segments per cycle, **open** | bench test=short |
| Coverage, lines and branches | 90% each | 99.0%, 97.7% | whole sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), 90% (18 of 20), **open** | sign-off mutants in make test, frozen RTL |
| Outline and starting utilisation | 1.2:1 at 63% | 365.80 x 304.83 um die, 63.0% | Layout of the frozen RTL |
| Scan | 32 chains of at most 1,000 flops, fabric on its own | 32 chains, longest 968, fabric chain 79 | make scan-check |
| M7 left to the top level | a third of the tracks, no block wire in them | 38 bands of 3.2 um every 9.6 um, 33.3%, no wire or via in a band | make check-final |
| Signal layers | M1 to M7 | M2 to M7, none above | make check-final |
| SLVT share | at most 35% of cells | 6.8% | Layout of the frozen RTL |
| Setup and hold, every mode and corner | no negative slack | +29.7 ps setup, +7.6 ps hold, met in func, bist and shift at SS, TT and FF | whole sign-off; sign-off slack after the slew repair |
| Macro paths, functional, with BIST muxing | 30 ps setup slack | +47.6 ps in, +48.3 ps out (flow's report, SS) | Layout of the frozen RTL |
| Port registers about the mean clock arrival | within 30 ps | 20.0 ps at SS, 13.3 ps at FF | make check-clocks |
| Clock insertion and skew, core_clk | no limit stated | 323.7 to 387.6 ps, 63.9 ps at SS | make check-clocks |
| Static IR drop, functional workload | 3% per rail | passed | whole sign-off |
| Static IR drop, BIST with all macros active | 3% per rail | 1.45% VDD, 2.46% VSS | make ir-check |
| Slew | 320 ps | 7 pins over at SS (354 ps), none at TT and FF, **open**; 120 before the repair of the scan enable tree | sign-off electrical after the slew repair; whole sign-off |
| Router DRC, DRC and LVS of the GDS | none | 0, passed, passed | Layout of the frozen RTL, whole sign-off |
| Final netlist equal to the RTL | proved | proved (scan enable and test mode low) | make equiv, whole sign-off |
| Sign-off in func, bist and shift | SIGNOFF PASS | **not reached**, see open items | whole sign-off |

## Building and testing

The test command, which CI runs, is

    make test

It synthesises the block and takes it through floorplan, placement, clock tree, routing and
post-route repair. On the way it holds the placed and the routed design to the floorplan, band,
scan, wiring, supply, router and slack targets (`flow/check_floorplan.tcl`), checks clock
insertion and the port registers' arrival (`flow/check_clocks.tcl`), static IR drop in BIST mode
(`flow/check_ir.tcl`), the final netlist's equivalence with the RTL, scan shift, the reset X-check
and BIST on the routed netlist, and the sign-off command's early check on the placed DEF. Each of
these must also fail on a bad case under `tests/cases/`. Last, the sign-off command runs the
testbench, coverage and the mutants on the RTL. A clean run took 50 minutes on 4 threads at commit 1afbf14.

`make signoff` rebuilds the level from the sources to GDS and runs the whole sign-off,
`make picture` and `make picture-final` draw the layout, and `make model` runs the protocol
models.

The project needs:

- the installed `signoff` command, which is the project's sign-off; only SIGNOFF PASS counts;
- the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and
  uses are in `tools/README.rst`;
- OpenROAD (pictures and the layout checks), KLayout with its Python module (the GDS),
  Verilator (through the sign-off command), the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME`, and two Debian packages outside CI: rumur for `make model` and imagemagick for
  the pictures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtm.sv` is the top |
| `tb/` | testbench, reference model, macro simulation models |
| `model/` | Murphi models of the replica protocol and the tracker pipeline |
| `constraints/` | SDC for the func, bist and shift modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree and routing scripts |
| `tools/` | everything that names the team's tools |
| `tests/` | the project's own checks and their bad cases |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

The design is not signed off, and these items stand open:

- **Slew on the scan enable tree.** 7 pins at SS see up to 354 ps against 320 ps, the SE pins
  of lane 0's egress clock gates on one leaf net of the tree; TT and FF are clean. The tree is
  sized at placement and repaired again after routing, on the flow's extraction, which reads
  these edges under the limit. A margin on that repair took setup to -28 ps in a trial, so the
  next step is to split that leaf net by hand in the post-route stage.
- **Mutants.** 24 of 30 are caught over all modules (bar 26). Four survivors change only what the
  specification leaves free and are listed with reasons in `tb/README.rst`. Two (a tracker
  wheel-queue count, and queued pass ends in the scheduler's busy flags) need sharper tests,
  which stress runs have not yet found. The whole sign-off run's own mutant check stopped when
  the compiler ran out of memory beside the layout checks that ran with it, so the figure comes
  from the mutant check of `make test` on the frozen RTL.
- **Run record.** `runs/signoff.csv` holds the whole run's figures, but no run has passed.
- **Short writes.** The RTL sustains 0.779 egress segments per cycle on writes of 1 to 4
  segments, against a design bound of 0.94. The tracker's per-write operations limit it.
- **Size.** The routed design has 157,510 cells against the planned 85,000 (synthesis gives
  113,151, within the 1.5 times the plan that sign-off allows). 21,750 are hold buffers,
  most on scan paths, and 18,712 repair buffers, most on the wide buses that cross the die.
- **Estimates.** The SRAMs have a typical timing view only, so macro paths at SS and FF are
  estimates, and their power is the specification's figure. DRC ran on a sample of the die's
  windows, and the kit has no LVS deck, so LVS traced metal to the cells' pins without devices.
- **Equivalence** is proved with scan enable and test mode low. Scan shift is covered by the
  project's own shift simulation of every chain on the routed netlist.
- **Protocol models** were checked against the rules as first written. The tracker has since
  been allowed to issue back to back on one table for different slots, acks read the write
  table for the slot generation, and spare selection leaves out every node of the write. The
  models cover none of these.
