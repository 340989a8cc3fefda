# ----------------------------------------------------------------------------
# pdn.tcl : dpd_lane power grid up to its M6 pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin pdn
stage_load floorplan

connect_supplies

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_rails core
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Gain RAMs
# ============================================================================

add_ram_grid $gain_ram_master

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_stage
stage_save
