# ============================================================
# gdec4_unit_clocks.sdc : core and fabric clocks of a unit built alone
# ============================================================

# Units are built alone only for the proof against release 2.0, so the
# clocks and their crossings are the only constraints.
create_clock -name clk  -period 833  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Crossings, bounded as in the top's own constraints
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
