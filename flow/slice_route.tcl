# ============================================================
# slice_route.tcl : slice global and detailed routing, fill
# ============================================================

source flow/levels.tcl
set stage_start [clock seconds]
set_thread_count 8
source flow/cts_corners.tcl
source flow/checks.tcl

read_db $::slice_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints constraints/${::slice_level}_func.sdc

set block [ord::get_db_block]

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

# A quarter of each layer is held back for the detailed router's
# detours. M5 also loses the tracks under its straps.
set_global_routing_layer_adjustment M2-M5 0.25

set congestion_report $::slice_dir/4_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
  write_db $::slice_dir/4_groute_failed.odb
  error "global routing left overflow, see $congestion_report: $message"
}

estimate_parasitics -global_routing
timing_summary "global route"

# ------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental

# The kit's LEF gives no antenna rules, so this finds nothing on it, as
# does the check after detailed routing.
repair_antennas -ratio_margin 10

estimate_parasitics -global_routing
timing_summary "repair on global routes"

write_db  $::slice_dir/4_groute.odb
write_def $::slice_dir/4_groute.def
runtime_report "global route" $stage_start

# Detailed routing takes most of the stage, so it starts only from a
# layout that is close to met: within 3% of the period on setup and
# 10 ps on hold.
lassign [scene_slack slow max] setup_worst
lassign [scene_slack slow min] hold_worst_slow
lassign [scene_slack fast min] hold_worst_fast
if {$setup_worst < -25.0 || min($hold_worst_slow, $hold_worst_fast) < -10.0} {
  error [format "timing on global routes too far from met for detailed routing: setup %.1f ps, hold %.1f ps" \
    $setup_worst [expr {min($hold_worst_slow, $hold_worst_fast)}]]
}

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

set route_start [clock seconds]
set drc_report $::slice_dir/5_route_drc.rpt
detailed_route \
  -output_drc           $drc_report \
  -bottom_routing_layer M2 \
  -top_routing_layer    M5 \
  -verbose              1

check_router_markers $drc_report
check_antenna_rules
runtime_report "detailed route" $route_start

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

# Rows of each threshold take fillers of their own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The database and the DEF are written before extraction, which drops
# the router's patches.
write_db      $::slice_dir/5_route.odb
write_def     $::slice_dir/5_route.def
write_verilog $::slice_dir/5_route.v

# ------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------

# The kit has one set of extraction rules. Each scene reads the result
# on its own, so the fast corner's hold sees the same wires as the
# slow corner's setup.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::slice_dir/5_route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::slice_dir/5_route.spef
}

timing_summary "detailed route, extracted"
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 -digits 1
}
report_clock_skew -digits 1
report_design_area

# ------------------------------------------------------------
# Acceptance
# ------------------------------------------------------------

check_macros
check_supplies
check_routed_nets
check_constraints
check_slack
runtime_report "routing" $stage_start
stage_verdict "slice routing"
