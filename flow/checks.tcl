# ============================================================
# checks.tcl : layout checks that end a stage in error
# ============================================================

# A failed check is printed at once and kept. The stage goes on to
# write its results and reports, and ends in error at stage_verdict,
# so one run shows every fault.
set stage_faults {}

proc fault {text} {
  lappend ::stage_faults $text
  puts "Check failed: $text"
}

proc stage_verdict {stage} {
  if {[llength $::stage_faults]} {
    error "$stage failed [llength $::stage_faults] checks: [join $::stage_faults {; }]"
  }
  puts "Checks of $stage passed"
}

proc first_of {names} {
  return [expr {[llength $names] ? ", such as [lindex $names 0]" : ""}]
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# A name that matches nothing in the design drops its command with no
# more than a warning, so the warnings of each reading are counted.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed   [catch {read_sdc $file} error_text]
  set messages [utl::teeStringEnd]
  if {$failed} {
    error $error_text
  }
  set unmatched {}
  foreach {line name} [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\] \S+ '([^']*)' not found\.} $messages] {
    lappend unmatched $name
  }
  if {[llength $unmatched]} {
    fault "$file: [llength $unmatched] names match nothing in the design[first_of $unmatched]"
  }
}

proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [$net getITermCount] == 0}]
}

# check_setup must find nothing. An input that the design never reads
# is listed as an endpoint of its own, although no path ends there, so
# such ports are left out.
proc check_constraints {} {
  with_output_to_variable report {check_setup -verbose}
  set warnings {}
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
      lappend warnings $warning
      set listed($warning) {}
      set kept($warning) {}
    } elseif {[llength $warnings] && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed($warning) $name
      if {[string match *unconstrained* $warning] && [unread_input $name]} {
        continue
      }
      lappend kept($warning) $name
    }
  }
  foreach warning $warnings {
    if {[llength $kept($warning)] || ![llength $listed($warning)]} {
      fault "constraints: [string trimright $warning .], [llength $kept($warning)] counted[first_of $kept($warning)]"
    }
  }
}

# ------------------------------------------------------------
# Macros and supplies
# ------------------------------------------------------------

# Macros placed, inside the die, on grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set unplaced {}
  set outside  {}
  set off_grid {}
  foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {![$macro isPlaced]} {
      lappend unplaced [$macro getName]
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend outside [$macro getName]
    }
    if {$x % $grid || $y % $grid} {
      lappend off_grid [$macro getName]
    }
  }

  set overlapping {}
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend overlapping "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
      }
    }
  }

  foreach {names text} [list $unplaced "unplaced" $outside "outside the die" $off_grid "off the manufacturing grid" \
                          $overlapping "overlapping pairs"] {
    if {[llength $names]} {
      fault "macros: [llength $names] $text[first_of $names]"
    }
  }
  puts "Macros checked: [llength $macros]"
}

# Supply pins on their nets, and each grid in one piece
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$kind eq "POWER" ? "VDD" : "VSS"}]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    fault "supplies: [llength $loose] supply pins off VDD and VSS[first_of $loose]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
      fault "supplies: $net is not one connected grid: $message"
    }
  }
}

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

# Nets with pins and no wire
proc check_routed_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    fault "routing: [llength $unrouted] nets with pins and no wire[first_of $unrouted]"
  }
}

# Markers left by the router
proc check_router_markers {report} {
  if {![file readable $report]} {
    fault "routing: no router report $report"
    return
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "Router violations left: $markers"
  if {$markers} {
    fault "routing: $markers router violations, see $report"
  }
}

proc check_antenna_rules {} {
  set violations [check_antennas]
  if {$violations} {
    fault "routing: $violations antenna violations"
  }
}

# ------------------------------------------------------------
# Slack
# ------------------------------------------------------------

# Setup at SS, hold at SS and FF
proc check_slack {} {
  foreach {scene delay check} {slow max setup slow min hold fast min hold} {
    lassign [scene_slack $scene $delay] worst total failing
    if {$worst < 0} {
      fault [format "timing: %s at %s, WNS %.1f ps, TNS %.1f ps, %d endpoints" $check $scene $worst $total $failing]
    }
  }
}
