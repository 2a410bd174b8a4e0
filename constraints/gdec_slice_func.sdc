# ============================================================
# gdec_slice_func.sdc : slice partition constraints, functional mode
# ============================================================

# ------------------------------------------------------------
# Clock
# ------------------------------------------------------------

set period 833.3

create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------
# Variation
# ------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

# The slice's timing views are written with no drivers, because a driver on
# the clock port would be counted into every arc of the view.
if {![info exists ::view_without_drivers] || !$::view_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# Every slice port is registered inside the slice, and a spine station
# flip-flop sits outside it, so a boundary path is one flip-flop to
# flip-flop path cut at the pin. Each side gets half the period, which
# holds in all four placements, and the minimum of zero keeps hold safe
# however early the station's edge comes. The scan ports take the same
# shares.
source /opt/signoff/sdc.tcl

set core_clock    [at_mean_arrival clk]
set slice_inputs  [get_ports {rst_n str_valid str_data* vtx_ready cfg_* scan_in*}]
set slice_outputs [get_ports {str_credit vtx_valid vtx_data* vtx_last vtx_abort sts_* scan_out*}]
set_input_delay  {*}$core_clock -max [expr {0.5 * $period}] $slice_inputs
set_input_delay  {*}$core_clock -min 0                      $slice_inputs
set_output_delay {*}$core_clock -max [expr {0.5 * $period}] $slice_outputs
set_output_delay {*}$core_clock -min 0                      $slice_outputs
