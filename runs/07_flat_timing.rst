..
   ============================================================
   07_flat_timing.rst : flat timing of the routed block
   ============================================================

=========================================
Run 07: flat timing of the routed block
=========================================

1. What ran
===========

``make flat-timing`` timed the routed layouts of run 06 (commit 3b54d3f) as
one design. The slice's routed netlist was linked into each of ``u_slice0``
to ``u_slice3`` under the top's routed netlist, the top's SPEF was read once
and the slice's SPEF once under each instance, at SS and at FF. The top's
functional constraints were read with the clock tree built, so every clock
was propagated and the port budgets counted from the flip-flop nearest the
mean clock arrival. Each corner carried the constraints' 5% derates and the
specification's uncertainty. The register files were timed by their typical
view with the slice's 10% derate, so the figures that rest on them are
estimates. The run took 54 to 80 s and 3.3 GB at 8 threads.

The summary ended as below. Every slack is positive, and the run fails only
because check_setup lists the core reset's first synchronizer stage.

.. code-block:: text

   Warning: There is 1 input port missing set_input_delay.
     rst_n
   Warning: There are 2 unconstrained endpoints.
     ahb_htrans[0] (input port that reads nothing, no endpoint)
     u_reset.u_sync.stage1$_DFF_P_/D
   ...
   check_setup: There is 1 input port missing set_input_delay. rst_n
   check_setup: There are 2 unconstrained endpoints. u_reset.u_sync.stage1$_DFF_P_/D

   Run time 54 s, peak memory 3.3 GB
   FLAT TIMING FAIL

2. Slack
========

The worst slacks of the flat design are compared below with those of each
level timed alone in run 06. Every figure is in ps, and TNS is 0 throughout.

=====================  ===============  ===============  ===============
Check                  Slice alone      Top alone        Flat
=====================  ===============  ===============  ===============
Setup, SS              +30.2            +83.6            +30.2
Setup, FF              +255.5           +224.3           +207.5
Hold, SS               +22.5            +24.3            +17.3
Hold, FF               +5.5             +6.5             +0.6
=====================  ===============  ===============  ===============

The worst setup path at SS is the slice's own (``g_lane[2]`` of ``u_slice1``,
``low_c4`` to ``window_c5``), as alone. The worst setup path at FF and the
worst hold path at FF are the AXI ports' (``u_axi.address_line[19]`` to
``axi_araddr[26]``, and ``axi_rlast`` to ``u_axi.beat_last``). Flat, the mean
clock arrival takes in the slices' flip-flops as well as the spine's, and the
port budgets count from ``u_slice3/g_lane[2].u_lane.difference_c5[1]``, a
flip-flop behind a lane's clock gate. Its clock arrives 4.0 ps before the
mean of the spine's 12,986 flip-flops at FF (4.2 ps at SS), and its clock
path shares only the trunk up to ``clock_root`` with the AXI stations, so
little common-path credit is left (11.7 ps on the setup path, none on the
hold path). Both cost the AXI ports slack against the
top timed alone, where the hold path kept +5.2 ps when timed in the same way
with the slice's views. Sign-off reads the layout flat, so its port budgets
count from the same mean.

``hclk`` keeps +594.6 ps of setup at SS and +8.3 ps of hold at FF.

3. Boundaries
=============

The worst slacks across each boundary between the spine and a slice are
listed below, in ps. A boundary path starts at a register on one side,
passes the slice's pins and ends at a register on the other side.

========  ==============  =========  ========  =======  =======
Slice     Direction       Endpoints  Setup SS  Hold FF  Hold SS
========  ==============  =========  ========  =======  =======
u_slice0  spine to slice  91         +352.5    +59.5    +134.6
u_slice0  slice to spine  548        +223.2    +36.9    +74.8
u_slice1  spine to slice  91         +396.8    +56.9    +129.7
u_slice1  slice to spine  548        +266.6    +33.0    +72.5
u_slice2  spine to slice  91         +357.0    +56.8    +130.0
u_slice2  slice to spine  548        +324.4    +15.0    +43.3
u_slice3  spine to slice  91         +360.0    +60.6    +138.7
u_slice3  slice to spine  548        +340.1    +12.3    +43.6
========  ==============  =========  ========  =======  =======

Hold is clean across every boundary at both corners. The least margin is on
the north slices' outputs into the spine's stations. On the worst of them,
``u_slice3/vtx_data[6]`` to ``u_station3.entries[2][6]``, the station's clock
arrives 43 ps after the slice's port flip-flop at FF, against 61 ps of data
path (the flip-flop, an inverter and an AO32). Each of the 91 slice inputs
other than ``clk``, ``scan_en`` and ``scan_in``, which no spine register
drives, ends at one port flip-flop.

4. Constraints against the flat design
======================================

Each of the 84 object queries on the constraints' own lines matched, and
each of the six exceptions (the bound and hold exclusion of ``rst_n`` and of
both crossings) covers paths. The top's constraints time the slices by their
views, so they lack the slice's 10% derate on the register files, which the
script sets as the slice's constraints do.

``rst_n`` has no input delay, because its paths are bounded by
``set_max_delay -ignore_clock_latency``. check_setup therefore lists the port
and the synchronizer's first stage, although the bound is met. The standard
timer lists both in the same way with the top alone, so the flat run is not
the cause, and sign-off's check of constrained endpoints, which asks for a
clean check_setup, can be expected to fail on them too. With ``set_input_delay 0 -clock clk [get_ports rst_n]`` beside the
bound, in a scratch copy of the constraints, the run gave FLAT TIMING PASS
with the same slacks. The committed constraints are unchanged.

``ahb_htrans[0]`` is listed as an unconstrained endpoint by the router's own
check_setup. The port reads nothing, as the sign-off configuration allows,
so the script shows it and does not fail it.

The annotation report lists 756 drivers without parasitics. None drives a
load. They are 452 CON and 4 SN outputs of full adders and 300 read-data bits
of the register files that the design does not use, 75 in each slice.

5. Checks seen to fail
======================

The script was run once on each of the bad inputs below. Each run ended with
FLAT TIMING FAIL for the cause given.

===========================================  ================================================
Input                                        Result
===========================================  ================================================
clk at 700 ps, hold uncertainty 5 ps         Setup at SS -103.1 ps, TNS -178,036.7 ps on
                                             4,266 endpoints, and every printed hold path
                                             flagged for its 5 ps uncertainty
Slice SPEF missing                           Input missing, stopped before loading
Slice SPEF cut after 39,963 of 74,379 nets   136,664 loaded drivers without parasitics,
                                             hold at FF -29.5 ps, four boundaries failing
===========================================  ================================================

6. Not checked
==============

Scan shift mode was not timed flat, and neither was the typical corner. Slew,
capacitance, fanout and pulse width were not checked. Couplings in the SPEF
were taken as capacitance to ground, so no crosstalk is counted. The 5%
derates were taken from the constraints as they stand and not checked
separately. The run used the router's timer, not sign-off's.
