..
   ============================================================
   30_release_2_0_signed_off.rst : release 2.0 sign-off run
   ============================================================

=======================================================================
Run 30: release 2.0, both products and every own check from a clean clone
=======================================================================

1. Run
======

``make signoff`` ran from a clean clone of commit 194cc2b with an empty
build folder, on 15 cores. It built release 1.x and the derivative side by
side, two jobs at 8 router threads and 7 sign-off cores each, and took
1 h 50 min 57 s of wall time (23:18 to 01:09). Its make exited 0. The
verdict lines are listed below.

.. code-block:: text

   SIGNOFF PASS gdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec4_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at every level: release 1.x's against the rows of
runs 14 and 19, the derivative's slice against run 26's and its top against
run 29's. ``signoff/pending`` was empty. The routed DEFs came out as below,
the derivative's top equal to run 29's and every other level's to run 28's:

.. code-block:: text

   518b035842089b195abcb6f8b2395615ddfe5234  gdec_slice/5_route.def
   0b587df4b9dca386859b2d206ea766e6d6313c0e  gdec/5_route.def
   7772fcf475daa5db06e57b24996837d13d6e7acc  gdec_eco1/5_route.def
   c95f99aad24849b6ad3011e0227454c7cf8613ef  gdec4_slice/5_route.def
   8339e5e33ce969dba0a5b26b0a0c610710c5ff56  gdec4/5_route.def

The GDS files of the release 1.x slice and top have the SHA-256 sums of runs
23 and 28 (fa79e5d1... and 368691ba...), and the derivative's slice that of
run 28 (bc9f4c59...). The derivative's top is new (bade2f0a...).

2. Own checks
=============

Every own check ran on each top and passed. The results are listed below.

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
Block models against flat         not run       pass          pass
================================  ============  ============  ============

The derivative's model check compared 8,358 arcs at SS, TT and FF:

.. code-block:: text

   Largest difference setup and hold: 2.3 ps, tolerance 4.0 ps
   Largest difference to outputs: 5.3 ps, tolerance 8.0 ps
   BLOCK VIEWS PASS

3. Derivative figures
=====================

The derivative's figures are listed below, in ps where no unit is given.

==================================  ==============================  ==============================
Figure                              Run 28                          Run 30
==================================  ==============================  ==============================
Setup at SS, slice and top          +21.7, +42.6                    +21.7, +95.3
Hold at FF, slice and top           +5.8, +7.1                      +5.8, +6.6
``irq`` output, setup SS, hold FF   +1,145.3, +99.4                 +1,098.0, +114.9
Flat timing, functional mode        Setup +17.8, hold +6.3          Setup +17.8, hold +6.3
Flat timing, shift mode             Setup +308.1, hold +6.3         Setup +317.2, hold +6.3
``scan_en`` into chain 19 at FF     +20.9                           +28.7
Worst boundary hold at FF           +14.7, u_slice2 to the spine    +13.8, u_slice2 to the spine
Insertion                           551.6 SS, 366.8 FF              549.9 SS, 365.6 FF
Skew, slice and block               25.8 and 27.4 SS                25.8 and 27.1 SS
Tap spread                          1.6 SS, 0.9 FF                  1.3 SS, 0.7 FF
Register-file advance at FF         58.2 to 70.2                    58.2 to 70.2
Mean ``clk`` arrival at the port    504.7 SS, 330.7 FF (not         503.3 SS, 329.8 FF
registers (reference flip-flop)     quoted)
Mean ``hclk`` arrival               156.6 SS, 99.9 FF (not quoted)  150.1 SS, 96.1 FF
Hold buffers, slice and spine       3.12%, 3.98%                    3.12%, 3.82%
SLVT share, slice and spine         8.96%, 0.69%                    8.96%, 1.27%
Block models, worst setup, hold     3.9, 4.1 (one arc over 4)       2.1, 2.3
Block models, worst to outputs      6.2                             5.3
Static IR drop, slice               0.72% VDD, 0.79% VSS            0.72% VDD, 0.79% VSS
Static IR drop, top                 1.08% VDD, 0.82% VSS            1.23% VDD, 0.85% VSS
Power on the workload, TT           192.4 mW a slice, 801.6 mW      192.4 mW a slice, 801.5 mW
                                    block                           block
==================================  ==============================  ==============================

The mean arrivals are read by flat timing at the flip-flop that the
constraints take as each clock's reference, beside the mean of the spine's
flip-flops of that clock (503.6 and 328.9 ps for ``clk``, 150.1 and 96.0 ps
for ``hclk``). Run 28's flat timing printed the same lines, 504.7 and
330.7 ps for ``clk`` at a slice's flip-flop, but the documents did not quote
them and called the figure not measured.

4. Hand-off
===========

Plain ``make`` then ran in the same clone and took 671 s, flat timing and
the model check included, with CI's run on another clone beside it. It wrote
27 files to ``build/handoff/gdec4`` and the manifest, which names commit
194cc2b and lists no miss. The block's and the slice's GDS files have the
SHA-256 sums of this run's sign-off:

.. code-block:: text

   bade2f0a71927707...  gdec4.gds
   bc9f4c593ad63f6a...  gdec4_slice.gds

5. CI
=====

CI (``.ci/run``) ran on a clean clone of dcc20b2, which differs from 194cc2b
only in documents, with an empty HOME and the machine's environment, after
the hand-off. It passed 29 of 29 steps in 1,532 s (25 min 32 s). The test
command's job took 1,056 s and the layouts' job 1,529 s. A first attempt
that cleared the whole environment (``env -i``) failed every synthesis step
on the unset ``FLOW_HOME``, which the machine sets for every session; it was
a fault of that invocation, not of the project, and was run again as above.
