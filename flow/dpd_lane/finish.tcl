# ----------------------------------------------------------------------------
# finish.tcl : dpd_lane final layout, netlist and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin final
stage_load_scenes eco

check_placement
report_stage
stage_save
write_final_views $build_dir $extraction_rules
