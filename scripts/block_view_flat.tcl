# ============================================================
# block_view_flat.tcl : port arcs of the flat block, one corner
# ============================================================

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

source flow/levels.tcl

set level         [setting VIEW_LEVEL         $top_level]
set timing_corner [setting VIEW_TIMING_CORNER SS]
set top_netlist   [setting VIEW_TOP_NETLIST   build/$level/5_route.v]
set top_spef      [setting VIEW_TOP_SPEF      build/$level/5_route.spef]
set slice_netlist [setting VIEW_SLICE_NETLIST $slice_dir/5_route.v]
set slice_spef    [setting VIEW_SLICE_SPEF    $slice_dir/5_route.spef]
set constraints   [setting VIEW_SDC           constraints/${level}_func.sdc]
set rows_file     [setting VIEW_FLAT_ROWS     build/$level/views_flat_$timing_corner.tsv]

set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set clocks      {clk hclk}

file delete -force $rows_file
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $constraints] {
  if {![file readable $file] || [file size $file] == 0} {
    error "input missing or empty: $file"
  }
}

# ------------------------------------------------------------
# Design, as the flat timing links it
# ------------------------------------------------------------

set_thread_count 8
source flow/libraries.tcl

read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier $top_level
foreach slice $slice_names {
  if {![llength [get_cells -quiet $slice/*]]} {
    error "instance $slice holds no cells"
  }
}

read_spef $top_spef
foreach slice $slice_names {
  read_spef -path $slice $slice_spef
}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $register_files
set_timing_derate -cell_delay -late  1.10 $register_files

# ------------------------------------------------------------
# Port delays
# ------------------------------------------------------------

# Each clocked input is launched at its clock's edge with no delay, so
# that every path from it starts alike and the worst slack marks the
# worst arc. The driving cells stay, for the slews they give.
set clocked_inputs {}
foreach port [all_inputs -no_clocks] {
  set end [lindex [find_timing_paths -path_delay max -from $port -group_path_count 1] 0]
  if {$end ne "" && [$end startpoint_clock] ne "NULL" && [$end startpoint_clock] ne ""} {
    dict lappend clocked_inputs [get_name [$end startpoint_clock]] $port
  }
}
puts "Clocked inputs: [dict map {clock ports} $clocked_inputs {llength $ports}]"
dict for {clock ports} $clocked_inputs {
  set_input_delay 0 -clock [get_clocks $clock] $ports
}

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Arrival at the clock port on a path's points, which shows where the
# port's driving cell ends
proc port_arrival {points port_name} {
  foreach point $points {
    if {[get_full_name [$point pin]] eq $port_name} {
      return [$point arrival]
    }
  }
  return ""
}

# The clock's arrival at its own port after the port's driving cell,
# early from a setup check's capture path and late from a hold check's.
# A path's start counts from its own edge, without the cycle.
proc clock_source {clock delay} {
  set end [worst_end [list -path_delay $delay -to [get_clocks $clock]]]
  if {$end eq ""} {
    return ""
  }
  set start [[$end target_clk_path] start_path]
  if {[get_full_name [$start pin]] ne $clock} {
    return ""
  }
  return [$start arrival]
}

# The worst check among the ends. Outputs and bounded paths are ends
# without a check, and at FF the derivative's outputs fill the first 50
# ends to clk, so the search widens when none of them is a check.
proc worst_end {arguments} {
  foreach count {50 5000} {
    foreach end [find_timing_paths {*}$arguments -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      if {[$end is_check]} {
        return $end
      }
    }
  }
  return ""
}

proc bounded_only {port} {
  set ends [find_timing_paths -path_delay max -from $port -group_path_count 50 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return 1
}

# The worst path that a register launches, since inputs on the same
# clock reach some outputs through gates alone
proc registered_end {arguments} {
  foreach end [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 20 -sort_by_slack] {
    if {![llength [get_ports -quiet [get_full_name [$end startpoint]]]]} {
      return $end
    }
  }
  return ""
}

set rows {}
set bounded_inputs {}
proc row {args} {
  lappend ::rows [join $args \t]
}

# Inputs against the registers that their own clock captures. A
# setup or hold arc is the internal data delay against the clock's
# latency from its port, with the register's own check.
dict for {clock ports} $clocked_inputs {
  set clock_port [get_ports $clock]
  foreach port $ports {
    set name [get_full_name $port]

    # A port that the constraints bound by a maximum delay alone, such
    # as the asynchronous reset, has no clock check to compare
    if {[bounded_only $port]} {
      foreach edge {rise fall} {
        row setup $name $clock $timing_corner $edge bounded - -
        row hold  $name $clock $timing_corner $edge bounded - -
      }
      lappend bounded_inputs $port
      continue
    }

    foreach edge {rise fall} {
      foreach {delay check clock_slew data_slew} [list max setup slew_min_rise slew_max_$edge min hold slew_max_rise slew_min_$edge] {
        set end [worst_end [list -path_delay $delay -${edge}_from $port -to [get_clocks $clock]]]
        if {$end eq ""} {
          row $check $name $clock $timing_corner $edge none - -
          continue
        }
        set start  [port_arrival [$end points] $name]
        set source [port_arrival [list [[$end target_clk_path] start_path]] $clock]
        if {$start eq "" || $source eq ""} {
          row $check $name $clock $timing_corner $edge unread - -
          continue
        }
        set data    [expr {[$end data_arrival_time] - $start}]
        set latency [expr {[$end target_clk_arrival] - [$end target_clk_time] - $source}]
        set value [expr {$check eq "setup" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
        row $check $name $clock $timing_corner $edge [ps $value] \
          [format %.3f [get_property $clock_port $clock_slew]] [format %.3f [get_property $port $data_slew]]
      }
    }
  }
}

# Outputs from the registers of each clock, late and early, at the load
# that the constraints give the port. The clock-to-output arcs count
# from the clock port after its driving cell, because the chip times
# its own clock pin's arrival.
foreach clock $clocks {
  set clock_start($clock,max) [clock_source $clock min]
  set clock_start($clock,min) [clock_source $clock max]
  puts "Clock arrival after the driving cell of $clock, late and early: $clock_start($clock,max) $clock_start($clock,min)"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock $clocks {
    set clock_port [get_ports $clock]
    foreach edge {rise fall} {
      foreach {delay check clock_slew} {max output_late slew_max_rise min output_early slew_min_rise} {
        set end [registered_end [list -path_delay $delay -from [get_clocks $clock] -${edge}_to $port]]
        if {$end eq ""} {
          continue
        }
        if {$clock_start($clock,$delay) eq ""} {
          row $check $name $clock $timing_corner $edge unread - -
          continue
        }
        row $check $name $clock $timing_corner $edge [ps [expr {[$end data_arrival_time] - $clock_start($clock,$delay)}]] \
          [format %.3f [get_property $clock_port $clock_slew]] [format %.3f [expr {[sta::port_ext_pin_cap $port $delay] * 1e15}]]
      }
    }
  }
}

# Paths from a bounded input through gates to outputs, late only,
# because the constraints time no hold from such a port. The input
# takes the place of the clock in the row.
foreach port $bounded_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach end [find_timing_paths -path_delay max -from $port -${edge}_to [all_outputs] \
        -group_path_count 1000 -endpoint_path_count 1] {
      set output [get_full_name [$end endpoint]]
      set start [port_arrival [$end points] $name]
      if {$start eq ""} {
        row through_late $output $name $timing_corner $edge unread - -
        continue
      }
      row through_late $output $name $timing_corner $edge [ps [expr {[$end data_arrival_time] - $start}]] \
        [format %.3f [get_property $port slew_max]] \
        [format %.3f [expr {[sta::port_ext_pin_cap [get_ports $output] max] * 1e15}]]
    }
  }
}

set channel [open $rows_file w]
foreach line $rows {
  puts $channel $line
}
close $channel
puts "Port arcs of flat $level at $timing_corner: [llength $rows] rows in $rows_file"
