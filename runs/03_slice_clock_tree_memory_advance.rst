..
   ============================================================
   03_slice_clock_tree_memory_advance.rst : register-file clock advance
   ============================================================

===========================================
Run 03: slice clock tree and memory advance
===========================================

1. Cause
========

The first clock tree (four-lane netlist) took the register files off the tree
and fed each from the nearest ungated point by one small buffer. Their clocks
then arrived about 130 ps after the flip-flops, hold into wdata_in failed by
110 ps, and hold repair added 13,087 buffers. Every lane flip-flop sits behind
the lane's clock gate, so no ungated branch reached the memory columns, and the
feed wires were up to 180 um long. The two clock pins of a register file also
load 25 fF, too much for a small buffer.

2. Fix
======

The register files stay on the tree while it is built, with SLVT buffers and 48
sinks a cluster. Each register file then gets two strong buffers, one at a tree
point chosen from a delay model fitted to measured arrivals and one beside its
pins.

3. Figures
==========

The figures before and after are given below. The later ones are extracted
after detailed routing.

=============================  ==============  ==============
Figure                         First tree      Final tree
=============================  ==============  ==============
Insertion at SS                362 to 375 ps   257 to 286 ps
Memory advance at FF           about -130 ps   51.5 to 62.6 ps
Memory advance at SS           n/a             86 to 106 ps
Skew among flip-flops, SS      n/a             36.5 ps
Hold buffers                   13,087          3,078 (1.88% of area)
=============================  ==============  ==============

The register files have only a typical timing view, so the advance is an
estimate.
