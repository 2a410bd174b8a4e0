..
   ============================================================
   35_release_2_1_signed_off.rst : release 2.1 from a clean clone
   ============================================================

=====================================================================
Run 35: release 2.1 signed off from a clean clone
=====================================================================

``make signoff`` ran on a clean clone of commit c862179 with an empty build
folder and an empty HOME, with nothing else on the machine. It took 1 h 44
min 35 s of wall time and ended with exit 0. The commit holds the lock of
release 2.1's outlines, the flat timing reference of run 34, the top's hold
trim and spine branches of run 34, and the stream read check.

1. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS gdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec4_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at every level: the derivative's slice against run
33's rows and its top against run 34's. ``signoff/pending`` was empty. The
routed DEFs came out as below. Release 1.x's equal runs 28 and 30, the
derivative's slice equals run 33's, and its top run 34's.

.. code-block:: text

   518b035842089b195abcb6f8b2395615ddfe5234  gdec_slice/5_route.def
   0b587df4b9dca386859b2d206ea766e6d6313c0e  gdec/5_route.def
   7772fcf475daa5db06e57b24996837d13d6e7acc  gdec_eco1/5_route.def
   759edf98a9df4714e3a333c390a5726162231199  gdec4_slice/5_route.def
   1752641fda1643cbb70005f1e74fb0d8bce0a5b9  gdec4/5_route.def

2. Own checks
=============

Every own script passed on both tops, as ``make signoff`` runs them. For
release 2.1: floorplan and scan (36 of 36 items), cell shares, the clock
report at SS and FF, flat timing of both modes at SS and FF with the
boundary table, the scan flush of all 20 chains, the four-state run (16,356
checks, 0 unknown), the six random starts with the stream read check, the
equivalence of both routed netlists with release 2.1's RTL, and the block
models against flat timing. For release 1.1: the same scripts on
``gdec_eco1``, with flat timing at +20.1 ps setup and +5.8 ps hold (release
1.1's figures of run 21, now read against the spine's reference).

.. code-block:: text

   FLAT TIMING func SS PASS / FF PASS, shift SS PASS / FF PASS, BOUNDARY TIMING PASS
   func   SS setup +21.9, hold +23.0   FF setup +222.0, hold +5.9
   shift  SS setup +354.0, hold +23.0  FF setup +575.0, hold +5.9
   clk port budgets count from u_fifo3.g_entry[4].entry[26]$_DFF_P_/CLK
     SS: arrival 528.8 ps, mean of the spine's 12986 flip-flops 528.7 ps
     FF: arrival 341.7 ps, mean of the spine's 12986 flip-flops 341.8 ps
   insertion, clock pin to flip-flop   slow 608.1  fast 391.4  (<= 650.0)
   skew among flip-flops of u_slice0   slow  45.5  fast  28.3  (<= 60.0)
   skew among flip-flops of the block  slow  64.3  fast  41.6  (<= 120.0)
   spread of the tap arrivals          slow   0.8  fast   0.5  (<= 15.0)
   PASS  hold buffer area  2.16% of 11917.4 um2 of cells (slice), 4.67% of 7163.8 um2 (spine)
   PASS  SLVT share        12.74% of 70256 cells (slice), 3.44% of 33626 cells (spine)
   Arcs compared: 8358
   Largest difference setup and hold: 2.0 ps, tolerance 4.0 ps
   Largest difference to outputs: 3.7 ps, tolerance 8.0 ps
   BLOCK VIEWS PASS

The boundary table gave the same figures as run 34, the worst hold at FF
+14.7 ps from ``u_slice2`` to the spine. The hold-cause report and the gate
power report on this run's outputs equal run 34's.

3. Figures against run 33
=========================

The table below gives the derivative's figures of this run against run 33,
in ps unless a unit is given. The slice's layout did not change.

======================================  ==================  ==================
Figure                                  Run 33              Run 35
======================================  ==================  ==================
Slice setup, hold (sign-off)            +26.0, +5.7         +26.0, +5.7
Top setup, hold (sign-off)              +35.9, +5.2         +65.6, +6.1
Top output hold at FF (``vtx_data``)    +37.9               +38.4
``irq`` setup at SS, hold at FF         not listed          +1,222.1, +52.7
Flat timing, functional setup, hold     +21.9, +1.0         +21.9, +5.9
Flat timing, shift setup, hold          +307.7, +1.0        +354.0, +5.9
Worst boundary hold at FF               +9.5                +14.7
Insertion at SS, FF                     609.0, 392.1        608.1, 391.4
Skew in a slice at SS, FF               45.5, 28.3          45.5, 28.3
Skew across the block at SS, FF         63.5, 41.3          64.3, 41.6
Tap spread at SS, FF                    0.9, 0.6            0.8, 0.5
hclk skew at SS, FF                     101.5, 60.7         96.4, 60.2
Hold buffers, slice and spine           2.16%, 6.30%        2.16%, 4.67%
SLVT, slice and spine                   12.74%, 3.28%       12.74%, 3.44%
Spine cells placed, area                34,920, 7,312 um2   33,626, 7,164 um2
Static drop, slice                      0.71%               0.71%
Static drop, top (VDD, VSS)             1.16%, 1.24%        1.14%, 1.21%
Power on the workload, slice and block  179.64, 733.40 mW   179.64, 732.93 mW
Block models, checks and outputs        2.0, 4.5            2.0, 3.7
Slice die, block die (um2)              22,665, 108,500     22,665, 108,500
======================================  ==================  ==================

4. Hand-off
===========

Plain ``make`` on the same clone then built release 2.1's hand-off in
``build/handoff/gdec4`` in 6 min 9 s, with its manifest. The GDS sums in the
manifest equal those that the sign-off command read:

.. code-block:: text

   02ba84809c27ac095d0fdbd0049e282e5d21172a8b06254863d46361ea4c1c3b  gdec4.gds
   dc1bdff9a0d26fe472e57835905de519176427124d5e0fa25efb3a01a5bdbd6b  gdec4_slice.gds

5. Release 2.0 and CI
=====================

A clean clone of release 2.0's commit 194cc2b built its derivative to GDS
(``make gds-gdec4-top``) after this run. Its routed DEFs equal run 30's
(c95f99a slice, 8339e5e top), and so do its GDS files (bc9f4c59... slice,
bade2f0a... top).

``.ci/run`` on a clean clone of commit ef2d43e, which adds only this run's
documents to c862179, passed 32 of 32 steps in 1,402 s with an empty HOME
and nothing else running: the test command's job, with the port comparison,
the unit proofs and the stream read check's fault run, in 1,400 s, and the
layouts' job in 1,359 s. Its routed DEFs equal this run's.
