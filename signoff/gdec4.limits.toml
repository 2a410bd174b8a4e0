# gdec4: the specification's limits for the top level of the four-lane derivative (spine and four slices)

kind = "block"
kit  = "asap7"

# Planned spine size is 25,000 cells; this is the ceiling of twice that.
cells = 50000

[limits]
# The block's 3% static drop is shared: 2.0% at the top, 1.0% inside a slice.
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
# Crossings and asynchronous inputs are bound to one core period.
max_delay_ns = 0.8333

# Core clock, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.010, 0.025]

# AHB-Lite fabric clock, functional mode, asynchronous to clk
[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.025]

# Scan shift, every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# AXI4 read port, south edge
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Vertex port to primitive assembly, north edge
[[timing.port]]
name      = "vtx_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# AHB-Lite slave, west edge, on hclk
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Interrupt, west edge beside the AHB outputs, on hclk
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.100]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Sustained decode rate of the workload: 99% of 16 symbols a cycle, four
# lanes in each of four slices (3,960 a thousand cycles for each lane)
[[goal]]
figure = "bench_symbols_per_kcycle"
min    = 15840

# Release 2.1 outline at RTL freeze, 341.712 x 317.520 um, from the slices,
# the channel and the spine at 45%
[[goal]]
figure = "die_area_um2"
max    = 108510

# Release 2.1: workload power at TT of the block with its register-bank clock
# gates, from release 2.0's 801.5 mW less about 40 mW in the slices and 15 mW
# in the spine's read FIFOs
[[goal]]
figure = "power_mw"
max    = 762.0
