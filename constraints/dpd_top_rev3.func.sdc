# ----------------------------------------------------------------------------
# dpd_top_rev3.func.sdc : top constraints in functional mode of revision 3.0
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

create_clock -name clk_dsp  -period 666.6 [get_ports clk_dsp]
create_clock -name clk_tlm  -period 2560  [get_ports clk_tlm]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Each lane divides clk_dsp by 2 behind its own clock pin, and its timing
# view gives sout_clk as an output, so clk_link is defined on that pin.
# soutL_clk forwards it to the link and is the reference of the lane's
# sample outputs.
foreach lane {0 1 2 3 4 5 6 7} {
  create_generated_clock -name clk_link$lane -source [get_ports clk_dsp] \
    -divide_by 2 [get_pins u_lane$lane/sout_clk]
  create_generated_clock -name clk_link${lane}_out -master_clock clk_link$lane \
    -source [get_pins u_lane$lane/sout_clk] -divide_by 1 [get_ports sout${lane}_clk]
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

# A timing view for the chip is written without drivers, which the chip
# gives itself.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp  [at_mean_arrival clk_dsp]
set tlm  [at_mean_arrival clk_tlm]
set ring [at_mean_arrival clk_ring]

# ============================================================================
# Sample input and SYSREF (clk_dsp)
# ============================================================================

set sample_in [get_ports {sin?_tvalid sin?_tdata[*] sin?_tuser[*]}]
set_input_delay  {*}$dsp -max 250 $sample_in
set_input_delay  {*}$dsp -min   0 $sample_in

set_output_delay {*}$dsp -max 250 [get_ports sin?_tready]
set_output_delay {*}$dsp -min   0 [get_ports sin?_tready]

set_input_delay  {*}$dsp -max 390 [get_ports sysref]
set_input_delay  {*}$dsp -min   0 [get_ports sysref]

# ============================================================================
# Sample output (clk_link0 to clk_link7)
# ============================================================================

foreach lane {0 1 2 3 4 5 6 7} {
  set sample_out [get_ports "sout${lane}_data[*] sout${lane}_valid"]
  set_output_delay -clock clk_link${lane}_out -max 700 $sample_out
  set_output_delay -clock clk_link${lane}_out -min   0 $sample_out

  # The lane launches these only at clk_link edges, but its timing view
  # launches them from clk_dsp, so setup moves to the clk_link edge after the
  # launch and hold stays at the launching edge.
  set_multicycle_path -setup -start 2 -from [get_clocks clk_dsp] -to $sample_out
  set_multicycle_path -hold  -start 1 -from [get_clocks clk_dsp] -to $sample_out
  # Flat timing of both levels is the proof of these two.
}

# ============================================================================
# Telemetry (clk_tlm)
# ============================================================================

set tlm_in [get_ports {tlm_tvalid tlm_tdata[*]}]
set_input_delay  {*}$tlm -max 1280 $tlm_in
set_input_delay  {*}$tlm -min    0 $tlm_in

set_output_delay {*}$tlm -max 1280 [get_ports tlm_tready]
set_output_delay {*}$tlm -min    0 [get_ports tlm_tready]

# ============================================================================
# Ring (clk_ring)
# ============================================================================

set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min    0 $ring_in

set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min    0 $ring_out

# ============================================================================
# Scan ports (clk_dsp)
# ============================================================================

# clk_scan is idle in functional mode, so the chain ends are timed as the
# sample ports.
set_input_delay  {*}$dsp -max 250 [get_ports scan_in[*]]
set_input_delay  {*}$dsp -min   0 [get_ports scan_in[*]]

set_output_delay {*}$dsp -max 250 [get_ports scan_out[*]]
set_output_delay {*}$dsp -min   0 [get_ports scan_out[*]]

# ============================================================================
# Crossings with clk_tlm and clk_ring
# ============================================================================

# Gray pointers, the reset handshakes and the ring request and acknowledge
# enter two-stage synchronizers, and FIFO words, request fields and answers
# are held until a synchronized control takes them. Every such path is held
# to one clk_dsp period, the faster clock, which keeps the bits of a Gray
# pointer within one receiving cycle of each other and every held word ahead
# of its control. The clk_dsp hold of the FIFO also reaches the write pointer
# through tlm_tready, which it can only lower. Hold is not timed, because a
# synchronizer takes any arrival and held words are stable when read.
foreach {launch capture} {
  clk_tlm  clk_dsp
  clk_dsp  clk_tlm
  clk_ring clk_dsp
  clk_dsp  clk_ring
} {
  set_max_delay -ignore_clock_latency 666.6 -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# clk_tlm and clk_ring meet only where a scan chain passes from one to the
# other through a lockup latch. Scan flops load D in functional mode, so
# these paths carry nothing there, and they keep the same bound as the
# crossings above.
foreach {launch capture} {
  clk_tlm  clk_ring
  clk_ring clk_tlm
} {
  set_max_delay -ignore_clock_latency 666.6 -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ============================================================================
# Resets
# ============================================================================

# Each raw reset enters the two-stage synchronizer of its own domain, and
# rst_dsp_n also closes the ready outputs without a clock edge. The clk_tlm
# synchronizer is cleared at once by rst_tlm_n and released by clk_tlm.
# Each is held to one period of its own clock, so that its synchronizer sees
# an assertion within one cycle.
set_max_delay -ignore_clock_latency 666.6 -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
set_max_delay -ignore_clock_latency 2560  -from [get_ports rst_tlm_n]
set_false_path -hold -from [get_ports rst_tlm_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# tlm_tready is sampled on clk_tlm, so the raw clk_dsp reset and the clk_dsp
# hold flop of the FIFO that gate it are held to one clk_tlm period, which
# leaves them the port's own 1280 ps after its output delay.
set_max_delay -ignore_clock_latency 2560 -from [list [get_clocks clk_dsp] [get_ports rst_dsp_n]] \
  -to [get_ports tlm_tready]
