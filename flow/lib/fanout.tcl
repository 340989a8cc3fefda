# ----------------------------------------------------------------------------
# fanout.tcl : buffer trees for static nets by region
# ----------------------------------------------------------------------------

proc load_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc load_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A buffer drives one group of loads from the group's centre. A group with
# more than fanout loads, or wider than span (x and y summed, in microns),
# is halved across its longer side, and each half gets a buffer of its own.
# Returns the input pin of the group's buffer.
proc buffer_region {iterms master fanout span prefix} {
  global region_buffer_names
  set block [ord::get_db_block]
  lassign [load_box $iterms] x1 y1 x2 y2
  set width  [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  if {[llength $iterms] <= $fanout && $width + $height <= [dbu $span]} {
    set loads $iterms
  } else {
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $iterms { list [lindex [iterm_location $iterm] $axis] $iterm }]
    set ordered [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set half [expr {[llength $ordered] / 2}]
    set loads [list [buffer_region [lrange $ordered 0 [expr {$half - 1}]] $master $fanout $span $prefix] \
                    [buffer_region [lrange $ordered $half end] $master $fanout $span $prefix]]
  }

  set name   ${prefix}_[llength $region_buffer_names]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [iterm_named $buffer Y] connect $net
  lassign [load_centre $loads] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend region_buffer_names $name
  return [iterm_named $buffer A]
}

# The port drives the root of the tree from beside its pin. The buffers are
# dont_touch, since repair leaves nets under case analysis alone anyway.
proc buffer_static_net {port_name master fanout span prefix} {
  global region_buffer_names
  set region_buffer_names {}
  set block [ord::get_db_block]
  set root  [port_net $port_name]
  set cell  [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "buffer master $master is missing"
  }
  set loads [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  set top   [buffer_region $loads $cell $fanout $span $prefix]
  $top connect $root
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  [$top getInst] setLocation [$pin_box xMin] [$pin_box yMin]
  set_dont_touch [get_cells $region_buffer_names]
  puts "fanout: $port_name drives [llength $loads] pins through [llength $region_buffer_names] buffers"
  return [llength $region_buffer_names]
}

# A load further than reach (x and y summed, in microns) from its leaf
# buffer moves to the nearest leaf buffer of the tree.
proc move_far_loads {prefix reach} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    foreach iterm [[[iterm_named $inst Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match ${prefix}_* [[$iterm getInst] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    foreach iterm [[[iterm_named $leaf Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || [string match ${prefix}_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [iterm_location $iterm] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= [dbu $reach]} {
        continue
      }
      set nearest [nearest_instance $x $y $leaves]
      lassign [$nearest getLocation] near_x near_y
      if {$nearest ne $leaf && abs($x - $near_x) + abs($y - $near_y) < $distance} {
        $iterm disconnect
        $iterm connect [[iterm_named $nearest Y] getNet]
        incr moved
      }
    }
  }
  puts "fanout: $moved loads of ${prefix}_* moved to a nearer leaf"
}

# Every leaf buffer of a region tree goes back to the centre of its loads,
# since placement moves them with the cells around them. The buffers above
# stay where placement put them, near their port.
proc recentre_leaves {prefix} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index]} {
      lappend buffers [list $index $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $buffers] {
    set inst  [lindex $entry 1]
    set loads [lmap iterm [[[iterm_named $inst Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set leaf 1
    foreach iterm $loads {
      if {[string match ${prefix}_* [[$iterm getInst] getName]]} {
        set leaf 0
      }
    }
    if {$leaf && [llength $loads] > 0} {
      lassign [load_centre $loads] x y
      $inst setLocation $x $y
    }
  }
}

# A tree net longer than hop (x and y summed, in microns) from its driver
# to a buffer it drives gets repeaters spaced evenly along the way.
proc repeat_long_tree_nets {prefix master hop} {
  set block [ord::get_db_block]
  set cell  [[ord::get_db] findMaster $master]
  set added {}
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] from_x from_y
    foreach iterm [[[iterm_named $inst Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match ${prefix}_* [$load getName]]} {
        continue
      }
      lassign [$load getLocation] to_x to_y
      set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      set count [expr {int(ceil($distance / double([dbu $hop]))) - 1}]
      set input $iterm
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      for {set step 1} {$step <= $count} {incr step} {
        set name     ${prefix}_repeater_[llength $added]
        set repeater [odb::dbInst_create $block $cell $name]
        set net      [odb::dbNet_create $block ${name}_net]
        set upstream [$input getNet]
        $input disconnect
        $input connect $net
        [iterm_named $repeater Y] connect $net
        [iterm_named $repeater A] connect $upstream
        set fraction [expr {double($step) / ($count + 1)}]
        $repeater setLocation [expr {int($to_x + ($from_x - $to_x) * $fraction)}] \
                              [expr {int($to_y + ($from_y - $to_y) * $fraction)}]
        $repeater setPlacementStatus PLACED
        set input [iterm_named $repeater A]
        lappend added $name
      }
      $load setDoNotTouch $held
    }
  }
  if {[llength $added] > 0} {
    set_dont_touch [get_cells $added]
  }
  puts "fanout: [llength $added] repeaters on the ${prefix}_* tree"
}
