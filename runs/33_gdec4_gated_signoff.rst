..
   ============================================================
   33_gdec4_gated_signoff.rst : release 2.1 signed off in place
   ============================================================

=====================================================================
Run 33: release 2.1's levels recorded, every own check on them
=====================================================================

1. Last faults
==============

The top of run 32's last layout (commit c51907a) gave one miss in a whole
sign-off run:

.. code-block:: text

   fail hold/func/FF: -0.002172 ns (at least 0), u_axi.g_stream[3].fetch_line_low[0]$_DFF_P_/QN
        to u_axi.arid[1]$_DFF_P_/SI; 1 of 27870 endpoints miss

The capturing bank's gate was fed by a tap that the trim step had reduced to
BUFx2, which drove its 30 fF wire with an 86 ps slew and took 62 ps through
the gate. The flow's extraction put the path above 10 ps, so the round that
buffers scan inputs near hold passed it by. Taps are now resized no smaller
than BUFx4 (commit 3e82664), and sign-off's slack and electrical checks
passed on the new top (``--only slack,electrical``, 2 min 13 s): setup
+35.9 ps at SS and hold +5.2 ps at FF.

2. Sign-off
===========

Both levels were run with ``--record`` in the working build folder, the
slice's layout of run 32 and the top's of commit 3e82664:

.. code-block:: text

   SIGNOFF PASS gdec4_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdec4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice took 14 min 45 s and the top 22 min 6 s at 12 cores. Their figures
replace release 2.0's rows of both levels in ``runs/signoff.csv``.

3. Own checks
=============

Every own script passed on the routed levels of this run: floorplan and
scan (36 of 36 items), cell shares, the clock report at SS and FF, flat
timing of both modes at SS and FF with the boundary table, the scan flush of
all 20 chains, the four-state run (16,356 checks, 0 unknown), the six random
starts, the equivalence of both routed netlists with release 2.1's RTL, the
port comparison with release 2.0 and the unit proofs against release 2.0's
RTL (28 jobs equivalent, the 6 fault jobs different). From the reports, in
ps:

.. code-block:: text

   FLAT TIMING func SS PASS / FF PASS, shift SS PASS / FF PASS, BOUNDARY TIMING PASS
   SS setup all +21.9, hold all +20.1; FF setup all +193.0, hold all +1.0
   u_slice2  slice to spine  552  +174.8  +9.5  +42.3
   insertion, clock pin to flip-flop   slow 609.0  fast 392.1  (<= 650.0)
   skew among flip-flops of the block  slow  63.5  fast  41.3  (<= 120.0)
   hold buffer area  2.16% slice, 6.30% spine (under 7%)

Release 1.x's layouts were built again with the changed scripts and kept
their DEFs: 518b035 slice, 0b587df top, 7772fcf ECO 1.

4. CI
=====

``.ci/run`` on a clean clone of commit 0da883c, with an empty HOME and
nothing else running, passed 31 of 31 steps in 1,508 s: the test command's
job with the comparison and the unit proofs took 1,222 s, and the layouts'
job 1,504 s. Its routed DEFs equal this run's: a7d4bba for the top, 759edf9
for the slice, and release 1.x's 518b035, 0b587df and 7772fcf.

5. Block models and hand-off
============================

``make check-views-gdec4`` wrote the block's LEF and its SS, TT and FF
models from the routed layouts and compared them with flat timing (6 min):

.. code-block:: text

   Arcs compared: 8358
   Largest difference setup and hold: 2.0 ps, tolerance 4.0 ps
   Largest difference to outputs: 4.5 ps, tolerance 8.0 ps
   BLOCK VIEWS PASS

Plain ``make`` then wrote the 27 hand-off files and their manifest to
``build/handoff/gdec4`` (6 min 41 s). The GDS files' SHA-256 sums equal
those that sign-off read: 94f6cc57... for the block, dc1bdff9... for the
slice.

6. Not run
==========

No ``make signoff`` ran from a clean clone, so release 2.1 is not released.
