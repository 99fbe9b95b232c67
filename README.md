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

**Release 1.4 meets the port register window** that release 1.3's layout missed on the
tracker's ack port edge registers (run record "Port register window"). The clock tree stage
hangs each SRAM clock pin on a copy of the leaf buffer nearest to it, and up to nine of
these copies with their long wires had hung on one net of the tree, which slowed the leaves
beside it. Each net that would feed them now gets a feeder of its own, a copy of its driver
(ff652ce). Every port register lies within 28.8 ps of the registers' mean at SS (23.7 ps at
TT, 21.5 ps at FF; `make check-clocks`), and the registers' skew at SS fell from 84.0 ps to
66.8 ps. The RTL is release 1.3's. `make signoff` on a clean checkout of bc79467 ended
SIGNOFF PASS with 28 checks passed (run record "Sign-off of record of release 1.4"): setup
+21.5 ps and hold +7.1 ps over every mode and corner, port skew 28.8 ps (at most 42.55), the
worst register clock edge 45.5 ps, coverage 99.09% and 95.57%, IR 1.11% and 1.02%, and the
cells' power 41.41 mW on the workload at TT, under the target of 52 mW. The flow's final
report reads +5.4 ps setup at SS, at the egress output `egr0_data[368]`, and +7.0 ps hold
at FF.

Two cases added to the testbench after that run (422a371), `wheel_lists` and
`spare_sweep`, catch four of the mutants that had survived since release 1.2, and
`spare_sweep` found that the bench's `node_write` task had passed the valid and spare flags
swapped; the task is mended (testbench README, section on survivors).
`make bench` on 422a371 catches 29 of 30 mutants (96.7%) and 20 of 20 in control (100%),
against 86.7% and 95% in the sign-off of record, with coverage 99.09% and 95.57%.

**Release 1.3 repairs the tracker's NAK rule** (interface specification, section Acks,
expiries and redirects). Each ack port entry notes a pass end of its replica that issues
while the entry waits, so a NAK taken while a pass of its replica is queued or running only
raises `acked`, however long it waits for room in the stream request queue; and an entry is
forced 31 cycles after its transfer, so the tracker applies every ack within 51 cycles of
its transfer outside the waits that the specification names (7a83236). The directed case
`nak_during_restart`, which release 1.2's tracker fails with a second restart pass, passes,
and the simulation check `ack_wait_bounded` holds every ack of every testbench run to 48
cycles (the longest seen is 34).

The layout of the repaired tracker needed two changes of the floorplan and placement (run
record "Layout of the NAK repair"): each link macro keeps a 4 um channel free of logic along
its pin edge, where the router had left its last violations over the link macro of slice 5,
and the gates that form the egress port gates' enable from `egr_ready` are copied before
placement, so that they stand between the pin and the gates. The flow's final report reads
+15.6 ps setup at SS and +7.5 ps hold at FF, with no router violation. `make signoff` on a clean checkout of 2f5cf48 ended SIGNOFF PASS
with 28 checks passed (run record "Sign-off of record of release 1.3"): setup +15.5 ps and
hold +7.5 ps over every mode and corner, port skew 39.1 ps (at most 42.55), the worst
register clock edge 43.0 ps, mutants 86.7% and 95%, coverage 99.09% and 95.57%, IR 1.12%
and 1.02%, and the cells' power 42.43 mW on the workload at TT, under the target of 52 mW.

Release 1.2 (commit 15778ea, run record "Sign-off of record of release 1.2") gated the
clocks of the register groups that load on an enable, 497 clock gates in all (design
review, section Review of clock gating for release 1.2), and cut the cells' power on the
workload at TT from 61.1 mW to 42.9 mW, under the target of 52 mW. Its first whole
sign-off (commit 2a1283e) had failed three checks (run record "Whole sign-off of the gated
design"), each with its fix (design review, rows G10 to G12). The flow changes tried for the
repaired tracker's first layouts, which the layout of release 1.3 does not need, are kept in
`eco/nak_repair_flow.patch`; it applies to the flow at commit e3beb92 and is outside the
build and CI.

Release 1.1 (commit fcea42c) gave SIGNOFF PASS at level `rtm` with 28 checks passed (run
record "Sign-off of record of release 1.1"). The sign-off's timer turned out to read
output ports optimistically, by about 29 ps on release 1.1's egress ports, while the
router's timer reads them soundly (run record "Capture clock of the output ports in the
two timers"), so the top budgets its outputs with the flow's figures and
`signoff/pending` keeps the item with a 'tool:' reason.

| Release | Commit | Run of record | Setup, hold | M7 tracks to the top | BIST IR, VDD and VSS |
|---|---|---|---|---|---|
| 1.4 | bc79467 (RTL of 7a83236, layout of ff652ce) | `make signoff` on a clean checkout, SIGNOFF PASS | +21.5 ps, +7.1 ps | 1,938 of 5,716 (33.9%) | 1.72%, 1.73% (`make ir-check`) |
| 1.3 | 2f5cf48 (RTL of 7a83236) | `make signoff` on a clean checkout, SIGNOFF PASS | +15.5 ps, +7.5 ps | 1,938 of 5,716 (33.9%) | 2.15%, 2.05% (`make ir-check`) |
| 1.2 | 15778ea | `make signoff` on a clean checkout, SIGNOFF PASS | +17.5 ps, +7.0 ps | 1,938 of 5,716 (33.9%) | 1.65%, 1.50% (`make ir-check`) |
| 1.2, first try | 2a1283e, first whole sign-off of the gated design | `make signoff` on a clean checkout, SIGNOFF FAIL (rtl, clocks, goals), fixed after | +9.4 ps, +6.5 ps | 1,938 of 5,716 (33.9%) | 1.59%, 1.73% (`make ir-check`) |
| 1.1 | fcea42c (layout of f61ccec, models mended in 8a7923e) | `make signoff` on a clean checkout, SIGNOFF PASS | +41.8 ps, +7.4 ps | 1,938 of 5,716 (33.9%) | 1.50%, 1.54% |
| 1.0 | 2428dd9 (README at d2ac059) | `make signoff` on a clean checkout, SIGNOFF PASS | +15.3 ps, +7.3 ps | 1,900 of 5,716 (33.24%) | 1.55%, 2.72% |

Every check stands on the limits of the locked specification. What stays open is listed
under Open items: the port register window of the ack port edge registers, the sign-off's
timer on output ports, a design bound on short writes that no limit holds, mutant survivors
that no run reaches, and figures that rest on the SRAMs' typical-only view.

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
| 617b368 | assertion `complete_after_pass_end` in the tracker, with the scheduler's pass end queue entries brought to it as ports; `spare_is_spare` checks the flags of the group's fetch cycle; the tracker's header states the issue rule as built; no logic | design review R3 had no check that a write never completes while a pass end of it is queued, and mutant 27 (the queue's last entry left out of the busy flag) survived; review case T4 (the assertion was stricter than the interface specification) and T8 (stale header comment); the synthesised netlist is unchanged, byte for byte |
| a287272 | timer wheel: 260 clock gates (link table per entry, write-back, read data, walk), 4,689 flops gated | the sign-off's power report of release 1.1 gave 29.7 of the cells' 61.1 mW to the flops, with 25 clock gates for 30,068 flops (design review, section Review of clock gating for release 1.2; run record "Clock gating and the clock tree for power") |
| 110d29f | tracker: 88 clock gates, 2,547 flops gated | as for a287272 |
| 8757640 | registers, membership, completion, BIST controller: 54 clock gates, 1,725 flops gated; assertions `check_in_search` and `command_in_run` on the two enables that leave out a term | as for a287272 |
| e81b733 | scheduler: 34 clock gates, 2,636 flops gated; the formal job models the gate | as for a287272 |
| 6a499ed | intake: 20 clock gates, 498 flops gated | as for a287272 |
| c10c944 | egress port gate split into eight gates of 64 data bits and one for the header | the single gate, deep in front of 608 port registers, sat 145 ps from the root and its enable from `egr_ready` missed by 51.7 ps after the tree (same run record, trial 2) |
| 9155cbd | event counters of the registers as one packed array, same registers under new names | the sign-off's RTL reader took the unpacked array, with one gated clock per counter, for a memory with fourteen write clocks and read no RTL (design review G10; run record "Whole sign-off of the gated design") |
| 7a83236 | tracker: each ack port entry notes a pass end of its replica that issues while it waits, and an entry is forced 31 cycles after its transfer (first in 5f74af2 and 9b5ae68) | a NAK taken while a restart of its replica waited in the stream request queue restarted the replica a second time, against the interface specification (section Acks, expiries and redirects); the directed case `nak_during_restart` fails on the tracker before it |

## Targets and results

Each figure names the run that made it. In this table "sign-off of record" is `make
signoff` on a clean checkout of commit bc79467 (run record "Sign-off of record of release
1.4"), "make bench" is that target run on commit 422a371, whose testbench has the cases that
came after, and "final layout" is the flow's final database that this tree builds, which
the project's own checks read (the targets of `make test` other than the bench, on the
built flow of ff652ce, whose stages equal those of bc79467; see Building and testing). Figures that rest on the SRAMs' typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained egress, three-way fan-out | at least 1.8 segments per cycle | 1.987; 1.991 in the simulator, seed 1 | sign-off of record; bench test=workload in the simulator |
| Grant to egress port register, uncontended | at most 6 cycles | 5 (the first segment transfers at edge 22 after the last beat); an added stage of 7 is caught | bench test=plan (egress_latency), make latency-check |
| BIST of all 47 macros | at most 25,000 core cycles | 5,149 on the RTL and on the routed netlist | bench test=bist, make bist-check |
| BIST fault reported per macro | the failing macro alone | exactly the instance's own bit on `bist_fail` and in the registers, for all 47 instances on the RTL and 12 (every type and slice) on the routed netlist; swapped bits 4 and 9 caught | bench test=bist_fault, make bist-macro-check, make bist-check |
| NAK while a pass of its replica is queued or running | only raises `acked` (interface specification) | exactly one restart pass in `nak_during_restart`; every ack applied within 51 cycles of its transfer, issued within 48 (longest seen 34) | bench test=review and test=nak_during_restart, check `ack_wait_bounded` in every run |
| Short writes (1 to 4 segments) | design bound 0.94, no locked limit | 0.664 segments per cycle in steady state, once every write slot is busy (0.667 with 4 slices; 0.63 to 0.69 over 60 draws), **open**; 0.727 while the slots fill (0.70 to 0.75 over draws); 0.776 from the first completion in test=short | `make figures`; sign-off of record |
| Coverage, lines and branches | 90% each | 99.09%, 95.57% | sign-off of record |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20); survivor 26 under Open items (86.7% and 95% in the sign-off of record, on the testbench before the cases of 422a371) | make bench |
| Outline and starting utilisation | 1.2:1 at 63% | 365.80 x 304.83 um die (111,506 um2), 63.2% from 17,584 um2 of synthesised cells and 51,990 um2 of macros | final layout, make check |
| Scan | 32 chains of at most 1,000 flops, fabric on its own | 32 chains, longest 982 flops on the final layout, fabric 79, every flop chained; shift simulated through every chain | make scan-check, make check-final |
| M7 left to the top level | a third of the tracks, no block wire in them | 38 bands of 51 tracks every 9.6 um, 1,938 of the die's 5,716 tracks (33.9%), no wire or via in a band | make check, make check-final |
| Signal layers | M1 to M7 | M2 to M7, none above | make check-final |
| SLVT share | at most 35% of cells | 8.8% (13,265 of 150,273 cells); a copy with every cell swapped to its SLVT twin is caught | make check-final |
| Setup and hold, every mode and corner | no negative slack | +21.5 ps setup (`u_rails.g_rail[0].rail_value[46]`, func and bist, SS), +7.1 ps hold (FF) | sign-off of record |
| Flow's own final report | no negative slack | +5.4 ps setup at SS (output `egr0_data[368]`; +21.4 ps register to register), +7.0 ps hold at FF | final layout |
| Macro paths, functional, with BIST muxing | 30 ps setup slack | +72.9 ps in and +39.0 ps out at SS, +243.1 and +132.3 at TT, +331.2 and +167.3 at FF, over all 9,922 macro pins (estimates) | make check-macros |
| Collar select, two cycles by the RTL | no negative slack at two cycles, hold met | +886.1 ps setup at SS, +8.7 ps hold (FF) | make check-macros |
| Port registers about the mean arrival of all registers | within 30 ps | 28.8 ps at SS, 23.7 at TT, 21.5 at FF; no row listed | make check-clocks |
| Clock insertion and skew, core_clk | no limit stated | 349.3 to 416.2 ps, 66.8 ps at SS | make check-clocks |
| Static IR drop, functional workload | 3% per rail | 1.11% VDD (7.80 mV), 1.02% VSS (7.13 mV) (estimate) | sign-off of record |
| Static IR drop, BIST with all macros active | 3% per rail | 1.72% VDD (10.80 mV), 1.73% VSS (10.90 mV) (estimate) | make ir-check |
| Slew, capacitance | 320 ps, Liberty limits | no pin over (19 of 19 electrical items); in the flow every pin has 9.3 ps in hand | sign-off of record; flow's final report |
| Router DRC, DRC and LVS of the GDS | none | 0, passed (the command's draw of 230 windows), passed (without devices) | final layout, sign-off of record |
| Final netlist equal to the RTL | proved | proved (scan enable and test mode low) | make equiv, sign-off of record |
| Cells | about 85,000 planned | 114,777 synthesised, 150,273 routed | final layout |
| Power, functional workload at TT | no limit stated | 353.1 mW, of which the cells 41.41 mW (estimate) | sign-off of record |
| Cells' power (power less macro power), workload at TT | at most 52 mW (release 1.2) | 41.41 mW; 13.87 mW in the flops, 9.45 mW in the tree, gated clocks active in 3.19% of cycles | sign-off of record, split by `tests/power_shares.py` |
| Sign-off in func, bist and shift | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, in 11,509 s with the flow from synthesis | sign-off of record |

## Building and testing

The test command, which CI runs, is

    make test

It synthesises the block and takes it through floorplan, placement, clock tree, routing and
post-route repair, at 8 threads, which the Makefile fixes so that every run gives the same
layout. On the way it holds the placed and the routed design to the floorplan, band, scan,
wiring, supply, router and slack targets, among them the count of M7 tracks left to the top
(`flow/check_floorplan.tcl`), checks clock insertion and the port registers' arrival about the
mean of all registers (`flow/check_clocks.tcl`), the 30 ps on every path into and out of a
macro and the collar select's two cycles at SS, TT and FF (`flow/check_macro_paths.tcl`),
static IR drop in BIST mode (`flow/check_ir.tcl`), the final netlist's equivalence with the
RTL, scan shift, the reset X-check and BIST on the routed netlist, BIST per macro instance on
the RTL, the egress latency on the RTL, a proof that every
queued pass end holds its write's busy flag (`make formal`), the sign-off command's early
check on the placed DEF, and reads back every hand-off view. Each of these must also fail on
a bad case under `tests/cases/`, `tests/latency/` or `tests/formal/`. Beside the flow, the sign-off
command runs the testbench, coverage and the mutants on the RTL with four jobs, once its
early check has ended: the mutant bench's build compiles one file in 27.6 GB, and the early
check's nine timers with the router beside them took about 17 GB. At commit b2fc40f,
on the built flow of ff652ce, every target of `make test` but the bench ran and passed
(`make check-clocks` alone, the others in one `make -k` of 33 minutes); the bench, coverage and mutants ran in the sign-off of record
and, on the later testbench, in `make bench` at 422a371. The last whole `make -k -j 4 test`,
as CI runs it, from a clean checkout of d20ab65 with an empty build folder and HOME, passed
in 40 minutes on this machine's 15 cores, its mutant check at 29 of 30 and 20 of 20.
`make figures`, outside the test, gives the short-write and four-slice figures of the
specification from the simulator. Run
beside `make signoff`, `make test` ran out of the machine's 47 GB in the mutant bench's
compile.

`make signoff` rebuilds the level from the sources to GDS and runs the whole sign-off, which
writes its figures to `runs/signoff.csv`; from a clean checkout it took 2 h 43 min here
for release 1.3 and 3 h 12 min for release 1.4, which shared the machine with other runs
for an hour (run records "Sign-off of record of release 1.3" and "of release 1.4"), its
constraint audits up to 64 minutes each, under the three hours that `patience = 3` allows. `make handoff` builds the views for the top level
into `build/handoff` (see below), `make picture`, `make picture-final` and
`make picture-congestion` draw the layout and the router's congestion, and `make model` runs
the protocol models.

The project needs:

- the installed `signoff` command, which is the project's sign-off; only SIGNOFF PASS counts;
- the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and
  uses are in `tools/README.rst`;
- OpenROAD (extraction, pictures and the layout checks), KLayout with its Python module (the
  GDS), Verilator (through the sign-off command), SymbiYosys with Yosys and Yices (the
  proof), the ASAP7 platform of OpenROAD-flow-scripts
  in `$FLOW_HOME`, and two Debian packages outside CI: rumur for `make model` and imagemagick
  for the pictures.

## Hand-off

`make handoff` writes, from the final database: the GDS with the SRAMs as empty abstracts, a
LEF abstract with the M7 bands open, Liberty models of every mode at SS and FF and of the
func mode at TT (each written in a session of its own corner, from constraints without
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
| `eco/` | flow changes tried on a layout that did not close, outside the build and CI |

## Open items

`signoff/pending` holds one row of the project's own, `output_port_capture`, on the
sign-off's timer (below). These items stand open:

- **Output ports in the sign-off's timer** (`signoff/pending`, row `output_port_capture`,
  reason starting 'tool:'). The sign-off's timer captures the setup check of an output at
  the late clock arrival of its reference register and the hold check at the early one,
  with no credit for the shared trunk, which is optimistic in both (run record "Capture
  clock of the output ports in the two timers"). On release 1.1's layout it read
  egr0_data[84] at +52.4 ps where the sound figure is +23.2 ps. On release 1.4's layout the
  sign-off of record reads the outputs at +41.7 ps setup at SS (egr1_hdr[87]) and +66.7 ps
  hold at FF, where the flow's final report, in the router's timer, gives the outputs +5.4
  ps setup at SS (egr0_data[368]) and egr1_hdr[87] +8.3 ps;
  release 1.3's sign-off of record read +77.0 ps where the router's timer read +36.5 ps.
  The flow's final report and the hand-off netlist timing, both in the router's timer,
  stand in for the output ports, and the top budgets its output paths with them
  (integration notes, section Port budgets). For the same reason `make handoff-check`,
  which compares the flow's worst setup with that of a sign-off run on the same layout,
  lists that comparison as open (`tests/handoff/open_items.txt`: +5.4 ps against +21.5 ps
  in the sign-off of record, whose worst is an internal path). Why the egress outputs lost about 31 ps
  against release 1.3 is in the run record "Port register window": the repair sized one
  long output path less.
- **Margins.** The flow's final setup is +5.4 ps at SS, at an egress output (+21.4 ps
  register to register), against +15.6 ps in release 1.3 and +22.9 ps in release 1.1; hold
  +7.0 ps at FF against +7.5 and +7.4 ps; the macro paths +72.9 ps in and +39.0 ps out at SS
  against +52.1 and +49.0 ps in release 1.3. Each is over its limit. No ECO of the outputs
  was tried.
- **The tree's slew aim.** A clock-path limit of 75 ps, from which the tree builder aims
  at 57.8 ps, gave no measurable power saving against the libraries' 37.5 ps (10.72 mW
  against 10.46 mW), and the one layout tried at the libraries' aim did not route clean.
  The ECO splits the few leaves that give a register more than 62 ps at SS. A leaf whose
  only movable load is a clock gate is left as it is: on release 1.2's layout the clock
  pin of ``u_membership.u_read_gate`` saw 59.8 ps at TT in the router's timer, which
  the sign-off does not judge at a gate, and the ECO says nothing of such a leaf; that
  pin was not measured on the layouts of releases 1.3 and 1.4.
- **Congestion.** The spine's east end, round the link macro of slice 5 and the west end of
  the tracker's macro row, is the block's crowded place: over a macro only M6 runs east-west.
  On release 1.4's layout 184 gcell edges exceed their capacity after the first global
  route and 185 after the repair's rerouting, all with free tracks, and both router calls
  end with no violation (run record "Port register window"; 172 and 179 in release 1.3). The link macros' pin
  channels cost the placer 4 um by 44 um of rows beside each link macro.
- **Short writes.** In steady state, once every write slot is busy, the RTL sustains 0.664
  egress segments per cycle on writes of 1 to 4 segments with 8 slices and 0.667 with 4
  (`make figures`, over 8,000 cycles, under the conditions that the specification's section
  Short writes gives), 71% of a design bound of 0.94 that no locked limit holds. These are
  one draw of write sizes and nodes; single windows of 60 draws give 0.63 to 0.69 (run
  record "Short writes over draws"). While the slots fill, the rate is 0.727 and 0.725
  (0.70 to 0.75 over the draws). The tracker's per-write operations and the scheduler's intake of stream
  requests limit it.
- **Mutant survivor.** `make bench` on 422a371 (24 min 40 s, SIGNOFF PARTIAL as `--only`
  gives it) catches 29 of 30 and 20 of 20 in control; the cases `wheel_lists` and
  `spare_sweep` catch 7, 9, 27 and 97, which had survived since release 1.2 (testbench
  README, section on survivors). Survivor 26 inverts context 7's bit of the scheduler's
  context mask, which changes only the order in which the contexts of one lane win a
  slice, an order that the specification leaves free; it has no case. `make formal` proves
  by k-induction that every queued pass end keeps the busy flag of its write high, the
  hazard behind release 1.1's survivor 27.
- **Review cases T4 and T8** are fixed in the RTL: `spare_is_spare` compares with the flags
  of the cycle that fetched the node's group, which the case `spare_fetch` in the plan run
  reaches (the assertion of release 1.0 fails there), and the tracker's header comment
  states the issue rule as built.
- **Reference model.** The testbench's model keeps a slot busy until the completion
  transfer, stricter than the specification (review case T7), so a run in which a new
  write takes a slot before the old completion leaves needs its own check, which
  `early_free` makes. Any run can meet that order when completions queue behind release
  walks: with an early form of the NAK repair that put acks ahead of new writes, the model failed
  `test=plan` on a new write's first header in slot 3, 120 cycles after the tracker had
  completed the slot's old write and before that completion left.
- **Size.** 114,777 synthesised and 150,273 routed cells in release 1.4 (113,151 and
  142,883 in release 1.1) against the plan's 85,000 (specification, section Outline,
  gives why). Release 1.0's routed count was 141,496, of which 5,187 were hold buffers,
  2,025 of them on input paths, most on `pay_data`, since the input delay for hold is 0
  and the intake's gated clock arrives up to 33 ps after the mean (run record "Hold
  buffers, cell count and congestion").
- **Estimates.** The SRAMs have a typical timing view only, so macro paths at SS and FF,
  their power and both IR figures are estimates. DRC runs on a draw of 230 of the die's
  1,147 windows. On release 1.1's layout twelve draws covered 727 distinct windows
  (`tests/drc_windows.py`); on the layouts of releases 1.2 to 1.4 only each sign-off's own draw ran. The kit has no LVS deck, so LVS traced metal to the
  cells' pins without devices.
- **Equivalence** is proved with scan enable and test mode low. Scan shift is covered by the
  project's own shift simulation of every chain on the routed netlist; capture timing is not
  constrained.
- **Gate-level timing** is not simulated: the sign-off command runs the bench on both
  netlists without cell delays.
