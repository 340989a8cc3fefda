# ----------------------------------------------------------------------------
# insertion.tcl : lane clock insertion by mode and corner, for the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_load_scenes final
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
read_spef $build_dir/final.spef

# The top places each lane's mean register edge at its clock pin's arrival
# plus this insertion, the mean of the registers' early and late arrivals
# from the lane's clock pin: clk_dsp in func, and clk_scan in shift, which
# enters through its own port buffer and the root mux's other input.
set report $build_dir/insertion.txt
set lines {}
foreach {mode clock} {func clk_dsp shift clk_scan} {
  set_mode $mode
  foreach scene [mode_scenes $mode] {
    set arrivals [dict values [register_arrivals $clock $scene]]
    if {[llength $arrivals] < 1000} {
      error "$clock reaches [llength $arrivals] lane registers at $scene"
    }
    set corner [regsub "^${mode}_" $scene {}]
    lappend lines [format "%-6s %-8s %7.1f  %4d" $mode $corner [mean_of $arrivals] [llength $arrivals]]
  }
}
set handle [open $report w]
puts $handle "# mode  corner  insertion (ps)  registers"
puts $handle [join $lines \n]
close $handle
puts "insertion: [join $lines {; }]"
