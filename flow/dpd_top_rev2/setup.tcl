# ----------------------------------------------------------------------------
# setup.tcl : dpd_top layout settings of revision 2.0
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. dpd_top setup.tcl]

# ============================================================================
# Clock gates
# ============================================================================

# Each RAM's clock comes from its own gate, which stands beside the RAM's
# clock pin and joins the tree as the RAM did in release 1.0.
set ram_gate_patterns  {u_store.u_bank*.u_bank_clock_gate.u_cell u_seq*.u_schedule.u_schedule_clock_gate.u_cell}
set ram_gate_count     24
set ram_gate_cell      ICGx5_ASAP7_75t_SL
