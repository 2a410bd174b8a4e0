..
   ============================================================
   14_thin_margins.rst : register-file advance and lane 0 setup
   ============================================================

=====================================================
Run 14: register-file clock advance and lane 0 setup
=====================================================

1. Paths read
=============

The last whole sign-off of the current layouts left two thin margins in the
slice: a register-file clock advance of 45.6 ps at FF against the 45 ps floor,
and setup slack of +17.7 ps at SS. Both were read on the routed slice of
commit eddcccc, with its extracted wires, one corner a session.

The least advance belongs to lane 2's first model memory. Its tap buffer hangs
on ``clknet_2_0__f_clk``, a net of the tree's second level near the clock
pin, and drives a 66.5 um feed to the buffer beside the memory's pins. The
lines below give the tap's input, the pin buffer's input and the memory's
clock pin at both corners, with the flip-flops' mean of 162.0 ps at FF and
258.4 ps at SS.

.. code-block:: text

   FF  g_lane[2]...g_context[0]  tap A 56.1  buffer A 86.6  rclk 116.4  advance 45.6  feed 66.5 um
   FF  g_lane[1]...g_context[1]  tap A 56.5  buffer A 85.7  rclk 115.6  advance 46.4  feed 85.2 um
   SS  g_lane[2]...g_context[0]  tap A 85.9  buffer A 127.6 rclk 176.5  advance 81.9  feed 66.5 um

The clock tree stage aimed every memory at 100 +/- 10 ps at SS, on placement
estimates, and ended its search with this memory at 84.0 ps, 6 ps short of the
window. The floor binds at FF, where a memory's advance was 0.55 to 0.61 of
its SS value, so the window's lower edge of 90 ps stands for about 50 ps at
FF. The routed SS advances also lay up to 13 ps below the estimates, 3.5 ps on
average.

The worst setup path at SS runs inside lane 0's adaptation, from
``word_c4[182]`` to ``word_c5[194]``, as below (sign-off's report).

.. code-block:: text

   0.2815 ^ g_lane[0].u_lane.word_c4[182]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   1.0469 v g_lane[0].u_lane.word_c5[194]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   1.0708 ^ g_lane[0].u_lane.word_c5[194]$_DFFE_PP_/CLK, leaf clkbuf_leaf_35__015760_
   0.0319   clock reconvergence pessimism
   0.0177   slack (MET)

The path has 23 cells, six of them full adders, and they lie within
3 x 9 um (x 35.9 to 38.7 um, y 96.4 to 105.0 um), so its wires add little.
The same path of each lane was compared in the routed slice, as listed below.

==========  ==============  ====================================  ==========
Lane        Data path (ps)  Capture less launch clock (ps, with   Slack (ps)
                            reconvergence credit)
==========  ==============  ====================================  ==========
0           769.5           -12.4                                 +13.5
1           760.0           +0.1                                  +22.5
2           759.2           -8.2                                  +25.4
==========  ==============  ====================================  ==========

These are the flow's own figures after extraction, 4 ps under sign-off's. Lane
0 loses about 10 ps on its data path and 12 ps on its clock. Its launching
flip-flop hangs on a leaf of 48 sinks and 30 fF at a 59 ps slew, whose late
delay is 43 ps against 34 ps early at the capturing flip-flop's leaf under the
same parent. In the placement, 1,176 of lane 0's 2,687 flip-flops (44%), and
161 of its 462 ``word_c4`` and ``word_c5`` flip-flops, lie west of its memory
column, in the front end's strip, on the far side from the memories' pins. The
other lanes keep their adaptation next to their columns, although lane 2 has
1,011 flip-flops west of its own pair. The global placement runs before the
port buffers are inserted, and a placement stopped right after it already had
1,177 of lane 0's flip-flops west of the column, so the buffers did not move
this logic. They changed only the repairs and the legalization that follow,
and with them the leaves and cells that the path met.

2. Fixes
========

The clock tree stage now aims the tap search at FF, where the floor binds, at
64 +/- 5 ps, and fits its chain model to FF arrivals. By its estimates every
memory but one lies in the window, and that one is 3 ps early, at 72.0 ps. The
routed slice has 56.6 to 73.9 ps at FF. The SS advance rises to 95.9 to 121.7
ps, and the memories' input paths keep 115.1 ps of setup at SS and 34.5 ps of
hold at FF, against 103.8 and 22.5 ps before. The specification's clocking
section now gives the aim. An aim of 58 ps was tried first and left one memory
at 44.3 ps after routing, 9 ps under its estimate, so the aim stands 19 ps
above the floor.

Two fences for lane 0's placement were tried at the placement and global
route stages, and neither was kept. The figures are listed below.

==========================================  ===============================================
Fence                                       Result
==========================================  ===============================================
Each pair's lanes between their columns     Setup +42.7 ps at placement (+47.7 before).
(x 50.53 to 99.08 and 107.44 to 131.82 um)  Tree insertion 337 to 414 ps at SS and skew
                                            76.8 ps (limit 60), 2.26% hold buffers. Global
                                            route overflowed at lane 0's column, x 49 to
                                            51 um, y 131 to 135 um, and stopped.
Lane 0 alone, x 50.53 to 74.83 um           Setup +38.5 ps at placement. Global routes
                                            -186.2 ps, -27.7 ps after repair, past the
                                            stage's -25 ps bound for detailed routing.
==========================================  ===============================================

Lane 0 is tied to the splitter and reconstruction as well as to its memories,
so a fence that keeps it east of its column sends those nets through the
column's passages. No placement change was kept. A leaf size of 32 sinks in
place of 48 was also tried. It gave +33.6 ps of setup with the 64 ps aim and
+16.8 ps with an aim of 66 ps, with 2.0% hold buffers against 1.7%, and was
not kept. Across the five routed runs on this placement, that of commit
eddcccc included, the flow's own setup WNS ranged from +13.5 to +33.6 ps, so a
change of 10 ps or so in this path is within what repair and routing bring
from one run to the next.

3. Figures
==========

The figures below compare the last whole sign-off run (commit eddcccc) with
the layouts of commit 92c229a. Slack and power are sign-off's, from
``--only slack,electrical`` and ``--only power``, and the clock advance is
the clock report's. Routed wire is the sum of the routed nets' wire lengths
in the slice's database.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
Register-file clock advance, SS (ps)        81.9 to 105.7   95.9 to 121.7
Register-file clock advance, FF (ps)        45.6 to 60.2    56.6 to 73.9
Slice setup WNS, SS                         +17.7 ps        +25.3 ps
Slice hold WNS, FF                          +6.1 ps         +5.9 ps
Top setup WNS, SS                           +103.7 ps       +93.6 ps
Top hold WNS, FF                            +7.1 ps         +7.4 ps
Hold buffers, slice / spine                 2.48 / 3.25%    2.51 / 3.17%
SLVT share, slice / spine                   9.91 / 1.10%    9.78 / 1.19%
Cell area, slice / top (um2)                10,907 / 8,872  10,921 / 8,874
Routed wire, slice                          328,717 um      330,026 um
Power on the workload, TT, slice            150.5 mW        150.5 mW
Insertion at the top's pin, SS              511.1 ps        520.5 ps
Skew in a slice / across the block, SS      25.4 / 27.3 ps  25.4 / 25.8 ps
Tap arrival spread, SS / FF                 1.8 / 1.3 ps    0.3 / 0.6 ps
Router DRC, slice / top                     0 / 0           0 / 0
Flat timing, setup SS / hold FF             +13.5 / +6.1    +20.1 / +5.8
Worst boundary hold at FF, flat             +15.8 ps        +15.1 ps
==========================================  ==============  ==============

The slice's worst path is still lane 0's ``word_c4[108]`` to
``word_c5[116]``, at +25.3 ps. The electrical groups passed at both levels,
every flow stage passed its own checks, and the floorplan check passed 18 of
18 items. The gain in setup is not claimed for the new aim, because the
runs above moved by as much.

4. Not checked
==============

No whole sign-off run, scan flush or equivalence check was made on these
layouts, and the top's power, drop and DRC deck were not run. Sign-off timed
the top by the slice's Liberty views, and only the project's flat timing
script timed it flat. The memories have only a typical timing view, so the
advance and every path through them are estimates. The thin setup margin has
no fix here. It rests on a 23-cell path with six full adders and on the leaves
that its flip-flops meet, which neither the fences nor the smaller leaves held
steady.

5. Whole sign-off of the merged layouts
=======================================

The fix was merged into main and both levels were built again there. The
top's later stages had not been redone at first, because only its floorplan
stamp covered the slice's views and the floorplan's database was unchanged.
Every top stage's stamp now covers them, and the top was built again from
its power grid on. Both levels were then signed off in whole runs with
``--record``, at commit e65db5d, which also holds the bench of the rank of
events and the mutant checks. The verdicts are given below.

.. code-block:: text

   SIGNOFF PASS gdec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's setup slack at SS is +93.6 ps (``axi_rdata[29]`` to
``u_axi.beat_data[29]``) and its hold at FF +7.4 ps. The static drop is
0.81% on ``VDD`` and 0.79% on ``VSS`` in the slice and 0.79% and 0.69% at the
top, and the workload takes 150.5 mW a slice and 632.7 mW in the block. The
project's floorplan, cell, clock and flat timing scripts passed on the same
layouts with the figures of section 3.

