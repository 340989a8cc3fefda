# ----------------------------------------------------------------------------
# dpd_top_rev3.toml : sign-off of the top of revision 3.0
# ----------------------------------------------------------------------------
include = ["signoff/dpd_top_rev3.limits.toml", "signoff/dpd_top_rev3.timing.toml"]
name    = "dpd_top_rev3"
design  = "build/rev3/dpd_top.json"

[vars]
layout     = "build/dpd_top_rev3"
stage      = "final"
lane       = "build/dpd_lane_rev3"
lane_stage = "final"

# The patched RTL, synthesized, is the reference of equivalence
[files]
synth = "build/rev3/synth/dpd_top/synth.v"
def   = "$layout/$stage.def"
gds   = "$layout/$stage.gds"

# ============================================================================
# Power goals of revision 3.0
# ============================================================================
# Both at TT with the top's own workload, the lanes counted at their own
# runs' power, scaled from revision 2.0's goals with the clock. The first
# rests on the RAM views and is an estimate.
[[goal]]
figure = "power_mw"
max    = 532

[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 27.7

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Inside every lane; the kit's model of it has other ports
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Hardened lane of revision 3.0, placed eight times
[[macro]]
name   = "dpd_lane"
lef    = "$lane/dpd_lane.lef"
gds    = "$lane/$lane_stage.gds"
lib    = { slow = "$lane/dpd_lane_slow.lib", typical = "$lane/dpd_lane_typical.lib", fast = "$lane/dpd_lane_fast.lib" }
report = "build/signoff/dpd_lane_rev3/report.json"

# ============================================================================
# Ports
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["tlm_tdata[43]", "tlm_tdata[44]", "tlm_tdata[45]", "tlm_tdata[46]",
          "tlm_tdata[47]", "tlm_tdata[48]", "tlm_tdata[49]", "tlm_tdata[50]",
          "tlm_tdata[51]", "tlm_tdata[52]", "tlm_tdata[53]", "tlm_tdata[54]",
          "tlm_tdata[55]", "tlm_tdata[56]", "tlm_tdata[57]", "tlm_tdata[58]",
          "tlm_tdata[59]", "tlm_tdata[60]", "tlm_tdata[61]", "tlm_tdata[62]",
          "tlm_tdata[63]"]
reason = "bits 63 to 43 of a telemetry report carry no field"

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
