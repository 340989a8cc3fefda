# ----------------------------------------------------------------------------
# final.tcl : dpd_top fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin final
stage_load_scenes eco
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func
set_propagated_clock [all_clocks]

# ============================================================================
# Fill
# ============================================================================

fill_rows $fill_cells

# ============================================================================
# Database and netlist
# ============================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
report_stage
stage_save
write_verilog $build_dir/final.v

# ============================================================================
# Parasitics and timing
# ============================================================================

extract_routed $kit_dir/rcx_patterns.rules $build_dir/final.spef
report_scene_slacks $build_dir/reports/final.slack
report_timing_summary
