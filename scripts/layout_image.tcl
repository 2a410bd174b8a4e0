# ============================================================
# layout_image.tcl : picture of a placed level from its DEF
# ============================================================

# The level's DEF, its extra LEF files and the picture's path come
# from the environment, because the viewer takes no arguments.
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
lappend options -display_option {{Heat Maps/Placement Density} true}
save_image -width 600 {*}$options $::env(IMAGE_PNG)
