# ----------------------------------------------------------------------------
# stage.tcl : loading, saving and reporting of layout stages
# ----------------------------------------------------------------------------

# ============================================================================
# Settings and stages
# ============================================================================

# A setting may be overridden from the environment, as dry runs on other
# netlists do.
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stage_begin {name} {
  global stage_name stage_start build_dir
  set stage_name  $name
  set stage_start [clock milliseconds]
  file mkdir $build_dir/reports
  set_thread_count $::layout_threads
  puts "stage $name begins"
}

proc read_design_views {} {
  global macro_lefs macro_libs timing_corner
  read_physical_views $macro_lefs
  read_timing_views $timing_corner $macro_libs
}

proc read_constraints {} {
  global sdc_file
  if {![file exists $sdc_file]} {
    error "constraints $sdc_file are missing"
  }
  read_sdc $sdc_file
  set_wire_values
}

proc stage_load {stage} {
  global build_dir
  set database $build_dir/$stage.odb
  if {![file exists $database]} {
    error "stage $stage has not been run: $database is missing"
  }
  read_design_views
  read_db $database
  read_constraints
}

proc stage_save {} {
  global stage_name stage_start build_dir
  write_db  $build_dir/$stage_name.odb
  write_def $build_dir/$stage_name.def
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set handle [open $build_dir/reports/$stage_name.time w]
  puts $handle [format "%s %.1f" $stage_name $seconds]
  close $handle
  puts [format "stage %s saved after %.1f s" $stage_name $seconds]
}

# ============================================================================
# Reports
# ============================================================================

proc instance_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Hardened partitions are left out on both sides, so that a level's figure
# covers only its own area.
proc area_summary {} {
  global partition_masters
  set block          [ord::get_db_block]
  set cell_area      0.0
  set macro_area     0.0
  set tap_area       0.0
  set partition_area 0.0
  set cells          0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [instance_area $inst]
    if {[$master getName] in $partition_masters} {
      set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {[core_area_of_die] - $partition_area}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area \
    tap_area $tap_area core_area $core_area utilization $utilization]
}

# The database keeps the box around a polygonal core, so the core is taken
# as the die with its edges moved in by the margins.
proc core_area_of_die {} {
  global core_margin_x core_margin_y
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set scale  [[ord::get_db_block] getDbUnitsPerMicron]
  set vertical   0.0
  set horizontal 0.0
  set count      [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [point_xy [lindex $points $index]] x1 y1
    lassign [point_xy [lindex $points [expr {($index + 1) % $count}]]] x2 y2
    set vertical   [expr {$vertical + abs($y2 - $y1) / double($scale)}]
    set horizontal [expr {$horizontal + abs($x2 - $x1) / double($scale)}]
  }
  set concave [expr {($count - 4) / 2}]
  set convex  [expr {$count - $concave}]
  return [expr {[polygon_area $points] - $vertical * $core_margin_x - $horizontal * $core_margin_y
                + ($convex - $concave) * $core_margin_x * $core_margin_y}]
}

proc point_xy {point} {
  if {[llength $point] == 2} {
    return $point
  }
  return [list [$point getX] [$point getY]]
}

proc polygon_area {points} {
  set twice 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [point_xy [lindex $points $index]] x1 y1
    lassign [point_xy [lindex $points [expr {($index + 1) % $count}]]] x2 y2
    set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
  }
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {abs($twice) / 2.0 / $scale / $scale}]
}

proc report_stage {} {
  global stage_name build_dir
  set summary [area_summary]
  set handle [open $build_dir/reports/$stage_name.area w]
  dict for {key value} $summary {
    puts $handle [format "%-12s %.2f" $key $value]
  }
  close $handle
  puts [format "utilization %.1f%%, %d cells" [dict get $summary utilization] [dict get $summary cells]]
}

proc report_timing_summary {} {
  global stage_name build_dir
  set report $build_dir/reports/$stage_name.timing
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set handle [open $report w]
  puts $handle [format "wns_ps %.1f" [expr {min(0.0, $worst)}]]
  puts $handle [format "tns_ps %.1f" $total]
  close $handle
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report.paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv
  puts [format "worst setup slack %.1f ps, total %.1f ps" $worst $total]
}
