# ----------------------------------------------------------------------------
# groute.tcl : dpd_top global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin groute
stage_load_scenes hold
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# ============================================================================
# Global routing
# ============================================================================

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $build_dir/reports/groute.first.congestion.rpt
estimate_parasitics -global_routing

# ============================================================================
# Repair on routed wires
# ============================================================================

# The store's read paths take detours round the banks that placement did
# not see, so setup is repaired once more on the global routes.
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing

# ============================================================================
# Reports
# ============================================================================

report_stage
report_timing_summary
report_scene_slacks $build_dir/reports/groute.slack
write_guides $build_dir/groute.guide
stage_save
