# ----------------------------------------------------------------------------
# top_clocks_late_registers.tcl : one top register per domain clocked late
# ----------------------------------------------------------------------------

# The first scan flop of each domain gets three delay cells in front of its
# clock pin, which it keeps in shift, so clk_scan is late there too.
set_mode func
foreach clock {clk_dsp clk_tlm clk_ring} {
  set late_pin ""
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match SDFH* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
      set late_pin $pin
      break
    }
  }
  if {$late_pin eq ""} {
    error "no scan flop on $clock"
  }
  unset_dont_touch [get_nets -of_objects $late_pin]
  foreach index {0 1 2} {
    insert_buffer -load_pins $late_pin -buffer_cell HB4xp67_ASAP7_75t_R \
      -buffer_name late_${clock}_$index -net_name late_${clock}_net_$index
  }
}
estimate_parasitics -placement
