# ----------------------------------------------------------------------------
# flat_late_lane.tcl : lane 3 clocked late, for the flat timing check
# ----------------------------------------------------------------------------

set_timing_derate -early 5.0 -cell_delay [get_cells u_lane3/u_dsp_clock_mux.u_cell]
set_timing_derate -late  5.0 -cell_delay [get_cells u_lane3/u_dsp_clock_mux.u_cell]
