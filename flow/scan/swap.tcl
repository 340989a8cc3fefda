# ----------------------------------------------------------------------------
# swap.tcl : replace plain flops by their scan twins
# ----------------------------------------------------------------------------

# plain master prefix  scan master prefix
set scan_twins {
  DFFHQNx SDFHx
  DFFLQNx SDFLx
}

proc scan_twin_of {master_name} {
  global scan_twins
  foreach {plain scan} $scan_twins {
    if {[string match ${plain}* $master_name]} {
      return [string map [list $plain $scan] $master_name]
    }
  }
  return ""
}

proc excluded_from_scan {inst_name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# Lists {instance twin_master} for every flop that gets a scan twin.
proc scan_swap_plan {exclude_patterns} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set plan  {}
  foreach inst [$block getInsts] {
    set twin_name [scan_twin_of [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }
    if {[excluded_from_scan [$inst getName] $exclude_patterns]} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan master $twin_name is not in the libraries"
    }
    lappend plan $inst $twin
  }
  return $plan
}

proc scan_swap_area_gain {plan} {
  set gain 0.0
  foreach {inst twin} $plan {
    set master [$inst getMaster]
    set gain [expr {$gain + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
  }
  return $gain
}

# The twin has two more pins than the flop, so the database cannot swap the
# master in place: a new instance takes over the nets and the name.
proc replace_with_twin {inst twin} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location  [$inst getLocation]
  set status    [$inst getPlacementStatus]
  set replacement [odb::dbInst_create $block $twin ${name}_scan_twin]
  odb::dbInst_destroy $inst
  $replacement rename $name
  dict for {pin net} $nets {
    set iterm [$replacement findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  if {$status ne "NONE"} {
    $replacement setLocation {*}$location
    $replacement setPlacementStatus $status
  }
}

proc swap_scan_flops {exclude_patterns report_file} {
  set plan [scan_swap_plan $exclude_patterns]
  set handle [open $report_file w]
  set swapped 0
  foreach {inst twin} $plan {
    replace_with_twin $inst $twin
    incr swapped
  }
  puts $handle "swapped $swapped"

  # flops that stay plain, with the pattern that kept them
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[scan_twin_of $master_name] eq "" && ![string match DFF* $master_name]} {
      continue
    }
    puts $handle "kept $name $master_name"
    incr kept
  }
  close $handle
  puts "scan: $swapped flops swapped, $kept kept plain"
  return $swapped
}
