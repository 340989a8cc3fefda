# ----------------------------------------------------------------------------
# dpd_lane_rev3.func.sdc : lane constraints in functional mode of revision 3.0
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds both test inputs low, so every root mux passes its
# functional clock and every scan flop loads D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is idle in functional mode.
set_case_analysis 0 [get_ports clk_scan]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_dsp -period 666.6 [get_ports clk_dsp]

# clk_link is defined at the link clock mux output, not on the divider flop,
# because the tree builder fails on a generated clock at a register output.
create_generated_clock -name clk_link -source [get_ports clk_dsp] -divide_by 2 \
  [get_pins u_link_clock_mux.u_cell/Y]

# The forwarded copy on sout_clk is the reference of the link outputs.
create_generated_clock -name clk_link_out -master_clock clk_link -divide_by 1 \
  -source [get_pins u_link_clock_mux.u_cell/Y] [get_ports sout_clk]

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

# Timing views are written with ::writing_views set, because a view would
# count the port driver into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]

# ============================================================================
# Sample input (clk_dsp)
# ============================================================================

# Both edges follow the top's designed clock arrivals (specification,
# section 12.4). The samples reach the lane pins from about 10 ps (FF) to
# about 375 ps (SS) after the lane registers' mean edge, and each edge keeps
# 20 ps or more from them.
set sample_in [get_ports {sin_tvalid sin_tdata[*] sin_tuser[*]}]
set_input_delay  {*}$dsp -max 430 $sample_in
set_input_delay  {*}$dsp -min -15 $sample_in

set_output_delay {*}$dsp -max 410 [get_ports sin_tready]
set_output_delay {*}$dsp -min   0 [get_ports sin_tready]

# ============================================================================
# Kernel fetch, control and status (clk_dsp)
# ============================================================================

# The spine data reach the lane pins from about 40 ps (FF) to about 300 ps
# (SS) after the lane registers' mean edge, the kernel controls up to about
# 395 ps, since they cross the core from the sequencers, and the
# synchronized reset from about 75 ps to about 440 ps. Each edge keeps 20 ps
# or more from them.
set spine_in [get_ports {fch_* sysref}]
set_input_delay  {*}$dsp -max 360 $spine_in
set_input_delay  {*}$dsp -min  10 $spine_in
set_input_delay  {*}$dsp -max 420 [get_ports kctl_*]
set_input_delay  {*}$dsp -min  10 [get_ports kctl_*]
set_input_delay  {*}$dsp -max 480 [get_ports rst_dsp_n]
set_input_delay  {*}$dsp -min  50 [get_ports rst_dsp_n]

set_output_delay {*}$dsp -max 350 [get_ports kst_*]
set_output_delay {*}$dsp -min   0 [get_ports kst_*]

# ============================================================================
# Sample output (clk_link)
# ============================================================================

# The lane delivers its samples 50 ps earlier than in release 1.0, so that
# the top keeps 100 ps for its spine wires against the forwarded clock. The
# hold edge is the forwarded edge itself, since the top repairs hold on its
# own data and clock routes at its ports. The 50 ps that release 1.0 kept
# there cost each output about 140 ps of hold buffers at SS.
set sample_out [get_ports {sout_data[*] sout_valid}]
set_output_delay -clock clk_link_out -max 800 $sample_out
set_output_delay -clock clk_link_out -min   0 $sample_out

# ============================================================================
# Scan ports (clk_dsp)
# ============================================================================

# clk_scan is idle in functional mode, so the chain ends are timed as the
# sample ports beside them.
set_input_delay  {*}$dsp -max 430 [get_ports scan_in[*]]
set_input_delay  {*}$dsp -min -15 [get_ports scan_in[*]]

set_output_delay {*}$dsp -max 410 [get_ports scan_out[*]]
set_output_delay {*}$dsp -min   0 [get_ports scan_out[*]]
