# ----------------------------------------------------------------------------
# dpd_lane_rev3.timing.toml : lane modes and port budgets, revision 3.0
# ----------------------------------------------------------------------------

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dpd_lane_rev3.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_lane_rev3.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The lane's input windows follow the top's data arrivals at the lane pins
# on the top's designed clock arrivals, measured from the lane registers'
# mean edge, with 20 ps or more on both sides. Their hold edges sit under
# the earliest arrivals, and the lane meets them with port hold buffers of
# its own, which check-hold lists by port.

# The top's port cells drive the lane pins.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Samples arrive from about 10 ps (FF) to about 375 ps (SS) after the mean
# edge. sin_tready gets the top's 250 ps, 50 ps for the reset gate and the port
# buffer, and 110 ps for the top's wires and registers.
[[timing.port]]
name      = ["sin_*"]
modes     = ["func"]
input_ns  = [-0.015, 0.43]
output_ns = [0.0, 0.41]

# clk_scan is idle in functional mode, so the chain ends are held to the
# budgets of the sample ports beside them.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [-0.015, 0.43]
output_ns = [0.0, 0.41]

# Sample output counts from the forwarded sout_clk. It gets the top's 700 ps
# and 100 ps for the top's spine wires. The top repairs hold on its own
# routes, so the hold side is the forwarded edge.
[[timing.port]]
name      = ["sout*"]
modes     = ["func"]
output_ns = [0.0, 0.80]
against   = "pin"

# The spine interfaces are registered at both ends, and their data arrive
# from about 40 ps (FF) to about 300 ps (SS) after the mean edge. The
# kernel controls cross the core from the sequencers and arrive up to
# about 395 ps.
[[timing.port]]
name     = ["fch_*", "sysref"]
modes    = ["func"]
input_ns = [0.01, 0.36]

[[timing.port]]
name     = ["kctl_*"]
modes    = ["func"]
input_ns = [0.01, 0.42]

# The synchronized reset fans out from one top register to all eight lanes
# and arrives from about 75 ps (FF) to about 440 ps (SS) after the mean
# edge. The lane
# registers it once at its pin.
[[timing.port]]
name     = ["rst_dsp_n"]
modes    = ["func"]
input_ns = [0.05, 0.48]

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
