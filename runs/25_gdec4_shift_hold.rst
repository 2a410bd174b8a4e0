..
   ============================================================
   25_gdec4_shift_hold.rst : shift-mode hold of scan_en, gdec4
   ============================================================

===================================================
Run 25: shift-mode hold of scan_en in the gdec4 top
===================================================

1. Miss
=======

Run 24's flat timing of the derivative failed one endpoint in shift mode.
``scan_en`` reached the SE pin of ``u_regfile.hreadyout``, the last
flip-flop of chain 19 on hclk, 2.3 ps too early at FF. The same path in
release 1.1 (run 21, endpoint ``u_regfile.hresp``) passed with 1.0 ps.
Flat timing gives ``scan_en`` 0 ps early from the mean hclk arrival, which
is the reference flip-flop's clock pin, so the check compares the port
buffer's delay with the capture clock's lateness against that reference.

The table below takes both paths apart, in ps at FF, from
``flat_timing_shift_paths.rpt`` of each run.

=====================================  ============  ==========
Part of the path                       Release 1.1   gdec4
=====================================  ============  ==========
Reference clock arrival                86.1          92.6
Capture clock arrival                  93.7          102.6
Capture later than reference           7.6           10.0
Port buffer and wire to the SE pin     22.7          19.9
Library hold time                      4.1           2.2
Slack, with 10 ps uncertainty          +1.0          -2.3
=====================================  ============  ==========

The derivative's data path is 2.8 ps shorter, because its worst endpoint
sits beside the port buffer (0.9 ps of wire, against 5.2 ps to release
1.1's worst). Its capture leaf arrives 2.4 ps later against the reference.
The smaller hold time gives 1.9 ps back. Together that is 3.3 ps.

2. Cause
========

Both modes' constraints hold ``scan_en`` by case analysis, at 0 in
functional mode and at 1 in shift mode. No repair in the flow therefore
times a path from the port into an SE pin, and the margin of these paths
is whatever placement leaves. Release 1.1's +1.0 ps was not repaired
either.

3. Fix
======

The derivative's top routing now reads the shift constraints as a second
timing mode beside the functional one, with ``scan_en`` released on hclk,
0 ps early and 2,000 ps late from the mean arrival, as flat timing gives
it. Its setup is left out, because that budget counts from hclk and the
core clock's SE pins are crossings there. Hold repair on global routes
then sees every shift-mode path of the top, the chain's SI paths included.
The setting is ``SHIFT_HOLD_REPAIR`` of the routing stage, which the
Makefile sets for ``gdec4`` alone. Release 1.x's top is frozen and keeps
the routing that it was signed off with.

The repair added 3 buffers, and the hold buffers' share of the top stayed
at 3.98% (3.97% in run 24). From ``build/gdec4/route.log``:

.. code-block:: text

   Shift mode hold at FF after repair on global routes: WNS 7.9 ps, TNS 0.0 ps (0 ends)
   Timing after detailed route, extracted at slow: setup WNS 41.7 ps, hold WNS 23.0 ps
   Timing after detailed route, extracted at fast: setup WNS 214.8 ps, hold WNS 7.3 ps
   Shift mode hold at FF, extracted: WNS 7.3 ps, TNS 0.0 ps (0 ends)

4. Result
=========

Flat timing (``make flat-timing-gdec4``) of the new top, in ps:

==================================  =========  =========
Figure                              Run 24     Run 25
==================================  =========  =========
Functional setup, SS                +17.8      +17.8
Functional hold, FF                 +6.3       +6.3
Shift setup, SS                     +308.6     +308.1
Shift hold, FF                      -2.3       +6.3
scan_en to spine SE pins, hclk, FF  -2.3       +20.9
scan_en to spine SE pins, clk, FF   +28.6      +42.4
==================================  =========  =========

The shift-mode hold at FF is now set by the same path inside a slice as the
functional mode's. ``scan_en`` into chain 19 has +20.9 ps beyond the 10 ps
uncertainty and the 5% derate, on extracted wires. That is more than the
repair's 6 ps margin, which covers the change from global routes to
extraction (0.6 ps on this top). The boundary table passed in both modes.

Release 1.x's top was routed again with the changed script, and its DEF
kept its SHA-1, ``0b587df4b9dca386859b2d206ea766e6d6313c0e``. Its routing
stamp covered the same outputs, so ECO 1's stage did not run again.
