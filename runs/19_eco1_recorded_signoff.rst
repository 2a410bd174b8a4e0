..
   ============================================================
   19_eco1_recorded_signoff.rst : whole sign-off of ECO 1, recorded
   ============================================================

==================================================
Run 19: whole sign-off of ECO 1, with its record
==================================================

1. Result
=========

The sign-off command ran whole on ``gdec_eco1`` with ``--record``, on the
ECO database that ``make eco1`` builds from commit 5106bf4 (the same routed
DEF, byte for byte, as run 16), to write the configuration's main figures
into ``runs/signoff.csv``. Every check passed but one.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 268 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  gatesim      24 of 24 items passed, 788 s
   PASS  mutants      2 of 2 items passed, 1523 s
   PASS  drc          3 of 3 items passed, 2029 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail gdec_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL gdec_eco1 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

2. Cause and fix
================

The slice's GDS in the build folder had been merged again after the slice's
own sign-off run, because make merges it whenever the routing stage's stamp
is newer. The merge writes the time of writing into the library header
(BGNLIB: 2026-12-23 23:23:58 in the judged file, 2026-12-24 03:30:33 in the
new one), so the files differ although the slice's routed DEF is the same
(SHA-1 518b035), and the levels check found no run that had judged the new
file. The power check then counted only the spine, and the record took
30.7 mW for the block, where the slices' own runs add 150.5 mW each. The
figure would have failed the record check of every later run.

The judged file and the slice's report of run 15 were put back in the build
folder, and ``--only levels,power --record`` renewed the power figure.

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=632.64

The GDS merge of the frozen flow was left as it is. A ``make signoff`` runs
the slice's sign-off on the file that the tops then read, so it is not
affected (run 20).

3. Figures before and after
===========================

The recorded figures of the top of release 1.0 (run 14, matched by run 15)
and of the top with ECO 1 are compared below.

=======================  ===========  =========
Figure                   Release 1.0  ECO 1
=======================  ===========  =========
Setup slack, SS (ps)     +93.6        +93.6
Hold slack, FF (ps)      +7.4         +7.4
Synthesized cells        47,519       47,531
Timed endpoints          56,251       56,321
Cell area (um2)          8,873.6      8,892.5
Wire length (um)         425,818      429,101
Power, workload, TT      632.7 mW     632.6 mW
Bench cycles             8,603        8,693
=======================  ===========  =========

The ECO's bench takes 90 more core cycles in its workload run, for the reads
and clears of END after each stream. The
static drop of this run (0.53% on both nets) left out the slices' current
and is not a figure of the block. The drop with the slices counted comes
from run 20.
