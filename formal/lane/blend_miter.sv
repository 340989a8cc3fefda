// ----------------------------------------------------------------------------
// blend_miter.sv : released blend against its mutated copy
// ----------------------------------------------------------------------------
module blend_miter
  import dpd_pkg::*;
(
  input logic                 clk,
  input logic [GAIN_BITS-1:0] read_a,
  input logic [GAIN_BITS-1:0] read_b,
  input logic                 live_b,
  input logic [5:0]           weight
);

  logic [GAIN_BITS-1:0] gain_released;
  logic [GAIN_BITS-1:0] gain_mutant;

  dpd_blend released (
    .clk    (clk),
    .read_a (read_a),
    .read_b (read_b),
    .live_b (live_b),
    .weight (weight),
    .gain   (gain_released)
  );

  dpd_blend_mutant mutant (
    .clk    (clk),
    .read_a (read_a),
    .read_b (read_b),
    .live_b (live_b),
    .weight (weight),
    .gain   (gain_mutant)
  );

  // Every blend register loads in every cycle from the inputs, so the gain
  // two edges after any state depends only on the inputs of the first edge.
  // The proof checks that gain from any start state, and so covers every
  // cycle of every run.
  logic [1:0] steps = 2'd0;

  always_ff @(posedge clk) begin
    if (steps != 2'd3) steps <= steps + 2'd1;
  end

  // Each task fixes the released select that the checked gain uses, so the
  // solver compares the two products term by term. The two tasks together
  // cover both values.
  always_comb begin
    if (steps == 2'd1) begin
      select_case: assume (released.use_b_q == `SELECT_B);
    end
    if (steps == 2'd2) begin
      same_gain: assert (gain_mutant == gain_released);
    end
  end

endmodule
