# ----------------------------------------------------------------------------
# clock.tcl : dpd_lane clock trees through the gates, repair, hold
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin clock
stage_load_scenes place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
remove_unnamed_hold_buffers

# ============================================================================
# Divider at the clock pin
# ============================================================================

set dividers {}
foreach inst [$block getInsts] {
  if {[string match $divider_pattern [$inst getName]]} {
    lappend dividers $inst
  }
}
if {[llength $dividers] != 1} {
  error "[llength $dividers] instances match $divider_pattern, not one"
}
set divider [lindex $dividers 0]
set link_inverter [[net_driver [[iterm_named [$block findInst $link_clock_mux] A1] getNet]] getInst]

# The divider, the cell behind it and both root muxes sit at the pin, in
# the fastest flavor, so that clk_link starts as early as it can.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x   [expr {[$pin_box xMin] - [dbu 4.0]}]
set pin_y   [$pin_box yMin]
foreach inst [list $divider $link_inverter [$block findInst $link_clock_mux] [$block findInst $dsp_clock_mux]] {
  regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster
  replace_cell [get_cells [$inst getName]] $faster
  $inst setLocation $pin_x $pin_y
}

# ============================================================================
# Write clock gates at their RAMs
# ============================================================================

# The placer leaves each gate near the logic of its enable, so that the
# gated clock would cross the lane to its pin. It stands at the pin instead,
# and drives the pin as strongly as the tree's buffers do.
set ram_gates {}
foreach inst [$block getInsts] {
  if {[string match $ram_gate_pattern [$inst getName]]} {
    lappend ram_gates [iterm_named $inst CLK]
  }
}
if {[llength $ram_gates] != 4} {
  error "[llength $ram_gates] gain RAM write clock gates match $ram_gate_pattern, not 4"
}
foreach gate_clock $ram_gates {
  set gate [$gate_clock getInst]
  replace_cell [get_cells [$gate getName]] $ram_gate_cell
  foreach load [[[iterm_named $gate GCLK] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "wclk"} {
      lassign [pin_location $load] x y
      $gate setLocation [expr {$x + [dbu $macro_halo_x]}] $y
    }
  }
}
detailed_placement

# ============================================================================
# Trees
# ============================================================================

set divider_clock [detach_clock_pins [list [iterm_named $divider CLK]]]
set ram_clocks    [detach_clock_pins [macro_clock_pins $gain_ram_master $ram_clock_pins]]
detach_clock_pins $ram_gates

# The port net carries one load, the root mux beside the pin. clk_link gets
# one level of buffers in place of a tree, since it starts behind the
# divider and has to reach its leaves as early as it can.
set link_root_net [output_net_of $link_clock_mux Y]
set_cts_config -skip_nets [list [[[$block findBTerm $clock_port] getNet] getName] [$link_root_net getName]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
buffer_loads_in_columns [$link_root_net getName] $link_tree_buffer $link_tree_width link_clock_leaf

set root_net [output_net_of $dsp_clock_mux Y]
[lindex $divider_clock 0] connect $root_net
hang_on_leaves [concat $ram_clocks $ram_gates] $root_net gain_ram_clock
report_cts -out_file $build_dir/reports/clock.cts

# ============================================================================
# clk_link against its launching leaves
# ============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement
match_transfer clk_dsp clk_link $link_delay_cells $link_match_tolerance link_launch_delay [mode_scenes func]
detailed_placement

# ============================================================================
# clk_scan at the link registers
# ============================================================================

# In shift the link registers take clk_scan through the link mux alone,
# some 90 ps ahead of the clk_dsp tree's leaves, so the mux's clk_scan input
# gets buffers that bring them to the tree's mean arrival.
read_mode shift $shift_sdc_file
set_mode shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scan_input [input_from_port $link_clock_mux $scan_clock_port]
match_scan_input $scan_input clk_scan link_clock_leaf $scan_delay_buffer shift_slow $scan_delay_limit link_scan_delay
detailed_placement
estimate_parasitics -placement
foreach scene [mode_scenes shift] {
  match_scan_input $scan_input clk_scan link_clock_leaf $scan_delay_buffer $scene 0 none
}
set_mode func

# ============================================================================
# Setup behind the tree
# ============================================================================

read_modes_behind_tree [list func $sdc_file]
estimate_parasitics -placement
repair_design

# Input paths are repaired with extra setup slack, since their hold window
# is narrow and the hold passes spend it on delay cells.
set_path_margin -setup -from [all_inputs] $port_setup_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_path_exceptions -setup -from [all_inputs]
remove_unnamed_hold_buffers
detailed_placement

# ============================================================================
# Hold passes
# ============================================================================

read_mode shift $shift_sdc_file
estimate_parasitics -placement
set hold_report $build_dir/reports/clock.hold
file delete $hold_report
foreach cause $hold_causes {
  lane_hold_pass $cause $hold_margin {func shift} $hold_report
  detailed_placement
  estimate_parasitics -placement
}

# Delay cells on shared nets can break slew limits. The nets are repaired,
# and the passes run once more for the ends that this reopened.
repair_design
detailed_placement
estimate_parasitics -placement
foreach cause $hold_causes {
  lane_hold_pass $cause $hold_margin {func shift} $hold_report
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
