# ----------------------------------------------------------------------------
# dpd_lane_rev3.shift.sdc : lane constraints in scan shift of revision 3.0
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Shift holds both test inputs high, so every root mux passes clk_scan and
# every scan flop loads SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clock is idle in shift.
set_case_analysis 0 [get_ports clk_dsp]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# sout_clk forwards clk_scan in shift.
create_generated_clock -name clk_scan_out -source [get_ports clk_scan] -divide_by 1 \
  [get_ports sout_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The gain RAMs have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# ============================================================================
# Tester inputs (clk_scan, falling edge)
# ============================================================================

# The tester drives the chain and sample inputs from the falling edge of
# clk_scan, half a shift period away from the edge that captures them, so
# their budget counts from that edge.
set tester_in [get_ports {sin_tvalid sin_tdata[*] sin_tuser[*] scan_in[*]}]
set_input_delay  {*}$scan -clock_fall -max 3200 $tester_in
set_input_delay  {*}$scan -clock_fall -min -100 $tester_in

# ============================================================================
# Spine inputs (clk_scan)
# ============================================================================

# The top's spine registers shift on the rising edge, as the lane's do.
# Flat timing of the routed levels puts their data at least 23 ps (FF)
# after the lane's mean clk_scan edge, so the early side counts from that
# edge.
set spine_in [get_ports {fch_* kctl_* sysref rst_dsp_n}]
set_input_delay  {*}$scan -max 3200 $spine_in
set_input_delay  {*}$scan -min    0 $spine_in

# ============================================================================
# Outputs (clk_scan)
# ============================================================================

set shift_out [get_ports {sin_tready kst_* sout_data[*] sout_valid scan_out[*]}]
set_output_delay {*}$scan -max 3200 $shift_out
set_output_delay {*}$scan -min    0 $shift_out
