# ============================================================
# slice_floorplan.tcl : slice outline, memories, taps and pins
# ============================================================

source flow/levels.tcl
set_thread_count 8
source flow/libraries.tcl
source flow/checks.tcl

read_verilog $::slice_dir/synth.v
link_design $::slice_level

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ------------------------------------------------------------
# Areas from the netlist
# ------------------------------------------------------------

set cell_area   0.0
set macro_area  0.0
set model_rams  {}
set stream_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $inst]}]
    switch [$master getName] {
      fakeregfile_64x64  { lappend model_rams $inst }
      fakeregfile_128x64 { lappend stream_rams $inst }
    }
  } else {
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}
set stream_ram [lindex $stream_rams 0]

# Each lane owns four model memories, and their names share the
# lane's instance path.
foreach ram $model_rams {
  set ram_by_name([$ram getName]) $ram
}
set model_rams [lmap name [lsort -dictionary [array names ram_by_name]] {set ram_by_name($name)}]
set lanes [expr {[llength $model_rams] / 4}]

proc lane_prefix {insts} {
  set names [lmap inst $insts {$inst getName}]
  set prefix [lindex $names 0]
  foreach name [lrange $names 1 end] {
    while {[string first $prefix $name] != 0} {
      set prefix [string range $prefix 0 end-1]
    }
  }
  return [string range $prefix 0 [string last . $prefix]]
}

# Synthesis keeps the instance path only on registers, so a lane's
# logic is found from its registers and memories backwards through the
# netlist, as far as the next register. A cell that two lanes reach
# counts with the front end.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc claim_fan_in {lane seeds} {
  set queue $seeds
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
          continue
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL" || $output eq ""} {
          continue
        }
        set driver [$output getInst]
        if {[is_register $driver]} {
          continue
        }
        set name [$driver getName]
        if {![info exists ::owner($name)]} {
          set ::owner($name) $lane
          lappend next $driver
        } elseif {$::owner($name) != $lane} {
          set ::owner($name) -1
        }
      }
    }
    set queue $next
  }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix($lane) [lane_prefix [lrange $model_rams [expr {4 * $lane}] [expr {4 * $lane + 3}]]]
  if {$prefix($lane) eq ""} {
    error "the model memories of lane $lane share no instance path"
  }
  set seeds($lane) [lrange $model_rams [expr {4 * $lane}] [expr {4 * $lane + 3}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_register $inst]} {
    continue
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[string first $prefix($lane) [$inst getName]] == 0} {
      set owner([$inst getName]) $lane
      lappend seeds($lane) $inst
      break
    }
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  claim_fan_in $lane $seeds($lane)
}

set lane_area [lrepeat $lanes 0.0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists owner($name)] && $owner($name) >= 0 && ![[$inst getMaster] isBlock]} {
    lset lane_area $owner($name) [expr {[lindex $lane_area $owner($name)] + [master_area $inst]}]
  }
}
set front_area [expr {$cell_area - [tcl::mathop::+ {*}$lane_area]}]
puts [format "Lane logic %s um2, front end %.1f um2" [join [lmap area $lane_area {format %.1f $area}] " "] $front_area]

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# Heights step by 2.16 um, a whole number of rows (0.27 um) and of M4
# tracks (0.048 um), so memory pins land on tracks. Widths step by
# 0.432 um, whole sites (0.054 um) and M5 tracks.
set utilization  0.63
set y_step       2.16
set x_step       0.432
set core_margin  1.08

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap_up [expr {sqrt($core_area)}] $y_step]
set core_width  [snap_up [expr {$core_area / $core_height}] $x_step]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "Slice core %.3f x %.3f um, aspect %.3f, cells %.1f um2, memories %.1f um2, utilization %.1f%%" \
  $core_width $core_height [expr {max($core_width, $core_height) / min($core_width, $core_height)}] \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------
# Routing tracks
# ------------------------------------------------------------

foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 has seven tracks in each 0.27 um row: five between the rails at
# the M1 pitch and one on each rail.
for {set track 0} {$track < 6} {incr track} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {0.045 + 0.036 * $track}] -y_pitch 0.27
}
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.27 -y_pitch 0.27

set_routing_layers -signal M2-M5 -clock M2-M5

# ------------------------------------------------------------
# Port placement
# ------------------------------------------------------------

# Every port lies on the west edge on M4, in one order for all four
# placements: stream in at the south, vertices out at the north, and
# the clock at mid-height where the tree's tap reaches it.
set pin_order {}
foreach pattern {str_* cfg_* sts_* rst_n clk scan_* vtx_*} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lappend pin_order {*}[lsort -dictionary $names]
}
set clock_index [lsearch -exact $pin_order clk]
set pins_above  [expr {[llength $pin_order] - 1 - $clock_index}]
set pin_pitch   [snap_down [expr {min(0.384, ($core_height / 2 - 2.0) / max($clock_index, $pins_above))}] 0.048]
set middle_y    [expr {[snap_down [expr {$core_margin + $core_height / 2}] 0.048] + 0.012}]

set index 0
foreach name $pin_order {
  set y [expr {$middle_y + ($index - $clock_index) * $pin_pitch}]
  place_pin -pin_name $name -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024}
  incr index
}
set str_pins [lsearch -all -glob $pin_order str_*]
set str_middle [expr {$middle_y + (([lindex $str_pins 0] + [lindex $str_pins end]) / 2.0 - $clock_index) * $pin_pitch}]

# ------------------------------------------------------------
# Memory columns
# ------------------------------------------------------------

# Lanes come in pairs. A pair's logic lies between two columns of
# memories whose pin edges face it: the even lane's column on the
# west (MY), the odd lane's on the east (R0). Columns of neighbouring
# pairs stand back to back, and the last one is flush with the east
# edge. The stream memory and the front end (port registers,
# splitter, reconstruction) fill the strip along the west edge.
#
# A column blocks M1 to M4, so the gaps between its memories are the
# only east-west ways through it for the lanes' words, records and
# credits; without them the placer strewed a lane's logic on both
# sides of its column and those paths ran round its ends.
set ram_width   [microns [[[lindex $model_rams 0] getMaster] getWidth]]
set ram_height  [microns [[[lindex $model_rams 0] getMaster] getHeight]]
set pairs       [expr {($lanes + 1) / 2}]
set free_width  [expr {$core_width - $lanes * $ram_width}]

set front_share [expr {$front_area + [master_area $stream_ram]}]
set pair_share  {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set area [lindex $lane_area [expr {2 * $pair}]]
  if {2 * $pair + 1 < $lanes} {
    set area [expr {$area + [lindex $lane_area [expr {2 * $pair + 1}]]}]
  }
  lappend pair_share $area
}
set total_share [expr {$front_share + [tcl::mathop::+ {*}$pair_share]}]

# The stream memory stands back to back with the first lane's column,
# so a gap beside it leads nowhere. The two memories behind it sit
# 0.08 um apart, the M4 spacing of wide metal, and the height that is
# left goes in equal parts to the other two gaps and the column's
# ends. With a 6.48 um gap behind the stream memory, the 3-lane slice
# had 795 tracks across the first column for 984 nets.
set stream_width  [microns [[$stream_ram getMaster] getWidth]]
set stream_height [microns [[$stream_ram getMaster] getHeight]]
set abut_pitch    [snap_up [expr {$ram_height + 0.072}] 0.048]
set ram_gap       [snap_down [expr {($core_height - 4 * $abut_pitch) / 4}] 0.048]
set ram_pitch     [snap_up [expr {$ram_height + $ram_gap}] 0.048]
set column_y      [snap_down [expr {$core_margin + $ram_gap}] 0.048]

set closed_gap 1
set best_distance inf
for {set gap 1} {$gap < 4} {incr gap} {
  set joint [expr {$column_y + ($gap - 1) * $ram_pitch + $abut_pitch}]
  if {abs($joint - $str_middle) < $best_distance} {
    set best_distance [expr {abs($joint - $str_middle)}]
    set closed_gap $gap
    set stream_joint $joint
  }
}

set row_y {}
for {set row 0} {$row < 4} {incr row} {
  set abutted [expr {$row >= $closed_gap}]
  lappend row_y [expr {$column_y + ($row - $abutted) * $ram_pitch + $abutted * $abut_pitch}]
}

set front_east [expr {$core_margin + [snap_down [expr {$free_width * $front_share / $total_share}] 0.054]}]
set x $front_east

proc place_column {lane orientation x} {
  for {set row 0} {$row < 4} {incr row} {
    set ram [lindex $::model_rams [expr {4 * $lane + $row}]]
    place_macro -macro_name [$ram getName] -orientation $orientation -exact \
      -location [list $x [lindex $::row_y $row]]
  }
}

for {set pair 0} {$pair < $pairs} {incr pair} {
  set pair_lanes  [expr {min(2, $lanes - 2 * $pair)}]
  set logic_width [snap_down [expr {$free_width * [lindex $pair_share $pair] / $total_share}] 0.054]
  if {$pair == $pairs - 1} {
    set logic_width [expr {$core_margin + $core_width - $x - $pair_lanes * $ram_width}]
  }
  set lane [expr {2 * $pair}]
  if {$pair_lanes == 2} {
    place_column $lane MY $x
    set x [expr {$x + $ram_width}]
    incr lane
  }
  set x [expr {$x + $logic_width}]
  place_column $lane R0 $x
  set x [expr {$x + $ram_width}]
}

# ------------------------------------------------------------
# Stream memory
# ------------------------------------------------------------

# Back to back with the first lane's column, centred on the joint of
# its abutted memories, its pins facing the port registers and the
# splitter beside the stream ports.
set stream_x [expr {$front_east - $stream_width}]
set stream_y [snap_down [expr {max($core_margin, $stream_joint - $stream_height / 2)}] 0.048]
place_macro -macro_name [$stream_ram getName] -orientation R0 -exact -location [list $stream_x $stream_y]

foreach ram [concat $model_rams $stream_rams] {
  $ram setPlacementStatus FIRM
}

# ------------------------------------------------------------
# Keep-outs and channels
# ------------------------------------------------------------

# Rows stop this far from every memory, which keeps cells off its
# pins and leaves room for the pins' vias.
set halo_x 1.08
set halo_y 0.54

# Every row piece starts and ends with a tap, so a channel has room
# for taps once it is wider than the halos and two taps and a few
# cells; a narrower one gets no cells at all.
set channel_min 5.0

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set obstacles {}
foreach ram [concat $model_rams $stream_rams] {
  lappend obstacles [box_of $ram]
}
set core_lx $core_margin
set core_ux [expr {$core_margin + $core_width}]
foreach box $obstacles {
  lassign $box lx ly ux uy
  set west_edge $core_lx
  set east_edge $core_ux
  foreach other $obstacles {
    lassign $other olx oly oux ouy
    if {$ouy <= $ly || $oly >= $uy} {
      continue
    }
    if {$oux <= $lx} {
      set west_edge [expr {max($west_edge, $oux)}]
    }
    if {$olx >= $ux} {
      set east_edge [expr {min($east_edge, $olx)}]
    }
  }
  foreach {gap_lx gap_ux} [list $west_edge $lx $ux $east_edge] {
    set gap [expr {$gap_ux - $gap_lx}]
    set key [format "%.3f %.3f %.3f %.3f" $gap_lx $ly $gap_ux $uy]
    if {$gap > 0.01 && $gap < $channel_min && ![info exists channel($key)]} {
      set channel($key) 1
      odb::dbBlockage_create $block [expr {round($gap_lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($gap_ux * $dbu)}] [expr {round($uy * $dbu)}]
      puts [format "Channel %.2f um wide at x %.2f to %.2f, y %.2f to %.2f kept free of cells" $gap $gap_lx $gap_ux $ly $uy]
    }
  }
}

# ------------------------------------------------------------
# Taps
# ------------------------------------------------------------

# Taps close every row piece, so the short rows beside memories get
# their own; the distance keeps every cell well within 30 um of one.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -distance       20 \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

report_design_area
check_macros

write_db  $::slice_dir/1_floorplan.odb
write_def $::slice_dir/1_floorplan.def
stage_verdict "slice floorplan"
