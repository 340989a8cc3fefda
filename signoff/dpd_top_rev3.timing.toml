# ----------------------------------------------------------------------------
# dpd_top_rev3.timing.toml : top modes, budgets and crossings, revision 3.0
# ----------------------------------------------------------------------------

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dpd_top_rev3.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_top_rev3.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# clk_scan is idle in functional mode, so the chain ends are held to the
# sample ports' budget on clk_dsp.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_tlm_fifo.u_write_pointer.gray", "u_tlm_fifo.u_read_pointer.gray"]
reason = "Gray-coded FIFO pointers, which change one bit per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tlm_fifo.u_unit_reset.request", "u_tlm_fifo.u_unit_reset.acknowledge",
          "u_tlm_fifo.u_unit_reset.demand", "u_ring_node.u_unit_reset.request",
          "u_ring_node.u_unit_reset.acknowledge", "u_ring_node.u_unit_reset.demand"]
reason = "level handshake that resets each crossing as one unit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.u_access.acknowledge"]
reason = "four-phase request and acknowledge of a ring register access"

# Since revision 2.0 each FIFO slot is a register of its own behind its own gate
[[crossing]]
scheme = "qualified"
from   = ["u_tlm_fifo.g_storage[*].report_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_wdata"]
reason = "request fields, held while the request is up and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_access.answer"]
reason = "answer, held until the next access and placed on the synchronized acknowledge"

# tlm_tready must fall without a clk_tlm edge, so the raw resets and the
# clk_dsp hold of the FIFO reach the port and the write pointer directly.
[[crossing]]
scheme = "other"
from   = ["rst_dsp_n", "u_tlm_fifo.u_unit_reset.follow_held"]
to     = ["tlm_tready", "u_tlm_fifo.u_write_pointer.gray"]
reason = "these only lower tlm_tready, since each is released while the clk_tlm side is still held, and a late advance moves one bit of the Gray write pointer, which settles to the old or the new pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n", "rst_tlm_n", "rst_ring_n"]
reason = "each raw reset enters the two-stage synchronizer of its own domain"
