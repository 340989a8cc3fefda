# ----------------------------------------------------------------------------
# pdn.tcl : dpd_top power grid from M1 to M9, reaching the lanes on M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin pdn
stage_load floorplan

connect_supplies

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_rails core
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M5 M6}

# The deck's via spacing above M6 is wider than the default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ============================================================================
# Lanes and RAMs
# ============================================================================

# The lanes' M6 pins meet the M7 straps that cross them. Each lane draws
# about 80 mA, and M7 is already at its widest strap, so over the lanes the
# straps stand four times as dense as in the core, and M8 runs at half the
# M9 pitch, to keep the M7 runs short.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master
add_pdn_stripe -grid lanes -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $lane_m7_pitch -offset $m7_strap_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid lanes -layers {M7 M8}

add_ram_grid [list $bank_master $schedule_master]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_stage
stage_save
