# ----------------------------------------------------------------------------
# floorplan.tcl : dpd_top floorplan of revision 3.0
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

set lanes     [instances_of_master $lane_master]
set banks     [instances_of_master $bank_master]
set schedules [instances_of_master $schedule_master]
lassign [macro_size [lindex $lanes 0]]     lane_width     lane_height
lassign [macro_size [lindex $banks 0]]     bank_width     bank_height
lassign [macro_size [lindex $schedules 0]] schedule_width schedule_height

set scan_plan      [scan_swap_plan $scan_exclude]
set cell_area      [expr {[standard_cell_area] + [scan_swap_area_gain $scan_plan]}]
set lane_area      [expr {[llength $lanes] * $lane_width * $lane_height}]
set own_macro_area [expr {[macro_area] - $lane_area}]
set own_needed     [expr {($cell_area * $placement_growth + $own_macro_area) / $utilization}]

# Mirrored bank pairs face a pin channel; neighbouring pairs stand back to
# back with no gap.
set bank_x       [snap_up $core_margin_x $macro_step]
set pairs        [expr {[llength $banks] / 4}]
set right_offset [snap_up [expr {$bank_width + $bank_channel}] $macro_step]
set pair_width   [snap_up [expr {$right_offset + $bank_width}] $macro_step]
set banks_east   [expr {$bank_x + ($pairs - 1) * $pair_width + $right_offset + $bank_width}]
set spine_min    [expr {$schedule_width + 3 * $macro_halo_x + $min_row_piece}]
set south_spine  [expr {$schedule_width + 4 * $macro_halo_x + $min_row_piece + $sequencer_row}]

# Each quadrant is as tall as the lane stack, or as the two bank rows with the
# logic band above them. Its width gives the top's own area at the
# target utilization, but never less than the lanes or the banks with their
# spines.
# The middle pair stands a hair apart rather than abutting, since a height
# off the track grid would leave the lanes' obstructions 18 nm apart.
set lane_pitch    [snap_up [expr {$lane_height + $lane_gap}] $lane_pin_grid]
set channel_pitch [snap_up [expr {$lane_height + $lane_channel}] $lane_pin_grid]
set lane_stack [expr {2 * $core_margin_y + 2 * $lane_pin_grid + $lane_pitch + 2 * $channel_pitch + $lane_height}]
set bank_stack [expr {$core_margin_y + 2 * $bank_height + $bank_row_gap + $macro_halo_y + $logic_band}]
set quadrant_y [snap_up [expr {max($lane_stack, $bank_stack)}] $outline_step_y]

# The core of an L loses a margin along each edge, 4 (qx + qy) in all.
# The width for the target is rounded down, so that utilization does not
# fall under the target; the macros' widths are rounded up.
set lane_column [expr {2 * $core_margin_x + $edge_strip + $lane_width + $spine_min}]
set target_x    [expr {($own_needed + $lane_area + 4 * $core_margin_x * $quadrant_y - 4 * $core_margin_x ** 2)
                       / (3 * $quadrant_y - 4 * $core_margin_y)}]
set macro_x     [expr {max($lane_column,
                           ($banks_east + $macro_halo_x + $south_spine + $lane_width + $edge_strip + $core_margin_x) / 2.0,
                           $banks_east + $macro_halo_x)}]
set quadrant_x  [expr {max([snap_down $target_x $outline_step_x], [snap_up $macro_x $outline_step_x])}]

set die_x    [expr {2 * $quadrant_x}]
set die_y    [expr {2 * $quadrant_y}]
set margin_x $core_margin_x
set margin_y $core_margin_y

# The link takes the north-east quadrant.
initialize_floorplan -site $site_name \
  -die_area [list 0 0  $die_x 0  $die_x $quadrant_y  $quadrant_x $quadrant_y  $quadrant_x $die_y  0 $die_y] \
  -core_area [list $margin_x $margin_y \
                   [expr {$die_x - $margin_x}] $margin_y \
                   [expr {$die_x - $margin_x}] [expr {$quadrant_y - $margin_y}] \
                   [expr {$quadrant_x - $margin_x}] [expr {$quadrant_y - $margin_y}] \
                   [expr {$quadrant_x - $margin_x}] [expr {$die_y - $margin_y}] \
                   $margin_x [expr {$die_y - $margin_y}]]
make_kit_tracks
puts [format "outline L of %.3f x %.3f um, link quadrant %.3f x %.3f um" $die_x $die_y $quadrant_x $quadrant_y]

# ============================================================================
# Lanes
# ============================================================================

# Lanes 0 to 3 stack down from the north core edge, lanes 4 to 7 up from the
# south one. The lanes' outer pins lie in their northern half, so a channel
# with rows lies above lanes 1 and 3 of each stack and holds the port
# buffers of the lanes on both sides; the middle pair abuts. Every lane
# stands on the M4 track grid, on which its pins lie. A strip on the outer
# edge keeps the ports clear of the lanes.
set west_x  [snap_up [expr {$margin_x + $edge_strip}] $outline_step_x]
set east_x  [snap_down [expr {$die_x - $margin_x - $edge_strip - $lane_width}] $outline_step_x]
set north_y [snap_down [expr {$die_y - $margin_y - $lane_height}] $lane_pin_grid]
set south_y [snap_up $margin_y $lane_pin_grid]

set lane_y [dict create]
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> number
  set place [expr {$number % 4}]
  set y_offset [expr {$place * $lane_pitch + ($place + 1) / 2 * ($channel_pitch - $lane_pitch)}]
  if {$number < 4} {
    set y [expr {$north_y - $y_offset}]
    place_macro -macro_name [$lane getName] -location [list $west_x $y] -orientation R0 -exact
  } else {
    set y [expr {$south_y + $y_offset}]
    place_macro -macro_name [$lane getName] -location [list $east_x $y] -orientation MY -exact
  }
  $lane setPlacementStatus FIRM
  dict set lane_y $number $y
}

# ============================================================================
# Kernel store and schedule RAMs
# ============================================================================

# Two rows of banks from the south-west corner, in pairs whose pins face
# the channel between them. The channels carry wires only. The rows between
# the bank rows take the clock buffers and hold cells of the pins that meet
# there, and every bank register sits in the logic band above.
set bank_rows_y [list $margin_y [expr {$margin_y + $bank_height + $bank_row_gap}]]
set index 0
foreach bank $banks {
  set row  [expr {$index / (2 * $pairs)}]
  set pair [expr {($index % (2 * $pairs)) / 2}]
  set side [expr {$index % 2}]
  set x [expr {$bank_x + $pair * $pair_width + $side * $right_offset}]
  place_macro_at $bank $x [lindex $bank_rows_y $row] [expr {$side ? "R0" : "MY"}]
  incr index
}

# Each schedule RAM sits in the spine beside its lane, pins toward the lane.
# In the south-east spine a row piece stays between RAM and lane for the
# sequencer and the lane's fetch register, and the fetch buses pass west of
# the RAMs.
foreach schedule $schedules {
  regexp {u_seq(\d+)} [$schedule getName] -> number
  set y [snap_up [expr {[dict get $lane_y $number] + ($lane_height - $schedule_height) / 2}] $row_height]
  if {$number < 4} {
    set x [expr {$quadrant_x - $margin_x - $schedule_width}]
    place_macro_at $schedule [snap_down $x $macro_step] $y R0
  } else {
    set x [expr {$east_x - 2 * $macro_halo_x - $sequencer_row - $schedule_width}]
    place_macro_at $schedule [snap_down $x $macro_step] $y MY
  }
}

# ============================================================================
# Taps
# ============================================================================

insert_taps $tap_distance $macro_halo_x $macro_halo_y $min_row_piece

# ============================================================================
# Pins
# ============================================================================

# Sample inputs of lanes 0 to 3 and every lane chain face their lane on the
# outer edge, and sample outputs leave on the inner edges.
foreach number {0 1 2 3 4 5 6 7} {
  set y1 [expr {[dict get $lane_y $number] + $pin_corner_space}]
  set y2 [expr {[dict get $lane_y $number] + $lane_height - $pin_corner_space}]
  set first_chain [expr {16 + 8 * $number}]
  set chains [concat [bus_ports scan_in $first_chain [expr {$first_chain + 7}]] \
                [bus_ports scan_out $first_chain [expr {$first_chain + 7}]]]
  if {$number < 4} {
    place_ports_along [concat [ports_matching sin${number}_*] $chains] $side_pin_layer west 0 $y1 0 $y2
    place_ports_along [ports_matching sout${number}_*] $side_pin_layer east $quadrant_x $y1 $quadrant_x $y2
  } else {
    place_ports_along $chains $side_pin_layer east $die_x $y1 $die_x $y2
  }
}

# Sample inputs of lanes 4 to 7 enter on the south edge below the east end
# of the lane stack, one slice per lane with lane 7's nearest the corner,
# so that the farthest lanes have the shortest way east. The lanes block M1
# to M6, so the wires climb on M7 over lane 4 to their repeaters in the
# channel above it and reach the lanes' pins along the east strip.
set samples_east [expr {$die_x - $margin_x - $pin_corner_space}]
foreach number {4 5 6 7} {
  set x2 [expr {$samples_east - (7 - $number) * $sample_slice}]
  place_ports_along [ports_matching sin${number}_*] $end_pin_layer south [expr {$x2 - $sample_slice}] 0 $x2 0
}

# The clk_dsp root is the inner corner; the outputs of lanes 4 to 7 follow
# over the south-east spine, since lane 7 reaches the core edge.
set corner_x [expr {$quadrant_x + $margin_x}]
set outputs_x [expr {$corner_x + $clock_pin_span}]
place_ports_along {clk_dsp rst_dsp_n} $end_pin_layer north $corner_x $quadrant_y $outputs_x $quadrant_y
set slice [expr {($east_x - $macro_halo_x - $outputs_x) / 4}]
foreach number {4 5 6 7} {
  set x1 [expr {$outputs_x + ($number - 4) * $slice}]
  place_ports_along [ports_matching sout${number}_*] $end_pin_layer north $x1 $quadrant_y [expr {$x1 + $slice}] $quadrant_y
}

# Telemetry, ring and SYSREF enter at the north end of the west spine.
set spine_west [expr {$west_x + $lane_width + $macro_halo_x}]
place_ports_along [ports_matching {sysref tlm_* clk_tlm rst_tlm_n ring_* clk_ring rst_ring_n}] \
  $end_pin_layer north $spine_west $die_y [expr {$quadrant_x - $margin_x}] $die_y

# The top's own chains and the test controls enter on the west edge beside
# the logic band, since the banks fill the rest of the corner quadrant's
# outer edges.
set band_y [expr {[lindex $bank_rows_y 1] + $bank_height + $macro_halo_y}]
place_ports_along [concat {clk_scan scan_mode scan_en} [bus_ports scan_in 0 15] [bus_ports scan_out 0 15]] \
  $side_pin_layer west 0 [expr {$band_y + $pin_corner_space}] 0 [expr {$quadrant_y - $pin_corner_space}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "no pin rule places [llength $unplaced] ports, such as [lindex $unplaced 0]"
}

# ============================================================================
# Sample repeaters
# ============================================================================

# Going north from the south edge, a sample input first meets rows in the
# channel above lane 4. Each input of lanes 4 to 7 gets one repeater there,
# fixed in its lane's slice, and the repeater and the port's wire to it
# are kept from repair. Left to repair, the inputs of lanes 6 and 7 took
# buffers in both channels, two in one of them, and arrived up to 34 ps
# past their windows at SS. A second repeater above lane 6 took lane 6's
# inputs past their pins and back, and made lane 7's later, not earlier.
# The wires on from the repeaters up to lanes 5 to 7 are kept too, but
# lane 4's short way back down stays open to repair, which adds its hold
# delay: with that wire kept, lane 4's inputs ended 3.4 ps inside the 20 ps
# margin of the early window edge at FF, and with every such wire open,
# repair put lanes 6 and 7's inputs 36 ps past the late edge.

# Free sites for cells of the given width in the rows inside a box, east
# first
proc free_slots {x1 y1 x2 y2 width} {
  global row_height
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $x1 && [microns [$box xMin]] < $x2 &&
        [microns [$box yMax]] > $y1 && [microns [$box yMin]] < $y2} {
      lappend taken [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set slots {}
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set row_y [microns [$box yMin]]
    if {$row_y < $y1 - 1e-6 || $row_y + $row_height > $y2 + 1e-6} {
      continue
    }
    set row_x [microns [$box xMin]]
    set site  [microns [[$row getSite] getWidth]]
    set x [expr {$row_x + [snap_down [expr {min($x2, [microns [$box xMax]]) - $width - $row_x}] $site]}]
    while {$x >= max($x1, $row_x) - 1e-6} {
      set free 1
      foreach other $taken {
        lassign $other left bottom right top
        if {$left < $x + $width - 1e-6 && $right > $x + 1e-6 && $bottom < $row_y + $row_height - 1e-6 && $top > $row_y + 1e-6} {
          set free 0
        }
      }
      if {$free} {
        lappend slots [list $x $row_y [$row getOrient]]
        set x [expr {$x - $width}]
      } else {
        set x [expr {$x - $site}]
      }
    }
  }
  return [lsort -real -decreasing -index 0 [lsort -real -index 1 $slots]]
}

set block           [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster $sample_repeater]
set channel_y1      [expr {[dict get $lane_y 4] + $lane_height}]
set channel_y2      [dict get $lane_y 5]
set repeaters       0
foreach number {4 5 6 7} {
  set x2 [expr {$samples_east - (7 - $number) * $sample_slice}]
  set inputs {}
  foreach name [ports_matching sin${number}_*] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [list $name [microns [[[lindex [$bterm getBPins] 0] getBBox] xMin]]]
    }
  }
  set slots [free_slots [expr {$x2 - $sample_slice}] $channel_y1 $x2 $channel_y2 \
               [microns [$repeater_master getWidth]]]
  if {[llength $slots] < [llength $inputs]} {
    error "the channel above lane 4 has [llength $slots] sites for the [llength $inputs] sample inputs of lane $number"
  }

  # Inputs and sites in order from the east
  foreach input [lsort -real -decreasing -index 1 $inputs] slot [lrange $slots 0 [expr {[llength $inputs] - 1}]] {
    set port_net [[$block findBTerm [lindex $input 0]] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ne "u_lane$number"} {
      error "[lindex $input 0] does not drive a pin of u_lane$number alone"
    }
    set name [string map {[ _ ] {}} [lindex $input 0]]_repeater
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set load [lindex $loads 0]
    $load disconnect
    [iterm_named $repeater A] connect $port_net
    [iterm_named $repeater Y] connect $net
    $load connect $net
    lassign $slot x y orientation
    $repeater setOrient $orientation
    $repeater setLocation [dbu $x] [dbu $y]
    $repeater setPlacementStatus FIRM
    set kept [list $repeater $port_net]
    if {$number != 4} {
      lappend kept $net
    }
    foreach object $kept {
      $object setDoNotTouch 1
    }
    incr repeaters
  }
}
puts "samples: $repeaters repeaters of lanes 4 to 7 in the channel above lane 4"

# ============================================================================
# Scan flops
# ============================================================================

swap_scan_flops $scan_exclude $build_dir/reports/scan_swap.txt

report_stage
stage_save
