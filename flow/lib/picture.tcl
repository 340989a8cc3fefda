# ----------------------------------------------------------------------------
# picture.tcl : PNG of a placed level from its DEF
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set repo_dir [file dirname $flow_dir]
source $flow_dir/lib/views.tcl

set def_file     $::env(LAYOUT_DEF)
set picture_file $::env(LAYOUT_PICTURE)
set lane_lef     [file join [file dirname [file dirname $def_file]] dpd_lane dpd_lane.lef]

set macro_lefs {}
foreach master {fakeregfile_64x64 fakeram_256x128 fakeram7_256x32} {
  lappend macro_lefs $kit_dir/lef/$master.lef
}
if {[file exists $lane_lef]} {
  lappend macro_lefs $lane_lef
}
read_physical_views $macro_lefs
read_def $def_file

set die      [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pixels   [expr {min(4000, max(1600, int($width_um * 8)))}]

# placement without the grid, then the grid alone
save_image -width $pixels -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $picture_file
save_image -width $pixels -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  [file rootname $picture_file].grid.png
puts "picture $picture_file"
