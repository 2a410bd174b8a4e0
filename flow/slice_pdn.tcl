# ============================================================
# slice_pdn.tcl : slice supply rails, M5 straps and memory vias
# ============================================================

set_thread_count 8
source flow/libraries.tcl

read_db build/gdec_slice/1_floorplan.odb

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

write_db  build/gdec_slice/1_pdn.odb
write_def build/gdec_slice/1_pdn.def
