# ----------------------------------------------------------------------------
# pnr_hooks.tcl : layout steps that use laypnr's own commands
# ----------------------------------------------------------------------------

# Metal may reach the die's edge, where the link abuts.
proc die_edges_open {} {
  set_edge_spacing -off
}

# Setup and hold repair on extracted wires, in rounds that route the
# changed nets again and are kept only if they gain.
proc repair_on_routes {rules setup_margin hold_margin rounds} {
  repair_routed_timing -rounds $rounds -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_args {-skip_pin_swap}
}
