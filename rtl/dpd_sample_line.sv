// ----------------------------------------------------------------------------
// dpd_sample_line.sv : sample delay to the tap multipliers
// ----------------------------------------------------------------------------
module dpd_sample_line
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] sample,
  output logic [31:0] operand [TAPS]
);

  // input register to the blend stage
  localparam int ALIGN_STAGES = 5;

  logic [31:0] align_q   [ALIGN_STAGES];
  logic [31:0] operand_q [TAPS];

  always_ff @(posedge clk) begin
    align_q[0] <= sample;
    for (int stage = 1; stage < ALIGN_STAGES; stage++) begin
      align_q[stage] <= align_q[stage-1];
    end
  end

  // tap t takes the sample t slots older
  always_ff @(posedge clk) begin
    operand_q[0] <= align_q[ALIGN_STAGES-1];
    for (int tap = 1; tap < TAPS; tap++) begin
      operand_q[tap] <= operand_q[tap-1];
    end
  end

  assign operand = operand_q;

endmodule
