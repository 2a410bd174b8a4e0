..
   ============================================================
   05_three_lane_placement.rst : placement of the three-lane netlist
   ============================================================

===========================================
Run 05: placement of the three-lane netlist
===========================================

1. What ran
===========

The slice netlist of commit a5e81aa (LANES = 3, 63,477 cells) was taken
through floorplan, power grid and placement by ``make place-slice``. The
floorplan script sized the outline from the netlist, so the slice shrank with
the fourth lane.

2. Figures
==========

The figures below come from the stage logs. Setup is at SS with 5% OCV and
25 ps uncertainty, with ideal clocks.

==============================  ====================  ====================
Figure                          Four lanes (run 02)   Three lanes
==============================  ====================  ====================
Die                             158.5 x 159.8 um      141.3 x 142.6 um
Core aspect                     1.008                 1.009
Utilization at floorplan        62.9%                 62.9%
Utilization after placement     70%                   70%
Setup WNS / TNS                 +34.0 / 0 ps          +31.8 / 0 ps
==============================  ====================  ====================

3. Open
=======

At the top, the placement stage now reads the slice views written after the
slice's clock tree, which carry the slice's internal clock latency while the
top's clock is still ideal. Its placed setup therefore reads -225.9 ps, which
is not a timing fault, and clears after the top's clock tree (+63 ps on the
four-lane views). The top's placed figure of record is still run 02 (+82.5 ps).
Global routing of the three-lane slice overflowed by 30 in a trial CI run,
which the pending list carries.
