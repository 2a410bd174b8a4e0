..
   ============================================================
   08_port_buffers_and_stage_checks.rst : port buffers, stage checks
   ============================================================

====================================================
Run 08: port buffers and checks that end each stage
====================================================

1. Cause
========

Sign-off's electrical check of the routed slice found 29 inputs (the
``cfg_`` ports among them) that met logic with no buffer, because neither
place stage buffered its ports. Counted on the run 06 layouts, 183 slice
ports and 275 top ports had nets that did not meet exactly one buffer.

The layout stages also printed their results without judging them, so CI's
flow passed on an unconstrained endpoint, a constraint that matched nothing,
an illegal macro, a loose supply, an unrouted net, a router marker or
negative slack. The first run of the new checks on the routed top found two
check_setup warnings, shown below. ``rst_n`` had no input delay, so no path
from it was timed and its one-period bound held nothing.

.. code-block:: text

   Check failed: constraints: There is 1 input port missing set_input_delay, 1 counted, such as rst_n
   Check failed: constraints: There are 2 unconstrained endpoints, 1 counted, such as u_reset.u_sync.stage1$_DFF_P_/D

The second of the two unconstrained endpoints is ``ahb_htrans[0]``, an input
that the register file never reads, which the check leaves out.

2. Fix
======

Both place stages buffer every input and output after the scan chains are
stitched, with BUFx2_ASAP7_75t_L. The inputs held by case analysis
(``scan_en``, and ``scan_mode`` at the top) get a buffer each by
insert_buffer, because buffer_ports passes over them. Constant outputs get
none. The slice took 95 input and 157 output buffers, the top 281 and 358.

The floorplan, place and route stages now end in error, after writing their
results, on each fault that they find. The checks are listed below.

=========================================  ==========================  ===================
Check                                      Stages                      Seen to fail on
=========================================  ==========================  ===================
Constraint names that match nothing        place, route                misspelled port
check_setup finds nothing                  place, route                delays left out
Macro placed, inside the die, on grid,     floorplan, route            macro moved
apart from the others
Supply pins on VDD and VSS, grids whole    route                       pin disconnected
Nets with pins and no wire                 route                       wires removed
Router markers                             route                       marker in report
Antenna violations                         route                       rules added
Setup at SS, hold at SS and FF, extracted  route                       700 ps clock
=========================================  ==========================  ===================

Each check was seen to fail on a damaged copy of the routed slice, in memory,
and the top's route stage was seen to end in error under ``make`` with a copy
of its constraints that misspelled ``axi_rlast`` and left ``vtx_data`` without
output delays (four faults, 257 endpoints counted). ``repair_antennas`` now
runs on the global routes and ``check_antennas`` after detailed routing. The
kit's technology LEF gives no antenna rules, so both find nothing on ASAP7.
The check failed (73,002 nets) only when the routed slice was read with
copies of the LEF files that carry antenna ratios and gate areas.

The top's constraints give ``rst_n`` a zero input delay on ``clk``. Its worst
bounded path, to ``axi_rready``, keeps 216 ps. A new script,
``scripts/check_cells.py`` (``make check-cells``, also in CI), holds the hold
buffers of each routed level under 7% of its cell area and its SLVT cells to
28%. It fails on a missing file, and failed on a copy of the routed slice
whose logic was renamed as hold buffers and made SLVT (46.2% and 100%).

3. Figures
==========

The figures below are extracted after detailed routing, with 5% OCV and the
locked uncertainty. Run 06 is commit 3b54d3f, run 08 is commit 75289ea.

========================================  ==============  ==============
Figure                                    Run 06          Run 08
========================================  ==============  ==============
Slice setup WNS, SS                       +30.2 ps        +13.5 ps
Slice hold WNS, SS / FF                   +22.5 / +5.5    +24.9 / +6.1 ps
Top setup WNS, SS                         +83.6 ps        +67.4 ps
Top hold WNS, SS / FF                     +24.3 / +6.5    +21.5 / +7.5 ps
Global-route overflow, slice / top        0 / 0           0 / 0
Router DRC, slice / top                   0 / 0           0 / 0
Antenna violations, slice / top           not checked     0 / 0 (no rules)
check_setup findings, top                 2               0
Hold buffers, routed slice / spine        2.75 / 3.29%    2.48 / 3.10%
SLVT share, routed slice / spine          9.07 / 1.08%    9.91 / 0.71%
Insertion, corner pin to flip-flop, SS    524.6 ps        511.2 ps
Skew in a slice / across the block, SS    31.4 / 33.5 ps  25.4 / 26.9 ps
Tap arrival spread, SS / FF               2.0 / 1.6 ps    1.4 / 1.1 ps
Register-file clock advance at FF         54.0 ps least   45.6 ps least
========================================  ==============  ==============

The slice's worst setup path runs inside lane 0's adaptation, from
``word_c4`` to ``word_c5``, 770 ps from clock to data pin. It moved with the
placement that the port buffers changed, and no port path is near it: the
slice's port paths keep 159 ps of setup at SS and 18 ps of hold at FF. The flow from the slice's floorplan to
both GDS files took 11 min 5 s on 8 threads, of which the slice's route stage
took 2 min 8 s and the top's 52 s.

4. Sign-off
===========

The sign-off command's electrical, constrained and slack groups were run on
both routed levels, in every mode and corner. Their lines are given below.

.. code-block:: text

   gdec_slice  FAIL  electrical   13 of 14 items passed
                     fail pending/port_buffers: nothing fails under the pending row
               PASS  slack        36 of 36 items passed
               PASS  constrained  19 of 19 items passed
               figures: setup_slack_ns=0.017657 hold_slack_ns=0.006108
   gdec        PASS  electrical   13 of 13 items passed
               PASS  slack        36 of 36 items passed
               PASS  constrained  19 of 19 items passed
               figures: setup_slack_ns=0.078919 hold_slack_ns=0.007155

The slice's one failure is the pending row itself, which was then removed.
The top was timed by the slice's Liberty views, not flat.

5. Not run
==========

The flow's checks judge only the functional constraints, so a name in a
shift-mode file that matches nothing is left to sign-off. At the slice's
clock tree one register file, lane 2's first, ended its tap search 16 ps
short of its window at SS, and the least advance at FF is now 0.6 ps above
the specification's 45 ps. No whole sign-off run, flat timing or IR-drop
analysis was made on these layouts.
