# ----------------------------------------------------------------------------
# place.tcl : dpd_lane placement with scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin place
stage_load pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ============================================================================
# Room along the west pins
# ============================================================================

# The global placer keeps the strip sparse; the blockage goes before the
# cells are legalized, since the row ends' taps stand under it.
set core    [[ord::get_db_block] getCoreArea]
set ram_top [expr {[[[lindex [instances_of_master $gain_ram_master] 0] getBBox] yMax] + [dbu $macro_halo_y]}]
set west_strip [odb::dbBlockage_create [ord::get_db_block] [$core xMin] $ram_top \
  [expr {[$core xMin] + [dbu $west_strip_width]}] [$core yMax]]
$west_strip setMaxDensity $west_strip_density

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
buffer_ports -inputs -buffer_cell $input_buffer_cell
buffer_ports -outputs
insert_buffer -net $scan_clock_port -buffer_cell $scan_clock_buffer \
  -buffer_name ${scan_clock_port}_buffer -net_name ${scan_clock_port}_buffered

# ============================================================================
# Timing-driven placement
# ============================================================================

global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $west_strip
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
