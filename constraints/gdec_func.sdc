# ============================================================
# gdec_func.sdc : top level constraints, functional mode
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period 833.3 [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Functional mode: scan shift off and the reset synchronizer in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# AXI4 read port, south edge
set core_clock [at_mean_arrival clk]
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay  {*}$core_clock -max 420 $axi_inputs
set_input_delay  {*}$core_clock -min 0   $axi_inputs
set_output_delay {*}$core_clock -max 420 $axi_outputs
set_output_delay {*}$core_clock -min 0   $axi_outputs

# Vertex port, north edge
set vertex_inputs  [get_ports vtx_ready]
set vertex_outputs [get_ports {vtx_valid vtx_data* vtx_keep* vtx_slice* vtx_last* vtx_abort*}]
set_input_delay  {*}$core_clock -max 330 $vertex_inputs
set_input_delay  {*}$core_clock -min 0   $vertex_inputs
set_output_delay {*}$core_clock -max 330 $vertex_outputs
set_output_delay {*}$core_clock -min 0   $vertex_outputs

# AHB-Lite slave and its reset, west edge
set fabric_clock [at_mean_arrival hclk]
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay  {*}$fabric_clock -max 1100 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0    $ahb_outputs

# Scan chains, west edge: chain 19 is on hclk, the others on clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock   -max 167 $core_scan_in
set_input_delay  {*}$core_clock   -min 0   $core_scan_in
set_output_delay {*}$core_clock   -max 167 $core_scan_out
set_output_delay {*}$core_clock   -min 0   $core_scan_out
set_input_delay  {*}$fabric_clock -max 500 [get_ports {scan_in[19]}]
set_input_delay  {*}$fabric_clock -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_clock -max 500 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_clock -min 0   [get_ports {scan_out[19]}]

# ------------------------------------------------------------
# Core reset
# ------------------------------------------------------------

# rst_n is asynchronous. It enters the two-stage synchronizer, and as the
# AXI reset it also forces axi_arvalid, axi_rready and vtx_valid low through
# a gate, because AXI wants ARVALID and RREADY low while ARESETn is low.
# Both paths are bounded to one core period, outside delay of the port
# included, and have no hold check. The port takes a zero input delay on
# clk, because a path from a port without one is not timed at all and
# the bound would hold nothing.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------

# The clocks are asynchronous. Only handshake synchronizers and the data
# they qualify cross, so each direction is bounded to one core period
# regardless of the clock trees, and hold is not checked.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
