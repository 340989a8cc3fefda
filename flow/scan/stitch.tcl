# ----------------------------------------------------------------------------
# stitch.tcl : scan chains by location, with lockup latches
# ----------------------------------------------------------------------------

set lockup_master      DLLx1_ASAP7_75t_R
set port_buffer_master BUFx2_ASAP7_75t_R
set clock_pass_cells   {BUF* HB* INV* CKINV* ICG*}
set sync_first_stage   {*stage1_q*}

proc iterm_named {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# The domain of a flop is the cell or port that roots its clock net, seen
# through buffers, inverters and clock gates.
proc clock_root {inst} {
  global clock_pass_cells
  set net [[iterm_named $inst CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] > 0} {
        return [[lindex $ports 0] getName]
      }
      return [$net getName]
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    set passes 0
    foreach pattern $clock_pass_cells {
      if {[string match $pattern $master_name]} {
        set passes 1
      }
    }
    if {!$passes} {
      return [$source getName]
    }
    set input NULL
    foreach pin {A CLK} {
      set candidate [$source findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq "NULL"} {
      return [$source getName]
    }
    set net [$input getNet]
  }
  error "clock of [$inst getName] is deeper than 64 cells"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port $port_name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The scan outputs leave synthesis tied low; the tie cell goes once it
# drives nothing else.
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

proc add_lockup_latch {chain index launch_inst} {
  global lockup_master
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $lockup_master]
  set name   scan_lockup_${chain}_$index
  set latch  [odb::dbInst_create $block $master $name]
  lassign [$launch_inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [iterm_named $latch CLK] connect [[iterm_named $launch_inst CLK] getNet]
  return $latch
}

# A chain that ends on a flop which already drives a port gets a buffer, so
# that no net carries two ports.
proc add_port_buffer {chain last_inst net} {
  global port_buffer_master
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] scan_out_buffer_$chain]
  lassign [$last_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [iterm_named $buffer A] connect $net
  return [output_net [iterm_named $buffer Y] scan_out_net_$chain]
}

# ============================================================================
# Chain order
# ============================================================================

proc port_point {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port $port_name is missing"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The die edge nearest to the scan pins
proc pin_edge {points} {
  set die [[ord::get_db_block] getDieArea]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                 south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best west
  foreach {edge gap} $gaps {
    if {$gap < [dict get $gaps $best]} {
      set best $edge
    }
  }
  return $best
}

# A point as {depth along}: its distance from the pin edge and its place
# along that edge.
proc edge_frame {edge point} {
  set die [[ord::get_db_block] getDieArea]
  lassign $point x y
  switch $edge {
    west    { return [list [expr {$x - [$die xMin]}] $y] }
    east    { return [list [expr {[$die xMax] - $x}] $y] }
    south   { return [list [expr {$y - [$die yMin]}] $x] }
    default { return [list [expr {[$die yMax] - $y}] $x] }
  }
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The flop nearest to a point, among candidates that no filter pattern names
proc nearest_flop {point candidates avoid} {
  set best NULL
  set best_distance inf
  foreach inst $candidates {
    if {[excluded_from_scan [$inst getName] $avoid]} {
      continue
    }
    set distance [manhattan $point [inst_point $inst]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no flop is left to start or end a chain near [lmap value $point { expr {$value / 1000.0} }]"
  }
  return $best
}

# Serpentine over columns of the given width, counted away from the pin edge
proc serpentine_from_edge {flops edge column_width} {
  set column_dbu [dbu $column_width]
  set keyed {}
  foreach inst $flops {
    lassign [edge_frame $edge [inst_point $inst]] depth along
    set column [expr {int($depth) / $column_dbu}]
    set key_along [expr {$column % 2 ? -$along : $along}]
    lappend keyed [list $column $key_along [$inst getName] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

# A band runs away from the pin edge in the half on the scan input's side
# and comes back in the other, so that it begins and ends at that edge.
# Flops of other domains go between the two halves, each domain in one
# piece, so that the band changes domain as seldom as it can and ends in the
# main one.
proc band_order {members domain_of main edge column_width outbound_high} {
  set main_members {}
  set others [dict create]
  foreach inst $members {
    set root [dict get $domain_of [$inst getName]]
    if {$root eq $main} {
      lappend main_members $inst
    } else {
      dict lappend others $root $inst
    }
  }
  set alongs [lsort -real [lmap inst $main_members { lindex [edge_frame $edge [inst_point $inst]] 1 }]]
  set middle [expr {[llength $alongs] ? [lindex $alongs [expr {[llength $alongs] / 2}]] : 0}]
  set out_half {}
  set back_half {}
  foreach inst $main_members {
    set along [lindex [edge_frame $edge [inst_point $inst]] 1]
    if {($along >= $middle) == $outbound_high} {
      lappend out_half $inst
    } else {
      lappend back_half $inst
    }
  }
  set order [serpentine_from_edge $out_half $edge $column_width]
  foreach root [lsort [dict keys $others]] {
    lappend order {*}[lreverse [serpentine_from_edge [dict get $others $root] $edge $column_width]]
  }
  lappend order {*}[lreverse [serpentine_from_edge $back_half $edge $column_width]]
  return $order
}

# ============================================================================
# Chains
# ============================================================================

# Each chain starts on the main-domain flop nearest its scan input and ends
# on the one nearest its scan output, which is never a synchronizer's first
# stage. Between them it takes a band of the flops, stacked along the pin
# edge in the order of the chains' pins.
proc stitch_scan_chains {chain_count in_pattern out_pattern enable_port column_width report_file} {
  global sync_first_stage
  set flops [scan_flops]
  if {[llength $flops] < 2 * $chain_count} {
    error "[llength $flops] scan flops are too few for $chain_count chains"
  }

  # domains, the largest being the main one
  set domains [dict create]
  set domain_of [dict create]
  foreach inst $flops {
    set root [clock_root $inst]
    dict lappend domains $root $inst
    dict set domain_of [$inst getName] $root
  }
  set main ""
  dict for {root members} $domains {
    if {$main eq "" || [llength $members] > [llength [dict get $domains $main]]} {
      set main $root
    }
  }

  # pins and their edge
  set in_points  {}
  set out_points {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend in_points  [port_point [format $in_pattern $chain]]
    lappend out_points [port_point [format $out_pattern $chain]]
  }
  set edge [pin_edge [concat $in_points $out_points]]

  # first and last flops beside the pins
  set free [dict create]
  foreach inst [dict get $domains $main] {
    dict set free [$inst getName] $inst
  }
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [nearest_flop [lindex $in_points $chain] [dict values $free] {}]
    dict unset free [$head getName]
    lappend heads $head
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tail [nearest_flop [lindex $out_points $chain] [dict values $free] $sync_first_stage]
    dict unset free [$tail getName]
    lappend tails $tail
  }
  set ends [dict create]
  foreach inst [concat $heads $tails] {
    dict set ends [$inst getName] 1
  }

  # chains of equal length, the first ones one longer where needed
  set total  [llength $flops]
  set base   [expr {$total / $chain_count}]
  set extra  [expr {$total % $chain_count}]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
  }

  # bands along the pin edge, handed out in the order of the chains' pins
  set keyed {}
  foreach inst $flops {
    if {![dict exists $ends [$inst getName]]} {
      lappend keyed [list [lindex [edge_frame $edge [inst_point $inst]] 1] [$inst getName] $inst]
    }
  }
  set band_flops [lmap entry [lsort -real -decreasing -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
  set pin_keys {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set along [expr {([lindex [edge_frame $edge [lindex $in_points $chain]] 1] \
                    + [lindex [edge_frame $edge [lindex $out_points $chain]] 1]) / 2.0}]
    lappend pin_keys [list $along $chain]
  }
  set bands [dict create]
  set start 0
  foreach entry [lsort -real -decreasing -index 0 [lsort -integer -index 1 $pin_keys]] {
    set chain [lindex $entry 1]
    set size  [expr {[lindex $lengths $chain] - 2}]
    dict set bands $chain [lrange $band_flops $start [expr {$start + $size - 1}]]
    set start [expr {$start + $size}]
  }

  # enable
  set enable_net [port_net $enable_port]
  foreach inst $flops {
    [iterm_named $inst SE] connect $enable_net
  }

  set handle [open $report_file w]
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [lindex $heads $chain]
    set tail [lindex $tails $chain]
    set outbound_high [expr {[lindex [edge_frame $edge [lindex $in_points $chain]] 1] \
                             >= [lindex [edge_frame $edge [lindex $out_points $chain]] 1]}]
    set members [concat [list $head] \
      [band_order [dict get $bands $chain] $domain_of $main $edge $column_width $outbound_high] [list $tail]]

    set previous_net [port_net [format $in_pattern $chain]]
    set previous_inst NULL
    set index 0
    foreach inst $members {
      if {$previous_inst ne "NULL" && [dict get $domain_of [$previous_inst getName]] ne [dict get $domain_of [$inst getName]]} {
        set latch [add_lockup_latch $chain $index $previous_inst]
        [iterm_named $latch D] connect $previous_net
        set previous_net [output_net [iterm_named $latch Q] scan_lockup_net_${chain}_$index]
        incr lockups
      }
      [iterm_named $inst SI] connect $previous_net
      set previous_net [output_net [iterm_named $inst QN] scan_net_${chain}_$index]
      set previous_inst $inst
      incr index
    }

    set out_bterm [[ord::get_db_block] findBTerm [format $out_pattern $chain]]
    release_port $out_bterm
    if {[llength [$previous_net getBTerms]] > 0} {
      set previous_net [add_port_buffer $chain $previous_inst $previous_net]
    }
    $out_bterm connect $previous_net
    puts $handle [format "chain %d length %d head %.1f um tail %.1f um" $chain [llength $members] \
      [expr {[manhattan [lindex $in_points $chain] [inst_point $head]] / 1000.0}] \
      [expr {[manhattan [lindex $out_points $chain] [inst_point $tail]] / 1000.0}]]
  }
  puts $handle "edge $edge"
  puts $handle "lockups $lockups"
  dict for {root members} $domains {
    puts $handle "domain $root flops [llength $members]"
  }
  close $handle
  puts "scan: [llength $flops] flops in $chain_count chains from the $edge edge, $lockups lockup latches"
}

# ============================================================================
# Scan enable tree
# ============================================================================

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders pins by serpentine over columns, as the chains are.
proc serpentine_pins {iterms column_width} {
  set column_dbu [dbu $column_width]
  set keyed {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set column [expr {$x / $column_dbu}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $iterm]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The enable is constant in the functional mode, where repair would buffer it
# for slew alone, as a long string. This tree drives at most fanout pins a
# buffer, grouped along the serpentine, and repair keeps it.
proc buffer_scan_enable {enable_port buffer_master fanout column_width} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set root   [port_net $enable_port]
  set loads  [$root getITerms]
  set level  0
  set buffers 0
  set names  {}
  while {[llength $loads] > $fanout} {
    set inputs {}
    set ordered [serpentine_pins $loads [expr {$column_width * ($level + 1)}]]
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set name  scan_en_buffer_${level}_[expr {$first / $fanout}]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [iterm_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [iterm_named $buffer Y] connect $net
      set input [iterm_named $buffer A]
      $input connect $root
      lappend inputs $input
      lappend names $name
      incr buffers
    }
    set loads $inputs
    incr level
  }
  if {$buffers > 0} {
    set_dont_touch [get_cells $names]
  }
  puts "scan: enable tree of $buffers buffers in $level levels"
  return $buffers
}
