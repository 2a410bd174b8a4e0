..
   ============================================================
   06_three_lane_route.rst : routing the three-lane slice and the top
   ============================================================

================================================
Run 06: routing the three-lane slice and the top
================================================

1. Cause
========

Global routing of the three-lane slice overflowed by 30 (GRT-0116), all of it
horizontal at x 40 to 50 um, where lane 0's memory column is crossed. The
column blocks M1 to M4, so signals cross it only through the passages between
its memories and past its ends. The stream memory stood back to back with the
column and covered one passage, so 984 nets had to cross x = 49.6 um over 795
tracks. The smaller three-lane core left too little height for the lost
passage. The top missed setup by 91.6 ps at global route because its floorplan
read the slice's placement abstract, whose model has no clock latency inside,
while the top's tree delays the spine registers by the slice's latency.

2. Fix
======

The two memories behind the stream memory now sit 0.08 um apart (the M4 wide
metal spacing), and the freed height is shared over the two open passages and
the column's ends, about 7.1 um each. The stream memory is centred on the join.
The top's floorplan now depends on the slice views written after routing.

3. Figures
==========

The figures below are extracted after detailed routing, with 5% OCV and the
locked uncertainty, on commit 3b54d3f.

========================================  ==============  ==============
Figure                                    Before          After
========================================  ==============  ==============
Slice global-route overflow               30              0
Slice setup WNS, SS / FF                  not reached     +30.2 / +255.5 ps
Slice hold WNS, SS / FF                   not reached     +22.5 / +5.5 ps
Top setup at global route, SS             -91.6 ps        +70.5 ps
Top setup WNS, SS / FF                    not reached     +83.6 / +224.3 ps
Top hold WNS, SS / FF                     not reached     +24.3 / +6.5 ps
Router DRC, slice / top                   not reached     0 / 0
Insertion, corner pin to flip-flop, SS    n/a             524.6 ps
Skew in a slice / across the block, SS    n/a             31.4 / 33.5 ps
Tap arrival spread, SS / FF               n/a             2.0 / 1.6 ps
Register-file clock advance at FF         n/a             54.0 to 62.1 ps
Hold repair at the slice tree             n/a             2,615 cells, 1.98% of area
SLVT share of slice cells                 n/a             8.5%
========================================  ==============  ==============

4. Not run
==========

No sign-off run, IR-drop analysis or flat timing run was made on these
layouts. 481 global-route cells of the slice still exceed the capacity that
the router holds in reserve, so a larger netlist could overflow at the same
column.
