# ----------------------------------------------------------------------------
# eco.tcl : dpd_top timing repair on routes, then power recovery
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin eco
stage_load_scenes route
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# ============================================================================
# Repair on extracted wires
# ============================================================================

die_edges_open
repair_on_routes $kit_dir/rcx_patterns.rules $eco_setup_margin $eco_hold_margin $eco_rounds
name_routed_hold_buffers {func shift} $build_dir/reports/hold.passes

# ============================================================================
# Power recovery
# ============================================================================

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
recover_slvt $recover_thresholds $recover_setup_margin $recover_tolerance

# ============================================================================
# Reports
# ============================================================================

report_stage
report_timing_summary
stage_save
