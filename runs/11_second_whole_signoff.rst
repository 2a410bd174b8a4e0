..
   ============================================================
   11_second_whole_signoff.rst : second whole sign-off of both levels
   ============================================================

================================================
Run 11: second whole sign-off run of both levels
================================================

1. Result
=========

Both levels were built again from commit 52f104d, with the port buffers and
stage checks of run 08, the slice's supply pins in 2.16 um pieces and the
denser top mesh of run 10, and then signed off one after the other. The bench
of commit 34808d8 keeps the RTL's assertions off until both resets have
reached every register. The verdicts are given below.

.. code-block:: text

   SIGNOFF PASS gdec_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN gdec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The one open item at the top is the locked throughput goal of 15,840 symbols
per thousand cycles, which holds only at LANES = 4 (signoff/pending). Both
runs wrote their figures to runs/signoff.csv with --record. The slice took 29
minutes and the top 34, of which DRC took 10.

A first run of the slice failed its electrical check only because the pending
row for its port buffers was still listed after the buffers were added. The
row was removed and the run repeated.

2. Figures
==========

The figures below come from the two runs' reports, with 5% OCV and the
locked uncertainty, beside those of run 10.

========================================  ==============  ==============  ==============  ==============
Figure                                    Slice, run 10   Slice, run 11   Top, run 10     Top, run 11
========================================  ==============  ==============  ==============  ==============
Setup slack, func, SS                     +34.0 ps        +17.7 ps        +87.8 ps        +103.7 ps
Hold slack, func, SS                      +22.7 ps        +24.5 ps        +23.5 ps        +22.1 ps
Hold slack, func, FF                      +5.2 ps         +6.1 ps         +6.4 ps         +7.1 ps
gatesim runs passed                       0 of 20         22 of 22        0 of 20         22 of 22
Ports without a buffer                    29              0               21              0
Static drop, VDD                          0.77%           0.73%           29.8%           0.79%
Static drop, VSS                          0.71%           0.80%           30.8%           0.69%
Power on the workload, TT                 150.7 mW        150.5 mW        633.6 mW        632.8 mW
Cell area                                 10,944 um2      10,907 um2      8,832 um2       8,872 um2
Lines / branches covered                  98.6 / 98.1%    100 / 99.7%     98.9 / 98.3%    99.9 / 99.6%
Mutants caught, general / control         26 / 17         28 / 17         28 / 16         29 / 18
========================================  ==============  ==============  ==============  ==============

The static drops of the two levels add up to at most 1.52% on VDD and 1.49%
on VSS, within the specification's 3%. The slice's setup slack fell because
the port buffers moved lane 0's adaptation logic in placement. Its port paths
keep 159 ps of setup at SS and 18 ps of hold at FF.

The project's own scripts were run on the same layouts and passed. The table
below gives their main figures.

========================================  ====================================
Script                                    Figure
========================================  ====================================
Flat timing, SS / FF                      setup +13.5 ps, hold +6.1 ps
Worst boundary hold at FF                 +15.8 ps, u_slice3 to the spine
Clock report, SS                          insertion 511.1 ps, skew 25.4 ps in
                                          a slice and 27.3 ps across, taps
                                          within 1.8 ps
Register-file clock advance at FF         45.6 to 60.2 ps
Hold buffers, slice / spine               2.48% / 3.25% of cell area
SLVT share, slice / spine                 9.91% / 1.10% of cells
Scan flush                                every chain of both netlists
Four-state run                            no unknown control output
Equivalence with the RTL                  both levels proved equal
========================================  ====================================

The clock report was also seen to fail on bad inputs. With a copy of the
top's netlist in which u_slice1's tap buffer (BUFx8_ASAP7_75t_SL) was swapped
for a delay cell (HB4xp67_ASAP7_75t_SL), the tap arrivals spread by 33.4 ps
at SS against the 15 ps limit, and the report ended in CLOCK REPORT FAIL. With
a missing SPEF it reported the input as unread and failed.

3. Not checked
==============

The DRC deck ran on 45 of the slice's 225 windows and 217 of the top's 1,085,
as the command draws them. The register files have no layout and only a
typical timing view, so power, drop and every path that touches them are
estimates. The top was timed by the slice's Liberty views in sign-off and
flat only by the project's script. The register-file clock advance at FF is
0.6 ps above its limit.
