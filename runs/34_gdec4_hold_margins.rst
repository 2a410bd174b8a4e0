..
   ============================================================
   34_gdec4_hold_margins.rst : release 2.1's thin hold margins
   ============================================================

=====================================================================
Run 34: flat hold at FF and the spine's hold buffers, at their causes
=====================================================================

Run 33 left two thin figures on release 2.1: flat timing's hold at FF
(+1.0 ps in both modes) and the spine's hold buffers (6.30% of its cells,
against the limit of 7%). This run found the cause of each and changed the
flat timing script and the top's clock tree and routing stages. The RTL and
the slice did not change.

1. Flat hold at FF
==================

The +1.0 ps path of run 33 is no path inside a level. It is the output hold
of the vertex port, from a spine register to a top port:

.. code-block:: text

   Startpoint: u_port.g_held.g_bit[118].g_flop.value$_DFF_P_   (clocked at 313.2 ps, early)
   Endpoint:   vtx_data[108] (output port)
   data arrival                                            371.2
   reference u_slice2/g_lane[0].u_lane.window_c5[2]/CLK    372.2 (late)
   clock uncertainty                                       +10.0
   clock reconvergence pessimism                           -12.0
   data required                                           370.2
   slack                                                    +1.0

An output's budget counts from a register nearest the mean clock arrival,
which the SDC names as the output delay's reference pin. The top's own
sign-off sees the slices as blocks and takes the mean of the spine's
flip-flops, and its reference was a spine flip-flop on the gate feed chain
that also clocks the launching register (``u_fifo1.g_entry[2].entry[185]``
at FF). It read this path at +37.9 ps. Flat timing took the mean of every
flip-flop, the slices' included, which lies 4.6 ps later at FF (349.0
against 344.4 ps), and its reference was a slice flip-flop. That clock path
parts from the launching register's at the clock root, so only 12.0 ps of
pessimism came back, against 25.9 to 38 ps for a spine reference, and the
rest of the 5% derate on about 290 ps of each path stayed in. The flat
context did not read a level's path 4 ps worse: it read a port's path
against a different reference.

Flat timing now counts port budgets from the spine's flip-flop nearest the
spine's mean, as the top's own sign-off does (commit 0a31074). The clk
reference is then ``u_fifo0.g_entry[3].entry[6]``, 0.0 ps from the spine's
mean at both corners. On run 33's layout, flat hold at FF became +5.9 ps in
both modes, on a path inside a slice (``u_slice2/g_lane[1].u_lane.state_c1[2]``
to ``state_c0[0]``), which the slice alone holds by +5.7 ps.

2. Hold buffers of the spine by cause
=====================================

``make hold-causes-gdec4`` (``scripts/hold_causes.tcl``, commit f3e546d)
gives each of the spine's hold buffers the cause of the worst FF hold path
through the load at the end of its chain. Run 33's spine split as follows:

.. code-block:: text

   Cause                                                   Buffers   Area um2   Of hold  Of cells
   Boundary inputs from the slices' port registers (P1)        951       75.4     16.4%     1.03%
   Scan inputs buffered by the route stage                     203       14.8      3.2%     0.20%
   Scan chain neighbours                                       162       13.3      2.9%     0.18%
   Paths between gated banks on different taps                1805      151.9     33.0%     2.08%
   AXI read data inputs                                       2002      198.0     43.0%     2.71%
   Other inputs                                                 54        4.8      1.0%     0.07%
   Scan enable, shift mode only                                  7        0.6      0.1%     0.01%
   Everything else                                              23        2.0      0.4%     0.03%
   Total                                                                460.7    100.0%     6.30%

The AXI read data inputs dominate. Each of the 256 bits is captured on the
spine's south branch against a budget of 0 ps from the mean clock arrival.
The padding that bit 143 needed at FF came from four parts: 34 ps of
on-chip variation on the two clock paths (an input's reference earns no
common-path credit), 17 ps of uncertainty and hold time, and 26 ps of skew
between the reference and the south branch, less 11 ps of its own path.
Its eight hold buffers gave it +42.5 ps at FF once extracted, 36 ps over the
repair's margin. The tree stage repairs hold on placement estimates and in
whole buffers, and it had left that path +27 ps in its own estimate.

The skew had a cause of its own. Taking the gate feed chain's 30 idle points
and stages out after the taps were chosen lightened the chain, and every
gated bank then arrived 21 ps earlier than it was balanced for (mean error
+5.6 ps before, -15.7 ps after, at SS on the tree stage's estimates). The
gated banks hold 11,817 of the spine's 12,986 flip-flops and so set the
mean, while the ungated branches stayed at the slices' arrival.

3. Trials
=========

Each trial ran the top's clock tree and routing stages from run 33's
placement in a scratch folder and was judged on the routed database with the
flow's extraction and the hold-cause report.

=====  ============================================  ==========  =========  =========  =====  ========
Trial  Change                                        Hold buf.   AXI        Taps       P1     Share
=====  ============================================  ==========  =========  =========  =====  ========
33     none (run 33)                                 460.7       198.0      151.9      75.4   6.30%
E1     gated banks brought back to the slices'       555.4       174.9      171.8      175.5  7.53%
       arrival by a buffer at the chain's head
E3     E1, with the stations aimed 20 ps early       501.3       178.6      142.8      142.8  6.85%
E4     run 33's tree, surplus hold buffers taken     363.7       173.0      98.8       59.6   5.04%
       out on global routes
E5     E4, with the spine's ungated branches         334.7       134.3      106.5      61.9   4.67%
       brought to the gated banks' mean
=====  ============================================  ==========  =========  =========  =====  ========

E1 and E3 moved the gated banks to the slices' arrival. That took skew off
the AXI inputs and between banks, but the stations then captured the
slices' port registers later, and the boundary paths (P1) needed more than
the others saved. Neither was kept.

E4 takes surplus padding out again on global routes: a hold buffer goes
where every path through it keeps 28 ps of hold in every scene (the margin
of 6 ps, its own 14 ps at FF and 8 ps for the extraction), one buffer of a
chain a round, in two rounds (``HOLD_TRIM``, commit f0d67e5). It took out
1,361 buffers, and the hold round after detailed routing added 304 back
where global routes had read a path a few ps too well.

E5 moves the skew the other way: after the gated banks' taps stand, each
of the spine's two ungated branches gives up delay buffers from its front
while that brings it nearer the gated banks' mean (``SPINE_FOLLOWS_GATES``,
commit b2bbfd1). Each branch gave up one delay buffer and ended -2.0 and +2.9 ps
from that mean at SS. The south branch then captures the AXI read data
about 20 ps earlier, and the same trim took 1,365 buffers out.

Both settings are made for the derivative's top alone. Release 1.x's top
stages run without them, and run 33's top routed again without them kept
its DEF (a7d4bba).

4. Results
==========

E5 is the derivative's top from commit b2bbfd1 on, built in the working
build folder (routed DEF 1752641). Its own checks, in ps:

.. code-block:: text

   FLAT TIMING func SS PASS / FF PASS, shift SS PASS / FF PASS, BOUNDARY TIMING PASS
   func   SS setup +21.9, hold +23.0   FF setup +222.0, hold +5.9
   shift  SS setup +354.0, hold +23.0  FF setup +575.0, hold +5.9
   u_slice2  slice to spine  552  +153.2  +14.7  +49.7
   insertion, clock pin to flip-flop   slow 608.1  fast 391.4  (<= 650.0)
   skew among flip-flops of the block  slow  64.3  fast  41.6  (<= 120.0)
   spread of the tap arrivals          slow   0.8  fast   0.5  (<= 15.0)
   hold buffer area  4.67% of 7163.8 um2 of cells, 3994 buffers of 334.7 um2 (under 7%)

The boundary table, in ps:

=========  ==============  =========  ========  =======  =======
Slice      Direction       Endpoints  Setup SS  Hold FF  Hold SS
=========  ==============  =========  ========  =======  =======
u_slice0   spine to slice  95         +192.2    +48.3    +119.7
u_slice0   slice to spine  552        +156.9    +40.1    +81.4
u_slice1   spine to slice  95         +191.6    +46.5    +113.2
u_slice1   slice to spine  552        +77.4     +38.9    +81.4
u_slice2   spine to slice  95         +189.9    +34.9    +88.9
u_slice2   slice to spine  552        +153.2    +14.7    +49.7
u_slice3   spine to slice  95         +196.2    +33.5    +85.5
u_slice3   slice to spine  552        +159.7    +17.1    +51.7
=========  ==============  =========  ========  =======  =======

The hold-cause report of E5:

.. code-block:: text

   Boundary inputs from the slices' port registers (P1)        816       61.9     18.5%     0.86%
   Scan inputs buffered by the route stage                     210       15.3      4.6%     0.21%
   Scan chain neighbours                                       173       13.6      4.1%     0.19%
   Paths between gated banks on different taps                1278      106.5     31.8%     1.49%
   AXI read data inputs                                       1479      134.3     40.1%     1.88%
   Other inputs                                                 24        1.8      0.5%     0.03%
   Everything else                                              14        1.3      0.4%     0.02%
   Total                                                                334.7    100.0%     4.67%

The AXI read data still carry the most, for the on-chip variation, the
uncertainty and the hold time that the port's budget leaves them. Paths
between gated banks come next. Their taps lie a chain stage apart, about
20 ps at SS, and a bank lands within the trim's 4 ps of its target or is
held there by the weakest allowed tap (the worst bank was 18.6 ps early in
trial E1). The release run (run 35) signs this layout off.
