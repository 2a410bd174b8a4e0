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
