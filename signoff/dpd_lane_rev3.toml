# ----------------------------------------------------------------------------
# dpd_lane_rev3.toml : sign-off of the lane of revision 3.0
# ----------------------------------------------------------------------------
include = ["signoff/dpd_lane_rev3.limits.toml", "signoff/dpd_lane_rev3.timing.toml"]
name    = "dpd_lane_rev3"
design  = "build/rev3/dpd_lane.json"

[vars]
layout = "build/dpd_lane_rev3"
stage  = "final"

# The patched RTL, synthesized, is the reference of equivalence
[files]
synth = "build/rev3/synth/dpd_lane/synth.v"
def   = "$layout/$stage.def"
gds   = "$layout/$stage.gds"

# ============================================================================
# Power goals of revision 3.0
# ============================================================================
# Both at TT with the lane's own workload, scaled from revision 2.0's goals
# with the clock. The first rests on the gain RAM views and is an estimate.
[[goal]]
figure = "power_mw"
max    = 52.1

[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 22.3

# ============================================================================
# Macros
# ============================================================================
# The kit's model of this register file has other ports, so the project's own
# model stands in.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock domains on the scan chains"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
