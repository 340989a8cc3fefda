# ----------------------------------------------------------------------------
# windows.tcl : lane port windows and electrical limits at the top
# ----------------------------------------------------------------------------

# ============================================================================
# Lane windows
# ============================================================================

# Input windows of the lane in one mode, in ps from the lane registers'
# mean edge, as {pattern {low high}}. A later entry of the timing file only
# tightens an earlier one, so a port takes the widest entry naming it.
proc lane_windows {budget_file {window_mode func}} {
  global rev3_repo
  set text [exec python3 $rev3_repo/scripts/port_budgets.py $budget_file]
  set windows [dict create]
  foreach {name mode direction low high} $text {
    if {$direction ne "input" || $mode ni [list * $window_mode]} {
      continue
    }
    set low  [expr {$low * 1000.0}]
    set high [expr {$high * 1000.0}]
    if {[dict exists $windows $name]} {
      lassign [dict get $windows $name] old_low old_high
      set low  [expr {min($low, $old_low)}]
      set high [expr {max($high, $old_high)}]
    }
    dict set windows $name [list $low $high]
  }
  if {![dict size $windows]} {
    error "$budget_file gives no input window in $window_mode"
  }
  return $windows
}

proc window_of_pin {windows port} {
  set found {}
  dict for {pattern window} $windows {
    if {[string match $pattern $port]} {
      if {$found eq ""} {
        set found $window
      } else {
        set found [list [expr {min([lindex $found 0], [lindex $window 0])}] \
                        [expr {max([lindex $found 1], [lindex $window 1])}]]
      }
    }
  }
  return $found
}

# Mean insertion of the lane at each corner in one mode, clk_dsp in func
# and clk_scan in shift, from the lane's layout
proc lane_insertion {file {mode func}} {
  if {![file exists $file]} {
    error "the lane's insertion report $file is missing"
  }
  set insertion [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[scan $line "%s %s %f %d" line_mode corner time count] != 4} {
      error "$file: unreadable line: $line"
    }
    if {$line_mode eq $mode} {
      dict set insertion $corner $time
    }
  }
  close $handle
  foreach corner {slow fast} {
    if {![dict exists $insertion $corner]} {
      error "$file gives no insertion at $corner in $mode"
    }
  }
  return $insertion
}

# Early and late arrival of one clock edge's data or clock at a pin, as
# {early late} over both transitions, or {} if none arrives. The edge is
# the rising one of clk_dsp unless named.
proc edge_arrivals {pin scene {clock clk_dsp} {edge ^}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set early {}
  set late  {}
  foreach line [split $text \n] {
    if {![string match "($clock $edge)*" [string trim $line]]} {
      continue
    }
    foreach {transition times} [lrange [string trim $line] 2 end] {
      if {$times eq "---:---"} {
        continue
      }
      if {[scan $times %f:%f first last] != 2} {
        error "arrival at [get_full_name $pin] is not readable: $line"
      }
      lappend early $first
      lappend late $last
    }
  }
  if {![llength $early]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Mean edge of each lane's registers at a scene: its clock pin's arrival,
# midway between early and late, plus the lane's own insertion. The clock
# is clk_dsp unless named.
proc lane_edges {scene insertion {clock ""}} {
  global lane_master clock_port
  if {$clock eq ""} {
    set clock $clock_port
  }
  set edges [dict create]
  foreach iterm [macro_clock_pins $lane_master $clock_port] {
    set lane [[$iterm getInst] getName]
    set times [edge_arrivals [get_pins $lane/$clock] $scene $clock]
    if {$times eq ""} {
      error "$clock does not reach $lane"
    }
    dict set edges $lane [expr {[mean_of $times] + $insertion}]
  }
  return $edges
}

# Lane input pins that have a window, as {pin lane port window}
proc lane_window_pins {windows} {
  global lane_master clock_port
  set found {}
  foreach iterm [macro_clock_pins $lane_master $clock_port] {
    set lane [[$iterm getInst] getName]
    foreach pin [get_pins $lane/* -filter "direction == input"] {
      set port [get_property $pin name]
      if {[string match clk_* $port]} {
        continue
      }
      set window [window_of_pin $windows $port]
      if {$window ne ""} {
        lappend found [list $pin $lane $port $window]
      }
    }
  }
  if {![llength $found]} {
    error "no lane input has a window"
  }
  return $found
}

# ============================================================================
# Window budgets for repair
# ============================================================================

# The lane's timing view holds the lane to its real input paths, which are
# shorter than its windows, so the top's repair and power recovery would
# let a lane input settle past its window. Each windowed lane input
# therefore gets a path delay bound in the flow's own session, set so that
# the required time at the slow corner is the window's late edge less one
# margin, and at the fast corner its early edge plus the other. Sign-off
# reads the committed constraints without them.
#
# A bound moves the required time from the capture edge to its own value,
# so each bound is the wanted required time less the one that the path has
# without it, less the period for setup.
proc apply_window_budgets {budget_file insertion_file late_margin early_margin} {
  set windows   [lane_windows $budget_file]
  set insertion [lane_insertion $insertion_file]
  set slow [lsearch -inline [mode_scenes func] *slow*]
  set fast [lsearch -inline [mode_scenes func] *fast*]
  set period [get_property [get_clocks clk_dsp] period]
  set late_edges  [lane_edges $slow [dict get $insertion slow]]
  set early_edges [lane_edges $fast [dict get $insertion fast]]

  set bounds {}
  foreach entry [lane_window_pins $windows] {
    lassign $entry pin lane port window
    lassign $window low high
    set late  [lindex [find_timing_paths -path_delay max -scenes $slow -to $pin] 0]
    set early [lindex [find_timing_paths -path_delay min -scenes $fast -to $pin] 0]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set latest   [expr {[dict get $late_edges $lane] + $high - $late_margin}]
    set earliest [expr {[dict get $early_edges $lane] + $low + $early_margin}]
    lappend bounds [list $pin $latest [expr {$latest - ([get_property $late required] - $period)}] \
                              $earliest [expr {$earliest - [get_property $early required]}]]
  }
  if {![llength $bounds]} {
    error "no windowed lane input has a timed path"
  }
  foreach bound $bounds {
    lassign $bound pin latest maximum earliest minimum
    set_max_delay $maximum -to $pin
    set_min_delay $minimum -to $pin
  }

  # The first bound is read back, so that a change in how the timer counts
  # a bound stops the flow rather than moving every window.
  lassign [lindex $bounds 0] pin latest maximum earliest minimum
  set late  [lindex [find_timing_paths -path_delay max -scenes $slow -to $pin] 0]
  set early [lindex [find_timing_paths -path_delay min -scenes $fast -to $pin] 0]
  if {abs([get_property $late required] - $latest) > 1.0 || abs([get_property $early required] - $earliest) > 1.0} {
    error [format "the bound at %s gives required times %.1f and %.1f ps, not %.1f and %.1f ps" \
      [get_full_name $pin] [get_property $late required] [get_property $early required] $latest $earliest]
  }
  puts "windows: [llength $bounds] lane inputs bounded to their windows, $late_margin ps in at the late edge and $early_margin ps at the early one"
}

# ============================================================================
# Window report
# ============================================================================

# Every windowed lane input against its window: the latest data at the
# slow corner and the earliest at the fast one, from the lane registers'
# mean edge. The stage stops when one lies outside an edge that it judges;
# behind the tree only the late edges are judged, since hold is repaired in
# the next stage.
proc check_lane_windows {budget_file insertion_file report {edges {early late}}} {
  set windows   [lane_windows $budget_file]
  set insertion [lane_insertion $insertion_file]
  set slow [lsearch -inline [mode_scenes func] *slow*]
  set fast [lsearch -inline [mode_scenes func] *fast*]
  set late_edges  [lane_edges $slow [dict get $insertion slow]]
  set early_edges [lane_edges $fast [dict get $insertion fast]]

  set groups [dict create]
  set outside {}
  foreach entry [lane_window_pins $windows] {
    lassign $entry pin lane port window
    lassign $window low high
    set late  [edge_arrivals $pin $slow]
    set early [edge_arrivals $pin $fast]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set first [expr {[lindex $early 0] - [dict get $early_edges $lane]}]
    set last  [expr {[lindex $late 1] - [dict get $late_edges $lane]}]
    set group [regsub {_\w+$} [regsub {\[\d+\]$} $port {}] {_*}]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 1e9 -1e9 $low $high 0]
    }
    lassign [dict get $groups $group] group_first group_last - - count
    dict set groups $group [list [expr {min($group_first, $first)}] [expr {max($group_last, $last)}] \
      $low $high [incr count]]
    if {("early" in $edges && $first < $low) || ("late" in $edges && $last > $high)} {
      lappend outside [format "%s/%s %.1f to %.1f ps, window %.1f to %.1f ps" $lane $port $first $last $low $high]
    }
  }
  if {![dict size $groups]} {
    error "no lane input has an arrival to judge"
  }

  set lines {}
  dict for {group values} $groups {
    lassign $values first last low high count
    lappend lines [format "%-10s %4d pins  %7.1f to %7.1f ps  window %7.1f to %7.1f ps  margins %6.1f %6.1f ps" \
      $group $count $first $last $low $high [expr {$first - $low}] [expr {$high - $last}]]
  }
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle "# lane inputs from the lanes' mean edge: earliest at FF, latest at SS; judged: [join $edges { and }]"
  puts $handle [join $lines \n]
  foreach line $outside {
    puts $handle "outside: $line"
  }
  close $handle
  foreach line $lines {
    puts "windows: $line"
  }
  if {[llength $outside]} {
    error "[llength $outside] lane inputs lie outside their windows, first [lindex $outside 0] ($report)"
  }
}

# ============================================================================
# Tester inputs in shift
# ============================================================================

# The tester drives the lanes' sample and chain inputs from the falling
# clk_scan edge, so at a lane they count from its registers' mean clk_scan
# edge plus half a period. The late edge of their shift window leaves the
# top a few hundred ps at SS for its wires, its buffers and the clk_scan
# insertion difference between the levels, and on a short port path the
# hold buffers that functional mode asks for take most of it.

# The scenes and lane edges that tester inputs are judged against, as a
# dict. Buffers on data paths leave them as they are.
proc tester_context {insertion_file} {
  set shift_insertion [lane_insertion $insertion_file shift]
  set func_insertion  [lane_insertion $insertion_file func]
  set_mode shift
  set context [dict create \
    slow [lsearch -inline [mode_scenes shift] *slow*] \
    fast [lsearch -inline [mode_scenes shift] *fast*] \
    func_fast [lsearch -inline [mode_scenes func] *fast*] \
    half [expr {[get_property [get_clocks clk_scan] period] / 2.0}]]
  dict set context late_edges  [lane_edges [dict get $context slow] [dict get $shift_insertion slow] clk_scan]
  dict set context early_edges [lane_edges [dict get $context fast] [dict get $shift_insertion fast] clk_scan]
  set_mode func
  dict set context func_edges  [lane_edges [dict get $context func_fast] [dict get $func_insertion fast]]
  return $context
}

# The earliest arrival at FF and the latest at SS of the tester's data at
# a lane input in shift, as {early late} in ps from the lane's mean clk_scan
# edge plus half a period
proc tester_pin_arrivals {context pin lane} {
  set_mode shift
  set late  [edge_arrivals $pin [dict get $context slow] clk_scan v]
  set early [edge_arrivals $pin [dict get $context fast] clk_scan v]
  set_mode func
  if {$late eq "" || $early eq ""} {
    error "the falling clk_scan edge does not reach [get_full_name $pin] in shift"
  }
  set half [dict get $context half]
  return [list [expr {[lindex $early 0] - [dict get $context early_edges $lane] - $half}] \
               [expr {[lindex $late 1] - [dict get $context late_edges $lane] - $half}]]
}

# Earliest functional arrival at a lane input at FF, from the lane's mean
# clk_dsp edge
proc functional_early {context pin lane} {
  set_mode func
  set times [edge_arrivals $pin [dict get $context func_fast]]
  if {$times eq ""} {
    error "clk_dsp data do not reach [get_full_name $pin]"
  }
  return [expr {[lindex $times 0] - [dict get $context func_edges $lane]}]
}

# Each windowed tester input of the lanes in shift, as
# {pin lane port low high early late}
proc tester_arrivals {budget_file context} {
  global tester_input_patterns
  set found {}
  foreach entry [lane_window_pins [lane_windows $budget_file shift]] {
    lassign $entry pin lane port window
    set tester 0
    foreach pattern $tester_input_patterns {
      if {[string match $pattern $port]} {
        set tester 1
      }
    }
    if {$tester} {
      lappend found [list $pin $lane $port {*}$window {*}[tester_pin_arrivals $context $pin $lane]]
    }
  }
  if {![llength $found]} {
    error "no tester input of a lane has a window in shift"
  }
  return $found
}

# The buffers in a line from a lane input back towards the port that
# drives it, nearest the lane first, up to the first cell that is not a
# buffer of one input
proc buffers_before {pin} {
  set block [ord::get_db_block]
  set lane  [$block findInst [get_full_name [$pin instance]]]
  set net   [[$lane findITerm [get_property $pin name]] getNet]
  set found {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs $mterm
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|HB)\w+_ASAP7_75t_S?[RL]$} [$master getName]]} {
      break
    }
    lappend found $inst
    set net [[$inst findITerm [[lindex $inputs 0] getName]] getNet]
  }
  return $found
}

# A tester input whose latest arrival at SS lies within the late margin of
# its shift window gets the low-threshold flavor of the buffers before it,
# one at a time from the lane's side, until it clears the margin. The
# flavors share one outline and pin shapes, so the routes stand. A swap
# that brings the input's earliest arrival at FF within the early margin
# of its functional or shift window is taken back. Every tester input
# that ends within its late margin is listed in the report.
proc speed_tester_inputs {budget_file insertion_file late_margin early_margin report} {
  set db [ord::get_db]
  set context      [tester_context $insertion_file]
  set func_windows [lane_windows $budget_file func]
  set lines {}
  set swapped 0
  set short {}
  foreach entry [tester_arrivals $budget_file $context] {
    lassign $entry pin lane port low high early late
    if {$late <= $high - $late_margin} {
      continue
    }
    set func_low [lindex [window_of_pin $func_windows $port] 0]
    if {$func_low eq ""} {
      error "$lane/$port has no functional window"
    }
    set before $late
    set cells {}
    foreach inst [buffers_before $pin] {
      if {$late <= $high - $late_margin} {
        break
      }
      set master [$inst getMaster]
      set name   [$master getName]
      if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem]} {
        continue
      }
      set fast_master [$db findMaster ${stem}SL]
      if {$fast_master eq "NULL" || [$fast_master getWidth] != [$master getWidth]
          || [$fast_master getHeight] != [$master getHeight]} {
        continue
      }
      $inst swapMaster $fast_master
      lassign [tester_pin_arrivals $context $pin $lane] shift_early shift_late
      set func_early [functional_early $context $pin $lane]
      if {$func_early < $func_low + $early_margin || $shift_early < $low + $early_margin} {
        $inst swapMaster $master
        continue
      }
      set late $shift_late
      lappend cells "[$inst getName] $name"
      incr swapped
    }
    lappend lines [format "%-8s %-16s late %7.1f to %7.1f ps, window %7.1f to %7.1f ps, %s" \
      $lane $port $before $late $low $high [expr {[llength $cells] ? [join $cells {, }] : "no cell changed"}]]
    if {$late > $high - $late_margin} {
      lappend short "$lane/$port"
    }
  }
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle "# tester inputs within $late_margin ps of their shift window's late edge at SS, and their buffers made low-threshold"
  puts $handle [join $lines \n]
  foreach name $short {
    puts $handle "short: $name ends within the late margin"
  }
  close $handle
  foreach line $lines {
    puts "testers: $line"
  }
  puts "testers: $swapped buffers made low-threshold on [llength $lines] tester inputs, [llength $short] still within the late margin ($report)"
}

# Every tester input against its shift window: the earliest at FF and the
# latest at SS. The stage stops when one lies outside an edge that it
# judges.
proc check_tester_windows {budget_file insertion_file report {edges {early late}}} {
  set groups [dict create]
  set outside {}
  foreach entry [tester_arrivals $budget_file [tester_context $insertion_file]] {
    lassign $entry pin lane port low high early late
    set group [regsub {_\w+$} [regsub {\[\d+\]$} $port {}] {_*}]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 1e9 -1e9 $low $high 0]
    }
    lassign [dict get $groups $group] first last - - count
    dict set groups $group [list [expr {min($first, $early)}] [expr {max($last, $late)}] $low $high [incr count]]
    if {("early" in $edges && $early < $low) || ("late" in $edges && $late > $high)} {
      lappend outside [format "%s/%s %.1f to %.1f ps, window %.1f to %.1f ps" $lane $port $early $late $low $high]
    }
  }
  set lines {}
  dict for {group values} $groups {
    lassign $values first last low high count
    lappend lines [format "%-10s %4d pins  %7.1f to %7.1f ps  window %7.1f to %7.1f ps  margins %6.1f %6.1f ps" \
      $group $count $first $last $low $high [expr {$first - $low}] [expr {$high - $last}]]
  }
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle "# tester inputs in shift from the lanes' mean clk_scan edge plus half a period: earliest at FF, latest at SS; judged: [join $edges { and }]"
  puts $handle [join $lines \n]
  foreach line $outside {
    puts $handle "outside: $line"
  }
  close $handle
  foreach line $lines {
    puts "testers: $line"
  }
  if {[llength $outside]} {
    error "[llength $outside] tester inputs lie outside their shift windows, first [lindex $outside 0] ($report)"
  }
}

# ============================================================================
# Clock arrivals
# ============================================================================

# The top registers' clk_dsp arrivals and each lane clock pin's, midway
# between early and late, at the slow corner
proc report_clock_arrivals {report} {
  global lane_master clock_port
  set slow [lsearch -inline [mode_scenes func] *slow*]
  set registers [dict values [register_arrivals clk_dsp $slow]]
  set lines [list [format "registers %5d  mean %6.1f  earliest %6.1f  latest %6.1f ps" [llength $registers] \
    [mean_of $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]]
  set pins {}
  foreach iterm [macro_clock_pins $lane_master $clock_port] {
    set lane [[$iterm getInst] getName]
    set time [mean_of [edge_arrivals [get_pins $lane/$clock_port] $slow]]
    lappend pins $time
    lappend lines [format "%-9s %6.1f ps" $lane $time]
  }
  lappend lines [format "offset    %6.1f ps from the lane pins' mean to the registers' mean" \
    [expr {[mean_of $registers] - [mean_of $pins]}]]
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle "# clk_dsp arrivals at SS, midway between early and late"
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    puts "arrivals: $line"
  }
}

# ============================================================================
# Electrical report
# ============================================================================

# Slew, capacitance and fanout over every net, with the test inputs free, so
# that nets which case analysis holds constant count like any other. The
# stage stops on any pin over its limit.
proc check_electrical {report} {
  global test_input_ports
  foreach port $test_input_ports {
    unset_case_analysis [get_ports $port]
  }
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  with_output_to_variable worst {
    report_check_types -max_slew -max_capacitance -max_fanout
  }
  foreach port $test_input_ports {
    set_case_analysis 0 [get_ports $port]
  }
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle $worst
  puts $handle $text
  close $handle

  # Neither the cell views nor the constraints limit fanout, so the report
  # has no fanout section; slew and capacitance must both be there.
  set violations [regexp -all -line {\(VIOLATED\)} $text]
  foreach kind {slew capacitance} {
    if {![regexp "max $kind" $worst]} {
      error "the electrical report has no $kind section ($report)"
    }
  }
  foreach kind {slew capacitance} {
    if {[regexp "max $kind\n\n\[^\n\]*\n-+\n(\[^\n\]+)" $worst -> line]} {
      puts "electrical: worst $kind [regsub -all {\s+} [string trim $line] { }]"
    }
  }
  if {[regexp {max fanout} $worst]} {
    error "the electrical report has a fanout section that this check does not read ($report)"
  }
  puts "electrical: $violations pins over their limits with the test inputs free, no fanout limit set ($report)"
  if {$violations > 0} {
    error "$violations pins over their slew, capacitance or fanout limits ($report)"
  }
}
