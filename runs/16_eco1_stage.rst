..
   ============================================================
   16_eco1_stage.rst : ECO 1 on the routed top
   ============================================================

=================================
Run 16: ECO 1 on the routed top
=================================

1. Patch
========

ECO 1 adds the interrupt to the register file as a functional change of
release 1.0's routed top. The stage (``make eco1``, ``flow/eco1.tcl``) reads
``build/gdec/5_route.odb``, which the frozen stages rebuild, and a patch that
``scripts/eco_cones.py`` finds by comparing the frozen synthesis
(``build/gdec/synth.v``) with the synthesis of the patched RTL
(``build/gdec_eco1/synth.v``).

The two syntheses share no structure. Synthesis maps the whole flat top
again, so 13,011 of the 14,460 common endpoints had fan-in cones of
different gates, including every AXI and station register. The comparison
is therefore functional. Each endpoint's cone is cut at register outputs,
ports and slice pins, which carry the same name in both netlists, and both
cones are simulated on 16,384 random leaf values, drawn in segments of
different densities. Endpoints that differ there are changed. The others
are joined into one miter, which is swept by the open synthesis tool's SAT
fraiging. An output of the miter that the sweep leaves constant is proved
unchanged, and any other is taken as changed, which can only enlarge the
patch. The same sweep proves which nets of the new cones a gate of the
routed top already computes, so those gates are shared and not copied.

The result is the set that the register file's change predicts, as the
lines below from ``build/gdec_eco1/eco1_cones.txt`` show.

.. code-block:: text

   endpoints compared     14460
   endpoints changed      9
     by simulation        3
     not proved alike     6
   new registers          17
   new output ports       1
   cells copied           153
   frozen gates shared    18

The changed endpoints are ``ahb_hrdata[3:0]``, whose read multiplexer has no
register before the pin, and the D pins of ``hreadyout``, ``hresp``,
``error_first``, ``phase_read`` and ``phase_write``, which read the address
decode. The six that simulation missed differ only at addresses 0x020 and
0x024 together with an aligned 32-bit transfer. The new endpoints are the 17
flip-flops (``done_exempt``, ``done_last``, ``end_status``, ``end_enable``
and ``irq``) and the ``irq`` port.

2. Layout
=========

The stage copies the cones with the prefix ``eco1_`` for gates and nets,
creates the 17 flip-flops directly as SDFH scan flip-flops under their
register names, rewires the changed D pins and the inputs of the
``ahb_hrdata[3:0]`` port buffers, and removes the gates that are left
without a load. New cells start at the mean place of what they connect to
and are legalized by detailed placement with every cell of the routed top
locked. The flip-flops hang on the nearest of the hclk leaves that clock
register file flip-flops (five leaves), take scan enable from the nearest
register file flip-flop's branch of the scan_en tree, and join the end of
chain 19 ahead of the ``scan_out[19]`` buffer, so the chain grows by 17.
The ``irq`` pin is placed on M4 in the AHB pins' shape, one pitch above the
row of hclk, AHB and scan pins on the west edge (y 156.396 um), with a port
buffer beside it. A first run put it one pitch below the row, between
``rst_n`` and ``hclk``, and the frozen check failed on the pin order, as
below. The pin was moved to the row's other end.

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 194 s
           fail pin_order: 1 changes: hclk (was left edge after rst_n, is left edge after irq)

Global routing follows the edits incrementally. Nets of new cells and nets
that gained or lost a pin lose their wires and are routed again, first
globally and then in detail. Repairs run with every cell and every other
net of the routed top kept as it is. Fillers are put back under their own
names where no new cell stands, and new ones close the gaps.

3. Results
==========

The stage's own figures (``build/gdec_eco1/eco1_figures.txt``) and those of
the sign-off command's frozen check are given below, with fillers left out.
The sign-off command also counts the nets whose wires the router changed
beside the ones the stage routed again.

=================  =====  ========  =====
Figure             Stage  Sign-off  Goal
=================  =====  ========  =====
cells_added        229    229       300
cells_removed      65     65        100
cells_resized      0      0         0
cells_moved        0      0         0
nets_rerouted      399    581       800
=================  =====  ========  =====

The cells added are 153 copied gates, the 17 flip-flops, the ``irq`` port
buffer, 57 buffers that repair put on the new long wires between the
register file and the west-edge port buffers, and one hold buffer. The cells
removed are 55 gates of the replaced cones and 10 repair buffers that drove
them. The new cells were legalized up to 27.4 um from their first places,
because the rows beside the register file are full.

Timing is that of release 1.0 at both corners, because the worst paths lie
elsewhere. The table gives the stage's figures after extraction, against
release 1.0's routing stage.

======================  ===========  =========
Figure                  Release 1.0  ECO 1
======================  ===========  =========
Setup WNS at SS (ps)    +88.4        +88.4
Hold WNS at SS (ps)     +26.4        +26.4
Hold WNS at FF (ps)     +7.4         +7.4
``irq`` slack, SS (ps)  n/a          +1,134.2
Router DRC              0            0
======================  ===========  =========

The stage took 18 s in the router with 8 threads, of which detailed routing
took 2 s, and the cone comparison 67 s. ``make eco1`` rebuilt the patch, the
stage and the merged GDS in 2 min 31 s, and a second call did nothing. ``make equiv-eco1`` proved
the routed netlist equal to the patched RTL in 8 s, and
``make equiv-fault-eco1`` found its changed gate at ``ahb_hrdata[2]``. The
scan flush of the ECO's netlist passed on all 20 chains, with chain 19 at
725 flip-flops against release 1.0's 708, now inverting.

4. Sign-off
===========

``signoff run signoff/gdec_eco1.toml --only logic,timing,layout,goals`` on
the ECO's database passed every check that it ran but the goals, as below.
The goals check ended in an error on the design description's throughput
figure, which only the bench measures and this run left out. The five
frozen goals passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  slack        36 of 36 items passed, 476 s
   PASS  routing      6 of 6 items passed, 499 s
   ERROR goals        6 of 7 items passed, 0 s
           error bench_symbols_per_kcycle: this run measured no figure bench_symbols_per_kcycle; ...

======================  ==========
Figure                  Value
======================  ==========
Setup slack, SS (ps)    +93.6
Hold slack, SS (ps)     +27.2
Hold slack, FF (ps)     +7.4
Shift setup, SS (ps)    +278.1
Cell area (um2)         8,892.5
IR drop (%)             0.54
======================  ==========

A separate run with ``--only decks`` passed both decks on the same
database, as below. The DRC deck ran on its drawn sample of 217 of the
die's 1,085 windows.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 436 s
   PASS  drc          3 of 3 items passed, 2542 s
           note: the deck ran on 217 of the die's 1085 windows; --seed draws others
           note: 156074 markers lie in 14 rules that stock blocks break too, and are not judged

The bench, coverage, mutants, the netlist simulation, the flat timing and
the four-state run were not run on the ECO's database here.
