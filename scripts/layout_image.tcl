# ============================================================
# layout_image.tcl : picture of a placed or routed level
# ============================================================

# The level's DEF, its extra LEF files, the picture's path and what it
# shows (IMAGE_VIEW, placement or routing) come from the environment,
# because the viewer takes no arguments.
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# At about 600 pixels across a cell is under a pixel and is not drawn,
# so the placement shows as its density map, over the memories and
# ports, without the supply grid.
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
set width 600

# A routed level shows its signal and clock wires over the macros, and
# the cells and fill are left out. Wires that dense compress poorly, so
# the picture is narrower, to stay under 300 kB.
if {[info exists ::env(IMAGE_VIEW)] && $::env(IMAGE_VIEW) eq "routing"} {
  foreach control {Instances/StdCells/* Instances/Physical/*} {
    lappend options -display_option [list $control false]
  }
  set width 420
} else {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $width {*}$options $::env(IMAGE_PNG)
