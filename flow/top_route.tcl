# ============================================================
# top_route.tcl : block global and detailed routing, fill
# ============================================================

source flow/levels.tcl
set stage_start [clock seconds]
set_thread_count 8
set hardened_views $::slice_dir/$::slice_level
source flow/cts_corners.tcl
source flow/checks.tcl

read_db $::top_dir/3_cts.odb
set ::clock_tree_built 1

# Repair sees shift mode only where SHIFT_HOLD_REPAIR is set, so the
# functional constraints then go into a mode of their own.
set shift_hold [expr {[info exists ::env(SHIFT_HOLD_REPAIR)] && $::env(SHIFT_HOLD_REPAIR)}]
if {$shift_hold} {
  set_mode func
}
read_constraints constraints/${::top_level}_func.sdc

set block [ord::get_db_block]

# Signals and the clock's trunk and H-tree stop at M7. M8 and M9 carry
# only the supply mesh.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

# A quarter of each layer is held back for the detailed router's
# detours. M5 to M7 also lose the tracks under their straps.
set_global_routing_layer_adjustment M2-M7 0.25

set congestion_report $::top_dir/4_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
  write_db $::top_dir/4_groute_failed.odb
  error "global routing left overflow, see $congestion_report: $message"
}

# ------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------

# Both modes' constraints hold scan_en by case analysis, so no repair
# sees its paths into the SE pins. Its port buffer sits beside the
# register file, and chain 19's flip-flops there met hold by a few ps or
# missed it. The shift constraints are read as a second mode with
# scan_en released on hclk, 0 early and 2,000 ps late from the mean
# arrival, as flat timing gives it. Its setup is left out, because that
# budget counts from hclk and the core clock's SE pins are crossings.
if {$shift_hold} {
  read_sdc -mode shift constraints/${::top_level}_shift.sdc
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat [corner_libraries SS] $slow_views]
  define_scene shift_fast -mode shift -liberty [concat [corner_libraries FF] $fast_views]

  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set_input_delay {*}[at_mean_arrival hclk] -max 2000 $scan_enable
  set_input_delay {*}[at_mean_arrival hclk] -min 0    $scan_enable

  # Flat timing releases scan_en on each clock in turn, and the core
  # clock's mean arrival lies later than hclk's, so with gated banks a
  # core SE pin ended 0.8 ps short of hold against clk. A gated level
  # repairs against both.
  if {[info exists ::env(BANK_GATES)]} {
    set_input_delay {*}[at_mean_arrival clk] -max 2000 -add_delay $scan_enable
    set_input_delay {*}[at_mean_arrival clk] -min 0    -add_delay $scan_enable
  }
  set_false_path -setup -from $scan_enable
  set_mode func
}

estimate_parasitics -global_routing
timing_summary "global route"

# ------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6

# The tree stage repairs hold on placement estimates and in whole
# buffers, and its padding of the AXI read data came out 36 ps over the
# margin at FF once extracted (run 33). Where HOLD_TRIM is set, a hold
# buffer is taken out again where every path through it keeps 28 ps of
# hold in every scene: the margin, the buffer's own 14 ps at FF, and 8 ps
# for the extraction. Only one buffer of a chain, counted from its
# first driver, goes in a round.
if {[info exists ::env(HOLD_TRIM)]} {
  for {set round 1} {$round <= 2} {incr round} {
    set chosen [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![regexp {^hold\d+$} $name]} {
        continue
      }
      set slack [get_property [get_pins $name/Y] slack_min]
      if {$slack eq "" || $slack < 28.0} {
        continue
      }
      set head $inst
      while {[regexp {^hold\d+$} [$head getName]]} {
        set head_net [[$head findITerm A] getNet]
        set driver [$head_net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set head [$driver getInst]
      }
      set free [expr {![dict exists $chosen [$head_net getName]]}]
      if {$free} {
        dict set chosen [$head_net getName] $name
      }
    }
    puts "Hold trim, round $round: [dict size $chosen] buffers with 28 ps to spare taken out"
    if {![dict size $chosen]} {
      break
    }
    remove_buffers {*}[lmap name [dict values $chosen] {get_cells $name}]
    estimate_parasitics -placement
  }
}
detailed_placement
global_route -end_incremental

# The kit's LEF gives no antenna rules, so this finds nothing on it, as
# does the check after detailed routing.
repair_antennas -ratio_margin 10

estimate_parasitics -global_routing
timing_summary "repair on global routes"
if {$shift_hold} {
  lassign [scene_slack shift_fast min] hold_worst hold_total hold_failing
  puts [format "Shift mode hold at FF after repair on global routes: WNS %.1f ps, TNS %.1f ps (%d ends)" \
    $hold_worst $hold_total $hold_failing]
}

write_db  $::top_dir/4_groute.odb
write_def $::top_dir/4_groute.def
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
set drc_report $::top_dir/5_route_drc.rpt
detailed_route \
  -output_drc           $drc_report \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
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
write_db      $::top_dir/5_route.odb
write_def     $::top_dir/5_route.def
write_verilog $::top_dir/5_route.v

# ------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------

# The kit has one set of extraction rules. Each scene reads the result
# on its own, so the fast corner's hold sees the same wires as the
# slow corner's setup.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::top_dir/5_route.spef
foreach scene [expr {$shift_hold ? {slow fast shift_slow shift_fast} : {slow fast}}] {
  read_spef -corner $scene $::top_dir/5_route.spef
}

timing_summary "detailed route, extracted"
report_tap_arrivals $::top_dir/tap_arrivals_routed.rpt
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 -digits 1
}
report_clock_skew -digits 1
report_design_area

# ------------------------------------------------------------
# Hold round on the extracted layout
# ------------------------------------------------------------

# A gated level can end a few ps short of hold at FF on extracted wires
# where global routes met it. One round of hold repair then runs on the
# extracted layout: new buffers are placed and legalized, the wires of
# every net whose pins changed or moved are taken up, and the router
# routes them again. The same round gives a buffer to each scan input
# that the flow's extraction puts within 10 ps of hold at FF: a scan input
# is fed by a bare wire, and sign-off's extraction read one 8.8 ps worse
# than the flow's (run 33). A margin of 10 ps on every path instead took
# the spine's hold buffers to 8.18% of its cells.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

set hold_scenes [expr {$shift_hold ? {fast shift_fast} : {fast}}]
set hold_short 0
foreach scene $hold_scenes {
  lassign [scene_slack $scene min] hold_worst
  if {$hold_worst < 0} {
    set hold_short 1
  }
}
set scan_ins_short {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 10] {
  set pin [get_property $path endpoint]
  if {[string match */SI [get_full_name $pin]]} {
    lappend scan_ins_short $pin
  }
}
if {[info exists ::env(BANK_GATES)] && ($hold_short || [llength $scan_ins_short])} {
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental
  foreach pin $scan_ins_short {
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name hold -net_name hold_scan_in
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin 4
  }
  detailed_placement
  set rerouted 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "Hold round: [llength $scan_ins_short] scan inputs buffered, $rerouted nets to route again"
  global_route -end_incremental
  detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -verbose              1
  check_router_markers $drc_report
  check_antenna_rules
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
  write_db      $::top_dir/5_route.odb
  write_def     $::top_dir/5_route.def
  write_verilog $::top_dir/5_route.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::top_dir/5_route.spef
  foreach scene [expr {$shift_hold ? {slow fast shift_slow shift_fast} : {slow fast}}] {
    read_spef -corner $scene $::top_dir/5_route.spef
  }
  timing_summary "the hold round, extracted"
  report_tap_arrivals $::top_dir/tap_arrivals_routed.rpt
}

# ------------------------------------------------------------
# Acceptance
# ------------------------------------------------------------

check_macros
check_supplies
check_routed_nets
check_constraints
check_slack
if {$shift_hold} {
  lassign [scene_slack shift_fast min] hold_worst hold_total hold_failing
  puts [format "Shift mode hold at FF, extracted: WNS %.1f ps, TNS %.1f ps (%d ends)" $hold_worst $hold_total $hold_failing]
  if {$hold_worst < 0} {
    fault [format "timing: shift mode hold at FF, WNS %.1f ps, %d endpoints" $hold_worst $hold_failing]
  }
}
runtime_report "routing" $stage_start
stage_verdict "top routing"
