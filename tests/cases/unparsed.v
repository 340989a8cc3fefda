// ----------------------------------------------------------------------------
// unparsed.v : netlist with a statement that no netlist holds
// ----------------------------------------------------------------------------
module unparsed (a, y);
  input a;
  output y;
  always @(a) y = a;
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(y));
endmodule
