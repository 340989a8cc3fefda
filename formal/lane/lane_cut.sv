// ----------------------------------------------------------------------------
// lane_cut.sv : gain RAM macro as an empty cell for the lane proofs
// ----------------------------------------------------------------------------
// The proofs delete every instance and drive its read word from the miter.
(* blackbox *)
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
endmodule

