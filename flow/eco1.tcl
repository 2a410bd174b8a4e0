# ============================================================
# eco1.tcl : interrupt ECO on the routed top
# ============================================================

set stage_start [clock seconds]
set_thread_count 8
set hardened_views build/gdec_slice/gdec_slice
source flow/cts_corners.tcl
source flow/checks.tcl
source flow/scan.tcl

set eco_dir build/gdec_eco1
read_db build/gdec/5_route.odb
set ::clock_tree_built 1

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global routing follows every edit from here on.
global_route -start_incremental

# ------------------------------------------------------------
# Start
# ------------------------------------------------------------

# Every cell of the routed top with its master and place, to count
# what the ECO changes
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Fillers are taken out and put back at the end where nothing new
# stands, under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $fillers] fillers taken out"

# ------------------------------------------------------------
# Edit bookkeeping
# ------------------------------------------------------------

# Nets whose pins change lose their wires before routing.
set touched [dict create]
set added   {}

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Names from Verilog keep their brackets escaped in the database.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_cell {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "cell $name exists already"
  }
  lappend ::added $inst
  return $inst
}

# An input port reaches the logic through its buffer, whose output is
# the net a new load takes.
proc port_signal {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# The net of one signal of the patch: a net of its own, a port, or a pin
# of a register or a shared gate of the routed top
set pin_nets 0
proc signal {reference} {
  lassign $reference kind first second
  switch $kind {
    net  { return [find_net $first] }
    port { return [port_signal $first] }
    pin {
      set inst [$::block findInst [db_name $first]]
      if {$inst eq "NULL" || $inst eq ""} {
        error "no cell $first in the routed top"
      }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $::block "eco1_q[incr ::pin_nets]"]
        touch $net
        $iterm connect $net
      }
      return $net
    }
  }
  error "unknown signal $reference"
}

# ------------------------------------------------------------
# Register file
# ------------------------------------------------------------

set regfile_x 0.0
set regfile_y 0.0
set regfile_count 0
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]] && [$inst isPlaced]} {
    lassign [inst_center $inst] x y
    set regfile_x [expr {$regfile_x + $x}]
    set regfile_y [expr {$regfile_y + $y}]
    incr regfile_count
  }
}
set regfile_center [list [expr {int($regfile_x / $regfile_count)}] [expr {int($regfile_y / $regfile_count)}]]
puts [format "ECO: register file centred at %.1f %.1f um" \
  [expr {[lindex $regfile_center 0] / double($dbu)}] [expr {[lindex $regfile_center 1] / double($dbu)}]]


# ------------------------------------------------------------
# Patch
# ------------------------------------------------------------

# The fan-in cones of the changed registers and outputs, found by
# comparing both syntheses endpoint by endpoint
source $eco_dir/eco1_patch.tcl

# New flip-flops are scan flip-flops from the start.
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master data
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
    error "no scan twin for $master of $name"
  }
  lappend new_flops [new_cell SDFHx${drive}_ASAP7_75t_$flavor [db_name $name]]
}

foreach entry $eco_cells {
  lassign $entry name master connections
  new_cell $master $name
}
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [$block findInst $name]
  foreach connection $connections {
    lassign $connection pin reference
    attach $inst $pin [signal $reference]
  }
}
foreach entry $eco_registers flop $new_flops {
  attach $flop D [signal [lindex $entry 2]]
}
puts "ECO: [llength $eco_cells] gates and [llength $new_flops] flip-flops added"

# ------------------------------------------------------------
# Interrupt port
# ------------------------------------------------------------

set irq_net   [odb::dbNet_create $block irq]
set irq_bterm [odb::dbBTerm_create $irq_net irq]
$irq_bterm setIoType OUTPUT
$irq_bterm setSigType SIGNAL
set irq_buffer [new_cell BUFx2_ASAP7_75t_L eco1_irq_port]
attach $irq_buffer Y $irq_net

# The pin goes one pitch above the row of hclk, hresetn, AHB and scan
# pins on the west edge, in the row's M4 shape. Below the row it would
# come between rst_n and hclk and change the order of the pins there.
set row_high {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(hclk|hresetn|ahb_|scan_)} [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$row_high eq "" || $center > $row_high} {
        set row_high $center
      }
    }
  }
}
set irq_y [expr {double($row_high) / $dbu + 0.096}]
place_pin -pin_name irq -layer M4 -location [list 0.12 $irq_y] -pin_size {0.24 0.024}
puts [format "ECO: irq pin on M4 at y %.3f um" $irq_y]

# ------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------

# A register's D pin takes its new cone. An output port keeps its
# buffer, whose input takes the new cone.
foreach entry $eco_rewired {
  switch [lindex $entry 0] {
    pin {
      lassign $entry kind name pin reference
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL" || $inst eq ""} {
        error "no register $name"
      }
      attach $inst $pin [signal $reference]
    }
    port {
      lassign $entry kind name reference
      if {$name eq "irq"} {
        attach $irq_buffer A [signal $reference]
        continue
      }
      set net [[$block findBTerm $name] getNet]
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "output $name has no port buffer"
      }
      attach $buffer A [signal $reference]
    }
  }
}

# ------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------

# Gates whose outputs drive nothing any more are removed, back through
# their cones. Their input nets lose a pin and are routed again.
set removed {}
proc unloaded {inst} {
  if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc sweep {inst} {
  if {![unloaded $inst]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
      }
    } else {
      lappend inputs [$net getName]
    }
  }
  lappend ::removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach name [lsort -unique $inputs] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    touch $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        sweep [$iterm getInst]
      }
    }
  }
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      sweep [$iterm getInst]
    }
  }
}
puts "ECO: [llength $removed] dead gates removed"

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells and pins
# it connects to, a few rounds so that chains of new cells spread
# between their ends. Legalization then finds free sites nearby while
# every cell of the routed top stays locked.
proc connected_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lappend places [inst_center $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $places
}

foreach inst $added {
  $inst setLocation {*}$regfile_center
}
foreach round {1 2 3 4} {
  foreach inst $added {
    if {$inst eq $irq_buffer} {
      continue
    }
    set places [connected_places $inst]
    if {![llength $places]} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
}

# The port buffer stands beside its pin.
$irq_buffer setLocation [expr {round(1.0 * $dbu)}] [expr {round($irq_y * $dbu)}]
$irq_buffer setPlacementStatus PLACED

proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus $status
    }
  }
}

lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement

# ------------------------------------------------------------
# Clock and scan of the new flip-flops
# ------------------------------------------------------------

# Each new flip-flop hangs on the nearest leaf of the hclk tree that
# clocks register file flip-flops, and takes scan enable from the
# nearest register file flip-flop's branch of the scan_en tree.
set regfile_flops {}
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
      && [lsearch -exact $new_flops $inst] < 0} {
    lappend regfile_flops $inst
  }
}

proc nearest {inst candidates} {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [inst_center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set leaf_drivers [dict create]
foreach flop $regfile_flops {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_drivers [$iterm getInst] $net
    }
  }
}
foreach flop $new_flops {
  set driver [nearest $flop [dict keys $leaf_drivers]]
  attach $flop CLK [dict get $leaf_drivers $driver]
  attach $flop SE [[[nearest $flop $regfile_flops] findITerm SE] getNet]
}
puts "ECO: new flip-flops on [llength [lsort -unique [lmap flop $new_flops {[[$flop findITerm CLK] getNet] getName}]]] hclk leaves"

# The new flip-flops join the end of chain 19, in a path from the
# chain's last flip-flop, ahead of the scan_out[19] buffer.
set scan_port_net [[$block findBTerm {scan_out[19]}] getNet]
set scan_buffer ""
foreach iterm [$scan_port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set scan_buffer [$iterm getInst]
  }
}
if {$scan_buffer eq "" || ![string match BUF* [[$scan_buffer getMaster] getName]]} {
  error "scan_out\[19\] has no port buffer"
}
set chain_tail [[$scan_buffer findITerm A] getNet]
set tail_driver ""
foreach iterm [$chain_tail getITerms] {
  if {[$iterm isOutputSignal]} {
    set tail_driver [$iterm getInst]
  }
}
set order {}
set remaining $new_flops
set current $tail_driver
while {[llength $remaining]} {
  set next [nearest $current $remaining]
  lappend order $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  set current $next
}
set net $chain_tail
foreach flop $order {
  attach $flop SI $net
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block "eco1_q[incr pin_nets]"]
    [$flop findITerm QN] connect $net
  }
  touch $net
}
attach $scan_buffer A $net
puts "ECO: chain 19 grows by [llength $order] flip-flops after [$tail_driver getName]"

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

read_constraints constraints/gdec_eco1_func.sdc

# ------------------------------------------------------------
# Global route of the changed nets
# ------------------------------------------------------------

# Nets of new cells and nets that gained or lost a pin lose their
# wires. Every other net keeps its detailed route.
proc changed_nets {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
          touch $net
        }
      }
    }
  }
  set nets {}
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && $net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

puts "ECO: wires of [destroy_wires [changed_nets]] nets taken out"
global_route -end_incremental

estimate_parasitics -global_routing
timing_summary "ECO edits on global routes"

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# Repairs may size and buffer the new cells and the changed nets only.
# Every cell of the routed top and every other net is kept as it is.
# Cells and nets that the routed top already keeps stay kept afterwards.
set kept_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set kept_before inst:[$inst getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set kept_before net:[$net getName] 1
  }
}
puts "ECO: [dict size $kept_before] cells and nets kept by the routed top"

proc keep_start {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && ![dict exists $::kept_before inst:[$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::touched [$net getName]] && ![dict exists $::kept_before net:[$net getName]]} {
      $net setDoNotTouch $flag
    }
  }
}

keep_start 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED

# Cells and nets of the repairs take the ECO's prefix, so that the sign-off
# configuration can name every new object by it.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match eco1_* $name] && [lsearch -exact $new_flops $inst] < 0} {
    $inst rename eco1_$name
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] && ![string match eco1_* $name] && $name ne "irq"} {
    dict unset touched $name
    $net rename eco1_$name
  }
}
puts "ECO: wires of [destroy_wires [changed_nets]] nets taken out after repair"
global_route -end_incremental
keep_start 0

estimate_parasitics -global_routing
timing_summary "ECO repair on global routes"
write_db $eco_dir/4_groute.odb

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

set route_start [clock seconds]
set drc_report $eco_dir/5_route_drc.rpt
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

# The release's fillers return where they fit, and new fillers close the
# gaps around the new cells.
set new_sites [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_sites [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach entry $fillers {
  lassign $entry name master x y orient
  set filler_master [$db findMaster $master]
  set right [expr {$x + [$filler_master getWidth]}]
  set free 1
  if {[dict exists $new_sites $y]} {
    foreach span [dict get $new_sites $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $filler_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "ECO: $restored of [llength $fillers] fillers put back"
filler_placement -prefix eco1_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

write_db      $eco_dir/5_route.odb
write_def     $eco_dir/5_route.def
write_verilog $eco_dir/5_route.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/5_route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $eco_dir/5_route.spef
}
timing_summary "ECO detailed route, extracted"
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -through [get_ports irq] -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -scenes $scene -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 -digits 1
}

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

# Cells added, removed, resized and moved against the routed top, fill
# aside, and the nets that were routed again
set figures [dict create added 0 removed 0 resized 0 moved 0]
set now [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $start_cells $name]} {
    dict incr figures added
    continue
  }
  lassign [dict get $start_cells $name] start_master x y orient
  if {$start_master ne $master} {
    dict incr figures resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr figures moved
  }
}
dict for {name entry} $start_cells {
  if {![string match FILLER* [lindex $entry 0]] && ![dict exists $now $name]} {
    dict incr figures removed
  }
}
set channel [open $eco_dir/eco1_figures.txt w]
foreach key {added removed resized moved} {
  puts $channel [format "cells_%-9s %6d" $key [dict get $figures $key]]
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL" && [$net getWire] ne ""} {
    incr rerouted
  }
}
puts $channel [format "nets_rerouted   %6d" $rerouted]
close $channel
set channel [open $eco_dir/eco1_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "ECO: [string map {\n {, }} [string trim [exec cat $eco_dir/eco1_figures.txt]]]"

# ------------------------------------------------------------
# Acceptance
# ------------------------------------------------------------

check_macros
check_supplies
check_routed_nets
check_constraints
check_slack
runtime_report "ECO 1" $stage_start
stage_verdict "ECO 1"
