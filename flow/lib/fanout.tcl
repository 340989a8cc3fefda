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
