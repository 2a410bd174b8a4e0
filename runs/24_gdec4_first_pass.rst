..
   ============================================================
   24_gdec4_first_pass.rst : derivative's first full pass
   ============================================================

===============================================
Run 24: the four-lane derivative's first pass
===============================================

1. Layout
=========

Both derivative levels ran through the release's layout scripts, which now
take the level names from ``flow/levels.tcl``: scan, the slice's clock tree
with its register-file advance, the top's H-tree with its tap report,
routing and GDS. The slice took 2 min 22 s from netlist to its routed
views, and the top about 4 min, on 8 threads. The lines below are from
``build/gdec4_slice/route.log``, ``build/gdec4/route.log`` and
``build/gdec4/tap_arrivals_routed.rpt``.

.. code-block:: text

   gdec4_slice: Timing after detailed route, extracted at slow: setup WNS 17.8 ps, hold WNS 24.2 ps
   gdec4_slice: Timing after detailed route, extracted at fast: setup WNS 272.2 ps, hold WNS 6.3 ps
   gdec4:       Timing after detailed route, extracted at slow: setup WNS 42.2 ps, hold WNS 23.1 ps
   gdec4:       Timing after detailed route, extracted at fast: setup WNS 213.4 ps, hold WNS 7.3 ps
   Router violations left: 0 (both levels)
   slow   spread          1.7 ps
   fast   spread          1.0 ps

The slice's worst setup path after routing is lane 3's word_c4 to word_c5,
the adaptation path that also sets release 1.x's margin.

The shared scripts leave release 1.x as it was. A clean clone of 0fa87dd,
built to the ECO 1 top, gave the routed DEFs of release 1.1's runs 20 and
21 to the last byte:

.. code-block:: text

   518b035842089b195abcb6f8b2395615ddfe5234  gdec_slice/5_route.def
   0b587df4b9dca386859b2d206ea766e6d6313c0e  gdec/5_route.def
   7772fcf475daa5db06e57b24996837d13d6e7acc  gdec_eco1/5_route.def

2. Sign-off command
===================

The slice ran whole twice. The first run, before the bench's patch, failed
every check that runs the bench, because the bench still named the top
``gdec``. The second, at 21c2087 with the bench's patch and the GDS of the
fixed-time merge (run 23), passed every check but the record check, since
no recorded row exists yet for the new level.

.. code-block:: text

   SIGNOFF FAIL gdec4_slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, record; ...
   SIGNOFF FAIL gdec4_slice (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top then ran whole at e5ae6f2 and failed two checks, both of the
record's kind. The slice's run above says FAIL on its record check, and the
levels check also finds the slice's sources copied again after that run,
with the same content, when the bench's patch was mended. The record check
has no row for the new level.

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail gdec4_slice: build/signoff/gdec4_slice/report.json says FAIL, but changed since: build/gdec4/src/rtl/gdec_pkg.sv
   SIGNOFF FAIL gdec4 (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

By class, the derivative's failing checks are only the record and levels
checks, which a recorded pair of runs clears. Every design, bench, timing,
electrical, power, drop, DRC and LVS check passed at both levels.

The top's figures are listed below.

=================================  ======================================
Figure                             gdec4, run 24
=================================  ======================================
Setup, functional mode             +42.9 ps SS
Hold, functional mode              +7.1 ps FF
Setup, shift mode                  +316.4 ps SS
Workload                           15,994 symbols per kcycle (goal 15,840)
Lines and branches                 99.93%, 99.81%
Mutants, all and control           30 of 30, 19 of 20
Static IR drop                     1.08% VDD, 0.82% VSS (limit 2.0%)
Power on the workload, TT          801.6 mW, 769.8 mW of it the four
                                   slices and register files
Cells at every level               365,718
DRC and LVS                        clean
=================================  ======================================


The slice's figures from the second run are listed below.

=================================  ======================================
Figure                             gdec4_slice, run 24
=================================  ======================================
Setup, functional mode             +21.7 ps SS, +244.8 ps TT, +271.5 ps FF
Hold, functional mode              +5.8 ps FF, +13.4 ps TT, +23.9 ps SS
Setup, shift mode                  +4,772.8 ps SS
Workload                           15,994 symbols per kcycle (goal 15,840)
Workload at 150, 200, 300 cycles   15,994, 15,988, 13,390
of L2 latency
Lines and branches                 100%, 100%
Mutants, all and control           29 of 30, 18 of 20
Static IR drop                     0.79% (limit 1.0%)
Power on the workload, TT          192.4 mW, 129.9 mW of it register files
DRC and LVS                        clean, 52 of 256 windows sampled
=================================  ======================================

3. Own checks
=============

The project's own checks ran on the routed derivative (``make
own-checks-gdec4``, with the floorplan, cell, clock, flat timing and scan
scripts shared with release 1.x by their level names). Each passed but one.

==================================  ============================================================
Check                               Result
==================================  ============================================================
Floorplan and scan                  PASS, 36 of 36. Slice 158.544 x 159.840 um, 62.91%, 4 lanes of
                                    four memories and a stream buffer, 254 pins on M4; block
                                    369.360 x 334.800 um, channels 10.80 um, irq at the row's end
Cell shares                         PASS. Hold buffers 3.12% slice, 3.97% spine; SLVT 8.96%, 0.69%
Clock report                        PASS. Insertion 551.4 ps SS, 366.7 ps FF; skew 25.8 ps in a
                                    slice, 27.5 ps across; taps 1.7 ps SS, 1.0 ps FF; register-file
                                    advance at FF 58.2 to 70.2 ps
Flat timing, functional mode        PASS. Setup +17.8 ps SS, hold +6.3 ps FF
Flat timing, shift mode             FAIL at FF. Setup +308.6 ps SS, hold -2.3 ps FF
Boundary table                      PASS. Worst hold +15.5 ps FF (u_slice2, slice to spine)
Scan flush                          PASS. Slice 4 chains of 4,506 or 4,507; top 20 chains,
                                    chain 19 on hclk 725
Four-state run                      PASS (see section 4)
Random-start resets                 PASS (see section 4)
Equivalence, slice and top          EQUIVALENT, 27 s and 10 s
==================================  ============================================================

The shift-mode hold miss is ``scan_en`` into ``u_regfile.hreadyout`` on
``hclk`` at FF, -2.3 ps. It is the path that release 1.x lists as its
thinnest, +1.6 ps in release 1.0 and +1.0 ps with ECO 1. ``scan_en`` takes
the budget of the other shift inputs and reaches the register file's chain
through the spine's buffer tree. Why the derivative's tree is 3.3 ps faster
there than release 1.1's was not analysed in this pass. The miss stays in
``signoff/pending``, and the flow's hold repair of that ``scan_en`` leaf is
the next layout change.

4. Bench
========

The bench of the derivative is release 1.1's with its top and case folder
changed by ``derivative/gdec4/bench.patch``, and its cases made at four
lanes by the generator into ``tests/cases/gdec4`` (Ludington-GDEC testbench
notes, section 9). All 12 runs and the six random-start reset runs pass,
and the workload's meshlets have 60 vertices. The generator refuses a
64-vertex workload at four lanes:

.. code-block:: text

   $ python3 tests/gen_cases.py --lanes 4 --workload-vertices 64
   gen_cases.py: error: workload: a meshlet of 64 vertices takes 67 words at 4 lanes, over the format's 64 (header and parts)

================================  ============================================================
Run                               Result
================================  ============================================================
``make bench-gdec4``              12 of 12 runs pass
``make bench-random-gdec4``       6 of 6 random starts pass
``make model-gdec4``              1,986 checks pass
``make xcheck-gdec4``             16,356 checks after reset, 0 unknown, irq known
``make check-gdec4``              design, bench, coverage and mutants pass at both levels
================================  ============================================================

The first mutant draw at the slice left mutant 107 alive, which keeps a
lane's meshlet entries without vertices, the change that release 1.x's
bench catches as mutant 108. At four lanes the sparse case's meshlets of 5
and 1 vertices no longer let lane 1 set the pace, so the case now takes
LANES + 2 and 1 vertices, and the bench's floor for it is 4,620 symbols per
kcycle at four lanes. The design gives 4,657 and the mutant 4,000. The
survivors left are slice 21 and 109 and top 107, the same changes as release
1.x's survivors slice 21 and 109 and top 104.

5. Not run
==========

The block views of the derivative (LEF and Liberty of ``gdec4``) and their
check against flat timing, and its hand-off, were not built in this pass.
The slice's recorded run (``--record``) was not made, so its record check
fails.
