# dpd_lane, revision 3.0: limits of the 1.5 GHz grade

kind = "block"
kit  = "asap7"

# planned 34,000 cells; ceiling at twice the estimate
cells = 68000

[limits]
# 3% per rail shared between levels: 1% inside a lane
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# the requirements' per-macro figures, scaled with the clock
[power.macro_mw]
fakeregfile_64x64 = 1.60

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

# scan shift
[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# throughput per lane
[[goal]]
figure = "bench_lane_gsps"
min    = 1.50

# outline at 64% utilization
[[goal]]
figure = "die_area_um2"
max    = 6733
