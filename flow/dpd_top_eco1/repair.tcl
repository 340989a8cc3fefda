# ----------------------------------------------------------------------------
# repair.tcl : setup and hold repair of the ECO's nets on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin repair
stage_load_scenes route
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef
die_edges_open

# ============================================================================
# Nets and cells that repair may change
# ============================================================================

set eco_nets [dict create]
foreach name [read_lines $build_dir/reports/route.nets] {
  dict set eco_nets $name 1
}
set released [keep_released_cells $eco_nets]
set locked   [lock_released_cells]
puts "eco: [dict size $eco_nets] nets open to repair"

# ============================================================================
# Repair
# ============================================================================

set before [instance_names]
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
set setup_cells [name_new_cells $before ${eco_prefix}setup_]

# Hold is mended with the release's delay cells.
set before [instance_names]
unset_dont_use [get_lib_cells $hold_cells_freed]
set_dont_use [get_lib_cells $hold_cells_barred]
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells_barred]
set_dont_use [get_lib_cells $hold_cells_freed]
set hold_cells [name_new_cells $before eco_hold]
puts "eco: repair added [llength $setup_cells] cells for setup and [llength $hold_cells] for hold"

# Hold buffers are named after the cause of the worst hold path through
# them, as in the release, and then carry the ECO's prefix.
set handle [open $build_dir/reports/repair.hold w]
close $handle
name_routed_hold_buffers {func shift} $build_dir/reports/repair.hold
foreach inst $hold_cells {
  $inst rename ${eco_prefix}[$inst getName]
}

detailed_placement -max_displacement $eco_displacement
unlock_released_cells $locked
release_kept_cells $released
global_connect
check_placement

# ============================================================================
# Routing of the changed nets
# ============================================================================

set changed [changed_nets $eco_nets]
global_route -start_incremental
reroute_nets $changed
global_route -end_incremental -congestion_report_file $build_dir/reports/repair.congestion.rpt
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  set stopped [route_in_detail_or_name $build_dir/reports/repair.drc]
  if {[llength $stopped] == 0} {
    break
  }
  puts "eco: round $round stopped on the pins of [join $stopped { }]"
  if {$round == $eco_route_rounds} {
    error "detailed routing still stops on pin access after $round rounds"
  }
  global_route -start_incremental
  reroute_nets $stopped
  global_route -end_incremental
  lappend changed {*}$stopped
}
set handle [open $build_dir/reports/repair.nets w]
puts $handle [join [lsort -unique [concat [dict keys $eco_nets] $changed]] \n]
close $handle
check_antennas -report_file $build_dir/reports/repair.antenna

# ============================================================================
# Reports
# ============================================================================

report_stage
stage_save
extract_routed $kit_dir/rcx_patterns.rules $build_dir/repair.spef
report_timing_summary
report_scene_slacks $build_dir/reports/repair.slack
