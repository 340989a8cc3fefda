# ----------------------------------------------------------------------------
# eco.tcl : dpd_top timing repair on the routed layout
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

# Each round repairs setup and hold on extracted parasitics of both modes,
# routes the changed nets again and keeps the round only if it gained.
set_edge_spacing -off
repair_routed_timing -rounds $eco_rounds -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules] \
  -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -repair_args {-skip_pin_swap}

# ============================================================================
# Reports
# ============================================================================

report_stage
report_timing_summary
stage_save
