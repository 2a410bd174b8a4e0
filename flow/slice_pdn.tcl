# ============================================================
# slice_pdn.tcl : slice supply rails, M5 straps and memory vias
# ============================================================

source flow/levels.tcl
set_thread_count 8
source flow/libraries.tcl

read_db $::slice_dir/1_floorplan.odb

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Cell grid
# ------------------------------------------------------------

# The M5 straps are the slice's supply pins, which the top reaches
# from M6. They also cross every memory, whose supply pins run east
# to west on M4; at a 4.32 um pitch each 8.36 um memory gets at least
# one strap of each net.
define_pdn_grid -name slice -voltage_domains CORE -pins M5

add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.12 -pitch 4.32 -offset 1.08

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# ------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------

define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}

add_pdn_connect -grid memories -layers {M4 M5}

pdngen

set block [ord::get_db_block]

# ------------------------------------------------------------
# Supply pin pieces
# ------------------------------------------------------------

# The top's drop analysis feeds a hardened block's current into the
# middle of each supply pin shape, so a pin as tall as the slice puts a
# whole strap's current into one point of it. The pins are cut into
# pieces of 2.16 um, which spreads that current along the strap as the
# rows draw it. VSS pieces are centred on the 2.16 um step of the
# top's M6 straps, and VDD pieces on their partners 0.576 um above.
set dbu   [$block getDbUnitsPerMicron]
set piece [expr {round(2.16 * $dbu)}]

foreach {net_name center} {VDD 0.576 VSS 0.0} {
  set first_cut [expr {round(($center + 1.08) * $dbu)}]
  set bpin      [lindex [[$block findBTerm $net_name] getBPins] 0]
  set shapes    [lmap box [$bpin getBoxes] {
    list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set bterm [$bpin getBTerm]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]

  foreach shape $shapes {
    lassign $shape layer x_low y_low x_high y_high
    set cut [expr {$first_cut + int(ceil(double($y_low - $first_cut) / $piece)) * $piece}]
    if {$cut - $y_low < $piece / 2} {
      incr cut $piece
    }
    set bottom $y_low
    while {$y_high - $cut >= $piece / 2} {
      odb::dbBox_create $bpin $layer $x_low $bottom $x_high $cut
      set bottom $cut
      incr cut $piece
    }
    odb::dbBox_create $bpin $layer $x_low $bottom $x_high $y_high
  }
  $bpin setPlacementStatus FIRM
  puts [format "%s pin: %d shapes in %d pieces" $net_name [llength $shapes] [llength [$bpin getBoxes]]]
}

write_db  $::slice_dir/1_pdn.odb
write_def $::slice_dir/1_pdn.def
