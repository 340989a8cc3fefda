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
source [file join [file dirname [info script]] .. dpd_lane_rev3 recover.tcl]

# ============================================================================
# Clock tree
# ============================================================================

# The root mux of the top's registers takes its clock this many buffer
# levels above the lane tap nearest to it.
set root_tap_levels_up 1

# The bank output gates and their copies take the tree buffer whose arrival
# plus this delay (ps at SS, the gate and its leaf wire) is nearest the
# registers' mean.
set retapped_gate_patterns {u_store.g_bank_output*.u_bank_output_clock_gate.u_cell*}
set retapped_gate_delay    45

# ============================================================================
# Repair on the routed layout
# ============================================================================

# Power recovery swaps cells in rounds of falling output slack (ps). It
# keeps this setup slack (ps) on extracted wires, less the tolerance (ps)
# for side effects of a round that it does not trace to a path.
set recover_thresholds   {150 100 70 50}
set recover_setup_margin 20
set recover_tolerance    4
