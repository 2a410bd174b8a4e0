# ============================================================
# top_pdn.tcl : block rails, M6 and M7 straps, M8 and M9 mesh
# ============================================================

source flow/levels.tcl
set_thread_count 8
source flow/libraries.tcl
read_lef $::slice_dir/$::slice_level.lef

read_db $::top_dir/1_floorplan.odb

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Block grid
# ------------------------------------------------------------

# The spine's rows take M1 and M2 rails and M5 straps as in a slice.
# M6 and M7 straps reach down to them and to the slices' M5 pins, and
# the M8 and M9 mesh above takes the bumps. A slice draws about 150 mW
# on 0.02 mm2 in the sign-off power run, so the mesh over it is
# dense: M6 pairs every 6.48 um, a multiple of the slice pins' 2.16 um
# pieces, M7 every 10.8 um and M8 and M9 every 21.6 um. The cut
# pitches keep the via arrays from M6 up to the kit's cut spacing.
define_pdn_grid -name block -voltage_domains CORE -pins M9

add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12  -spacing 0.12  -pitch 4.32  -offset 1.08
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.288 -pitch 6.48  -offset 2.16
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8  -offset 4.32
add_pdn_stripe -grid block -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6  -offset 4.32
add_pdn_stripe -grid block -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6  -offset 4.32

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------

# Over a slice only its M5 supply pins take vias from the M6 straps.
define_pdn_grid -name slices -macro -cells $::slice_level -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}

add_pdn_connect -grid slices -layers {M5 M6}

pdngen

write_db  $::top_dir/1_pdn.odb
write_def $::top_dir/1_pdn.def
