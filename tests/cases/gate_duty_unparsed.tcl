set "::so::activity(clk_dsp)" {2.81982e+09 0.499954}
set "::so::activity(u_link_output.u_first_clock_gate.u_cell.CLK)" {2.81982e+09 0.499954}
set "::so::activity(u_link_output.u_first_clock_gate.u_cell.ENA)" {1.4e+09 0.5013}
set "::so::activity(u_link_output.u_first_clock_gate.u_cell.GCLK)" 1.4e+09 0.5013
