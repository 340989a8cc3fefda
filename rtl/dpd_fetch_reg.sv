// ----------------------------------------------------------------------------
// dpd_fetch_reg.sv : fetch bus register at the lane end
// ----------------------------------------------------------------------------
module dpd_fetch_reg (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           in_valid,
  input  logic [5:0]                     in_entry,
  input  logic [dpd_pkg::FETCH_BITS-1:0] in_data,
  output logic                           out_valid,
  output logic [5:0]                     out_entry,
  output logic [dpd_pkg::FETCH_BITS-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_entry <= in_entry;
      out_data  <= in_data;
    end
  end

endmodule
