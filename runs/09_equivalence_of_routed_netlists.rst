..
   ============================================================
   09_equivalence_of_routed_netlists.rst : routed netlists against the RTL
   ============================================================

==================================================
Run 09: equivalence of the routed netlists and RTL
==================================================

1. Cause
========

The equivalence check of the slice had never passed. Two early runs
reported a difference at the read enable (``ren_in``) of lane 0's first
context memory. The last run, which compared the designs after a reset of 8
cycles, ran out of its 1,800 s budget with 37,436 points undecided. Only that
last run kept its inputs.

Its netlist had been synthesized before a change to reconstruction's vertex
selection (``u_recon.selected_valid`` is missing from its synthesis stages),
while the reference was read from the changed RTL. Run again from any
power-up, the same inputs fail within 4 minutes. The first points that
differ are the next-state inputs of reconstruction's ``head_valid``,
``head_kind`` and ``head_value`` and of the splitter's entry queue, and the
difference reaches ``ren_in`` only 984 cycles into the trace. The same RTL
synthesized again at four lanes proves equal. The difference came from the
stale netlist, and the design was not at fault.

2. Fix
======

The check now claims that every power-up of the netlist behaves as some
power-up of the RTL, so it assumes no reset sequence. The scan enable (and
``scan_mode`` at the top) is held low and the scan outputs are left out of
both designs. Fill and tap instances, which have no pins, are deleted, and
the equivalence checker is told to guess nothing, so any other cell without a
library model is refused. The register files and, at the top, the slices are
compared at their pins. The run is held to 4 threads, 600 s and 8 GB. CI runs
the check on both levels after the flow, and ``make equiv-fault`` shows that
a netlist with one changed gate fails it.

3. Figures
==========

The figures below are for the routed netlists of run 06 on this machine,
except the old check's, which is for the stale four-lane netlist.

==============================  ==============  ==============  ==============
Check                           Result          Wall time       Peak memory
==============================  ==============  ==============  ==============
Slice, old check                no answer       1,389 s         4.4 GB
Slice                           equal           39 s            1.3 GB
Top                             equal           19 s            0.9 GB
Slice, one gate changed         different       3 min 43 s      1.4 GB
Top, one gate changed           different       2 min 5 s       1.0 GB
==============================  ==============  ==============  ==============

Scan shift, the inside of the register files and, at the top, glitches and
clock-domain crossings are not covered by this check.
