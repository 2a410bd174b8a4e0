# ============================================================
# top_place.tcl : spine scan insertion and timing-driven placement
# ============================================================

source flow/levels.tcl
set_thread_count 8
source flow/libraries.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/bank_gates.tcl

read_lef     $::slice_dir/$::slice_level.lef
read_liberty $::slice_dir/${::slice_level}_slow.lib

read_db  $::top_dir/1_pdn.odb
read_constraints constraints/${::top_level}_func.sdc

# ------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------

swap_scan_flops scan_en

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

global_placement -timing_driven -density 0.60

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

# The slices own scan_in[15:0]. The spine has three chains on clk and
# one on hclk.
stitch_scan_chains clk \
  {scan_in[16] scan_in[17] scan_in[18]} \
  {scan_out[16] scan_out[17] scan_out[18]}
stitch_scan_chains hclk {scan_in[19]} {scan_out[19]}

# ------------------------------------------------------------
# Register-bank clock gates
# ------------------------------------------------------------

# Only a level whose banks are gated moves its gates. Release 1.x keeps
# the placement that it was signed off with.
if {[info exists ::env(BANK_GATES)]} {
  place_gates_beside_banks
}

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------

# Each port that switches meets a buffer beside its pin. buffer_ports
# passes over scan_en and scan_mode, which the constraints hold at 0,
# so they get one each, named in full because insert_buffer fails
# without names.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_buffered
insert_buffer -net scan_mode -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_mode_port -net_name scan_mode_buffered

# With KEEP_PORT_BUFFERS set, every input that switches gets a buffer
# beside its pin, and no repair may take a port buffer out. Timing-driven
# global placement buffers long nets first, and buffer_ports then passes
# over an input that already drives a buffer: in the derivative, 52 inputs
# were driven from buffers 16 to 163 um inside the die. A block timing
# model starts at the pins with ideal ramps and cannot show what such a
# long first net costs at the chip, so those inputs get a buffer at the
# pin as well, and repairs may buffer the nets behind it.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  # A pin whose nearest core point lies under a slice has no room beside
  # it, and its net keeps the buffers that placement gave it.
  proc over_block {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set cx [expr {min(max($x * 1000, [$core xMin]), [$core xMax])}]
    set cy [expr {min(max($y * 1000, [$core yMin]), [$core yMax])}]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} { continue }
      set box [$inst getBBox]
      if {$cx >= [$box xMin] - 1000 && $cx <= [$box xMax] + 1000 &&
          $cy >= [$box yMin] - 1000 && $cy <= [$box yMax] + 1000} { return 1 }
    }
    return 0
  }
  set port_buffer_pattern {^(input|output)[0-9]+$|^scan_(en|mode)_port|^port_input}
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$bterm getName] in $clock_ports} { continue }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[regexp $port_buffer_pattern [[$iterm getInst] getName]]} { set buffered 1 }
    }
    if {$buffered} { continue }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {[over_block $x $y]} { continue }
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list $x $y] -buffer_name port_input -net_name port_input_net
    incr added
  }
  set port_buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach iterm [$net getITerms] {
      if {[regexp $port_buffer_pattern [[$iterm getInst] getName]]} {
        lappend port_buffers [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_cells $port_buffers]
  puts "Port buffers: $added added at their pins, [llength $port_buffers] kept beside their pins"
}

# ------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------

# The functional constraints hold scan_en at 0, and repairs pass over
# a constant net, so the case is lifted while its buffer tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement

# In the gated spine, legalization moved flip-flops up to 55 um from the
# scan_en buffers that had been placed for them, and one net of the tree
# reached scan enables 180 um apart with a 550 ps slew at their pins. The
# tree is repaired again on the legal placement.
if {[info exists ::env(BANK_GATES)]} {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
}
check_placement

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
check_constraints

write_db  $::top_dir/2_place.odb
write_def $::top_dir/2_place.def
stage_verdict "top placement"
