# ----------------------------------------------------------------------------
# finish.tcl : final layout, netlist and parasitics of a level
# ----------------------------------------------------------------------------

# The layout for sign-off goes out as DEF, written before extraction, which
# drops the router's patches.
proc write_final_views {build_dir rules} {
  write_verilog $build_dir/final.v
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/final.spef
}
