Flow and sign-off correlation
=============================

The whole sign-off of the frozen RTL left 7 SE pins over the 320 ps slew limit at SS, the
clock gates of lane 0's egress entries on one leaf net of the scan enable tree, at 354 ps.
The flow's own post-route report read those pins at 169 ps, so its repair had nothing to
do there. We compared the two views on those pins and on the worst data paths of that
layout (commit 4c704ff), one difference at a time, and then brought the flow in line.

Where the views differed
------------------------

Liberty files, SDC, derates and the drive at the scan enable port were the same in both.
Sign-off reads a copy of the sequential libraries in which only the ``when`` condition of
the clock gate's enable check is dropped, which touches no slew. Two differences were
left, and they explain the whole gap.

* **Case analysis.** The flow timed its reports under each mode's SDC, which holds
  ``scan_en`` and ``test_mode`` constant. A constant net gets no edge at its driver, so
  only the wire's own part of the slew was left (169 ps). Sign-off judges slew with the
  edge of those nets propagated, because they switch between the modes.
* **Extraction.** The flow extracted with the place-and-route tool's own extractor.
  Sign-off runs OpenROAD's extractor on the DEF. On the same routes the flow read 6.7%
  more wire capacitance: the median ratio over the 30,488 nets above 5 fF was 1.067
  (10th percentile 1.020, 90th 1.130), and the tool's four other
  ``set_extraction_version`` settings gave 1.067 to 1.073. OpenROAD's extractor run on the
  final DEF in the flow gave sign-off's SPEF exactly (ratio 1.000 on every net).

.. list-table:: Layout of commit 4c704ff, slow corner
   :header-rows: 1

   * - View
     - Lane 0 gate SE pin
     - Leaf net capacitance
     - Setup WNS, func
   * - Flow report, case analysis held
     - 169 ps
     - 36.2 fF
     - +23.0 ps
   * - Flow timer, own extraction, case analysis lifted
     - 374.8 ps
     - 36.2 fF
     - +23.3 ps
   * - Flow timer on sign-off's SPEF, case analysis lifted
     - 354.6 ps
     - 33.8 fF
     - +26.3 ps
   * - Sign-off (electrical and slack)
     - 353.9 ps
     - 33.8 fF
     - +29.7 ps (worst over modes and corners)

The flow's extraction made it pessimistic on timing and on slew, so the miss came from the
case analysis alone: the post-route repair of the tree lifted it, but the repair then
placed buffers whose new wires it could only estimate, and the final report no longer
looked at those nets with their edges.

Changes
-------

* The routed stages extract with OpenROAD's extractor on the stage's DEF and read that
  SPEF at both corners (``flow/extract.tcl``, called from ``flow/parasitics.tcl``).
* Every stage's summary counts slew and load violations with the case analysis of
  ``scan_en`` and ``test_mode`` lifted, as sign-off reads them, and writes the list to
  ``STAGE_electrical.rpt``.
* The scan enable and test mode trees are built by location and load before the clock
  tree. After a repair of slew and load, every net of the trees that drives a register or
  gate is cut in halves across its longer side until each part spans at most 60 um and
  has at most 24 loads, with a buffer at the middle of each part (1,358 buffers). The
  nets above are then repaired again with every other net held, so that their margin of
  20% buys slew on the trees alone (``flow/scan_tree.tcl``).
* After routing, the trees are repaired once more on the extracted wires with 15% of the
  limit in hand, again with every other net held. The leaves are cut again where the
  repair widened them, and a tree driver more than 30 um from a load gets a strong cell
  (650 drivers), because a wire that detours round the congestion at the spine's east
  end came out at three times its estimate (62 um apart, 167 um routed).
* Last, the routed design is extracted once more, and every net with a pin over 90% of
  its slew limit gets a driver one size stronger before its wires are routed again
  (6 nets, 5 drivers changed, ``flow/eco.tcl``).

After
-----

The same comparison on the layout of the first flow run with the new extraction (the
tree repair of the post-route stage without its last two steps), against
``signoff run --only slack,electrical``:

.. list-table:: Flow against sign-off on one layout, slow corner
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup WNS
     - +14.1 ps
     - +14.3 ps
   * - Hold WNS (FF)
     - +7.3 ps
     - +7.3 ps
   * - Pins over the slew limit
     - 3, worst 393.8 ps
     - 3, worst 393.1 ps
   * - ``scan_leaf43388/A``
     - 385.7 ps
     - 385.6 ps

The views now agree to under a picosecond. On the final layout of this change the flow
reads no pin over any slew limit at SS, and every pin of the test trees has at least 10%
of its limit in hand. Its setup WNS is +16.2 ps and its hold WNS +7.3 ps at FF, with no
router violation. The sign-off figures of that layout are in the record "Whole sign-off
of the closure layout".

Still unchecked here: the TT corner, which the flow does not load. Sign-off read one pin
at 320.1 ps at TT on the comparison layout, which the last step above also covers.
