// ----------------------------------------------------------------------------
// dpd_kernel_ram.sv : one kernel store bank, 256 words
// ----------------------------------------------------------------------------
module dpd_kernel_ram (
  input  logic                          clk,
  input  logic                          enable,
  input  logic                          write,
  input  logic [7:0]                    address,
  input  logic [dpd_pkg::WORD_BITS-1:0] write_data,
  output logic [dpd_pkg::WORD_BITS-1:0] read_data
);

  localparam int SPARE_BITS = 128 - dpd_pkg::WORD_BITS;

  logic [127:0] macro_read_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({{SPARE_BITS{1'b0}}, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[dpd_pkg::WORD_BITS-1:0];

  // the spare bits are written as zero and never read back
  // verilator lint_off UNUSEDSIGNAL
  logic [SPARE_BITS-1:0] unused_spare;
  assign unused_spare = macro_read_data[127:dpd_pkg::WORD_BITS];
  // verilator lint_on UNUSEDSIGNAL

endmodule
