// ----------------------------------------------------------------------------
// dpd_sysref_pipe.sv : SYSREF capture and equal-depth lane feeds
// ----------------------------------------------------------------------------
module dpd_sysref_pipe (
  input  logic                      clk,
  input  logic                      sysref,
  output logic [dpd_pkg::LANES-1:0] lane_sysref
);

  logic                      capture_q;
  logic [dpd_pkg::LANES-1:0] middle_q;
  logic [dpd_pkg::LANES-1:0] lane_q;

  // The stages carry samples of the pin and have no reset, so the first
  // rising edge after a reset is seen as the pin showed it.
  always_ff @(posedge clk) begin
    capture_q <= sysref;
    middle_q  <= {dpd_pkg::LANES{capture_q}};
    lane_q    <= middle_q;
  end

  assign lane_sysref = lane_q;

endmodule
