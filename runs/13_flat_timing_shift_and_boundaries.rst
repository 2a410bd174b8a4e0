..
   ============================================================
   13_flat_timing_shift_and_boundaries.rst : shift-mode flat timing
   ============================================================

==================================================================
Run 13: flat timing in both modes and the table of boundary paths
==================================================================

1. What ran
===========

The layouts are those of main at commit eddcccc. The routed slice came from
that commit's clean run, and the top was built again from it with
``make flow-top`` (its route stage ended at +94.3 ps of setup at SS and +7.3 ps
of hold at FF, and its taps within 1.8 ps). ``make flat-timing`` then timed
the spine and the four slices as one design, once in each mode, with the
routed netlists, the top's SPEF and the slice's SPEF under each instance, at
SS and FF, with 5% OCV and the specification's uncertainty. The functional
session took 23 s and 3.2 GB, the shift session 36 s and 4.3 GB, at 8 threads.
``make handoff`` ran the same timing again and collected the views.

Shift mode was timed from ``constraints/gdec_shift.sdc`` as it stands. Every
clock runs at 10 ns, ``scan_en``, ``scan_mode``, ``rst_n`` and ``hresetn``
are held at 1, and every port has 2,000 ps of its period. Its 67 object
queries all matched, its four crossing exceptions each cover paths, no loaded
driver lacks parasitics, and check_setup is clean. The clock gates pass the
clock with their SE pin held at 1, so no register behind a lane's gate is
left unclocked. No constraint file was changed.

Both modes hold ``scan_en`` constant, so its wires from the port through the
spine into each slice were timed in neither. In shift mode the script now
releases it after the mode's own slack and times it from the port to every
SE pin, with the budget of every other input in that mode (2,000 ps late and
0 ps early from the mean clock arrival). The register file's chain shifts on
``hclk``, whose SE pins are timed against ``hclk`` in a pass of their own,
because the bound of one core period on the crossings would otherwise catch
them.

A boundary path now also counts a block port whose wire runs through the
spine, so the scan chains' ends (``scan_in`` into each slice, ``scan_out``
out of it) and, in shift mode, ``scan_en`` are part of the boundary rows.

2. Slack by mode and corner
===========================

The worst slacks of the flat design are listed below in ps. TNS is 0 and no
endpoint fails in any of them.

======  ======  =========  ========  ===============================================
Mode    Corner  Setup WNS  Hold WNS  Worst setup path
======  ======  =========  ========  ===============================================
func    SS      +13.5      +21.4     ``rst_n`` to ``vtx_valid``, the reset bound
func    FF      +225.2     +6.1      ``rst_n`` to ``vtx_valid``
shift   SS      +261.9     +21.4     ``u_command0.command_abort`` to
                                     ``u_axi.line_low[10]``, the crossing bound
shift   FF      +521.9     +6.1      the same
======  ======  =========  ========  ===============================================

The worst hold path at FF is the same in both modes: the scan link from
``u_slice2/g_lane[1].u_lane.state_c4[36]`` to ``state_c4[29]``, QN straight
to SI. Holding ``scan_en`` and ``scan_mode`` changes neither the clock tree
nor any arc of the scan flip-flops, so every register path keeps its hold
slack in shift mode. Shift mode differs in its period and its port budgets,
and its worst setup paths are the two crossings, which keep the functional
bound of 833.3 ps. The figures of the functional mode equal those of run 11.

The table below gives the scan enable's worst slacks in ps, with the number
of SE pins of each part and the number of them that ``scan_en`` reaches.

=====  ========  =======  =========  ========  =======
Clock  Reaches   SE pins  Endpoints  Setup SS  Hold FF
=====  ========  =======  =========  ========  =======
hclk   spine     708      708        +7127.9   +1.2
clk    spine     12,986   12,986     +6943.7   +37.1
clk    u_slice0  14,930   14,930     +6287.3   +303.1
clk    u_slice1  14,930   14,930     +6436.9   +241.7
clk    u_slice2  14,930   14,930     +6500.1   +212.0
clk    u_slice3  14,930   14,930     +6518.6   +204.7
=====  ========  =======  =========  ========  =======

Each slice's 14,930 SE pins are those of its 14,926 scan flip-flops and its
four clock gates. The register file's SE pins keep only 1.2 ps of hold at FF,
because one port buffer (24 ps) is all that lies between ``scan_en`` and
them, and their own clock arrives 11 ps after the mean that the budget's
early edge counts from.

3. Boundaries
=============

The table below is ``build/gdec/flat_boundaries.rpt``. Each row is the worst
path across the pins of one slice in one direction, in ps.

======  ========  ==============  =========  =======  ========
Mode    Slice     Direction       Endpoints  Hold FF  Setup SS
======  ========  ==============  =========  =======  ========
func    u_slice0  spine to slice  95         +49.7    +231.2
func    u_slice0  slice to spine  552        +50.2    +177.1
func    u_slice1  spine to slice  95         +48.2    +257.9
func    u_slice1  slice to spine  552        +45.0    +160.6
func    u_slice2  spine to slice  95         +46.0    +237.0
func    u_slice2  slice to spine  552        +15.9    +250.3
func    u_slice3  spine to slice  95         +48.4    +288.1
func    u_slice3  slice to spine  552        +15.8    +211.0
shift   u_slice0  spine to slice  15,025     +49.7    +6287.3
shift   u_slice0  slice to spine  552        +50.2    +7586.2
shift   u_slice1  spine to slice  15,025     +48.2    +6436.9
shift   u_slice1  slice to spine  552        +45.0    +7532.3
shift   u_slice2  spine to slice  15,025     +46.0    +6500.1
shift   u_slice2  slice to spine  552        +15.9    +7584.0
shift   u_slice3  spine to slice  15,025     +48.4    +6518.6
shift   u_slice3  slice to spine  552        +15.8    +7544.7
======  ========  ==============  =========  =======  ========

Hold is clean across every boundary in both modes, at +15.8 ps at worst. The
worst hold paths, the same in both modes, are listed below.

========  ==============  ======================================================
Slice     Direction       Worst hold path at FF
========  ==============  ======================================================
u_slice0  spine to slice  ``u_reset.slice_rst_n[0]`` to ``u_slice0/reset_n``
u_slice0  slice to spine  ``u_slice0/vtx_data[113]`` to
                          ``u_station0.entries[3][113]``
u_slice1  spine to slice  ``u_station1.str_data[49]`` to
                          ``u_slice1/str_data_q[49]``
u_slice1  slice to spine  ``u_slice1/sts_done`` to ``u_station1.done``
u_slice2  spine to slice  ``u_station2.cfg_abort`` to ``u_slice2/cfg_abort_q``
u_slice2  slice to spine  ``u_slice2/vtx_data[117]`` to
                          ``u_station2.entries[0][117]``
u_slice3  spine to slice  ``u_reset.slice_rst_n[3]`` to ``u_slice3/reset_n``
u_slice3  slice to spine  ``u_slice3/vtx_data[72]`` to
                          ``u_station3.entries[3][72]``
========  ==============  ======================================================

The worst setup paths into a slice start at ``scan_in`` in functional mode,
whose budget there is 167 ps, and at ``scan_en`` in shift mode. Out of a
slice they end at ``u_stationN.vtx_ready`` (``u_slice0`` and ``u_slice1``)
or at ``scan_out`` in functional mode, and at ``scan_out`` in shift mode.
Run 11 counted register paths alone, with 91 endpoints into a slice and 548
out of it, so its setup into a slice (+382.0 to +398.7 ps) is not comparable
with the rows above. Its hold figures are the same.

4. Checks seen to fail
======================

``make flat-timing FLAT_SPEF_FAULT=htree_tap_u_slice2_out:50000`` timed a copy
of the top's SPEF with 50 kohm added at the driver of the H-tree's tap net into
``u_slice2/clk``. That delays the slice's clock by 60 to 80 ps at FF, so the
spine's stations launch into it too early. Its reports went to
``build/gdec/flat_fault``, and the target ended as below.

.. code-block:: text

   FF   hold at FF, all clocks: WNS -32.6 ps, TNS -967.0 ps on 48 endpoints
   FF   u_slice2, spine to slice: hold slack -32.6 ps at FF
   ...
   func, u_slice2, spine to slice: hold FF slack -32.6 ps
   shift, u_slice2, spine to slice: hold FF slack -32.6 ps
   BOUNDARY TIMING FAIL

   FLAT TIMING func SS PASS
   FLAT TIMING func FF FAIL
   FLAT TIMING shift SS PASS
   FLAT TIMING shift FF FAIL
   BOUNDARY TIMING FAIL

``u_slice2``'s hold into the slice fell from +46.0 to -32.6 ps at FF and its
hold out of the slice rose from +15.9 to +77.6 ps. A first try with 20 kohm
left +11.1 ps and passed. The boundary table was also built from the
functional rows alone, and failed with one ``no row, so no path`` line for
each of the eight shift rows, and from a copy of the rows cut after 300
bytes, where it failed on the line that it could not read.

5. Hand-off
===========

``make handoff`` ran the flat timing, found no failure, and wrote 22
files and ``MANIFEST`` to ``build/handoff``. The manifest gives each file's
size and SHA-256 under the commit, and replaces ``SHA1SUMS``. Plain ``make``
in a fresh clone of commit f35f70c built both levels from synthesis to the
hand-off in 6 min 21 s, with the same flat figures and boundary table. Its
netlists, SPEF, SDC, LEF and Liberty carry the same SHA-256 as those above.
The GDS files and the two summaries differ only in their dates and run times.

Each level hands over one SPEF. The kit's rules file,
``platforms/asap7/rcx_patterns.rules``, holds one density model
(``DensityRate 1 0``, ``DensityModel 0``), and the route stage of each level
extracts once with it and times both corners from that file. The sign-off
command's own extraction of the slice wrote ``SS.spef``, ``TT.spef`` and
``FF.spef`` of the same SHA-256. The manifest's comment line says so.

6. Not checked
==============

The typical corner was not timed flat. ``scan_en`` was timed against the
shift clock only, because the specification has no capture mode, and its
budget of 2,000 ps is the shift budget of the other inputs, not a figure
that the specification gives for it. The scan enable's +1.2 ps of hold at the
register file is positive but thin. Slew, capacitance, fanout and pulse width
were not checked flat, couplings were taken as capacitance to ground, and the
router's timer was used, not sign-off's. Paths that touch the register files
rest on their typical view and are estimates. The handed-over constraints
still hold ``scan_en`` constant in both modes.
