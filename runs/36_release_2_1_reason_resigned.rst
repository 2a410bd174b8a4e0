..
   ============================================================
   36_release_2_1_reason_resigned.rst : release 2.1 signed off again
   ============================================================

=====================================================================
Run 36: release 2.1 signed off again with the reset reason
=====================================================================

Commit 6e62bbe changes one reason in the sign-off configurations of
``gdec``, ``gdec_eco1`` and ``gdec4``: the crossing from the status
holding registers to ``hclk`` now names the minimum length of ``rst_n`` in
both clocks (Ludington-GDEC Interface, section 5.2), since a load between
handshakes holds across a core reset only with that minimum. ``make
signoff`` ran on a clean clone of 6e62bbe with an empty build folder and an
empty HOME, on a machine on which nothing had been built before. It ended
with exit 0 after 3 h 35 min of wall time. Simulations of up to 8 threads
ran beside it for most of that time and CI for its last 17 minutes, so the
time is not comparable with run 35's.

1. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS gdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec4_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at every level. Every routed DEF equals run 35's,
and so do the GDS files that the sign-off command read (02ba8480... for
``gdec4``, dc1bdff9... for ``gdec4_slice``).

.. code-block:: text

   518b035842089b195abcb6f8b2395615ddfe5234  gdec_slice/5_route.def
   0b587df4b9dca386859b2d206ea766e6d6313c0e  gdec/5_route.def
   7772fcf475daa5db06e57b24996837d13d6e7acc  gdec_eco1/5_route.def
   759edf98a9df4714e3a333c390a5726162231199  gdec4_slice/5_route.def
   1752641fda1643cbb70005f1e74fb0d8bce0a5b9  gdec4/5_route.def

2. Own checks
=============

Every own script passed on both tops, as ``make signoff`` runs them: flat
timing of both modes at SS and FF with the boundary table, the clock
reports, the scan flush, the four-state runs (16,356, 17,306 and 18,692
checks, none unknown), six random starts on each top, the equivalence
of each routed netlist with its RTL and the block views of ``gdec4`` and
``gdec_eco1``. The main figures equal run 35's, as below.

==============================  ==================  ==================
Figure                          Run 35              Run 36
==============================  ==================  ==================
gdec4_slice setup, hold (ps)    +26.0, +5.7         +26.0, +5.7
gdec4 setup, hold (ps)          +65.6, +6.1         +65.6, +6.1
gdec4 flat, func and shift      +21.9, +354.0       +21.9, +354.0
Worst boundary hold at FF       +14.7 (u_slice2)    +14.7 (u_slice2)
gdec, gdec_eco1 setup (ps)      +93.6, +93.6        +93.6, +93.6
==============================  ==================  ==================

The hand-off target was not run on this clone.
