..
   ============================================================
   31_gdec4_gated_rtl.rst : release 2.1 RTL and trial synthesis
   ============================================================

=====================================================================
Run 31: release 2.1's gated banks, compared and synthesized
=====================================================================

1. Change
=========

Release 2.1 adds a third patch to the derivative's sources. It gates every
register bank of 8 or more flip-flops that share a load condition through
``gdec_clock_gate``, with ``scan_en`` as the test enable, and removes the
banks' hold multiplexers. The stream buffer's register file gets gates on
its read and write clocks. Specification section 15 lists the banks.

Two points needed care. ``gdec_skid`` holds its bits outside
``RESET_MASK`` through reset, so its held and cleared bits are separate
banks and reset is not in the held bank's enable (review finding P5). And
the first slice patch wrote its enables as plain expressions: in four-state
simulation, before the reset synchronizer settled, an unknown enable gave
unknown edges that loaded partly known data where release 2.0 kept the
register unknown, so three of 12 runs showed different unknowns at the
top's ports. Every enable is now written as the if statements of the
multiplexer it replaces, from a default of 0.

2. Comparison with release 2.0
==============================

``make compare-gdec4`` runs the 12 runs of the design description on
release 2.0's and release 2.1's sources with a port trace of ``gdec4`` and
its four slices bound into the bench, and compares the traces at every clock
edge from the first cycle of reset. On commit 919c068 (32 s):

.. code-block:: text

   ports 39 of gdec4 and 21 of each slice, 123 traced on clk
   same    +test=workload  (clk 131992, hclk 4705 lines)
   ...
   same    +test=random +seed=1  (clk 169720, hclk 8956 lines)
   PORTS SAME in 12 runs

``make compare-gdec4-fault`` applies one wrong enable to release 2.1, the
skid's held bits loading in reset (finding P5), which passes every bench
run:

.. code-block:: text

   DIFFER  +test=reset_core  (lines of A: clk 253776, hclk 17704)
   DIFFER  +test=reset_min  (lines of A: clk 258934, hclk 18080)
   PORTS DIFFER in 2 of 12 runs, 0 runs failed
   COMPARE FAULT FOUND

Every bench run of the derivative passes on release 2.1 (``make
bench-gdec4``, workload 15,994 symbols per thousand cycles), as do the 6
random starts, the four-state run (16,356 checks, 0 unknown) and Verilator's
lint with release 2.0's 15 warnings and no new one.

3. Trial synthesis
==================

Synthesis of both levels (``make synth-gdec4``, 13 s) gave the figures
below, in the synthesis tool's area with the slice's register files.

=============  ======================  ======================  ===========  ==========
Level          Cells (2.0)             Area um2 (2.0)          Gates        AO32 (2.0)
=============  ======================  ======================  ===========  ==========
gdec4_slice    62,389 (79,850)         13,753.9 (15,431.2)     257 (5)      5,427 (15,844)
gdec4 spine    25,593 (47,606)         5,281.5 (7,095.0)       81 (0)       820 (12,216)
=============  ======================  ======================  ===========  ==========

Flip-flops are 18,025 and 13,711, as in release 2.0. Those synthesized with
a load enable fall from 12,902 to 547 in the slice and from 12,606 to 127 in
the spine, all in banks of fewer than 8. Both levels meet the clock by
synthesis's estimate (0 and 3 ps to spare). The cell counts lie below the
plan's 67,000 and 35,000 because the enable trees that fed the multiplexers
go with them.

4. Not done here
================

The proof of the RTL against release 2.0's is by unit (run 32). The
mutant draws and coverage run with sign-off (run 32).
