// ----------------------------------------------------------------------------
// dpd_gray_pointer.sv : Gray-coded FIFO pointer
// ----------------------------------------------------------------------------
module dpd_gray_pointer #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             advance,
  output logic [WIDTH-1:0] gray,
  output logic [WIDTH-2:0] address
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  // Gray to binary
  always_comb begin
    binary[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
  end

  assign binary_next = binary + 1'b1;
  assign address     = binary[WIDTH-2:0];

  // The Gray value is the only state, so an advance that resolves late after
  // an asynchronous reset still leaves the old or the new pointer.
  always_ff @(posedge clk) begin
    if (clear) begin
      gray <= '0;
    end else if (advance) begin
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
