# ----------------------------------------------------------------------------
# dpd_top_eco1.toml : sign-off of the top after functional ECO 1
# ----------------------------------------------------------------------------
include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.timing.toml"]
name    = "dpd_top_eco1"
design  = "build/eco1/dpd_top.json"

[vars]
layout     = "build/dpd_top_eco1"
stage      = "final"
lane       = "build/dpd_lane"
lane_stage = "final"

# The patched RTL, resynthesized, is the reference of equivalence
[files]
synth = "build/eco1/synth/dpd_top/synth.v"
def   = "$layout/$stage.def"
gds   = "$layout/$stage.gds"

# ============================================================================
# Frozen release
# ============================================================================
[frozen]
start  = "build/dpd_top/final.def"
keep   = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = ["u_update.saturated_q*", "u_regs.saturated_q*", "u_regs.saturated_count_q*"]
reason = "release 1.0 stays in place; the new flops of the saturation flag, the carried flag and the counter join the clk_dsp leaves"

# ============================================================================
# Goals of the ECO
# ============================================================================
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 0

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

# Hardened lane, placed eight times
[[macro]]
name   = "dpd_lane"
lef    = "$lane/dpd_lane.lef"
gds    = "$lane/$lane_stage.gds"
lib    = { slow = "$lane/dpd_lane_slow.lib", typical = "$lane/dpd_lane_typical.lib", fast = "$lane/dpd_lane_fast.lib" }
report = "build/signoff/dpd_lane/report.json"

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
