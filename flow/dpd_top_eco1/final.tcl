# ----------------------------------------------------------------------------
# final.tcl : fill, final database, netlist and parasitics of the ECO top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin final
stage_load_scenes repair
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func
set_propagated_clock [all_clocks]

# ============================================================================
# Fill
# ============================================================================

fill_rows $fill_cells

# ============================================================================
# Scan chains
# ============================================================================

# The chains are traced again, in the release's report format.
set die      [[ord::get_db_block] getDieArea]
set handle   [open $build_dir/reports/scan_chains.txt w]
set lockups  0
set domains  [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops {}
  foreach stop [chain_stops $chain] {
    set inst [lindex $stop 0]
    if {[string match scan_lockup_* [$inst getName]]} {
      incr lockups
    } else {
      lappend flops $inst
      dict incr domains [clock_root $inst]
    }
  }
  puts $handle [format "chain %d length %d head %.1f um tail %.1f um" $chain [llength $flops] \
    [expr {[manhattan [port_point [format $scan_in_pattern $chain]] [inst_point [lindex $flops 0]]] / 1000.0}] \
    [expr {[manhattan [port_point [format $scan_out_pattern $chain]] [inst_point [lindex $flops end]]] / 1000.0}]]
}
puts $handle "edge [pin_edge [list [port_point [format $scan_in_pattern 0]]]]"
puts $handle "lockups $lockups"
dict for {root count} $domains {
  puts $handle "domain $root flops $count"
}
close $handle

# ============================================================================
# Database, netlist and parasitics
# ============================================================================

report_stage
stage_save
write_verilog $build_dir/final.v
extract_routed $kit_dir/rcx_patterns.rules $build_dir/final.spef
report_scene_slacks $build_dir/reports/final.slack
report_timing_summary
