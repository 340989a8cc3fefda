# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro, pin and tap procedures
# ----------------------------------------------------------------------------

set site_name   asap7sc7p5t
set row_height  0.270
set tap_master  TAPCELL_ASAP7_75t_R
set pin_length  0.084

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Queries
# ============================================================================

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

# Natural order, so that u_bank10 follows u_bank9.
proc compare_instance_names {first second} {
  return [compare_natural [$first getName] [$second getName]]
}

proc compare_natural {first second} {
  set first_parts  [regexp -all -inline {\d+|\D+} $first]
  set second_parts [regexp -all -inline {\d+|\D+} $second]
  foreach a $first_parts b $second_parts {
    if {$a eq $b} {
      continue
    }
    if {[string is digit -strict $a] && [string is digit -strict $b]} {
      return [expr {$a < $b ? -1 : 1}]
    }
    return [string compare $a $b]
  }
  return 0
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set area [expr {$area + [instance_area $inst]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [instance_area $inst]}]
    }
  }
  return $area
}

# Standard-cell area of the fan-in cone of the given pins, back to the ports,
# through registers but not through macros or clock pins.
proc fanin_cone_area {iterms} {
  set seen  [dict create]
  set area  0.0
  set queue $iterms
  while {[llength $queue] > 0} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set seen $name 1
    set area [expr {$area + [instance_area $inst]}]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] ne "CLK"} {
        lappend queue $input
      }
    }
  }
  return $area
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pins_matching {inst pattern} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# ============================================================================
# Macros, rows and taps
# ============================================================================

proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Row pieces narrower than min_width are dropped, so that no cell sits in a
# short row beside a macro.
proc insert_taps {distance halo_x halo_y min_width} {
  global tap_master
  tapcell -distance $distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_width
}

# ============================================================================
# Pins
# ============================================================================

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

proc ports_except {patterns} {
  set kept [ports_matching $patterns]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni $kept} {
      lappend found $name
    }
  }
  return $found
}

# Spreads ports evenly along one straight piece of the die edge, in natural
# name order, each on the nearest track of its layer. The side names where
# the die lies (west, east, south, north), so that the inner edges of the L
# work as well as the outer ones.
proc place_ports_along {ports layer side x1 y1 x2 y2} {
  global track_table pin_length
  if {[llength $ports] == 0} {
    return
  }
  set vertical_edge [expr {$side in {west east}}]
  set pitch 0.0
  foreach {name x_offset x_pitch y_offset y_pitch} $track_table {
    if {$name eq $layer} {
      set offset [expr {$vertical_edge ? $y_offset : $x_offset}]
      set pitch  [expr {$vertical_edge ? $y_pitch : $x_pitch}]
    }
  }
  if {$pitch == 0.0} {
    error "layer $layer has no tracks"
  }
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set size  [expr {$vertical_edge ? [list $pin_length $width] : [list $width $pin_length]}]
  set inset [dict get {west 0.5 east -0.5 south 0.5 north -0.5} $side]
  set ordered [lsort -command compare_natural $ports]
  set count [llength $ordered]
  set length [expr {hypot($x2 - $x1, $y2 - $y1)}]
  if {$length / $count < 2 * $pitch} {
    error "[lindex $ordered 0] and [expr {$count - 1}] more ports do not fit on $length um"
  }
  set index 0
  foreach port $ordered {
    set share [expr {($index + 0.5) / $count}]
    set x [expr {$x1 + $share * ($x2 - $x1)}]
    set y [expr {$y1 + $share * ($y2 - $y1)}]
    if {$vertical_edge} {
      set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
      set x [expr {$x1 + $inset * $pin_length}]
    } else {
      set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
      set y [expr {$y1 + $inset * $pin_length}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

proc bus_ports {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}
