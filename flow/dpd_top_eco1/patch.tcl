# ----------------------------------------------------------------------------
# patch.tcl : saturated-report counter added to the released top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin patch
load_release
read_modes_behind_tree [list func $sdc_file shift $shift_sdc_file]
set_mode func
set_propagated_clock [all_clocks]
read_spef $release_dir/final.spef

# ============================================================================
# Read-data slack of the release
# ============================================================================

# The new read data joins the D pins of the read-data register, so their
# slack in the release decides that one gate may stand there.
index_registers
set rdata_slack inf
for {set bit 0} {$bit < 16} {incr bit} {
  set pin [[register_cell "u_regs.rdata_q\[$bit\]"] getName]/D
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -sort_by_slack] 0]
  set rdata_slack [expr {min($rdata_slack, [get_property $path slack])}]
}
puts [format "eco: release setup slack at the read-data D pins %.1f ps" $rdata_slack]
if {$rdata_slack < 40} {
  error "the read-data register has too little setup slack for a gate at its D pins"
}

remove_fillers
set new_cells    {}
set touched_nets [dict create]

# ============================================================================
# Saturation flag in the update engine
# ============================================================================

# The carry into the sign bit is taken from each field adder, and a part
# overflows when both operands share a sign that the carry does not match.
foreach {part field_bit value_register} {i 0 u_update.value_i_q q 14 u_update.value_q_q} {
  set field_sign  [register_complement "u_store.side_field_q\[[expr {$field_bit + 13}]\]"]
  set value_sign  [register_complement "$value_register\[13\]"]
  lassign [sign_carry "u_store.side_field_q\[[expr {$field_bit + 12}]\]" "$value_register\[12\]"] carry inverted
  add_cell ${eco_prefix}flag_same_$part XNOR2x1_ASAP7_75t_$flag_flavor A $field_sign B $value_sign Y ${eco_prefix}flag_same_$part
  add_cell ${eco_prefix}flag_differ_$part [expr {$inverted ? "XOR2x1_ASAP7_75t_$flag_flavor" : "XNOR2x1_ASAP7_75t_$flag_flavor"}] \
    A $carry B $field_sign Y ${eco_prefix}flag_differ_$part
}

set overwrite_n   [register_complement u_update.overwrite_q]
set state_0_n     [register_complement "u_update.state_q\[0\]"]
set state_1_n     [register_complement "u_update.state_q\[1\]"]
set data_valid_n  [register_complement u_store.engine_data_valid_q]
set flag_register {u_update.saturated_q$_DFFE_PP_}

add_cell ${eco_prefix}flag_clamped AO22x1_ASAP7_75t_$flag_flavor A1 ${eco_prefix}flag_same_i A2 ${eco_prefix}flag_differ_i \
  B1 ${eco_prefix}flag_same_q B2 ${eco_prefix}flag_differ_q Y ${eco_prefix}flag_clamped
add_cell ${eco_prefix}flag_n NAND2x1_ASAP7_75t_$flag_flavor A $overwrite_n B ${eco_prefix}flag_clamped Y ${eco_prefix}flag_n

# data cycle: MERGE (state 2) with the read data valid
add_cell ${eco_prefix}merge_valid NOR2x1_ASAP7_75t_$flag_flavor A $state_1_n B $data_valid_n Y ${eco_prefix}merge_valid
add_cell ${eco_prefix}flag_load AND2x2_ASAP7_75t_$flag_flavor A ${eco_prefix}merge_valid B $state_0_n Y ${eco_prefix}flag_load
add_cell ${eco_prefix}flag_load_n NAND2x1_ASAP7_75t_$flag_flavor A ${eco_prefix}merge_valid B $state_0_n Y ${eco_prefix}flag_load_n
add_cell ${eco_prefix}flag_next OAI22x1_ASAP7_75t_$flag_flavor A1 ${eco_prefix}flag_load_n A2 ${eco_prefix}flag_n \
  B1 ${eco_prefix}flag_load B2 ${eco_prefix}flag_qn Y ${eco_prefix}flag_next
add_cell $flag_register $eco_flop_master D ${eco_prefix}flag_next QN ${eco_prefix}flag_qn

# ============================================================================
# Carried flag in the register block
# ============================================================================

# The register block's reset is the one that clears applied_q.
set applied_gate [[[[register_cell u_regs.applied_q] findITerm D] getNet] getITerms]
set reset_net ""
foreach iterm $applied_gate {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {![string match NOR2x* [[$gate getMaster] getName]]} {
  error "applied_q is not cleared by a NOR gate"
}
set engine_applied_n [register_complement u_update.applied_q]
foreach pin {A B} {
  set net [pin_net_name $gate $pin]
  if {$net ne $engine_applied_n} {
    set reset_net $net
  }
}
if {$reset_net eq "" || [pin_net_name $gate A] ne $engine_applied_n && [pin_net_name $gate B] ne $engine_applied_n} {
  error "the gate that clears applied_q does not take the engine's applied_q"
}
puts "eco: register block reset on $reset_net"

set carried_register {u_regs.saturated_q$_SDFF_PP0_}
add_cell ${eco_prefix}carried_next NOR2x1_ASAP7_75t_$logic_flavor A $reset_net B ${eco_prefix}flag_qn Y ${eco_prefix}carried_next
add_cell $carried_register $eco_flop_master D ${eco_prefix}carried_next QN ${eco_prefix}carried_qn

# ============================================================================
# Address decode
# ============================================================================

set access_n [register_complement u_regs.access_q]
for {set bit 0} {$bit < 16} {incr bit} {
  set address_n($bit) [register_complement "u_regs.address_q\[$bit\]"]
}

# bits 0 and 3 to 15 clear
add_cell ${eco_prefix}address_zero_a AND5x1_ASAP7_75t_$logic_flavor A $address_n(0) B $address_n(3) C $address_n(4) \
  D $address_n(5) E $address_n(6) Y ${eco_prefix}address_zero_a
add_cell ${eco_prefix}address_zero_b AND5x1_ASAP7_75t_$logic_flavor A $address_n(7) B $address_n(8) C $address_n(9) \
  D $address_n(10) E $address_n(11) Y ${eco_prefix}address_zero_b
add_cell ${eco_prefix}address_zero_c AND4x1_ASAP7_75t_$logic_flavor A $address_n(12) B $address_n(13) C $address_n(14) \
  D $address_n(15) Y ${eco_prefix}address_zero_c
add_cell ${eco_prefix}address_zero AND3x1_ASAP7_75t_$logic_flavor A ${eco_prefix}address_zero_a B ${eco_prefix}address_zero_b \
  C ${eco_prefix}address_zero_c Y ${eco_prefix}address_zero

# 0x0006: bits 1 and 2 set, with an access
add_cell ${eco_prefix}address_six_low NOR3x1_ASAP7_75t_$logic_flavor A $address_n(1) B $address_n(2) C $access_n \
  Y ${eco_prefix}address_six_low
add_cell ${eco_prefix}count_select AND2x2_ASAP7_75t_$logic_flavor A ${eco_prefix}address_zero B ${eco_prefix}address_six_low \
  Y ${eco_prefix}count_select
add_cell ${eco_prefix}count_select_n NAND2x1_ASAP7_75t_$logic_flavor A ${eco_prefix}address_zero B ${eco_prefix}address_six_low \
  Y ${eco_prefix}count_select_n

# 0x0000, for the new ID
add_cell ${eco_prefix}id_match_n NAND3x1_ASAP7_75t_$logic_flavor A ${eco_prefix}address_zero B $address_n(1) C $address_n(2) \
  Y ${eco_prefix}id_match_n
add_cell ${eco_prefix}id_select NOR2x1_ASAP7_75t_$logic_flavor A ${eco_prefix}id_match_n B $access_n Y ${eco_prefix}id_select
add_cell ${eco_prefix}id_select_n OR2x2_ASAP7_75t_$logic_flavor A ${eco_prefix}id_match_n B $access_n Y ${eco_prefix}id_select_n

# ============================================================================
# Saturated-report counter
# ============================================================================

# A reset or a clear loads zero, and bit 0 takes the event of that cycle
# unless the reset is up.
set applied_n [register_complement u_regs.applied_q]
add_cell ${eco_prefix}event NOR2x1_ASAP7_75t_$logic_flavor A $applied_n B ${eco_prefix}carried_qn Y ${eco_prefix}event
add_cell ${eco_prefix}event_kept NOR3x1_ASAP7_75t_$logic_flavor A $applied_n B ${eco_prefix}carried_qn C $reset_net \
  Y ${eco_prefix}event_kept
add_cell ${eco_prefix}clear OR2x2_ASAP7_75t_$logic_flavor A ${eco_prefix}count_select B $reset_net Y ${eco_prefix}clear
add_cell ${eco_prefix}clear_n NOR2x1_ASAP7_75t_$logic_flavor A ${eco_prefix}count_select B $reset_net Y ${eco_prefix}clear_n

# The count holds at all ones: some bit clear leaves it open. Bit N
# toggles when the count steps and bits below N are set, so its hold term
# is the OR of the step's complement and the complements of those bits,
# taken from groups of four.
for {set bit 0} {$bit < 16} {incr bit} {
  set count_n($bit) ${eco_prefix}count_qn_$bit
}
foreach {group first} {0 0 1 4 2 8} {
  add_cell ${eco_prefix}zero_$group OR4x1_ASAP7_75t_$logic_flavor A $count_n($first) B $count_n([expr {$first + 1}]) \
    C $count_n([expr {$first + 2}]) D $count_n([expr {$first + 3}]) Y ${eco_prefix}zero_$group
}
add_cell ${eco_prefix}zero_01 OR2x2_ASAP7_75t_$logic_flavor A ${eco_prefix}zero_0 B ${eco_prefix}zero_1 Y ${eco_prefix}zero_01
add_cell ${eco_prefix}zero_3a OR3x1_ASAP7_75t_$logic_flavor A $count_n(12) B $count_n(13) C $count_n(14) Y ${eco_prefix}zero_3a
add_cell ${eco_prefix}zero_3 OR2x2_ASAP7_75t_$logic_flavor A ${eco_prefix}zero_3a B $count_n(15) Y ${eco_prefix}zero_3
add_cell ${eco_prefix}open OR4x1_ASAP7_75t_$logic_flavor A ${eco_prefix}zero_0 B ${eco_prefix}zero_1 C ${eco_prefix}zero_2 \
  D ${eco_prefix}zero_3 Y ${eco_prefix}open
add_cell ${eco_prefix}keep_0 NAND2x2_ASAP7_75t_$logic_flavor A ${eco_prefix}event B ${eco_prefix}open Y ${eco_prefix}keep_0

set step ${eco_prefix}keep_0
set keep_inputs [dict create \
  1  [list $count_n(0)] \
  2  [list $count_n(0) $count_n(1)] \
  3  [list $count_n(0) $count_n(1) $count_n(2)] \
  4  [list ${eco_prefix}zero_0] \
  5  [list ${eco_prefix}zero_0 $count_n(4)] \
  6  [list ${eco_prefix}zero_0 $count_n(4) $count_n(5)] \
  7  [list ${eco_prefix}zero_0 $count_n(4) $count_n(5) $count_n(6)] \
  8  [list ${eco_prefix}zero_01] \
  9  [list ${eco_prefix}zero_01 $count_n(8)] \
  10 [list ${eco_prefix}zero_01 $count_n(8) $count_n(9)] \
  11 [list ${eco_prefix}zero_01 $count_n(8) $count_n(9) $count_n(10)] \
  12 [list ${eco_prefix}zero_01 ${eco_prefix}zero_2] \
  13 [list ${eco_prefix}zero_01 ${eco_prefix}zero_2 $count_n(12)] \
  14 [list ${eco_prefix}zero_01 ${eco_prefix}zero_2 $count_n(12) $count_n(13)] \
  15 [list ${eco_prefix}zero_01 ${eco_prefix}zero_2 ${eco_prefix}zero_3a]]
dict for {bit inputs} $keep_inputs {
  set pins {}
  foreach pin {A B C D E} signal [concat [list $step] $inputs] {
    if {$signal ne ""} {
      lappend pins $pin $signal
    }
  }
  add_cell ${eco_prefix}keep_$bit OR[llength [concat [list $step] $inputs]]x[expr {[llength $inputs] > 1 ? 1 : 2}]_ASAP7_75t_$logic_flavor \
    {*}$pins Y ${eco_prefix}keep_$bit
}
for {set bit 0} {$bit < 16} {incr bit} {
  add_cell ${eco_prefix}sum_$bit XOR2x1_ASAP7_75t_$logic_flavor A $count_n($bit) B ${eco_prefix}keep_$bit Y ${eco_prefix}sum_$bit
}

add_cell ${eco_prefix}next_0 AO22x1_ASAP7_75t_$logic_flavor A1 ${eco_prefix}clear A2 ${eco_prefix}event_kept \
  B1 ${eco_prefix}clear_n B2 ${eco_prefix}sum_0 Y ${eco_prefix}next_0
for {set bit 1} {$bit < 16} {incr bit} {
  add_cell ${eco_prefix}next_$bit AND2x2_ASAP7_75t_$logic_flavor A ${eco_prefix}clear_n B ${eco_prefix}sum_$bit \
    Y ${eco_prefix}next_$bit
}

set count_registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  set name "u_regs.saturated_count_q\\\[$bit\\\]\$_SDFFE_PP0P_"
  add_cell $name $eco_flop_master D ${eco_prefix}next_$bit QN $count_n($bit)
  lappend count_registers $name
}

# ============================================================================
# Read data and ID
# ============================================================================

# In the release, an access of 0x0006 loads zero into the read-data
# register, so the count is added at its D pins. The ID's two low bits
# change from 01 to 10.
for {set bit 0} {$bit < 16} {incr bit} {
  set flop     [register_cell "u_regs.rdata_q\[$bit\]"]
  set old_data [pin_net_name $flop D]
  add_cell ${eco_prefix}read_$bit NOR2x1_ASAP7_75t_$logic_flavor A ${eco_prefix}count_select_n B $count_n($bit) \
    Y ${eco_prefix}read_$bit
  switch $bit {
    0 {
      add_cell ${eco_prefix}rdata_$bit AO21x1_ASAP7_75t_$logic_flavor A1 $old_data A2 ${eco_prefix}id_select_n \
        B ${eco_prefix}read_$bit Y ${eco_prefix}rdata_$bit
    }
    1 {
      add_cell ${eco_prefix}rdata_$bit OR3x1_ASAP7_75t_$logic_flavor A $old_data B ${eco_prefix}id_select \
        C ${eco_prefix}read_$bit Y ${eco_prefix}rdata_$bit
    }
    default {
      add_cell ${eco_prefix}rdata_$bit OR2x2_ASAP7_75t_$logic_flavor A $old_data B ${eco_prefix}read_$bit Y ${eco_prefix}rdata_$bit
    }
  }
  move_pin [$flop getName] D ${eco_prefix}rdata_$bit
}

set logic_cells [llength $new_cells]
puts "eco: $logic_cells cells added for the function"

# ============================================================================
# Placement
# ============================================================================

# The flag flop stands beside the sign bits of the merged word, whose
# leaves clock the adder's other results.
set sum_x 0.0
set sum_y 0.0
for {set tap 0} {$tap < 4} {incr tap} {
  foreach bit {13 27} {
    lassign [inst_centre [register_cell "u_update.word_q\[[expr {28 * $tap + $bit}]\]"]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set anchors [dict create $flag_register [list [expr {$sum_x / 8}] [expr {$sum_y / 8}]]]
seed_locations $new_cells 8 $anchors
legalize_new_cells $eco_displacement
global_connect
check_placement

# ============================================================================
# Clock and scan enable
# ============================================================================

set new_flops [concat [list $flag_register $carried_register] $count_registers]
foreach name $new_flops {
  set flop  [[ord::get_db_block] findInst $name]
  set point [inst_centre $flop]
  foreach pin {CLK SE} {
    set net [nearest_flop_net $point $pin $eco_units]
    connect_kept [$flop findITerm $pin] [signal_net $net]
    dict set touched_nets $net 1
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# One count flop goes on each chain, and the two flags on the two chains,
# among those one flop shorter, where they add the least wire.
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chains [chain_stops $chain]
}
set lengths {}
foreach stops $chains {
  set flops 0
  foreach stop $stops {
    if {![string match scan_lockup_* [[lindex $stop 0] getName]]} {
      incr flops
    }
  }
  lappend lengths $flops
}
set longest [tcl::mathfunc::max {*}$lengths]
puts "eco: released chains hold [join $lengths { }] flops" 
set root    [clock_root [register_cell u_regs.applied_q]]

proc place_on_chain {name candidates} {
  global chains root touched_nets
  set flop  [[ord::get_db_block] findInst $name]
  set point [inst_centre $flop]
  set best  {inf -1 -1}
  foreach chain $candidates {
    lassign [cheapest_link [lindex $chains $chain] $point $root] cost index
    if {$cost < [lindex $best 0]} {
      set best [list $cost $chain $index]
    }
  }
  lassign $best cost chain index
  if {$chain < 0} {
    error "no chain can take $name"
  }
  set stops [lindex $chains $chain]
  set next [splice_after $stops $index $flop]
  lset chains $chain [chain_stops $chain]
  dict set touched_nets [pin_net_name $flop SI] 1
  puts [format "eco: %s on chain %d ahead of %s, %.1f um of wire" $name $chain $next [expr {$cost / 1000.0}]]
  return $chain
}

set free_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend free_chains $chain
}
foreach name $count_registers {
  set chain [place_on_chain $name $free_chains]
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
}
set short_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {[lindex $lengths $chain] < $longest} {
    lappend short_chains $chain
  }
}
foreach name [list $flag_register $carried_register] {
  set chain [place_on_chain $name $short_chains]
  set short_chains [lsearch -all -inline -not -exact $short_chains $chain]
}

# ============================================================================
# Reports
# ============================================================================

set handle [open $build_dir/reports/patch.cells w]
foreach inst $new_cells {
  lassign [inst_centre $inst] x y
  puts $handle [format "%-44s %-22s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $handle
set handle [open $build_dir/reports/patch.touched w]
puts $handle [join [lsort [dict keys $touched_nets]] \n]
close $handle
puts "eco: [llength $new_cells] cells added, [dict size $touched_nets] released nets touched"

report_stage
stage_save
