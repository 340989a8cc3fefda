# ----------------------------------------------------------------------------
# lane_clocks.tcl : lane clock insertion, skew and link match
# ----------------------------------------------------------------------------

# Arrivals are the mean of early and late, on the extracted layout, counted
# from the lane's clock pins. The clk_dsp insertion is held at the slow
# corner, skew and the link match at every corner. clk_link is held only to
# its launching leaves, since it starts behind the divider. The top's clock
# check adds its own arrival at each lane's pins to this report's lines.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow dpd_lane setup.tcl]
set_thread_count 2

set stage       [setting_from_env LAYOUT_STAGE final]
set database    [setting_from_env CLOCK_DATABASE $build_dir/$stage.odb]
set spef_file   [setting_from_env CLOCK_SPEF [file rootname $database].spef]
set report_file [setting_from_env CLOCK_REPORT $build_dir/reports/$stage.clocks]
set case_file   [setting_from_env CLOCK_CASE ""]

# ============================================================================
# Limits
# ============================================================================

set insertion_limit 220.0
set skew_limit      60.0
set match_limit     20.0
set slow_corner     slow

# ============================================================================
# Layout
# ============================================================================

proc fail {message} {
  puts "lane_clocks: FAIL: $message"
  exit 1
}

file delete $report_file
if {[catch {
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
# Figures
# ============================================================================

# One line per clock and corner, as the top's check reads it
proc register_line {corner clock arrivals} {
  global design_name
  set insertion [tcl::mathfunc::max {*}$arrivals]
  set earliest  [tcl::mathfunc::min {*}$arrivals]
  set line [format "%-8s %-9s %-9s registers %5d  earliest %6.1f  insertion %6.1f  skew %5.1f ps" \
    $corner $clock $design_name [llength $arrivals] $earliest $insertion [expr {$insertion - $earliest}]]
  return [list $line $insertion [expr {$insertion - $earliest}]]
}

set failures {}
set lines {}
if {[catch {
  set_mode func
  set launch_pins [transfer_launch_pins clk_dsp clk_link]
  foreach corner [dict values $corner_names] {

    # functional domains
    set_mode func
    foreach clock {clk_dsp clk_link} {
      set arrivals [dict values [register_arrivals $clock $corner]]
      if {[llength $arrivals] == 0} {
        error "$clock reaches no register at $corner"
      }
      if {[tcl::mathfunc::max {*}$arrivals] <= 0.0} {
        error "$clock has no built tree at $corner"
      }
      lassign [register_line $corner $clock $arrivals] line insertion skew
      lappend lines $line
      if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps at %s, over %g" $clock $skew $corner $skew_limit]
      }
      if {$clock eq "clk_dsp" && $corner eq $slow_corner && $insertion > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps at %s, over %g" $clock $insertion $corner $insertion_limit]
      }
    }
    set launch  [mean_of [dict values [register_arrivals clk_dsp $corner $launch_pins]]]
    set capture [mean_of [dict values [register_arrivals clk_link $corner]]]
    set offset  [expr {$capture - $launch}]
    lappend lines [format "%-8s clk_link leaves %+6.1f ps from the %d launching clk_dsp leaves" \
      $corner $offset [llength $launch_pins]]
    if {abs($offset) > $match_limit} {
      lappend failures [format "clk_link leaves %+.1f ps from the launching leaves at %s, over %g" \
        $offset $corner $match_limit]
    }

    # scan shift
    set_mode shift
    set arrivals [dict values [register_arrivals clk_scan shift_$corner]]
    if {[llength $arrivals] == 0} {
      error "clk_scan reaches no register at $corner"
    }
    if {[tcl::mathfunc::max {*}$arrivals] <= 0.0} {
      error "clk_scan has no built tree at $corner"
    }
    lassign [register_line $corner clk_scan $arrivals] line insertion skew
    lappend lines $line
    if {$skew > $skew_limit} {
      lappend failures [format "clk_scan skew %.1f ps at %s, over %g" $skew $corner $skew_limit]
    }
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
  puts "lane_clocks: FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "lane_clocks: PASS: insertion, skew and link match within their limits"
