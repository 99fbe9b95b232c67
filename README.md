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

The design is **not signed off**. The RTL, testbench, constraints and flow are in place at full
size, and the flow reaches detailed routing. The open items are listed below and in
`signoff/pending`.

## Targets and results

Each figure names the run that made it. Testbench figures come from the sign-off command's bench
check (`make test`) on the RTL of commit e64e997; layout figures from the runs recorded in
`runs/`. Figures that rest on the SRAMs' typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained egress, three-way fan-out | at least 1.8 segments per cycle | 1.986 | bench test=workload |
| BIST of all 47 macros | at most 25,000 core cycles | 5,149 | bench test=bist |
| BIST fault reported per macro | the failing macro alone | bit 46 alone, on the pins and AHB | bench test=bist_fault |
| Short writes (1 to 4 segments) | design bound 0.94, no locked limit | 0.779 segments per cycle, **open** | bench test=short |
| Coverage, lines and branches | 90% each | 98.9%, 97.3% | sign-off coverage, e64e997 |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), 90% (18 of 20), **open** | sign-off mutants, e64e997 |
| Outline and starting utilisation | 1.2:1 at 63% | 365.80 x 304.83 um die, 63.0% | Placement of the full design |
| Scan | 32 chains of at most 1,000 flops | 32 chains, longest 955, fabric chain 87 | Placement of the full design |
| M7 left to the top level | a third of the tracks | 38 bands of 3.2 um every 9.6 um, 33.2% to 33.3% | Placement of the full design |
| Signal layers | M1 to M7 | M2 to M7 | Placement of the full design |
| SLVT share | at most 35% of cells | 7.2% | BIST pattern paths |
| Placed setup slack, func and BIST paths, SS | within 5% of 851 ps | +48.1 ps between registers, +13.6 ps on input ports (estimate) | BIST pattern paths |
| Macro paths, functional, with BIST muxing | 30 ps setup slack | +123.4 ps in, +74.5 ps out, worst of functional and BIST paths together | BIST pattern paths |
| Routed design | no router DRC, no negative slack | 0 DRC; +3.0 ps with functional repair, -95.9 ps on the read rails once BIST paths are repaired too, **open** | First routes |
| Sign-off in func, bist and shift | SIGNOFF PASS | not run as a whole | |
| Static IR drop, BIST with all macros active | 3% per rail | not run | |

## Building and testing

The test command, which CI runs, is

    make test

It synthesises the block, builds the floorplan and places it, holds the placed design to the
floorplan and scan targets (`flow/check_floorplan.tcl`, which must also fail on a bad case), runs
the sign-off command's early check on the placed DEF, runs the testbench and the mutants through
the sign-off command, and runs the project's own scan-shift and reset checks.
`make route` continues through the clock tree and routing, `make picture` draws the placed layout
and `make model` runs the protocol models.

The project needs:

- the installed `signoff` command, which is the project's sign-off; only SIGNOFF PASS counts;
- the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and
  uses are in `tools/README.rst`;
- OpenROAD (pictures and the floorplan check), Verilator (through the sign-off command), the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and two Debian packages outside CI:
  rumur for `make model` and imagemagick for `make picture`.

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

- **Whole sign-off.** No whole `signoff run` has been made. A timing-only run on the first routed
  database found BIST pattern paths 268 ps short, hold misses of up to 10 ps at the fast corner,
  88 slew misses on the scan-enable and scan-input nets and no output buffer on the `scan_out`
  ports (`signoff/pending`). The BIST paths are now repaired with the functional ones
  (run record "BIST pattern paths"). The other misses are still to be fixed.
- **Size.** Synthesis gives about 113,000 cells against the planned 85,000, which is above the
  size at which a whole sign-off run is known to fit this machine's memory. `SLICES` stays at 8,
  because fewer slices lose macros and the 1.8 throughput goal (run record "Trial synthesis").
- **Mutants.** 24 of 30 are caught over all modules (bar 26). Four survivors change only what the
  specification leaves free and are listed with reasons in `tb/README.rst`; two (a tracker
  wheel-queue count, and queued pass ends in the scheduler's stream count) need sharper tests.
- **Short writes.** The RTL sustains 0.779 egress segments per cycle on writes of 1 to 4
  segments, against a design bound of 0.94; the tracker's per-write operations limit it.
- **Not run yet:** gate-level simulation, equivalence of the final netlist, IR drop, DRC and LVS
  of a GDS, and the project's scan-shift simulation on the routed netlist (it runs on the placed
  one in CI).
- **Routing in CI.** CI runs the flow through placement. The routed database of `make route`
  is clean of router violations but misses setup by 95.9 ps on the read rails (run record
  "First routes"), so routing joins CI once it closes or its misses are listed.
- **Protocol models** were checked against the rules as first written. The tracker has since
  been allowed to issue back to back on one table for different slots, which the pipeline model
  does not cover.
