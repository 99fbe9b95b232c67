Whole sign-off of the frozen RTL
================================

``signoff run signoff/rtm.toml -j 8 --record`` on the layout of the run record "Layout of the
frozen RTL" took 1 h 18 min and at most 18.5 GB. Its verdict was SIGNOFF FAIL, with 21 checks
passed and five not applicable (frozen, antenna, rebuilt, levels and faults, which this level
does not use).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and what was done
   * - slack
     - setup +29.7 ps, hold +7.6 ps, every mode at SS, TT and FF
     - Passed. The pending rows for BIST setup and for hold were removed.
   * - electrical
     - 120 pins over the 320 ps slew limit at SS, 8 at TT, 5 at FF
     - Open. 112 are SE pins on the scan enable tree's leaf nets, worst 523 ps at the
       slices' read clock gates. The tree is sized at placement and kept from later repair.
       Port buffers passed, and their pending row was removed.
   * - structure
     - 8 unread inputs not listed
     - ``ahb_hwdata[31:24]``, which no register reads since the route is 24 bits. Listed
       under ``[[allow]]`` after the run, so the next run reads the new list.
   * - mutants
     - error
     - The compiler ran out of memory while the layout checks ran beside it. The mutant check of
       ``make test`` on the frozen RTL gives 24 of 30 and 18 of 20, which is pending.
   * - routing, drc, lvs, record
     - passed, apart from their pending rows
     - The rows named faults of earlier layouts and were removed. ``runs/signoff.csv`` now
       holds this run's 23 figures, written by the run itself.

Figures of the run: setup slack 29.7 ps and hold slack 7.6 ps, 200,060 timed endpoints, 19
exceptions over 604 endpoints, power 372 mW on the workload, cell area 23,346 um2, wire length
2.60 m, die 111,510 um2. Gate-level simulation passed all 12 bench runs on the synthesised and
the final netlist from three random starts and from all ones. The final netlist matched the
RTL by proof, and crossings, power, IR drop (functional workload, SRAMs at the specification's
power), DRC (on 230 of 1,147 windows) and LVS (metal and vias traced to the cells' pins, since
the kit has no LVS deck) passed.
