# ----------------------------------------------------------------------------
# eco.tcl : dpd_lane timing repair on the routed lane
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin eco
stage_load_scenes route
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func
read_spef $build_dir/route.spef

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
report_lane_slacks $build_dir/reports/eco.before.slack

# ============================================================================
# Rounds on extracted wires
# ============================================================================

# The tree stage pads hold on estimated wires, which read the port nets
# heavier than extraction does, so port ends lose up to 25 ps at FF once
# routed. They are padded again here with the narrow cell set, since most
# of them have narrow windows.
set block [ord::get_db_block]
set hold_report $build_dir/reports/eco.hold
file delete $hold_report
remove_fillers

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap

  # The data pins of the spine inputs' registers cannot meet hold in shift
  # and setup in the function together, so they are left out of the hold
  # repair here, which would only take their functional setup slack.
  set_mode shift
  set spine_data [hold_end_pins [lsearch -all -inline -index 2 [hold_ends shift 0.0] scan_data]]
  if {[llength $spine_data] > 0} {
    set_false_path -hold -to $spine_data
  }
  set_mode func

  unset_dont_use [get_lib_cells $narrow_cells_freed]
  set_dont_use [get_lib_cells $narrow_cells_barred]
  repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $routed_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $narrow_hold_margin -setup_margin $routed_setup_margin -skip_pin_swap
  unset_dont_use [get_lib_cells $narrow_cells_barred]
  set_dont_use [get_lib_cells $narrow_cells_freed]
  if {[llength $spine_data] > 0} {
    set_mode shift
    unset_path_exceptions -hold -to $spine_data
    set_mode func
  }
  pad_hold_branches {func shift} $routed_hold_margin $routed_setup_margin $branch_hold_cells
  speed_hold_cells func $routed_setup_margin $narrow_hold_margin
  name_routed_hold_buffers {func shift} $hold_report

  # Only new and resized cells move; the others are locked meanwhile.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Every signal net on a new, resized or moved cell is routed again.
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round routes [dict size $nets] nets again"
  global_route -end_incremental
  route_in_detail $build_dir/reports/eco.drc
  extract_parasitics -ext_model_file $extraction_rules
  report_lane_slacks $build_dir/reports/eco.round$round.slack
}

# ============================================================================
# Fill, layout and routed timing
# ============================================================================

fill_rows $fill_cells
report_stage
stage_save
write_verilog $build_dir/eco.v

extract_routed $extraction_rules $build_dir/eco.spef
report_hold_left {func shift} $hold_report
report_lane_slacks $build_dir/reports/eco.slack
report_timing_summary
