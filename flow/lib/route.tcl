# ----------------------------------------------------------------------------
# route.tcl : routing, fill and routed timing procedures
# ----------------------------------------------------------------------------

# ============================================================================
# Routing
# ============================================================================

# Global routing must end without overflow; the router stops with an error
# otherwise, since -allow_congestion is not given.
proc route_globally {report} {
  global_route -congestion_report_file $report -verbose
}

proc route_in_detail {report} {
  detailed_route -output_drc $report -verbose 1
  set markers [detailed_route_num_drvs]
  puts "route: $markers violations after detailed routing"
  if {$markers > 0} {
    error "detailed routing left $markers violations, listed in $report"
  }
}

# ============================================================================
# Fill
# ============================================================================

proc fill_rows {fill_cells} {
  filler_placement $fill_cells
  global_connect
  check_placement
}

# ============================================================================
# Routed timing
# ============================================================================

# Extraction drops the router's patches, so the layout is written first.
proc extract_routed {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# Worst setup and hold of every scene, one line each
proc report_scene_slacks {report} {
  set handle [open $report w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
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
