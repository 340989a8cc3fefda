# ----------------------------------------------------------------------------
# stitch.tcl : scan chains by location, with lockup latches
# ----------------------------------------------------------------------------

set lockup_master      DLLx1_ASAP7_75t_R
set port_buffer_master BUFx2_ASAP7_75t_R
set clock_pass_cells   {BUF* HB* INV* CKINV* ICG*}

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

# Serpentine over columns: up in even columns, down in odd ones.
proc serpentine_order {flops column_width} {
  set column_dbu [dbu $column_width]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_dbu}]
    set key_y [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key_y $x [$inst getName] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]] {
    lappend order [lindex $entry 4]
  }
  return $order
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

proc stitch_scan_chains {chain_count in_pattern out_pattern enable_port column_width report_file} {
  set flops [scan_flops]
  if {[llength $flops] == 0} {
    error "no scan flops to stitch"
  }

  # Domains go smallest first, each in serpentine order, so that every chain
  # ends in the main domain and no scan output is launched by an
  # asynchronous clock in the functional mode.
  set domains [dict create]
  foreach inst $flops {
    dict lappend domains [clock_root $inst] $inst
  }
  set sizes {}
  dict for {root members} $domains {
    lappend sizes [list $root [llength $members]]
  }
  set order {}
  set domain_of [dict create]
  foreach entry [lsort -integer -increasing -index 1 [lsort -index 0 $sizes]] {
    set root [lindex $entry 0]
    foreach inst [serpentine_order [dict get $domains $root] $column_width] {
      lappend order $inst
      dict set domain_of [$inst getName] $root
    }
  }

  # enable
  set enable_net [port_net $enable_port]
  foreach inst $flops {
    [iterm_named $inst SE] connect $enable_net
  }

  # chains of equal length, the first ones one longer where needed
  set total  [llength $order]
  set base   [expr {$total / $chain_count}]
  set extra  [expr {$total % $chain_count}]
  set handle [open $report_file w]
  set start  0
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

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
    if {$out_bterm eq "NULL"} {
      close $handle
      error "port [format $out_pattern $chain] is missing"
    }
    release_port $out_bterm
    if {[llength [$previous_net getBTerms]] > 0} {
      set previous_net [add_port_buffer $chain $previous_inst $previous_net]
    }
    $out_bterm connect $previous_net
    puts $handle "chain $chain length $length"
  }
  puts $handle "lockups $lockups"
  dict for {root members} $domains {
    puts $handle "domain $root flops [llength $members]"
  }
  close $handle
  puts "scan: [llength $flops] flops in $chain_count chains, $lockups lockup latches"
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
