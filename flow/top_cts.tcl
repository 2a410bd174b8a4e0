# ============================================================
# top_cts.tcl : block clock trunk, H-tree, spine trees, repair
# ============================================================

source flow/levels.tcl
set stage_start [clock seconds]
set_thread_count 8
set hardened_views $::slice_dir/$::slice_level
source flow/cts_corners.tcl
source flow/bank_gates.tcl

read_db  $::top_dir/2_place.odb
read_sdc constraints/${::top_level}_func.sdc

# Trunk and H-tree nets reach no register, so they take M6 and M7.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7

source flow/top_htree.tcl

# ------------------------------------------------------------
# Spine trees
# ------------------------------------------------------------

# Only the spine's branches and the fabric clock get trees. The trunk
# and the H-tree stay as drawn.
set spine_nets [list [[output_net $spine_branch(north)] getName] [[output_net $spine_branch(south)] getName] \
  [[[$block findBTerm hclk] getNet] getName]]

# A net behind a clock gate gets a tree only if it is listed.
if {[info exists ::env(BANK_GATES)]} {
  foreach gate [clock_gates] {
    lappend spine_nets [[gate_output_net $gate] getName]
  }
}

clock_tree_synthesis \
  -clk_nets             $spine_nets \
  -root_buf             BUFx12_ASAP7_75t_SL \
  -buf_list             {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -no_inverters \
  -sink_clustering_size 48 \
  -max_slew             70 \
  -max_skew             30

set gated_flops [dict create]
if {[info exists ::env(BANK_GATES)]} {
  buffer_gate_outputs BUFx4_ASAP7_75t_SL
  report_gate_loads
  foreach gate [clock_gates] {
    foreach pin [gate_flop_pins $gate] {
      dict set gated_flops [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
}

estimate_parasitics -placement

# ------------------------------------------------------------
# Spine balanced to the slices
# ------------------------------------------------------------

# A spine register and a slice register on one boundary path must see
# the clock together: the spine's branches are delayed, a buffer at a
# time, until their registers' mean arrival at the slow corner matches
# the taps' mean plus the slice's own latency from its clock pin.
proc read_figure {file} {
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  return $value
}

proc spine_mean {side scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst] || [dict exists $::gated_flops [$inst getName]]} {
      continue
    }
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    if {([to_microns $y] >= $::root_y) != ($side eq "north")} {
      continue
    }
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc tap_mean {scene} {
  set arrivals [lmap slice $::slices {clock_arrival [get_pins "[$slice getName]/clk"] $scene}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set slice_latency [read_figure $::slice_dir/clock_latency_slow.txt]
# One delay buffer more in front of a branch returns the gap to the
# target that is then left. The second procedure takes it back.
proc add_delay {side master name target} {
  set branch $::spine_branch($side)
  set input [$branch findITerm A]
  set delay [tree_buffer $name $master [expr {$::root_x + 2.0}] \
    [to_microns [lindex [$branch getLocation] 1]] [$input getNet]]
  $input disconnect
  $input connect [output_net $delay]
  detailed_placement
  estimate_parasitics -placement
  return [expr {$target - [spine_mean $side slow]}]
}

proc remove_delay {side} {
  set input [$::spine_branch($side) findITerm A]
  set delay [[$input getNet] getFirstOutput]
  set delay [$delay getInst]
  set feed [[$delay findITerm A] getNet]
  $input disconnect
  $input connect $feed
  odb::dbNet_destroy [output_net $delay]
  odb::dbInst_destroy $delay
  set ::clock_structure [lrange $::clock_structure 0 end-1]
  estimate_parasitics -placement
}

# BUFx4 steps of about 20 ps, then one faster buffer for what is left.
set trim_masters {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
foreach side {north south} {
  set target [expr {[tap_mean slow] + $slice_latency}]
  set gap [expr {$target - [spine_mean $side slow]}]
  set added 0
  while {$added < 24} {
    set new_gap [add_delay $side BUFx4_ASAP7_75t_SL spine_delay_${side}_$added $target]
    if {abs($new_gap) >= abs($gap)} {
      remove_delay $side
      break
    }
    set gap $new_gap
    incr added
  }

  set best ""
  set best_gap $gap
  foreach master $trim_masters {
    set trial_gap [add_delay $side $master spine_trim_$side $target]
    remove_delay $side
    if {abs($trial_gap) < abs($best_gap)} {
      set best $master
      set best_gap $trial_gap
    }
  }
  if {$best ne ""} {
    set gap [add_delay $side $best spine_trim_$side $target]
    incr added
  }
  puts [format "Spine %s branch: %d delay buffers, %.1f ps from the slices' flip-flops at the slow corner" \
    $side $added [expr {-$gap}]]
}

# ------------------------------------------------------------
# Gated branches to the same arrival
# ------------------------------------------------------------

# The spine's gated banks on clk are aimed at the slices' flip-flops,
# as its other registers are. Their taps start from a chain of their own
# at the root, so that their loads leave the spine's branches as they
# were balanced. The gated banks on hclk are aimed at the mean of all
# hclk registers, and their taps start anywhere on the hclk tree.
proc gate_feed_buffer {inst} {
  return [string match {gate_feed_*} [$inst getName]]
}

proc any_tree_buffer {inst} {
  return 1
}

set gate_taps {}
if {[info exists ::env(BANK_GATES)]} {
  set clk_gates  {}
  set hclk_gates {}
  foreach gate [clock_gates] {
    if {[edge_arrival [get_pins "[$gate getName]/CLK"] slow hclk] ne ""} {
      lappend hclk_gates $gate
    } else {
      lappend clk_gates $gate
    }
  }
  set clk_target [expr {[tap_mean slow] + $slice_latency}]
  # One chain, so that any two gates' clock paths share it up to the
  # earlier of their points, and on-chip variation counts only on what
  # follows. A second chain beside it, from the root, left a 266-bit path
  # between gated banks of the vertex port with 40 ps of variation on
  # paths that part at the root, and the spine over its hold-buffer share.
  feed_chain gate_feed_a $root_net 24 BUFx4_ASAP7_75t_SL [expr {$root_x + 4.0}] $root_y
  detailed_placement
  set held {}
  foreach inst [$block getInsts] {
    if {[gate_feed_buffer $inst] || [string match {spine_delay_*} [$inst getName]] ||
        [string match {spine_trim_*} [$inst getName]] || [string match {spine_clock_*} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  estimate_parasitics -placement
  lappend gate_taps {*}[balance_gates $clk_gates $clk_target slow clk [list feed_points gate_feed_*_point_* slow clk] BUFx8_ASAP7_75t_SL]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "Feed chain buffers left without loads and removed: [trim_feed_chain gate_feed_a]"
  estimate_parasitics -placement

  # The gated banks hold nine tenths of the spine's flip-flops and end
  # early of the slices' flip-flops, since taking out the chain's idle
  # points lightens it (16 ps at SS in run 33). The spine's ungated
  # branches, balanced to the slices' flip-flops before the gates, then
  # lay 10 to 18 ps after the spine's mean once extracted, and the AXI
  # read data, captured on the south branch against that mean, took 26
  # ps of hold padding at FF for the skew alone. Where SPINE_FOLLOWS_GATES
  # is set, each branch gives up delay buffers from its front while that
  # brings it nearer the gated banks' mean.
  if {[info exists ::env(SPINE_FOLLOWS_GATES)]} {
    set gated_pins {}
    foreach gate $clk_gates {
      lappend gated_pins {*}[gate_flop_pins $gate]
    }
    set gated_mean [mean_arrival $gated_pins slow clk]
    foreach side {north south} {
      set gap [expr {$gated_mean - [spine_mean $side slow]}]
      set removed 0
      while {$removed < 4} {
        set input  [$::spine_branch($side) findITerm A]
        set delay  [[[$input getNet] getFirstOutput] getInst]
        set name   [$delay getName]
        if {![string match spine_delay_* $name] && ![string match spine_trim_* $name]} {
          break
        }
        set master [[$delay getMaster] getName]
        set feed   [[$delay findITerm A] getNet]
        $input disconnect
        $input connect $feed
        odb::dbNet_destroy [output_net $delay]
        set index [lsearch -exact $::clock_structure $delay]
        set ::clock_structure [lreplace $::clock_structure $index $index]
        odb::dbInst_destroy $delay
        estimate_parasitics -placement
        set new_gap [expr {$gated_mean - [spine_mean $side slow]}]
        if {abs($new_gap) >= abs($gap)} {
          add_delay $side $master $name $gated_mean
          break
        }
        set gap $new_gap
        incr removed
      }
      puts [format "Spine %s branch: %d delay buffers taken out, %.1f ps from the gated banks' mean at the slow corner" \
        $side $removed [expr {-$gap}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[gate_feed_buffer $inst]} {
      lappend gate_taps $inst
    }
  }

  set hclk_pins {}
  foreach pin [all_registers -clock [get_clocks hclk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
      lappend hclk_pins $pin
    }
  }
  set hclk_target [mean_arrival $hclk_pins slow hclk]
  lappend gate_taps {*}[balance_gates $hclk_gates $hclk_target slow hclk \
    [list tree_points [[$block findBTerm hclk] getNet] slow hclk any_tree_buffer] BUFx8_ASAP7_75t_SL]
  set_dont_touch [lmap gate_tap $gate_taps {get_cells [$gate_tap getName]}]
  set_dont_touch [lmap gate_tap $gate_taps {get_nets [[[$gate_tap findITerm Y] getNet] getName]}]
}

# Repairs leave the drawn clock structure as it is.
set_dont_touch [lmap buffer $clock_structure {get_cells [$buffer getName]}]
set_dont_touch [lmap buffer $clock_structure {get_nets [[output_net $buffer] getName]}]

# ------------------------------------------------------------
# Timing repair behind the tree
# ------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/${::top_level}_func.sdc
estimate_parasitics -placement
timing_summary "the tree, before repair"

repair_timing -setup -setup_margin 5

set cells_before_hold {}
foreach inst [$block getInsts] {
  dict set cells_before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 6

detailed_placement
check_placement

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
report_tap_arrivals $::top_dir/tap_arrivals.rpt

set total_area 0.0
set hold_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set total_area [expr {$total_area + $area}]
  if {![dict exists $cells_before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Hold repair: %.1f um2, %.2f%% of %.1f um2 of spine cells" \
  $hold_area [expr {100 * $hold_area / $total_area}] $total_area]

foreach scene {slow fast} {
  set taps [tap_mean $scene]
  set latency [read_figure $::slice_dir/clock_latency_$scene.txt]
  puts [format "Clock at %s: taps %.1f ps, slice flip-flops about %.1f ps, spine north %.1f ps, south %.1f ps" \
    $scene $taps [expr {$taps + $latency}] [spine_mean north $scene] [spine_mean south $scene]]
}

timing_summary "clock tree"
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 5 -digits 1
}
report_design_area

write_db  $::top_dir/3_cts.odb
write_def $::top_dir/3_cts.def
runtime_report "clock tree" $stage_start
