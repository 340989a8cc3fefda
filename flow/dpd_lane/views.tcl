# ----------------------------------------------------------------------------
# views.tcl : dpd_lane timing view of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set corner_name   [setting_from_env LAYOUT_CORNER slow]
set timing_corner ""
dict for {tag name} $corner_names {
  if {$name eq $corner_name} {
    set timing_corner $tag
  }
}
if {$timing_corner eq ""} {
  error "corner $corner_name is not one of [dict values $corner_names]"
}
stage_begin views_$corner_name

# The view's constraints hold both modes' clocks and no port drivers, since
# the top adds its own and a driver would count into every arc. The clocks
# run through the built tree.
set sdc_file $views_sdc_file
stage_load $abstract_source
set_propagated_clock [all_clocks]
read_spef $build_dir/$abstract_source.spef

file mkdir $abstract_dir
write_timing_model -library_name ${design_name}_$corner_name $abstract_dir/${design_name}_$corner_name.lib
puts "timing view $corner_name written from $abstract_source"
