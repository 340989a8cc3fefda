# ----------------------------------------------------------------------------
# patch_lib.tcl : procedures of a functional ECO on a routed layout
# ----------------------------------------------------------------------------

# ============================================================================
# Loading the release
# ============================================================================

proc load_release {} {
  global release_dir macro_lefs macro_libs sdc_file
  set database $release_dir/final.odb
  if {![file exists $database]} {
    error "the released layout $database is missing"
  }
  read_physical_views $macro_lefs
  read_corner_views $macro_libs
  read_db $database
  read_mode func $sdc_file
  set_wire_values
}

# ============================================================================
# Registers of the release
# ============================================================================

# Registers are found by their RTL name, the part of the cell name ahead of
# the suffix that synthesis appends, without the escapes of its brackets.
proc index_registers {} {
  global register_cells
  set register_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set cut  [string last {$} $name]
    if {$cut > 0} {
      set register [string map {"\\\[" "\[" "\\\]" "\]"} [string range $name 0 [expr {$cut - 1}]]]
      dict set register_cells $register $inst
    }
  }
}

proc register_cell {name} {
  global register_cells
  if {![dict exists $register_cells $name]} {
    error "register $name is not in the released layout"
  }
  return [dict get $register_cells $name]
}

# The scan flops have only QN, so a register's net carries its complement.
proc register_complement {name} {
  set net [[[register_cell $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name drives nothing"
  }
  return [$net getName]
}

# ============================================================================
# Cells and nets
# ============================================================================

# A signal is an existing net, or a new one when it carries the prefix. A
# new net takes the suffix _net, since a netlist cannot give a cell and a
# net one name.
proc signal_net {name} {
  global eco_prefix
  set block [ord::get_db_block]
  if {![string match ${eco_prefix}* $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is not in the released layout"
    }
    return $net
  }
  set net [$block findNet ${name}_net]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
  }
  return $net
}

# add_cell NAME MASTER PIN SIGNAL ...
proc add_cell {name master args} {
  global new_cells
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "cell $master is not in the library"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  foreach {pin signal} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect [signal_net $signal]
  }
  lappend new_cells $inst
  return $inst
}

# A pin of a released cell moves to a new net.
proc move_pin {inst_name pin signal} {
  global touched_nets
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [signal_net $signal]
}

# Clock and scan-enable nets of the release are kept from repair, and are
# opened only for the connection.
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc pin_net_name {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$net getName]
}

# ============================================================================
# Adder carries
# ============================================================================

# Cells that pass a signal on, with the inversion that each adds
proc passes_signal {master_name} {
  foreach {pattern inverts} {BUF* 0 HB* 0 INV* 1} {
    if {[string match $pattern $master_name]} {
      return [list 1 $inverts]
    }
  }
  return {0 0}
}

# Full adders that a register's complement reaches through buffers and
# inverters, each with the parity of the inversions on the way
proc adders_reached {register} {
  set found [dict create]
  set queue [list [list [register_complement $register] 1]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net_name complement
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match FAx1* $master] && [[$iterm getMTerm] getName] in {A B}} {
        dict set found [$inst getName] $complement
        continue
      }
      lassign [passes_signal $master] passes inverts
      if {$passes} {
        lappend queue [list [pin_net_name $inst Y] [expr {$complement ^ $inverts}]]
      }
    }
  }
  return $found
}

# The carry into bit 13 of the field adder is the carry out of the full
# adder of bit 12. A full adder is self-dual, so its CON gives the true
# carry when its inputs are complements. Returns {net inverted}.
proc sign_carry {field_register value_register} {
  set field_adders [adders_reached $field_register]
  set value_adders [adders_reached $value_register]
  set common {}
  dict for {name complement} $field_adders {
    if {[dict exists $value_adders $name] && [dict get $value_adders $name] == $complement} {
      lappend common $name $complement
    }
  }
  if {[llength $common] != 2} {
    error "no single full adder adds $field_register and $value_register (found: $common)"
  }
  lassign $common name complement
  set adder [[ord::get_db_block] findInst $name]
  puts "eco: carry of $field_register + $value_register from $name/CON, [expr {$complement ? {true} : {inverted}}]"
  return [list [pin_net_name $adder CON] [expr {!$complement}]]
}

# ============================================================================
# Scan chains
# ============================================================================

proc is_chain_stop {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [$master findMTerm SE] ne "NULL"} {
    return 1
  }
  return [expr {$pin eq "D" && [string match scan_lockup_* [$inst getName]]}]
}

# The one chain stop that a net reaches through buffers: a scan input, a
# lockup latch or a scan-out port. Returns {kind object}.
proc chain_next {net} {
  set stops {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_chain_stop $iterm]} {
        lappend stops [list pin $iterm]
        continue
      }
      set inst [$iterm getInst]
      lassign [passes_signal [[$inst getMaster] getName]] passes inverts
      if {$passes && !$inverts} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $stops] != 1} {
    error "a scan net reaches [llength $stops] chain stops"
  }
  return [lindex $stops 0]
}

# The stops of a chain, in order: each a {instance pin} of its scan input
proc chain_stops {chain} {
  global scan_in_pattern
  set block [ord::get_db_block]
  set net   [[$block findBTerm [format $scan_in_pattern $chain]] getNet]
  set stops {}
  for {set count 0} {$count < 100000} {incr count} {
    lassign [chain_next $net] kind object
    if {$kind eq "port"} {
      return $stops
    }
    set inst [$object getInst]
    lappend stops [list $inst $object]
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set net [[$inst findITerm $output] getNet]
  }
  error "chain $chain does not end"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc flop_root {inst} {
  global flop_roots
  set name [$inst getName]
  if {![info exists flop_roots($name)]} {
    set flop_roots($name) [clock_root $inst]
  }
  return $flop_roots($name)
}

# The link of a chain where a flop at a point adds the least wire: between
# two flops of one clock root, neither a lockup latch. Returns {cost index}.
proc cheapest_link {stops point root} {
  set best {inf -1}
  for {set index 0} {$index + 1 < [llength $stops]} {incr index} {
    set from [lindex $stops $index 0]
    set to   [lindex $stops [expr {$index + 1}] 0]
    if {[string match scan_lockup_* [$from getName]] || [string match scan_lockup_* [$to getName]]} {
      continue
    }
    if {[flop_root $from] ne $root || [flop_root $to] ne $root} {
      continue
    }
    set from_point [inst_centre $from]
    set to_point   [inst_centre $to]
    set cost [expr {[distance $from_point $point] + [distance $point $to_point] - [distance $from_point $to_point]}]
    if {$cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  return $best
}

# The new flop takes the scan input of the stop after the link, and that
# stop takes the new flop's output.
proc splice_after {stops index flop} {
  set next_stop [lindex $stops [expr {$index + 1}]]
  lassign $next_stop next_inst next_iterm
  set link_net [$next_iterm getNet]
  $next_iterm disconnect
  connect_kept [$flop findITerm SI] $link_net
  connect_kept $next_iterm [[$flop findITerm QN] getNet]
  return [$next_inst getName]
}

# ============================================================================
# Clock and scan enable
# ============================================================================

# The net on a pin of the released flop nearest to a point, among flops of
# the named units
proc nearest_flop_net {point pin units} {
  global register_cells
  set best NULL
  set best_distance inf
  dict for {name inst} $register_cells {
    set unit [lindex [split $name .] 0]
    if {$unit ni $units} {
      continue
    }
    set gap [distance $point [inst_centre $inst]]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return [pin_net_name $best $pin]
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of the pins that it connects to, released
# or new, unless an anchor gives its point; clock and scan nets do not pull.
proc seed_locations {cells rounds anchors} {
  set released [dict create]
  foreach inst $cells {
    dict set released [$inst getName] 0
  }
  set points $anchors
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      if {[dict exists $anchors [$inst getName]]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[dict exists $released $name]} {
            if {![dict exists $points $name]} {
              continue
            }
            lassign [dict get $points $name] x y
          } else {
            lassign [inst_centre $neighbour] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set points [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $points [$inst getName]]} {
      error "new cell [$inst getName] connects to nothing placed"
    }
    lassign [dict get $points [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# Released cells are locked while repair and legalization run, and set back
# to their own status after. Returns the names of the cells locked.
proc lock_released_cells {} {
  set new_names [dict create]
  foreach inst [new_eco_cells] {
    dict set new_names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

proc unlock_released_cells {locked} {
  set block [ord::get_db_block]
  foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

proc legalize_new_cells {displacement} {
  set locked [lock_released_cells]
  detailed_placement -max_displacement $displacement
  unlock_released_cells $locked
}

# ============================================================================
# Routing
# ============================================================================

proc read_lines {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

proc new_eco_cells {} {
  global eco_cell_patterns
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $eco_cell_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# A net's wires go, and a pin of it is connected again, so that incremental
# global routing takes it up.
proc reroute_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is missing"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch $kept
    }
  }
}

# Router markers, less those on pins at the link's edges of the notch, which
# the release leaves as well
proc count_route_markers {total report} {
  set block       [ord::get_db_block]
  set die_box     [$block getDieArea]
  set die_notch_x [expr {[microns [$die_box xMax]] / 2.0}]
  set die_notch_y [expr {[microns [$die_box yMax]] / 2.0}]
  set handle [open $report]
  set marker_text [read $handle]
  close $handle
  set markers $total
  foreach {all sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs: net:(\S+) obstruction:\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker_text] {
    set on_east_edge  [expr {abs($x1 - $die_notch_x) < 0.005 && abs($x2 - $die_notch_x) < 0.005 && $y1 >= $die_notch_y}]
    set on_south_edge [expr {abs($y1 - $die_notch_y) < 0.005 && abs($y2 - $die_notch_y) < 0.005 && $x1 >= $die_notch_x}]
    if {($on_east_edge || $on_south_edge) && [$block findBTerm $sources] ne "NULL"} {
      incr markers -1
    }
  }
  return $markers
}

# ============================================================================
# Repair
# ============================================================================

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Cells that repair added are numbered under a prefix of the ECO's own.
proc name_new_cells {before prefix} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst rename $prefix[llength $added]
      lappend added $inst
    }
  }
  return $added
}

# Repair may change only the new cells and the nets of the change: every
# other net and every released cell is kept from it for the while. Returns
# the nets and cells that were kept already.
proc keep_released_cells {eco_nets} {
  set new_names [dict create]
  foreach inst [new_eco_cells] {
    dict set new_names [$inst getName] 1
  }
  set kept_before {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept_before $net
    } elseif {![dict exists $eco_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept_before $inst
    } elseif {![dict exists $new_names [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $kept_before
}

proc release_kept_cells {kept_before} {
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
  foreach object $kept_before {
    $object setDoNotTouch 1
  }
}

# The nets of the change and every net on a new cell
proc changed_nets {eco_nets} {
  set names $eco_nets
  foreach inst [new_eco_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}
