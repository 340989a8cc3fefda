# ----------------------------------------------------------------------------
# setup.tcl : dpd_lane layout settings of revision 3.0
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

# The files of revision 3.0 are given to the settings of release 1.0 and
# revision 2.0 as defaults of the settings that they take from the
# environment.
set rev3_repo [file normalize [file join [file dirname [info script]] .. ..]]
dict for {name path} {
  LAYOUT_BUILD      build/dpd_lane_rev3
  LAYOUT_NETLIST    build/rev3/synth/dpd_lane/synth.v
  LAYOUT_SDC        constraints/dpd_lane_rev3.func.sdc
  LAYOUT_SHIFT_SDC  constraints/dpd_lane_rev3.shift.sdc
  LAYOUT_VIEWS_SDC  constraints/dpd_lane_rev3.views.sdc
} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $rev3_repo/$path
  }
}

source [file join [file dirname [info script]] .. dpd_lane_rev2 setup.tcl]
source [file join [file dirname [info script]] recover.tcl]

# ============================================================================
# Clock tree
# ============================================================================

# Clusters of up to 64 registers a leaf. The tree builder's default, tuned
# for timing at this period, took 90 buffers where revision 2.0 had 61, and
# the lane's standard cells then missed their power goal by 0.4 mW. Its
# default slew aim of 37.5 ps at the clock pins filled the leaves to about
# 44 registers (89 buffers, 22.45 mW), so the aim is 50 ps, which fills
# them to 64.
# The root mux beside the clock pin must stay the port's one load, so the
# tree builder clones no clock gate or mux: a clone of the root mux had put
# a second cell on the port.
set clock_tree_options {-sink_clustering_size 64 -max_slew 50 -no_gate_clones}

# ============================================================================
# Repair on the routed layout
# ============================================================================

# Power recovery swaps cells in rounds of falling output slack (ps). It
# keeps this setup slack (ps) on extracted wires, less the tolerance (ps)
# for side effects of a round that it does not trace to a path.
set recover_thresholds   {150 100 70 50 35 25}
set recover_setup_margin 12
set recover_tolerance    4
