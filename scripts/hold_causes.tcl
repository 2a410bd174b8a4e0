# ============================================================
# hold_causes.tcl : spine hold-buffer area split by cause
# ============================================================

source flow/levels.tcl

set report [expr {[info exists ::env(HOLD_CAUSES_REPORT)] ? $::env(HOLD_CAUSES_REPORT) : "$top_dir/hold_causes.rpt"}]
set rows   [file rootname $report].tsv
set timing_corner FF
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL  $reason"
}

# ------------------------------------------------------------
# Routed top at FF, slices by their fast views
# ------------------------------------------------------------

set_thread_count 4
source flow/libraries.tcl
foreach file [list $slice_dir/$slice_level.lef $slice_dir/${slice_level}_fast.lib $top_dir/5_route.odb $top_dir/5_route.spef] {
  if {![file readable $file]} {
    fail "input missing: $file"
  }
}
if {[llength $failures]} {
  exit 1
}
read_lef     $slice_dir/$slice_level.lef
read_liberty $slice_dir/${slice_level}_fast.lib
read_db      $top_dir/5_route.odb
read_spef    $top_dir/5_route.spef
set ::clock_tree_built 1
read_sdc constraints/${top_level}_func.sdc
set block [ord::get_db_block]

# ------------------------------------------------------------
# Clock gate of each flip-flop
# ------------------------------------------------------------

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The gate behind a flip-flop's clock pin, back through the tree's
# buffers, or "tree" for one on an ungated branch
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return tree
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    if {![is_buffer $source]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

proc is_hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

# Loads at the end of a hold buffer's chain
proc chain_loads {inst} {
  set loads {}
  set queue [list $inst]
  while {[llength $queue]} {
    set next {}
    foreach buffer $queue {
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[is_hold_buffer [$iterm getInst]]} {
          lappend next [$iterm getInst]
        } else {
          lappend loads $iterm
        }
      }
    }
    set queue $next
  }
  return $loads
}

# ------------------------------------------------------------
# Cause of each hold buffer
# ------------------------------------------------------------

# A buffer takes the cause of the worst hold path through the first load
# at the end of its chain: the route stage's scan-input round by its net
# name, a scan chain by an SI load, then by the path's startpoint and the
# gates of its two registers. The functional constraints hold scan_en by
# case analysis, so a buffer with no functional path through its load
# serves scan_en, whose hold the route stage repairs in shift mode.
set causes {
  "Boundary inputs from the slices' port registers (P1)"
  "Scan inputs buffered by the route stage"
  "Scan chain neighbours"
  "Paths between gated banks on different taps"
  "AXI read data inputs"
  "Other inputs"
  "Scan enable, shift mode only"
  "Everything else"
}
foreach cause $causes {
  set area($cause)  0.0
  set count($cause) 0
}
set dbu       [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set channel [open $rows w]
puts $channel "buffer\tarea_um2\tcause\tstartpoint\tendpoint\tslack_ps"
set seen [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $size}]
  if {![is_hold_buffer $inst]} {
    continue
  }
  set hold_area [expr {$hold_area + $size}]

  set loads [chain_loads $inst]
  if {![llength $loads]} {
    fail "[$inst getName] drives no load"
    continue
  }
  set load [lindex $loads 0]
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  if {![dict exists $seen $load_name]} {
    set paths [find_timing_paths -through [get_pins $load_name] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      dict set seen $load_name [list "" "" ""]
    } else {
      set path [lindex $paths 0]
      dict set seen $load_name [list [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] [$path slack]]
    }
  }
  lassign [dict get $seen $load_name] start end slack
  set start_inst [$block findInst [file dirname $start]]
  set end_inst   [$block findInst [file dirname $end]]
  set start_gate [expr {$start_inst ne "NULL" ? [clock_gate_of $start_inst] : ""}]
  set end_gate   [expr {$end_inst ne "NULL" ? [clock_gate_of $end_inst] : ""}]

  if {[string match hold_scan_in* [[[$inst findITerm Y] getNet] getName]]} {
    set cause "Scan inputs buffered by the route stage"
  } elseif {[[$load getMTerm] getName] eq "SI"} {
    set cause "Scan chain neighbours"
  } elseif {$start eq ""} {
    set cause "Scan enable, shift mode only"
  } elseif {[string match u_slice* $start]} {
    set cause "Boundary inputs from the slices' port registers (P1)"
  } elseif {[string match axi_rdata* $start]} {
    set cause "AXI read data inputs"
  } elseif {$start_inst eq "NULL"} {
    set cause "Other inputs"
  } elseif {$start_gate ne $end_gate && ($start_gate ni {"" tree} || $end_gate ni {"" tree})} {
    set cause "Paths between gated banks on different taps"
  } else {
    set cause "Everything else"
  }
  set area($cause)  [expr {$area($cause) + $size}]
  incr count($cause)
  puts $channel [format "%s\t%.4f\t%s\t%s\t%s\t%s" [$inst getName] $size $cause $start $end \
    [expr {$slack eq "" ? "" : [format %.1f $slack]}]]
}
close $channel

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set channel [open $report w]
puts $channel "Hold buffers of $top_level's spine by cause, FF, from $top_dir/5_route.odb"
puts $channel ""
puts $channel [format "%-54s %8s %10s %9s %9s" Cause Buffers "Area um2" "Of hold" "Of cells"]
foreach cause $causes {
  puts $channel [format "%-54s %8d %10.1f %8.1f%% %8.2f%%" $cause $count($cause) $area($cause) \
    [expr {$hold_area > 0 ? 100.0 * $area($cause) / $hold_area : 0.0}] [expr {100.0 * $area($cause) / $cell_area}]]
}
puts $channel [format "%-54s %8s %10.1f %8.1f%% %8.2f%%" Total "" $hold_area 100.0 [expr {100.0 * $hold_area / $cell_area}]]
puts $channel [format "Cells of the spine: %.1f um2" $cell_area]
close $channel

set channel [open $report]
puts [read $channel]
close $channel
if {[llength $failures]} {
  puts "HOLD CAUSES FAIL"
  exit 1
}
puts "HOLD CAUSES DONE"
