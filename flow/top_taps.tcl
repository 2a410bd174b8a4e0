# ============================================================
# top_taps.tcl : tap arrivals of a routed top's H-tree
# ============================================================

source flow/levels.tcl

# For a top that no routing stage of its own reports, such as the ECO 1
# top, which is routed incrementally from the release's database
set view_level [expr {[info exists ::env(VIEW_LEVEL)] ? $::env(VIEW_LEVEL) : "gdec_eco1"}]
set view_dir   build/$view_level

set_thread_count 8
set hardened_views $::slice_dir/$::slice_level
source flow/cts_corners.tcl

read_db $view_dir/5_route.odb
foreach scene {slow fast} {
  read_spef -corner $scene $view_dir/5_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/${view_level}_func.sdc
set_propagated_clock [all_clocks]

report_tap_arrivals $view_dir/tap_arrivals_routed.rpt
