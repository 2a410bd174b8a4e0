..
   ============================================================
   29_gdec4_port_buffers.rst : derivative's port buffers at the pins
   ============================================================

=================================================================
Run 29: the derivative's inputs buffered beside their pins
=================================================================

1. Cause
========

Run 27 left one arc of the block's models outside the 4 ps bound: the SS
model gave ``scan_in[13]`` (falling) 254.8 ps of hold against 258.9 ps in
flat timing. The model is characterized with ideal ramps at the pins, so a
pin whose net runs far into the block before its first buffer reads
differently in the model and at the chip.

The placed and routed databases of run 28's layout were read port by port.
52 inputs drove their first cell 16 to 163 um from the pin: ``ahb_hwdata``
(32 bits, 16 to 134 um), ``scan_in[0]`` to ``scan_in[15]`` (61 to 85 um),
``axi_rid``, ``axi_rresp``, ``axi_rvalid``, ``axi_rlast``, ``axi_arready``,
``ahb_hwrite`` and ``rst_n`` (66 to 163 um). The top's placement stage asks
for a buffer at each input, but timing-driven global placement buffers long
nets first and keeps those buffers, and the step that buffers ports passes
over an input that already drives a buffer. The buffers that stood for
these inputs were the placer's, placed where the net's loads pulled them.

Keeping every port buffer fixed (``set_dont_touch``) was tried first on the
placement alone, and changed nothing: those inputs had no port buffer to
keep. A trial without buffer removal in setup repair showed the same.

2. Change
=========

The top's placement script has a setting, ``KEEP_PORT_BUFFERS``, that the
Makefile sets for the derivative's placement alone (``STAGE_ENV_gdec4_place``),
so that release 1.x's top keeps the placement that it was signed off with.
With it, each switching input that does not yet drive a port buffer gets a
``BUFx2`` at the point of the core nearest its pin, and every port buffer is
kept from repairs. Clock inputs are left out, and so is a pin whose nearest
core point lies under a slice: ``rst_n`` sits in the southwest corner over
``u_slice0``, and a first trial that buffered it there put the buffer 160 um
away in the channel, with a 28.6 fF net before it. Its reset path to the
outputs then missed setup by 335 ps at placement. ``rst_n`` keeps the
placer's buffers, as before.

57 inputs got a buffer at their pins, and 698 port buffers are kept. After
placement every input but ``rst_n`` and the clocks drives its first cell
within 15 um of its pin. Setup at placement read +80.3 ps against +71.9 ps
before. Release 1.x's placed top kept its DEF's SHA-1 with the new script,
and so did not place again.

3. Layout
=========

The derivative's top was placed, its tree built and routed again (commit
3958b10, ``make route-gdec4-top``, 1 min 16 s for the three stages). The
slice was not touched. From the routing log, in ps:

=========================================  ==========  ==========
Figure                                     Run 25      Run 29
=========================================  ==========  ==========
Setup at SS, extracted                     +41.7       +73.5
Hold at FF, extracted                      +7.3        +6.6
Shift-mode hold at FF, extracted           +7.3        +6.6
=========================================  ==========  ==========

Flat timing (``make flat-timing-gdec4``) of the new top, in ps:

==================================  =========  =========
Figure                              Run 25     Run 29
==================================  =========  =========
Functional setup, SS                +17.8      +17.8
Functional hold, FF                 +6.3       +6.3
Shift setup, SS                     +308.1     +317.2
Shift hold, FF                      +6.3       +6.3
scan_en to spine SE pins, hclk, FF  +20.9      +28.7
scan_en to spine SE pins, clk, FF   +42.4      +58.5
Worst boundary hold, FF             +14.7      +13.8
==================================  =========  =========

The functional setup and both modes' hold are set by paths inside a slice,
which did not change. The worst boundary row is ``u_slice2`` to the spine in
both modes.

4. Block models
===============

``make check-views-gdec4`` wrote the block's LEF and its SS, TT and FF
models one corner a session, and compared 8,358 arcs with flat timing at
the same corner. The worst difference of each class, model less flat, in ps:

===========================  ==========  ==========  ==========
Arc class                    SS          TT          FF
===========================  ==========  ==========  ==========
Setup                        +2.1        +1.9        +2.0
Hold                         -2.2        -2.3        -2.3
Clock to output              -5.3        -3.2        -3.6
rst_n to output, late        -3.2        -2.6        -2.5
===========================  ==========  ==========  ==========

.. code-block:: text

   Arcs compared: 8358
   Largest difference setup and hold: 2.3 ps, tolerance 4.0 ps
   Largest difference to outputs: 5.3 ps, tolerance 8.0 ps
   BLOCK VIEWS PASS

The worst setup and hold arcs are now ``vtx_ready`` and ``axi_rdata[198]``,
whose buffers stood at their pins before too. ``scan_in[13]``'s hold at SS
is 2.2 ps off, against 4.1 ps in run 27. The row ``views_gdec4`` was removed
from ``signoff/pending``, which is now empty.

5. Own checks and sign-off
==========================

``make own-checks-gdec4 bench-random-gdec4`` passed on the new top:

.. code-block:: text

   floorplan and scan        PASS (4 + 20 chains, every scan flip-flop chained)
   cells                     hold buffers 3.12% slice, 3.82% spine; SLVT 8.96%, 1.27%
   clock report              PASS, insertion 549.9 ps SS, block skew 27.1 ps SS,
                             tap spread 1.3 ps SS
   flat timing               FLAT TIMING func/shift SS/FF PASS, BOUNDARY TIMING PASS
   scan flush                4 passed (slice), 20 passed (top)
   four-state run            XCHECK PASS
   equivalence               EQUIVALENT (exit 0), slice and top
   random starts             6 of 6 pass

The derivative's top then ran whole with ``--record`` (``signoff run -j 7
signoff/gdec4.toml --record``, 40 min 21 s), with ``signoff/pending`` empty.
The slice's layout and its recorded row of run 26 did not change, and the
levels check found its verdict valid.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 691 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  mutants      2 of 2 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 2319 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gdec4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures against run 26's, from its report:

==================================  ==================  ==================
Figure                              Run 26              Run 29
==================================  ==================  ==================
Setup, SS                           +42.6 ps            +95.3 ps
Hold, FF                            +7.1 ps             +6.6 ps
Shift-mode setup, SS                +315.9 ps           +324.4 ps
``irq`` output, setup SS, hold FF   +1,145.3, +99.4 ps  +1,098.0, +114.9 ps
Placed cells                        55,765              55,844
Wire length                         446,977 um          441,717 um
Workload power, TT                  801.6 mW            801.5 mW
Static IR drop, VDD                 1.08%               1.23%
Static IR drop, VSS                 0.82%               0.85%
Mutants caught, control             30/30, 19/20        30/30, 19/20
==================================  ==================  ==================

The setup figure is the spine's own worst path, from ``u_fifo1`` to
``u_station1``; the flat figure of +17.8 ps lies inside a slice and is
unchanged. The VDD drop's worst point is now an output buffer on the north
edge, ``output4058``, against its limit of 2.0% at the top. The survivor is
the top's 107, as before. The new top's row replaces run 26's in
``runs/signoff.csv``.
