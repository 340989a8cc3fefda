# ----------------------------------------------------------------------------
# floorplan.tcl : dpd_lane floorplan of release 1.0, revision 2.0 cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin floorplan

read_design_views
read_verilog $netlist_file
link_design $design_name
read_constraints

# ============================================================================
# Outline
# ============================================================================

# The scan twins are larger, so they are counted into the outline before
# the flops are swapped.
set scan_plan   [scan_swap_plan $scan_exclude]
set cell_area   [expr {[standard_cell_area] + [scan_swap_area_gain $scan_plan]}]
set needed_area [expr {($cell_area + [macro_area]) / $utilization}]

set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set die_width   $outline_width
set fitted_width [snap_up [expr {$needed_area / $core_height + 2 * $core_margin_x}] $outline_step]
puts [format "outline of release 1.0, %.3f um wide, where %.0f%% utilization would take %.3f um" \
  $die_width [expr {100 * $utilization}] $fitted_width]
set core_lx     $core_margin_x
set core_ly     $core_margin_y
set core_ux     [expr {$die_width - $core_margin_x}]
set core_uy     [expr {$die_height - $core_margin_y}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
make_kit_tracks
puts [format "outline %.3f x %.3f um for %.0f um2 of cells" $die_width $die_height $cell_area]

# ============================================================================
# Gain RAMs
# ============================================================================

# The RAMs sit on the south edge in tap order, each with its pins facing
# east into the channel that holds its read pipeline. The first starts as
# far east as the logic that computes the read address reaches, or at the
# core edge where that would leave rows too short for taps.
set gain_rams [instances_of_master $gain_ram_master]
set read_pins {}
foreach ram $gain_rams {
  lappend read_pins {*}[pins_matching $ram raddr_in*]
}
set upstream_share [expr {[fanin_cone_area $read_pins] / [standard_cell_area]}]
lassign [macro_size [lindex $gain_rams 0]] ram_width ram_height
set ram_pitch [expr {$ram_width + $gain_ram_channel}]
set ram_span  [expr {[llength $gain_rams] * $ram_pitch - $gain_ram_channel}]
set ram_x     [expr {$core_lx + $upstream_share * ($core_ux - $core_lx - $ram_span)}]
if {$ram_x - $core_lx < $min_row_piece + $macro_halo_x} {
  set ram_x $core_lx
}
set ram_x [snap_up $ram_x $macro_step]
puts [format "gain RAMs from x %.3f, address logic %.1f%% of the cells" $ram_x [expr {100 * $upstream_share}]]

foreach ram $gain_rams {
  place_macro_at $ram $ram_x $core_ly MY
  set ram_x [expr {$ram_x + $ram_pitch}]
}
set ram_top [expr {$core_ly + $ram_height + $macro_halo_y}]

# ============================================================================
# Taps
# ============================================================================

insert_taps $tap_distance $macro_halo_x $macro_halo_y $min_row_piece

# ============================================================================
# Pins
# ============================================================================

# Every pin takes its shape from release 1.0's abstract.
set handle [open $pin_source]
set pin_name ""
set placed 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name]} {
    continue
  }
  if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    set pin_name ""
    continue
  }
  if {$pin_name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  }
  if {$pin_name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    place_pin -pin_name $pin_name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
    set pin_name ""
  }
}
close $handle
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
  error "$pin_source places $placed pins of the lane's $ports"
}
puts "pins: $placed placed as in $pin_source"

# ============================================================================
# Scan flops
# ============================================================================

swap_scan_flops $scan_exclude $build_dir/reports/scan_swap.txt

report_stage
stage_save
