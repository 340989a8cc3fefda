// ----------------------------------------------------------------------------
// dpd_envelope.sv : envelope index from the sample power
// ----------------------------------------------------------------------------
module dpd_envelope (
  input  logic        clk,
  input  logic [31:0] sample,
  output logic [5:0]  index
);

  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;
  logic        [14:0] high_square_i_q;
  logic        [14:0] high_square_q_q;
  logic signed [16:0] cross_i_q;
  logic signed [16:0] cross_q_q;
  logic        [15:0] low_square_i_q;
  logic        [15:0] low_square_q_q;
  logic        [7:0]  power_top;
  logic        [5:0]  index_q;

  // Each part is split into a signed high and an unsigned low byte, so the
  // squares become three byte products and the sum takes the next stage.
  assign high_i = sample[15:8];
  assign high_q = sample[31:24];
  assign low_i  = $signed({1'b0, sample[7:0]});
  assign low_q  = $signed({1'b0, sample[23:16]});

  // byte products
  always_ff @(posedge clk) begin
    high_square_i_q <= 15'(high_i * high_i);
    high_square_q_q <= 15'(high_q * high_q);
    cross_i_q       <= 17'(high_i * low_i);
    cross_q_q       <= 17'(high_q * low_q);
    low_square_i_q  <= 16'(low_i * low_i);
    low_square_q_q  <= 16'(low_q * low_q);
  end

  // power and index
  assign power_top = 8'(((32'(high_square_i_q) << 16) + (32'(cross_i_q) << 9) + 32'(low_square_i_q)
                       + (32'(high_square_q_q) << 16) + (32'(cross_q_q) << 9) + 32'(low_square_q_q)) >> 24);

  always_ff @(posedge clk) begin
    if (power_top[7] || power_top[6]) begin
      index_q <= 6'd63;
    end else begin
      index_q <= power_top[5:0];
    end
  end

  assign index = index_q;

endmodule
