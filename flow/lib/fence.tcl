# ----------------------------------------------------------------------------
# fence.tcl : placement regions for groups of registers
# ----------------------------------------------------------------------------

# Patterns are matched against names without the database's escapes, as
# u_store.bank_data_q\[3\]* for u_store.bank_data_q\\[3\\]\\[0\\]$_DFFE_PP_.
proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The placer keeps the members inside the boxes and every other cell out.
proc fence_instances {name boxes patterns} {
  set block   [ord::get_db_block]
  set members [instances_matching $patterns]
  if {[llength $members] == 0} {
    error "fence $name: no instance matches [lindex $patterns 0]"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  return [llength $members]
}
