# ----------------------------------------------------------------------------
# abstract.tcl : dpd_top LEF abstract for chip integration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin abstract
stage_load final

write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
puts "abstract written from final"
