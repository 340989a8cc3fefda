// ----------------------------------------------------------------------------
// dpd_link_output.sv : sample pairing and link output register
// ----------------------------------------------------------------------------
module dpd_link_output (
  input  logic        clk,
  input  logic        link_clk,
  input  logic        reset_n,
  input  logic        phase,
  input  logic [31:0] result,
  input  logic        result_valid,
  output logic [63:0] link_data,
  output logic        link_valid
);

  logic [31:0] first_q;
  logic        first_valid_q;
  logic [63:0] pair_q;
  logic        pair_valid_q;
  logic [63:0] link_data_q;
  logic        link_valid_q;

  // --------------------------------------------------------------------------
  // Pair register
  // --------------------------------------------------------------------------
  // The first sample is held at a rise of the link clock and the pair is
  // written one cycle later. So the pair never changes at a link clock rise,
  // and the link register takes it one clk_dsp cycle after it was written.
  // The pair also loads in reset, when the results are zero, so the first
  // word after a reset carries no older result.
  always_ff @(posedge clk) begin
    if (!phase) begin
      first_q <= result;
    end
    if (phase || !reset_n) begin
      pair_q <= {result, first_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid_q <= 1'b0;
      pair_valid_q  <= 1'b0;
    end else if (!phase) begin
      first_valid_q <= result_valid;
    end else begin
      pair_valid_q  <= first_valid_q | result_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Link register
  // --------------------------------------------------------------------------
  always_ff @(posedge link_clk) begin
    link_data_q  <= pair_q;
    link_valid_q <= pair_valid_q;
  end

  assign link_data  = link_data_q;
  assign link_valid = link_valid_q;

endmodule
