# ----------------------------------------------------------------------------
# limits_cases.tcl : top window and electrical reports on bad inputs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set cases_dir  $rev3_repo/tests/cases
set report_dir $::env(LIMITS_CASES_DIR)

stage_load_scenes final
read_modes_without_windows [list func $sdc_file shift $shift_sdc_file]
set_mode func
read_spef $build_dir/final.spef

# expect_failure NAME PATTERN SCRIPT: SCRIPT must raise an error that
# matches PATTERN.
set failed 0
proc expect_failure {name pattern script} {
  global failed
  if {![catch {uplevel 1 $script} message]} {
    puts "limits_cases: FAIL: $name passed its bad input"
    set failed 1
  } elseif {![string match $pattern $message]} {
    puts "limits_cases: FAIL: $name failed for another reason: $message"
    set failed 1
  } else {
    puts "limits_cases: $name fails as expected: $message"
  }
}

# ============================================================================
# Cases
# ============================================================================

expect_failure windows "*lie outside their windows*" {
  check_lane_windows $cases_dir/lane_windows_kctl_early.toml $lane_insertion_file $report_dir/kctl_early.windows
}

expect_failure testers "*tester inputs lie outside their shift windows*" {
  check_tester_windows $cases_dir/lane_windows_scan_late.toml $lane_insertion_file $report_dir/scan_late.testers
}

expect_failure insertion "*gives no insertion at fast*" {
  set handle [open $report_dir/insertion_slow_only.txt w]
  puts $handle "func   slow       163.9  2934"
  close $handle
  check_lane_windows $lane_budget_file $report_dir/insertion_slow_only.txt $report_dir/insertion.windows
}

expect_failure electrical "*pins over their slew*" {
  source $cases_dir/electrical_tight_slew.sdc
  check_electrical $report_dir/tight_slew.electrical
}

exit $failed
