# ----------------------------------------------------------------------------
# top_clocks.tcl : top clock insertion, skew and lane clock pins
# ----------------------------------------------------------------------------

# Arrivals are the mean of early and late, on the extracted layout, counted
# from the top's clock ports. The lanes are their timing views, so a lane
# counts up to its clock pins. Its registers are placed behind those pins
# by the lane's own clock report, measured on the lane's layout from the
# same pins, so each lane instance has the lane's skew, which the lane's
# check holds, and an insertion of its own, which is held here. The views
# carry no arc from clk_dsp to sout_clk, which the divider drives, so each
# forwarded clk_link is counted from the lane's sout_clk pin to its port.
# Insertion is held at the slow corner, skew at every corner.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow dpd_top setup.tcl]
set_thread_count 2

set database    [setting_from_env CLOCK_DATABASE $build_dir/final.odb]
set spef_file   [setting_from_env CLOCK_SPEF [file rootname $database].spef]
set lane_report [setting_from_env CLOCK_LANE_REPORT $lane_dir/reports/final.clocks]
set report_file [setting_from_env CLOCK_REPORT $build_dir/reports/[file rootname [file tail $database]].clocks]
set case_file   [setting_from_env CLOCK_CASE ""]

# ============================================================================
# Limits
# ============================================================================

set top_insertion_max  380.0
set lane_pin_limit     190.0
set lane_insertion_max 650.0
set link_insertion_max 765.0
set skew_limit         60.0
set level_skew_limit   120.0
set slow_corner        slow
set lane_count         8
set lane_clocks        {clk_dsp clk_link clk_scan}

# ============================================================================
# Lane figures
# ============================================================================

proc fail {message} {
  puts "top_clocks: FAIL: $message"
  exit 1
}

# Register count, earliest arrival, insertion and skew by corner and clock,
# from the lane's own report, which must hold only lines that
# lane_clocks.tcl writes
proc read_lane_report {path} {
  global corner_names lane_clocks
  if {![file exists $path]} {
    error "$path is missing"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set number {-?[0-9]+\.[0-9]}
  set register_line [string map [list NUMBER $number] \
    {^(\w+) +(clk_\w+) +dpd_lane +registers +(\d+) +earliest +(NUMBER) +insertion +(NUMBER) +skew +(NUMBER) ps$}]
  set link_line [string map [list NUMBER $number] \
    {^\w+ +clk_link leaves +[-+]NUMBER ps from the \d+ launching clk_dsp leaves$}]
  set figures [dict create]
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp $register_line $line -> corner clock count earliest insertion skew]} {
      dict set figures [list $corner $clock] [list $count $earliest $insertion $skew]
    } elseif {![regexp $link_line $line]} {
      error "$path: line not understood: $line"
    }
  }
  foreach corner [dict values $corner_names] {
    foreach clock $lane_clocks {
      if {![dict exists $figures [list $corner $clock]]} {
        error "$path has no $clock line at $corner"
      }
    }
  }
  return $figures
}

# ============================================================================
# Layout
# ============================================================================

file delete $report_file
if {[catch {
  set lane_figures [read_lane_report $lane_report]
  foreach path [list $database $spef_file $sdc_file $shift_sdc_file] {
    if {![file exists $path]} {
      error "$path is missing"
    }
  }
  read_physical_views $macro_lefs
  read_corner_views $macro_libs
  read_db $database
  read_mode func $sdc_file
  set_wire_values
  read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
  read_spef $spef_file
  if {$case_file ne ""} {
    source $case_file
  }
} message]} {
  fail $message
}

# ============================================================================
# Arrivals at pins of the lane views
# ============================================================================

# Mean of early and late arrival of a clock's rising edge at one pin or port
proc pin_arrival {pin clock scene} {
  set head "([get_name [get_clocks $clock]] ^) r "
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0} {
    error "$clock does not reach [get_full_name $pin] at $scene"
  }
  set times [string range $text [expr {$at + [string length $head]}] end]
  if {[scan $times %f:%f early late] != 2} {
    error "arrival at [get_full_name $pin] is not readable: $times"
  }
  return [expr {($early + $late) / 2.0}]
}

# ============================================================================
# Figures
# ============================================================================

set failures {}
set lines {}

proc judge {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

# One line per clock, partition and corner
proc register_line {corner clock partition count earliest insertion} {
  lappend ::lines [format "%-8s %-9s %-9s registers %5d  earliest %6.1f  insertion %6.1f  skew %5.1f ps" \
    $corner $clock $partition $count $earliest $insertion [expr {$insertion - $earliest}]]
}


if {[catch {
  set lanes [lmap inst [instances_of_master $lane_master] { $inst getName }]
  if {[llength $lanes] != $lane_count} {
    error "[llength $lanes] lane instances, $lane_count expected"
  }
  foreach corner [dict values $corner_names] {
    set slow [expr {$corner eq $slow_corner}]

    # top registers by domain
    foreach {mode clock} {func clk_dsp func clk_tlm func clk_ring shift clk_scan} {
      set_mode $mode
      set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
      set arrivals [dict values [register_arrivals $clock $scene]]
      if {[llength $arrivals] == 0} {
        error "$clock reaches no top register at $corner"
      }
      set insertion [tcl::mathfunc::max {*}$arrivals]
      set earliest  [tcl::mathfunc::min {*}$arrivals]
      if {$insertion <= 0.0} {
        error "$clock has no built tree at $corner"
      }
      register_line $corner $clock $design_name [llength $arrivals] $earliest $insertion
      set skew [expr {$insertion - $earliest}]
      judge {$skew <= $skew_limit} [format "%s skew %.1f ps at the top at %s, over %g" $clock $skew $corner $skew_limit]
      if {$clock eq "clk_dsp"} {
        set dsp_earliest  $earliest
        set dsp_insertion $insertion
        set dsp_count     [llength $arrivals]
        if {$slow} {
          judge {$insertion <= $top_insertion_max} \
            [format "clk_dsp insertion %.1f ps at %s, over %g" $insertion $corner $top_insertion_max]
        }
      }
    }

    # lane clock pins and forwarded clk_link
    set_mode func
    set pin_times {}
    foreach lane $lanes {
      set index [string range $lane [string length u_lane] end]
      set pin_time [pin_arrival [get_pins $lane/clk_dsp] clk_dsp $corner]
      set forward  [pin_arrival [get_ports sout${index}_clk] clk_link${index}_out $corner]
      dict set pin_of $lane $pin_time
      lappend pin_times $pin_time
      lappend lines [format "%-8s %-9s clock pin %6.1f ps, sout%d_clk %6.1f ps behind the lane's sout_clk" \
        $corner $lane $pin_time $index $forward]
      if {$slow} {
        judge {$pin_time <= $lane_pin_limit} \
          [format "clk_dsp reaches %s/clk_dsp after %.1f ps at %s, over %g" $lane $pin_time $corner $lane_pin_limit]
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
    lappend lines [format "%-8s lane pins  %d pins  mean %6.1f  spread %5.1f ps" \
      $corner [llength $pin_times] [mean_of $pin_times] $spread]

    # lane registers from the top's ports
    set_mode shift
    foreach lane $lanes {
      dict set scan_pin_of $lane [pin_arrival [get_pins $lane/clk_scan] clk_scan shift_$corner]
    }
    set level_earliest $dsp_earliest
    set level_insertion $dsp_insertion
    set level_count $dsp_count
    set lane_latest -1e9
    foreach clock $lane_clocks {
      lassign [dict get $lane_figures [list $corner $clock]] count earliest insertion
      set pins $pin_of
      if {$clock eq "clk_scan"} {
        set pins $scan_pin_of
      }
      foreach lane $lanes {
        set pin_time [dict get $pins $lane]
        set lane_earliest  [expr {$pin_time + $earliest}]
        set lane_insertion [expr {$pin_time + $insertion}]
        register_line $corner $clock $lane $count $lane_earliest $lane_insertion
        if {$clock eq "clk_dsp"} {
          set lane_latest     [expr {max($lane_latest, $lane_insertion)}]
          set level_earliest  [expr {min($level_earliest, $lane_earliest)}]
          set level_insertion [expr {max($level_insertion, $lane_insertion)}]
          incr level_count $count
        }
        if {$slow && $clock eq "clk_dsp"} {
          judge {$lane_insertion <= $lane_insertion_max} \
            [format "clk_dsp insertion %.1f ps in %s at %s, over %g" $lane_insertion $lane $corner $lane_insertion_max]
        }
        if {$slow && $clock eq "clk_link"} {
          judge {$lane_insertion <= $link_insertion_max} \
            [format "clk_link insertion %.1f ps in %s at %s, over %g" $lane_insertion $lane $corner $link_insertion_max]
        }
      }
    }

    # The floor of the top's registers lies the cross-level limit below
    # the latest lane register.
    if {$slow} {
      set floor [expr {$lane_latest - $level_skew_limit}]
      lappend lines [format "%-8s %-9s earliest top register %6.1f ps, floor %6.1f ps" $corner clk_dsp $dsp_earliest $floor]
      judge {$dsp_earliest >= $floor} \
        [format "clk_dsp reaches a top register after %.1f ps at %s, under the floor of %.1f" $dsp_earliest $corner $floor]
    }

    # clk_dsp across both levels
    set level_skew [expr {$level_insertion - $level_earliest}]
    register_line $corner clk_dsp levels $level_count $level_earliest $level_insertion
    judge {$level_skew <= $level_skew_limit} \
      [format "clk_dsp skew %.1f ps across the levels at %s, over %g" $level_skew $corner $level_skew_limit]
  }
} message]} {
  fail $message
}
if {[llength $lines] == 0} {
  fail "no corner was measured"
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
foreach failure $failures {
  puts "top_clocks: FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "top_clocks: PASS: insertion, skew and lane clock pins within their limits"
