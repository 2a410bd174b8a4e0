# ============================================================
# levels.tcl : names and build folders of the two levels
# ============================================================

# Release 1.x runs with the defaults. The four-lane derivative sets
# LEVEL_SLICE=gdec4_slice and LEVEL_TOP=gdec4.
set slice_level [expr {[info exists ::env(LEVEL_SLICE)] ? $::env(LEVEL_SLICE) : "gdec_slice"}]
set top_level   [expr {[info exists ::env(LEVEL_TOP)] ? $::env(LEVEL_TOP) : "gdec"}]
set slice_dir   build/$slice_level
set top_dir     build/$top_level
