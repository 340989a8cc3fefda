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

detailed_route -output_drc $build_dir/reports/route.drc -verbose 1

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage
report_timing_summary
stage_save
