// ----------------------------------------------------------------------------
// dpd_clock_divider.sv : clk_dsp divide-by-2 for the link clock
// ----------------------------------------------------------------------------
module dpd_clock_divider (
  input  logic clk,
  input  logic reset_n,
  input  logic realign,
  output logic divided_clk
);

  logic divided_q;

  // A realign forces the next state low, so a clock that is already low
  // stays low for one more cycle and the phase moves by one clk_dsp cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      divided_q <= 1'b0;
    end else if (realign) begin
      divided_q <= 1'b0;
    end else begin
      divided_q <= ~divided_q;
    end
  end

  assign divided_clk = divided_q;

endmodule
