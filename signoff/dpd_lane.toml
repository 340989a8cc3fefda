# ----------------------------------------------------------------------------
# dpd_lane.toml : sign-off configuration of the lane partition
# ----------------------------------------------------------------------------
include = ["signoff/dpd_lane.limits.toml", "signoff/dpd_lane.timing.toml"]
design  = "designs/dpd_lane.json"

[vars]
layout = "build/dpd_lane"
stage  = "final"

[files]
synth = "build/synth/dpd_lane/synth.v"
def   = "$layout/$stage.def"
gds   = "$layout/$stage.gds"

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
