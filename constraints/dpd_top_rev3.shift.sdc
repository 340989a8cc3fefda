# ----------------------------------------------------------------------------
# dpd_top_rev3.shift.sdc : top constraints in scan shift of revision 3.0
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Shift holds both test inputs high, so every root mux passes clk_scan and
# every scan flop loads SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are idle in shift.
set_case_analysis 0 [get_ports {clk_dsp clk_tlm clk_ring}]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# Each lane forwards clk_scan on its sout_clk pin in shift.
foreach lane {0 1 2 3 4 5 6 7} {
  create_generated_clock -name clk_scan_out$lane -source [get_ports clk_scan] \
    -divide_by 1 [get_ports sout${lane}_clk]
}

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

# The kernel banks and schedule RAMs have a typical view only, so they carry
# twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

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

# The tester drives every input from the falling edge of clk_scan, half a
# shift period away from the edge that captures it, as at the lanes.
set shift_in [get_ports {sin?_tvalid sin?_tdata[*] sin?_tuser[*] sysref tlm_tvalid tlm_tdata[*]
                         ring_in_data[*] ring_in_frame scan_in[*]}]
set_input_delay  {*}$scan -clock_fall -max 3000 $shift_in
set_input_delay  {*}$scan -clock_fall -min    0 $shift_in

# ============================================================================
# Outputs (clk_scan)
# ============================================================================

set shift_out [get_ports {sin?_tready sout?_data[*] sout?_valid tlm_tready ring_out_data[*]
                          ring_out_frame scan_out[*]}]
set_output_delay {*}$scan -max 3000 $shift_out
set_output_delay {*}$scan -min    0 $shift_out

# ============================================================================
# Resets
# ============================================================================

# The raw resets enter two-stage synchronizers, which run on clk_scan in
# shift, and rst_dsp_n also closes the ready outputs without a clock edge.
# Each is held to one clk_scan period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_dsp_n rst_tlm_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_tlm_n rst_ring_n}]
