..
   ============================================================
   10_first_whole_signoff.rst : first whole sign-off of both levels
   ============================================================

===============================================
Run 10: first whole sign-off run of both levels
===============================================

1. Result
=========

The sign-off command (1.6d) ran every check on the routed layouts of run 06,
first on the slice and then on the top, from commit 5f5159a. Both levels
failed. The table below lists the checks that did not pass.

==========  ============  =====================================================
Level       Check         Finding
==========  ============  =====================================================
gdec_slice  gatesim       0 of 20 runs pass from the random and all-ones starts
gdec_slice  electrical    29 slice inputs meet logic without a buffer (pending)
gdec_slice  record        no row in runs/signoff.csv yet
gdec        structure     axi_araddr[6:0] constant and not listed
gdec        gatesim       0 of 20 runs pass from the random and all-ones starts
gdec        electrical    21 AHB inputs meet logic without a buffer
gdec        ir            29.8% drop on VDD and 30.8% on VSS, limit 2.0%
gdec        levels        the slice's own run failed
gdec        goals         locked 15,840 symbols per kcycle at LANES = 4 (pending)
gdec        record        no row in runs/signoff.csv yet
==========  ============  =====================================================

Every other check passed, among them bench, coverage (98.9% of lines and
98.3% of branches at the top), mutants, equiv, rtl, crossings, slack, clocks,
sdc, constrained, routing, lvs and drc. The slice took 26 minutes and the top
55, of which the top's DRC took 26.

2. Diagnosis
============

Gate-level runs. The bench judged the design from time 0, so the RTL's
assertions fired before the reset had reached the registers that they read.
In the slice's run the station's no_overflow assertion failed at time 0 from
seeds 2 and 3, and the register file model's same-edge check failed from the
all-ones start. The bench now keeps the assertions off until both resets have
reached every register (tb/README.rst).

Port buffers. Neither level buffered its inputs. The place stages now buffer
every switching port (run 08).

IR drop. The drop analysis feeds a hardened block's power into the middle of
each of its supply pin shapes. The slice's pins were its 32 M5 straps of each
net, each as tall as the slice, so each slice's 150.7 mW entered the top's
grid at 64 points on one line across the slice's centre, 6.5 mA a point. The
worst node was the centre of u_slice1 at 0.492 V. The current report showed
the current running along each M5 strap from the nearest M6 crossing, 3.7 um
away, and then through single M5 to M6 via arrays. A second fault showed at
the spine's north end, where the last M8 strap lay 23 um short of the core.

The router's drop analysis was run on scratch copies of the top with the
same instance powers and feed points. The table below gives its worst VDD
drop for each change.

================================================================  ==========
Change                                                            VDD drop
================================================================  ==========
None (the run's layout)                                           29.8%
Slice pins cut into 10.8 um pieces at the M6 pairs                7.0%
Pins in 2.16 um pieces, M8 and M9 every 21.6 um                   2.1%
Pins in 2.16 um pieces, M6 every 5.4, M7 10.8, M8 and M9 21.6 um  0.8%
================================================================  ==========

The slice's supply pins are now cut into 2.16 um pieces (flow/slice_pdn.tcl),
which spreads each strap's current along its length as the rows draw it, and
the top's mesh is denser: M6 pairs every 6.48 um (a multiple of 2.16 um, so
every piece meets a strap pair at its centre), M7 every 10.8 um and M8 and M9
every 21.6 um (flow/top_pdn.tcl). The slice's own drop was 0.77% on VDD and
0.71% on VSS, within its 1.0%.

3. Figures
==========

The figures below come from the two runs' reports.

========================================  ==============  ==============
Figure                                    gdec_slice      gdec
========================================  ==============  ==============
Synthesized cells                         63,464          47,519
Setup slack, func, SS                     +34.0 ps        +87.8 ps
Hold slack, func, FF                      +5.2 ps         +6.4 ps
Power on the workload, TT                 150.7 mW        633.6 mW
Static drop, VDD / VSS                    0.77 / 0.71%    29.8 / 30.8%
Clock skew / port skew                    n/a             12.0 / 4.3 ps
DRC, judged rules                         0               0
Router markers                            0               0
========================================  ==============  ==============

4. Not checked
==============

The DRC deck ran on 45 of the slice's 225 windows and 217 of the top's 1,085,
as the command draws them. The register files have no layout and were taken as
their LEF pins, so power, drop and every path that touches them are
estimates. The top was timed with the slice's Liberty views, not flat.
