# ============================================================
# bank_gates.tcl : register-bank clock gates beside their banks
# ============================================================

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_output_net {gate} {
  return [[$gate findITerm GCLK] getNet]
}

proc gate_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# Each gate goes to the middle of the pins that it clocks, so its
# branch starts beside its bank. A gate that clocks other gates follows
# them, so the moves are repeated once for each level of gates.
proc place_gates_beside_banks {} {
  set gates [clock_gates]
  set moved 0
  for {set depth 0} {$depth < 3} {incr depth} {
    foreach gate $gates {
      set net [gate_output_net $gate]
      if {$net eq "NULL"} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getInst] eq $gate} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [gate_center [$iterm getInst]] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {$count == 0} {
        continue
      }
      set master [$gate getMaster]
      $gate setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
      $gate setPlacementStatus PLACED
      if {$depth == 0} {
        incr moved
      }
    }
  }
  puts "Clock gates placed beside their banks: $moved"
}

# ------------------------------------------------------------
# Gate outputs
# ------------------------------------------------------------

# The kit's gate is slow into a load, so it drives one clock buffer and
# the buffer drives the bank's tree. Gates whose output still reaches
# more than one pin, or a pin that is not a buffer's, get that buffer.
proc buffer_gate_outputs {buffer_cell} {
  set added 0
  foreach gate [clock_gates] {
    set net [gate_output_net $gate]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $gate} {
        lappend loads $iterm
      }
    }
    set first_load [lindex $loads 0]
    if {[llength $loads] == 1 && [string match BUF* [[[$first_load getInst] getMaster] getName]]} {
      continue
    }
    set name [$gate getName]
    set location [lmap value [gate_center $gate] {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}]
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location $location \
      -buffer_name "${name}_output" -net_name "${name}_output_clock"
    incr added
  }
  puts "Buffers added behind clock gates: $added"
  return $added
}

# Every gate's output load, for the clock report of the stage
proc report_gate_loads {} {
  set histogram [dict create]
  foreach gate [clock_gates] {
    set net [gate_output_net $gate]
    set loads [expr {$net eq "NULL" ? 0 : [$net getITermCount] - 1}]
    dict incr histogram $loads
  }
  dict for {loads count} [lsort -stride 2 -integer -index 0 $histogram] {
    puts [format "Clock gates driving %d pins: %d" $loads $count]
  }
}

# ------------------------------------------------------------
# Gated branches balanced by their taps
# ------------------------------------------------------------

# Where a clock's tree is built net by net, a branch behind a gate starts
# where its gate's clock pin hangs, at a leaf, and its registers come a
# gate and a whole tree later than the rest. Each gate is then fed from
# its own tap: a buffer at the point of the clock's tree whose arrival,
# with the tap's wire, the gate and its branch, brings the gate's
# flip-flops to the target. Taps are moved for a few rounds, with the
# delay of a tap and its wire fitted to what was measured.

proc edge_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The clock pins of the flip-flops behind a gate, forward through buffers
proc gate_flop_pins {gate} {
  set pins {}
  set queue [list [gate_output_net $gate]]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || $inst eq $gate} {
          continue
        }
        if {[is_tree_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set queue $next
  }
  return $pins
}

proc mean_arrival {pins scene clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [edge_arrival $pin $scene $clock]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Points of a clock's tree: inputs of its buffers, forward from a net
# through the buffers that the filter allows, never through a gate.
proc tree_points {start_net scene clock allowed} {
  set points {}
  set queue [list $start_net]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![is_tree_buffer $inst] || ![{*}$allowed $inst]} {
          continue
        }
        set arrival [edge_arrival [get_pins "[$inst getName]/A"] $scene $clock]
        if {$arrival ne ""} {
          lassign [gate_center $inst] x y
          lappend points [list $net $x $y $arrival]
        }
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set queue $next
  }
  return $points
}

# Buffers of the tree left driving nothing are taken out, upward.
proc remove_idle_buffers {nets} {
  set removed 0
  set queue $nets
  while {[llength $queue]} {
    set next {}
    foreach net [lsort -unique $queue] {
      if {[$net getITermCount] != 1 || [llength [$net getBTerms]] != 0} {
        continue
      }
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![is_tree_buffer $driver] || [string match *_clock_tap [$driver getName]] || [string match *_point_* [$driver getName]]} {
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

proc balance_gates {gates target scene clock points_command tap_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set base  20.0
  set slope 0.25
  set taps  [dict create]
  set banks [dict create]
  foreach gate $gates {
    dict set banks $gate [gate_flop_pins $gate]
  }

  for {set round 1} {$round <= 12} {incr round} {
    set points [{*}$points_command]
    set net_taps [dict create]
    dict for {gate tap} $taps {
      dict incr net_taps [[[$tap findITerm A] getNet] getName]
    }
    set samples {}
    set misses {}
    foreach gate $gates {
      set gate_arrival [edge_arrival [get_pins "[$gate getName]/CLK"] $scene $clock]
      set bank_delay [expr {[mean_arrival [dict get $banks $gate] $scene $clock] - $gate_arrival}]
      lassign [gate_center $gate] gate_x gate_y
      set length ""
      set chain  ""
      if {[dict exists $taps $gate]} {
        set tap [dict get $taps $gate]
        set tap_arrival [edge_arrival [get_pins "[$tap getName]/A"] $scene $clock]
        lassign [gate_center $tap] tap_x tap_y
        set length [expr {(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / double($dbu)}]
        set chain  [expr {$gate_arrival - $tap_arrival}]
        lappend samples [list $length $chain]
        if {abs($gate_arrival + $bank_delay - $target) <= 5.0} {
          continue
        }
      }
      lappend misses [list $gate $gate_x $gate_y $bank_delay $length $chain]
    }
    if {[llength $samples] >= 3} {
      set n   [llength $samples]
      set sx  0.0
      set sy  0.0
      set sxx 0.0
      set sxy 0.0
      foreach sample $samples {
        lassign $sample x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set sxx [expr {$sxx + $x * $x}]
        set sxy [expr {$sxy + $x * $y}]
      }
      set spread [expr {$n * $sxx - $sx * $sx}]
      if {$spread > 0} {
        set slope [expr {max(0.0, ($n * $sxy - $sx * $sy) / $spread)}]
      }
      set base [expr {($sy - $slope * $sx) / $n}]
    }
    puts [format "Gates of %s, round %d: %d of %d off the target %.1f ps by more than 5 ps; tap %.1f ps + %.3f ps/um" \
      $clock $round [llength $misses] [llength $gates] $target $base $slope]
    if {![llength $misses]} {
      break
    }

    # After the first round only the worst third of the misses move, so
    # the loads that the taps put on the points settle between rounds.
    if {$round > 1} {
      set misses [lsort -real -decreasing -index end [lmap miss $misses {
        lassign $miss gate gate_x gate_y bank_delay old_length old_chain
        set gate_arrival [expr {[edge_arrival [get_pins "[$gate getName]/CLK"] $scene $clock]}]
        list {*}$miss [expr {abs($gate_arrival + $bank_delay - $target)}]
      }]]
      set misses [lrange $misses 0 [expr {max(0, [llength $misses] / 3 - 1)}]]
    }
    set left_nets {}
    foreach miss $misses {
      lassign $miss gate gate_x gate_y bank_delay old_length old_chain
      set best ""
      set best_cost 1e18
      foreach point $points {
        lassign $point net x y arrival
        set length [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        # A tap that stands is moved by what its own chain measured, and
        # the fitted slope for the change of its wire.
        if {$old_chain ne ""} {
          set chain [expr {$old_chain + $slope * ($length - $old_length)}]
        } else {
          set chain [expr {$base + $slope * $length}]
        }
        # Each tap already on a net loads it, so a net shared by many
        # taps costs a little more.
        set sharing [expr {[dict exists $net_taps [$net getName]] ? [dict get $net_taps [$net getName]] : 0}]
        set cost [expr {abs($arrival + $chain + $bank_delay - $target) + 0.02 * $length + 1.0 * $sharing}]
        if {$cost < $best_cost} {
          set best $point
          set best_cost $cost
        }
      }
      lassign $best net x y
      dict incr net_taps [$net getName]
      if {![dict exists $taps $gate]} {
        set name [$gate getName]
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] "${name}_clock_tap"]
        set feed [odb::dbNet_create $block "${name}_clock_feed"]
        $feed setSigType CLOCK
        [$tap findITerm Y] connect $feed
        set clock_pin [$gate findITerm CLK]
        lappend left_nets [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $feed
        dict set taps $gate $tap
      } else {
        set tap [dict get $taps $gate]
        set input [$tap findITerm A]
        lappend left_nets [$input getNet]
        $input disconnect
      }
      [$tap findITerm A] connect $net
      $tap setPlacementStatus PLACED
      $tap setLocation $x $y
    }
    puts "Tree buffers left without loads and removed: [remove_idle_buffers $left_nets]"

    # Taps that stand keep their places while the moved ones are
    # legalized, so a round changes no other tap's wire.
    detailed_placement
    dict for {gate tap} $taps {
      $tap setPlacementStatus FIRM
    }
    estimate_parasitics -placement
  }
  # The points lie a chain stage apart. A gate still off its target by
  # more than 4 ps then gets a tap one size stronger if it is late, or
  # one size weaker if it is early, which moves it by a few ps without
  # moving where its clock path leaves the chain. BUFx2 is left out: into
  # a tap's long wire it gave an 86 ps slew at the gate, on which sign-off's
  # extraction read a scan path 12 ps worse than the flow's.
  set sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    dict for {gate tap} $taps {
      set error [expr {[mean_arrival [dict get $banks $gate] $scene $clock] - $target}]
      set size [lsearch -exact $sizes [[$tap getMaster] getName]]
      if {$error > 4.0 && $size < [llength $sizes] - 1} {
        incr size
      } elseif {$error < -4.0 && $size > 0} {
        incr size -1
      } else {
        continue
      }
      $tap setPlacementStatus PLACED
      $tap swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
      incr resized
    }
    puts "Gates of $clock, trim round $round: $resized taps resized"
    if {!$resized} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  dict for {gate tap} $taps {
    $tap setPlacementStatus PLACED
  }

  set worst 0.0
  foreach gate $gates {
    set error [expr {[mean_arrival [dict get $banks $gate] $scene $clock] - $target}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  puts [format "Gates of %s: %d taps, worst bank %.1f ps from the target at %s" $clock [dict size $taps] $worst $scene]
  return [dict values $taps]
}

# A chain of buffers from a net, each stage with a point buffer beside
# it whose output is a point that taps start from. The point buffers
# keep the taps' loads off the chain, so moving a tap changes no other
# point's arrival. Point buffers left without a tap, and the chain's
# stages behind the last one used, are taken out once the taps stand.
proc feed_buffer {name master x y input} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc feed_chain {name start_net count master x y} {
  set net $start_net
  for {set index 0} {$index < $count} {incr index} {
    feed_buffer ${name}_point_$index BUFx12_ASAP7_75t_SL [expr {$x + 1.0}] $y $net
    set net [feed_buffer ${name}_$index $master $x $y $net]
  }
}

proc feed_points {pattern scene clock} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set arrival [edge_arrival [get_pins "[$inst getName]/Y"] $scene $clock]
    if {$arrival ne ""} {
      lassign [gate_center $inst] x y
      lappend points [list [[$inst findITerm Y] getNet] $x $y $arrival]
    }
  }
  return $points
}

# The feed chain's point buffers without a tap, then its stages that
# feed nothing
proc trim_feed_chain {name} {
  set block   [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match ${name}_point_* [$inst getName]] && [[[$inst findITerm Y] getNet] getITermCount] == 1} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  set last ""
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_(\\d+)\$" [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {[$net getITermCount] == 1} {
        set last $net
      }
    }
  }
  if {$last ne ""} {
    incr removed [remove_idle_buffers [list $last]]
  }
  return $removed
}
