# ============================================================
# handoff_sdc.tcl : one mode's constraints written against the layout
# ============================================================

# The level, the mode and the file to write come from the environment.
# The written file names the registers of the routed layout that the
# port budgets count from, so it reads without the sign-off command's
# procedures that the committed constraints source.
set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)

source flow/levels.tcl

set_thread_count 2
source flow/libraries.tcl
if {$level ne $slice_level} {
  read_lef     $slice_dir/$slice_level.lef
  read_liberty $slice_dir/${slice_level}_slow.lib
}

read_db   build/$level/5_route.odb
read_spef build/$level/5_route.spef

set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc

write_sdc -digits 3 $output
