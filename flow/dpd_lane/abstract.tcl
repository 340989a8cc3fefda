# ----------------------------------------------------------------------------
# abstract.tcl : dpd_lane LEF abstract for the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
stage_begin abstract
stage_load $abstract_source

# The top crosses the lane on M7 only, so every lane layer is closed to it,
# also those that an unrouted lane does not use yet.
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach layer_name $abstract_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $abstract_dir/$design_name.lef
puts "abstract written from $abstract_source"
