// ----------------------------------------------------------------------------
// dpd_complex_mult.sv : sample times gain in three stages
// ----------------------------------------------------------------------------
module dpd_complex_mult
  import dpd_pkg::*;
#(
  localparam int TERM_BITS = GAIN_BITS / 2 + 17
) (
  input  logic                        clk,
  input  logic [31:0]                 sample,
  input  logic [GAIN_BITS-1:0]        gain,
  output logic signed [TERM_BITS-1:0] term_i,
  output logic signed [TERM_BITS-1:0] term_q
);

  localparam int PART_BITS    = GAIN_BITS / 2;
  localparam int PARTIAL_BITS = PART_BITS + 8;
  localparam int PRODUCT_BITS = PART_BITS + 16;

  logic signed [7:0]           sample_i_high;
  logic signed [8:0]           sample_i_low;
  logic signed [7:0]           sample_q_high;
  logic signed [8:0]           sample_q_low;
  logic signed [PART_BITS-1:0] gain_i;
  logic signed [PART_BITS-1:0] gain_q;

  logic signed [PARTIAL_BITS-1:0] ii_low_q;
  logic signed [PARTIAL_BITS-1:0] ii_high_q;
  logic signed [PARTIAL_BITS-1:0] qq_low_q;
  logic signed [PARTIAL_BITS-1:0] qq_high_q;
  logic signed [PARTIAL_BITS-1:0] iq_low_q;
  logic signed [PARTIAL_BITS-1:0] iq_high_q;
  logic signed [PARTIAL_BITS-1:0] qi_low_q;
  logic signed [PARTIAL_BITS-1:0] qi_high_q;

  logic signed [PRODUCT_BITS-1:0] ii_q;
  logic signed [PRODUCT_BITS-1:0] qq_q;
  logic signed [PRODUCT_BITS-1:0] iq_q;
  logic signed [PRODUCT_BITS-1:0] qi_q;

  logic signed [TERM_BITS-1:0]    term_i_q;
  logic signed [TERM_BITS-1:0]    term_q_q;

  // Each sample part is split into a signed high and an unsigned low byte,
  // so each of the eight partial products is only 8 by 14 bits.
  assign sample_i_high = sample[15:8];
  assign sample_i_low  = $signed({1'b0, sample[7:0]});
  assign sample_q_high = sample[31:24];
  assign sample_q_low  = $signed({1'b0, sample[23:16]});
  assign gain_i        = gain[PART_BITS-1:0];
  assign gain_q        = gain[GAIN_BITS-1:PART_BITS];

  // partial products
  always_ff @(posedge clk) begin
    ii_low_q  <= PARTIAL_BITS'(sample_i_low * gain_i);
    ii_high_q <= PARTIAL_BITS'(sample_i_high * gain_i);
    qq_low_q  <= PARTIAL_BITS'(sample_q_low * gain_q);
    qq_high_q <= PARTIAL_BITS'(sample_q_high * gain_q);
    iq_low_q  <= PARTIAL_BITS'(sample_i_low * gain_q);
    iq_high_q <= PARTIAL_BITS'(sample_i_high * gain_q);
    qi_low_q  <= PARTIAL_BITS'(sample_q_low * gain_i);
    qi_high_q <= PARTIAL_BITS'(sample_q_high * gain_i);
  end

  // real products
  always_ff @(posedge clk) begin
    ii_q <= (PRODUCT_BITS'(ii_high_q) <<< 8) + PRODUCT_BITS'(ii_low_q);
    qq_q <= (PRODUCT_BITS'(qq_high_q) <<< 8) + PRODUCT_BITS'(qq_low_q);
    iq_q <= (PRODUCT_BITS'(iq_high_q) <<< 8) + PRODUCT_BITS'(iq_low_q);
    qi_q <= (PRODUCT_BITS'(qi_high_q) <<< 8) + PRODUCT_BITS'(qi_low_q);
  end

  // real and imaginary parts
  always_ff @(posedge clk) begin
    term_i_q <= TERM_BITS'(ii_q) - TERM_BITS'(qq_q);
    term_q_q <= TERM_BITS'(iq_q) + TERM_BITS'(qi_q);
  end

  assign term_i = term_i_q;
  assign term_q = term_q_q;

endmodule
