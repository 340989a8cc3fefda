# ----------------------------------------------------------------------------
# place.tcl : dpd_lane placement with scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin place
stage_load pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ============================================================================
# First placement and scan chains
# ============================================================================

global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chain_count $scan_in_pattern $scan_out_pattern \
  $scan_enable_port $scan_column $build_dir/reports/scan_chains.txt
buffer_scan_enable $scan_enable_port $scan_enable_buffer $scan_enable_fanout $scan_column

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port meets a buffer alone. The functional constraints hold
# clk_scan at 0, so its buffer is inserted by hand.
set_opt_config -keep_port_buffers 1
buffer_ports
insert_buffer -net $scan_clock_port -buffer_cell $scan_clock_buffer \
  -buffer_name ${scan_clock_port}_buffer -net_name ${scan_clock_port}_buffered

# ============================================================================
# Timing-driven placement
# ============================================================================

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage
report_timing_summary
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/place.congestion.rpt
write_verilog $build_dir/place.v
stage_save
