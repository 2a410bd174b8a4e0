================================
Ludington-GDEC Integration Notes
================================

1 Hand-off
==========

Ludington-GDEC is handed to chip integration as a hardened block, ``gdec``,
that contains four placed copies of one hardened slice, ``gdec_slice``. Both
levels are built by the repository's Makefile from a clean checkout, and
``make`` (``make handoff``) collects the views in ``build/handoff/``. The
views are listed below by file.

=================  ==================================  ====================================
View               gdec                                gdec_slice
=================  ==================================  ====================================
GDS                gdec.gds, slices merged             gdec_slice.gds
LEF                not built                           gdec_slice.lef, used by the block
Liberty            not built                           gdec_slice_slow.lib (SS),
                                                       _typical.lib (TT), _fast.lib (FF)
Netlist            gdec.v, routed, with scan           gdec_slice.v, routed, with scan
SPEF               gdec.spef, for every corner         gdec_slice.spef, for every corner
SDC                gdec_func.sdc, gdec_shift.sdc       gdec_slice_func.sdc,
                                                       gdec_slice_shift.sdc
Port budgets       in the SDC                          gdec_slice_budgets.txt
=================  ==================================  ====================================

The folder also holds the H-tree script (``top_htree.tcl``) with its report of
the four tap arrivals at SS and FF on the routed block
(``tap_arrivals_routed.rpt``), and the flat timing of section 7. ``MANIFEST``
lists every file with its size in bytes and its SHA-256 sum, under the commit
that built it. The constraints of each mode are written out against the
routed layout of their level. Their port delays count from a named register
of that layout, so they are read without the sign-off command's procedures
that the repository's own constraints source. Times are in ps and loads in
fF. ``gdec_slice_budgets.txt`` is written from the slice's sign-off
configuration and gives its port budgets in ps for the clock of each mode.
The SRAM views are the kit's typical ones, so timing that rests on them is an
estimate. The runs table records which run produced each view and its
figures.

The kit has one set of extraction rules (``rcx_patterns.rules``, with a single
density model), and each level's SPEF is extracted once from it, so one SPEF
serves SS, TT and FF. The sign-off command's own extraction of the slice at
the three corners gave three identical files.


2 Clocks and resets
===================

``clk`` enters at the southwest corner. The block builds its own trunk,
H-tree and slice trees from that pin, so the chip's tree ends at the pin.
``hclk`` is asynchronous to ``clk`` and enters on the west edge. The clock
rates of each mode are given in the Ludington-GDEC Specification, section 7,
and the chip's clock uncertainty must fit within the block's, given in
section 10.2 there.

``rst_n`` is the reset of the core, of the AXI interface and of the vertex
port, so the L2's read port and the vertex receiver must be reset with it.
It may be asserted and released asynchronously. ``hresetn`` must be asserted
and released on rising edges of ``hclk``, as AHB requires. The minimum
lengths and the effect of each reset alone are given in the Ludington-GDEC
Interface, section 5.

The modes are set as listed below.

=========  =========  ===========  ==============================================
Mode       scan_en    scan_mode    Use
=========  =========  ===========  ==============================================
func       0          0            Decoding
shift      1          1            Scan shift through every chain
=========  =========  ===========  ==============================================


3 I/O timing reference
======================

Every I/O delay of the block counts from the mean clock arrival at its port
registers, not from the clock pin. The chip's neighbours are timed against a
clock whose latency at the block's port registers is the figure below, and
the chip's tree is balanced to it. The planned latencies from the clock pin
are listed below. The runs table holds the latency measured at each corner
once the tree is built, and that measured figure is the one to balance to.

=======  ============================  ==============  ==============
Clock    Port registers                Planned at SS   Planned at FF
=======  ============================  ==============  ==============
clk      AXI and vertex port stations  450 ps          270 ps
hclk     AHB port registers            150 ps          90 ps
=======  ============================  ==============  ==============

The ``clk`` figure at SS is the insertion budget's trunk, H-tree and slice
tree without its margin (Ludington-GDEC Specification, section 10.1), because
the spine's stations are balanced to the slice flip-flops. The fast
corner's figures take the kit's buffer delays there, which are about 0.6 of
the slow corner's. The budgets themselves are given in the Ludington-GDEC
Specification, section 10.2.


4 Pins
======

The pins are grouped by edge as listed below.

==========  ==============================================  =====  ===============
Edge        Ports                                           Layer  Position
==========  ==============================================  =====  ===============
South       axi\_                                           M7     centred
North       vtx\_                                           M7     centred
West        ahb\_, hclk, hresetn, scan\_                    M6     mid-height
Southwest   clk, rst_n                                      M6     corner
==========  ==============================================  =====  ===============

The AXI and vertex pins reach the spine over the slices on M6 and M7. The
west pins enter along the channel between the north and south slices.
The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so the
chip routes nothing over it.


5 Power
=======

The block has one supply, ``VDD`` and ``VSS``. Its grid is an M8 and M9 mesh
over M6 and M7 straps, which reach the slices' M5 straps. It is fed from the
bump array placed over the M9 straps, and sign-off takes those bumps as the
supply sources. The chip must put its bumps where the power-grid script puts
them, or the block's drop must be checked again. The share of the static
drop between the levels is given in the Ludington-GDEC Specification,
section 11.

The SRAMs' power is given in the Ludington-GDEC Specification, section 11.
The runs table holds the block's power from the activity of the sustained
workload.


6 Slice abstract
================

The slice abstract is the LEF and the Liberty views of ``gdec_slice``, with
the outline of the Ludington-GDEC Specification, section 9.1. Its pins lie
on M4 along the spine-facing edge, with the clock pin at mid-height, and its
supply pins are the M5 straps. The slice blocks M1 to M5 and leaves M6 and
above to the top.

The block places the two east slices R0 and the two west slices MY, so every
copy faces the spine with the same pin order, and one set of port budgets
serves all four. The timing views are written one corner at a time, from
constraints without a driving cell on the clock port, so that no view carries
another corner's clock to output or a driver's delay in its arcs. Hold
across the slice boundaries is signed off by flat timing, not by the
abstract.

The port budgets are listed below. Each delay counts from the mean clock
arrival at the slice's registers, and the written constraints name the
register nearest that mean. The budgets are derived in the Ludington-GDEC
Specification, section 10.3. In both modes the inputs are driven by a
BUFx4_ASAP7_75t_L and each output drives 10 fF.

======================================  =========  ===============  ===============
Ports                                   Direction  func, max, min   shift, max, min
======================================  =========  ===============  ===============
rst_n, str_valid, str_data, vtx_ready   in         417 ps, 0 ps     5,000 ps, 0 ps
cfg_start, cfg_abort, cfg_layout        in         417 ps, 0 ps     5,000 ps, 0 ps
cfg_lines, scan_in                      in         417 ps, 0 ps     5,000 ps, 0 ps
str_credit, vtx_valid, vtx_data         out        417 ps, 0 ps     5,000 ps, 0 ps
vtx_last, vtx_abort, sts_*, scan_out    out        417 ps, 0 ps     5,000 ps, 0 ps
scan_en                                 in         held at 0        held at 1
clk                                     in         833.3 ps clock   10 ns clock
======================================  =========  ===============  ===============

Every port that switches meets one buffer beside its pin inside the slice,
so the spine's station sees one buffer input and the slice's pin timing does
not depend on the wire inside.


7 Flat timing
=============

The spine and the four slices are timed as one design from the routed
netlists and SPEF, one session for each mode, each at SS and FF, with 5% OCV
and the specification's uncertainty. The reports below are handed over, and
``make handoff`` stops when any of them fails.

==============================  ================================================
File                            Content
==============================  ================================================
flat_timing_func.rpt            Functional mode: constraint and parasitic
                                checks, slack by corner and clock, boundaries
flat_timing_shift.rpt           Shift mode, the same, and the scan enable
flat_timing_func_paths.rpt      The worst path of each figure in full
flat_timing_shift_paths.rpt     The same in shift mode
flat_boundaries.rpt             Worst hold at FF and setup at SS across each
                                slice's pins, by direction and mode
==============================  ================================================

Both modes' constraints hold ``scan_en`` constant, so in shift mode the flat
timing releases it after the mode's own slack and times it from its port to
every SE pin of the scan flip-flops and clock gates, with 2,000 ps late and
0 ps early from the mean clock arrival (the shift budget of every other
input). The chip must therefore deliver ``scan_en`` within that budget of the
shift clock, on ``clk`` and on ``hclk`` for the register file's chain.

