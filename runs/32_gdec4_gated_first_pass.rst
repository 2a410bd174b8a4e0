..
   ============================================================
   32_gdec4_gated_first_pass.rst : release 2.1's first full pass
   ============================================================

=====================================================================
Run 32: release 2.1 laid out at both levels, first sign-off
=====================================================================

1. Slice
========

The slice's floorplan sized itself from the gated netlist: a core of
147.744 x 149.040 um at 62.8% (9,809.5 um2 of cells, 4,026.2 um2 of
register files). Placement moves each of the 257 gates to the middle of the
pins that it clocks (``BANK_GATES``, set for the derivative's levels only).

The first clock tree left 2,631 hold misses at FF before repair and took
5.83% of the cell area in hold buffers; the route stage then stopped at
-15.4 ps of hold on global routes. Of the 2,631 ends, 1,900 were scan-in
pins: chains stitched across the serpentine joined flip-flops of different
gated branches, whose skew shift paths with no logic cannot absorb. Scan
stitching now takes each bank's flip-flops together (commit 4cb7837). After
the tree, from ``build/gdec4_slice/cts.log``:

.. code-block:: text

   Timing after the tree, before repair at fast: ... hold WNS -38.3 ps (410 ends)
   Hold repair: 1888 cells, 155.1 um2, 1.32% of 11755.7 um2 of cells
   Clock at slow: flip-flops 18025, insertion 333.6 to 370.0 ps, mean 350.1, skew 36.5 ps
   Clock at fast: ... skew 22.0 ps; register files ahead by 57.4 to 69.4 ps

Every gate drove one clock buffer after the tree but one, which the flow
buffered. The slice routed with 0 router violations, setup +21.9 ps at SS
and hold +5.9 ps at FF on extracted wires.

2. Top
======

The block's die is 341.712 x 317.520 um with a spine 37.584 um wide. The
first clock tree built the spine's gated nets one by one below the H-tree,
so each gated bank came a gate and a branch after its neighbours. The clock
report read an insertion of 676.8 ps at SS against 650, a block skew of
202.0 ps against 120 and an hclk skew of 129.7 ps. Routed arrivals at SS
put the spine's ungated flip-flops at 449.7 to 553.5 ps and the gated banks
at 526 to 565 ps.

Each spine gate is now fed from a tap of its own, placed on a feed chain at
the clock root and chosen by measurement, round by round, so that its bank
reaches the slices' flip-flop arrival (commit 69e7ab3 and later). The first
version hung taps on the spine branches' own delay chains, whose loads then
moved with every round and never settled. A chain of its own, with a point
buffer at each stage between the chain and the taps, settled. Two chains
from the root with interleaved stages halved the step but parted the clock
paths of two gated banks at the root, where on-chip variation then counts
on about 400 ps of each path: the vertex port's skid buffer took a hold
buffer on 529 of its inputs and the spine's hold buffers reached 7.47%. One
chain, with a tap resized a step where it stays more than 4 ps off, keeps
the paths together to the earlier tap (commit 1b386a7).

Two more faults were found by sign-off and flat timing on the way:

- Electrical: 23 SE pins of ``u_axi`` at 0.48 ns of slew against 0.32.
  Legalization had moved flip-flops up to 55 um from the scan_en buffers
  placed for them, and setup repair, which sees scan_en as constant, had
  taken buffers out of the tree. The gated top repairs the scan_en tree again
  after legalization (commit 451afaf).
- Shift mode: flat timing found a core SE pin 0.8 ps short of hold at FF
  when scan_en is released on the core clock, whose mean arrival lies later
  than hclk's, against which routing had repaired it. The gated top now
  repairs against both. Flat timing also timed the SE pins of hclk gates
  against clk, since a gate is no register to ``all_registers``; it now finds
  a gate's clock at its clock pin (commit 1ad450a).

3. Figures
==========

The figures below are of the slice's layout of commit 4cb7837 and the top's
of commit 1b386a7, in ps unless a unit is given. The sign-off verdicts and
the own checks on them are in run 33.

=====================================  =============  ==============  ==============
Figure                                 Release 2.0    Release 2.1     Limit
=====================================  =============  ==============  ==============
Slice setup SS / hold FF, extracted    +17.8 / +6.3   +21.9 / +5.9
Top setup SS / hold FF, extracted      n/a            +29.8 / +6.6
Insertion SS / FF                      549.9 / 365.6  610.7 / 393.6   650
Block skew SS / FF                     27.1           51.9 / 34.7     120
Slice skew SS / FF                     25.8           45.5 / 28.3     60
Register-file advance FF               58.2 to 70.2   56.9 to 69.9    at least 45
Hold buffers, slice / spine            3.12% / 3.82%  2.16% / 5.83%   under 7%
SLVT, slice / spine                    8.96% / 1.27%  12.74% / 3.31%  at most 28%
=====================================  =============  ==============  ==============
