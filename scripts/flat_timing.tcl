# ----------------------------------------------------------------------------
# flat_timing.tcl : one corner and mode across both levels
# ----------------------------------------------------------------------------

# Each lane instance is read as the lane's own netlist with its own
# parasitics, not as its timing view, so paths and clock trees run through
# the lane boundary. Arrivals are the mean of early and late, counted from
# the clk_dsp port.

set script_dir [file dirname [file normalize [info script]]]
set repo_dir   [file dirname $script_dir]
source $repo_dir/flow/lib/stage.tcl
source $repo_dir/flow/lib/views.tcl

set level        [setting_from_env FLAT_LEVEL dpd_top]
set corner       [setting_from_env FLAT_CORNER slow]
set mode         [setting_from_env FLAT_MODE func]
set build_dir    [setting_from_env FLAT_BUILD $repo_dir/build]
set netlist      [setting_from_env FLAT_NETLIST $build_dir/$level/final.v]
set spef         [setting_from_env FLAT_SPEF $build_dir/$level/final.spef]
set lane_netlist [setting_from_env FLAT_LANE_NETLIST $build_dir/dpd_lane/final.v]
set lane_spef    [setting_from_env FLAT_LANE_SPEF $build_dir/dpd_lane/final.spef]
set revision     [setting_from_env FLAT_REVISION ""]
set sdc          [setting_from_env FLAT_SDC $repo_dir/constraints/$level$revision.$mode.sdc]
set report_file  [setting_from_env FLAT_REPORT $build_dir/checks/flat/$level.$mode.$corner.txt]
set case_file    [setting_from_env FLAT_CASE ""]
set lane_budgets [setting_from_env FLAT_LANE_BUDGETS $repo_dir/signoff/dpd_lane.timing.toml]
set_thread_count [setting_from_env FLAT_THREADS 2]

# ============================================================================
# Limits
# ============================================================================

set setup_corner         slow
set top_insertion_limit  380.0
set lane_insertion_limit 650.0
set link_insertion_limit 765.0
set domain_skew_limit    60.0
set level_skew_limit     120.0

set lane_master   dpd_lane
set lane_count    8
set macro_masters {fakeregfile_64x64 fakeram_256x128 fakeram7_256x32}
set clock_makers  {*u_divider.*}
set spare_cells   {TAPCELL* FILLER* DECAP*}

# ============================================================================
# Failures
# ============================================================================

set failures {}
set lines    {}

proc fail {message} {
  global level mode corner
  puts "flat_timing: FAIL: $level $mode $corner: $message"
  exit 1
}

proc note {line} {
  lappend ::lines $line
  puts $line
}

proc judge {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc lane_index {lane} {
  regexp {(\d+)$} $lane -> index
  return $index
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

if {$level ni {dpd_lane dpd_top}} {
  fail "unknown level $level"
}
set corner_tag [lindex [dict keys [dict filter $corner_names value $corner]] 0]
if {$corner_tag eq ""} {
  fail "unknown corner $corner"
}

set netlists [list $netlist]
set parasitics [list $spef]
if {$level eq "dpd_top"} {
  lappend netlists $lane_netlist
  lappend parasitics $lane_spef
}
foreach path [concat $netlists $parasitics [list $sdc]] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

if {[catch {
  foreach lib [cell_liberty_files $corner_tag] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $kit_dir/lib/NLDM/$master.lib
  }
  foreach path $netlists {
    read_verilog $path
  }
  link_design -hier $level
} message]} {
  fail "link: $message"
}

# Cells that are neither a module nor in a library become empty boxes, which
# time nothing, so only the physical cells may be missing.
set modules {}
set masters {}
foreach path $netlists {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach {all name} [regexp -all -line -inline {^module\s+(\S+?)\s*\(} $text] {
    dict set modules $name 1
  }
  foreach {all name} [regexp -all -line -inline {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
    dict set masters $name 1
  }
}
foreach name [dict keys $masters] {
  if {$name in {module input output inout wire assign}} {
    continue
  }
  if {[dict exists $modules $name] || [llength [get_lib_cells -quiet */$name]] > 0} {
    continue
  }
  set spare 0
  foreach pattern $spare_cells {
    if {[string match $pattern $name]} {
      set spare 1
    }
  }
  if {!$spare} {
    fail "$name has no library cell and no module"
  }
}

set lanes {}
if {$level eq "dpd_top"} {
  set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $lane_master"] { get_full_name $cell }]]
  if {[llength $lanes] != $lane_count} {
    fail "[llength $lanes] lane instances found, $lane_count expected"
  }
}

if {[catch {
  read_spef $spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
} message]} {
  fail "parasitics: $message"
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1

# The top's port budgets count from the mean clock arrival at its own
# registers, as in the top's own timing, where each lane is a view. Flat,
# the lanes' registers would join that mean and move it about 60 ps
# earlier at FF, so once the SDC has read its arrival helpers, their
# register list keeps only the top's.
proc top_register {pin} {
  set name [get_full_name $pin]
  set slash [string first / $name]
  return [expr {$slash < 0 || [string range $name 0 [expr {$slash - 1}]] ni $::lanes}]
}

proc keep_top_registers {command args} {
  if {![string match *sdc.tcl [lindex $command end]]} {
    return
  }
  foreach helper {sinks latencies} {
    if {[info commands ::clock_arrival::$helper] ne ""} {
      if {[info commands ::clock_arrival::all_$helper] ne ""} {
        rename ::clock_arrival::all_$helper {}
      }
      rename ::clock_arrival::$helper ::clock_arrival::all_$helper
    }
  }
  if {[info commands ::clock_arrival::all_sinks] ne ""} {
    proc ::clock_arrival::sinks {clock} {
      set kept {}
      dict for {corner pins} [::clock_arrival::all_sinks $clock] {
        dict for {pin time} $pins {
          if {[top_register $pin]} {
            dict set kept $corner $pin $time
          }
        }
      }
      incr ::top_reference_reads
      return $kept
    }
  }
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    proc ::clock_arrival::latencies {{skip {}}} {
      set kept {}
      dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
          if {[top_register $pin]} {
            dict set kept $clock $pin $corners
          }
        }
      }
      incr ::top_reference_reads
      return $kept
    }
  }
}

set ::top_reference_reads 0
if {$level eq "dpd_top"} {
  trace add execution source leave keep_top_registers
}
if {[catch {
  read_sdc $sdc

  # The top's constraints put clk_link on each lane's sout_clk, a pin of the
  # lane's view. Here that pin lies behind the lane's link tree, so each
  # clk_link is defined again where the lane's own constraints define it,
  # at the link clock mux, and reaches the lane's clk_link registers.
  if {$level eq "dpd_top" && $mode eq "func"} {
    foreach lane $lanes {
      set index [lane_index $lane]
      create_generated_clock -name clk_link$index -source [get_ports clk_dsp] -divide_by 2 \
        [get_pins $lane/u_link_clock_mux.u_cell/Y]
    }
  }
  set_propagated_clock [all_clocks]
  if {$case_file ne ""} {
    source $case_file
  }
} message]} {
  fail "constraints: $message"
}
if {$level eq "dpd_top" && $::top_reference_reads == 0} {
  fail "the SDC measured no clock arrival, so the top's port budgets have no reference"
}

# ============================================================================
# Annotation
# ============================================================================

# A driver whose net has no load carries no wire, so it has no parasitics
# and is left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  fail "parasitic annotation report not understood"
}
set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1]
set names [lmap line [split $section \n] { string trim $line }]
set names [lsearch -all -inline -not -exact $names ""]
if {[llength $names] != $unannotated} {
  fail "[llength $names] unannotated drivers listed, the report counts $unannotated"
}
set loaded {}
foreach name $names {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "unannotated driver $name is not a pin of the design"
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {[llength $net] == 0} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend loaded $name
  }
}
note [format "%-8s %-6s parasitics: %d drivers unannotated with loads, %d partly, %d without loads" \
  $corner $mode [llength $loaded] $partial [expr {$unannotated - [llength $loaded]}]]
judge {[llength $loaded] == 0} "[llength $loaded] loaded drivers have no parasitics: [join [lrange $loaded 0 4] " "]"
judge {$partial == 0} "$partial drivers have parasitics only in part"

# ============================================================================
# Clocked registers
# ============================================================================

set clocked [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_full_name $clock]] {
    dict set clocked [get_full_name $cell] 1
  }
}
set unclocked {}
foreach cell [all_registers] {
  if {![dict exists $clocked [get_full_name $cell]]} {
    lappend unclocked [get_full_name $cell]
  }
}
note [format "%-8s %-6s registers: %d clocked, %d without a clock" $corner $mode [dict size $clocked] [llength $unclocked]]
judge {[llength $unclocked] == 0} "[llength $unclocked] registers have no clock: [join [lrange $unclocked 0 4] " "]"

# ============================================================================
# Slack
# ============================================================================

set setup_worst [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold_worst  [sta::worst_slack -min]
if {abs($setup_worst) > 1e20 || abs($hold_worst) > 1e20} {
  fail "no timed path"
}
note [format "%-8s %-6s setup: worst %8.1f ps, total %10.1f ps" $corner $mode $setup_worst $setup_total]
note [format "%-8s %-6s hold:  worst %8.1f ps" $corner $mode $hold_worst]
if {$corner eq $setup_corner} {
  judge {$setup_worst >= 0.0} [format "worst setup slack %.1f ps" $setup_worst]
}
judge {$hold_worst >= 0.0} [format "worst hold slack %.1f ps" $hold_worst]

set paths_file [file rootname $report_file].paths
file mkdir [file dirname $paths_file]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $paths_file

# ============================================================================
# Sample outputs
# ============================================================================

# The top's multicycle from clk_dsp to the sample outputs holds only while
# no clk_dsp register reaches them, which only the flat view shows.
if {$level eq "dpd_top" && $mode eq "func"} {
  foreach lane $lanes {
    set index [lane_index $lane]
    set outputs [get_ports "sout${index}_data[*] sout${index}_valid"]
    set from_dsp  [llength [find_timing_paths -from [get_clocks clk_dsp] -to $outputs -path_delay max]]
    set from_link [llength [find_timing_paths -from [get_clocks clk_link$index] -to $outputs -path_delay max \
                              -group_path_count 100 -endpoint_path_count 1]]
    note [format "%-8s %-6s sout%d: %d ports timed from clk_link%d, %d paths from clk_dsp" \
      $corner $mode $index $from_link $index $from_dsp]
    judge {$from_dsp == 0} "a clk_dsp register reaches the sample outputs of $lane"
    judge {$from_link == [llength $outputs]} "$from_link of [llength $outputs] sample outputs of $lane are timed from clk_link$index"
  }
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Macros, clock gates and the divider are no leaves of the tree.
proc leaf_arrivals {clock} {
  global clock_makers
  set found [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set maker 0
    foreach pattern $clock_makers {
      if {[string match $pattern $name]} {
        set maker 1
      }
    }
    if {$maker} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e20} {
      error "arrival at [get_full_name $pin] is not readable: $early $late"
    }
    dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $found
}

proc partition_of {pin_name} {
  set slash [string first / $pin_name]
  set head [string range $pin_name 0 [expr {$slash - 1}]]
  if {$slash > 0 && $head in $::lanes} {
    return $head
  }
  return $::level
}

# {partition arrivals} of one clock
proc arrivals_by_partition {clock} {
  set parts [dict create]
  dict for {pin time} [leaf_arrivals $clock] {
    dict lappend parts [partition_of $pin] $time
  }
  return $parts
}

proc spread {times} {
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $times] $high [expr {$high - [tcl::mathfunc::min {*}$times]}]]
}

proc clock_line {partition clock times} {
  global corner mode
  lassign [spread $times] count insertion skew
  note [format "%-8s %-6s %-7s %-9s registers %5d  insertion %6.1f  skew %5.1f ps" \
    $corner $mode $partition $clock $count $insertion $skew]
  return [list $insertion $skew]
}

if {$mode eq "func"} {
  if {[catch {
    set domains {clk_dsp}
    if {$level eq "dpd_top"} {
      lappend domains clk_tlm clk_ring
    } else {
      lappend domains clk_link
    }
    foreach lane $lanes {
      lappend domains clk_link[lane_index $lane]
    }
    set dsp_times {}
    foreach clock $domains {
      set parts [arrivals_by_partition $clock]
      if {[dict size $parts] == 0} {
        error "$clock reaches no register"
      }
      dict for {partition times} $parts {
        lassign [clock_line $partition $clock $times] insertion skew
        judge {$skew <= $domain_skew_limit} [format "%s skew %.1f ps in %s, over %g" $clock $skew $partition $domain_skew_limit]
        if {$clock eq "clk_dsp"} {
          set dsp_times [concat $dsp_times $times]
        }
        if {$corner ne $setup_corner || $level ne "dpd_top"} {
          continue
        }
        if {$clock eq "clk_dsp" && $partition eq $level} {
          judge {$insertion <= $top_insertion_limit} [format "clk_dsp insertion %.1f ps at the top, over %g" $insertion $top_insertion_limit]
        } elseif {$clock eq "clk_dsp"} {
          judge {$insertion <= $lane_insertion_limit} [format "clk_dsp insertion %.1f ps in %s, over %g" $insertion $partition $lane_insertion_limit]
        } elseif {[string match clk_link* $clock]} {
          judge {$insertion <= $link_insertion_limit} [format "%s insertion %.1f ps, over %g" $clock $insertion $link_insertion_limit]
        }
      }
      if {$clock eq "clk_dsp" && $level eq "dpd_top"} {
        judge {[dict size $parts] == $lane_count + 1} "clk_dsp reaches registers in [dict size $parts] of [expr {$lane_count + 1}] partitions"
      }
    }
    if {$level eq "dpd_top"} {
      lassign [clock_line levels clk_dsp $dsp_times] insertion skew
      judge {$skew <= $level_skew_limit} [format "clk_dsp skew %.1f ps across the levels, over %g" $skew $level_skew_limit]
    }
  } message]} {
    fail "clock arrivals: $message"
  }
}

# ============================================================================
# Worst hold paths by class
# ============================================================================

# The worst hold paths, classed by the partitions of their ends, show
# whether a miss lies at the lane boundary or inside a level.
proc path_class {start end} {
  set from [partition_of $start]
  set to   [partition_of $end]
  if {$from eq $::level && $to eq $::level} {
    return top
  } elseif {$from eq $::level} {
    return top_to_lane
  } elseif {$to eq $::level} {
    return lane_to_top
  } elseif {$from ne $to} {
    return lane_to_lane
  }
  return inside_lane
}

if {$level eq "dpd_top"} {
  if {[catch {
    set classes [dict create]
    set ranked {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end   [get_full_name [get_property $path_end endpoint]]
      set class [path_class $start $end]
      set slack [get_property $path_end slack]
      set launch  [get_property $path_end startpoint_clock]
      set capture [get_property $path_end endpoint_clock]
      if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
        set class ${class}_between_clocks
      }
      lappend ranked [list $slack $class]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 49] {
      dict lappend classes [lindex $entry 1] [lindex $entry 0]
    }
    dict for {class slacks} $classes {
      note [format "%-8s %-6s hold paths  %-28s %3d of the worst 50, worst %7.1f ps" \
        $corner $mode $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    }
  } message]} {
    fail "hold path classes: $message"
  }
}

# ============================================================================
# Lane port windows
# ============================================================================

# Each lane's port budgets must hold what the top delivers. At every lane
# input, the earliest and latest data arrival, counted from the mean clock
# arrival at that lane's registers, must lie inside the lane's window. The
# earliest arrival is read at the top's driver and the latest at the lane's
# loads, so the wires on both sides count against the window.
set tester_inputs {sin_t* scan_in*}

# A later entry can only tighten an earlier one, which for an input means
# an earlier change or a later arrival, so the window is the widest of the
# entries that name the port.
proc window_of {port} {
  global budgets mode
  set low   1e9
  set high -1e9
  set found 0
  foreach {name budget_mode direction minimum maximum} $budgets {
    if {$direction ne "input" || ![string match $name $port] || $budget_mode ni [list * $mode]} {
      continue
    }
    set low  [expr {min($low, $minimum * 1000.0)}]
    set high [expr {max($high, $maximum * 1000.0)}]
    set found 1
  }
  return [expr {$found ? [list $low $high] : {}}]
}

proc pin_arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e20} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
}

if {$level eq "dpd_top"} {
  if {[catch {
    set budgets [exec python3 $script_dir/port_budgets.py $lane_budgets]
    set window_clock [expr {$mode eq "func" ? "clk_dsp" : "clk_scan"}]
    set half_period [expr {[get_property [get_clocks $window_clock] period] / 2.0}]
    set parts [arrivals_by_partition $window_clock]
    set worst [dict create]
    foreach lane $lanes {
      if {![dict exists $parts $lane]} {
        error "$window_clock reaches no register in $lane"
      }
      set times [dict get $parts $lane]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      foreach port [get_pins $lane/* -filter "direction == input"] {
        set name [get_property $port name]
        set window [window_of $name]
        if {![llength $window] || [string match clk_* $name]} {
          continue
        }
        set outside [get_nets -of_objects $port]
        set inside  [get_nets -quiet "$lane/$name"]
        set drivers {}
        foreach pin [get_pins -of_objects $outside -filter "direction == output"] {
          if {[partition_of [get_full_name $pin]] eq $level} {
            lappend drivers $pin
          }
        }
        set drivers [concat $drivers [get_ports -quiet -of_objects $outside -filter "direction == input"]]
        set loads [expr {[llength $inside] == 1 ? [get_pins -of_objects $inside -filter "direction == input"] : {}}]
        if {[llength $drivers] != 1 || ![llength $loads]} {
          error "[get_full_name $port] has [llength $drivers] drivers in the top and [llength $loads] loads in the lane"
        }
        set early [pin_arrival [lindex $drivers 0] min]
        set late  [tcl::mathfunc::max -1e30 {*}[concat {*}[lmap pin $loads { pin_arrival $pin max }]]]
        if {$early eq "" || $late < -1e29} {
          continue
        }
        set offset $mean
        if {$mode eq "shift"} {
          foreach pattern $tester_inputs {
            if {[string match $pattern $name]} {
              set offset [expr {$mean + $half_period}]
            }
          }
        }
        set group [regsub {\[\d+\]$} $name {}]
        set group [regsub {_\w+$} $group {_*}]
        set low  [expr {$early - $offset}]
        set high [expr {$late - $offset}]
        if {![dict exists $worst $group]} {
          dict set worst $group [list 1e9 -1e9 {*}$window 0]
        }
        lassign [dict get $worst $group] group_low group_high window_low window_high count
        dict set worst $group [list [expr {min($group_low, $low)}] [expr {max($group_high, $high)}] \
          $window_low $window_high [incr count]]
      }
    }
    if {![dict size $worst]} {
      error "no lane input has a budget in $mode"
    }
    dict for {group values} $worst {
      lassign $values low high window_low window_high count
      note [format "%-8s %-6s lane window %-10s %4d pins  measured %7.1f to %7.1f ps, budget %7.1f to %7.1f ps" \
        $corner $mode $group $count $low $high $window_low $window_high]
      judge {$low >= $window_low} [format "lane inputs %s change %.1f ps from the lanes' mean edge, earlier than their budget of %.1f" $group $low $window_low]
      if {$corner eq $setup_corner} {
        judge {$high <= $window_high} [format "lane inputs %s settle %.1f ps from the lanes' mean edge, later than their budget of %.1f" $group $high $window_high]
      }
    }
  } message]} {
    fail "lane port windows: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

file mkdir [file dirname $report_file]
set handle [open $report_file w]
foreach line $lines {
  puts $handle $line
}
foreach failure $failures {
  puts $handle "FAIL: $failure"
  puts "flat_timing: FAIL: $level $mode $corner: $failure"
}
close $handle
if {[llength $failures] > 0} {
  exit 1
}
puts "flat_timing: PASS: $level $mode $corner"
