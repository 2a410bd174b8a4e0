..
   ============================================================
   22_gdec4_trial_netlist.rst : derivative's netlist and floorplans
   ============================================================

=================================================
Run 22: the four-lane derivative's trial netlist
=================================================

1. Synthesis
============

The derivative's sources are release 1.1's RTL with ECO 1's patch and the
derivative's own patch (``derivative/gdec4/rtl.patch``), which sets
``SLICE_LANES`` to 4 and names the hardened modules ``gdec4`` and
``gdec4_slice``. ``make synth-gdec4`` synthesizes both levels with the
project's synthesis script and the same settings as release 1.x, at
commit 6ddf79e. The lines below are from ``build/gdec4_slice/synth.log`` and
``build/gdec4/synth.log``.

.. code-block:: text

   gdec4_slice: 79850 cells, 18025 of them registers, area 15431.2; the clock of 833 ps is met with 0 ps to spare
   gdec4:       47606 cells, 13711 of them registers, area 7095.0; the clock of 833 ps is met with 3 ps to spare

The table compares them with the four-lane trial of run 01 and the plan.
The slice's area includes its 17 register files (4,026.2 um2).

============  ===========  ==========  ================  =====================
Level         Cells        Flip-flops  Area (um2)        Run 01 and plan
============  ===========  ==========  ================  =====================
gdec4_slice   79,850       18,025      15,431.2          79,850 (run 01, LANES = 4)
gdec4 spine   47,606       13,711      7,095.0           47,523 in run 01, about 47,800 in the plan
============  ===========  ==========  ================  =====================

The slice is the netlist of run 01 cell for cell, because the lane logic is
unchanged and ECO 1 touches only the register file in the spine. The spine
is 83 cells larger than run 01's, which is ECO 1's interrupt. Both levels
lie under their cell ceilings (140,000 and 50,000), and the slice lies under
the 110,000 cells that the sign-off command takes in one level.

2. Floorplans and placement
===========================

The slice's floorplan script is release 1.x's, which already arranges the
lanes in pairs between facing memory columns. At four lanes it gives two
pairs, lane 0's column MY and lane 1's R0 around the first pair's logic,
lane 2 and lane 3 likewise, and lane 3's column flush with the east edge.
The lines below are from ``build/gdec4_slice/floorplan.log`` and
``build/gdec4/floorplan.log``.

.. code-block:: text

   Lane logic 2021.0 2015.0 2022.8 2019.6 um2, front end 3408.4 um2
   Slice core 156.384 x 157.680 um, aspect 1.008, cells 11486.8 um2, memories 4026.2 um2, utilization 62.9%
   Block die 369.360 x 334.800 um, spine 47.952 um wide with 7095.0 um2 of cells, channel 10.80 um

With the 1.08 um core margin the slice's die is 158.544 x 159.840 um
(25,341.8 um2), and the block's die is 369.360 x 334.800 um
(123,661.7 um2), against about 157.7 x 159.8 um and 368 x 335 um in the
plan.

Placement at SS, with scan flip-flops, clock gates, 5% OCV and the locked
uncertainty, met the period at both levels, so the patch needs no change
for timing:

===========  =====================  ===================================================
Level        Worst setup slack      Worst path
===========  =====================  ===================================================
gdec4_slice  +41.6 ps               lane 2, state_c2 to bound_c3 (multiply and compare)
gdec4        +72.4 ps               spine, with the slices by their placement views
===========  =====================  ===================================================

The slice's next path, lane 1's word_c4 to word_c5 (the adaptation path
that sets release 1.x's margin), has +41.7 ps.
