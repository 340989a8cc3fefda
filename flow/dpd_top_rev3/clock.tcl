# ----------------------------------------------------------------------------
# clock.tcl : dpd_top clock trees through the gates, setup repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin clock
stage_load_scenes place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
remove_unnamed_hold_buffers

# ============================================================================
# Root muxes
# ============================================================================

# Each root mux sits at its clock port in the fastest flavor. Its select
# inverter, a fixed cell of the mux wrapper that repair leaves alone, goes
# beside it: left where the placer had put it, the inverter of the clk_dsp
# mux drove 135 um of wire and its slew reached 343.6 ps at SS.
foreach mux_name $clock_muxes {
  set mux [$block findInst $mux_name]
  set port_net [[iterm_named $mux A1] getNet]
  set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  regsub {_ASAP7_75t_(R|L)$} [[$mux getMaster] getName] {_ASAP7_75t_SL} faster
  replace_cell [get_cells $mux_name] $faster
  $mux setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [dbu 2.0]}]
  set inverter [$block findInst [regsub {u_cell$} $mux_name u_select_inv]]
  $inverter setLocation [expr {[$pin_box xMin] - [[$inverter getMaster] getWidth]}] [expr {[$pin_box yMin] - [dbu 2.0]}]
}
detailed_placement

# ============================================================================
# Trees
# ============================================================================

# The clk_dsp port net keeps only the lanes' clock pins, so that its tree
# matches the taps to the lanes. The root mux and the RAMs join after.
set dsp_mux    [$block findInst $dsp_clock_mux]
set port_net   [[iterm_named $dsp_mux A1] getNet]
set mux_input  [detach_clock_pins [list [iterm_named $dsp_mux A1]]]

# Each RAM's gate stands at the RAM's clock pin, or as near as the rows
# allow, and drives it as strongly as the tree's buffers do. It joins the
# tree once the tree is built.
set ram_gates     {}
set gated_nets    {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set at_ram 0
  foreach pattern $ram_gate_patterns {
    if {[string match $pattern [$inst getName]]} {
      set at_ram 1
    }
  }
  if {!$at_ram} {
    lappend gated_nets [[[iterm_named $inst GCLK] getNet] getName]
    continue
  }
  lappend ram_gates [iterm_named $inst CLK]
  replace_cell [get_cells [$inst getName]] $ram_gate_cell
  foreach load [[[iterm_named $inst GCLK] getNet] getITerms] {
    if {[[$load getMTerm] getName] in $ram_clock_pins} {
      lassign [pin_location $load] x y
      $inst setLocation $x $y
    }
  }
}
if {[llength $ram_gates] != $ram_gate_count} {
  error "[llength $ram_gates] RAM clock gates found, not $ram_gate_count"
}
detailed_placement
detach_clock_pins $ram_gates

puts "gates: [llength $ram_gates] at RAM clock pins, [llength $gated_nets] on register groups"

# A register gate whose registers lie apart is copied, one copy with the
# gate's enable and test pin for each cluster of them, and each copy stands
# at its cluster. A copy then takes the place of a leaf buffer, so that the
# tree balances the gated registers against the free ones.
proc split_cluster {sinks max_count max_span} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_count && max($width, $height) <= $max_span} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                 [split_cluster [lrange $sorted $half end] $max_count $max_span]]
}

set copies 0
set copy_nets {}
foreach net_name $gated_nets {
  set net  [$block findNet $net_name]
  set gate [[net_driver $net] getInst]
  replace_cell [get_cells [$gate getName]] $register_gate_cell
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_location $iterm] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set clusters [split_cluster $sinks $register_gate_fanout [dbu $register_gate_span]]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      set copy_net [odb::dbNet_create $block "[$gate getName]_copy${index}_net"]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [iterm_named $copy $pin] connect [[iterm_named $gate $pin] getNet]
      }
      [iterm_named $copy GCLK] connect $copy_net
      lappend copy_nets [$copy_net getName]
      foreach sink $cluster {
        [lindex $sink 2] connect $copy_net
      }
      incr copies
    }
    set xs [lmap sink $cluster { lindex $sink 0 }]
    set ys [lmap sink $cluster { lindex $sink 1 }]
    $copy setLocation [expr {round([mean_of $xs])}] [expr {round([mean_of $ys])}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "gates: $copies copies of register gates for their clusters"
detailed_placement

# ============================================================================
# Test enables
# ============================================================================

# The copies took their gate's test enable net as they were placed, so one
# repair buffer could drive pins across the store. Every gate's test enable
# is taken off its net and driven from scan_mode by a tree of its own. The
# buffers left without loads go.
set block     [ord::get_db_block]
set enables   {}
set old_nets  {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [iterm_named $inst SE]
    lappend old_nets [$enable getNet]
    lappend enables $enable
  }
}
foreach enable $enables {
  $enable disconnect
}
set removed 0
set queue [lsort -unique [lmap net $old_nets { if {$net ne "NULL"} { $net getName } else { continue } }]]
while {[llength $queue] > 0} {
  set net   [$block findNet [lindex $queue end]]
  set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  set driver [net_driver $net]
  if {[llength $loads] > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set above [[iterm_named $inst A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$above ne "NULL"} {
    lappend queue [$above getName]
  }
  incr removed
}
set region_buffer_names {}
set enable_master [[ord::get_db] findMaster $test_enable_buffer]
set enable_root   [buffer_region $enables $enable_master $test_enable_fanout $test_enable_span test_enable_buffer]
$enable_root connect [port_net $test_enable_port]

# The root stands at the port, and every tree net longer than a hop gets
# repeaters. Routed, the single net from the port to a root at the loads'
# centre read 373 ps at SS, over the 320 ps limit, where the estimate
# before routing had passed.
set pin_box [[lindex [[$block findBTerm $test_enable_port] getBPins] 0] getBBox]
[$enable_root getInst] setLocation [$pin_box xMin] [$pin_box yMin]
set tree_size [llength $region_buffer_names]
repeat_long_tree_nets test_enable_buffer $test_enable_buffer $test_enable_hop
puts "test enables: [llength $enables] gate pins on a tree of $tree_size buffers from $test_enable_port, $removed old buffers removed"
detailed_placement

set tree_nets [list [$port_net getName]]
foreach mux_name $clock_muxes {
  lappend tree_nets [[output_net_of $mux_name Y] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer -no_gate_clones

# The root mux hangs on a twin of a buffer above the lane tap nearest to
# it. On a twin of the tap itself, as in revision 2.0, the gated branches
# put the top's registers about 50 ps after the lanes' registers, and every
# sample input reached the lanes that much later.
set taps {}
foreach iterm [macro_clock_pins $lane_master $clock_port] {
  lappend taps [[net_driver [$iterm getNet]] getInst]
}
lassign [$dsp_mux getLocation] mux_x mux_y
set tap    [nearest_instance $mux_x $mux_y $taps]
for {set level 0} {$level < $root_tap_levels_up} {incr level} {
  set above [net_driver [[iterm_named $tap A] getNet]]
  if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
    error "the lane tap [$tap getName] has no buffer $root_tap_levels_up levels above it"
  }
  set tap [$above getInst]
}
puts "clock: root mux on a twin of [$tap getName], $root_tap_levels_up levels above the lane tap"
set twin   [odb::dbInst_create $block [$tap getMaster] dsp_root_tap]
set twin_net [odb::dbNet_create $block dsp_root_tap_net]
$twin_net setSigType CLOCK
[iterm_named $twin A] connect [[iterm_named $tap A] getNet]
[iterm_named $twin Y] connect $twin_net
[lindex $mux_input 0] connect $twin_net
$twin setLocation $mux_x $mux_y
$twin setPlacementStatus PLACED

set register_root [output_net_of $dsp_clock_mux Y]
detailed_placement
report_cts -out_file $build_dir/reports/clock.cts

# A RAM's gate takes the output of the tree buffer near it whose arrival,
# with the gate's own delay, comes closest to the mean register arrival,
# so that the RAM is clocked with the registers around it. Distance counts
# against a buffer, since its wire adds delay and load.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_scene [lsearch -inline [mode_scenes func] *slow*]
set target     [mean_of [dict values [register_arrivals clk_dsp $slow_scene]]]
set taps  {}
set queue [list $register_root]
while {[llength $queue] > 0} {
  set net   [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      with_output_to_variable text {report_arrival -scene $slow_scene -digits 1 [get_pins [$inst getName]/Y]}
      if {[regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        lappend taps [list $inst [expr {($early + $late) / 2.0}]]
      }
      lappend queue [[iterm_named $inst Y] getNet]
    }
  }
}

# The bank output gates and their copies take a tap the same way, since
# with the delay of their own cell over a leaf buffer's their registers
# were the top's latest.
set tapped_gates {}
foreach gate_clock $ram_gates {
  lappend tapped_gates $gate_clock $ram_gate_delay
}
foreach inst [$block getInsts] {
  foreach pattern $retapped_gate_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend tapped_gates [iterm_named $inst CLK] $retapped_gate_delay
    }
  }
}
foreach {gate_clock gate_delay} $tapped_gates {
  lassign [[$gate_clock getInst] getLocation] x y
  set best {}
  set best_cost inf
  foreach tap $taps {
    lassign $tap inst arrival
    lassign [$inst getLocation] tap_x tap_y
    set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set cost [expr {abs($arrival + $gate_delay - $target) + $distance * $ram_gate_wire}]
    if {$distance <= $ram_gate_reach && $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no tree buffer within $ram_gate_reach um of [[$gate_clock getInst] getName]"
  }
  lassign $best inst arrival
  $gate_clock disconnect
  $gate_clock connect [[iterm_named $inst Y] getNet]
  puts [format "clock: %s on %s at %.1f ps, for registers at %.1f ps" \
    [[$gate_clock getInst] getName] [$inst getName] $arrival $target]
}

# ============================================================================
# Designed root arrival
# ============================================================================

# Delay buffers between the root twin and the root mux put the top
# registers' mean arrival at the target offset from the lane clock pins'
# mean. Everything below the mux moves with it, so the mux output stands
# for the registers once their offset is known.
estimate_parasitics -placement
proc lane_pin_mean {scene} {
  global lane_master clock_port
  set times {}
  foreach iterm [macro_clock_pins $lane_master $clock_port] {
    lappend times [mean_of [edge_arrivals [get_pins [[$iterm getInst] getName]/$clock_port] $scene]]
  }
  return [mean_of $times]
}
set mux_output [get_pins $dsp_clock_mux/Y]
set lane_mean  [lane_pin_mean $slow_scene]
set start      [mean_of [edge_arrivals $mux_output $slow_scene]]
set offset     [expr {[mean_of [dict values [register_arrivals clk_dsp $slow_scene]]] - $lane_mean}]
set needed     [expr {$root_target_offset - $offset}]
if {$needed < -$root_target_tolerance} {
  error [format "the top registers arrive %.1f ps after the lane pins, past the target of %.1f ps" $offset $root_target_offset]
}
set delay_master [[ord::get_db] findMaster $root_delay_buffer]
set delay_input  [lindex $mux_input 0]
set added 0.0
set count 0
while {$needed - $added > $root_target_tolerance} {
  if {$count == $root_delay_limit} {
    error [format "%d delay buffers add %.1f ps of the %.1f ps needed at the root" $count $added $needed]
  }
  set delay     [odb::dbInst_create $block $delay_master root_delay_$count]
  set delay_net [odb::dbNet_create $block root_delay_${count}_net]
  $delay_net setSigType CLOCK
  set feed [$delay_input getNet]
  $delay_input disconnect
  [iterm_named $delay A] connect $feed
  [iterm_named $delay Y] connect $delay_net
  $delay_input connect $delay_net
  $delay setLocation $mux_x $mux_y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  set last  $added
  set added [expr {[mean_of [edge_arrivals $mux_output $slow_scene]] - $start}]
  incr count

  # A buffer that overshoots by more than the shortfall before it goes.
  if {$added - $needed > $needed - $last} {
    $delay_input disconnect
    $delay_input connect $feed
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    estimate_parasitics -placement
    set added [expr {[mean_of [edge_arrivals $mux_output $slow_scene]] - $start}]
    incr count -1
    break
  }
}
detailed_placement
estimate_parasitics -placement
set offset [expr {[mean_of [dict values [register_arrivals clk_dsp $slow_scene]]] - [lane_pin_mean $slow_scene]}]
puts [format "clock: %d root delay buffers add %.1f ps; top registers %.1f ps after the lane pins, target %.1f ps" \
  $count $added $offset $root_target_offset]
if {abs($offset - $root_target_offset) > 2 * $root_target_tolerance} {
  error [format "the top registers arrive %.1f ps after the lane pins, %.1f ps from the target" \
    $offset [expr {$offset - $root_target_offset}]]
}

# clk_scan reaches the root muxes and every lane's scan clock pin, and is
# a clock in shift alone.
set scan_clock_net [[$block findBTerm $scan_clock_port] getNet]
$scan_clock_net setDoNotTouch 0
set scan_clock_net [$scan_clock_net getName]
clock_tree_synthesis -clk_nets [list $scan_clock_net] -buf_list $clock_buffers -root_buf $clock_root_buffer -no_gate_clones

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach scene [mode_scenes func] {
  set arrivals [dict values [register_arrivals clk_dsp $scene]]
  puts [format "clock: %s clk_dsp registers %.1f to %.1f ps, mean %.1f ps" $scene \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_of $arrivals]]
  foreach master [list $lane_master $bank_master $schedule_master] pin [list $clock_port clk clk] {
    foreach iterm [macro_clock_pins $master $pin] {
      set name [[$iterm getInst] getName]/$pin
      with_output_to_variable text {report_arrival -scene $scene -digits 1 [get_pins $name]}
      regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late
      puts [format "clock: %s %s %.1f to %.1f ps, slew %.1f ps" $scene $name $early $late \
        [get_property [get_pins $name] slew_max]]
    }
  }
}

# ============================================================================
# Setup behind the tree
# ============================================================================

# A clock that is constant in one mode is a plain net to repair there, so
# the trees are fixed before any repair.
foreach net_name [clock_tree_nets [list $clock_port clk_tlm clk_ring $scan_clock_port] $clock_muxes] {
  [$block findNet $net_name] setDoNotTouch 1
}

# So are the trees behind the gates, since shift mode passes no edge
# through a gate whose test pin is held high.
set queue [lmap net_name [concat $gated_nets $copy_nets] { $block findNet $net_name }]
foreach gate_pin $ram_gates {
  lappend queue [[iterm_named [$gate_pin getInst] GCLK] getNet]
}
while {[llength $queue] > 0} {
  set net   [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
      lappend queue [[iterm_named [$iterm getInst] Y] getNet]
    }
  }
}

read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func
estimate_parasitics -placement

# The electrical repair runs with the test inputs free, so that the nets
# that they hold constant in both modes are repaired like any other.
foreach port $test_input_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $test_input_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
remove_unnamed_hold_buffers
detailed_placement

# ============================================================================
# Reports
# ============================================================================

set_mode func
estimate_parasitics -placement
check_stage_limits clock late
report_stage
report_timing_summary
stage_save
