..
   ============================================================
   15_release_signoff.rst : make signoff of release 1.0
   ============================================================

======================================
Run 15: make signoff of release 1.0
======================================

1. Result
=========

A clean clone of commit 7b7ed5b was built by ``make signoff`` from an empty
build folder. The commit holds every change of runs 13 and 14, the rank of
events that meet on one slice, the latency and sparse-rate checks, and the
documents of the design as built. The run synthesized both levels, took them
through every layout stage to GDS, ran the sign-off command on the slice and
then on the top, and then the project's own scripts: floorplan and scan,
cell shares, clock report, flat timing of both modes with the boundary
table, scan flush, four-state run, random-start resets and equivalence. It
took 33 min 52 s of wall time on 15 cores, and make ended with status 0. The
verdicts are given below.

.. code-block:: text

   SIGNOFF PASS gdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off, and every own script passed. Every figure of the
sign-off reports equals the one of run 14 on the same flow, and the record
check passed against ``runs/signoff.csv`` at both levels.

2. Timing
=========

The sign-off command's setup and hold summary for each mode and corner is
given below, with extracted parasitics, 5% OCV and the specification's
uncertainty.

==========  =====  ======  ==============  ==============
Level       Mode   Corner  Setup slack     Hold slack
==========  =====  ======  ==============  ==============
gdec_slice  func   SS      +25.3 ps        +24.9 ps
gdec_slice  func   TT      +246.8 ps       +13.8 ps
gdec_slice  func   FF      +287.5 ps       +5.9 ps
gdec_slice  shift  SS      +4,774.5 ps     +24.9 ps
gdec_slice  shift  TT      +4,838.9 ps     +13.8 ps
gdec_slice  shift  FF      +4,870.8 ps     +5.9 ps
gdec        func   SS      +93.6 ps        +27.2 ps
gdec        func   TT      +182.7 ps       +15.8 ps
gdec        func   FF      +230.1 ps       +7.4 ps
gdec        shift  SS      +278.1 ps       +27.2 ps
gdec        shift  TT      +439.7 ps       +15.8 ps
gdec        shift  FF      +528.1 ps       +7.4 ps
==========  =====  ======  ==============  ==============

The slice's shift-mode setup at SS and TT first stood in this table as
+4,785.0 ps and +4,840.4 ps. Those figures belong to the worst path that
ends at a flip-flop, from ``scan_in[3]`` to the scan input of
``vtx_data[103]``. The worst path of the mode ends at the ``vtx_valid``
output, whose shift budget is a fifth of the 10 ns period, and the sign-off
report's figures are those now in the table. The first rows of the
shift-mode timing at SS are given below (ns).

.. code-block:: text

   output setup  4.774524  vtx_valid$_SDFF_PP0_/QN  to  vtx_valid
   setup         4.785045  scan_in[3]               to  vtx_data[103]$_DFFE_PP_/SI

Three runs on the same layout gave the same figures to the last digit,
4.774524 ns at SS and 4.838864 ns at TT. They are this run, a sign-off of the
tagged commit from a clean clone, and a run of the sign-off command's slack
check alone (``--only slack -j 4``) from another checkout and build folder.
The figure does not move between runs or environments. The record check did
not catch the slip, because ``runs/signoff.csv`` holds only the worst slack
over both modes, which is that of the functional mode.

The worst paths are listed below.

.. code-block:: text

   gdec_slice  setup/func/SS  0.025255 ns, g_lane[0].u_lane.word_c4[108]$_DFFE_PP_/QN to g_lane[0].u_lane.word_c5[116]$_DFFE_PP_/D
   gdec_slice  hold/func/FF   0.005935 ns, g_lane[1].u_lane.slot_c3[18]$_DFFE_PP_/QN to g_lane[1].u_lane.slot_c2[17]$_DFFE_PP_/SI
   gdec        setup/func/SS  0.093624 ns, axi_rdata[29] to u_axi.beat_data[29]$_DFF_P_/D
   gdec        hold/func/FF   0.007445 ns, u_status.counter_high[39]$_DFF_P_/QN to u_status.counter_high[55]$_DFF_P_/SI

Flat timing of the spine and the four slices, with both levels' SPEF, gave
the figures below (ps).

======  =========  ========  =========  ========
Mode    Setup SS   Hold SS   Setup FF   Hold FF
======  =========  ========  =========  ========
func    +20.1      +25.2     +227.2     +5.8
shift   +267.3     +25.2     +522.8     +5.8
======  =========  ========  =========  ========

The worst hold at FF on each boundary is listed below (ps), the same in both
modes. The boundary table passed, with every row holding paths.

==========  ==============  ==============
Slice       Spine to slice  Slice to spine
==========  ==============  ==============
u_slice0    +46.2           +43.4
u_slice1    +46.7           +41.5
u_slice2    +48.0           +15.7
u_slice3    +45.5           +15.1
==========  ==============  ==============

3. Drop, DRC and LVS
====================

The static drop of each rail is given below.

.. code-block:: text

   gdec_slice  drop/VDD  0.80614 % (at most 1), 5.64 mV at g_lane[0].u_lane.g_context[1].u_context_ram.u_macro_clock_buffer
   gdec_slice  drop/VSS  0.79257 % (at most 1), 5.55 mV at g_lane[2].u_lane.g_context[1].u_context_ram.u_macro_clock_buffer
   gdec        drop/VDD  0.78786 % (at most 2), 5.51 mV at u_slice1 (266.352, 74.007)
   gdec        drop/VSS  0.68943 % (at most 2), 4.83 mV at u_slice3 (266.112, 226.8)

DRC and LVS passed at both levels. The DRC deck ran on a sample of windows,
and the kit has no LVS deck, so the sign-off command traced the GDS's metal
and vias to the cells' pins and extracted no device.

.. code-block:: text

   gdec_slice  drc deck   ran 258 rules, on 45 of the die's 225 windows
   gdec_slice  lvs        0 of 74432 nets open, 0 shorts, 0 of 256 ports lack their label
   gdec        drc deck   ran 258 rules, on 217 of the die's 1085 windows
   gdec        lvs        0 of 56079 nets open, 0 shorts, 0 of 722 ports lack their label

4. Goals, bench and the project's own scripts
=============================================

The goals, coverage and mutant figures are given below.

.. code-block:: text

   gdec_slice  die_area_um2              20139 (at most 20140)
   gdec        bench_symbols_per_kcycle  11987 (at least 11880)
   gdec        die_area_um2              102,206.5 (at most 102,210)
   gdec_slice  lines 900 of 900, branches 367 of 367, mutants 29 of 30, control 19 of 20
   gdec        lines 1314 of 1315, branches 517 of 518, mutants 30 of 30, control 19 of 20

The own scripts' main lines are given below.

.. code-block:: text

   gdec_slice  aspect 1.009, utilization at floorplan 62.95%, 16 passed, 0 failed
   gdec        aspect 1.134, channels between slices 10.80 10.80 um (at most 12), 18 passed, 0 failed
   gdec_slice  hold buffer area 2.51% of 10921.3 um2 (under 7%), SLVT share 9.78% of 70436 cells (at most 28%)
   gdec        hold buffer area 3.17% of 8873.5 um2 (under 7%), SLVT share 1.19% of 55075 cells (at most 28%)
   clock       insertion 520.5 ps SS, skew 25.4 ps in a slice and 25.8 ps across, tap spread 0.3 ps SS, 0.6 ps FF
   clock       least register file clock advance 56.6 ps at FF (at least 45.0)
   flat        FLAT TIMING func SS, func FF, shift SS, shift FF PASS; BOUNDARY TIMING PASS
   scan flush  4 chains of the slice and 20 of the top passed
   xcheck      17306 checks over 4042 core and 1349 fabric cycles after reset, 0 unknown
   random      six random start states passed
   equiv       both routed netlists proved equivalent to their RTL

5. Not checked
==============

The register files are timed by their typical view and have no layout, so
their timing, power and drop are estimates, and their inside is neither drawn
nor checked. The DRC deck covered a sample of windows. Flat timing used the
router's timer at SS and FF only.
