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

# A RAM's gate hangs on the tree buffer within this reach (um) whose
# arrival plus the gate's delay at SS (ps, measured at the RAM pins) is
# nearest the registers' mean arrival, each um of distance counting as
# the given ps.
set ram_gate_reach     150
set ram_gate_delay     42
set ram_gate_wire      0.2

# A register gate is copied for each cluster of its registers that is
# more than this many or wider than this (um).
set register_gate_cell   ICGx5_ASAP7_75t_SL
set register_gate_fanout 40
set register_gate_span   40

# ============================================================================
# Scan
# ============================================================================

# A scan enable load further than this (x and y summed, um) from its leaf
# buffer moves to a nearer leaf. At release 1.0's 100 um, one leaf net of
# revision 2.0 spanned 103 um and its far loads broke the slew limit.
set scan_enable_reach  60
