# ----------------------------------------------------------------------------
# lane_clocks_late_link.tcl : clk_link made late, for the clock check
# ----------------------------------------------------------------------------

set late_net [[[[ord::get_db_block] findInst $link_clock_mux] findITerm Y] getNet]
foreach index {0 1 2} {
  insert_buffer -net [$late_net getName] -buffer_cell HB4xp67_ASAP7_75t_R \
    -buffer_name late_link_$index -net_name late_link_net_$index
}
estimate_parasitics -placement
