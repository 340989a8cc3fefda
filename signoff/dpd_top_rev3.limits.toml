# dpd_top, revision 3.0: limits of the 1.5 GHz grade

kind = "block"
kit  = "asap7"

# planned 28,000 cells of its own; ceiling at twice the estimate
cells = 56000

[limits]
# 3% per rail shared between levels: 2% in the top
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# the requirements' per-macro figures, scaled with the clock
[power.macro_mw]
fakeram_256x128 = 3.20
fakeram7_256x32 = 1.07

# functional clocks
[[timing.clock]]
name           = "clk_dsp"
modes          = ["func"]
period_ns      = 0.6666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_link*"
modes          = ["func"]
period_ns      = 1.3332
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_tlm"
modes          = ["func"]
period_ns      = 2.56
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# scan shift
[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sample in, per lane; the requirements' delays hold at the faster clock
[[timing.port]]
name      = ["sin*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# sample out to the link, against each lane's forwarded clk_link
[[timing.port]]
name      = ["sout*"]
modes     = ["func"]
output_ns = [0.0, 0.70]
against   = "pin"

# north interfaces
[[timing.port]]
name     = ["sysref"]
modes    = ["func"]
input_ns = [0.0, 0.39]

[[timing.port]]
name      = ["tlm_*"]
modes     = ["func"]
input_ns  = [0.0, 1.28]
output_ns = [0.0, 1.28]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every timed port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# throughput per lane
[[goal]]
figure = "bench_lane_gsps"
min    = 1.50

# outline at 56% utilization of the top's own area (L of 352.512 x 423.360 um
# bounding box with a 176.256 x 211.680 um notch); the figure is the bounding box
[[goal]]
figure = "die_area_um2"
max    = 149240
