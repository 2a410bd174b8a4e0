# ============================================================
# gdec_shift.sdc : top level constraints, scan shift mode
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Shift mode: every flip-flop takes its scan input, and the reset
# synchronizer is bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# ------------------------------------------------------------
# Variation
# ------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Scan chain 19 shifts on hclk, the others on clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# Core clock ports and chains
set core_clock   [at_mean_arrival clk]
set core_inputs  [concat [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast vtx_ready}] $core_scan_in]
set core_outputs [concat [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}] \
                         [get_ports {vtx_valid vtx_data* vtx_keep* vtx_slice* vtx_last* vtx_abort*}] $core_scan_out]
set_input_delay  {*}$core_clock -max 2000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# Fabric clock ports and chain
set fabric_clock   [at_mean_arrival hclk]
set fabric_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[19]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[19]}]
set_input_delay  {*}$fabric_clock -max 2000 $fabric_inputs
set_input_delay  {*}$fabric_clock -min 0    $fabric_inputs
set_output_delay {*}$fabric_clock -max 2000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0    $fabric_outputs

# ------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------

# No chain crosses between the clocks, and the functional crossings are
# not used while shifting. They keep the functional mode's bound of one
# core period and have no hold check, because the two trees differ in depth.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
