# ============================================================
# slice_place.tcl : slice scan insertion and timing-driven placement
# ============================================================

source flow/levels.tcl
set_thread_count 8
source flow/libraries.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/bank_gates.tcl

read_db  $::slice_dir/1_pdn.odb
read_constraints constraints/${::slice_level}_func.sdc

# ------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------

swap_scan_flops scan_en

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

global_placement -timing_driven -density 0.68

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

stitch_scan_chains clk \
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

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
# passes over scan_en, which the constraints hold at 0, so it gets one
# of its own, named in full because insert_buffer fails without names.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_buffered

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

write_db  $::slice_dir/2_place.odb
write_def $::slice_dir/2_place.def
stage_verdict "slice placement"
