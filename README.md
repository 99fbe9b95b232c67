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

## Status

**Release 1.0, signed off.** `make signoff` on a clean checkout of commit 2428dd9 gave
SIGNOFF PASS at level `rtm` with an empty pending list (run record "Whole sign-off of the
closure layout"): setup and hold met in the func, bist and shift modes at SS, TT and FF with
extracted parasitics, no slew or load over its limit, the testbench on the RTL and on both
netlists, coverage, mutants, equivalence, crossings, placement, routing, power grid, IR drop,
DRC and LVS. The project's own checks (`make test`) pass on the same layout, which every run
at 8 threads rebuilds cell for cell. The tag `v1.0` marks the commit of this README. The
commits after 2428dd9 change only documents, pictures and run records, and no RTL,
testbench, constraint, flow script or sign-off setting.

What is signed off stands on the limits of the locked specification. What stays open, none of
it a failing check, is listed under Open items: a design bound on short writes that no limit
holds, one mutant survivor without a catching test, one review case (T4) and one stale
header comment that wait for the next RTL change, and figures that rest on the SRAMs'
typical-only view.

![Routed layout](doc/images/rtm_final.png)

## RTL freeze

The RTL is frozen at commit bfa01ea. Its synthesis gives 113,151 cells, 30,068 flops and
17,387 um2 of cells. With 51,990 um2 of macros, 63% starting utilisation at 1.2:1 gives a core
of 363.64 x 302.67 um on the kit's rows and a die of 365.80 x 304.83 um (specification,
section Outline). Later RTL changes need a reason from a report, a review or a failing test:

| Commit | Change | Reason |
|---|---|---|
| bfa01ea | lane select kept in one register per 32 bits in each slice | sign-off timing of the routed design missed setup by 120 ps on the read rails, 180 ps of it in the select's fan-out (run record "Post-route repair and the first sign-off timing") |
| 71aa2bf | assertion `a_grant_to_port` in the egress lane, no logic | the specification's 6 cycles from grant to port register had no check (block specification, egress pipeline); the synthesised netlist and the layout are unchanged, cell for cell |

## Targets and results

Each figure names the run that made it. "Sign-off of record" is `make signoff` on a clean
checkout of commit 2428dd9 (run record "Whole sign-off of the closure layout"); "closure
layout" is the flow's final database of the same commit, which the project's own checks read
(`make test`). Figures that rest on the SRAMs' typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained egress, three-way fan-out | at least 1.8 segments per cycle | 1.987; 1.993 after two full recyclings of the buffer | bench test=workload, test=plan, sign-off of record |
| Grant to egress port register, uncontended | at most 6 cycles | 5 (22 from last beat to port); an added stage of 7 is caught | bench test=plan (egress_latency), make latency-check |
| BIST of all 47 macros | at most 25,000 core cycles | 5,149 on the RTL and on the routed netlist | bench test=bist, make bist-check |
| BIST fault reported per macro | the failing macro alone | exactly the macro type's bits, on the RTL and the routed netlist | bench test=bist_fault, make bist-check |
| Short writes (1 to 4 segments) | design bound 0.94, no locked limit | 0.779 segments per cycle, **open** | bench test=short |
| Coverage, lines and branches | 90% each | 99.04%, 97.89% | sign-off of record |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20); survivor 27 listed under Open items | sign-off of record |
| Outline and starting utilisation | 1.2:1 at 63% | 365.80 x 304.83 um die (111,506 um2), 63.0% | closure layout, make check |
| Scan | 32 chains of at most 1,000 flops, fabric on its own | 32 chains, core 955 to 979 flops, fabric 79, every flop chained; shift simulated through every chain | make scan-check, make handoff |
| M7 left to the top level | a third of the tracks, no block wire in them | 38 bands of 3.2 um every 9.6 um, 33.2%, no wire or via in a band | make check-final |
| Signal layers | M1 to M7 | M2 to M7, none above | make check-final |
| SLVT share | at most 35% of cells | 11.2% | closure layout |
| Setup and hold, every mode and corner | no negative slack | +15.3 ps setup (func and bist, SS), +7.3 ps hold (FF), met in func, bist and shift at SS, TT and FF | sign-off of record |
| Flow's own final report | no negative slack | +16.2 ps setup at SS, +7.3 ps hold at FF | closure layout |
| Macro paths, functional, with BIST muxing | 30 ps setup slack | +37.0 ps in, +67.8 ps out (flow's report, SS, estimate) | closure layout |
| Port registers about the mean clock arrival | within 30 ps | 22.0 ps at SS, 15.3 ps at FF | make check-clocks |
| Clock insertion and skew, core_clk | no limit stated | 353.6 to 401.1 ps, 47.5 ps at SS | make check-clocks |
| Static IR drop, functional workload | 3% per rail | 1.11% VDD (7.77 mV), 1.03% VSS (7.19 mV) (estimate) | sign-off of record |
| Static IR drop, BIST with all macros active | 3% per rail | 1.55% VDD, 2.72% VSS (estimate) | make ir-check |
| Slew, capacitance | 320 ps, Liberty limits | no pin over; worst slew 307.8 ps at SS, 302.9 ps at TT; in the flow every scan and test mode tree pin has 10% in hand | sign-off of record; flow's final report |
| Router DRC, DRC and LVS of the GDS | none | 0, passed (230 of 1,147 windows), passed (without devices) | closure layout, sign-off of record |
| Final netlist equal to the RTL | proved | proved (scan enable and test mode low) | make equiv, sign-off of record |
| Cells | about 85,000 planned | 113,151 synthesised, 141,496 routed (5,187 hold and 17,654 repair buffers) | closure layout (run record "Hold buffers, cell count and congestion") |
| Power, functional workload at TT | no limit stated | 373.9 mW, 311.7 mW of it in the macros (estimate) | sign-off of record |
| Sign-off in func, bist and shift | SIGNOFF PASS | **SIGNOFF PASS** | sign-off of record |

## Building and testing

The test command, which CI runs, is

    make test

It synthesises the block and takes it through floorplan, placement, clock tree, routing and
post-route repair, at 8 threads, which the Makefile fixes so that every run gives the same
layout. On the way it holds the placed and the routed design to the floorplan, band, scan,
wiring, supply, router and slack targets (`flow/check_floorplan.tcl`), checks clock insertion
and the port registers' arrival (`flow/check_clocks.tcl`), static IR drop in BIST mode
(`flow/check_ir.tcl`), the final netlist's equivalence with the RTL, scan shift, the reset
X-check and BIST on the routed netlist, the egress latency on the RTL, the sign-off command's
early check on the placed DEF, and reads back every hand-off view. Each of these must also
fail on a bad case under `tests/cases/` or `tests/latency/`. Beside the flow, the sign-off
command runs the testbench, coverage and the mutants on the RTL with four jobs. A clean run took 27 minutes on
this machine's 15 cores at commit 0a35650.

`make signoff` rebuilds the level from the sources to GDS and runs the whole sign-off, which
writes its figures to `runs/signoff.csv`. `make handoff` builds the views for the top level
into `build/handoff` (see below), `make picture`, `make picture-final` and
`make picture-congestion` draw the layout and the router's congestion, and `make model` runs
the protocol models.

The project needs:

- the installed `signoff` command, which is the project's sign-off; only SIGNOFF PASS counts;
- the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and
  uses are in `tools/README.rst`;
- OpenROAD (extraction, pictures and the layout checks), KLayout with its Python module (the
  GDS), Verilator (through the sign-off command), the ASAP7 platform of OpenROAD-flow-scripts
  in `$FLOW_HOME`, and two Debian packages outside CI: rumur for `make model` and imagemagick
  for the pictures.

## Hand-off

`make handoff` writes, from the final database: the GDS with the SRAMs as empty abstracts, a
LEF abstract with the M7 bands open, Liberty models of the func mode at SS, TT and FF and of
the shift mode at FF (each written in a session of its own corner, from constraints without
the driving cell), the netlist, SPEF per corner, SDC per mode, the scan chain order traced
from the database, and the BIST schedule. `make handoff-check` reads each back and shows each
read-back failing on a broken copy. The integration notes (`doc/integration.rst`) give the
placement, pins, bands, supply, clocks, resets, budgets, scan and BIST procedures and the IR
share for the top level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtm.sv` is the top |
| `tb/` | testbench, reference model, macro simulation models |
| `model/` | Murphi models of the replica protocol and the tracker pipeline |
| `constraints/` | SDC for the func, bist and shift modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and hand-off scripts |
| `tools/` | everything that names the team's tools |
| `tests/` | the project's own checks and their bad cases |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

Nothing in `signoff/pending`: the run of record passed every check. These items stand open:

- **Short writes.** The RTL sustains 0.779 egress segments per cycle on writes of 1 to 4
  segments (bench `test=short`), against a design bound of 0.94 that no locked limit holds.
  The tracker's per-write operations limit it.
- **Mutant 27** (a pass end queued in entry 3 left out of one write's busy flag) survives.
  `tb/README.rst` gives what is known and why no run has reached it. Mutant 26 is caught by
  `wheel_queue` in the plan run as it stands, but with only four of six seeds tried, so a
  change to the runs ahead of it can lose it. Survivors 24 and 29 change only the order in which
  contexts of one lane win a slice, which the specification leaves free, 28 adds an idle
  read whose data reaches no rail, and 107 (control) loads the AHB request address during
  the fabric reset, which is loaded again before use.
- **Review case T4.** The membership assertion `spare_is_spare` compares with the flags of
  the cycle in which a search answer leaves, so a `NODE_COMMAND` write in the fetch cycle
  or the next can fire it although the specification allows the change. The fix is in a
  frozen RTL file and waits for the next RTL change; no run reaches the case. The tracker's
  header comment still states the old issue rule (T8). Both are in the design review.
- **Reference model.** The testbench's model keeps a slot busy until the completion
  transfer, stricter than the specification (review case T7), so a run in which a new
  write takes a slot before the old completion leaves needs its own check, which
  `early_free` makes.
- **Size.** 113,151 synthesised and 141,496 routed cells against the plan's 85,000
  (specification, section Outline, gives why). 2,025 of the 5,187 hold buffers sit on input
  paths, most on `pay_data`, since the input delay for hold is 0 and the intake's gated
  clock arrives up to 33 ps after the mean (run record "Hold buffers, cell count and
  congestion").
- **Estimates.** The SRAMs have a typical timing view only, so macro paths at SS and FF,
  their power and both IR figures are estimates. DRC ran on 230 of the die's 1,147 windows,
  and the kit has no LVS deck, so LVS traced metal to the cells' pins without devices.
- **Equivalence** is proved with scan enable and test mode low. Scan shift is covered by the
  project's own shift simulation of every chain on the routed netlist; capture timing is not
  constrained.
- **Gate-level timing** is not simulated: the sign-off command runs the bench on both
  netlists without cell delays.
