# ----------------------------------------------------------------------------
# route.tcl : dpd_lane routing, fill and routed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin route
stage_load_scenes clock
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ============================================================================
# Global and detailed routing
# ============================================================================

route_globally $build_dir/reports/route.congestion.rpt
estimate_parasitics -global_routing
report_lane_slacks $build_dir/reports/route.global.slack

route_in_detail $build_dir/reports/route.drc
check_antennas -report_file $build_dir/reports/route.antenna

# ============================================================================
# Fill
# ============================================================================

fill_rows $fill_cells

# ============================================================================
# Layout and routed timing
# ============================================================================

report_stage
stage_save
write_verilog $build_dir/route.v

extract_routed $extraction_rules $build_dir/route.spef
report_lane_slacks $build_dir/reports/route.slack
report_timing_summary
