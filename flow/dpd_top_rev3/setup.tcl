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
source [file join [file dirname [info script]] windows.tcl]

# ============================================================================
# Floorplan
# ============================================================================

# Each of lanes 4 to 7 takes this much of the south edge (um) for its
# sample inputs, and their repeaters stand above that part of the edge in
# the channel over lane 4.
set sample_slice    12.96
set sample_repeater BUFx12f_ASAP7_75t_SL

# ============================================================================
# Clock tree
# ============================================================================

# The root mux of the top's registers takes its clock this many buffer
# levels above the lane tap nearest to it, through a chain of delay buffers
# that puts the registers' mean arrival this far (ps at SS, on placement
# estimates) after the mean arrival at the lane clock pins, within the
# tolerance (ps).
set root_tap_levels_up    2
set root_target_offset    152.0
set root_target_tolerance 4.0
set root_delay_buffer     BUFx12f_ASAP7_75t_SL
set root_delay_limit      12

# The bank output gates and their copies take the tree buffer whose arrival
# plus this delay (ps at SS, the gate and its leaf wire) is nearest the
# registers' mean.
set retapped_gate_patterns {u_store.g_bank_output*.u_bank_output_clock_gate.u_cell*}
set retapped_gate_delay    45

# ============================================================================
# Test enables
# ============================================================================

# scan_mode reaches every clock gate and gate copy through a tree built
# once the copies stand: a BUFx4 leaf drives at most 8 test enables within
# 60 um (x and y summed), and a repeater breaks each tree wire of more than
# 80 um.
set test_enable_port     scan_mode
set test_enable_buffer   BUFx4_ASAP7_75t_R
set test_enable_fanout   8
set test_enable_span     60
set test_enable_hop      80
set test_input_ports     {scan_mode scan_en}

# ============================================================================
# Lane windows
# ============================================================================

# The lane's port budgets and its mean insertion at each corner. The flow
# bounds each windowed lane input to its window less a margin (ps). The
# late margin is the wider, because the lane's view leaves out the lane's
# own wire from the pin to its loads: on the layout of sign-off run 99,
# flat timing read the latest inputs 17 to 23 ps later at SS than the top
# did through the view, and the earliest 4 to 7 ps later at FF.
set lane_budget_file     $rev3_repo/signoff/dpd_lane_rev3.timing.toml
set lane_insertion_file  $::env(LAYOUT_LANE)/insertion.txt
set window_late_margin   45
set window_early_margin  20

# The tester drives these lane inputs in shift. Once the routed repair and
# power recovery are done, each that ends within the late margin (ps) of
# its shift window at SS gets low-threshold buffers, and the window check
# judges them against their shift windows too. The margin is the wider,
# because on the layout of sign-off run 117 flat timing read lane 0's
# tester inputs 30 to 31 ps later at SS than the top did through the
# lane's view and its clk_scan insertion.
set tester_input_patterns {sin_t* scan_in*}
set tester_late_margin    60

# Once the tree stands, each reading of the modes bounds the lane inputs
# to their windows in func, so that every repair and the power recovery
# keep them.
rename read_modes_behind_tree read_modes_without_windows
proc read_modes_behind_tree {modes} {
  global lane_budget_file lane_insertion_file window_late_margin window_early_margin
  read_modes_without_windows $modes
  set_mode func
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  apply_window_budgets $lane_budget_file $lane_insertion_file $window_late_margin $window_early_margin
}

# The window and electrical checks run after the tree and after the
# routed repair. A stage that
# fails them keeps its database under another name and stops.
proc check_stage_limits {stage {edges {early late}}} {
  global build_dir lane_budget_file lane_insertion_file
  set_mode func
  report_clock_arrivals $build_dir/reports/$stage.arrivals
  if {[catch {
    check_lane_windows $lane_budget_file $lane_insertion_file $build_dir/reports/$stage.windows $edges
    check_tester_windows $lane_budget_file $lane_insertion_file $build_dir/reports/$stage.testers $edges
    check_electrical $build_dir/reports/$stage.electrical
  } message]} {
    write_db $build_dir/$stage.failed.odb
    error "$stage: $message; the database is kept as $stage.failed.odb"
  }
}

# ============================================================================
# Repair on the routed layout
# ============================================================================

# Power recovery swaps cells in rounds of falling output slack (ps). It
# keeps this setup slack (ps) on extracted wires, less the tolerance (ps)
# for side effects of a round that it does not trace to a path.
set recover_thresholds   {150 100 70 50}
set recover_setup_margin 20
set recover_tolerance    4
