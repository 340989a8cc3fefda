# ----------------------------------------------------------------------------
# lane_clocks_late_register.tcl : one lane register clocked late
# ----------------------------------------------------------------------------

# The first scan flop on clk_dsp gets three delay cells in front of its
# clock pin, which it keeps in shift, so clk_scan is late there too.
set_mode func
set late_pin ""
foreach pin [all_registers -clock clk_dsp -edge_triggered -clock_pins] {
  if {[string match SDFH* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
    set late_pin $pin
    break
  }
}
if {$late_pin eq ""} {
  error "no scan flop on clk_dsp"
}
unset_dont_touch [get_nets -of_objects $late_pin]
foreach index {0 1 2} {
  insert_buffer -load_pins $late_pin -buffer_cell HB4xp67_ASAP7_75t_R \
    -buffer_name late_register_$index -net_name late_register_net_$index
}
estimate_parasitics -placement
