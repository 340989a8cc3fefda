# ----------------------------------------------------------------------------
# setup.tcl : settings of functional ECO 1 on the released top
# ----------------------------------------------------------------------------

# The ECO starts from the released top and keeps all of its settings.
source [file join [file dirname [info script]] .. dpd_top setup.tcl]
source [file join [file dirname [info script]] patch_lib.tcl]
source $repo_dir/tools/eco_hooks.tcl

set release_dir      [setting_from_env LAYOUT_RELEASE   $repo_dir/build/dpd_top]
set build_dir        [setting_from_env LAYOUT_ECO_BUILD $repo_dir/build/dpd_top_eco1]

# ============================================================================
# New cells
# ============================================================================

set eco_prefix       eco1_
set eco_flop_master  SDFHx1_ASAP7_75t_R

# The flag follows the field adder's carry late in the cycle, so its gates
# are of the fastest threshold; the other gates are of the low one.
set flag_flavor      SL
set logic_flavor     L
set eco_units        {u_regs u_update}
set eco_cell_patterns [list ${eco_prefix}* u_update.saturated_q* u_regs.saturated_q* u_regs.saturated_count_q*]

# Cells start at the centre of what they connect to, and legalization may
# move them this far into free sites.
set eco_displacement 20

# ============================================================================
# Routing and repair
# ============================================================================

set eco_route_rounds 3
set eco_setup_margin 10
set eco_hold_margin  5
