// ----------------------------------------------------------------------------
// lane_files.f : sources of both lane copies and the miter
// ----------------------------------------------------------------------------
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
