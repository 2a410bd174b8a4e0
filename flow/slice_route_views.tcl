# ============================================================
# slice_route_views.tcl : routed slice abstract and one corner's model
# ============================================================

# One corner a session, named by the environment, because a session
# with several corners gives the fast model the slow clock-to-output.
source flow/levels.tcl
set view_corner   [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set timing_corner [dict get {slow SS typical TT fast FF} $view_corner]

set_thread_count 8
source flow/libraries.tcl

# The routed slice by default. The top can start early from the views
# of the clock tree stage (VIEW_SOURCE=3_cts), whose wires are
# estimates.
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "5_route"}]
read_db $::slice_dir/$view_source.odb
if {$view_source eq "5_route"} {
  read_spef $::slice_dir/5_route.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The model's arcs would otherwise count the driving cell of the clock
# port, which makes hold at the top look better than it is. Behind the
# tree the port budgets count from the flip-flops' mean arrival.
set view_without_drivers 1
set ::clock_tree_built   1
read_sdc constraints/${::slice_level}_func.sdc

write_timing_model -library_name ${::slice_level}_$view_corner $::slice_dir/${::slice_level}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::slice_dir/$::slice_level.lef
}

# The latency from the clock pin to the flip-flops, which the top's
# tree balances its own sinks against.
set pins [all_registers -edge_triggered -clock_pins]
set sum   0.0
set count 0
foreach pin $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
}
set latency [expr {$sum / $count}]
set channel [open $::slice_dir/clock_latency_$view_corner.txt w]
puts $channel [format "%.2f" $latency]
close $channel
puts [format "Slice clock latency at %s: %.1f ps mean over %d flip-flops" $view_corner $latency $count]
