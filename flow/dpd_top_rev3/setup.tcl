# ----------------------------------------------------------------------------
# setup.tcl : dpd_top layout settings of revision 3.0
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

# The files of revision 3.0 are given to the settings of release 1.0 and
# revision 2.0 as defaults of the settings that they take from the
# environment.
set rev3_repo [file normalize [file join [file dirname [info script]] .. ..]]
dict for {name path} {
  LAYOUT_BUILD      build/dpd_top_rev3
  LAYOUT_NETLIST    build/rev3/synth/dpd_top/synth.v
  LAYOUT_SDC        constraints/dpd_top_rev3.func.sdc
  LAYOUT_SHIFT_SDC  constraints/dpd_top_rev3.shift.sdc
  LAYOUT_LANE       build/dpd_lane_rev3
} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $rev3_repo/$path
  }
}

source [file join [file dirname [info script]] .. dpd_top_rev2 setup.tcl]
