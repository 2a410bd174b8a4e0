# gdec4_slice: the specification's limits for one slice partition of the four-lane derivative

kind = "block"
kit  = "asap7"

# Planned slice size is 70,000 cells; this is the ceiling of twice that.
cells = 140000

[limits]
# The block's 3% static drop is shared: 1.0% inside a slice, 2.0% at the top.
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64  = 1.0
macro_mw.fakeregfile_128x64 = 1.5

# Core clock, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.010, 0.025]

# Scan shift, every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# Release 2.1 outline at RTL freeze, 149.904 x 151.200 um, from 63%
# utilization of its first synthesis
[[goal]]
figure = "die_area_um2"
max    = 22670

# Release 2.1: workload power at TT with its register-bank clock gates, from
# release 2.0's 192.4 mW less about 10 mW of hold multiplexers, idle FIFO
# clock pins and the stream buffer's clocks
[[goal]]
figure = "power_mw"
max    = 184.0
