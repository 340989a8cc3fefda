# ----------------------------------------------------------------------------
# insertion.tcl : lane clk_dsp insertion by corner, for the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_load_scenes final
read_modes_behind_tree [list func $sdc_file]
set_mode func
read_spef $build_dir/final.spef

# The top places each lane's mean register edge at its clock pin's arrival
# plus this insertion, the mean of the registers' early and late arrivals
# from the lane's clock pin.
set report $build_dir/insertion.txt
set lines {}
foreach scene [mode_scenes func] {
  set arrivals [dict values [register_arrivals clk_dsp $scene]]
  if {[llength $arrivals] < 1000} {
    error "clk_dsp reaches [llength $arrivals] lane registers at $scene"
  }
  set corner [regsub {^func_} $scene {}]
  lappend lines [format "%-8s %7.1f  %4d" $corner [mean_of $arrivals] [llength $arrivals]]
}
set handle [open $report w]
puts $handle "# corner  insertion (ps)  registers"
puts $handle [join $lines \n]
close $handle
puts "insertion: [join $lines {; }]"
