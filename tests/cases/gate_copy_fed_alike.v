// ----------------------------------------------------------------------------
// gate_copy_fed_alike.v : gate copy whose inputs come through buffers
// ----------------------------------------------------------------------------
module top (clk, enable, test, d, q0, q1);
  input clk;
  input enable;
  input test;
  input d;
  output q0;
  output q1;
  wire gated;
  wire gated_copy;
  wire clk_leaf;
  wire enable_buffered;

  BUFx4_ASAP7_75t_R clk_buffer (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R enable_buffer (.A(enable), .Y(enable_buffered));
  ICGx1_ASAP7_75t_R \u_gate.u_cell  (.ENA(enable), .SE(test), .CLK(clk), .GCLK(gated));
  ICGx1_ASAP7_75t_R \u_gate.u_cell_copy1  (.ENA(enable_buffered), .SE(test), .CLK(clk_leaf), .GCLK(gated_copy));
  DFFHQNx1_ASAP7_75t_R q0_reg (.D(d), .CLK(gated), .QN(q0));
  DFFHQNx1_ASAP7_75t_R q1_reg (.D(d), .CLK(gated_copy), .QN(q1));
endmodule
