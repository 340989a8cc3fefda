# ----------------------------------------------------------------------------
# recover.tcl : SLVT cells back to LVT where setup allows
# ----------------------------------------------------------------------------

# Repair buys SLVT cells against estimates that read the clock nets later
# than extraction does, and many of them end with far more setup slack
# than they were bought for. On extracted wires, a cell whose output has
# more slack than a round's threshold goes to LVT, whose cells have the
# same footprint and pins, so that no wire changes. The swapped cells on
# every path left under the margin, and those that load its nets, go back,
# until none is. Paths that the repair left under the margin keep their
# slack.
proc recover_slvt {thresholds margin recover_tolerance} {
  set block [ord::get_db_block]

  # The cells that make a clock stay as they are: the clock dividers, and
  # every cell that drives a cell whose output is a clock net, such as the
  # inverter before the link clock mux.
  set kept {}
  if {[info exists ::clock_makers]} {
    foreach inst [$block getInsts] {
      foreach pattern $::clock_makers {
        if {[string match $pattern [$inst getName]]} {
          lappend kept [$inst getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set driver [net_driver [$input getNet]]
          if {$driver ne "NULL"} {
            lappend kept [[$driver getInst] getName]
          }
        }
      }
    }
  }
  set kept [lsort -unique $kept]

  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [string match ICG* $master] || [$inst isDoNotTouch]
        || [lsearch -sorted $kept [$inst getName]] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend candidates [list [$inst getName] [[$iterm getMTerm] getName] $master]
      }
    }
  }

  set margin  [expr {min($margin, [sta::worst_slack -max])}]
  set swapped [dict create]
  foreach threshold $thresholds {
    set round [dict create]
    foreach candidate $candidates {
      lassign $candidate name pin master
      if {[get_property [get_cells $name] ref_name] ne $master} {
        continue
      }
      if {[get_property [get_pins $name/$pin] slack_max] > $threshold} {
        replace_cell [get_cells $name] [regsub {_SL$} $master {_L}]
        dict set swapped $name $master
        dict set round $name $master
      }
    }
    for {set pass 0} {$pass < 20} {incr pass} {
      set paths {}
      foreach scene [get_scenes] {
        lappend paths {*}[find_timing_paths -path_delay max -scenes [get_name $scene] -slack_max $margin \
                            -group_path_count 100000 -endpoint_path_count 1]
      }
      set reverted 0
      foreach path $paths {
        set names {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          lappend names [get_full_name [get_property $pin instance]]
          foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
              lappend names [get_full_name [get_property $load instance]]
            }
          }
        }
        foreach name $names {
          if {[dict exists $round $name]} {
            replace_cell [get_cells $name] [dict get $round $name]
            dict unset round $name
            dict unset swapped $name
            incr reverted
          }
        }
      }
      if {$reverted == 0} {
        break
      }
    }
    # A round whose swaps still leave the worst slack further under the
    # margin, through paths that the loop above does not trace, is undone.
    if {[sta::worst_slack -max] < $margin - $recover_tolerance} {
      dict for {name master} $round {
        if {[dict exists $swapped $name]} {
          replace_cell [get_cells $name] $master
          dict unset swapped $name
        }
      }
    }
    puts [format "recover: %d cells in LVT after the round above %g ps of slack, worst setup %.1f ps" \
      [dict size $swapped] $threshold [sta::worst_slack -max]]
  }
  puts "recover: [dict size $swapped] SLVT cells to LVT in all"
}
