# ============================================================
# top_htree.tcl : clock trunk from the corner pin and slice H-tree
# ============================================================

# Sourced by the top's clock tree stage once the placed block and its
# constraints are read.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_microns {value} {
  return [expr {$value / double($::dbu)}]
}

# A buffer of the tree at a given place, driving a new net of its own.
proc tree_buffer {name master x y input_net} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $::block "${name}_out"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::clock_structure $buffer
  return $buffer
}

proc output_net {buffer} {
  return [[$buffer findITerm Y] getNet]
}

set clock_structure {}

# ------------------------------------------------------------
# Slices and taps
# ------------------------------------------------------------

# A tap is a slice's clock pin, in the middle of its spine-facing edge.
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm clk] ne "NULL" && [$master findMTerm clk] ne ""} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4} {
  error "the H-tree serves four slices, found [llength $slices]"
}

foreach slice $slices {
  lassign [[$slice findITerm clk] getAvgXY] found x y
  set tap([$slice getName]) [list [to_microns $x] [to_microns $y]]
}
set tap_xs [lmap slice $slices {lindex $tap([$slice getName]) 0}]
set tap_ys [lmap slice $slices {lindex $tap([$slice getName]) 1}]
set west_x  [tcl::mathfunc::min {*}$tap_xs]
set east_x  [tcl::mathfunc::max {*}$tap_xs]
set south_y [tcl::mathfunc::min {*}$tap_ys]
set north_y [tcl::mathfunc::max {*}$tap_ys]

# The root lies at the spine's centre, halfway between the taps both
# ways, which in this floorplan falls in the channel between the slice
# rows.
set root_x [expr {($west_x + $east_x) / 2}]
set root_y [expr {($south_y + $north_y) / 2}]
puts [format "H-tree root %.3f %.3f um; taps at x %.3f and %.3f, y %.3f and %.3f" \
  $root_x $root_y $west_x $east_x $south_y $north_y]

# ------------------------------------------------------------
# Sinks off the clock port
# ------------------------------------------------------------

set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set slice_pins {}
set spine_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend spine_pins $iterm
  }
}
foreach iterm [concat $slice_pins $spine_pins] {
  $iterm disconnect
}
puts "Clock port sinks: [llength $slice_pins] slices, [llength $spine_pins] spine registers"

# ------------------------------------------------------------
# Trunk
# ------------------------------------------------------------

# The port sits at the southwest corner beside the first slice, whose
# area has no rows. The trunk rises on M7 along the die's west margin
# to the channel, the first place with rows, and runs east along the
# channel on M6 to the root, with a buffer about every 60 um.
set trunk_master BUFx16f_ASAP7_75t_SL
set trunk_step   60.0

set core        [$block getCoreArea]
set trunk_start [expr {[to_microns [$core xMin]] + 1.0}]
set segments    [expr {int(ceil(($root_x - $trunk_start) / $trunk_step))}]
set net $port_net
for {set index 0} {$index < $segments} {incr index} {
  set x [expr {$trunk_start + $index * ($root_x - $trunk_start) / $segments}]
  set net [output_net [tree_buffer clock_trunk_$index $trunk_master $x $root_y $net]]
}
set root [tree_buffer clock_root $trunk_master [expr {$root_x - 2.0}] $root_y $net]
set root_net [output_net $root]

# ------------------------------------------------------------
# H-tree
# ------------------------------------------------------------

# From the root one buffer drives M7 north and south to a branch point
# level with each pair of taps, and each branch point drives M6 west and
# east to a buffer beside each tap, inside the spine. The four branches
# are mirror images: same wires, same buffers, same loads.
set htree_master  BUFx16f_ASAP7_75t_SL
set branch_master BUFx12_ASAP7_75t_SL
set tap_master    BUFx8_ASAP7_75t_SL
set tap_inset     1.5

set htree_root [tree_buffer htree_root $htree_master $root_x $root_y $root_net]
set tap_buffers {}
foreach {side branch_y} [list south $south_y north $north_y] {
  set branch [tree_buffer htree_$side $branch_master $root_x $branch_y [output_net $htree_root]]
  foreach slice $slices {
    lassign $tap([$slice getName]) x y
    if {$y != $branch_y} {
      continue
    }
    set x_inside [expr {$x < $root_x ? $x + $tap_inset : $x - $tap_inset}]
    set tap_buffer [tree_buffer htree_tap_[$slice getName] $tap_master $x_inside $y [output_net $branch]]
    [$slice findITerm clk] connect [output_net $tap_buffer]
    lappend tap_buffers $tap_buffer
  }
}

# ------------------------------------------------------------
# Spine branches
# ------------------------------------------------------------

# The spine's own registers hang on two branches of the root, one for
# each half, which the tree builder takes from here. Each branch is
# later delayed to the latency of a tap to the slices' flip-flops.
set spine_master BUFx12_ASAP7_75t_SL
foreach side {north south} offset {1.0 -1.0} {
  set spine_branch($side) [tree_buffer spine_clock_$side $spine_master [expr {$root_x + 2.0}] \
    [expr {$root_y + $offset}] $root_net]
}
foreach iterm $spine_pins {
  lassign [$iterm getAvgXY] found x y
  set side [expr {[to_microns $y] >= $root_y ? "north" : "south"}]
  $iterm connect [output_net $spine_branch($side)]
}

global_connect
detailed_placement

# Tap arrivals on estimated wires
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
report_tap_arrivals $::top_dir/tap_arrivals.rpt
