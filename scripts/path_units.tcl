# ----------------------------------------------------------------------------
# path_units.tcl : worst setup paths of a stage, for path_units.py
# ----------------------------------------------------------------------------

# PATHS_SETUP names the level's layout settings, so that the stage loads
# with its own constraints, views and parasitic estimates.
source $::env(PATHS_SETUP)
set_thread_count 2

set stage     $::env(PATHS_STAGE)
set report    $::env(PATHS_REPORT)
set slack_max [setting_from_env PATHS_SLACK_MAX 60]
set count     [setting_from_env PATHS_COUNT 4000]

if {[catch {
  stage_load_scenes $stage
  if {$stage ne "floorplan" && $stage ne "pdn" && $stage ne "place"} {
    read_modes_behind_tree [list func $sdc_file]
  }
  set_mode func
  estimate_parasitics -placement
} message]} {
  puts "path_units: FAIL: $stage does not load: $message"
  exit 1
}

file delete $report
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max \
  -sort_by_slack -fields {fanout} -digits 1 > $report
puts "path_units: paths of $stage with slack under $slack_max ps in $report"
