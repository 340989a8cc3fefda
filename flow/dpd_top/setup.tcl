# ----------------------------------------------------------------------------
# setup.tcl : dpd_top layout settings
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set repo_dir [file dirname $flow_dir]
source $flow_dir/scan/swap.tcl
source $flow_dir/scan/stitch.tcl
foreach library {views stage floorplan pdn fence fanout scenes clock hold route finish lane_repair} {
  source $flow_dir/lib/$library.tcl
}
source $repo_dir/tools/pnr_hooks.tcl

# ============================================================================
# Design
# ============================================================================

set design_name       dpd_top
set build_dir         [setting_from_env LAYOUT_BUILD   $repo_dir/build/dpd_top]
set lane_dir          [setting_from_env LAYOUT_LANE    $repo_dir/build/dpd_lane]
set netlist_file      [setting_from_env LAYOUT_NETLIST $repo_dir/build/synth/dpd_top/synth.v]
set sdc_file          [setting_from_env LAYOUT_SDC     $repo_dir/constraints/dpd_top.func.sdc]
set shift_sdc_file    [setting_from_env LAYOUT_SHIFT_SDC $repo_dir/constraints/dpd_top.shift.sdc]
set timing_corner     ss
set layout_threads    4
set macro_lefs        [list $kit_dir/lef/fakeram_256x128.lef $kit_dir/lef/fakeram7_256x32.lef \
                        $lane_dir/dpd_lane.lef]
set macro_libs        [list $kit_dir/lib/NLDM/fakeram_256x128.lib $kit_dir/lib/NLDM/fakeram7_256x32.lib \
                        $lane_dir/dpd_lane_CORNER.lib]
set partition_masters {dpd_lane}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# ============================================================================
# Floorplan
# ============================================================================

set utilization      0.56
set core_margin_x    1.08
set core_margin_y    1.08
set outline_step_x   1.728
set outline_step_y   2.16
set edge_strip       4.32
set lane_channel     4.05
set lane_pin_grid    0.048
set lane_gap         0.1
set macro_step       0.432
set side_pin_layer   M4
set end_pin_layer    M5
set pin_corner_space 1.0
set clock_pin_span   4.32

# Repair and port buffering grow the synthesized cell area by this factor
# up to the end of placement; the outline is sized for the placed area.
set placement_growth 1.38

set lane_master      dpd_lane
set bank_master      fakeram_256x128
set schedule_master  fakeram7_256x32
set macro_halo_x     2.16
set macro_halo_y     1.08
set tap_distance     25

# Row pieces under 14 um are dropped, since taps do not reach them, so the
# bank pin channels carry wires only. The bank registers sit in the logic
# band above the banks. A spine holds a schedule RAM, its halo and one full
# row piece, and the south-east one a second piece between RAM and lane for
# the sequencer and the fetch register.
set min_row_piece    14.0
set bank_channel     4.32
set bank_row_gap     4.32
set logic_band       27.0
set read_band        12.96
set sequencer_row    16.2
set fetch_register_depth  10.8
set fetch_register_margin 2.0

# ============================================================================
# Power grid
# ============================================================================

set rail_width       0.018
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   4.32
set m5_strap_offset  1.50
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   4.32
set m6_strap_offset  1.50
set m7_strap_width   0.544
set m7_strap_spacing 0.128
set m7_strap_pitch   10.8
set m7_strap_offset  2.0
set m8_strap_width   1.6
set m8_strap_spacing 1.0
set m8_strap_pitch   10.8
set m8_strap_offset  4.0
set m9_strap_width   1.6
set m9_strap_spacing 1.0
set m9_strap_pitch   21.6
set m9_strap_offset  4.0
set lane_m7_pitch    2.7
set m6_m7_cut_pitch  0.078
set m8_m9_cut_pitch  0.114

# ============================================================================
# Placement
# ============================================================================

set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.62
set place_setup_margin 40

# ============================================================================
# Routing
# ============================================================================

# The adjustment is the margin that global routing keeps for the detailed
# router; at the store's corner a tenth left edges short by one or two
# tracks that were free.
set route_adjustment   0.05
set route_setup_margin 10
set eco_setup_margin   15
set eco_hold_margin    5
set eco_rounds         4
# Each threshold flavour needs fillers of its own implant.
set fill_cells         {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count   16
set scan_in_pattern    scan_in\[%d\]
set scan_out_pattern   scan_out\[%d\]
set scan_enable_port   scan_en
set scan_column        8.64
set scan_enable_buffer BUFx6f_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_span   60
set scan_enable_reach  100
set scan_enable_hop    80
set lane_enable_buffer BUFx12f_ASAP7_75t_R
set scan_exclude       {*stage1_q* *stage2_q*}

# ============================================================================
# Clock tree
# ============================================================================

set clock_port        clk_dsp
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set dsp_clock_mux     u_dsp_clock_mux.u_cell
set clock_muxes       {u_dsp_clock_mux.u_cell u_tlm_clock_mux.u_cell u_ring_clock_mux.u_cell}
set clock_makers      {}
set ram_clock_pins    {clk}
set scan_clock_port   clk_scan
set ram_clock_reach   30

# ============================================================================
# Hold
# ============================================================================

set setup_margin      30
set hold_margin       10
set hold_cells_barred {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
set hold_cells_freed  {HB*xp67_ASAP7_75t_L}
set hold_mend_cells   {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
                       HB4xp67_ASAP7_75t_L}
set hold_causes       {crossing port macro shift scan_data tree}
set scan_modes        {shift}
