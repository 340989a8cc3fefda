# ----------------------------------------------------------------------------
# eco_hooks.tcl : router messages that an ECO's routing reacts to
# ----------------------------------------------------------------------------

# Detailed routing of a changed layout. When the router stops on a pin that
# it finds no access to (DRT-1231), the nets that it names are returned, so
# that their wires can be removed and the round repeated; any other stop is
# an error. Violations left after a complete run are an error too.
proc route_in_detail_or_name {report} {
  if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach {all net} [regexp -all -inline {net[: ]+'?([^\s',;]+)} $message] {
      lappend nets $net
    }
    if {[llength $nets] == 0} {
      error "the router stopped on pin access without naming a net: $message"
    }
    return [lsort -unique $nets]
  }
  set markers [count_route_markers [detailed_route_num_drvs] $report]
  puts "route: $markers violations after detailed routing"
  if {$markers > 0} {
    error "detailed routing left $markers violations, listed in $report"
  }
  return {}
}
