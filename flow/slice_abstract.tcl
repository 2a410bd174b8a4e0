# ============================================================
# slice_abstract.tcl : slice LEF abstract and timing model of one corner
# ============================================================

# One corner a session, named by the environment, because a session
# with several corners gives the fast model the slow clock-to-output.
set view_corner   [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set timing_corner [dict get {slow SS typical TT fast FF} $view_corner]

set_thread_count 8
source flow/libraries.tcl

read_db build/gdec_slice/2_place.odb

# The model's arcs would otherwise count the driving cell of the
# clock port, which makes hold at the top look better than it is.
set view_without_drivers 1
read_sdc constraints/gdec_slice_func.sdc

estimate_parasitics -placement

write_timing_model -library_name gdec_slice_$view_corner build/gdec_slice/gdec_slice_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/gdec_slice/gdec_slice.lef
}
