# ----------------------------------------------------------------------------
# dpd_lane.timing.toml : lane modes and port budgets
# ----------------------------------------------------------------------------

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dpd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_lane.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The lane budgets follow from the top's port budgets, its wires and the
# clk_dsp insertion budgets. The lane registers are taken at 410 ps from the
# clk_dsp port and the top's at 340 ps, the middle of their 300 to 380 ps,
# so the lane samples 70 ps after the top. The cross-level skew limit of
# 120 ps bounds how far the lane registers may run ahead of the top's.

# The top's port cells drive the lane pins.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sample input gets the top's 250 ps, 30 ps for the port buffer and the west
# strip, and 120 ps for lane registers ahead of the top's. Its hold side is the
# 70 ps offset. sin_tready gets the top's 250 ps, 50 ps for the reset gate
# and the port buffer, and 110 ps for lane registers at 410 ps against top
# registers at 300 ps.
[[timing.port]]
name      = ["sin_*"]
modes     = ["func"]
input_ns  = [-0.07, 0.40]
output_ns = [0.0, 0.41]

# clk_scan is idle in functional mode, so the chain ends are held to the
# budgets of the sample ports beside them.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [-0.07, 0.40]
output_ns = [0.0, 0.41]

# Sample output counts from the forwarded sout_clk. It gets the top's 700 ps
# and 50 ps for the mismatch between the data and clock routes in the spine.
[[timing.port]]
name      = ["sout*"]
modes     = ["func"]
output_ns = [-0.05, 0.75]
against   = "pin"

# The spine interfaces are registered at both ends. Flat timing of the
# routed levels (top and lanes with their own parasitics) puts the data at
# the lane pins 66 ps (FF) to 364 ps (SS) after the mean clock arrival at
# the lane's registers. The late side keeps 16 ps over that, and the early
# side 116 ps.
[[timing.port]]
name     = ["fch_*", "kctl_*", "sysref"]
modes    = ["func"]
input_ns = [-0.05, 0.38]

# The synchronized reset fans out from one top register to all eight lanes
# and settles up to 397 ps after the lane's mean edge at SS. The lane
# registers it once at its pin.
[[timing.port]]
name     = ["rst_dsp_n"]
modes    = ["func"]
input_ns = [-0.05, 0.42]

# Status goes to the sequencer beside the lane, which samples 70 ps earlier.
[[timing.port]]
name      = ["kst_*"]
modes     = ["func"]
output_ns = [0.0, 0.35]

# Scan shift gets the top's 3.0 ns and 0.2 ns for the top's wires and the
# clk_scan insertion difference between the levels. The top's spine
# registers shift on the rising clk_scan edge through the same root
# multiplexer and tree as in func, and flat timing in shift puts their data
# at the lane pins at least 23 ps (FF) after the mean clk_scan arrival at
# the lane's registers.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

# The tester drives the chain and sample inputs from the falling clk_scan
# edge, and they get 0.1 ns of hold for the clk_scan insertion difference
# between the levels.
[[timing.port]]
name     = ["sin_t*", "scan_in*"]
modes    = ["shift"]
input_ns = [-0.10, 3.2]
