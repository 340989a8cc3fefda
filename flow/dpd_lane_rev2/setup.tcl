# ----------------------------------------------------------------------------
# setup.tcl : dpd_lane layout settings of revision 2.0
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. dpd_lane setup.tcl]

# ============================================================================
# Clock gates
# ============================================================================

# The write clock of each gain RAM comes from its own gate, which joins the
# tree beside the RAM's read clock pin.
set ram_clock_pins   {rclk}
set ram_gate_pattern {g_tap*.u_gain_ram.u_write_clock_gate.u_cell}
set ram_gate_cell    ICGx5_ASAP7_75t_SL

# ============================================================================
# Floorplan
# ============================================================================

# The outline of release 1.0, so that the pins and the top's floorplan stay
set outline_width    134.784
set pin_source       [setting_from_env LAYOUT_PIN_SOURCE $repo_dir/build/dpd_lane/dpd_lane.lef]
