// ----------------------------------------------------------------------------
// tap_sum_miter.sv : lane tap sum against its mutated copy
// ----------------------------------------------------------------------------
module tap_sum_miter
  import dpd_pkg::*;
#(
  localparam int TERM_BITS = GAIN_BITS / 2 + 17
) (
  input logic                      clk,
  input logic                      reset_n,
  input logic [TAPS*TERM_BITS-1:0] terms_i,
  input logic [TAPS*TERM_BITS-1:0] terms_q,
  input logic                      term_valid,
  input logic                      term_keep
);

  logic signed [TERM_BITS-1:0] term_i [TAPS];
  logic signed [TERM_BITS-1:0] term_q [TAPS];
  logic [31:0]                 result_released;
  logic                        result_valid_released;
  logic [31:0]                 result_mutant;
  logic                        result_valid_mutant;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      term_i[tap] = terms_i[TERM_BITS*tap +: TERM_BITS];
      term_q[tap] = terms_q[TERM_BITS*tap +: TERM_BITS];
    end
  end

  dpd_tap_sum released (
    .clk          (clk),
    .reset_n      (reset_n),
    .term_i       (term_i),
    .term_q       (term_q),
    .term_valid   (term_valid),
    .term_keep    (term_keep),
    .result       (result_released),
    .result_valid (result_valid_released)
  );

  dpd_tap_sum_mutant mutant (
    .clk          (clk),
    .reset_n      (reset_n),
    .term_i       (term_i),
    .term_q       (term_q),
    .term_valid   (term_valid),
    .term_keep    (term_keep),
    .result       (result_mutant),
    .result_valid (result_valid_mutant)
  );

  // Both copies start from one state, any state, and no input is
  // constrained, so the terms and the stored sums span their whole range.
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (mutant.lower_i_q == released.lower_i_q);
      assume (mutant.lower_q_q == released.lower_q_q);
      assume (mutant.upper_i_q == released.upper_i_q);
      assume (mutant.upper_q_q == released.upper_q_q);
      assume (mutant.total_i_q == released.total_i_q);
      assume (mutant.total_q_q == released.total_q_q);
      assume (mutant.result_q == released.result_q);
      assume (mutant.valid_q == released.valid_q);
      assume (mutant.keep_q == released.keep_q);
      assume (mutant.result_valid_q == released.result_valid_q);
    end
  end

  always_comb begin
    same_result:       assert (result_mutant == result_released);
    same_result_valid: assert (result_valid_mutant == result_valid_released);
  end

endmodule
