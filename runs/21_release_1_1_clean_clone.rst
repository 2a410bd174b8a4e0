..
   ============================================================
   21_release_1_1_clean_clone.rst : release 1.1 from a clean clone
   ============================================================

==================================================
Run 21: release 1.1 from a clean clone
==================================================

``make signoff`` ran from a clean clone of commit 1b44634, which holds the
corrected floorplan rule of run 20, with an empty build folder. It took
4,635 s (77 min), while CI ran beside it for 31 minutes, and make ended with exit
code 0.

.. code-block:: text

   SIGNOFF PASS gdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every project script passed on both tops: floorplan and scan, cell shares,
clock report, flat timing of both modes with the boundary table, scan flush,
four-state run, six random-start reset runs, the equivalence of each routed
netlist with its RTL, and on the ECO's database also the block's models
against flat timing.

.. code-block:: text

   release 1.0   floorplan 16 and 18 passed, cells 2 and 2 passed, CLOCK REPORT PASS twice
   release 1.0   FLAT TIMING func SS, func FF, shift SS, shift FF PASS; BOUNDARY TIMING PASS
   release 1.0   scan flush: 4 passed and 20 passed (chain 19 708 flip-flops), XCHECK PASS
   release 1.0   random start 1 to 6 pass; both routed netlists EQUIVALENT (exit 0)
   ECO 1         floorplan 23 passed, cells 2 passed, CLOCK REPORT PASS
   ECO 1         FLAT TIMING func SS, func FF, shift SS, shift FF PASS; BOUNDARY TIMING PASS
   ECO 1         scan flush: 20 passed (chain 19 725 flip-flops, 708 and 17 added), XCHECK PASS
   ECO 1         random start 1 to 6 pass; EQUIVALENT (exit 0)
   ECO 1         BLOCK VIEWS PASS: setup and hold within 3.0 ps, outputs within 5.5 ps

The layouts, netlists and parasitics were the same as in run 20 (routed DEF
SHA-1 of the ECO's top 7772fcf in both), and so were all the figures of run
20's table. The record check of every level passed against
``runs/signoff.csv``.

Plain ``make`` (``make handoff``) then ran in the same clone and build
folder in 304 s. It repeated the flat timing and the block models' check,
both passing, and wrote the 27 files of the hand-off with their manifest,
headed as below.

.. code-block:: text

   # Hand-off views of Ludington-GDEC, commit 1b44634, block gdec from gdec_eco1
        112905  6a7610cd...  gdec.lef
       1923680  e7d9b283...  gdec_slow.lib
       1840848  c10cdff7...  gdec_typical.lib
       1828967  0b6cdf2a...  gdec_fast.lib
        299016  64344ba6...  gdec_func.sdc
        299216  b99e2704...  gdec_shift.sdc
