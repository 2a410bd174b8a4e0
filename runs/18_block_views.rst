..
   ============================================================
   18_block_views.rst : block LEF and Liberty, checked flat
   ============================================================

=====================================================================
Run 18: the block's abstract and timing models, checked against flat
=====================================================================

1. What ran
===========

The layouts are those of release 1.0, the routed top and slice of run 15.
``make views-top`` wrote the block's LEF abstract and its timing models at
SS, TT and FF from the routed top and its SPEF, one session a corner, with
each slice taken from its own routed view of the same corner. The functional
constraints were read without their ``set_driving_cell`` line, as the
slice's views are, so that no arc counts a driver on the clock ports. Each
session took about 5 s.

``make check-views-top`` then linked the top's netlist with the four slice
netlists and both SPEF files, as the flat timing does, once at SS and once
at FF. Each clocked input was launched at its clock's edge with no delay,
and the driving cells and the 10 fF loads of the constraints were kept. For
every port, edge and clock the session took the worst path and wrote the arc
that a model of it should hold:

- setup and hold of an input, as the data delay from the pin less the
  clock's latency from its pin, plus the register's own check,
- clock to output of an output, late and early, from the clock pin after
  the port's driving cell,
- the reset's gate paths from ``rst_n`` to ``axi_arvalid``, ``axi_rready``
  and ``vtx_valid``, late only.

Each model table was then read at the slews and load of that path. The two
sessions took 4 min 43 s together, at 8 threads.

2. How the models treat derates
===============================

A first comparison showed the models' clock-to-output arcs 42 ps short of
flat timing at SS on ``ahb_hrdata[0]``, and the early arc 24 ps long. Both
are 5% of the arc. A model written with the derates set to 1.0 had the same
clock-to-output tables and setup tables 28 ps lower on ``axi_rvalid``. So the
model's setup and hold arcs carry the block's 5% OCV, and its delay arcs are
nominal. The chip derates the delay arcs as it derates any cell, and the check
does the same (1.05 late, 0.95 early). The chip must not derate the block's
check arcs.

3. Figures
==========

The table below gives, for each port group and corner, the arc whose model
value differs most from flat timing. Times are in ps, and the difference is
the model's value less the flat figure.

====================  ======  ======================  =====  ==============  =======  =======  =====
Port group            Corner  Arc                     Arcs   Port            Model    Flat     Diff
====================  ======  ======================  =====  ==============  =======  =======  =====
AXI read port         SS      setup                   526    axi_arready     -235.3   -238.0   +2.7
AXI read port         SS      hold                    526    axi_arready     353.8    356.6    -2.9
AXI read port         SS      clock to output, late   74     axi_araddr[35]  694.1    696.9    -2.8
AXI read port         SS      clock to output, early  74     axi_araddr[35]  608.2    611.6    -3.4
AXI read port         SS      rst_n to output, late   4      axi_arvalid     111.0    113.5    -2.5
AXI read port         FF      setup                   526    axi_rid[1]      -201.7   -204.0   +2.3
AXI read port         FF      hold                    526    axi_rid[1]      261.3    263.8    -2.5
AXI read port         FF      clock to output, late   74     axi_araddr[35]  436.0    438.2    -2.2
AXI read port         FF      clock to output, early  74     axi_araddr[35]  384.1    386.6    -2.5
AXI read port         FF      rst_n to output, late   4      axi_arvalid     68.7     70.7     -2.0
Vertex port           SS      setup                   2      vtx_ready       -146.1   -147.4   +1.3
Vertex port           SS      hold                    2      vtx_ready       343.9    345.5    -1.6
Vertex port           SS      clock to output, late   534    vtx_data[109]   640.3    643.9    -3.6
Vertex port           SS      clock to output, early  534    vtx_data[109]   559.0    562.6    -3.7
Vertex port           SS      rst_n to output, late   2      vtx_valid       213.7    215.4    -1.7
Vertex port           FF      setup                   2      vtx_ready       -122.2   -123.6   +1.5
Vertex port           FF      hold                    2      vtx_ready       240.4    242.1    -1.7
Vertex port           FF      clock to output, late   534    vtx_data[109]   396.3    399.0    -2.7
Vertex port           FF      clock to output, early  534    vtx_data[109]   348.3    351.0    -2.7
Vertex port           FF      rst_n to output, late   2      vtx_valid       141.2    142.9    -1.7
AHB-Lite, hresetn     SS      setup                   104    ahb_hwdata[29]  20.9     19.9     +1.0
AHB-Lite, hresetn     SS      hold                    104    ahb_hwdata[29]  44.5     45.4     -0.9
AHB-Lite, hresetn     SS      clock to output, late   68     ahb_hreadyout   319.0    319.9    -0.9
AHB-Lite, hresetn     SS      clock to output, early  68     ahb_hrdata[3]   465.0    471.6    -6.6
AHB-Lite, hresetn     FF      setup                   104    ahb_hwdata[26]  0.2      1.8      -1.6
AHB-Lite, hresetn     FF      hold                    104    ahb_hwdata[26]  29.8     28.5     +1.4
AHB-Lite, hresetn     FF      clock to output, late   68     ahb_hreadyout   175.7    176.3    -0.6
AHB-Lite, hresetn     FF      clock to output, early  68     ahb_hrdata[1]   240.1    241.2    -1.1
Scan                  SS      setup                   40     scan_in[13]     -138.7   -141.5   +2.8
Scan                  SS      hold                    40     scan_in[13]     256.4    259.3    -3.0
Scan                  SS      clock to output, late   40     scan_out[16]    719.2    722.3    -3.1
Scan                  SS      clock to output, early  40     scan_out[16]    632.5    636.0    -3.5
Scan                  FF      setup                   40     scan_in[13]     -113.7   -116.0   +2.3
Scan                  FF      hold                    40     scan_in[13]     185.1    187.6    -2.5
Scan                  FF      clock to output, late   40     scan_out[16]    445.0    447.2    -2.2
Scan                  FF      clock to output, early  40     scan_out[16]    393.2    395.7    -2.5
====================  ======  ======================  =====  ==============  =======  =======  =====

Of 5,564 arcs, the setup and hold arcs differ by 3.0 ps at most and the arcs
to outputs by 6.6 ps at most. The check ended in ``BLOCK VIEWS PASS``.

Setup and hold of the ports differ only where a path enters a slice, whose
own view then stands in for its netlist. On the spine's AHB registers they
agree within 0.1 ps. The clock-to-output arcs come out up to 3.7 ps short,
and 6.6 ps on ``ahb_hrdata[3]``, because the model adds the chip's load to
the output driver's table and leaves out the wire's resistance between that
driver and the pin. The reset's gate paths lie within 2.5 ps of flat timing
either way. The AHB read data runs furthest, from the register file
to the west edge. A short model is pessimistic for hold at the chip, and
optimistic for setup by 3.6 ps at most (``vtx_data[109]``, SS).

The check's limits follow from that. It allows 4 ps on setup and hold and
8 ps on arcs to outputs, and fails on any port whose flat figure cannot be
read, on a flat arc that the model lacks and on a model arc that flat timing
does not time. ``rst_n`` is bounded by a maximum delay of one core period and
has no clock check, so its setup arcs in the model are not compared. Its
early arcs to outputs are not compared either, because the constraints time
no hold from it.

4. The ECO 1 top
================

``make views-eco1`` and ``make check-views-eco1`` then ran on the ECO 1 top
that the ECO's stage had routed (commit 07c2c99 of the ECO's work, 230 cells
added and 400 nets routed again), with ``constraints/gdec_eco1_func.sdc``.
The models gained the ``irq`` pin and its two arcs from ``hclk``. Of 5,572
arcs, setup and hold differ by 3.0 ps at most and the arcs to outputs by
5.4 ps at most, and the check ended in ``BLOCK VIEWS PASS``. The table below
lists the groups whose figures moved, in the same form as above.

====================  ======  ======================  =====  ==============  =======  =======  =====
Port group            Corner  Arc                     Arcs   Port            Model    Flat     Diff
====================  ======  ======================  =====  ==============  =======  =======  =====
AHB-Lite, hresetn     SS      clock to output, late   68     ahb_hrdata[31]  812.1    808.8    +3.3
AHB-Lite, hresetn     SS      clock to output, early  68     ahb_hrdata[0]   458.5    464.0    -5.4
AHB-Lite, hresetn     FF      clock to output, early  68     ahb_hrdata[2]   271.1    274.6    -3.5
Interrupt             SS      clock to output, late   2      irq             370.9    372.1    -1.3
Interrupt             SS      clock to output, early  2      irq             327.4    328.8    -1.4
Interrupt             FF      clock to output, late   2      irq             206.1    206.8    -0.7
Interrupt             FF      clock to output, early  2      irq             184.4    185.4    -1.0
====================  ======  ======================  =====  ==============  =======  =======  =====

In every other row the difference is within 0.2 ps of the release 1.0
top's, though some rows now name another port. The ECO changed the cones of
``ahb_hrdata[3:0]`` and routed nets of the register file again, and at SS the
late arcs of ``ahb_hrdata[31]``, ``[29]`` and ``[23]`` now lie 3.3, 2.6 and
1.8 ps above flat timing. On the release 1.0 top no clock-to-output arc lay
more than 1 ps above it.

5. Hand-off
===========

``make handoff`` now hands over the ECO 1 top as ``gdec``. Run on that
database, it ran the flat timing of both modes (setup +20.1 ps at SS and hold
+5.8 ps at FF in the functional mode, setup +267.4 ps in shift mode, the
boundary table clean) and the models' check, and collected 27 files with
their manifest in 5 min 32 s. The ECO's constraints of both modes carry
``irq`` as an AHB output, and its tap arrivals were read from its routed
database (209.4 to 209.7 ps at SS, 141.0 to 141.6 ps at FF).
``make handoff HANDOFF_TOP=gdec`` collected the release 1.0 top in the same
way in 7 min 18 s, the slice's and the top's GDS merged again included.

6. The check on a bad model
===========================

``make check-views-top VIEWS_LIB_FAULT='ahb_haddr[0]:hold:10'`` shifted the
hold arc of one AHB address bit by 10 ps in a copy of the SS model. The
check failed on that arc alone:

::

    SS hold ahb_haddr[0] against hclk (rise): Liberty 14.6 ps, flat 4.6 ps, difference +10.0 ps
    SS hold ahb_haddr[0] against hclk (fall): Liberty -3.4 ps, flat -13.4 ps, difference +10.0 ps
    BLOCK VIEWS FAIL

7. Not checked
==============

The typical models are written but not compared, because flat timing runs at
SS and FF only. The shift mode has no model, since the chip times the block
in its functional mode, and the LEF abstract was not placed in a chip. The
ECO 1 figures rest on the ECO's database as its stage wrote it at commit
07c2c99, and they must be made again if that stage runs again.
