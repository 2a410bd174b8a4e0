..
   ============================================================
   28_release_2_0_clean_clone.rst : release 2.0 sign-off run
   ============================================================

=====================================================
Run 28: release 2.0, both products from a clean clone
=====================================================

1. Run
======

``make signoff`` ran from a clean clone of commit 7a3e63b with an empty
build folder, on 15 cores. It built release 1.x and the derivative side by
side, two jobs at 8 router threads and 7 sign-off cores each, and took
1 h 51 min 26 s of wall time, with 11.1 GB at most in one process. Its make
exited 2, on the derivative's model check alone. The verdict lines are
listed below.

.. code-block:: text

   SIGNOFF PASS gdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec4_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at every level, release 1.x's against the rows of
runs 14 and 19 and the derivative's against those of run 26. Release 1.x
was judged on the GDS files of the fixed-time merge for the first time
(run 23). The routed DEFs came out as before:

.. code-block:: text

   518b035842089b195abcb6f8b2395615ddfe5234  gdec_slice/5_route.def
   0b587df4b9dca386859b2d206ea766e6d6313c0e  gdec/5_route.def
   7772fcf475daa5db06e57b24996837d13d6e7acc  gdec_eco1/5_route.def
   c95f99aad24849b6ad3011e0227454c7cf8613ef  gdec4_slice/5_route.def
   aed81f025568d3c6d2373fd7abbbea289d270167  gdec4/5_route.def

The derivative's DEFs equal those of runs 25 and 26, and the slice's and the
release 1.0 top's GDS files have the SHA-256 sums of run 23 (fa79e5d1...
and 368691ba...).

2. Own checks
=============

Every own check ran on each top. The results are listed below.

================================  ============  ============  ============
Check                             gdec          gdec_eco1     gdec4
================================  ============  ============  ============
Floorplan and scan                18 passed     23 passed     36 passed
Cell shares                       pass          pass          pass
Clock report                      pass          pass          pass
Flat timing, both modes, SS, FF   pass          pass          pass
Boundary table                    pass          pass          pass
Scan flush                        4 + 20        20 chains     4 + 20
                                  chains                      chains
Four-state run                    pass          pass          pass
Random starts                     6 of 6        6 of 6        6 of 6
Equivalence of routed netlists    proved        proved        proved
Block models against flat         not run       pass          fail, one arc
================================  ============  ============  ============

The derivative's model check failed on ``scan_in[13]``'s hold arc at SS,
254.8 ps in the model against 258.9 ps flat, 4.1 ps against the 4 ps
allowed, as in run 27. It is listed in ``signoff/pending``.

3. Derivative figures
=====================

The derivative's figures are listed below, in ps where no unit is given.

==================================  =========================================
Figure                              Run 28
==================================  =========================================
Setup at SS, slice and top          +21.7, +42.6
Hold at FF, slice and top           +5.8, +7.1
Flat timing, functional mode        Setup +17.8, hold +6.3
Flat timing, shift mode             Setup +308.1, hold +6.3
``scan_en`` into chain 19 at FF     +20.9
Worst boundary hold at FF           +14.7, u_slice2 to the spine
Insertion                           551.6 SS, 366.8 FF
Skew, slice and block               25.8 and 27.4 SS
Tap spread                          1.6 SS, 0.9 FF
Register-file advance at FF         58.2 to 70.2
Static IR drop, slice               0.72% VDD, 0.79% VSS
Static IR drop, top                 1.08% VDD, 0.82% VSS
Power on the workload, TT           192.4 mW a slice, 801.6 mW block
==================================  =========================================

4. CI
=====

CI (``.ci/run``) ran on a clean clone of 732a1d4, which differs from 7a3e63b
only in documents, with an empty HOME, while this run's ECO 1 sign-off and
own checks took the first 26 minutes beside it. It passed 29 of 29 steps in
1,870 s. The test command's job took 1,199 s and the layouts' job 1,867 s.

5. Hand-off
===========

Plain ``make`` then ran in the same clone and took 498 s, flat timing and
the model check included. It wrote 27 files to ``build/handoff/gdec4``, with
the manifest naming commit 7a3e63b and quoting the listed miss. The block's
and the slice's GDS files have the SHA-256 sums of this run's sign-off:

.. code-block:: text

   c6fffb9783d656f0...  gdec4.gds
   bc9f4c593ad63f6a...  gdec4_slice.gds
