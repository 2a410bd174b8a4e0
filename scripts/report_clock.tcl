# ============================================================
# report_clock.tcl : clock insertion, skew, taps and SRAM advance
# ============================================================

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

source flow/levels.tcl

# The slice, the top or, in release 1.x, the top with ECO 1 (gdec_eco1)
set level [setting CLOCK_LEVEL $top_level]
set block [expr {$level eq $top_level || ($level eq "gdec_eco1" && $top_level eq "gdec")}]

# The routed netlists and their extracted wires, unless named otherwise
set top_netlist   [setting CLOCK_TOP_NETLIST   build/$level/5_route.v]
set top_spef      [setting CLOCK_TOP_SPEF      build/$level/5_route.spef]
set slice_netlist [setting CLOCK_SLICE_NETLIST $slice_dir/5_route.v]
set slice_spef    [setting CLOCK_SLICE_SPEF    $slice_dir/5_route.spef]

# ------------------------------------------------------------
# Limits
# ------------------------------------------------------------

set insertion_limit   650.0
set slice_skew_limit   60.0
set block_skew_limit  120.0
set tap_spread_limit   15.0
set advance_least      45.0

# The register file's flip-flops that ECO 1 adds on hclk, and their
# number from the make target
set eco_flops {
  u_regfile.done_exempt*
  u_regfile.done_last*
  u_regfile.end_status*
  u_regfile.end_enable*
  u_regfile.irq*
}
set eco_flop_count [setting CLOCK_ECO_FLOPS ""]

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

set failures 0
set results  {}

proc result {figure scene value limit kind} {
  if {$value eq ""} {
    set verdict "CAN'T READ"
    incr ::failures
    set shown "-"
  } else {
    set shown [format %.1f $value]
    switch $kind {
      most  { set pass [expr {$value <= $limit}] }
      least { set pass [expr {$value >= $limit}] }
      equal { set pass [expr {$value == $limit}] }
      none  { set pass 1 }
    }
    set verdict [expr {$kind eq "none" ? "" : ($pass ? "pass" : "FAIL")}]
    if {!$pass} {
      incr ::failures
    }
  }
  set bound [dict get {none "" most "<= " least ">= " equal "= "} $kind]
  if {$kind ne "none"} {
    append bound $limit
  }
  lappend ::results [format "%-44s %-5s %9s %10s  %s" $figure $scene $shown $bound $verdict]
}

proc finish {} {
  puts [format "%-44s %-5s %9s %10s  %s" figure scene ps limit result]
  foreach line $::results {
    puts $line
  }
  if {$::failures} {
    puts "CLOCK REPORT FAIL: $::failures figures over their limits or unread"
    exit 1
  }
  puts "CLOCK REPORT PASS"
  exit 0
}

if {!$block && $level ne $slice_level} {
  result "level $level" - "" 0 most
  finish
}
set inputs [list $slice_netlist $slice_spef]
if {$block} {
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    result "input $file" - "" 0 most
    finish
  }
}

set_thread_count 8
source flow/cts_corners.tcl

read_verilog $slice_netlist
if {$block} {
  read_verilog $top_netlist
}
# The hierarchy is kept, so that each slice's wires are read under its
# instance, one corner at a time. The ECO keeps the top's module name.
link_design -hier [expr {$block ? $top_level : $slice_level}]

set slice_instances {}
if {$block} {
  foreach inst [get_cells u_slice*] {
    if {[regexp {^u_slice[0-9]+$} [get_full_name $inst]]} {
      lappend slice_instances [get_full_name $inst]
    }
  }
  set slice_instances [lsort -dictionary $slice_instances]
  if {![llength $slice_instances]} {
    result "slice instances" - "" 0 most
    finish
  }
}
foreach scene {slow fast} {
  if {$block} {
    read_spef -corner $scene $top_spef
    foreach slice $slice_instances {
      read_spef -corner $scene -path $slice $slice_spef
    }
  } else {
    read_spef -corner $scene $slice_spef
  }
}

set constraints constraints/${level}_func.sdc
read_sdc $constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------

# Early and late arrival of the clock's rising edge at a pin, in ps.
proc arrival_pair {pin scene {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

proc group_of {name} {
  if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
    return $slice
  }
  return [expr {$::block ? "spine" : "slice"}]
}

set flops  {}
set macros {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match ICG* $master]} {
    continue
  }
  if {[string match fakeregfile* $master]} {
    lappend macros $pin
  } else {
    lappend flops $pin
  }
}

foreach scene {slow fast} {
  array unset middle
  array unset latest
  set unread 0
  foreach pin $flops {
    set pair [arrival_pair $pin $scene]
    if {$pair eq ""} {
      incr unread
      continue
    }
    lassign $pair early late
    set group [group_of [get_full_name $pin]]
    lappend middle($group) [expr {($early + $late) / 2.0}]
    lappend latest($group) $late
  }
  result "flip-flops without a clock arrival" $scene $unread 0 most

  # Insertion from the corner pin counts only at the block.
  set all_late [concat {*}[lmap group [array names latest] {set latest($group)}]]
  set all_middle [concat {*}[lmap group [array names middle] {set middle($group)}]]
  if {![llength $all_late]} {
    result "insertion, clock pin to flip-flop" $scene "" 0 most
    continue
  }
  result "insertion, clock pin to flip-flop" $scene [tcl::mathfunc::max {*}$all_late] \
    $insertion_limit [expr {$block ? "most" : "none"}]

  foreach group [lsort [array names middle]] {
    if {$group eq "spine"} {
      continue
    }
    set values $middle($group)
    result "skew among flip-flops of $group" $scene \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $slice_skew_limit most
  }
  if {$block} {
    result "skew among flip-flops of the block" $scene \
      [expr {[tcl::mathfunc::max {*}$all_middle] - [tcl::mathfunc::min {*}$all_middle]}] $block_skew_limit most

    # A tap's arrival is that at the cells inside the slice that its clock
    # pin feeds.
    set taps {}
    foreach slice $slice_instances {
      set loads {}
      foreach pin [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
          lappend loads $pin
        }
      }
      set pair [expr {[llength $loads] ? [arrival_pair [lindex $loads 0] $scene] : ""}]
      if {$pair eq ""} {
        result "tap arrival at $slice" $scene "" 0 most
        continue
      }
      lappend taps [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
      result "tap arrival at $slice" $scene [lindex $taps end] 0 none
    }
    if {[llength $taps] == [llength $slice_instances] && [llength $taps]} {
      result "spread of the tap arrivals" $scene \
        [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] $tap_spread_limit most
    }
  }

  # The register files' clocks come ahead of the mean of their own
  # slice's flip-flops. The limit binds at the fast corner.
  set advances {}
  foreach pin $macros {
    set group [group_of [get_full_name $pin]]
    set pair [arrival_pair $pin $scene]
    if {$pair eq "" || ![info exists middle($group)]} {
      result "advance of [get_full_name $pin]" $scene "" 0 most
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$middle($group)] / [llength $middle($group)]}]
    lappend advances [expr {$mean - ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
  }
  if {![llength $advances]} {
    result "register file clock advance" $scene "" 0 least
  } else {
    result "least register file clock advance" $scene [tcl::mathfunc::min {*}$advances] \
      $advance_least [expr {$scene eq "fast" ? "least" : "none"}]
    result "most register file clock advance" $scene [tcl::mathfunc::max {*}$advances] 0 none
  }
}

# ------------------------------------------------------------
# Register file clock
# ------------------------------------------------------------

# hclk has a tree of its own in the spine, held to the block's skew
# limit. Every flip-flop that ECO 1 adds must hang on it.
if {$block} {
  set fabric_flops {}
  set eco_pins {}
  foreach pin [all_registers -clock [get_clocks hclk] -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[string match ICG* [get_property [get_lib_cells -of_objects [$pin instance]] name]]} {
      continue
    }
    lappend fabric_flops $pin
    foreach pattern $eco_flops {
      if {[string match $pattern $name]} {
        lappend eco_pins $pin
        break
      }
    }
  }
  if {$level eq "gdec_eco1" && ![string is integer -strict $eco_flop_count]} {
    result "ECO flip-flops, CLOCK_ECO_FLOPS not given" - "" 0 equal
  } elseif {$level eq "gdec_eco1"} {
    result "ECO flip-flops clocked by hclk" - [llength $eco_pins] $eco_flop_count equal
  }

  foreach scene {slow fast} {
    set unread 0
    set middles {}
    set lates {}
    set eco_middles {}
    foreach pin $fabric_flops {
      set pair [arrival_pair $pin $scene hclk]
      if {$pair eq ""} {
        incr unread
        continue
      }
      lassign $pair early late
      lappend middles [expr {($early + $late) / 2.0}]
      lappend lates $late
      if {$pin in $eco_pins} {
        lappend eco_middles [lindex $middles end]
      }
    }
    result "hclk flip-flops without a clock arrival" $scene $unread 0 most
    if {![llength $lates]} {
      result "hclk insertion, clock pin to flip-flop" $scene "" 0 none
      continue
    }
    result "hclk insertion, clock pin to flip-flop" $scene [tcl::mathfunc::max {*}$lates] 0 none
    result "skew among hclk flip-flops" $scene \
      [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] $block_skew_limit most
    if {[llength $eco_middles]} {
      result "earliest hclk arrival at an ECO flip-flop" $scene [tcl::mathfunc::min {*}$eco_middles] 0 none
      result "latest hclk arrival at an ECO flip-flop" $scene [tcl::mathfunc::max {*}$eco_middles] 0 none
    }
  }
}

finish
