# ----------------------------------------------------------------------------
# lane_repair.tcl : lane hold passes, routed hold names and slack report
# ----------------------------------------------------------------------------

# ============================================================================
# Passes by window
# ============================================================================

# A pass whose cause has narrow windows pads with the narrow cell set; the
# other passes keep the level's own.
proc lane_hold_pass {cause margin modes report} {
  global hold_cells_freed hold_cells_barred narrow_causes narrow_cells_freed narrow_cells_barred
  set wide_freed  $hold_cells_freed
  set wide_barred $hold_cells_barred
  if {$cause in $narrow_causes} {
    set hold_cells_freed  $narrow_cells_freed
    set hold_cells_barred $narrow_cells_barred
  }
  hold_pass $cause $margin $modes $report
  set hold_cells_freed  $wide_freed
  set hold_cells_barred $wide_barred
}

# ============================================================================
# Names of routed hold buffers
# ============================================================================

# Routed repair names its hold buffers by number. Each is renamed after the
# cause of the worst hold path through it, continuing the numbers of the
# named passes, and the area by cause is appended to the report.
proc name_routed_hold_buffers {modes report} {
  set block [ord::get_db_block]
  set buffers {}
  set next [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(hold|eco_hold)\d+$} $name]} {
      lappend buffers $inst
    } elseif {[regexp {^hold_([a-z_]+?)_(\d+)$} $name -> cause index]} {
      if {![dict exists $next $cause] || [dict get $next $cause] <= $index} {
        dict set next $cause [expr {$index + 1}]
      }
    }
  }

  set cause_of [dict create]
  foreach mode $modes {
    foreach end [hold_ends $mode 1e9] {
      dict set cause_of $mode [lindex $end 0] [lindex $end 2]
    }
  }

  set area [dict create]
  foreach inst $buffers {
    set worst inf
    set cause ""
    foreach mode $modes {
      set path_end [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y] \
                              -scenes [mode_scenes $mode] -sort_by_slack] 0]
      if {$path_end eq ""} {
        continue
      }
      set slack [get_property $path_end slack]
      set end_name [get_full_name [get_property $path_end endpoint]]
      if {$slack < $worst && [dict exists $cause_of $mode $end_name]} {
        set worst $slack
        set cause [dict get $cause_of $mode $end_name]
      }
    }
    if {$cause eq ""} {
      error "hold buffer [$inst getName] lies on no timed hold path"
    }
    set index [expr {[dict exists $next $cause] ? [dict get $next $cause] : 0}]
    $inst rename hold_${cause}_$index
    dict set next $cause [expr {$index + 1}]
    if {![dict exists $area $cause]} {
      dict set area $cause {0 0.0}
    }
    lassign [dict get $area $cause] count total
    dict set area $cause [list [incr count] [expr {$total + [instance_area $inst]}]]
  }

  set handle [open $report a]
  dict for {cause figures} $area {
    puts $handle [format "%-9s routed      buffers %5d  area %8.2f um2" $cause {*}$figures]
  }
  close $handle
  puts "hold: [llength $buffers] routed hold buffers named by cause"
}

# ============================================================================
# Slack report
# ============================================================================

# Worst setup and hold of every scene over all path groups, one line each
proc report_lane_slacks {report} {
  set handle [open $report w]
  foreach scene [get_scenes] {
    set name  [get_name $scene]
    set setup [lindex [find_timing_paths -path_delay max -scenes $name -sort_by_slack] 0]
    set hold  [lindex [find_timing_paths -path_delay min -scenes $name -sort_by_slack] 0]
    set line [format "%-16s setup %8.1f ps  hold %8.1f ps" $name \
      [expr {$setup eq "" ? inf : [get_property $setup slack]}] \
      [expr {$hold eq "" ? inf : [get_property $hold slack]}]]
    puts $handle $line
    puts "timing: $line"
  }
  close $handle
}

# ============================================================================
# Hold branches
# ============================================================================

# Repair pads a hold end at its own pin, and so also delays the other inputs
# of the gate in front of it, such as the sample bits beside sin_tvalid. An
# end still below the margin gets a delay cell in front of the nearest pin
# of its hold path whose setup slack can pay for it, growing through cells
# until hold meets the margin or setup would drop below setup_margin.
proc pad_hold_branches {modes margin setup_margin cells} {
  set padded 0
  foreach mode $modes {
    set scenes [mode_scenes $mode]
    foreach end [hold_ends $mode $margin] {
      set end_pin [hold_end_pins [list $end]]
      set path_end [lindex [find_timing_paths -path_delay min -to $end_pin -scenes $scenes] 0]
      foreach point [lrange [lreverse [get_property $path_end points]] 1 end] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        if {[setup_slack_through $pin] < $setup_margin} {
          continue
        }
        set buffer ""
        foreach cell $cells {
          if {$buffer eq ""} {
            set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
                                         -buffer_name eco_hold -net_name eco_hold_net]]
          } else {
            replace_cell [get_cells $buffer] $cell
          }
          if {[setup_slack_through $pin] < $setup_margin} {
            if {$cell eq [lindex $cells 0]} {
              remove_buffers [get_cells $buffer]
              set buffer ""
            } else {
              replace_cell [get_cells $buffer] $previous
            }
            break
          }
          set previous $cell
          set hold [get_property [lindex [find_timing_paths -path_delay min -to $end_pin -scenes $scenes] 0] slack]
          if {$hold >= $margin} {
            break
          }
        }
        if {$buffer ne ""} {
          incr padded
        }
        break
      }
      slow_hold_cells $end_pin $scenes $margin $setup_margin
    }
  }
  puts "hold: $padded ends padded on their own branch"
}

# Where no further cell fits, the SLVT delay cells on the hold path of an
# end below the margin take the LVT flavor one by one, a step of 2 to 4 ps
# at FF, as long as setup through them stays above setup_margin.
proc slow_hold_cells {end_pin scenes margin setup_margin} {
  set path_end [lindex [find_timing_paths -path_delay min -to $end_pin -scenes $scenes] 0]
  if {[get_property $path_end slack] >= $margin} {
    return
  }
  foreach point [lreverse [get_property $path_end points]] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_full_name [$pin instance]]
    set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
    if {![regexp {^(HB\dxp67_ASAP7_75t_)SL$} $master -> stem]} {
      continue
    }
    replace_cell [get_cells $cell] ${stem}L
    if {[setup_slack_through $pin] < $setup_margin} {
      replace_cell [get_cells $cell] $master
      continue
    }
    if {[get_property [lindex [find_timing_paths -path_delay min -to $end_pin -scenes $scenes] 0] slack] >= $margin} {
      return
    }
  }
}

# Worst setup slack of the paths through a pin, over every scene
proc setup_slack_through {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -through $pin -sort_by_slack] 0]
  if {$path_end eq ""} {
    return inf
  }
  return [get_property $path_end slack]
}

# ============================================================================
# Setup behind delay cells
# ============================================================================

# Setup repair leaves delay cells alone, so a port end that routing took
# below setup_margin gets the delay cells on its path made faster one step
# at a time, LVT to SLVT, then one size down, while every hold path through
# the cell keeps hold_margin in the mode. Only the mode's own hold is kept:
# on these paths the scan shift mode times the spine inputs' data pins,
# whose window is narrower than the functional one.
proc speed_hold_cells {mode setup_margin hold_margin} {
  set main_scenes [mode_scenes $mode]
  set faster 0
  foreach path_end [find_timing_paths -path_delay max -scenes $main_scenes -slack_max $setup_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set end_pin [get_property $path_end endpoint]
    foreach point [lreverse [get_property $path_end points]] {
      if {[get_property [lindex [find_timing_paths -path_delay max -to $end_pin -scenes $main_scenes] 0] slack] >= $setup_margin} {
        break
      }
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_full_name [$pin instance]]
      set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
      if {[regexp {^(HB\dxp67_ASAP7_75t_)L$} $master -> stem]} {
        set step ${stem}SL
      } elseif {[regexp {^HB(\d)(xp67_ASAP7_75t_SL)$} $master -> size tail] && $size > 1} {
        set step HB[expr {$size - 1}]$tail
      } else {
        continue
      }
      replace_cell [get_cells $cell] $step
      if {[hold_through $pin $mode] >= $hold_margin} {
        incr faster
      } else {
        replace_cell [get_cells $cell] $master
      }
    }
  }
  puts "hold: $faster delay cells made faster for setup"
}

# Worst hold slack of the paths through a pin in one mode
proc hold_through {pin mode} {
  set path_end [lindex [find_timing_paths -path_delay min -through $pin -scenes [mode_scenes $mode] -sort_by_slack] 0]
  if {$path_end eq ""} {
    return inf
  }
  return [get_property $path_end slack]
}
