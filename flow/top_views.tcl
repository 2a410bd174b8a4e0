# ============================================================
# top_views.tcl : routed block abstract and one corner's model
# ============================================================

source flow/levels.tcl

# One corner a session, because a session with several corners gives
# the fast model the slow clock-to-output. The macro takes the top
# module's name, gdec for both gdec and gdec_eco1, gdec4 for gdec4.
set view_level  [expr {[info exists ::env(VIEW_LEVEL)] ? $::env(VIEW_LEVEL) : $::top_level}]
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set view_sdc    [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/${view_level}_func.sdc"}]
set timing_corner [dict get {slow SS typical TT fast FF} $view_corner]
set view_dir build/$view_level

set_thread_count 8
source flow/libraries.tcl

# Slices by their own routed views of the same corner
read_lef     $::slice_dir/$::slice_level.lef
read_liberty $::slice_dir/${::slice_level}_$view_corner.lib

read_db   $view_dir/5_route.odb
read_spef $view_dir/5_route.spef

# ------------------------------------------------------------
# Constraints without port drivers
# ------------------------------------------------------------

# The model's arcs would otherwise count the driving cell of the clock
# ports, which makes hold at the chip look better than it is. The
# block's constraints are read with set_driving_cell ignored, so the
# same file serves the layout and the views.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {
  incr ::ignored_drivers
}
set ignored_drivers 0
set ::clock_tree_built 1
read_sdc $view_sdc
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
puts "Driving cells left out of the views: $ignored_drivers lines of $view_sdc"

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

set module $::top_level
write_timing_model -library_name ${module}_$view_corner -cell_name $module $view_dir/${module}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$module.lef
}
puts "Views of $view_level at $view_corner written to $view_dir"
