..
   ============================================================
   02_slice_placement_memory_columns.rst : passages between memories
   ============================================================

==============================================
Run 02: slice placement and the memory columns
==============================================

1. Cause
========

The first placed slice (four-lane netlist of 08:42) had each lane's four model
memories abutted in one column. Setup at SS with 5% OCV and 25 ps uncertainty
failed by 308 ps, TNS -1,491 ps, all of it in lane 0. Lane 0's logic was spread on
both sides of its column, and its paths went round the column's ends.

2. Fix
======

Gaps of 6.48 um between the memories of each column give east-west passages.
WNS became -43.4 ps with 8 failing endpoints, just short of the 5% target of
-42 ps. A setup repair at the end of placement then brought it to +34.0 ps.

3. Figures
==========

The before-and-after figures are given below, from the place stage's report.

=========================  ===========  ===========  ==========
Slice placement            WNS (ps)     TNS (ps)     Util. (%)
=========================  ===========  ===========  ==========
Abutted columns            -308         -1,491       70
With passages              -43.4        -100.9       70
With passages and repair   +34.0        0            70
=========================  ===========  ===========  ==========

The worst path left was a 14-stage ripple carry in lane C4 (state to window).
The floorplan check passed 34 of 34 items.
