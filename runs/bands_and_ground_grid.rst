M7 bands, the ground grid at the east edge and the macro margin
===============================================================

Release 1.0 left the top level 38 bands of 50 M7 tracks, 1,900 of the die's 5,716 tracks
(x = 0.016 + 0.064n um), which is 33.24% and six tracks short of a third. The floorplan
check passed any share above 30%. Its BIST-mode IR check (``make ir-check``, every macro
at its full figure) read 1.55% on VDD and 2.72% on VSS, on a grid that is laid out the same
for both nets. The worst VSS point was a tap cell at the end of a row at the core's east
edge (x = 364.66, y = 201.96 um).

M7 share
--------

The bands are now 51 tracks (3.264 um) wide at the same 9.6 um pitch, which gives 1,938
tracks, 33.9%. The floorplan check counts the tracks that lie inside a band on the
layout's own M7 track grid, and fails below a third. On release 1.0's placed layout it
reads ``FAIL m7_share: 1900 of the die's 5716 M7 tracks in bands, 33.24% (a third is
1906)``, and ``make check`` runs the same bands again as a bad case on each new layout
(``tests/cases/release_1_0_bands.tcl``).

Ground drop at the east edge
----------------------------

The drop maps of release 1.0, binned at 20 um, agree on both nets within about 1 mV
over most of the die. They part at the east edge, where VSS reads 17.1 mV against 9.3 mV on
VDD in the bin of the worst point, and at the west edge, where VSS reads up to 8.8 mV
against 6.9 mV. The straps there, read from the final database:

.. list-table:: Supply straps within 9 um of the core's east edge (x = 364.72 um), release 1.0
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - M7
     - x = 362.82 to 363.37
     - none; nearest at x = 355.77 to 356.31
   * - M6 (every 12.96 um in y)
     - up to x = 364.6
     - up to x = 362.7, trimmed at the last VSS strap below
   * - M5 (every 2.16 um)
     - last at x = 364.50 to 364.62
     - last at x = 362.53 to 362.65
   * - M8 and M9
     - present
     - present, but with no M7 strap under them east of x = 356.3

Each band period has one M7 pair, VDD then VSS, and the pair stood 1 um east of its band
with 2 um between its straps. After the last band only 2.6 um of core was left, enough for
the VDD strap but not the VSS one, and the grid generator left the VSS strap out. Ahead of
the first band there was no pair at all. At the east edge the ground current of the port
registers and buffers therefore went sideways through M6 and M5 to the VSS strap 9 um in,
and the last 2 um through the M1 and M2 rails alone, because the M5 offset left no room for
the last VSS strap either. This layout, not the current, differs between the nets, so the
drop follows the cells placed at the east edge. Each layout put more of the egress port
logic and its buffers there, which fits the growth from 2.01% to 2.46% to 2.72% over
releases; the older layouts were not rerun to show it.

The fix puts the two nets on equal terms at both edges. Each M7 pair now has 0.5 um between
its straps and stands 0.5 um east of its band, so the pair after the last band fits
(VDD at x = 362.60 to 363.14, VSS at 363.64 to 364.18). One more pair stands in the west
margin ahead of the first band. The M5 offset of 0.5 um in place of 0.6 puts the last M5
pair, VSS included, at the east edge.

The grid alone was judged first, on release 1.0's placement: the final database was read,
its grid taken out and built again by the changed script, and the IR check run with the
cells' power of the original (its parasitics, since the new straps cross routed wires).
The same steps with the grid script of release 1.0 reproduced the original figures
exactly.

.. list-table:: BIST-mode static IR drop, release 1.0 placement, grid rebuilt (estimates)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst VSS point
   * - Release 1.0 (control)
     - 1.55% (9.79 mV)
     - 2.72% (17.12 mV)
     - tap cell at the east edge
   * - M7 pairs that fit at both edges
     - 1.56% (9.83 mV)
     - 2.02% (12.72 mV)
     - same tap cell; output buffers beside it at 12 mV
   * - and the M5 offset of 0.5 um
     - 1.55% (9.79 mV)
     - 1.62% (10.21 mV)
     - a buffer in the spine, x = 240.8 um

Trial layouts
-------------

Four layouts were run through the whole flow with the 51-track bands.

.. list-table:: Trial layouts (flow's final report, SS; macro paths from ``make check-macros`` at SS)
   :header-rows: 1

   * - Layout
     - Setup
     - Hold (FF)
     - Into and out of macros
     - Slew
     - BIST IR, VDD and VSS
   * - Narrow M7 pairs and M5 offset, with 20 ps more setup uncertainty on the macros'
       clock pins in the post-route setup repair only
     - +12.8 ps
     - +7.2 ps
     - +22.8 ps, +29.7 ps (fail)
     - 1 pin
     - 1.60%, 1.62%
   * - Release 1.0's pairs with single VSS straps added at the east edge
     - +14.1 ps
     - +7.4 ps
     - +115.8 ps, +17.6 ps (fail)
     - none
     - 1.72%, 1.99%
   * - The second, with the macro margin in the repairs
     - -35.5 ps
     - +7.1 ps
     - not run
     - none
     - not run
   * - The first, with the macro margin in the repairs
     - +22.9 ps
     - +7.4 ps
     - +81.8 ps, +44.2 ps
     - none
     - 1.50%, 1.54%

Added straps alone at the east edge left VSS at 1.99%, with its worst point at an output
buffer beside them, so the narrow pairs and the new M5 offset were kept. The first two
layouts missed the specification's 30 ps on the macro paths, which release 1.0 had met
with 37 ps to spare on one path. Into a data macro of slice 3 the address path from the
intake's write valid carried seven hold buffers from the route stage, and out of a data
macro of slice 6 the path into its BIST compare register had 93 ps of clock skew against
it. The flow repaired every path to 10 ps at the end and only placement aimed at 30 ps.
More uncertainty on the macros' clock pins in the post-route setup repair alone did not
help: the path met the margin during that repair, and the hold repair after it, which
added 474 buffers, took the slack again. Now,
while the clock tree, route and post-route repairs run, the clock pins that capture a macro
path (the 47 macros' own and those of the 4,753 registers that the macros feed) carry 30 ps
more setup uncertainty. Setup repair then keeps the margin on those paths, and hold repair,
which breaks no setup check, leaves it too. The third layout missed setup by 35.5 ps at one
endpoint; its placement differed from the first, and it was not pursued. The fourth is the
flow as committed.

The last slew pass of the post-route repair also gives a driver two sizes where one of its
pins is over the limit itself, not only over 90% of it: one scan enable net of the first
layout detoured 55 um round the spine's congestion and stayed at 380 ps after one size.

The committed flow rebuilt the fourth layout cell for cell in the whole sign-off of release
1.1, where the sign-off's IR check read 1.12% on VDD and 1.03% on VSS on the functional
workload (1.11% and 1.03% in release 1.0), and its timing +41.8 ps setup and +7.4 ps hold
(record "Whole sign-off of release 1.1").

Two later changes touched only reports. The hand-off netlist check read the constraints
before the parasitics, so the register that the port budgets count from was picked
without wires, and it read +29.9 ps where the flow's last report read +22.9 ps; it now
reads them after the parasitics and agrees. The post-route stage also reads the
constraints again after the final parasitics, which left its report at +22.9 ps.

Not run
-------

The trial layouts were judged by the flow's own reports and the project's checks, not by
the sign-off command. The older layouts behind the figures of 2.01% and 2.46% were not
rebuilt.
