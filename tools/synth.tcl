# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for one level at the slow corner
# ----------------------------------------------------------------------------

lassign $argv level out_dir sdc_file
set rtl_files [lrange $argv 3 end]

proc setting {name default} {
  global env
  if {[info exists env($name)] && $env($name) ne ""} {
    return $env($name)
  }
  return $default
}

file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS 4]

# ============================================================================
# Libraries
# ============================================================================
# The first file sets the units (ps, fF), so the macros' views come last.
foreach lib [setting SYNTH_LIBS ""] {
  read_liberty $lib
}
set dont_use [setting SYNTH_DONT_USE ""]
if {$dont_use ne ""} {
  set_dont_use $dont_use
}

# Leakier twins count as larger by this share, which holds the SLVT share
# of each level under its limit.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# ============================================================================
# Design
# ============================================================================
# Registers keep their names and are neither merged nor dropped as constant,
# so that the register-by-register checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackbox_options {}
foreach module [setting SYNTH_BLACKBOXES ""] {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $level {*}$blackbox_options {*}$rtl_files

# ============================================================================
# Constraints
# ============================================================================
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc_file

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $out_dir/stages

# ============================================================================
# Reports and netlist
# ============================================================================
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks > $out_dir/worst_path.txt
write_netlist $out_dir/synth.v
