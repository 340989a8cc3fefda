# ----------------------------------------------------------------------------
# views.tcl : dpd_top timing view of one corner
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

# One corner is loaded, so that the view takes no other corner's delays.
# The port drivers stay out, since the chip adds its own and a driver would
# count into every arc.
set ::views_without_drivers 1
stage_load final
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design_name}_$corner_name $build_dir/${design_name}_$corner_name.lib
puts "timing view $corner_name written from final"
