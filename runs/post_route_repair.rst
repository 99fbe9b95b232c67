Post-route repair and the first sign-off timing
===============================================

The routed database of RTL e64e997 (functional and BIST paths repaired together) got a repair
stage on extracted parasitics (``flow/eco.tcl``): setup and hold repair inside an incremental
routing session, then detailed routing of the nets it touched. Sign-off then timed the result in
every mode and corner (``signoff run --only timing``), and the project's own checks ran on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before repair
     - After repair (flow's report)
     - Sign-off timing of the repaired database
   * - Setup WNS, func SS
     - -95.9 ps
     - +21.4 ps (on placement estimates)
     - -119.9 ps (23 endpoints, -713 ps in all)
   * - Hold WNS
     - not reported
     - +6.6 ps (SS only)
     - -10.7 ps at FF (616 endpoints), -4.4 ps at TT
   * - Slew over 320 ps, SS
     - not reported
     - not reported
     - 2,160 pins, 1,876 of them scan enable (SE) pins
   * - Ports without a buffer
     - n/a
     - n/a
     - 41, the scan outputs and AHB write data among them
   * - Router violations, cells
     - 0, 139,906
     - 0, 145,758
     - n/a

The setup misses are all on the read rails, from a slice's ``read_select`` register through
the lane gathering to ``u_rails.g_rail[*].rail_value``, and one from the wheel macro's read
data to its collar's fail flag. On the worst path the select fans out through nine inverters
(180 ps) and the gathered bit then crosses the die on weak inverters (490 ps). The flow saw 140
ps less delay on it than sign-off. Two faults of the flow explain it. Its stages extracted
parasitics but never wrote and read them back, so the repair and the report after routing
worked on placement estimates. And sign-off gives every cut layer its resistance, while the
technology LEF has none, so the flow's extraction counted the vias as ideal. Both are fixed in
the run record "Layout of the frozen RTL".

The slew misses come from ``scan_en``, which has no buffer tree of its own, and the hold misses
at FF are on scan shift paths between neighbouring egress entries.

Other checks on the same database:

* Static IR drop in BIST mode, all 47 macros active at the specification's power and the cells
  at the BIST constraints with default activity: 1.57% on VDD and 2.01% on VSS (limit 3%), the
  worst at the east end of the spine (``flow/check_ir.tcl``).
* Scan shift through all 32 chains of the routed netlist, 31 core chains of 954 or 955 flops and
  the fabric chain of 87, no flop outside a chain; the reset X-check; BIST on the routed netlist,
  5,149 cycles and every single-type macro fault flagged on exactly its bits (``make scan-check
  x-check bist-check``).

Not run on this database: routing, antenna, DRC, LVS, power, IR (sign-off's), the logic checks
and the gate-level bench, because the RTL changed before the next layout.
