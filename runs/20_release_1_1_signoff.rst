..
   ============================================================
   20_release_1_1_signoff.rst : clean-clone sign-off of release 1.1
   ============================================================

=====================================================
Run 20: clean-clone sign-off of release 1.1
=====================================================

1. Result
=========

``make signoff`` ran from a clean clone of commit 88f035a with an empty
build folder. It built the slice, the release 1.0 top and ECO 1 on that top
from their sources, and the sign-off command passed all three
configurations. It took 4,078 s (68 min).

.. code-block:: text

   SIGNOFF PASS gdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every project script passed on release 1.0's databases: floorplan and scan,
cell shares, clock report, flat timing of both modes with the boundary
table, scan flush, four-state run, six random-start reset runs and the
equivalence of both routed netlists. On the ECO's database the first script,
the floorplan and scan check, failed, and make stopped there.

.. code-block:: text

   FAIL  irq beside the AHB pins      M4, 0.12 um from the west edge at y 156.396 um, AHB pins from 144.108 to 152.268 um

2. Cause and fix
================

The check held ``irq`` within the span of the ``ahb_*`` pins, as the first
ECO database had it. The ECO stage then moved the pin to the north end of
the west row, one pitch above ``scan_out[19]``, because a pin between two
existing pins changed the frozen pin order (run 16). The check was written
before that move and was not run on the final database. The rule now
follows the specification, section 13.2: ``irq`` on M4 at the west edge,
within one pin pitch of either end of the row of ``hclk``, ``hresetn``,
AHB-Lite and scan pins (commit 1b44634). With the pin moved 2 um north in a
copy of the DEF the check fails again.

In the same clone, updated to 1b44634, the rest of the ECO's scripts of
``make signoff`` then ran (``make own-checks-eco1 equiv-eco1
check-views-eco1``, 625 s) and all passed. Run 21 repeats the whole
``make signoff`` from a clean clone of 1b44634.

.. code-block:: text

   PASS  irq at the end of the AHB row M4, 0.12 um from the west edge at y 156.396 um, row from 143.916 to 156.300 um
   PASS  chain scan_in[19]            725 flip-flops to scan_out[19], clocks hclk
   PASS  hold buffer area             3.16% of 8892.5 um2 of cells, 3646 buffers of 281.0 um2 (under 7%)
   PASS  SLVT share                   1.20% of 55239 cells, 661 SLVT (at most 28%)
   CLOCK REPORT PASS
   FLAT TIMING func SS PASS, func FF PASS, shift SS PASS, shift FF PASS
   BOUNDARY TIMING PASS
   SCAN FLUSH PASS  20 chains
   XCHECK PASS
   pass  random start 1 to 6
   Verdict: EQUIVALENT (exit 0)
   BLOCK VIEWS PASS

3. Figures
==========

The figures of the two tops in this run are compared below (ps where not
stated). The worst boundary hold is from u_slice3 to the spine in both modes.

====================================  ==================  ==================
Figure                                Release 1.0         ECO 1
====================================  ==================  ==================
Sign-off setup, func SS               +93.6               +93.6
Sign-off hold, func FF                +7.4                +7.4
Sign-off setup, shift SS              +278.1              +278.1
Sign-off hold, shift FF               +7.4                +7.4
irq output, setup SS and hold FF      n/a                 +1,144.1 and +92.7
Flat setup, func SS and FF            +20.1 and +227.2    +20.1 and +221.4
Flat hold, func FF                    +5.8                +5.8
Flat setup, shift SS                  +267.3              +267.4
Flat hold, shift FF                   +5.8                +5.8
Worst boundary hold at FF             +15.1               +15.0
Static drop of the top, VDD and VSS   0.79% and 0.69%     0.79% and 0.69%
Power on the workload, TT             632.7 mW            632.6 mW
Placed cells of the spine             55,075              55,239
Hold buffers and SLVT, spine          3.17% and 1.19%     3.16% and 1.20%
hclk skew at SS                       6.0                 7.3
Insertion at SS                       520.5               520.5
Tap arrival spread, SS and FF         0.3 and 0.6         0.3 and 0.6
Chain 19 flip-flops                   708                 725
Cells added, removed, resized, moved  n/a                 229, 65, 0, 0
Nets rerouted                         n/a                 581
Lines covered                         1,314 of 1,315      1,335 of 1,336
Branches covered                      517 of 518          523 of 524
Mutants caught, all and control       30 of 30, 19 of 20  30 of 30, 19 of 20
====================================  ==================  ==================

The slice's figures are those of run 15: setup +25.3 ps at SS, hold +5.9 ps
at FF, drop 0.81% VDD and 0.79% VSS, 150.5 mW. The shift-mode setup of the
slice at SS is +4,774.5 ps, at the ``vtx_valid`` output.

4. Not checked
==============

The DRC deck ran on its sample of windows, 217 of 1,085 at both tops. The
block's TT model was written but not compared with flat timing.
