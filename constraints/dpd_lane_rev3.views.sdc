# ----------------------------------------------------------------------------
# dpd_lane_rev3.views.sdc : lane timing-view clocks of revision 3.0
# ----------------------------------------------------------------------------

# scan_mode and scan_en are left free, so that one view carries the arcs of
# clk_dsp for the top's functional mode and those of clk_scan for shift. The
# top adds its own uncertainty, derates and port drivers.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_dsp  -period 666.6 [get_ports clk_dsp]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# A clock defined at the link clock mux output stops every other clock
# there, so clk_scan gets its own copy on the same pin.
create_generated_clock -name clk_link -master_clock clk_dsp -divide_by 2 \
  -source [get_ports clk_dsp] [get_pins u_link_clock_mux.u_cell/Y]
create_generated_clock -name clk_link_scan -master_clock clk_scan -divide_by 1 -add \
  -source [get_ports clk_scan] [get_pins u_link_clock_mux.u_cell/Y]

# The root muxes pass one clock or the other, never both.
set_clock_groups -physically_exclusive -group {clk_dsp clk_link} -group {clk_scan clk_link_scan}
