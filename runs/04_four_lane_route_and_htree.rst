..
   ============================================================
   04_four_lane_route_and_htree.rst : first routed layouts, both levels
   ============================================================

=================================================
Run 04: first routed layouts and the top's H-tree
=================================================

1. What ran
===========

The four-lane slice and the top were taken through clock tree, routing and GDS
with the stage scripts, before LANES was set to 3. The top's first clock tree
read the placement-stage slice view, whose clock pin has 9 pF and no internal
latency, so each tap buffer took about 1 ns. The top now reads the slice views
written after its clock tree.

2. Figures
==========

The figures below are extracted after detailed routing, with 5% OCV.

====================================  ===============  ===============
Figure                                SS               FF
====================================  ===============  ===============
Slice setup WNS / hold WNS            +25.6 / +23.8    +267.6 / +4.7
Top setup WNS / hold WNS              +68.9 / +23.5    +229.8 / +7.3
Flat setup / hold, top and 4 slices   +25.6 / +23.5    +221.2 / +6.2
Insertion, corner pin to flip-flop    540.9 ps         356.7 ps
Skew across the block                 37.8 ps          26.7 ps
Tap arrival spread                    1.2 ps           1.1 ps
Router DRC, slice / top               0 / 0            n/a
====================================  ===============  ===============

Before hold repair the top missed hold by 91 ps at SS on 374 endpoints, the AXI
inputs and scan inputs captured at the spine's south end. Repair closed them.
The first 165 um of trunk from the corner pin is unbuffered, since the die margin
has no rows; it costs about 100 ps of the insertion.

3. Not run
==========

No sign-off run was made on these layouts, and they are not the current design
(LANES is now 3).
