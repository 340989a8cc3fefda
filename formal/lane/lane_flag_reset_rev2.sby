# ----------------------------------------------------------------------------
# lane_flag_reset_rev2.sby : gated lane ports unchanged by tap sum flags without reset
# ----------------------------------------------------------------------------
[tasks]
functional

[options]
mode prove
depth 5

[engines]
smtbmc z3

[script]
functional: read_slang -DSCAN_MODE=0 -DCLOCK_GATES -DFLAG_RESET -DRESET_LENGTH -DRESET_EDGES=8 -F lane_files.f --top lane_miter
# gain RAMs cut out, the miter drives their read words
delete t:fakeregfile_64x64
prep -top lane_miter
memory_map
# gated clocks as load enables, link register at the divided clock
formalff -declockgate
functional: clk2fflogic w:*u_link_output.link_data_q w:*u_link_output.link_valid_q %u %ci1 t:$dff %i
# both copies start alike, so identical flops merge
opt -share_all

[files]
lane_files.f
dpd_pkg.sv
asap7_cells.sv
lane_cut.sv
dpd_blend.sv
dpd_clock_divider.sv
dpd_clock_gate.sv
dpd_clock_mux.sv
dpd_complex_mult.sv
dpd_envelope.sv
dpd_gain_ram.sv
dpd_kernel_switch.sv
dpd_lane.sv
dpd_link_output.sv
dpd_link_phase.sv
dpd_sample_line.sv
dpd_tap_sum.sv
dpd_blend_mutant.sv
dpd_clock_divider_mutant.sv
dpd_clock_gate_mutant.sv
dpd_clock_mux_mutant.sv
dpd_complex_mult_mutant.sv
dpd_envelope_mutant.sv
dpd_gain_ram_mutant.sv
dpd_kernel_switch_mutant.sv
dpd_lane_mutant.sv
dpd_link_output_mutant.sv
dpd_link_phase_mutant.sv
dpd_sample_line_mutant.sv
dpd_tap_sum_mutant.sv
lane_miter.sv
