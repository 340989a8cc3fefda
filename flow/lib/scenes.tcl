# ----------------------------------------------------------------------------
# scenes.tcl : corners and modes of the stages behind the tree
# ----------------------------------------------------------------------------

# ============================================================================
# Views of every corner
# ============================================================================

# A macro with one view is read at every corner; the SDC's derate on it
# stands for its missing corners.
proc corner_macro_libs {corner_name macro_libs} {
  return [lmap lib $macro_libs { string map [list CORNER $corner_name] $lib }]
}

proc read_corner_views {macro_libs} {
  global corner_names
  define_corners {*}[dict values $corner_names]
  dict for {tag name} $corner_names {
    foreach lib [concat [cell_liberty_files $tag] [corner_macro_libs $name $macro_libs]] {
      read_liberty -corner $name $lib
    }
  }
}

# The first mode takes over the corners as its scenes; a later one gets
# scenes of its own, named after the mode and the corner.
proc read_mode {mode sdc} {
  global corner_names macro_libs
  if {![file exists $sdc]} {
    error "constraints $sdc are missing"
  }
  read_sdc -mode $mode $sdc
  if {[llength [get_scenes -modes $mode]] > 0} {
    return
  }
  dict for {tag name} $corner_names {
    set libs [concat [cell_liberty_files $tag] [corner_macro_libs $name $macro_libs]]
    define_scene ${mode}_$name -mode $mode -liberty $libs
  }

  # Port delays find the registers' mean arrival only in a mode that has
  # scenes, so the constraints are read once more.
  read_sdc -mode $mode $sdc
}

proc mode_scenes {mode} {
  return [lmap scene [get_scenes -modes $mode] { get_name $scene }]
}

# ============================================================================
# Loading a stage
# ============================================================================

proc stage_load_scenes {stage} {
  global build_dir macro_lefs macro_libs sdc_file
  set database $build_dir/$stage.odb
  if {![file exists $database]} {
    error "stage $stage has not been run: $database is missing"
  }
  read_physical_views $macro_lefs
  read_corner_views $macro_libs
  read_db $database
  read_mode func $sdc_file
  set_wire_values
}

# Constraints are read again once the tree stands, so that port delays
# count from the registers' mean arrival.
proc read_modes_behind_tree {modes} {
  set ::clock_tree_built 1
  foreach {mode sdc} $modes {
    read_mode $mode $sdc
  }
}
