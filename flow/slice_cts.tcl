# ============================================================
# slice_cts.tcl : slice clock tree, register file advance, repair
# ============================================================

source flow/levels.tcl
set stage_start [clock seconds]
set_thread_count 8
source flow/cts_corners.tcl
source flow/bank_gates.tcl

read_db  $::slice_dir/2_place.odb
read_sdc constraints/${::slice_level}_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform prices clock wires at the signal layers' 51 ohm/um. The
# tree runs on M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# Buffers only, so every point of the ungated tree carries the clock
# upright and can feed a register file. SLVT buffers take about a fifth
# off the insertion delay for a few hundred cells.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# The register files stay on the clock while the tree is built, so that
# the ungated tree reaches into every lane's column. Without them the
# lanes hold only gated registers.
clock_tree_synthesis \
  -root_buf             BUFx12_ASAP7_75t_SL \
  -buf_list             $tree_buffers \
  -no_inverters \
  -sink_clustering_size 48 \
  -max_slew             70 \
  -max_skew             30

estimate_parasitics -placement

# ------------------------------------------------------------
# Register files ahead of the flip-flops
# ------------------------------------------------------------

# Each register file is clocked 64 ps before the flip-flops' mean at the
# fast corner, and about 110 ps at the slow corner. That covers the
# files' 50 ps input hold and keeps most of the period for their input
# paths. The aim and its window are set at the fast corner, where the
# 45 ps floor binds. Aimed at 100 +/- 10 ps at the slow corner, the
# routed files came only 45.6 to 60.2 ps ahead at the fast one. Points
# of the tree that early lie high in it and far from the files, so each
# file gets two buffers of its own. The first stands at the point, so
# the tree's net takes one pin and no long wire, and the second beside
# the file's clock pins, which load 50 fF.
set clock_net      [[$block findBTerm clk] getNet]
set aim_scene      fast
set memory_advance 64.0
set advance_window 10.0
set tap_master     [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set pin_master     [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

proc flop_mean {scene} {
  set sum 0.0
  set pins [flop_clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Points of the ungated tree: the inputs of the tree's buffers, found
# from the clock port forward through buffers alone, never through a
# gate, and never through the register files' own buffers.
proc ungated_points {} {
  set points {}
  set queue [list $::clock_net]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst] || [string match *_clock_tap [$inst getName]]} {
          continue
        }
        set arrival [clock_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $::aim_scene]
        if {$arrival ne ""} {
          lappend points [list $net {*}[pin_center $iterm] $arrival]
        }
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set queue $next
  }
  return $points
}

# The delay of a file's two buffers and wire, from the tap's input to
# the file's pins, grows with the wire: base + slope * length. Both are
# fitted to what was measured, from a first guess.
set chain_samples {}
set chain_base    45.0
set chain_slope   0.2

proc fit_chain {} {
  set count [llength $::chain_samples]
  if {$count < 3} {
    return
  }
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach sample $::chain_samples {
    lassign $sample x y
    set sum_x  [expr {$sum_x + $x}]
    set sum_y  [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
  if {$spread > 0} {
    set ::chain_slope [expr {max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread)}]
  }
  set ::chain_base [expr {($sum_y - $::chain_slope * $sum_x) / $count}]
}

# The point whose arrival plus the chain's delay comes nearest to the
# aim at the file's pins, the closer one of near equals.
proc best_tap {points location aim} {
  lassign $location pin_x pin_y
  set best ""
  set best_cost 1e18
  foreach point $points {
    lassign $point net x y arrival
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    set cost [expr {abs($arrival + $::chain_base + $::chain_slope * $length - $aim) + 0.02 * $length}]
    if {$cost < $best_cost} {
      set best $point
      set best_cost $cost
    }
  }
  return $best
}

# Connects a tap to a point of the tree and returns the net it left.
proc feed_from {tap point} {
  lassign $point net x y
  set input [$tap findITerm A]
  set old_net [$input getNet]
  if {$old_net ne "NULL" && $old_net ne ""} {
    $input disconnect
  }
  $input connect $net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  return $old_net
}

proc memory_advance_at {memory scene mean} {
  return [expr {$mean - [clock_arrival [get_pins "[$memory getName]/rclk"] $scene]}]
}

# The tree's buffers that fed only register files drive nothing once
# the files have their own.
proc remove_unloaded_buffers {nets} {
  set removed 0
  set queue $nets
  while {[llength $queue]} {
    set next {}
    foreach net [lsort -unique $queue] {
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        continue
      }
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![is_buffer $driver]} {
        continue
      }
      lappend next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set queue $next
  }
  return $removed
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}

# A register file whose clock pins are gated is clocked through its
# gates: the gates' clock inputs hang on the file's advanced branch,
# and the gates stand beside the file's pins. The delay of a gate and
# its buffer comes on top of the chain's, and is measured for each such
# file rather than fitted.
proc clock_loads {memory} {
  set loads {}
  foreach pin {rclk wclk} {
    set iterm [$memory findITerm $pin]
    set load $iterm
    set net [$iterm getNet]
    while {$net ne "NULL" && [info exists ::env(BANK_GATES)]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[is_clock_gate $inst]} {
        set load [$inst findITerm CLK]
        break
      }
      if {![is_buffer $inst]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$load ni $loads} {
      lappend loads $load
    }
  }
  return $loads
}

set chain_extra [dict create]

set flop_mean_aim [flop_mean $aim_scene]
set tap_points    [ungated_points]
set taps          {}
set pin_buffers   {}
set left_nets     {}
foreach memory $memories {
  set name [$memory getName]
  lassign [[$memory findITerm rclk] getAvgXY] found pin_x pin_y

  set tap [odb::dbInst_create $block $tap_master "${name}_clock_tap"]
  set pin_buffer [odb::dbInst_create $block $pin_master "${name}_clock_buffer"]
  set feed_net [odb::dbNet_create $block "${name}_clock_feed"]
  set memory_net [odb::dbNet_create $block "${name}_clock"]
  foreach net [list $feed_net $memory_net] {
    $net setSigType CLOCK
  }
  [$tap findITerm Y] connect $feed_net
  [$pin_buffer findITerm A] connect $feed_net
  [$pin_buffer findITerm Y] connect $memory_net
  set memory_box [$memory getBBox]
  set outward [expr {$pin_x > ([$memory_box xMin] + [$memory_box xMax]) / 2 ? 1 : -1}]
  set gated 0
  foreach iterm [clock_loads $memory] {
    lappend left_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $memory_net
    set load_inst [$iterm getInst]
    if {$load_inst ne $memory} {
      set gated 1
      $load_inst setLocation [expr {$pin_x + $outward * round(3.0 * $dbu)}] $pin_y
      $load_inst setPlacementStatus PLACED
    }
  }
  dict set chain_extra $memory [expr {$gated ? 60.0 : 0.0}]
  feed_from $tap [best_tap $tap_points [list $pin_x $pin_y] [expr {$flop_mean_aim - $memory_advance - [dict get $chain_extra $memory]}]]

  # The pin buffer stands just outside the file's pin edge.
  $pin_buffer setLocation [expr {$pin_x + $outward * round(1.5 * $dbu)}] $pin_y
  $pin_buffer setPlacementStatus PLACED

  lappend taps $tap
  lappend pin_buffers $pin_buffer
}
puts "Tree buffers left without loads and removed: [remove_unloaded_buffers $left_nets]"

if {[info exists ::env(BANK_GATES)]} {
  buffer_gate_outputs BUFx4_ASAP7_75t_SL
  report_gate_loads
}

global_connect
detailed_placement
estimate_parasitics -placement

# Each round fits the chain's delay to the files as they stand and
# moves the taps of the files that are off their window.
for {set round 1} {$round <= 5} {incr round} {
  set flop_mean_aim [flop_mean $aim_scene]
  set misses {}
  foreach memory $memories tap $taps {
    set tap_arrival [clock_arrival [get_pins "[$tap getName]/A"] $aim_scene]
    set pin_arrival [clock_arrival [get_pins "[$memory getName]/rclk"] $aim_scene]
    lassign [[$memory findITerm rclk] getAvgXY] found pin_x pin_y
    lassign [pin_center [$tap findITerm A]] tap_x tap_y
    set length [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu)}]
    if {[dict get $chain_extra $memory] == 0.0} {
      lappend chain_samples [list $length [expr {$pin_arrival - $tap_arrival}]]
    }
    if {abs($flop_mean_aim - $pin_arrival - $memory_advance) > $advance_window / 2} {
      lappend misses [list $memory $tap $pin_x $pin_y $length [expr {$pin_arrival - $tap_arrival}]]
    }
  }
  fit_chain
  puts [format "Register file clocks, round %d: %d off the window; chain %.1f ps + %.3f ps/um" \
    $round [llength $misses] $chain_base $chain_slope]
  if {![llength $misses]} {
    break
  }
  set tap_points [ungated_points]
  set left_nets {}
  foreach miss $misses {
    lassign $miss memory tap pin_x pin_y length chain_delay
    if {[dict get $chain_extra $memory] != 0.0} {
      dict set chain_extra $memory [expr {$chain_delay - $chain_base - $chain_slope * $length}]
    }
    lappend left_nets [feed_from $tap [best_tap $tap_points [list $pin_x $pin_y] [expr {$flop_mean_aim - $memory_advance - [dict get $chain_extra $memory]}]]]
  }
  remove_unloaded_buffers $left_nets
  detailed_placement
  estimate_parasitics -placement
}

set flop_mean_slow [flop_mean slow]
set flop_mean_fast [flop_mean fast]
foreach memory $memories tap $taps {
  puts [format "Register file %s clocked from %s, %.1f ps ahead at the slow corner, %.1f ps at the fast corner" \
    [$memory getName] [[[$tap findITerm A] getNet] getName] [memory_advance_at $memory slow $flop_mean_slow] \
    [memory_advance_at $memory fast $flop_mean_fast]]
}

# Repairs leave the hand-placed buffers and their nets as they are.
set memory_buffers [concat $taps $pin_buffers]
set_dont_touch [lmap buffer $memory_buffers {get_cells [$buffer getName]}]
set_dont_touch [lmap buffer $memory_buffers {get_nets [[[$buffer findITerm Y] getNet] getName]}]

# ------------------------------------------------------------
# Timing repair behind the tree
# ------------------------------------------------------------

# Port budgets follow the tree: the constraints are read again, and
# count from the flip-flops' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/${::slice_level}_func.sdc
estimate_parasitics -placement
timing_summary "the tree, before repair"

repair_timing -setup -setup_margin 5

set cells_before_hold {}
foreach inst [$block getInsts] {
  dict set cells_before_hold [$inst getName] 1
}

# Hold is repaired at every scene, and the fast one binds. The margin
# covers what flat timing loses against the slice alone.
repair_timing -hold -hold_margin 6

detailed_placement
check_placement

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
}

set total_area 0.0
set hold_area  0.0
set hold_count 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  set total_area [expr {$total_area + [cell_area $inst]}]
  if {![dict exists $cells_before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + [cell_area $inst]}]
    incr hold_count
  }
}
puts [format "Hold repair: %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $total_area}] $total_area]
puts [format "SLVT cells: %d of %d, %.1f%%" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

foreach scene {slow fast} {
  set arrivals [lmap pin [flop_clock_pins] {clock_arrival $pin $scene}]
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set advances {}
  foreach memory $memories {
    foreach pin {rclk wclk} {
      lappend advances [expr {$mean - [clock_arrival [get_pins "[$memory getName]/$pin"] $scene]}]
    }
  }
  puts [format "Clock at %s: flip-flops %d, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps; register files ahead by %.1f to %.1f ps" \
    $scene [llength $arrivals] $low $high $mean [expr {$high - $low}] \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]

  # The top balances its own sinks against this until the routed views
  # give it afresh.
  set channel [open $::slice_dir/clock_latency_$scene.txt w]
  puts $channel [format "%.2f" $mean]
  close $channel
}

timing_summary "clock tree"
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 5 -digits 1
}
report_clock_skew -digits 1
report_design_area

write_db  $::slice_dir/3_cts.odb
write_def $::slice_dir/3_cts.def
runtime_report "clock tree" $stage_start
