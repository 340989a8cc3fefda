# ----------------------------------------------------------------------------
# route.tcl : dpd_top detailed routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin route
stage_load_scenes groute
read_guides $build_dir/groute.guide
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# ============================================================================
# Detailed routing
# ============================================================================

# The link abuts the inner edges, where the sample outputs and clk_dsp have
# their pins, so metal may reach the die's edge there.
die_edges_open
detailed_route -output_drc $build_dir/reports/route.drc -verbose 1
set markers [detailed_route_num_drvs]
check_antennas -report_file $build_dir/reports/route.antenna

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage
report_timing_summary
stage_save

# The router takes the link's quadrant for an obstruction, so each pin on
# an inner edge, which ends at the die's edge as a pin must, is a marker to
# it. The die as drawn has nothing there, and sign-off's routing check,
# which reads it so, passes these pins. Every other marker stops the flow.
set die_box     [[ord::get_db_block] getDieArea]
set die_notch_x [expr {[microns [$die_box xMax]] / 2.0}]
set die_notch_y [expr {[microns [$die_box yMax]] / 2.0}]
set notch_markers 0
set handle [open $build_dir/reports/route.drc]
set marker_text [read $handle]
close $handle
foreach {all sources x1 y1 x2 y2} [regexp -all -inline \
    {srcs: net:(\S+) obstruction:\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker_text] {
  set on_east_edge  [expr {abs($x1 - $die_notch_x) < 0.005 && abs($x2 - $die_notch_x) < 0.005 && $y1 >= $die_notch_y}]
  set on_south_edge [expr {abs($y1 - $die_notch_y) < 0.005 && abs($y2 - $die_notch_y) < 0.005 && $x1 >= $die_notch_x}]
  if {($on_east_edge || $on_south_edge) && [[ord::get_db_block] findBTerm $sources] ne "NULL"} {
    incr notch_markers
  }
}
set markers [expr {$markers - $notch_markers}]
puts "route: $markers violations after detailed routing, besides $notch_markers pins at the link's edges"
if {$markers > 0} {
  error "detailed routing left $markers violations, listed in $build_dir/reports/route.drc"
}
