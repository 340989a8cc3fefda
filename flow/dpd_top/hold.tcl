# ----------------------------------------------------------------------------
# hold.tcl : dpd_top hold repair in passes named by cause
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin hold
stage_load_scenes clock
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Lane boundary
# ============================================================================

# A lane's slow view gives its clock tree as the clock tree path of its
# clock pin. Views written before the lane's tree place every lane register
# at the pin, a whole tree early, so hold at the lane boundary is left to
# the routed lane's views rather than padded against a false figure.
set lane_view  [open [string map {CORNER slow} [lindex $macro_libs end]]]
set lane_text  [read $lane_view]
close $lane_view
set lane_tree 0.0
set clock_pin [string first {pin("clk_dsp")} $lane_text]
if {$clock_pin < 0} {
  error "the lane view [lindex $macro_libs end] has no clk_dsp pin"
}
set clock_text [string range $lane_text $clock_pin [expr {$clock_pin + 4000}]]
regexp {max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $clock_text -> lane_tree
if {$lane_tree == 0.0} {
  foreach mode {func shift} {
    set_mode $mode
    set_false_path -hold -from [get_cells [lmap lane [instances_of_master $lane_master] {$lane getName}]]
    set_false_path -hold -to [get_cells [lmap lane [instances_of_master $lane_master] {$lane getName}]]
  }
  puts "hold: the lane views carry no clock tree, so the lane boundary is not padded"
}

# ============================================================================
# Passes
# ============================================================================

set hold_report $build_dir/reports/hold.passes
file delete $hold_report
foreach cause $hold_causes {
  hold_pass $cause $hold_margin {func shift} $hold_report
  detailed_placement
  estimate_parasitics -placement
}
report_hold_left {func shift} $hold_report
check_placement

# ============================================================================
# Reports
# ============================================================================

set_mode func
report_stage
report_timing_summary
stage_save
