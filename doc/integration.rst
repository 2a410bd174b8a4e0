================================
Ludington-GDEC Integration Notes
================================

1 Block
=======

Ludington-GDEC is handed to chip integration as one hardened block, ``gdec``,
that contains four placed copies of one hardened slice, ``gdec_slice``, about
a central spine. The block's die is 340.416 x 300.240 um (102,206 um2). It
routes signals on M1 to M7 and uses M8 and M9 for its supply mesh only, so the
chip routes nothing over it. Both levels are built by the repository's
Makefile from a clean checkout with the installed tools.

The hand-off views are listed below. ``make handoff HANDOFF_TOP=gdec_eco1``
collects release 1.1's in ``build/handoff/gdec_eco1/`` with a manifest that
gives each file's size and checksum. The runs table records the run that
produced them and its sign-off verdict. Plain ``make`` hands over release
2.1, the four-lane derivative with its clock gates, in
``build/handoff/gdec4/`` (sections 11 and 12).

==================  ======================================  ======================================
View                gdec                                    gdec_slice
==================  ======================================  ======================================
GDS                 Routed block, slices merged             Routed slice
LEF abstract        Outline, pins, M1 to M9 blocked         Outline, pins, M1 to M5 blocked
Liberty             SS, TT and FF, one corner a session,    SS, TT and FF, one corner a session
                    checked against flat timing
Netlist             Routed, with scan chains                Routed, with scan chains
SPEF                Routed block, serves SS, TT and FF      Routed slice, serves SS, TT and FF
SDC                 func and shift                          func and shift
Port budgets        not applicable                          Section 7
Clock tree          H-tree script and its tap arrivals      not applicable
                    at SS and FF
Flat timing         Reports at SS and FF, func and shift,   not applicable
                    and the boundary table (section 9)
==================  ======================================  ======================================

``MANIFEST`` lists every file with its size in bytes and its SHA-256 sum,
under the commit that built it, and ``gdec_slice_budgets.txt``, written from
the slice's sign-off configuration, gives the slice's port budgets in ps for
the clock of each mode. The kit has one set of extraction rules
(``rcx_patterns.rules``, with a single density model), so each level's SPEF
is extracted once and serves SS, TT and FF. The sign-off command's own
extraction of the slice at the three corners gave three identical files.

The block's timing models are written like the slice's, one corner a
session, with each slice taken from its own view of that corner and no
driving cell on the ports. Their setup and hold arcs carry the block's 5%
OCV, and their clock-to-output arcs are nominal, so the chip derates the
delay arcs as it derates any cell and leaves the check arcs as they are.
``views_check.rpt`` compares every port arc of the SS and FF models with
flat timing of the spine and the four slices, read at the same slews and
loads. In run 18, on the ECO 1 top, the setup and hold arcs agreed within
3.0 ps and the arcs to outputs within 5.4 ps. Most arcs to outputs come out
short, because the models leave out the resistance of the output wires
working into the chip's load.

The constraints of each mode are written out against the routed layout of
their level, so their port delays count from a named register of that layout
and are read without the sign-off command's procedures that the repository's
own constraints source. Times are in ps and loads in fF. The register files
in both GDS files are their LEF abstracts (section 8).


2 Pins
======

The block's signal pins are listed below by edge, from the routed layout of
run 11 and, for ``irq``, of run 16. Each pin is 0.024 x 0.24 um, with its inner end 0.24 um inside the
die edge. Within an edge the ports follow in name order, and the bits of a
bus in index order, from south to north or from west to east.

==========  ===============================================  =====  =====  ==========  ========================
Edge        Ports                                            Pins   Layer  Pitch (um)  Span (um)
==========  ===============================================  =====  =====  ==========  ========================
South       axi\_                                            320    M5     0.096       x 154.908 to 185.532
North       vtx\_                                            268    M5     0.096       x 157.404 to 183.036
West        hclk, hresetn, ahb\_, scan_en, scan_in,          130    M4     0.096       y 143.916 to 156.300
            scan_mode, scan_out
West        irq (release 1.1)                                1      M4     0.096       y 156.396
West        clk, rst_n                                       2      M4     0.384       y 2.460 and 2.844
==========  ===============================================  =====  =====  ==========  ========================

The AXI and vertex pins are centred on the spine (x = 170.208 um), which
carries their buses between the slices. The west pins are centred on the
10.8 um channel between the north and south slices (y = 144.720 to
155.520 um), through which they reach the spine. ``clk`` and ``rst_n`` lie
at the southwest corner, beside the south-west slice. The supply pins are
given in section 6. ``axi_arlen``, ``axi_arsize``, ``axi_arburst`` and
``axi_araddr[6:0]`` are constant, and ``ahb_htrans[0]`` is not read, as the
Ludington-GDEC Interface, sections 1.2 and 3.3, allows.


3 Clocks and I/O timing reference
=================================

``clk`` enters at the southwest corner. The block builds its own trunk,
H-tree and slice trees from that pin, so the chip's tree ends at the pin.
``hclk`` is asynchronous to ``clk`` and enters on the west edge. The clock
rates of each mode are given in the Ludington-GDEC Specification, section 7,
and the chip's clock uncertainty must fit within the block's, given in
section 10.2 there.

Every I/O delay of the block counts from the mean clock arrival at its port
registers, not from the clock pin. The chip's neighbours are timed against a
clock whose latency at the block's registers is the figure below, and the
chip's tree is balanced to it. The latencies are listed below for each corner.
They are the mean arrival at each clock's port registers, as sign-off reads
it on the routed layouts of run 14.

=======  ===================================  ==========  ==========  ==========
Clock    Registers                            SS          TT          FF
=======  ===================================  ==========  ==========  ==========
clk      Spine, AXI and vertex port stations  470.4 ps    364.9 ps    307.6 ps
hclk     Register file and status crossing    149.2 ps    113.3 ps    93.6 ps
=======  ===================================  ==========  ==========  ==========

The spine's branches are balanced to the slice flip-flops, so the ``clk``
figure is also about the arrival at a slice's registers. That is the H-tree's
tap arrival (209.4 to 209.7 ps at SS, 141.1 to 141.7 ps at FF) plus the
slice's own latency from its clock pin to the mean of its flip-flops, which is
listed below (run 14). The top's clock tree balances the spine against this
figure, and the slice's port budgets count from it.

=======================================  ==========  ==========  ==========
Latency                                  SS          TT          FF
=======================================  ==========  ==========  ==========
Slice clock pin to its flip-flops        258.6 ps    196.7 ps    163.0 ps
=======================================  ==========  ==========  ==========

The slice figures come from the routed slice with the flow's own extraction.
Sign-off reads 263.2, 200.4 and 166.0 ps at the slice's port registers on
its own extraction. The budgets
themselves are given in the Ludington-GDEC Specification, section 10.2, and
the clock tree and its measured skew in section 10.1.


4 Resets
========

``rst_n`` is the reset of the core, of the AXI interface and of the vertex
port, so the L2's read port and the vertex receiver must be reset with it.
It may be asserted and released asynchronously to ``clk``. ``hresetn`` must be
asserted and released on rising edges of ``hclk``, as AHB requires. Every
flip-flop reset is synchronous, so both clocks must run while their reset is
low. ``hclk`` must also run for part of each ``rst_n``, because the minimum
length of ``rst_n`` counts ``hclk`` cycles as well as ``clk`` cycles, so that
the status crossing restarts idle.

At power-up both resets are asserted together, which resets the whole block,
and each is held for at least its minimum length. The minimum lengths are
given in the Ludington-GDEC Interface, section 5.2, the effect of each reset
alone in section 5.1, and what each port does while the logic behind it is
in reset in section 5.3. After ``rst_n`` rises, software should wait until
CORE_READY reads 1 before it writes START, because a START before then is
ignored (Interface, section 2). In shift mode the tester holds both resets
inactive.


5 Modes and scan
================

The block has two modes, set by two inputs and the resets as listed below.

=====  =======  =========  ==============  ===========  ===========
Mode   scan_en  scan_mode  rst_n, hresetn  clk          hclk
=====  =======  =========  ==============  ===========  ===========
func   0        0          functional      833.3 ps     2.5 ns
shift  1        1          held at 1       10 ns        10 ns
=====  =======  =========  ==============  ===========  ===========

``scan_mode`` bypasses the core reset synchronizer, and ``scan_en`` is also
the test enable of every clock gate. Scan is full, with 20 chains, each
within one clock domain. Bit k of ``scan_in`` and bit k of ``scan_out`` are
the two ends of chain k. The chains are listed below, as traced in the routed
netlists of run 11, and of run 17 for release 1.1, by the scan flush
(testbench notes, section 6.1).

==============================  ==========  =====  ==========  =============
Chains                          Part        Clock  Flip-flops  Polarity
==============================  ==========  =====  ==========  =============
4s and 4s + 2                   slice s     clk    3,731       inverting
4s + 1 and 4s + 3               slice s     clk    3,732       non-inverting
16                              spine       clk    4,328       non-inverting
17, 18                          spine       clk    4,329       inverting
19                              reg. file   hclk   708         non-inverting
19 (release 1.1)                reg. file   hclk   725         inverting
==============================  ==========  =====  ==========  =============

Here s is the slice number, 0 to 3. The scan flip-flops have only an
inverted output and no chain has an inverter on its scan path, so a chain
inverts exactly when its number of flip-flops is odd. Each chain is stitched
in the layout as a serpentine through one stripe of the level's flip-flops, so
the order of a chain follows the placement and is read from the routed
netlist. In functional mode chains 0 to 18 take 167 ps of input and output
delay on ``clk`` and chain 19 takes 500 ps on ``hclk``. In shift mode every
port takes 2,000 ps of the 10 ns period.


6 Power
=======

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are its M9
straps, 16 of each net, 1.6 um wide at a pitch of 21.6 um, which run north to
south over the height of the core (y = 2.15 to 298.09 um). The ``VDD`` straps
are centred at x = 9.68 + 21.6 k um and the ``VSS`` straps 3.2 um west of
them, for k = 0 to 15. The M8 straps below run east to west at the same
pitch, and the grid reaches down through M7, M6 and M5 to the cell rails and
the slices' M5 supply pins (Ludington-GDEC Specification, section 11.1).

The sign-off configuration names no supply sources, so the drop analysis
feeds each net at its M9 pins. The chip must join every M9 strap of both
nets, and the block's drop must be checked again if the chip feeds it at
fewer points. The static drop limit of 3% is shared as 1.0% inside a slice
and 2.0% at the top, because the drops of the two levels add. The measured
drops of run 21 add up to 1.594% on ``VDD`` and 1.482% on ``VSS``.

On the sustained workload at the typical corner a slice draws 150.5 mW, and
the block 632.6 mW with ECO 1 and 632.7 mW as release 1.0 (run 21). The
register files' power is the power of the kit's typical Liberty view, about
6.60 mW a model macro and 6.70 mW a stream buffer on the workload, with the
specification's 1.0 mW and 1.5 mW added to it, not put in its place. The
power and the drops are therefore above what the specification assumes, and
the drops pass their limits with it. The split is listed below. A block
figure is the spine's own cells from the top's run plus four times the
slice's total from its own run.

==============================================  =======  =======  =========
Part (mW)                                       Slice    Spine    Block
==============================================  =======  =======  =========
Register files, kit's Liberty view              85.9     0        343.6
Register files, specification's 1.0 and 1.5 mW  13.5     0        54.0
Other logic                                     42.6     23.4     193.8
Clock network                                   8.5      7.3      41.2
Total                                           150.5    30.7     632.6
Leakage, included above                         1.81     0.08     7.33
==============================================  =======  =======  =========

The spine and block columns are those of the top with ECO 1. The release 1.0
top differs only in its other logic, 193.9 mW, and its total, 632.7 mW. The
Ludington-GDEC Specification, section 11.2, gives both. The figures rest on
the register files' typical view, so they are estimates. The four-lane
derivative of release 2.0 is estimated with the same split at about 194 mW a
slice and 807 mW for the block (Specification, section 14.8).


7 Slice abstract
================

The slice abstract is the LEF and the Liberty views of ``gdec_slice``, with
the outline of the Ludington-GDEC Specification, section 9.1. Its 254 signal
pins lie on M4 along the spine-facing edge, with the clock pin at mid-height,
and its supply pins are its M5 straps, cut into 2.16 um pieces. The slice
blocks M1 to M5 and leaves M6 and above to the top.

The block places the two east slices R0 and the two west slices MY, so every
copy faces the spine with the same pin order, and one set of port budgets
serves all four. The timing views are written one corner at a time, from
constraints without a driving cell on the clock port, so that no view carries
another corner's clock to output or a driver's delay in its arcs. Hold
across the slice boundaries is signed off by flat timing, not by the
abstract.

The port budgets are listed below. Each delay counts from the mean clock
arrival at the slice's registers (section 3), and the written constraints name
the register nearest that mean. The budgets are derived in the Ludington-GDEC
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


8 Register-file views
=====================

The kit's register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``)
come with a LEF abstract and one typical Liberty view, and with no layout.
The view is used at every corner, with a derate of 0.90 early and 1.10 late
on its cell delays. The figures and checks that rest on these views are listed
below, and each is an estimate or is left to the chip.

==========================================  ======================================================
Item                                        What rests on the register files' views
==========================================  ======================================================
Timing at SS and FF                         Setup and hold at their pins and the lanes' read path
Register-file clock advance                 Its 45 ps floor at FF, which serves their hold
Power                                       The power of their typical Liberty view, with
                                            the specification's 1.0 and 1.5 mW each added
Static drop                                 Their current enters the grid at their LEF pins
GDS, DRC and LVS                            Both GDS files hold their LEF abstracts, so their
                                            inside is neither drawn nor checked
Equivalence and simulation                  The equivalence check compares them at their pins,
                                            and every simulation takes their behaviour from the
                                            models in ``models/``
==========================================  ======================================================

The chip must supply the register files' layout and check them with it.


9 Flat timing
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


10 Open items
=============

Both levels of release 1.0 and the top with ECO 1 are signed off, and no
row stands in ``signoff/pending``. The items below stay open or are known
weaknesses.

- The register files have a typical-only timing view and no layout
  (section 8), so every figure that rests on them is an estimate, and the
  chip must check their layout.
- The sign-off command's DRC deck ran on a sample of windows, 45 of 225 in
  the slice and 217 of 1,085 at the top.
- Flat timing covers both modes at SS and FF with the router's timer. The
  typical corner was not timed flat, and ``scan_en`` is timed against the
  shift clock only (section 9).
- The crossing from ``rst_n`` to the reset root through the scan-mode bypass
  is listed with its reason, and the sign-off command does not verify it.
- Only the shift mode is constrained for test. No capture mode is timed, and
  no scan pattern beyond the scan flush has been made.
- ``scan_en`` reaches the register file's chain with little hold margin at
  FF, +1.6 ps in release 1.0 and +1.0 ps with ECO 1, whose ``irq``
  flip-flop shares a clock leaf with the register file (run 17). Its budget
  of 2,000 ps late and 0 ps early is the project's own choice.
- The block's TT model is written like the others but is not compared with
  flat timing, which runs at SS and FF only. Arcs to outputs are allowed
  8 ps against flat timing, because the models leave out each output wire's
  resistance into the chip's load (run 18).
- ``irq`` lies at the north end of the west row of pins, beside the scan
  pins, because a pin between two existing ones would change the pin order
  that the ECO keeps frozen.


11 Derivative gdec4, release 2.0
================================

11.1 Block
----------

Release 2.0 is handed over as the hardened block ``gdec4``, which contains
four placed copies of the hardened slice ``gdec4_slice``. Each slice has four
decode lanes, 16 model register files and one stream buffer, so the block
holds 68 register files and decodes up to 16 symbols a cycle. The spine, its
ports and ECO 1's interrupt are those of release 1.1, and every module name
that a view carries is the derivative's own, so the views of the two releases
never share a cell name. Plain ``make`` builds both levels and collects the
hand-off in ``build/handoff/gdec4/``, with the views of section 1 under the
names listed below.

==================  ======================================  ======================================
View                gdec4                                   gdec4_slice
==================  ======================================  ======================================
GDS                 gdec4.gds, slices merged                gdec4_slice.gds
LEF abstract        gdec4.lef                               gdec4_slice.lef
Liberty             gdec4_slow.lib, gdec4_typical.lib,      gdec4_slice_slow.lib,
                    gdec4_fast.lib                          gdec4_slice_typical.lib,
                                                            gdec4_slice_fast.lib
Netlist and SPEF    gdec4.v, gdec4.spef                     gdec4_slice.v, gdec4_slice.spef
SDC                 gdec4_func.sdc, gdec4_shift.sdc         gdec4_slice_func.sdc,
                                                            gdec4_slice_shift.sdc
Port budgets        not applicable                          gdec4_slice_budgets.txt
Clock tree          top_htree.tcl,                          not applicable
                    tap_arrivals_routed.rpt
Flat timing         as in section 9                         not applicable
Model check         views_check.rpt, SS, TT and FF          not applicable
==================  ======================================  ======================================

The outlines and layers are listed below. They are read from the routed
layouts and their LEF abstracts.

=====================  ===========================  ===========================
Item                   gdec4                        gdec4_slice
=====================  ===========================  ===========================
Die                    369.360 x 334.800 um         158.544 x 159.840 um
Area                   123,662 um2                  25,342 um2
Signal routing         M1 to M7                     M1 to M5
Supply pins            M9 straps                    M5 straps, in pieces
Blocked in the LEF     M1 to M9                     M1 to M5
=====================  ===========================  ===========================

The slices are placed MY at x = 2.160 um and R0 at x = 208.656 um, at
y = 2.160 um in the south row and y = 172.800 um in the north row. The spine
between them is 47.952 um wide, and the channel between the rows is 10.8 um
(y = 162.000 to 172.800 um).

11.2 Software and stream format
-------------------------------

The registers, transfers, resets and error codes are those of release 1.1,
``irq`` included. CONFIG reads LANES = 4 in bits [7:4] (Ludington-GDEC
Interface, section 7), and software must make its streams for that value,
because a stream made for three lanes decodes wrongly on four and the other
way round. The stream format is that of release 1.x with four lanes
(Ludington-GDEC Specification, section 14.3). The differences are listed
below.

==================================  ======================  ======================
Item                                Release 1.x             gdec4
==================================  ======================  ======================
CONFIG [7:4], LANES                 3                       4
Part lengths used in a header       P0 to P2                P0 to P3
Lane of vertex i of a meshlet       i mod 3                 i mod 4
Lane parts interleaved by rounds    over three parts        over four parts
Peak rate at K = 8                  12 symbols a cycle      16 symbols a cycle
Workload, symbols per kcycle        11,987 (run 21)         15,994 (run 24)
==================================  ======================  ======================

At K = 8 the lanes fill the vertex port exactly, two vertices a beat, so the
block keeps its rate only while the primitive assembly takes a beat every
cycle. At K = 6 and 4 the vertex port bounds the rate at 12 and 8 symbols a
cycle. A meshlet stays within 64 words, its header included, so at about
64 stream bits a vertex it holds at most 60 vertices (Specification, section
14.4).

11.3 Pins
---------

The block keeps the edges, pin order and pin shapes of release 1.1 on its
larger die. Its signal pins are listed below, from the routed layout that
run 27 read. Each pin is 0.024 x 0.24 um, with its inner end 0.24 um inside
the die edge.

==========  ===============================================  =====  =====  ==========  ========================
Edge        Ports                                            Pins   Layer  Pitch (um)  Span (um)
==========  ===============================================  =====  =====  ==========  ========================
South       axi\_                                            320    M5     0.096       x 169.356 to 199.980
North       vtx\_                                            268    M5     0.096       x 171.852 to 197.484
West        hclk, hresetn, ahb\_, scan_en, scan_in,          130    M4     0.096       y 161.196 to 173.580
            scan_mode, scan_out
West        irq                                              1      M4     0.096       y 173.676
West        clk, rst_n                                       2      M4     0.384       y 2.460 and 2.844
==========  ===============================================  =====  =====  ==========  ========================

The AXI and vertex pins are centred on the spine (x = 184.668 um), and the
west row is centred on the channel between the slice rows. The supply pins
are 17 M9 straps of each net, 1.6 um wide at a pitch of 21.6 um, over
y = 2.151 to 332.649 um. The ``VDD`` straps are centred at x = 9.68 + 21.6 k
um and the ``VSS`` straps 3.2 um west of them, for k = 0 to 16.

The slice's 254 signal pins lie on M4 along its spine-facing edge, at a pitch
of 0.384 um, in the order of release 1.x. They are listed below by group.

==========================  =====  ========================
Ports                       Pins   Span (um)
==========================  =====  ========================
str\_                       66     y 36.924 to 61.884
cfg\_                       24     y 62.268 to 71.100
sts\_                       21     y 71.484 to 79.164
rst_n, clk                  2      y 79.548 and 79.932
scan\_                      9      y 80.316 to 83.388
vtx\_                       132    y 83.772 to 134.076
==========================  =====  ========================

11.4 Clocks
-----------

The clocks, modes, I/O budgets and slice port budgets are those of sections 3,
5 and 7. The chip's tree ends at the ``clk`` pin in the southwest corner as
before, and the block's trunk to the spine's centre is longer. The H-tree's tap
arrivals and the slice's own latency from its clock pin to the mean of its
flip-flops are listed below. Both are read from the routed layouts with the
flow's extraction.

=======================================  ======================  ======================  ======================
Latency                                  SS                      TT                      FF
=======================================  ======================  ======================  ======================
Tap arrival at the slices                228.9 to 230.1 ps       not reported            155.0 to 155.7 ps
Slice clock pin to its flip-flops        271.6 ps                207.8 ps                173.5 ps
=======================================  ======================  ======================  ======================

The insertion from the ``clk`` pin to a flip-flop is 549.9 ps at SS and
365.6 ps at FF, of the 650 ps allowed (run 30). The I/O budgets count from
the mean clock arrival at the port registers, as in release 1.x. Flat timing
of the routed block reads it at the flip-flop that the constraints take as
the reference, beside the mean of all the spine's flip-flops of that clock,
as listed below (run 30). The TT figures were not read, because flat timing
runs at SS and FF only.

=======  ===================================  ==========  ==========  ==========
Clock    Reference (mean of the spine's)      SS          TT          FF
=======  ===================================  ==========  ==========  ==========
clk      12,986 flip-flops                    503.3 ps    not read    329.8 ps
                                              (503.6)                 (328.9)
hclk     725 flip-flops                       150.1 ps    not read    96.1 ps
                                              (150.1)                 (96.0)
=======  ===================================  ==========  ==========  ==========

The ``clk`` figure is 32.9 ps later at SS than release 1.x's, since the
trunk from the pin to the spine's centre is longer.

11.5 Power and static drop
--------------------------

The block has the single supply of section 6. Its power on the sustained
workload at the typical corner is listed below (runs 24 and 30). The register files'
figure is the power of their typical Liberty view with the specification's
1.0 mW and 1.5 mW added, as in section 6, so the figures are estimates.

==============================================  =========  =========
Part (mW)                                       Slice      Block
==============================================  =========  =========
Register files                                  129.9      519.6
Standard cells and clock                        62.5       281.9
Total                                           192.4      801.5
==============================================  =========  =========

The slice figure is the slice's run (run 24, whose slice layout run 30
rebuilt unchanged). The block figure is the top's run, in which the spine's
own cells draw 31.7 mW. The static drop limit of 3% is shared as 1.0% in the
slice and 2.0% at the top. The drops of the slice (run 24) and of the top
(run 30) are listed below, with their sum.

=======  ==========  ==========  ==========
Rail     Slice       Top         Sum
=======  ==========  ==========  ==========
VDD      0.79%       1.23%       2.02%
VSS      0.79%       0.85%       1.64%
=======  ==========  ==========  ==========

The slice's 0.79% is its worst rail. The top's worst VDD point is an output
buffer at the north edge. The drop analysis feeds each net at the
block's M9 pins, so the chip must join every strap of both nets and check the
drop again if it feeds the block at fewer points.

11.6 Block models
-----------------

The block's models are written and checked as in section 1, one corner a
session with each slice taken from its own view of that corner. In run 30
the check compared the SS, TT and FF models with flat timing of the spine and
the four slices at the same corner. The worst difference of each arc class
and corner is listed below, in ps, as the model less flat timing, with the
number of arcs compared at each corner (8,358 in all). Clock to output
counts both the late and the early arcs.

===========================  ==========  ==========  ==========  ==========
Arc class                    Arcs        SS          TT          FF
===========================  ==========  ==========  ==========  ==========
Setup                        672         +2.1        +1.9        +2.0
Hold                         672         -2.2        -2.3        -2.3
Clock to output              1,436       -5.3        -3.2        -3.6
rst_n to output, late        6           -3.2        -2.6        -2.5
===========================  ==========  ==========  ==========  ==========

Every arc is within its bound, 4 ps for setup and hold and 8 ps to outputs.
The model is characterized with ideal ramps at the pins, so it is exact only
where a pin's net is short. Every switching input but ``rst_n`` drives a
buffer within 15 um of its pin (run 29). In the layout of run 28, 52 inputs
drove their first buffer 16 to 163 um inside the die, and the SS hold arc of
``scan_in[13]`` was 4.1 ps off. ``rst_n`` enters over ``u_slice0`` in the
southwest corner, and its first buffer stands in the channel 163 um away; it
has only the reset arcs bounded by a maximum delay, which the check lists and
does not compare. The ``clk`` pin drives the block's trunk, whose first
buffer is 168 um from the pin, and that net adds about 2 ps against an ideal
ramp to every arc at SS. The chip's tree drives the ``clk`` pin into the
pin capacitance that the Liberty gives, as for any macro's clock pin.

The register files have a typical timing view only. No port path of the
block ends or starts at a register file, so the models' port arcs rest on
the kit's cell views alone at every corner. At TT the register files' own
view is of the corner that is timed, but the derate of 0.90 early and 1.10
late stays on it, as at SS and FF, so the TT figures inside a slice are no
more exact than the others.

11.7 Estimates and open items
-----------------------------

The figures that rest on the register files' typical view are estimates, as
section 8 lists for release 1.x: timing at their pins and on the lanes' read
path, the register-file clock advance, the power of section 11.5 and the
static drops. The items below were not run or stay open for the derivative.

- The mean clock arrival at the port registers and the tap arrivals are
  read at SS and FF only (section 11.4), and flat timing of the block as a
  whole runs at SS and FF only. TT is compared only in the model
  check.
- The LEF abstract was not placed in a chip, and the shift mode has no model.
- The slice's figures of run 24 rest on the slice's layout of that run, which
  the release run (run 30) rebuilt with the same DEF.

12 Release 2.1
==============

12.1 What changes for the chip
------------------------------

Release 2.1 is the derivative with its register banks behind clock gates
(Ludington-GDEC Specification, section 15). Its ports, pin order, clocks,
modes, port budgets and behaviour at every port are those of release 2.0,
so the software, the stream format and the pins of section 11 hold
unchanged. The block shrinks and its clock latencies grow, as listed below
from its release run (run 35). Its models came within 2.0 ps of flat timing
on 8,358 arcs (3.7 ps to outputs), against 2.3 ps and 5.3 ps for release
2.0.

=======================================  ======================  ======================
Figure                                   Release 2.0 (run 30)    Release 2.1 (run 35)
=======================================  ======================  ======================
Block die                                369.360 x 334.800 um    341.712 x 317.520 um
Slice die                                158.544 x 159.840 um    149.904 x 151.200 um
Insertion, ``clk`` pin to a flip-flop    549.9 ps SS, 365.6 FF   608.1 ps SS, 391.4 FF
clk at the reference port register       503.3 ps SS, 329.8 FF   528.8 ps SS, 341.7 FF
hclk at the reference port register      150.1 ps SS, 96.1 FF    199.1 ps SS, 127.2 FF
Power on the workload, TT                801.5 mW                732.9 mW
=======================================  ======================  ======================

The I/O budgets count from the mean clock arrival at the port registers, as
before, so a chip that times the block's ports must use release 2.1's
arrivals, 25.5 ps later on clk and 49.0 ps later on hclk at SS. Flat timing
now reads them at the spine's flip-flop nearest the spine's mean, as the
top's own sign-off does. Release 2.0's figures were read at the flip-flop
nearest the mean of every flip-flop, the slices' included. The hclk figure
grows because the register file's banks are gated and fed from taps of the
hclk tree aimed at the mean of all hclk flip-flops.

12.2 Clock gates and scan
-------------------------

Every gate's test enable is ``scan_en``, so in shift mode every flip-flop
clocks and the 20 chains, their ports and lengths are those of release 2.0.
The chains' order inside the block changed, since each chain now takes a
bank's flip-flops together. A pattern is flushed through all 20 chains of
the routed netlists (run 35). In capture, each gate follows its functional
enable.
