# ----------------------------------------------------------------------------
# top_clocks.tcl : top clock insertion, skew and lane clock pins
# ----------------------------------------------------------------------------

# Arrivals are the mean of early and late, on the extracted layout, counted
# from the top's clock ports. The lanes are their timing views, so a lane
# counts up to its clock pin. The views carry no arc from clk_dsp to
# sout_clk, which the divider drives, so each forwarded clk_link is counted
# from the lane's sout_clk pin to its port; flat timing gives the whole of
# it. Insertion is held at the slow corner, skew at every corner.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow dpd_top setup.tcl]
set_thread_count 2

set database    [setting_from_env CLOCK_DATABASE $build_dir/final.odb]
set spef_file   [setting_from_env CLOCK_SPEF [file rootname $database].spef]
set report_file [setting_from_env CLOCK_REPORT $build_dir/reports/[file rootname [file tail $database]].clocks]
set case_file   [setting_from_env CLOCK_CASE ""]

# ============================================================================
# Limits
# ============================================================================

set top_insertion_min  300.0
set top_insertion_max  380.0
set lane_pin_limit     190.0
set skew_limit         60.0
set slow_scene         slow
set lane_count         8

# ============================================================================
# Layout
# ============================================================================

proc fail {message} {
  puts "top_clocks: FAIL: $message"
  exit 1
}

if {[catch {
  foreach path [list $database $spef_file] {
    if {![file exists $path]} {
      error "$path is missing"
    }
  }
  read_physical_views $macro_lefs
  read_corner_views $macro_libs
  read_db $database
  read_mode func $sdc_file
  set_wire_values
  read_modes_behind_tree [list func $sdc_file]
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
if {[catch {
  set lanes [lmap inst [instances_of_master $lane_master] { $inst getName }]
  if {[llength $lanes] != $lane_count} {
    error "[llength $lanes] lane instances, $lane_count expected"
  }
  foreach scene [mode_scenes func] {

    # top registers by domain
    foreach clock {clk_dsp clk_tlm clk_ring} {
      set arrivals [dict values [register_arrivals $clock $scene]]
      if {[llength $arrivals] == 0} {
        error "$clock reaches no register at $scene"
      }
      set insertion [tcl::mathfunc::max {*}$arrivals]
      set earliest  [tcl::mathfunc::min {*}$arrivals]
      if {$insertion <= 0.0} {
        error "$clock has no built tree at $scene"
      }
      set skew [expr {$insertion - $earliest}]
      lappend lines [format "%-8s %-9s registers %5d  earliest %6.1f  insertion %6.1f  skew %5.1f ps" \
        $scene $clock [llength $arrivals] $earliest $insertion $skew]
      if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps at %s, over %g" $clock $skew $scene $skew_limit]
      }
      if {$clock eq "clk_dsp" && $scene eq $slow_scene} {
        if {$insertion > $top_insertion_max} {
          lappend failures [format "clk_dsp insertion %.1f ps at %s, over %g" $insertion $scene $top_insertion_max]
        }
        if {$earliest < $top_insertion_min} {
          lappend failures [format "clk_dsp reaches a top register after %.1f ps at %s, under %g" \
            $earliest $scene $top_insertion_min]
        }
      }
    }

    # lane clock pins and forwarded clk_link
    set pin_times {}
    foreach lane $lanes {
      set index [string range $lane [string length u_lane] end]
      set pin_time [pin_arrival [get_pins $lane/clk_dsp] clk_dsp $scene]
      set forward  [pin_arrival [get_ports sout${index}_clk] clk_link${index}_out $scene]
      lappend pin_times $pin_time
      lappend lines [format "%-8s %-9s clock pin %6.1f ps, sout%d_clk %6.1f ps behind the lane's sout_clk" \
        $scene $lane $pin_time $index $forward]
      if {$scene eq $slow_scene && $pin_time > $lane_pin_limit} {
        lappend failures [format "clk_dsp reaches %s/clk_dsp after %.1f ps at %s, over %g" \
          $lane $pin_time $scene $lane_pin_limit]
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
    lappend lines [format "%-8s lane pins  %d pins  mean %6.1f  spread %5.1f ps" \
      $scene [llength $pin_times] [mean_of $pin_times] $spread]
  }
} message]} {
  fail $message
}
if {[llength $lines] == 0} {
  fail "no scene was measured"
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
