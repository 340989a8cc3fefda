# ----------------------------------------------------------------------------
# eco.tcl : dpd_lane timing repair on routes, then power recovery
# ----------------------------------------------------------------------------

# The repair of release 1.0 runs first as it stands, under the grade's
# settings, and ends on extracted wires.
set ::env(LAYOUT_STAGE_SCRIPT) [file join [file dirname [info script]] .. dpd_lane eco.tcl]
source [file join [file dirname [info script]] inherited.tcl]

# ============================================================================
# Power recovery
# ============================================================================

recover_slvt $recover_thresholds $recover_setup_margin $recover_tolerance

# ============================================================================
# Layout and routed timing
# ============================================================================

report_stage
stage_save
write_verilog $build_dir/eco.v
extract_routed $extraction_rules $build_dir/eco.spef
report_lane_slacks $build_dir/reports/eco.slack
report_timing_summary
