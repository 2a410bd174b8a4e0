# ============================================================
# top_floorplan.tcl : block outline, slices, spine, taps and pins
# ============================================================

source flow/levels.tcl
set_thread_count 8
source flow/libraries.tcl
source flow/checks.tcl

read_lef     $::slice_dir/$::slice_level.lef
read_liberty $::slice_dir/${::slice_level}_slow.lib

read_verilog $::top_dir/synth.v
link_design $::top_level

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

# ------------------------------------------------------------
# Slices and spine area
# ------------------------------------------------------------

set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::slice_level} {
    set slice_by_name([$inst getName]) $inst
  } else {
    set spine_area [expr {$spine_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set slices [lmap name [lsort -dictionary [array names slice_by_name]] {set slice_by_name($name)}]
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# The channel between north and south slices carries the AHB, scan
# and hclk wires from the west edge to the spine on M4, about 100
# pins at two tracks each. The spine also carries the AXI and vertex
# buses from end to end, so its cells are spread thinner than a
# slice's.
set channel       10.8
set spine_density 0.45
set core_margin   2.16
set y_step        2.16
set x_step        0.432

set core_height [snap_up [expr {2 * $slice_height + $channel}] $y_step]
set spine_width [snap_up [expr {$spine_area / ($spine_density * $core_height)}] $x_step]
set core_width  [expr {2 * [snap_up $slice_width $x_step] + $spine_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "Block die %.3f x %.3f um, spine %.3f um wide with %.1f um2 of cells, channel %.2f um" \
  $die_width $die_height $spine_width $spine_area $channel]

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

set_routing_layers -signal M2-M7 -clock M2-M7

# ------------------------------------------------------------
# Slices
# ------------------------------------------------------------

# Slices 0 and 1 lie south, 2 and 3 north; even slices west, mirrored
# (MY) so that every slice's pins face the spine. Slice origins keep
# to the 2.16 um step, so their M4 pins stay on the top's tracks.
set west_x  $core_margin
set east_x  [expr {$core_margin + [snap_up $slice_width $x_step] + $spine_width}]
set south_y $core_margin
set north_y [expr {$core_margin + $core_height - [snap_up $slice_height $y_step]}]

foreach slice $slices position {south_west south_east north_west north_east} {
  switch $position {
    south_west { set location [list $west_x $south_y]; set orientation MY }
    south_east { set location [list $east_x $south_y]; set orientation R0 }
    north_west { set location [list $west_x $north_y]; set orientation MY }
    north_east { set location [list $east_x $north_y]; set orientation R0 }
  }
  place_macro -macro_name [$slice getName] -location $location -orientation $orientation -exact
  $slice setPlacementStatus FIRM
}

set spine_lx [expr {$core_margin + [snap_up $slice_width $x_step]}]
set spine_center [expr {$spine_lx + $spine_width / 2}]
puts [format "Spine from x %.3f to %.3f um; slices %.3f um apart north to south" \
  $spine_lx [expr {$spine_lx + $spine_width}] [expr {$north_y - $south_y - $slice_height}]]

# ------------------------------------------------------------
# Port placement
# ------------------------------------------------------------

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Ports in a row along one edge, centred on a point, at two tracks of
# the layer.
proc place_row {names edge layer center pitch} {
  set count [llength $names]
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      south { set location [list $along 0.12];                 set size {0.024 0.24} }
      north { set location [list $along [expr {$::die_height - 0.12}]]; set size {0.024 0.24} }
      west  { set location [list 0.12 $along];                 set size {0.24 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# AXI centred on the south edge and the vertex port on the north edge,
# both at the spine, on M5.
set spine_track [expr {[snap_down $spine_center 0.048] + 0.012}]
place_row [ports_matching {axi_*}] south M5 $spine_track 0.096
place_row [ports_matching {vtx_*}] north M5 $spine_track 0.096

# AHB, scan and hclk at mid-height on the west edge, entering along
# the channel on M4.
set channel_track [expr {[snap_down [expr {$core_margin + $core_height / 2}] 0.048] + 0.012}]
set west_row [ports_matching {hclk hresetn ahb_* scan_*}]
place_row $west_row west M4 $channel_track 0.096

# irq, on a top that has it, one pitch beyond the north end of that
# row, as the ECO 1 top has it
set irq_port [ports_matching {irq}]
if {[llength $irq_port]} {
  set row_north [expr {$channel_track + ([llength $west_row] - 1) * 0.096 / 2.0}]
  place_pin -pin_name irq -layer M4 -location [list 0.12 [expr {$row_north + 0.096}]] -pin_size {0.24 0.024}
}

# Clock and reset at the southwest corner.
place_row {clk rst_n} west M4 [expr {$core_margin + 0.012 + 0.48}] 0.384

# ------------------------------------------------------------
# Keep-outs and taps
# ------------------------------------------------------------

set halo_x 1.08
set halo_y 0.54

tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -distance       20 \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

report_design_area
check_macros

write_db  $::top_dir/1_floorplan.odb
write_def $::top_dir/1_floorplan.def
stage_verdict "top floorplan"
