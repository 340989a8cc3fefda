# ----------------------------------------------------------------------------
# inherited.tcl : an earlier revision's stage under revision 3.0's settings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The stage script of release 1.0 or revision 2.0 begins by reading its own
# settings, which would undo those of revision 3.0, so that line is left
# out and the rest runs as it stands.
set stage_script $::env(LAYOUT_STAGE_SCRIPT)
set handle       [open $stage_script]
set stage_body   [read $handle]
close $handle

set settings_line {source [file join [file dirname [info script]] setup.tcl]}
if {[string first $settings_line $stage_body] < 0} {
  error "$stage_script does not read its settings as expected"
}
set stage_body [string map [list $settings_line "# settings of revision 3.0"] $stage_body]
info script $stage_script
eval $stage_body
