// ----------------------------------------------------------------------------
// dpd_gain_ram.sv : gain halves A and B of one tap
// ----------------------------------------------------------------------------
module dpd_gain_ram
  import dpd_pkg::*;
(
  input  logic                 clk,
  input  logic [5:0]           read_address,
  output logic [GAIN_BITS-1:0] read_a,
  output logic [GAIN_BITS-1:0] read_b,
  input  logic                 write_enable,
  input  logic [5:0]           write_address,
  input  logic [GAIN_BITS-1:0] write_gain,
  input  logic                 write_mask_a,
  input  logic                 write_mask_b
);

  localparam int SPARE_BITS = 64 - 2 * GAIN_BITS;

  logic [63:0] read_word;
  logic [63:0] write_word;
  logic [63:0] write_mask;

  // both halves carry the beat, the mask picks the idle one
  assign write_word = {{SPARE_BITS{1'b0}}, write_gain, write_gain};
  assign write_mask = {{SPARE_BITS{1'b0}}, {GAIN_BITS{write_mask_b}}, {GAIN_BITS{write_mask_a}}};

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (1'b1),
    .raddr_in  (read_address),
    .rdata_out (read_word),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_word),
    .wmask_in  (write_mask)
  );

  assign read_a = read_word[GAIN_BITS-1:0];
  assign read_b = read_word[2*GAIN_BITS-1:GAIN_BITS];

endmodule
