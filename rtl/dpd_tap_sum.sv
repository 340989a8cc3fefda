// ----------------------------------------------------------------------------
// dpd_tap_sum.sv : tap sum, rounding and saturation
// ----------------------------------------------------------------------------
module dpd_tap_sum
  import dpd_pkg::*;
#(
  localparam int TERM_BITS = GAIN_BITS / 2 + 17
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic signed [TERM_BITS-1:0] term_i [TAPS],
  input  logic signed [TERM_BITS-1:0] term_q [TAPS],
  input  logic                        term_valid,
  input  logic                        term_keep,
  output logic [31:0]                 result,
  output logic                        result_valid
);

  localparam int SUM_BITS     = TERM_BITS + 2;
  localparam int LOWER_TAPS   = TAPS / 2;
  localparam int SHIFT        = 12;
  localparam int SHIFTED_BITS = SUM_BITS - SHIFT;

  localparam logic signed [SUM_BITS-1:0]     ROUNDING = SUM_BITS'(1 << (SHIFT - 1));
  localparam logic signed [SHIFTED_BITS-1:0] LARGEST  = SHIFTED_BITS'(32767);
  localparam logic signed [SHIFTED_BITS-1:0] SMALLEST = -SHIFTED_BITS'(32768);

  logic signed [SUM_BITS-1:0] lower_i;
  logic signed [SUM_BITS-1:0] lower_q;
  logic signed [SUM_BITS-1:0] upper_i;
  logic signed [SUM_BITS-1:0] upper_q;
  logic signed [SUM_BITS-1:0] lower_i_q;
  logic signed [SUM_BITS-1:0] lower_q_q;
  logic signed [SUM_BITS-1:0] upper_i_q;
  logic signed [SUM_BITS-1:0] upper_q_q;
  logic signed [SUM_BITS-1:0] total_i_q;
  logic signed [SUM_BITS-1:0] total_q_q;
  logic [31:0]                result_q;
  logic [1:0]                 valid_q;
  logic [1:0]                 keep_q;
  logic                       result_valid_q;

  function automatic logic [15:0] saturate(input logic signed [SUM_BITS-1:0] total);
    logic signed [SHIFTED_BITS-1:0] shifted;
    shifted = SHIFTED_BITS'(total >>> SHIFT);
    if (shifted > LARGEST) begin
      return 16'h7fff;
    end else if (shifted < SMALLEST) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Tap sum
  // --------------------------------------------------------------------------
  always_comb begin
    lower_i = '0;
    lower_q = '0;
    upper_i = '0;
    upper_q = '0;
    for (int tap = 0; tap < LOWER_TAPS; tap++) begin
      lower_i = lower_i + SUM_BITS'(term_i[tap]);
      lower_q = lower_q + SUM_BITS'(term_q[tap]);
    end
    for (int tap = LOWER_TAPS; tap < TAPS; tap++) begin
      upper_i = upper_i + SUM_BITS'(term_i[tap]);
      upper_q = upper_q + SUM_BITS'(term_q[tap]);
    end
  end

  // tap groups
  always_ff @(posedge clk) begin
    lower_i_q <= lower_i;
    lower_q_q <= lower_q;
    upper_i_q <= upper_i;
    upper_q_q <= upper_q;
  end

  // total with rounding constant
  always_ff @(posedge clk) begin
    total_i_q <= lower_i_q + upper_i_q + ROUNDING;
    total_q_q <= lower_q_q + upper_q_q + ROUNDING;
  end

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (keep_q[1]) begin
      result_q <= {saturate(total_q_q), saturate(total_i_q)};
    end else begin
      result_q <= '0;
    end
  end

  // slot flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q        <= '0;
      keep_q         <= '0;
      result_valid_q <= 1'b0;
    end else begin
      valid_q        <= {valid_q[0], term_valid};
      keep_q         <= {keep_q[0], term_keep};
      result_valid_q <= valid_q[1];
    end
  end

  assign result       = result_q;
  assign result_valid = result_valid_q;

endmodule
