# ============================================================
# gdec4_slice.toml : sign-off of the four-lane slice partition
# ============================================================

include = "signoff/gdec4_slice.limits.toml"
design  = "designs/gdec4_slice.json"

# A trial on an earlier stage's layout: -D layout=2_place
[vars]
layout = "5_route"

[files]
synth = "build/gdec4_slice/synth.v"
def   = "build/gdec4_slice/$layout.def"
gds   = "build/gdec4_slice/final.gds"

# ------------------------------------------------------------
# Register files
# ------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------
# Clock gate model
# ------------------------------------------------------------

# The kit's clock gate is simulated from the model that carries the stream
# read check, in RTL and netlists alike, so every gate stays an instance
# with its name. The check holds each take of the stream buffer's read data
# to a read at the edge before (Ludington-GDEC Bench, section 9.5).
[sim]
models = ["derivative/gdec4/tb/gdec4_stream_read_check.sv"]

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gdec4_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gdec4_slice_shift.sdc"]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# Every port is registered inside the slice and faces a spine station, so
# each side of the pin gets half the period, in all four placements.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# ------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------

# A lane's meshlet entry without vertices in the run phase
[[coverage.exclude]]
module = "gdec_lane_issue"
text   = ["if (head.vertices == 7'd0) begin"]
reason = "the splitter gives a lane no part words in a later meshlet where it has no vertex, and the lane drops such an entry before its queue, so the only entry without vertices that is not the end of the stream is the first, which the first phase takes"
