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

# Cells whose outputs no path times, such as the buffers of the gate
# copies' test enables, are left out, since their slack has no bound and
# a slower flavor could break a slew limit that no later repair watches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set untimed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {![string is double -strict $slack] || $slack > 1e6} {
        $inst setDoNotTouch 1
        lappend untimed $inst
        break
      }
    }
  }
}
puts "recover: [llength $untimed] SLVT cells with untimed outputs left out"
recover_slvt $recover_thresholds $recover_setup_margin $recover_tolerance
foreach inst $untimed {
  $inst setDoNotTouch 0
}

# ============================================================================
# Tester inputs
# ============================================================================

speed_tester_inputs $lane_budget_file $lane_insertion_file $tester_late_margin $window_early_margin \
  $build_dir/reports/eco.testers_speed

# ============================================================================
# Reports
# ============================================================================

check_stage_limits eco
report_stage
report_timing_summary
stage_save
