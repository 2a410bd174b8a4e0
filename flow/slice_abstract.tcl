# ============================================================
# slice_abstract.tcl : slice LEF abstract and timing model of one corner
# ============================================================

# One corner a session, named by the environment, because a session
# with several corners gives the fast model the slow clock-to-output.
source flow/levels.tcl
set view_corner   [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set timing_corner [dict get {slow SS typical TT fast FF} $view_corner]

set_thread_count 8
source flow/libraries.tcl

read_db $::slice_dir/2_place.odb

# The model's arcs would otherwise count the driving cell of the
# clock port, which makes hold at the top look better than it is.
set view_without_drivers 1
read_sdc constraints/${::slice_level}_func.sdc

estimate_parasitics -placement

write_timing_model -library_name ${::slice_level}_$view_corner $::slice_dir/${::slice_level}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::slice_dir/$::slice_level.lef
}
