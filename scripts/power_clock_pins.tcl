# ----------------------------------------------------------------------------
# power_clock_pins.tcl : clock-pin power of registers and RAMs
# ----------------------------------------------------------------------------

# The clock-pin power of a register or RAM is its internal power with every
# other pin at zero toggle density and its duty kept. The level is read as
# its power run read it, with the run's own RAM views, port loads and
# workload activity.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_clock_pins: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need {path} {
  if {![file isfile $path]} {
    puts "power_clock_pins: FAIL: $path is missing"
    exit 1
  }
  return $path
}

set run_dir   [setting POWER_RUN]
set table     [setting POWER_TABLE]
set kit_libs  [file join [setting FLOW_HOME] platforms asap7 lib NLDM]

set clock_pins {CLK clk rclk wclk}
set flavors {RVT LVT SLVT}
set groups {AO INVBUF OA SEQ SIMPLE}

if {[catch {

  # --------------------------------------------------------------------------
  # Views, layout and activity
  # --------------------------------------------------------------------------
  foreach flavor $flavors {
    foreach group $groups {
      set found [glob -nocomplain $kit_libs/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "[llength $found] typical libraries of $group $flavor"
      }
      read_liberty [lindex $found 0]
    }
  }
  set ram_views [lsort [glob -nocomplain $run_dir/power/macro*.lib]]
  if {$ram_views eq ""} {
    error "no RAM view in $run_dir/power"
  }
  foreach view $ram_views {
    read_liberty $view
  }
  read_db [need $run_dir/layout/final.odb]

  set spef [need $run_dir/parasitics/TT.spef]
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source [need $run_dir/power/ports.sdc]
  # the activity file keeps its table in this namespace
  namespace eval ::so {}
  source [need $run_dir/activity/activity.tcl]

  # --------------------------------------------------------------------------
  # Registers and RAMs with their activity
  # --------------------------------------------------------------------------
  set scene [sta::cmd_scene]
  set clocked {}
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell] || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    set clock {}
    set others {}
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      if {[lsearch -exact $clock_pins [get_property $pin lib_pin_name]] >= 0} {
        lappend clock $pin
      } else {
        lappend others $pin
      }
    }
    if {$clock eq ""} {
      continue
    }
    set clock_density [lindex [get_property [lindex $clock 0] activity] 0]
    set output_density 0.0
    set data_density 0.0
    set duties {}
    foreach pin $others {
      lassign [get_property $pin activity] density duty
      lappend duties $pin $duty
      if {[get_property $pin direction] eq "output"} {
        set output_density [expr {max($output_density, $density)}]
      } elseif {[get_property $pin lib_pin_name] eq "D"} {
        set data_density $density
      }
    }
    lappend clocked [list $inst $cell $duties $clock_density $output_density $data_density \
                      [sta::instance_power $inst $scene]]
  }
  if {$clocked eq ""} {
    error "no register or RAM found"
  }

  # --------------------------------------------------------------------------
  # Clock pins alone
  # --------------------------------------------------------------------------
  # Reading an activity after a change propagates them all again, so every
  # duty was read above and the pins are set without a read between.
  foreach entry $clocked {
    foreach {pin duty} [lindex $entry 2] {
      sta::set_power_pin_activity $pin 0.0 $duty
    }
  }
  set stream [open $table w]
  puts $stream [join {instance cell clock_pin_w clock_density output_density data_density internal_w total_w} \t]
  foreach entry $clocked {
    lassign $entry inst cell duties clock_density output_density data_density before
    set after [sta::instance_power $inst $scene]
    puts $stream [join [list [string map {\\ {}} [get_full_name $inst]] $cell [lindex $after 0] \
                         $clock_density $output_density $data_density [lindex $before 0] \
                         [lindex $before 3]] \t]
  }
  close $stream
  puts "power_clock_pins: [llength $clocked] registers and RAMs written to $table"

} message]} {
  puts "power_clock_pins: FAIL: $message"
  exit 1
}
