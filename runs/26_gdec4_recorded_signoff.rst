..
   ============================================================
   26_gdec4_recorded_signoff.rst : derivative's recorded runs
   ============================================================

=======================================================
Run 26: recorded sign-off of gdec4_slice and then gdec4
=======================================================

1. Runs
=======

The derivative's levels ran whole with ``--record`` on the layouts of run 25,
with the locked limits copied again (outline goals of 25,350 and 123,670 um2,
and the ``irq`` output budget of 1.1 ns in the top's locked limits). Each run
had 7 cores. The verdict lines are listed below in the order of the runs.

.. code-block:: text

   SIGNOFF FAIL gdec4_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN gdec4 (not signed off): 28 passed; open: levels, record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gdec4_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gdec4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first slice run wrote its figures, but its record check failed on the
pending row ``gdec4_slice:record``, since a listed row under which nothing
fails is itself a failure. The row was removed. The top then ran once
without ``--record`` to find any new failure early, and only its two
pending checks stayed open. The slice ran again with ``--record`` after the
bench's four-lane checks were merged, so that its figures include the new
first-vertex latencies (65, 67 and 69 cycles at K = 4, 6 and 8). The top
ran last with ``--record``.

2. Sources step and the levels check
====================================

The sources step now writes a file of the patched copy only when its content
changes. After the slice's passing run, the step's stamp was deleted and the
step run again. It copied and patched every source into a scratch folder,
and wrote only the bench files that the merge had changed. The RTL kept its
date from 15:34, before the slice's run. The top's levels check then passed:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 10 s
           pass gdec4_slice: build/signoff/gdec4_slice/report.json says PASS

With the ``gdec4:levels`` row still listed, the same check read 1 of 2,
the second item being the row under which nothing failed.

3. Figures
==========

The main figures of the recorded runs are given below. They are in
``runs/signoff.csv``.

==================================  ==================  ==================
Figure                              gdec4_slice         gdec4
==================================  ==================  ==================
Setup, SS                           +21.7 ps            +42.6 ps
Hold, FF                            +5.8 ps             +7.1 ps
Shift-mode setup, SS                +4,772.8 ps         +315.9 ps
``irq`` output, setup SS, hold FF   n/a                 +1,145.3, +99.4 ps
Die area (goal)                     25,342 um2          123,662 um2
                                    (25,350)            (123,670)
Synthesized cells                   79,833              47,602
Placed cells                        89,826              55,765
Workload power, TT                  192.4 mW            801.6 mW
Static IR drop                      0.79%               1.08%
Lines and branches reached          100%, 100%          99.93%, 99.81%
Mutants caught, control             29/30, 19/20        30/30, 19/20
All levels' cells                   n/a                 365,718
==================================  ==================  ==================

The survivors are the slice's 21 and 109 and the top's 107, as in run 24.
