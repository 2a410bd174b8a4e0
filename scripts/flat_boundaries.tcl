# ============================================================
# flat_boundaries.tcl : worst boundary paths of both modes
# ============================================================

# Arguments: the report to write, then the boundary rows that the flat
# timing of each mode wrote. FLAT_LEVEL names the top level. Every slice, direction and mode must have
# exactly one row with a path.
set level       [expr {[info exists env(FLAT_LEVEL)] ? $env(FLAT_LEVEL) : [info exists env(LEVEL_TOP)] ? $env(LEVEL_TOP) : "gdec"}]
set report_file [lindex $argv 0]
set row_files   [lrange $argv 1 end]

set modes      {func shift}
set slices     {u_slice0 u_slice1 u_slice2 u_slice3}
set directions {"spine to slice" "slice to spine"}
set checks     {setup_SS hold_FF hold_SS}

set failures {}
set rows     {}

proc fail {reason} {
  lappend ::failures $reason
}

proc slack_value {text} {
  if {[string is double -strict $text]} {
    return $text
  }
  return ""
}

# ------------------------------------------------------------
# Rows
# ------------------------------------------------------------

if {![llength $row_files]} {
  fail "no boundary rows named"
}
foreach file $row_files {
  if {![file readable $file] || [file size $file] == 0} {
    fail "boundary rows missing or empty: $file"
    continue
  }
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 13} {
      fail "$file line $number not understood: $line"
      continue
    }
    set key [lrange $fields 0 2]
    if {[dict exists $rows $key]} {
      fail "$file line $number repeats [join $key {, }]"
      continue
    }
    dict set rows $key [lrange $fields 3 end]
  }
  close $channel
}

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

set lines {}
set listing {}
lappend lines "Boundary timing of $level between the spine and each slice"
lappend lines ""
lappend lines "Each row gives the worst path across the pins of one slice in one direction,"
lappend lines "from the flat timing of its mode with extracted parasitics, 5% OCV and the"
lappend lines "specification's uncertainty. Slack is in ps. The spine side of a path is a"
lappend lines "spine register or a block port whose wire runs through the spine (the scan"
lappend lines "chains' ends, and scan_en in shift mode)."
lappend lines ""
lappend lines [format "%-6s %-9s %-15s %9s %9s %9s %9s" Mode Slice Direction Endpoints "Hold FF" "Setup SS" "Hold SS"]

foreach mode $modes {
  foreach slice $slices {
    foreach direction $directions {
      set key [list $mode $slice $direction]
      set label [join $key ", "]
      if {![dict exists $rows $key]} {
        lappend lines [format "%-6s %-9s %-15s %9s" $mode $slice $direction "no row"]
        fail "$label: no row, so no path"
        continue
      }
      set fields [dict get $rows $key]
      set endpoints [lindex $fields 0]
      if {![string is integer -strict $endpoints] || $endpoints == 0} {
        fail "$label: no boundary endpoint ($endpoints)"
      }

      set shown {}
      lappend listing "$mode, $slice, $direction"
      foreach check $checks index {1 4 7} {
        lassign [lrange $fields $index [expr {$index + 2}]] text start end
        set value [slack_value $text]
        set name [string map {_ " "} $check]
        if {$text eq "none"} {
          fail "$label: no $name path"
        } elseif {$value eq ""} {
          fail "$label: $name slack not understood: $text"
        } elseif {$value < 0} {
          fail "$label: $name slack $text ps"
        }
        lappend shown $text
        lappend listing [format "  %-9s %9s  %s" $name $text $start]
        lappend listing [format "  %-9s %9s  %s" "" "" "to $end"]
      }
      lassign $shown setup hold_fast hold_slow
      lappend lines [format "%-6s %-9s %-15s %9s %9s %9s %9s" $mode $slice $direction $endpoints \
        $hold_fast $setup $hold_slow]
    }
  }
}

dict for {key fields} $rows {
  lassign $key mode slice direction
  if {$mode ni $modes || $slice ni $slices || $direction ni $directions} {
    fail "row for an unknown mode, slice or direction: [join $key {, }]"
  }
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set channel [open $report_file w]
foreach line $lines {
  puts $channel $line
}
puts $channel ""
puts $channel "Worst paths"
puts $channel "-----------"
foreach line $listing {
  puts $channel $line
}
puts $channel ""
puts $channel "Failures"
puts $channel "--------"
if {![llength $failures]} {
  puts $channel "none"
}
foreach reason $failures {
  puts $channel $reason
}
set verdict [expr {[llength $failures] ? "BOUNDARY TIMING FAIL" : "BOUNDARY TIMING PASS"}]
puts $channel $verdict
close $channel

puts $verdict
exit [expr {[llength $failures] ? 1 : 0}]
