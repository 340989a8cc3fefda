# ----------------------------------------------------------------------------
# clock.tcl : clock tree, macro clock pins and matched transfers
# ----------------------------------------------------------------------------

# ============================================================================
# Pins held off the tree
# ============================================================================

proc output_net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is missing"
  }
  return [[iterm_named $inst $pin] getNet]
}

# The tree builder gives macros a tree of their own, and clocks a divider
# like any register, so both are taken off the root net before the tree is
# built and joined again after.
proc detach_clock_pins {iterms} {
  foreach iterm $iterms {
    if {[$iterm getNet] eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    $iterm disconnect
  }
  return $iterms
}

proc macro_clock_pins {master_pattern pin_names} {
  set found {}
  foreach inst [instances_of_master $master_pattern] {
    foreach pin $pin_names {
      lappend found [iterm_named $inst $pin]
    }
  }
  return $found
}

# ============================================================================
# Leaves of the tree
# ============================================================================

proc is_register_clock_pin {iterm} {
  set master_name [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master_name]}]
}

# Buffers of the tree below a root net, ahead of any clock gate, whose
# output drives register clock pins
proc leaf_buffers {root_net} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set leaf  0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[iterm_named $inst Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[is_register_clock_pin $iterm]} {
        set leaf 1
      }
    }
    if {$leaf} {
      set driver [net_driver $net]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
      }
    }
  }
  return $leaves
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc nearest_instance {x y instances} {
  set best NULL
  set best_distance inf
  foreach inst $instances {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Each macro's clock pins get a buffer of their own beside the nearest leaf
# buffer, fed from the same net, so the macro is clocked with the registers
# around it and adds no load to their leaf. The buffer stands at the leaf,
# not at the macro pin, whose row ends short of the supply straps. A pin
# further than reach (microns, 0 for no limit) from the leaf gets a second
# buffer at the pin, so that the long wire does not set the pin's slew.
proc hang_on_leaves {iterms root_net prefix {reach 0}} {
  set block  [ord::get_db_block]
  set leaves [leaf_buffers $root_net]
  if {[llength $leaves] == 0} {
    error "the clock tree has no leaf buffers"
  }
  set groups [dict create]
  foreach iterm $iterms {
    dict lappend groups [[$iterm getInst] getName] $iterm
  }
  set index 0
  dict for {inst_name pins} $groups {
    lassign [pin_location [lindex $pins 0]] x y
    set leaf   [nearest_instance $x $y $leaves]
    set source [[iterm_named $leaf A] getNet]
    set name   ${prefix}_$index
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [iterm_named $buffer A] connect $source
    [iterm_named $buffer Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s hung on a twin of %s" $inst_name [$leaf getName]]

    set distance [microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
    if {$reach > 0 && $distance > $reach} {
      set repeater [odb::dbInst_create $block [$leaf getMaster] ${name}_pin]
      set pin_net  [odb::dbNet_create $block ${name}_pin_net]
      $pin_net setSigType CLOCK
      [iterm_named $repeater A] connect $net
      [iterm_named $repeater Y] connect $pin_net
      foreach iterm $pins {
        $iterm connect $pin_net
      }
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      puts [format "clock: %s is %.1f um from the leaf and gets a buffer at its pin" $inst_name $distance]
    }
    incr index
  }
}

# A short tree of one level: the loads of a net, in order along x, are
# shared out among a few buffers that the net drives.
proc buffer_loads_in_columns {net_name cell count prefix} {
  set net [[ord::get_db_block] findNet $net_name]
  set keyed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] x y
    lappend keyed [list $x "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set ordered [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set pins [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    if {[llength $pins] > 0} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    }
  }
}

# ============================================================================
# Register arrivals
# ============================================================================

# Arrival of each rising-edge register clock pin of a clock at one scene,
# midway between early and late. Macros and the cells that make clocks
# (gates, dividers) are no leaves of the tree and are left out.
proc register_arrivals {clock scene {pins {}}} {
  global clock_makers
  set head "([get_name [get_clocks $clock]] ^) r "
  if {[llength $pins] == 0} {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  }
  set found [dict create]
  foreach pin $pins {
    set inst_name [get_full_name [$pin instance]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set maker 0
    foreach pattern $clock_makers {
      if {[string match $pattern $inst_name]} {
        set maker 1
      }
    }
    if {$maker} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    set times [string range $text [expr {$at + [string length $head]}] end]
    if {[scan $times %f:%f early late] != 2} {
      error "arrival at [get_full_name $pin] is not readable: $times"
    }
    dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $found
}

proc mean_of {values} {
  if {[llength $values] == 0} {
    error "no values to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers of one clock that launch into another
proc transfer_launch_pins {launch_clock capture_clock} {
  set capture_data {}
  foreach pin [all_registers -clock $capture_clock -data_pins] {
    if {[get_name $pin] ne "SI"} {
      lappend capture_data $pin
    }
  }
  set launching [dict create]
  foreach inst [all_registers -clock $launch_clock -edge_triggered] {
    dict set launching [get_full_name $inst] 1
  }
  set pins {}
  foreach inst [get_fanin -to $capture_data -startpoints_only -only_cells] {
    if {[dict exists $launching [get_full_name $inst]]} {
      lappend pins [get_pins [get_full_name $inst]/CLK]
    }
  }
  if {[llength $pins] == 0} {
    error "no $launch_clock register launches into $capture_clock"
  }
  return $pins
}

# Capture leaves minus launch leaves, at each scene
proc transfer_offsets {launch_clock launch_pins capture_clock scenes} {
  set offsets [dict create]
  foreach scene $scenes {
    set launch  [mean_of [dict values [register_arrivals $launch_clock $scene $launch_pins]]]
    set capture [mean_of [dict values [register_arrivals $capture_clock $scene]]]
    dict set offsets $scene [expr {$capture - $launch}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]]
}

# ============================================================================
# Matched transfer
# ============================================================================

# The launching leaves get delay buffers of the cell that adds the least
# delay and still brings the two trees within the tolerance at every scene,
# or else of the cell that brings them closest. The capture tree starts
# behind the divider, so it can only be the later one.
proc match_transfer {launch_clock capture_clock delay_cells tolerance prefix scenes} {
  set launch_pins [transfer_launch_pins $launch_clock $capture_clock]
  set offsets [transfer_offsets $launch_clock $launch_pins $capture_clock $scenes]
  puts [format "clock: %s leaves %s after the %d launching %s leaves" $capture_clock \
    [format_offsets $offsets] [llength $launch_pins] $launch_clock]
  if {[mean_of [dict values $offsets]] < 0} {
    error "$capture_clock leaves lie ahead of the launching $launch_clock leaves"
  }

  set by_net [dict create]
  foreach pin $launch_pins {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    dict lappend by_net [[$iterm getNet] getName] [get_full_name $pin]
  }

  # A delay buffer drives a few leaves only, so that their clock edges stay
  # sharp.
  global delay_buffer_fanout
  set groups [dict create]
  dict for {net pins} $by_net {
    for {set first 0} {$first < [llength $pins]} {incr first $delay_buffer_fanout} {
      dict set groups $net.$first [lrange $pins $first [expr {$first + $delay_buffer_fanout - 1}]]
    }
  }

  set best_cell ""
  set best_worst [worst_offset $offsets]
  set least_cell ""
  set least_mean -inf
  foreach cell $delay_cells {
    set added [delay_pin_groups $groups $cell $prefix]
    estimate_parasitics -placement
    set trial [transfer_offsets $launch_clock $launch_pins $capture_clock $scenes]
    remove_buffers [get_cells $added]
    puts [format "clock: with %s, %s" $cell [format_offsets $trial]]
    if {[worst_offset $trial] < $best_worst} {
      set best_cell  $cell
      set best_worst [worst_offset $trial]
    }
    if {[worst_offset $trial] <= $tolerance && [mean_of [dict values $trial]] > $least_mean} {
      set least_cell $cell
      set least_mean [mean_of [dict values $trial]]
    }
  }
  if {$least_cell ne ""} {
    set best_cell $least_cell
  }
  if {$best_cell ne ""} {
    delay_pin_groups $groups $best_cell $prefix
    estimate_parasitics -placement
  }
  set offsets [transfer_offsets $launch_clock $launch_pins $capture_clock $scenes]
  puts [format "clock: %s leaves %s after the launching leaves, delay cell %s" $capture_clock \
    [format_offsets $offsets] [expr {$best_cell eq "" ? "none" : $best_cell}]]
  return $offsets
}

# The input pin of an instance that a port reaches, directly or through
# buffers.
proc input_from_port {inst_name port_name} {
  set block [ord::get_db_block]
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set step 0} {$step < 4} {incr step} {
      if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq $port_name} {
        return $inst_name/[[$iterm getMTerm] getName]
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || [llength [[$driver getInst] getITerms]] > 4} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  error "$port_name reaches no input of $inst_name"
}

# Buffers on the clk_scan input of a root mux, one at a time, bring the
# mean arrival of the registers behind that mux toward the mean of the
# clock's other registers. A buffer that overshoots by more than the offset
# it found is taken back.
proc match_scan_input {input clock leaf_prefix cell scene limit prefix} {
  set block [ord::get_db_block]
  set mux_name [file dirname $input]
  set added {}
  while 1 {
    set behind {}
    set others {}
    dict for {pin time} [register_arrivals $clock $scene] {
      set driver [net_driver [[$block findITerm $pin] getNet]]
      if {$driver ne "NULL" && [string match ${leaf_prefix}* [[$driver getInst] getName]]} {
        lappend behind $time
      } else {
        lappend others $time
      }
    }
    if {![llength $behind] || ![llength $others]} {
      error "$clock reaches [llength $behind] registers behind $mux_name and [llength $others] others"
    }
    set offset [expr {[mean_of $others] - [mean_of $behind]}]
    puts [format "clock: %s registers behind %s %.1f ps ahead of the others at %s, %d buffers" \
      $clock $mux_name $offset $scene [llength $added]]
    if {[llength $added] > 0 && $offset < 0 && -$offset > $last_offset} {
      remove_buffers [get_cells [lindex $added end]]
      set added [lrange $added 0 end-1]
      estimate_parasitics -placement
      break
    }
    if {$offset <= 0 || [llength $added] >= $limit} {
      break
    }
    set name ${prefix}_[llength $added]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $input] -buffer_name $name -net_name ${name}_net
    lappend added $name
    set last_offset $offset
    estimate_parasitics -placement
  }
  return $added
}

proc delay_pin_groups {groups cell prefix} {
  set index 0
  set added {}
  dict for {net pins} $groups {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]
    lappend added [$buffer getName]
    incr index
  }
  return $added
}

proc format_offsets {offsets} {
  return [join [lmap {scene value} $offsets { format "%s %+.1f ps" $scene $value }] ", "]
}

# Nets of the built trees, from the clock ports through buffers, inverters
# and the named root muxes, down to the pins they clock
proc clock_tree_nets {ports muxes} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [$inst getName] in $muxes} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $seen]
}
