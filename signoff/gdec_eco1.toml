# ============================================================
# gdec_eco1.toml : sign-off of the top level with ECO 1
# ============================================================

include = "signoff/gdec_eco1.limits.toml"
design  = "designs/gdec_eco1.json"

# The patched RTL, resynthesized, and the ECO's routed database
[files]
synth = "build/gdec_eco1/synth.v"
def   = "build/gdec_eco1/5_route.def"
gds   = "build/gdec_eco1/final.gds"

# ------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------

# The ECO starts from release 1.0's routed top. Excepted are the 17 new
# register file flip-flops, which are new sinks of hclk leaves, the irq
# pin, and the gates of the old cones that the new ones leave without a
# load, as the stage lists them in build/gdec_eco1/eco1_removed.txt. New
# gates, repair buffers, fillers and nets carry the prefix eco1_.
[frozen]
start  = "build/gdec/5_route.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "u_regfile.done_exempt*", "u_regfile.done_last*", "u_regfile.end_status*", "u_regfile.end_enable*", "u_regfile.irq*",
  "irq",
  "_047834_", "_047835_", "_047836_", "_047837_", "_047838_", "_047839_", "_047840_", "_047841_",
  "_047842_", "_047843_", "_047844_", "_047845_", "_047846_", "_047847_", "_047848_", "_047851_",
  "_047852_", "_047866_", "_047867_", "_047902_", "_047903_", "_047904_", "_047905_", "_047907_",
  "_047909_", "_047911_", "_047914_", "_047915_", "_047916_", "_047918_", "_047919_", "_047920_",
  "_047921_", "_047924_", "_047935_", "_047936_", "_047937_", "_047938_", "_047946_", "_047947_",
  "_047948_", "_047949_", "_047950_", "_047951_", "_047952_", "_047953_", "_047954_", "_047955_",
  "_047956_", "_081525_", "_081539_", "_081540_", "_081598_", "_081599_", "_081600_", "rebuffer2155",
  "rebuffer2156", "rebuffer2167", "rebuffer2168", "rebuffer2175", "rebuffer2186", "rebuffer2187", "rebuffer3252", "rebuffer3330",
  "rebuffer3378",
]
reason = "ECO 1 adds the interrupt's cells, its 17 flip-flops on hclk leaves and chain 19, and the irq pin on the west edge, and removes the gates of the replaced cones of ahb_hrdata[3:0], hreadyout, hresp, error_first, phase_read and phase_write"

# ------------------------------------------------------------
# Frozen figures
# ------------------------------------------------------------

# The ECO's bounds on what it changes in the routed top. No cell of the
# release may be resized or moved.
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_removed"
max    = 100

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 800

# ------------------------------------------------------------
# Hardened slice and register files
# ------------------------------------------------------------

[[macro]]
name = "gdec_slice"
lef  = "build/gdec_slice/gdec_slice.lef"
gds  = "build/gdec_slice/final.gds"
lib  = { slow = "build/gdec_slice/gdec_slice_slow.lib", typical = "build/gdec_slice/gdec_slice_typical.lib", fast = "build/gdec_slice/gdec_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gdec_eco1_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gdec_eco1_shift.sdc"]

# ------------------------------------------------------------
# Ports the specification's budgets leave out
# ------------------------------------------------------------

# hresetn is released on an hclk edge and takes the AHB budget
[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 1.100]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = ["clk", "hclk", "rst_n", "scan_en", "scan_mode"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# The scan ports take a fifth of their chain's period in both modes
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

# Shift mode times every port against a 10 ns clock
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

# The interrupt leaves on the west edge with the AHB outputs' budget
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.100]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

# The scan-mode bypass passes rst_n only while scan_mode is 1. Synthesis
# builds the bypass as a hazard-free mux, whose consensus term joins rst_n
# to root_rst_n in the netlist although it has no effect with scan_mode at 0.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reset.root_rst_n"]
modes  = ["func"]
reason = "the reset bypass of scan mode, held off by scan_mode = 0; its mux keeps a consensus term that does not change root_rst_n"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset enters a two-stage synchronizer on clk, which scan mode bypasses"

# Command handshake of each slice, hclk to clk and back
[[crossing]]
scheme = "synchroniser"
from   = ["u_command*.request"]
reason = "the command request is held on hclk until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_command*.acknowledge"]
reason = "the acknowledge follows the synchronized request on clk and is held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_command*.command_*"]
reason = "the command copy loads only while the handshake is idle and is taken on clk only with the synchronized request"

# Status snapshot, clk to hclk and back
[[crossing]]
scheme = "synchroniser"
from   = ["u_status.request"]
reason = "the snapshot request is held on clk until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status.acknowledge"]
reason = "the acknowledge follows the synchronized request on hclk and is held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_status.holding*"]
reason = "the holding registers load only between handshakes, which holds across a core reset only when rst_n lasts its minimum in both clk and hclk cycles (Interface 5.2), and are taken on hclk only with the synchronized request"

# Core out of reset, for CORE_STATUS
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.ready_chain*"]
reason = "a level that changes only with the core reset"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# ------------------------------------------------------------
# Allowed structure
# ------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is INCR of four 256-bit beats, so AXI's length, size and burst type are fixed"

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]"]
reason = "every burst reads one 128-byte line, so the byte address is 128-byte aligned and its low seven bits are zero"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the register file takes a transfer whenever HTRANS[1] is set, so NONSEQ and SEQ, and IDLE and BUSY, are answered alike"

# ------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------

# A lane's meshlet entry without vertices in the run phase
[[coverage.exclude]]
module = "gdec_lane_issue"
text   = ["if (head.vertices == 7'd0) begin"]
reason = "the splitter gives a lane no part words in a later meshlet where it has no vertex, and the lane drops such an entry before its queue, so the only entry without vertices that is not the end of the stream is the first, which the first phase takes"
