# ----------------------------------------------------------------------------
# pdn.tcl : supply connections and grid pieces of both levels
# ----------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Rails on M1 and M2 along the rows, joined by stacked vias up to M5.
proc add_rails {grid} {
  global rail_width
  add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
}

# RAM supply pins lie on M4 across the macro; M5 straps over it join them.
# The core straps stop at half the row halo, so that the first rail beyond
# the cut rows still meets them.
proc add_ram_grid {masters} {
  global m5_strap_width m5_strap_spacing macro_halo_x macro_halo_y
  set grid_halo_x [expr {$macro_halo_x / 2}]
  set grid_halo_y [expr {$macro_halo_y / 2}]
  define_pdn_grid -name rams -voltage_domains CORE -macro -cells $masters \
    -halo [list $grid_halo_x $grid_halo_y $grid_halo_x $grid_halo_y]
  add_pdn_stripe -grid rams -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch 2.16 -offset 1.08
  add_pdn_connect -grid rams -layers {M4 M5}
  add_pdn_connect -grid rams -layers {M5 M6}
}
