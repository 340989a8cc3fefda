# ----------------------------------------------------------------------------
# lane_clocks.tcl : lane clock insertion, skew and link match
# ----------------------------------------------------------------------------

# Arrivals are the mean of early and late, on the extracted layout, counted
# from the lane's clock pin. The clk_dsp insertion is held at the slow
# corner, skew and the link match at every corner. clk_link is held only to
# its launching leaves, since it starts behind the divider.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow dpd_lane setup.tcl]
set_thread_count $layout_threads

set stage       [setting_from_env LAYOUT_STAGE final]
set spef_file   $build_dir/$stage.spef
set report_file [setting_from_env CLOCK_REPORT $build_dir/reports/$stage.clocks]
set case_file   [setting_from_env CLOCK_CASE ""]

# ============================================================================
# Limits
# ============================================================================

set insertion_limit 220.0
set skew_limit      60.0
set match_limit     20.0
set slow_scene      slow

# ============================================================================
# Layout
# ============================================================================

proc fail {message} {
  puts "lane_clocks: FAIL: $message"
  exit 1
}

if {[catch {
  foreach path [list $build_dir/$stage.odb $spef_file] {
    if {![file exists $path]} {
      error "$path is missing"
    }
  }
  stage_load_scenes $stage
  read_modes_behind_tree [list func $sdc_file]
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

set failures {}
set lines {}
if {[catch {
  set launch_pins [transfer_launch_pins clk_dsp clk_link]
  foreach scene [mode_scenes func] {
    foreach clock {clk_dsp clk_link} {
      set arrivals [dict values [register_arrivals $clock $scene]]
      if {[llength $arrivals] == 0} {
        error "$clock reaches no register at $scene"
      }
      if {[tcl::mathfunc::max {*}$arrivals] <= 0.0} {
        error "$clock has no built tree at $scene"
      }
      set insertion [tcl::mathfunc::max {*}$arrivals]
      set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
      lappend lines [format "%-8s %-8s registers %5d  mean %6.1f  insertion %6.1f  skew %5.1f ps" \
        $scene $clock [llength $arrivals] [mean_of $arrivals] $insertion $skew]
      if {$skew > $skew_limit} {
        lappend failures "$clock skew $skew ps at $scene, over $skew_limit"
      }
      if {$clock eq "clk_dsp" && $scene eq $slow_scene && $insertion > $insertion_limit} {
        lappend failures "$clock insertion $insertion ps at $scene, over $insertion_limit"
      }
    }
    set launch  [mean_of [dict values [register_arrivals clk_dsp $scene $launch_pins]]]
    set capture [mean_of [dict values [register_arrivals clk_link $scene]]]
    set offset  [expr {$capture - $launch}]
    lappend lines [format "%-8s clk_link leaves %+6.1f ps from the %d launching clk_dsp leaves" \
      $scene $offset [llength $launch_pins]]
    if {abs($offset) > $match_limit} {
      lappend failures "clk_link leaves $offset ps from the launching leaves at $scene, over $match_limit"
    }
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
  puts "lane_clocks: FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "lane_clocks: PASS: insertion, skew and link match within their limits"
