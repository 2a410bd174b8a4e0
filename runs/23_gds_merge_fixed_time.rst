..
   ============================================================
   23_gds_merge_fixed_time.rst : GDS merge with a fixed header time
   ============================================================

==================================================
Run 23: GDS merge with a fixed header time
==================================================

1. Cause and fix
================

The GDS merge wrote the time of writing into the library header (BGNLIB)
and into every structure (BGNSTR). A GDS merged again from the same routed
DEF was therefore a new file, and in run 19 the top's levels check found no
run that had judged the slice's GDS.

KLayout's GDS writer offers only the time of the run or zeros, which are no
valid date. The merge now writes zeros and then sets 2000-01-01 00:00:00 as
the creation and modification time of the library and of every structure,
from one constant (``FIXED_TIME``) in ``flow/gds_merge.py``. It walks every
record of the written file to do so, and fails, removing the file, on a
record it cannot read. On a merged slice GDS cut after 1,000 bytes it
stopped as below.

.. code-block:: text

   error: build/run23/truncated.gds: broken record at byte 976

2. Runs
=======

The merges ran the command line of the GDS rule in the make include under
``tools/``, with the same LEF and GDS files, on the routed DEFs of release
1.x in an existing build folder (read only, the slice's DEF with SHA-1
518b035 as in run 19), and wrote to a folder of their own. The slice merge is shown below, and the top took the
slice's LEF and the GDS of the merged slice.

.. code-block:: text

   python3 flow/gds_merge.py --tech $PLATFORM/KLayout/asap7.lyt \
     --def gdec_slice/5_route.def \
     --lef $PLATFORM/lef/asap7_tech_1x_201209.lef \
     --lef $PLATFORM/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $PLATFORM/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
     --lef $PLATFORM/lef/fakeregfile_64x64.lef --lef $PLATFORM/lef/fakeregfile_128x64.lef \
     --gds $PLATFORM/gds/asap7sc7p5t_28_L_220121a.gds \
     --gds $PLATFORM/gds/asap7sc7p5t_28_SL_220121a.gds \
     --allow-empty 'fakeregfile_.*' --out slice_1.gds

Each level was merged twice, the second merge starting 2 min 53 s after the
first (slice at 14:55:25 and 14:58:18 UTC, top at 14:56:00 and 14:58:57).
The second top read the second slice GDS. A slice merge took 34 to 40 s and
467 MB, a top merge 78 to 80 s and 853 MB. The SHA-256 of the results are
listed below.

.. code-block:: text

   fa79e5d17bf7759a611626f384efdee04dd0b5e8fb26650994e085319bce3aed  slice_1.gds
   fa79e5d17bf7759a611626f384efdee04dd0b5e8fb26650994e085319bce3aed  slice_2.gds
   368691baae6efec18df10db4ea4a9d48528d8c52b4321f0c0083123787727e81  top_1.gds
   368691baae6efec18df10db4ea4a9d48528d8c52b4321f0c0083123787727e81  top_2.gds

The top with ECO 1 was merged once in the same way from its own routed DEF
(``4a49000a...``).

3. Comparison with the previous merge
=====================================

Every merged file was read record by record against the GDS that the
previous merge had written from the same DEF. A digest over all records,
with the 24 time bytes of each BGNLIB and BGNSTR record set to zero, is the
same for both files, so the files hold the same records in the same order
and differ in their times only. Every BGNLIB and BGNSTR record of the new
files holds 2000-01-01 00:00:00 for both times. KLayout's layout comparison
(``LayoutDiff``, every cell, layer, shape, text and instance) found no
difference. On a slice GDS from which one M1 path had been removed it
reported that path as its one difference.

The following table compares the previous merge with the new one. Bytes
apart counts the bytes that differ between the two files, all of them in
time records, and layout diff the differences that KLayout found.

==========  ==========  =========  ===========  ===========  ===================  ===================
Level       Records     Shapes     Bytes apart  Layout diff  Time before          Time after
==========  ==========  =========  ===========  ===========  ===================  ===================
gdec_slice  10,228,201  671,026    2,088        0            2026-12-23 23:12:58  2000-01-01 00:00:00
gdec        20,621,954  1,293,317  2,232        0            2026-12-24 02:20:55  2000-01-01 00:00:00
gdec_eco1   20,651,564  1,295,908  2,232        0            2026-12-24 04:09:31  2000-01-01 00:00:00
==========  ==========  =========  ===========  ===========  ===================  ===================

The slice has 173 structures and each top 185. The sizes are unchanged
(91,138,732, 186,675,478 and 186,926,726 bytes).

4. Release 1.x
==============

The layouts of release 1.0 and 1.1 are unchanged, but their GDS files change
in the header times. A file merged by this flow is a file that no sign-off
run has judged, so release 1.x must be signed off again on the GDS files of
the fixed time, at every level. After that a merge made again from the same
DEF gives the judged file.

The make rules themselves were not run, because the merges read the routed
DEFs from another build folder. The merges of the derivative gdec4 and the
sign-off command were not run in this run.
