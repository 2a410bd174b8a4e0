..
   ============================================================
   README.rst : runs table of Ludington-GDEC
   ============================================================

====
Runs
====

1. Table
========

Each row below is one run of the flow that decided something. Slack is
setup at SS and hold at FF, with 5% OCV and the locked uncertainty, from the
stage named. Area is the standard-cell area without the register files.

===  ============  =====  ==========  ========  ========  ========  ========  ===  ============
Run  Level         LANES  Stage       WNS (ps)  TNS (ps)  Hold      Overflow  DRC  Area (um2)
===  ============  =====  ==========  ========  ========  ========  ========  ===  ============
01   gdec_slice    4      synthesis   n/a       n/a       n/a       n/a       n/a  11,405
01   gdec_slice    3      synthesis   n/a       n/a       n/a       n/a       n/a  9,204
01   gdec          3      synthesis   n/a       n/a       n/a       n/a       n/a  7,086
02   gdec_slice    4      placement   -308      -1,491    n/a       n/a       n/a  n/a
02   gdec_slice    4      placement   +34.0     0         n/a       n/a       n/a  13,261
02   gdec          4      placement   +82.5     0         n/a       n/a       n/a  n/a
03   gdec_slice    4      clock tree  n/a       n/a       -110      n/a       n/a  n/a
04   gdec_slice    4      route       +25.6     0         +4.7      0         0    n/a
04   gdec          4      route       +68.9     0         +7.3      0         0    n/a
05   gdec_slice    3      placement   +31.8     0         n/a       n/a       n/a  10,656
05   gdec          3      placement   -225.9    -604.3    n/a       n/a       n/a  n/a
06   gdec_slice    3      route       +30.2     0         +5.5      0         0    n/a
06   gdec          3      route       +83.6     0         +6.5      0         0    n/a
07   gdec flat     3      route       +30.2     0         +0.6      n/a       n/a  n/a
08   gdec_slice    3      route       +13.5     0         +6.1      0         0    10,907
08   gdec          3      route       +67.4     0         +7.5      0         0    8,857
10   gdec_slice    3      sign-off    +34.0     0         +5.2      0         0    10,944
10   gdec          3      sign-off    +87.8     0         +6.4      0         0    8,832
11   gdec_slice    3      sign-off    +17.7     0         +6.1      0         0    10,907
11   gdec          3      sign-off    +103.7    0         +7.1      0         0    8,872
11   gdec flat     3      route       +13.5     0         +6.1      n/a       n/a  n/a
12   gdec_slice    3      sign-off    +17.7     0         +6.1      0         0    10,907
12   gdec          3      sign-off    +103.7    0         +7.1      0         0    8,872
13   gdec flat     3      route       +13.5     0         +6.1      n/a       n/a  n/a
13   flat shift    3      route       +261.9    0         +6.1      n/a       n/a  n/a
14   gdec_slice    3      sign-off    +25.3     0         +5.9      0         0    10,921
14   gdec          3      sign-off    +93.6     0         +7.4      0         0    8,874
14   gdec flat     3      route       +20.1     0         +5.8      n/a       n/a  n/a
15   gdec_slice    3      sign-off    +25.3     0         +5.9      0         0    10,921
15   gdec          3      sign-off    +93.6     0         +7.4      0         0    8,874
15   gdec flat     3      route       +20.1     0         +5.8      n/a       n/a  n/a
16   gdec_eco1     3      ECO route   +88.4     0         +7.4      0         0    8,892
17   eco1 flat     3      route       +20.1     0         +5.8      n/a       n/a  n/a
19   gdec_eco1     3      sign-off    +93.6     0         +7.4      0         0    8,892
20   gdec_slice    3      sign-off    +25.3     0         +5.9      0         0    10,921
20   gdec          3      sign-off    +93.6     0         +7.4      0         0    8,874
20   gdec_eco1     3      sign-off    +93.6     0         +7.4      0         0    8,892
20   eco1 flat     3      route       +20.1     0         +5.8      n/a       n/a  n/a
21   gdec_slice    3      sign-off    +25.3     0         +5.9      0         0    10,921
21   gdec          3      sign-off    +93.6     0         +7.4      0         0    8,874
21   gdec_eco1     3      sign-off    +93.6     0         +7.4      0         0    8,892
21   eco1 flat     3      route       +20.1     0         +5.8      n/a       n/a  n/a
22   gdec4_slice   4      synthesis   n/a       n/a       n/a       n/a       n/a  11,405
22   gdec4         4      synthesis   n/a       n/a       n/a       n/a       n/a  7,095
22   gdec4_slice   4      placement   +41.6     0         n/a       n/a       n/a  n/a
22   gdec4         4      placement   +72.4     0         n/a       n/a       n/a  n/a
24   gdec4_slice   4      sign-off    +21.7     0         +5.8      0         0    13,715
24   gdec4         4      sign-off    +42.9     0         +7.1      0         0    8,978
24   gdec4 flat    4      route       +17.8     0         -2.3      n/a       n/a  n/a
25   gdec4         4      route       +41.7     0         +7.3      0         0    8,979
25   gdec4 flat    4      route       +17.8     0         +6.3      n/a       n/a  n/a
26   gdec4_slice   4      sign-off    +21.7     0         +5.8      0         0    13,715
26   gdec4         4      sign-off    +42.6     0         +7.1      0         0    8,979
28   gdec_slice    3      sign-off    +25.3     0         +5.9      0         0    10,921
28   gdec          3      sign-off    +93.6     0         +7.4      0         0    8,874
28   gdec_eco1     3      sign-off    +93.6     0         +7.4      0         0    8,892
28   gdec4_slice   4      sign-off    +21.7     0         +5.8      0         0    13,715
28   gdec4         4      sign-off    +42.6     0         +7.1      0         0    8,979
28   gdec4 flat    4      route       +17.8     0         +6.3      n/a       n/a  n/a
31   gdec4_slice   4      synthesis   n/a       n/a       n/a       n/a       n/a  9,728
31   gdec4         4      synthesis   n/a       n/a       n/a       n/a       n/a  5,282
32   gdec4_slice   4      clock tree  -28.8     -484.1    -59.5     n/a       n/a  n/a
32   gdec4_slice   4      route       +21.9     0         +5.9      0         0    n/a
32   gdec4_slice   4      sign-off    +26.0     0         +5.7      0         0    11,917
32   gdec4         4      route       +29.8     0         +6.6      0         0    n/a
33   gdec4         4      sign-off    +35.9     0         +5.2      0         0    7,312
33   gdec4_slice   4      sign-off    +26.0     0         +5.7      0         0    11,917
33   gdec4 flat    4      route       +21.9     0         +1.0      n/a       n/a  n/a
===  ============  =====  ==========  ========  ========  ========  ========  ===  ============

2. Records
==========

The records of the runs are listed below.

===  =================================================  ==========================================
Run  Record                                             Decided
===  =================================================  ==========================================
01   01_lanes_from_trial_synthesis.rst                  LANES = 3
02   02_slice_placement_memory_columns.rst              Passages between the memories
03   03_slice_clock_tree_memory_advance.rst             Register files kept on the tree
04   04_four_lane_route_and_htree.rst                   Trunk and H-tree, slice views after CTS
05   05_three_lane_placement.rst                        Placement of the current netlist
06   06_three_lane_route.rst                            Column passages, routed slice views
07   07_flat_timing.rst                                 Flat slack positive, reset constraint open
08   08_port_buffers_and_stage_checks.rst               Port buffers, stages end on a fault
09   09_equivalence_of_routed_netlists.rst              Equivalence check without reset, in CI
10   10_first_whole_signoff.rst                         Slice pins in pieces, denser top mesh
11   11_second_whole_signoff.rst                        Slice PASS, top OPEN on the locked goal
12   12_clean_clone_signoff.rst                         Both levels PASS from a clean clone
13   13_flat_timing_shift_and_boundaries.rst            Both modes flat, 16 boundary rows clean
14   14_thin_margins.rst                                Register-file advance aimed at FF
15   15_release_signoff.rst                             Release 1.0, both levels PASS
16   16_eco1_stage.rst                                  ECO 1 stage, frozen check and timing pass
17   17_eco1_own_checks.rst                             The top's own checks pass on ECO 1
18   18_block_views.rst                                 Block models within 3.0 and 6.6 ps of flat
19   19_eco1_recorded_signoff.rst                       ECO 1's figures recorded, power renewed
20   20_release_1_1_signoff.rst                         Three levels PASS, irq pin rule corrected
21   21_release_1_1_clean_clone.rst                     Release 1.1, three levels and every script PASS
22   22_gdec4_trial_netlist.rst                         Derivative: netlists at four lanes, outlines, placed timing met, no RTL change
23   23_gds_merge_fixed_time.rst                        One GDS file for one layout, fixed header time
24   24_gdec4_first_pass.rst                            Derivative first pass: 27 and 28 checks pass, record and levels fail, shift hold -2.3 ps
25   25_gdec4_shift_hold.rst                            Derivative top repairs shift-mode hold, scan_en +20.9 ps
26   26_gdec4_recorded_signoff.rst                      Derivative recorded: SIGNOFF PASS at gdec4_slice and gdec4
27   27_gdec4_block_views.rst                           Derivative's models within 4 ps of flat but one arc at 4.1
28   28_release_2_0_clean_clone.rst                     Release 2.0: five levels PASS, model check one arc open
29   29_gdec4_port_buffers.rst                          Derivative's inputs buffered at their pins, models within 2.3 ps, top recorded again
30   30_release_2_0_signed_off.rst                      Release 2.0: five levels PASS and every own script passes
31   31_gdec4_gated_rtl.rst                             Release 2.1: banks gated, equal to 2.0 at every port, 62,389 and 25,593 cells
32   32_gdec4_gated_first_pass.rst                      Release 2.1 laid out: scan by bank, spine gates fed from taps
33   33_gdec4_gated_signoff.rst                         Release 2.1's levels recorded, every own script passes
===  =================================================  ==========================================

3. Recorded sign-off figures
============================

``runs/signoff.csv`` holds the main figures of the last whole sign-off run of
each level. The sign-off command writes it when run with ``--record`` and
compares later runs with it in its record check. The rows of ``gdec_slice``
and ``gdec`` were written by the whole runs of run 14, and those of
``gdec_eco1`` by run 19, whose power figure was renewed with the slices'
own runs counted. Runs 15, 20 and 21 matched them at every level. The rows
of ``gdec4_slice`` and ``gdec4`` were written for release 2.0 by runs 26 and
29, and for release 2.1, which is built in place under the same names, by
run 33. Release 2.0's rows stand at its release commit.
