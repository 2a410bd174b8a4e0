..
   ============================================================
   12_clean_clone_signoff.rst : make signoff from a clean clone
   ============================================================

================================================
Run 12: make signoff from a clean clone
================================================

1. Result
=========

A clean clone of commit eddcccc, with the specification's limits as set at
RTL freeze (throughput goal 11,880 symbols per thousand cycles, block outline
at most 102,210 um2, slice outline at most 20,140 um2), was built by
``make signoff`` from an empty build folder. The run synthesized both levels,
took them through every layout stage to GDS, ran the sign-off command on the
slice and then on the top, and then ran the project's own scripts. Its wall
time was 42 min 51 s on 15 cores. The verdicts are given below.

.. code-block:: text

   SIGNOFF PASS gdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off. The layouts are identical to those of run 11
(commit 52f104d): every recorded figure equals the one in runs/signoff.csv,
so the record check passed at both levels without a new record.

This run did not yet include the flat timing of the shift mode, the report
of hold on each boundary in both modes, or the equivalence check, which
``make signoff`` did not run at this commit (run 13 and the release run).

2. Timing
=========

The sign-off command's setup and hold summary for each mode and corner is
given below, with 5% OCV and the specification's uncertainty. The shift
mode's hold equals the functional mode's because both share the same
hold-critical scan paths.

==========  =====  ======  ==============  ==============
Level       Mode   Corner  Setup slack     Hold slack
==========  =====  ======  ==============  ==============
gdec_slice  func   SS      +17.7 ps        +24.5 ps
gdec_slice  func   TT      +244.9 ps       +13.8 ps
gdec_slice  func   FF      +285.3 ps       +6.1 ps
gdec_slice  shift  SS      +4,775.8 ps     +24.5 ps
gdec_slice  shift  TT      +4,839.3 ps     +13.8 ps
gdec_slice  shift  FF      +4,868.6 ps     +6.1 ps
gdec        func   SS      +103.7 ps       +22.1 ps
gdec        func   TT      +189.3 ps       +13.6 ps
gdec        func   FF      +228.9 ps       +7.1 ps
gdec        shift  SS      +270.5 ps       +22.1 ps
gdec        shift  TT      +435.6 ps       +13.6 ps
gdec        shift  FF      +526.1 ps       +7.1 ps
==========  =====  ======  ==============  ==============

The worst paths named by the report are unchanged from run 11.

.. code-block:: text

   setup/func/SS  0.017657 ns, g_lane[0].u_lane.word_c4[182]$_DFFE_PP_/QN to g_lane[0].u_lane.word_c5[194]$_DFFE_PP_/D
   hold/func/FF   0.006108 ns, u_recon.u_isqrt.payload[781]$_DFF_P_/QN to u_recon.u_isqrt.payload[661]$_DFF_P_/SI
   setup/func/SS  0.10369 ns, u_axi.rready$_DFF_P_/QN to u_status.counter_low[63]$_DFF_P_/D            (gdec)
   hold/func/FF   0.00705 ns, u_port.out_data[26]$_DFFE_PP_/QN to u_port.out_data[19]$_DFFE_PP_/SI   (gdec)

3. Drop, DRC and LVS
====================

The static drop of each rail, with the register files at 1.0 mW and the
slice's power from its own run, is given below.

.. code-block:: text

   gdec_slice  drop/VDD  0.72629 % (at most 1), 5.08 mV at g_lane[0].u_lane.g_context[1].u_context_ram.u_macro_clock_buffer
   gdec_slice  drop/VSS  0.801 % (at most 1), 5.61 mV at g_lane[0].u_lane.g_context[1].u_context_ram.u_macro_clock_buffer
   gdec        drop/VDD  0.788 % (at most 2), 5.52 mV at u_slice1 (266.352, 74.007)
   gdec        drop/VSS  0.68914 % (at most 2), 4.82 mV at u_slice3 (266.112, 226.8)

DRC and LVS passed at both levels. The kit has no LVS deck, so the sign-off
command traced the GDS's metal and vias to the cells' pins and extracted no
device.

.. code-block:: text

   gdec_slice  drc deck   ran 258 rules
   gdec_slice  lvs opens  0 of 74379 nets open, 0 shorts, 0 of 256 ports lack their label
   gdec        drc deck   ran 258 rules
   gdec        lvs opens  0 of 56068 nets open, 0 shorts, 0 of 722 ports lack their label

4. Goals and the project's own scripts
======================================

The goals of the specification were met as shown below.

.. code-block:: text

   gdec_slice  die_area_um2              20139 (at most 20140)
   gdec        bench_symbols_per_kcycle  11987 (at least 11880)
   gdec        die_area_um2              1.0221e+05 (at most 1.0221e+05), 102,206.5 um2

The project's own scripts ran in the same make call and passed. Their main
lines are given below.

.. code-block:: text

   gdec_slice  aspect 1.009, utilization at floorplan 62.95%, 13 macros R0 or MY, 0 of 254 pins off the west edge
   gdec_slice  hold buffer area 2.48% (under 7%), SLVT share 9.91% of 70377 cells (at most 28%)
   gdec        aspect 1.134, channels between slices 10.80 10.80 um (at most 12), 4 slices facing the spine
   gdec        hold buffer area 3.25% (under 7%), SLVT share 1.10% of 55064 cells (at most 28%)
   clock       insertion 511.1 ps SS, skew 25.4 ps in a slice and 27.3 ps across, tap spread 1.8 ps SS, 1.3 ps FF
   clock       least register file clock advance 45.6 ps at FF (at least 45.0)
   flat        func: setup +13.5 ps SS, hold +6.1 ps FF, worst boundary hold +15.8 ps FF (u_slice3 to spine)
   scan flush  4 chains of the slice and 20 of the top passed
   xcheck      17306 checks over 4042 core and 1349 fabric cycles after reset, 0 unknown
   random      six random start states passed
