// ----------------------------------------------------------------------------
// blend_miter_rev2.sv : gated-weight blend against its mutated copy
// ----------------------------------------------------------------------------
module blend_miter_rev2
  import dpd_pkg::*;
(
  input logic                 clk,
  input logic                 weight_load,
  input logic [GAIN_BITS-1:0] read_a,
  input logic [GAIN_BITS-1:0] read_b,
  input logic                 live_b,
  input logic [5:0]           weight
);

  // The functional mode holds scan_mode at 0 (interface, section 2), so the
  // weight clock gate opens on weight_load alone.
  logic scan_mode;

  assign scan_mode = 1'b0;

  logic [GAIN_BITS-1:0] gain_released;
  logic [GAIN_BITS-1:0] gain_mutant;

  dpd_blend released (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .weight_load (weight_load),
    .read_a      (read_a),
    .read_b      (read_b),
    .live_b      (live_b),
    .weight      (weight),
    .gain        (gain_released)
  );

  dpd_blend_mutant mutant (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .weight_load (weight_load),
    .read_a      (read_a),
    .read_b      (read_b),
    .live_b      (live_b),
    .weight      (weight),
    .gain        (gain_mutant)
  );

  // The halves and the gain load in every cycle, the weights and selects
  // only where weight_load is high, and then all of them together. The gain
  // two edges after any state is checked, with the weights loaded at the
  // first edge and weight_load free after it. A reset comes before use
  // (interface, section 8) and the lane holds weight_load high in each of
  // its cycles, so this covers every cycle after the first reset.
  logic [1:0] steps = 2'd0;

  always_ff @(posedge clk) begin
    if (steps != 2'd3) steps <= steps + 2'd1;
  end

  // Each task fixes the released select that the checked gain uses, so the
  // solver compares the two products term by term. The two tasks together
  // cover both values.
  always_comb begin
    if (steps == 2'd0) begin
      loaded_once: assume (weight_load);
    end
    if (steps == 2'd1) begin
      select_case: assume (released.use_b_q == `SELECT_B);
    end
    if (steps == 2'd2) begin
      same_gain: assert (gain_mutant == gain_released);
    end
  end

endmodule
