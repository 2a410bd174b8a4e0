# ============================================================
# flat_timing.tcl : flat timing of the spine and four slices
# ============================================================

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set start_time [clock seconds]

source flow/levels.tcl

# The top level (the top, or in release 1.x gdec_eco1 with ECO 1), the
# mode, the routed netlists, their extracted wires and the mode's
# constraints, unless named otherwise
set level         [setting FLAT_LEVEL         $top_level]
set mode          [setting FLAT_MODE          func]
set top_netlist   [setting FLAT_TOP_NETLIST   build/$level/5_route.v]
set top_spef      [setting FLAT_TOP_SPEF      build/$level/5_route.spef]
set slice_netlist [setting FLAT_SLICE_NETLIST $slice_dir/5_route.v]
set slice_spef    [setting FLAT_SLICE_SPEF    $slice_dir/5_route.spef]
set constraints   [setting FLAT_CONSTRAINTS   constraints/${level}_$mode.sdc]
set summary_file  [setting FLAT_REPORT        build/$level/flat_timing_$mode.rpt]
set paths_file    [file rootname $summary_file]_paths.rpt
set rows_file     [file rootname $summary_file]_boundaries.tsv

set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set corner_of   {slow SS fast FF}
set corners     {SS FF}

# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------

set summary  {}
set failures {}
set paths    {}
set rows     {}

proc note {line} {
  lappend ::summary $line
}

# A failure at one corner names it, any other counts at both
proc fail {reason {corner both}} {
  lappend ::failures [list $corner $reason]
}

proc heading {title} {
  note ""
  note $title
  note [string repeat - [string length $title]]
}

proc ps {seconds} {
  return [format %+.1f [expr {$seconds * 1e12}]]
}

proc peak_memory {} {
  set channel [open /proc/self/status]
  set text [read $channel]
  close $channel
  if {[regexp {VmHWM:\s+([0-9]+) kB} $text -> kilobytes]} {
    return [format "%.1f GB" [expr {$kilobytes / 1048576.0}]]
  }
  return unknown
}

# The boundary rows go to a file of their own, one tab-separated line
# each, for the report that joins both modes.
proc finish {} {
  set channel [open $::rows_file w]
  foreach row $::rows {
    puts $channel [join $row \t]
  }
  close $channel

  set channel [open $::paths_file w]
  puts -nonewline $channel [join $::paths \n]
  close $channel

  set channel [open $::summary_file w]
  foreach line $::summary {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "Failures"
  puts $channel "--------"
  if {![llength $::failures]} {
    puts $channel "none"
  }
  foreach failure $::failures {
    lassign $failure corner reason
    puts $channel [format "%-4s %s" [expr {$corner eq "both" ? "" : $corner}] $reason]
  }
  puts $channel ""
  puts $channel [format "Run time %d s, peak memory %s" [expr {[clock seconds] - $::start_time}] [peak_memory]]
  set failed 0
  foreach corner $::corners {
    set count 0
    foreach failure $::failures {
      if {[lindex $failure 0] in [list both $corner]} {
        incr count
      }
    }
    set verdict "FLAT TIMING $::mode $corner [expr {$count ? "FAIL" : "PASS"}]"
    puts $channel $verdict
    puts $verdict
    incr failed $count
  }
  close $channel
  exit [expr {$failed ? 1 : 0}]
}

note "Flat timing of $level in mode $mode, with u_slice0 to u_slice3 linked from the slice's netlist"
note ""
note [format "%-16s %s" "Top netlist"       $top_netlist]
note [format "%-16s %s" "Top parasitics"    $top_spef]
note [format "%-16s %s" "Slice netlist"     $slice_netlist]
note [format "%-16s %s, once for each slice" "Slice parasitics" $slice_spef]
note [format "%-16s %s" "Constraints"       $constraints]

# Inputs
set levels [concat $top_level [expr {$top_level eq "gdec" ? "gdec_eco1" : ""}]]
if {$level ni $levels} {
  fail "level $level is not one of $levels"
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $constraints] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "input missing or empty: $file"
  }
}
if {[llength $failures]} {
  finish
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

set_thread_count 8
source flow/cts_corners.tcl

read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier $top_level

# A slice that its netlist did not fill is an empty box and times nothing
foreach slice $slice_names {
  if {![llength [get_cells -quiet $slice]]} {
    fail "instance $slice not found"
  } elseif {![llength [get_cells -quiet $slice/*]]} {
    fail "instance $slice holds no cells"
  }
}
if {[llength $failures]} {
  finish
}

# Parasitics, the slice's once under each instance
foreach scene {slow fast} {
  read_spef -corner $scene $top_spef
  foreach slice $slice_names {
    read_spef -corner $scene -path $slice $slice_spef
  }
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# Every object query and exception on the SDC's own lines is kept, so
# that each can be checked against the flat design. Queries that the
# sourced arrival procedures make are not counted.
set constraint_calls {}

proc watch {command kind} {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list @COMMAND@ $command @KIND@ $kind] {
    set result [uplevel 1 [list ::watched_@COMMAND@ {*}$args]]
    if {[info level] == 1 || [string match *read_sdc [lindex [info level -1] 0]]} {
      lappend ::constraint_calls [list @KIND@ @COMMAND@ $args [llength $result]]
    }
    return $result
  }]
}

proc unwatch {command} {
  rename ::$command {}
  rename ::watched_$command ::$command
}

set queries    {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
foreach command $queries {
  watch $command query
}
foreach command $exceptions {
  watch $command exception
}

# Port budgets count from the spine's flip-flop nearest the spine's mean
# clock arrival, as at the top's own sign-off, where the slices are
# blocks. Taken from every flip-flop, the reference was a slice's, on a
# branch that parts from the spine's at the clock root. Output hold then
# lost the credit for the shared gate feed chain (12 ps of pessimism
# removed against 26 to 38 ps), and vtx_data read +1.0 ps at FF where the
# top's sign-off reads +37.9 ps.
rename all_registers flat_all_registers
proc all_registers {args} {
  set pins [flat_all_registers {*}$args]
  if {!$::spine_reference} {
    return $pins
  }
  set kept {}
  foreach pin $pins {
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}
set spine_reference 1

set ::clock_tree_built 1
read_sdc $constraints

foreach command [concat $queries $exceptions] {
  unwatch $command
}
set_propagated_clock [all_clocks]

# The top's constraints time the slices by their views and so leave out
# the slice's 10% derate on the register files, which have a typical
# view only. It is set here as the slice's constraints set it.
set register_files [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_128x64}]
if {![llength $register_files]} {
  fail "register file Liberty cells not found for their derate"
}
set_timing_derate -cell_delay -early 0.90 $register_files
set_timing_derate -cell_delay -late  1.10 $register_files

# ------------------------------------------------------------
# Constraints against the flat design
# ------------------------------------------------------------

heading "Constraints"

proc readable {values} {
  set names {}
  foreach value $values {
    if {[catch {get_full_name $value} name] && [catch {get_name $value} name]} {
      set name $value
    }
    lappend names $name
  }
  return $names
}

set query_count 0
set exception_count 0
foreach call $constraint_calls {
  lassign $call kind command arguments count
  if {$kind eq "query"} {
    incr query_count
    if {!$count} {
      note "matches nothing: $command $arguments"
      fail "constraint query matches nothing: $command $arguments"
    }
    continue
  }

  # An exception must still cover some path, unconstrained ones included,
  # because a false path leaves its paths untimed.
  incr exception_count
  set options {}
  set shown $command
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -through -to}} {
      incr index
      lappend options $word [lindex $arguments $index]
      lappend shown $word [readable [lindex $arguments $index]]
    } else {
      lappend shown $word
    }
  }
  set covered [llength [find_timing_paths -path_delay max -unconstrained {*}$options -group_path_count 1]]
  note [format "%-9s %s" [expr {$covered ? "covers" : "NO PATH"}] $shown]
  if {!$covered} {
    fail "exception covers no path: $shown"
  }
}
note "$query_count object queries on the constraints' own lines, each checked for a match"
note "$exception_count exceptions, each checked for a path"
note "Register files derated by 0.90 early and 1.10 late, as the slice's constraints do"

# The reference's arrival against the spine's mean, at each corner
proc edge_arrivals {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2.0}]
  }
  return $found
}

# Spine flip-flops, clock gates and register files aside
set spine_flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match u_slice* [get_full_name $pin]]} {
    continue
  }
  set master [get_property [get_lib_cells -of_objects [$pin instance]] name]
  if {![string match ICG* $master] && ![string match fakeregfile* $master]} {
    lappend spine_flops $pin
  }
}
foreach scene {slow fast} {
  foreach pin $spine_flops {
    dict for {clock arrival} [edge_arrivals $pin $scene] {
      lappend spine_arrivals($clock,$scene) $arrival
    }
  }
}

foreach clock {clk hclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  if {[catch {get_full_name $reference} reference_name]} {
    note "$clock: no reference flip-flop for the port budgets"
    fail "no reference flip-flop for the port budgets of $clock"
    continue
  }
  note "$clock port budgets count from $reference_name"
  foreach scene {slow fast} {
    set corner [dict get $corner_of $scene]
    set found [edge_arrivals $reference $scene]
    if {![dict exists $found $clock] || ![info exists spine_arrivals($clock,$scene)]} {
      note "  $corner: arrival not read"
      fail "$clock arrival at the port budget reference not read at $corner" $corner
      continue
    }
    set arrival [dict get $found $clock]
    set arrivals $spine_arrivals($clock,$scene)
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    note [format "  %s: arrival %.1f ps, mean of the spine's %d flip-flops %.1f ps, shift %+.1f ps" \
      $corner $arrival [llength $arrivals] $mean [expr {$arrival - $mean}]]
  }
}

set spine_reference 0

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

heading "Parasitics"

# A driver with no load has no wire to extract, so only loaded drivers
# without parasitics fail.
proc has_load {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object] || [catch {get_nets -quiet -of_objects $object} net]} {
    return 1
  }
  if {![llength $net]} {
    return 0
  }

  # Pins of a net are listed down the hierarchy but not up, so a net
  # that is also a port of its module counts as loaded.
  set net_name [get_full_name $net]
  if {[string first / $net_name] >= 0 && [llength [get_pins -quiet $net_name]]} {
    return 1
  }
  if {[catch {concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]} members]} {
    return 1
  }
  set own [get_full_name $object]
  foreach member $members {
    if {[get_full_name $member] ne $own} {
      return 1
    }
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind ""
array set listed {none {} partly {}}
array set stated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
    set kind none
    set stated(none) $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
    set kind partly
    set stated(partly) $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed($kind) $name
  } else {
    fail "parasitic annotation report line not understood: $line"
  }
}
foreach kind {none partly} {
  set label [expr {$kind eq "none" ? "without parasitics" : "with parasitics in part"}]
  if {![info exists stated($kind)]} {
    fail "parasitic annotation report gives no count of drivers $label"
    continue
  }
  if {$stated($kind) != [llength $listed($kind)]} {
    fail "parasitic annotation report counts $stated($kind) drivers $label but lists [llength $listed($kind)]"
  }
  set loaded {}
  foreach name $listed($kind) {
    if {[has_load $name]} {
      lappend loaded $name
    }
  }
  note [format "Drivers %s: %d, of which %d drive a load" $label [llength $listed($kind)] [llength $loaded]]
  foreach name [lrange $loaded 0 19] {
    note "  $name"
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers $label, first [lindex $loaded 0]"
  }
}

# ------------------------------------------------------------
# Constraint coverage
# ------------------------------------------------------------

heading "Constraint coverage (check_setup)"

# An input port that reads nothing is no endpoint of any path, so it is
# shown and not failed. Every other line that check_setup gives fails.
with_output_to_variable coverage {check_setup -verbose}
set category ""
set coverage_lines 0
foreach line [split $coverage \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  incr coverage_lines
  if {[regexp {^Warning: (.*)$} $line -> category]} {
    note $line
    continue
  }
  if {$category ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set port [get_ports -quiet $name]
    if {[string match "*unconstrained endpoint*" $category] && [llength $port] \
        && [get_property $port direction] eq "input" && ![has_load $name]} {
      note "  $name (input port that reads nothing, no endpoint)"
    } else {
      note "  $name"
      fail "check_setup: $category $name"
    }
    continue
  }
  note $line
  fail "check_setup line not understood: $line"
}
if {!$coverage_lines} {
  note "clean"
}

# ------------------------------------------------------------
# Slack
# ------------------------------------------------------------

heading "Slack by corner and capturing clock (ps)"

proc worst_path {arguments} {
  return [lindex [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack] 0]
}

proc failing_total {arguments} {
  set total 0.0
  set count 0
  foreach path [find_timing_paths {*}$arguments -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[$path slack] < 0} {
      set total [expr {$total + [$path slack]}]
      incr count
    }
  }
  return [list $total $count]
}

# The specification's uncertainty, which every printed path must carry
set uncertainty(setup) -25.0
set uncertainty(hold)   10.0

proc path_report {title arguments check corner} {
  with_output_to_variable text [list report_checks {*}$arguments -format full_clock_expanded \
    -fields {slew cap} -digits 1]
  lappend ::paths [string repeat = 72] $title [string repeat = 72] $text
  set found [regexp -all -inline -line {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty$} $text]
  if {![llength $found]} {
    fail "$title: no clock uncertainty read" $corner
  }
  foreach {line value} $found {
    if {$value != $::uncertainty($check)} {
      fail "$title: clock uncertainty $value ps, the specification's is $::uncertainty($check) ps" $corner
    }
  }
}

# Whole design, then by capturing clock
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
note [format "%-6s %-6s %-6s %10s %12s %9s" Corner Check Clock WNS TNS Failing]
foreach scene {slow fast} {
  set corner [dict get $corner_of $scene]
  foreach {delay check} {max setup min hold} {
    foreach clock [concat all $clocks] {
      set arguments [list -path_delay $delay -scenes $scene]
      if {$clock ne "all"} {
        lappend arguments -to [get_clocks $clock]
      }
      set worst [worst_path $arguments]
      if {$worst eq ""} {
        note [format "%-6s %-6s %-6s %10s" $corner $check $clock "no path"]
        fail "no $check path captured by $clock at $corner" $corner
        continue
      }
      lassign [failing_total $arguments] total count
      note [format "%-6s %-6s %-6s %10s %12s %9d" $corner $check $clock [ps [$worst slack]] [ps $total] $count]
      if {$count} {
        set scope [expr {$clock eq "all" ? "all clocks" : "clock $clock"}]
        fail "$check at $corner, $scope: WNS [ps [$worst slack]] ps, TNS [ps $total] ps on $count endpoints" $corner
      }
      if {$clock eq "all"} {
        path_report "Worst $check path at $corner" $arguments $check $corner
      }
    }
  }
}

# ------------------------------------------------------------
# Registers on each side of the slice pins
# ------------------------------------------------------------

set launch(spine)  {}
set capture(spine) {}
foreach slice $slice_names {
  set launch($slice)  {}
  set capture($slice) {}
}
foreach {pins side} [list [all_registers -clock_pins] launch [all_registers -data_pins] capture] {
  foreach pin $pins {
    set owner spine
    regexp {^(u_slice[0-9]+)/} [get_full_name $pin] -> owner
    if {[info exists launch($owner)]} {
      lappend ${side}($owner) $pin
    }
  }
}

proc endpoint_count {arguments} {
  return [llength [find_timing_paths {*}$arguments -group_path_count 1000000 -endpoint_path_count 1]]
}

# ------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------

# The shift constraints hold scan_en at 1 and the functional ones at 0,
# so its wires from the port through the spine into each slice are timed
# in neither mode. In shift mode it is released after the slack above and
# given the budget of every other input there, 2,000 ps late and 0 early
# from the mean clock arrival. Every scan flip-flop and clock gate must
# then see it settle within one shift cycle. The register file's chain
# shifts on hclk, and its SE pins are timed against hclk in a pass of
# their own, because the crossing bound of one core period would catch
# scan_en on the other clock.
if {$mode eq "shift"} {
  heading "Scan enable released from its case analysis (ps)"

  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable

  # SE pins of the scan flip-flops and of the clock gates, by owner and
  # capturing clock
  set fabric_pins {}
  foreach pin [all_registers -clock [get_clocks hclk] -data_pins] {
    dict set fabric_pins [get_full_name $pin] 1
  }
  # A clock gate is no register here, so a gate on hclk is found by the
  # clock at its clock pin.
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_lib_cells -of_objects [$pin instance]] name]] &&
        [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] hclk] >= 0} {
      dict set fabric_pins "[get_full_name [$pin instance]]/SE" 1
    }
  }
  set groups {}
  foreach pin [get_pins */SE] {
    set name [get_full_name $pin]
    set owner spine
    regexp {^(u_slice[0-9]+)/} $name -> owner
    set clock [expr {[dict exists $fabric_pins $name] ? "hclk" : "clk"}]
    dict lappend groups [list $clock $owner] $pin
  }

  note [format "%-5s %-9s %8s %9s %9s %9s" Clock Reaches "SE pins" Endpoints "Setup SS" "Hold FF"]
  foreach clock {hclk clk} {
    unset_input_delay $scan_enable
    set spine_reference 1
    set reference [at_mean_arrival $clock]
    set spine_reference 0
    set_input_delay {*}$reference -max 2000 $scan_enable
    set_input_delay {*}$reference -min 0    $scan_enable

    foreach owner [concat spine $slice_names] {
      if {![dict exists $groups [list $clock $owner]]} {
        if {$clock eq "clk"} {
          fail "no SE pin of $owner on clk"
        }
        continue
      }
      set pins [dict get $groups [list $clock $owner]]
      set selection [list -from $scan_enable -to $pins]
      set endpoints [endpoint_count [concat {-path_delay max -scenes slow} $selection]]
      set figures {}
      foreach {scene delay check corner} {slow max setup SS fast min hold FF} {
        set arguments [concat [list -path_delay $delay -scenes $scene] $selection]
        set worst [worst_path $arguments]
        if {$worst eq ""} {
          lappend figures none
          fail "scan enable to $owner on $clock: no $check path at $corner" $corner
          continue
        }
        lappend figures [ps [$worst slack]]
        if {[$worst slack] < 0} {
          fail "scan enable to $owner on $clock: $check slack [ps [$worst slack]] ps at $corner" $corner
        }
        path_report "Scan enable to $owner on $clock, worst $check path at $corner" $arguments $check $corner
      }
      note [format "%-5s %-9s %8d %9d %9s %9s" $clock $owner [llength $pins] $endpoints {*}$figures]
      if {$endpoints != [llength $pins]} {
        fail "scan enable ends at $endpoints of the [llength $pins] SE pins of $owner on $clock"
      }
    }
  }
  note "The boundary paths below take in scan_en on clk."
}

# ------------------------------------------------------------
# Boundaries between the spine and the slices
# ------------------------------------------------------------

heading "Boundaries between the spine and each slice (ps)"

# A boundary path crosses a slice's pins between a register inside and,
# on the other side, a spine register or a block port whose wire runs
# through the spine: the scan chains' ends, and scan_en in shift mode.
set spine_inputs [all_inputs -no_clocks]

note [format "%-9s %-15s %9s %9s %9s %9s" Slice Direction Endpoints "Setup SS" "Hold FF" "Hold SS"]
foreach slice $slice_names {
  set inputs  [get_pins -of_objects [get_cells $slice] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $slice] -filter "direction == output"]
  foreach {direction selection} [list \
      "spine to slice" [list -from [concat $launch(spine) $spine_inputs] -through $inputs] \
      "slice to spine" [list -from $launch($slice) -through $outputs]] {
    set endpoints [endpoint_count [concat {-path_delay max -scenes slow} $selection]]
    set figures {}
    set row [list $mode $slice $direction $endpoints]
    foreach {scene delay check corner} {slow max setup SS fast min hold FF slow min hold SS} {
      set arguments [concat [list -path_delay $delay -scenes $scene] $selection]
      set worst [worst_path $arguments]
      if {$worst eq ""} {
        lappend figures none
        lappend row none - -
        fail "$slice, $direction: no $check path at $corner" $corner
        continue
      }
      lappend figures [ps [$worst slack]]
      lappend row [ps [$worst slack]] [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]
      if {[$worst slack] < 0} {
        fail "$slice, $direction: $check slack [ps [$worst slack]] ps at $corner" $corner
      }
      path_report "$slice, $direction, worst $check path at $corner" $arguments $check $corner
    }
    lappend rows $row
    note [format "%-9s %-15s %9d %9s %9s %9s" $slice $direction $endpoints {*}$figures]
    if {!$endpoints} {
      fail "$slice, $direction: no boundary path found"
    }
  }
}

note ""
note "Corners SS (slow) and FF (fast), each with the constraints' 5% OCV derates"
note "and the specification's uncertainty, 25 ps setup and 10 ps hold. The register"
note "files are timed by their typical view, so figures that rest on them are"
note "estimates. Worst paths: $paths_file"

finish
