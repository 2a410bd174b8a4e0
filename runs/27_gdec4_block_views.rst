..
   ============================================================
   27_gdec4_block_views.rst : derivative's block models
   ============================================================

==================================================
Run 27: the derivative's block models against flat
==================================================

1. Views
========

``make handoff`` now hands over release 2.0 by default, the block ``gdec4``
with its slice ``gdec4_slice``, in ``build/handoff/gdec4``. The scripts that
write the block's models, its flat port arcs and the hand-off constraints
take the level names from ``flow/levels.tcl``. The block's LEF and its
Liberty at SS, TT and FF are written one corner a session, with each slice
read from its own view of that corner and the constraints without their
driving cells. Release 1.1's hand-off, ``make handoff HANDOFF_TOP=gdec_eco1``,
gave the same files as before, with only the manifest's commit line and the
flat reports' run-time line changed.

The flat session that reads the port arcs missed every clock-to-output row
at FF on the derivative, because the 50 worst ends to ``clk`` there were all
outputs. It now widens its search when none of the first 50 ends is a
check, which leaves release 1.1's rows as they were.

2. Check
========

The check compared 8,358 arcs of the SS, TT and FF models with flat timing
of the spine and the four slices at the same corner, with each Liberty
value read at the flat session's slews and load. The kit has TT views of
its cells, so the TT model was compared too. The register files have a
typical view only, which every corner reads with the derate of 0.90 early
and 1.10 late. The worst difference of each class, model less flat, is
listed below in ps.

===========================  ==========  ==========  ==========  ==========
Arc class                    Arcs        SS          TT          FF
===========================  ==========  ==========  ==========  ==========
Setup                        672         +3.9        +3.0        +2.8
Hold                         672         -4.1        -3.4        -3.1
Clock to output              1,436       -6.2        +4.0        -4.1
rst_n to output, late        6           -2.8        -2.4        -2.4
===========================  ==========  ==========  ==========  ==========

One arc misses its bound of 4 ps. The SS model gives ``scan_in[13]``
(falling) 254.8 ps of hold, against 258.9 ps in flat timing. With ideal
ramps at ``clk`` and ``scan_in[13]`` flat timing gives 254.4 ps, so the
difference comes from the drivers working into the pins' nets inside the
block, 2.2 and 2.3 ps. Those nets are long: repair on the placement
replaced the port buffers of ``scan_in[0]`` to ``scan_in[15]`` by buffers
60 to 83 um inside the die, 83 um for ``scan_in[13]``. Release 1.1 showed
3.0 ps on the same pin. The miss stands in ``signoff/pending`` as
``views_gdec4``. Holding the port buffers beside their pins in the top's
placement is the fix to try. It was not tried in this run.

A fault put into a copy of the SS model, ``ahb_haddr[0]:hold:10``, failed
its arc at +9.9 ps (rise and fall), and the check ended in BLOCK VIEWS FAIL.

3. Hand-off
===========

``make`` took 8 min 59 s with both GDS files merged, of which flat timing
and the model check are most. The manifest lists 27 files, among them
``gdec4.gds`` (214,037,384 bytes) and ``gdec4_slice.gds`` (117,385,464
bytes). The hand-off goes on when the failing check is listed in
``signoff/pending``, and its manifest then quotes the row.
