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
34   gdec4         4      route       +63.7     0         +10.0     0         0    n/a
34   gdec4         4      sign-off    +65.6     0         +6.1      0         0    7,164
34   gdec4 flat    4      route       +21.9     0         +5.9      n/a       n/a  n/a
35   gdec4_slice   4      sign-off    +26.0     0         +5.7      0         0    11,917
35   gdec4         4      sign-off    +65.6     0         +6.1      0         0    7,164
35   gdec4 flat    4      route       +21.9     0         +5.9      n/a       n/a  n/a
36   gdec4_slice   4      sign-off    +26.0     0         +5.7      0         0    11,917
36   gdec4         4      sign-off    +65.6     0         +6.1      0         0    7,164
36   gdec4 flat    4      route       +21.9     0         +5.9      n/a       n/a  n/a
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
34   34_gdec4_hold_margins.rst                          Flat budgets from the spine's mean, spine hold buffers 6.30% to 4.67%
35   35_release_2_1_signed_off.rst                      Release 2.1: five levels PASS and every own script passes
36   36_release_2_1_reason_resigned.rst                 The reset reason changes no layout, five levels PASS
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
run 33. Run 34 renewed the figures of ``gdec4``'s placement and slack
checks for its new layout (``--record --only placement,slack``). Release
2.0's rows stand at its release commit.

4. Earlier releases
===================

The figures of the releases before 2.1, as their release runs gave them,
are kept here.

4.1 Release 2.0
---------------

The table below compares the specification's targets with the figures of
release 2.0 from run 30, a ``make signoff`` from a clean clone of commit
194cc2b with an empty build folder. Setup is at SS and hold at FF, with
extracted parasitics, 5% OCV and the specification's uncertainty. The die
goals are those of release 2.0's lock.

==================================  =======================  ==================================
Target                              Specification            Measured (run 30)
==================================  =======================  ==================================
Core clock                          1.2 GHz (833.3 ps)       Setup +21.7 ps slice, +95.3 ps top
Hold                                0 or better              +5.8 ps slice, +6.6 ps top
``irq`` output on hclk              1.1 ns of 2.5 ns         Setup +1,098.0 ps, hold +114.9 ps
Workload throughput (K = 8)         at least 15,840          15,994 symbols per kcycle
                                    (3,960 x LANES)
Peak decode rate                    16 symbols a cycle       16 symbols a cycle at LANES = 4,
                                                             15.99 held on the workload
First vertex after the first beat   61 + K cycles            65, 67 and 69 cycles at K = 4, 6
                                                             and 8
Register files placed               68                       68, 17 in each slice
Slice cells                         about 70,000             79,833 synthesized, 89,826 placed
Spine cells                         about 25,000,            47,602 synthesized, 55,844 placed
                                    ceiling 50,000
Slice utilization at floorplan      63%                      62.91%
Slice aspect                        at most 1.3              1.008
Channel between slices              at most 12 um            10.8 um
Block die                           at most 123,670 um2      369.360 x 334.800 um, 123,662 um2
Slice die                           at most 25,350 um2       158.544 x 159.840 um, 25,342 um2
DRC and LVS, slice and top          clean                    clean at both levels
Insertion, corner pin to flip-flop  at most 650 ps           549.9 ps SS, 365.6 ps FF
Skew within a slice                 at most 60 ps            25.8 ps SS
Skew across the block               at most 120 ps           27.1 ps SS
Tap arrival spread                  at most 15 ps            1.3 ps SS, 0.7 ps FF
Register-file clock advance at FF   at least 45 ps           58.2 ps
Hold buffers                        under 7% of cell area    3.12% slice, 3.82% spine
SLVT share                          at most 28% of cells     8.96% slice, 1.27% spine
Flat timing, functional mode        0 or better              Setup +17.8 ps, hold +6.3 ps
Flat timing, shift mode             0 or better              Setup +317.2 ps, hold +6.3 ps
``scan_en`` into chain 19, flat     0 or better              Hold +28.7 ps at FF
Hold on every spine-slice boundary  0 or better, both modes  +13.8 ps at worst (u_slice2 to
                                                             the spine, both modes)
Block models against flat timing    own bound, 4 ps (8 ps    Setup 2.1 ps, hold 2.3 ps,
                                    to outputs), SS, TT, FF  outputs 5.3 ps
Static IR drop, slice               at most 1.0%             0.79%
Static IR drop, top                 at most 2.0%             1.23% VDD, 0.85% VSS
Power on the workload, TT           none                     192.4 mW a slice (129.9 register
                                                             files), 801.5 mW block
Sign-off verdict, slice             SIGNOFF PASS             SIGNOFF PASS, 29 checks
Sign-off verdict, top               SIGNOFF PASS             SIGNOFF PASS, 30 checks
==================================  =======================  ==================================

Figures that rest on the register files' typical-only timing view are
estimates, and so are the power and the drops. The same run built release
1.x again and signed it off.

4.2 Release 1.1
---------------

Release 1.1 is the three-lane block ``gdec`` with ECO 1 (``gdec_eco1``),
whose slice ``gdec_slice`` holds three lanes and 13 register files. ECO 1 is
a scripted stage on release 1.0's routed top that adds the interrupt: 229
cells added, 65 removed, none resized or moved, and the slices untouched.
Its figures from run 21, which runs 28 and 30 repeated on the GDS files of the
fixed-time merge (run 23), are listed below.

==================================  =======================  ==================================
Target                              Specification            Measured (run 21)
==================================  =======================  ==================================
Core clock                          1.2 GHz (833.3 ps)       Setup +25.3 ps slice, +93.6 ps top
Hold                                0 or better              +5.9 ps slice, +7.4 ps top
Workload throughput (K = 8)         at least 11,880          11,987 symbols per kcycle
Block die                           at most 102,210 um2      340.416 x 300.240 um, 102,206 um2
Slice die                           at most 20,140 um2       141.264 x 142.560 um, 20,139 um2
ECO cells added and removed         at most 300 and 100      229 and 65
Flat timing, both modes             0 or better              Hold +5.8 ps, setup +20.1 ps
Static IR drop, slice and top       1.0% and 2.0%            0.81% and 0.79%
Power on the workload, TT           none                     150.5 mW a slice, 632.6 mW block
Sign-off verdicts                   SIGNOFF PASS             PASS at every level
==================================  =======================  ==================================

Release 1.x's layouts are frozen. The derivative's shared scripts leave its
routed DEFs byte-identical (SHA-1 518b035 slice, 0b587df top, 7772fcf ECO 1
top). Its open items stand in the Ludington-GDEC Integration Notes, section
8, and in the Ludington-GDEC Bench: mutants 21 and 109 of the slice and 104
of the top survive, the register file's read-decode default is unreached,
and ``scan_en`` into chain 19 holds by +1.0 ps at FF.
