# ----------------------------------------------------------------------------
# setup.tcl : dpd_lane layout settings
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set repo_dir [file dirname $flow_dir]
foreach library {views stage floorplan pdn scenes clock hold lane_repair route finish} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/scan/swap.tcl
source $flow_dir/scan/stitch.tcl

# ============================================================================
# Design
# ============================================================================

set design_name       dpd_lane
set build_dir         [setting_from_env LAYOUT_BUILD   $repo_dir/build/dpd_lane]
set netlist_file      [setting_from_env LAYOUT_NETLIST $repo_dir/build/synth/dpd_lane/synth.v]
set sdc_file          [setting_from_env LAYOUT_SDC     $repo_dir/constraints/dpd_lane.func.sdc]
set shift_sdc_file    [setting_from_env LAYOUT_SHIFT_SDC $repo_dir/constraints/dpd_lane.shift.sdc]
set timing_corner     ss
set layout_threads    4
set macro_lefs        [list $kit_dir/lef/fakeregfile_64x64.lef]
set macro_libs        [list $kit_dir/lib/NLDM/fakeregfile_64x64.lib]
set partition_masters {}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# ============================================================================
# Floorplan
# ============================================================================

set utilization      0.64
set core_rows        181
set core_margin_x    1.08
set core_margin_y    0.54
set outline_step     1.728
set west_ports       {sin_* scan_in* scan_out* scan_en scan_mode clk_scan}
set pin_layer        M4
set pin_corner_space 1.0

set gain_ram_master  fakeregfile_64x64
set macro_step       0.432
set macro_halo_x     2.16
set macro_halo_y     1.08
set tap_distance     25

# Row pieces under 14 um are dropped, since taps do not reach them; the
# channel beside each RAM keeps one wider than that for its read pipeline.
set min_row_piece    14.0
set gain_ram_channel 18.792

# ============================================================================
# Power grid
# ============================================================================

set rail_width       0.018
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   2.16
set m5_strap_offset  1.50
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   4.32
set m6_strap_offset  1.50

# ============================================================================
# Placement
# ============================================================================

set signal_layers      M2-M6
set clock_layers       M4-M6
set place_density      0.72

# Input ports get SLVT buffers, whose delay changes least between the slow
# and the fast corner, since their hold windows are narrow.
set input_buffer_cell  BUFx2_ASAP7_75t_SL

# The strip along the west pins keeps room for the delay cells of the port
# and scan-input hold windows.
set west_strip_width   8.0
set west_strip_density 40

# ============================================================================
# Clock tree
# ============================================================================

set clock_port         clk_dsp
set clock_buffers      {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set dsp_clock_mux      u_dsp_clock_mux.u_cell
set link_clock_mux     u_link_clock_mux.u_cell
set link_tree_buffer   BUFx12f_ASAP7_75t_SL
set link_tree_width    3
set divider_pattern    u_divider.*
set clock_makers       {u_divider.*}
set ram_clock_pins     {wclk rclk}

# The launching leaves of the clk_dsp to clk_link transfer wait for the
# divider behind buffers of one of these cells, each driving a few leaves.
# They wait no longer than the match needs, since some of them time ports
# and are held near the mean arrival.
set link_delay_cells   {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L
                        BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}
set delay_buffer_fanout 8
set link_match_tolerance 10
set scan_delay_buffer  BUFx4f_ASAP7_75t_SL
set scan_delay_limit   12

# ============================================================================
# Setup and hold repair
# ============================================================================

set setup_margin       15
set port_setup_margin  40
set hold_margin        10
set hold_cells_barred  {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
set hold_cells_freed   {HB*xp67_ASAP7_75t_L}
set hold_branch_buffer BUFx2_ASAP7_75t_L
set hold_causes        {crossing port scan_data macro shift tree}
set scan_modes         {shift}

# Port windows are narrow, so their passes pad with SLVT delay cells alone,
# whose delay changes least between the slow and the fast corner. Scan
# inputs count as shift ends in either mode, so that pass takes them too.
set narrow_causes       {port scan_data shift}
set narrow_cells_barred {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
set narrow_cells_freed  {HB*xp67_ASAP7_75t_SL}
set branch_hold_cells   {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

# Routed repair leaves hold 5 ps in hand at every corner, since flat timing
# at the top reads hold inside the lane 4 to 6 ps worse. Ends whose window
# is narrower keep 3 ps, since sign-off reads the port windows 2 to 3 ps
# narrower on each side than the flow does.
set routed_hold_margin  5
set narrow_hold_margin  3

# Routed repair reads the nets it adds as bare wire, so it keeps 6 ps of
# setup in hand and runs a second round on the extracted result.
set routed_setup_margin 6
set eco_rounds          2

# ============================================================================
# Routing and fill
# ============================================================================

# Each threshold flavor needs fill of its own implant.
set fill_cells        {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
set extraction_rules  $kit_dir/rcx_patterns.rules

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count   8
set scan_in_pattern    scan_in\[%d\]
set scan_out_pattern   scan_out\[%d\]
set scan_enable_port   scan_en
set scan_column        4.32
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_exclude       {u_divider.* *stage1_q* *stage2_q*}
set scan_clock_port    clk_scan
set scan_clock_buffer  BUFx4_ASAP7_75t_R

# ============================================================================
# Abstract and views
# ============================================================================

set abstract_source  final
set views_sdc_file   [setting_from_env LAYOUT_VIEWS_SDC $repo_dir/constraints/dpd_lane.views.sdc]
set abstract_dir     $build_dir
set abstract_layers  {M1 M2 M3 M4 M5 M6}
