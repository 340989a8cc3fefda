# ----------------------------------------------------------------------------
# route.tcl : incremental routing of the ECO's nets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin route
stage_load_scenes patch
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
die_edges_open

# ============================================================================
# Nets of the change
# ============================================================================

# Every net on a new cell, and every released net that lost a pin
set eco_nets [dict create]
foreach line [read_lines $build_dir/reports/patch.touched] {
  dict set eco_nets $line 1
}
foreach inst [new_eco_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco_nets [$net getName] 1
    }
  }
}
puts "eco: [dict size $eco_nets] nets to route"

# ============================================================================
# Global and detailed routing
# ============================================================================

global_route -start_incremental
reroute_nets [dict keys $eco_nets]
global_route -end_incremental -congestion_report_file $build_dir/reports/route.congestion.rpt

# The router can stop on a pin that it finds no access to, on a net that
# the change did not touch; that net's wires go too, and the round repeats.
set rerouted [dict keys $eco_nets]
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  set stopped [route_in_detail_or_name $build_dir/reports/route.drc]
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
  lappend rerouted {*}$stopped
}
set handle [open $build_dir/reports/route.nets w]
puts $handle [join [lsort -unique $rerouted] \n]
close $handle
puts "eco: [llength [lsort -unique $rerouted]] nets routed again"

check_antennas -report_file $build_dir/reports/route.antenna

# ============================================================================
# Reports
# ============================================================================

# The layout is saved ahead of extraction, which drops the router's patches.
report_stage
stage_save
extract_routed $kit_dir/rcx_patterns.rules $build_dir/route.spef
report_timing_summary
report_scene_slacks $build_dir/reports/route.slack
