// ----------------------------------------------------------------------------
// dpd_blend.sv : weighted mix of the two gain halves
// ----------------------------------------------------------------------------
module dpd_blend
  import dpd_pkg::*;
(
  input  logic                 clk,
  input  logic [GAIN_BITS-1:0] read_a,
  input  logic [GAIN_BITS-1:0] read_b,
  input  logic                 live_b,
  input  logic [5:0]           weight,
  output logic [GAIN_BITS-1:0] gain
);

  localparam int PART_BITS = GAIN_BITS / 2;
  localparam int SUM_BITS  = PART_BITS + 6;

  logic [GAIN_BITS-1:0] half_a_q;
  logic [GAIN_BITS-1:0] half_b_q;
  logic [5:0]           weight_a_q;
  logic [5:0]           weight_b_q;
  logic                 use_a_q;
  logic                 use_b_q;
  logic [GAIN_BITS-1:0] gain_q;

  // The weights sum to 32, so (a wa + b wb) >>> 5 equals o + ((n - o) w) >>> 5.
  // A half of weight 0 enters as zero, so that a half that was never
  // written leaves no unknown value in simulation.
  function automatic logic [PART_BITS-1:0] mix(
    input logic [PART_BITS-1:0] part_a,
    input logic [PART_BITS-1:0] part_b
  );
    logic signed [PART_BITS-1:0] used_a;
    logic signed [PART_BITS-1:0] used_b;
    logic signed [SUM_BITS-1:0]  sum;
    used_a = use_a_q ? part_a : '0;
    used_b = use_b_q ? part_b : '0;
    sum    = SUM_BITS'(used_a) * $signed({1'b0, weight_a_q})
           + SUM_BITS'(used_b) * $signed({1'b0, weight_b_q});
    return PART_BITS'(sum >>> 5);
  endfunction

  // macro outputs
  always_ff @(posedge clk) begin
    half_a_q <= read_a;
    half_b_q <= read_b;
  end

  // Each tap keeps its own copy of the weights, which fan out to every
  // partial product of the blend.
  always_ff @(posedge clk) begin
    if (live_b) begin
      weight_a_q <= 6'd32 - weight;
      weight_b_q <= weight;
    end else begin
      weight_a_q <= weight;
      weight_b_q <= 6'd32 - weight;
    end
    use_a_q <= live_b ? (weight != 6'd32) : (weight != 6'd0);
    use_b_q <= live_b ? (weight != 6'd0) : (weight != 6'd32);
  end

  // blended gain
  always_ff @(posedge clk) begin
    gain_q[PART_BITS-1:0]         <= mix(half_a_q[PART_BITS-1:0], half_b_q[PART_BITS-1:0]);
    gain_q[GAIN_BITS-1:PART_BITS] <= mix(half_a_q[GAIN_BITS-1:PART_BITS], half_b_q[GAIN_BITS-1:PART_BITS]);
  end

  assign gain = gain_q;

endmodule
