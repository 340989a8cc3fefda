# ----------------------------------------------------------------------------
# top_clocks_late_lane.tcl : lane 3 clock pin made late, for the clock check
# ----------------------------------------------------------------------------

# The tree's nets are kept from repair, so the leaf net is freed first.
unset_dont_touch [get_nets -of_objects [get_pins u_lane3/clk_dsp]]
foreach index {0 1 2} {
  insert_buffer -load_pins [get_pins u_lane3/clk_dsp] -buffer_cell HB4xp67_ASAP7_75t_R \
    -buffer_name late_pin_$index -net_name late_pin_net_$index
}
estimate_parasitics -placement
