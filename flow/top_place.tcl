# ============================================================
# top_place.tcl : spine scan insertion and timing-driven placement
# ============================================================

source flow/levels.tcl
set_thread_count 8
source flow/libraries.tcl
source flow/scan.tcl
source flow/checks.tcl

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
# Port buffers
# ------------------------------------------------------------

# Each port that switches meets a buffer beside its pin. buffer_ports
# passes over scan_en and scan_mode, which the constraints hold at 0,
# so they get one each, named in full because insert_buffer fails
# without names.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_buffered
insert_buffer -net scan_mode -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_mode_port -net_name scan_mode_buffered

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

write_db  $::top_dir/2_place.odb
write_def $::top_dir/2_place.def
stage_verdict "top placement"
