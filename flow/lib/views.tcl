# ----------------------------------------------------------------------------
# views.tcl : ASAP7 libraries, tracks and wire values
# ----------------------------------------------------------------------------

set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

# cell groups and their release dates
set cell_groups {
  AO      211120.lib.gz
  INVBUF  220122.lib.gz
  OA      211120.lib.gz
  SIMPLE  211120.lib.gz
  SEQ     220123.lib
}
set threshold_flavors {R RVT L LVT SL SLVT}
set corner_tags       {ss SS tt TT ff FF}
set corner_names      {ss slow tt typical ff fast}

# ============================================================================
# Reading the views
# ============================================================================

proc cell_liberty_files {corner} {
  global kit_dir cell_groups threshold_flavors corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach {suffix flavor} $threshold_flavors {
    foreach {group release} $cell_groups {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release
    }
  }
  return $files
}

proc read_physical_views {macro_lefs} {
  global kit_dir tech_lef threshold_flavors
  read_lef $tech_lef
  foreach {suffix flavor} $threshold_flavors {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# A macro view whose name holds CORNER is read in the corner's own file.
proc read_timing_views {corner macro_libs} {
  global corner_names
  foreach lib [cell_liberty_files $corner] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty [string map [list CORNER [dict get $corner_names $corner]] $lib]
  }
}

# ============================================================================
# Tracks
# ============================================================================

# layer  x_offset x_pitch y_offset y_pitch
set track_table {
  M1  0.009 0.036 0.009 0.036
  M3  0.009 0.036 0.009 0.036
  M4  0.009 0.036 0.012 0.048
  M5  0.012 0.048 0.012 0.048
  M6  0.012 0.048 0.016 0.064
  M7  0.016 0.064 0.016 0.064
  M8  0.116 0.080 0.116 0.080
  M9  0.116 0.080 0.116 0.080
}

# M2 follows the seven pin tracks of each 270 nm row
set m2_row_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

proc make_kit_tracks {} {
  global track_table m2_row_offsets
  foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
  foreach y_offset $m2_row_offsets {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
}

# ============================================================================
# Wire values
# ============================================================================

# The kit's correlated layer values are read in place; clock nets are then
# estimated on M5, where the tree is built, rather than at the kit's average.
proc set_wire_values {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
