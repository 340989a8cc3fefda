# ----------------------------------------------------------------------------
# hold.tcl : hold repair in passes named by cause
# ----------------------------------------------------------------------------

# ============================================================================
# Causes
# ============================================================================

# Each hold end below the margin, as {pin slack cause}. In a scan mode a
# scan flop's data input is scan_data, since scan_en selects SI there, and
# every other end is shift; so is a scan input in any mode. Then a macro pin
# is macro, a path from or to a port is port, a path between clocks is
# crossing, and the rest is tree.
proc hold_ends {mode margin} {
  global scan_modes
  set scenes [mode_scenes $mode]
  if {[llength $scenes] == 0} {
    error "mode $mode has no scenes"
  }
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes $scenes -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set pin   [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    set name  [get_full_name $pin]
    set inst  [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set scan_flop [expr {$inst ne "NULL" && [[$inst getMaster] findMTerm SI] ne "NULL"}]
    if {$mode in $scan_modes && $scan_flop && [get_name $pin] eq "D"} {
      set cause scan_data
    } elseif {$mode in $scan_modes || [get_name $pin] eq "SI"} {
      set cause shift
    } elseif {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set cause macro
    } elseif {[$pin is_top_level_port] || [$start is_top_level_port]} {
      set cause port
    } elseif {[get_name [get_property $path_end startpoint_clock]] ne [get_name [get_property $path_end endpoint_clock]]} {
      set cause crossing
    } else {
      set cause tree
    }
    lappend ends [list $name [get_property $path_end slack] $cause]
  }
  return $ends
}

proc hold_end_pins {ends} {
  set pins {}
  foreach end $ends {
    set name [lindex $end 0]
    set pin  [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports $name]
    }
    lappend pins $pin
  }
  return $pins
}

# ============================================================================
# Passes
# ============================================================================

# Setup repair pads a few hold ends on its own, under the tool's default
# names; these buffers are taken out, so that every hold buffer comes from a
# named pass.
proc remove_unnamed_hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    remove_buffers [get_cells $names]
  }
  puts "hold: [llength $names] unnamed hold buffers taken out"
}

# One pass repairs the ends of its cause in every mode. The other ends are
# taken out of hold timing for the pass, and the buffers it adds are named
# after it, so that their area can be split by cause.
proc hold_pass {cause margin modes report} {
  global hold_cells_barred hold_cells_freed
  set block [ord::get_db_block]
  set held [dict create]
  set mine 0
  set worst 0.0
  foreach mode $modes {
    set others {}
    foreach end [hold_ends $mode $margin] {
      lassign $end name slack end_cause
      if {$end_cause eq $cause} {
        incr mine
        set worst [expr {min($worst, $slack)}]
      } else {
        lappend others $end
      }
    }
    if {[llength $others] > 0} {
      set_mode $mode
      set pins [hold_end_pins $others]
      set_false_path -hold -to $pins
      dict set held $mode $pins
    }
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # Delay cells of a low threshold scale least between the slow and the
  # fast corner, which narrow port windows need.
  if {$mine > 0} {
    unset_dont_use [get_lib_cells $hold_cells_freed]
    set_dont_use [get_lib_cells $hold_cells_barred]
    repair_timing -hold -hold_margin $margin -skip_pin_swap
    if {[ends_of_cause $cause 0.0 $modes] > 0} {
      # Ends whose window is narrower than the margin are taken to zero.
      repair_timing -hold -hold_margin 0.0 -skip_pin_swap
    }
    if {[ends_of_cause $cause 0.0 $modes] > 0} {
      split_shared_branches $cause $modes
      estimate_parasitics -placement
      repair_timing -hold -hold_margin 0.0 -skip_pin_swap
    }
    unset_dont_use [get_lib_cells $hold_cells_barred]
    set_dont_use [get_lib_cells $hold_cells_freed]
  }

  set count 0
  set area  0.0
  if {![info exists ::hold_index($cause)]} {
    set ::hold_index($cause) 0
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    $inst rename hold_${cause}_$::hold_index($cause)
    incr ::hold_index($cause)
    set area [expr {$area + [instance_area $inst]}]
    incr count
  }

  dict for {mode pins} $held {
    set_mode $mode
    unset_path_exceptions -hold -to $pins
  }
  set_mode [lindex $modes 0]

  set handle [open $report a]
  puts $handle [format "%-9s ends %5d  worst %7.1f ps  buffers %5d  area %8.2f um2" $cause $mine $worst $count $area]
  close $handle
  puts [format "hold: pass %s, %d ends down to %.1f ps, %d buffers of %.2f um2" $cause $mine $worst $count $area]
}

# Repair cannot pad a path whose only setup slack lies behind a net that it
# shares with tighter paths. Each end still below zero gets a buffer of its
# own in front of the pin nearest to it that sits on such a net and has the
# slack, so that the next round can pad that branch alone.
proc split_shared_branches {cause modes} {
  global hold_branch_buffer
  set split 0
  foreach mode $modes {
    set scenes [mode_scenes $mode]
    foreach end [hold_ends $mode 0.0] {
      if {[lindex $end 2] ne $cause} {
        continue
      }
      set path_end [lindex [find_timing_paths -path_delay min -to [hold_end_pins [list $end]] -scenes $scenes] 0]
      foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [llength [[$iterm getNet] getITerms]] <= 2} {
          continue
        }
        if {[get_property $pin slack_max] > -2 * [lindex $end 1]} {
          insert_buffer -buffer_cell $hold_branch_buffer -load_pins $pin \
            -buffer_name hold_branch_$split -net_name hold_branch_net_$split
          incr split
        }
        break
      }
    }
  }
  puts "hold: $split shared branches split for $cause ends"
}

proc ends_of_cause {cause margin modes} {
  set count 0
  foreach mode $modes {
    foreach end [hold_ends $mode $margin] {
      if {[lindex $end 2] eq $cause} {
        incr count
      }
    }
  }
  return $count
}

# Ends still below zero after the passes, by cause
proc report_hold_left {modes report} {
  set left [dict create]
  foreach mode $modes {
    foreach end [hold_ends $mode 0.0] {
      dict incr left "$mode [lindex $end 2]"
    }
  }
  set handle [open $report a]
  if {[dict size $left] == 0} {
    puts $handle "left      none"
  }
  dict for {key count} $left {
    puts $handle "left      $key $count"
  }
  close $handle
  puts "hold: ends left below zero: [expr {[dict size $left] ? $left : {none}}]"
}
