# ----------------------------------------------------------------------------
# place.tcl : dpd_top placement of revision 2.0 with scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin place
stage_load pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ============================================================================
# Register fences
# ============================================================================

# The read and address registers of each bank pair column stay at the foot
# of the logic band above the column, so that no bank pin waits on a wire
# across the store.
set banks [instances_of_master $bank_master]
set bank_cells [lmap bank $banks {$bank getName}]
set upper_row [lrange $banks [expr {[llength $banks] / 2}] end]
set lower_row [lrange $banks 0 [expr {[llength $banks] / 2 - 1}]]
foreach {lower_left lower_right} $lower_row {upper_left upper_right} $upper_row {
  set x1    [microns [[$lower_left getBBox] xMin]]
  set x2    [microns [[$lower_right getBBox] xMax]]
  set south [expr {[microns [[$upper_left getBBox] yMax]] + $macro_halo_y}]
  set registers {}
  foreach bank [list $lower_left $lower_right $upper_left $upper_right] {
    regexp {u_bank(\d+)} [$bank getName] -> number
    foreach name {bank_read_q bank_address_q bank_enable_q bank_write_q} {
      lappend registers "u_store.$name\\\[$number\\\]*"
    }
    lappend registers "u_store.g_bank_output\\\[$number\\\].*"
  }
  fence_instances bank_registers_[expr {round($x1)}] [list [list $x1 $south $x2 [expr {$south + $read_band}]]] $registers
}

# Each lane's fetch register stays beside the lane's fetch pins. A fence
# keeps other cells out, so it is no larger than the register needs.
foreach lane [instances_of_master $lane_master] {
  regexp {(\d+)$} [$lane getName] -> number
  set pin_y {}
  foreach iterm [pins_matching $lane fch_*] {
    set box [$iterm getBBox]
    lappend pin_y [microns [$box yMin]] [microns [$box yMax]]
  }
  set y1 [expr {[tcl::mathfunc::min {*}$pin_y] - $fetch_register_margin}]
  set y2 [expr {[tcl::mathfunc::max {*}$pin_y] + $fetch_register_margin}]
  if {$number < 4} {
    set x1 [expr {[microns [[$lane getBBox] xMax]] + $macro_halo_x}]
    set x2 [expr {$x1 + $fetch_register_depth}]
  } else {
    set x2 [expr {[microns [[$lane getBBox] xMin]] - $macro_halo_x}]
    set x1 [expr {$x2 - $fetch_register_depth}]
  }
  fence_instances fetch_register_$number [list [list $x1 $y1 $x2 $y2]] [list "u_fetch_reg$number.*"]
}

# A bank drives its read wire to the band unbuffered, since no row lies on
# the way across the banks and a buffer would go round them.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $bank_cells] -filter "direction == output"]]

# clk_scan is a constant in functional mode, so repair would buffer it as a
# long plain net. It waits for its tree unbuffered.
set scan_clock_net [[[ord::get_db_block] findBTerm $scan_clock_port] getNet]
$scan_clock_net setDoNotTouch 1

# ============================================================================
# First placement and scan chains
# ============================================================================

global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chain_count $scan_in_pattern $scan_out_pattern \
  $scan_enable_port $scan_column $build_dir/reports/scan_chains.txt
buffer_static_net $scan_enable_port $scan_enable_buffer $scan_enable_fanout $scan_enable_span scan_en_buffer

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port meets a buffer alone, also where it only passes to a
# lane pin.
buffer_ports

# ============================================================================
# Timing-driven placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density

# Placement moves the scan enable buffers with the cells around them, and a
# few flops over 200 um from the leaf buffer that the first placement gave
# them. A load beyond reach moves to the nearest leaf, each leaf returns to
# the centre of its loads and the root to the port, a tree net longer than
# a hop gets repeaters, and each lane's pin gets its buffer on the final
# placement.
recentre_leaves scan_en_buffer
move_far_loads scan_en_buffer $scan_enable_reach
recentre_leaves scan_en_buffer
set enable_root [[lindex [[port_net $scan_enable_port] getITerms] 0] getInst]
set enable_pin  [[lindex [[[ord::get_db_block] findBTerm $scan_enable_port] getBPins] 0] getBBox]
$enable_root setLocation [$enable_pin xMin] [$enable_pin yMin]
repeat_long_tree_nets scan_en_buffer $scan_enable_buffer $scan_enable_hop

# A lane's scan enable pin loads about 24 fF, so each gets a strong buffer
# of its own beside the pin.
foreach lane [instances_of_master $lane_master] {
  set name  [$lane getName]
  set iterm [iterm_named $lane $scan_enable_port]
  insert_buffer -buffer_cell $lane_enable_buffer -load_pins [get_pins $name/$scan_enable_port] \
    -buffer_name ${name}_scan_en_buffer -net_name ${name}_scan_en_net
  set buffer [[net_driver [$iterm getNet]] getInst]
  lassign [pin_location $iterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
detailed_placement

# Global routing costs the long store and spine paths tens of picoseconds,
# so placement repair keeps that much in hand.
repair_timing -setup -skip_pin_swap -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage
report_timing_summary
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/place.congestion.rpt
write_verilog $build_dir/place.v
stage_save
