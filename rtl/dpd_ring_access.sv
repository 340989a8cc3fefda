// ----------------------------------------------------------------------------
// dpd_ring_access.sv : clk_dsp side of the ring register access
// ----------------------------------------------------------------------------
module dpd_ring_access (
  input  logic        clk_dsp,
  input  logic        dsp_reset,
  input  logic        dsp_held,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] answer,
  output logic        idle,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  logic request_sync;
  logic outstanding;
  logic issue;

  dpd_sync u_request_sync (
    .clk (clk_dsp),
    .d   (request),
    .q   (request_sync)
  );

  assign issue = request_sync && !acknowledge && !outstanding && !dsp_held;
  assign idle  = !outstanding;

  // Access in flight
  // Only dsp_reset ends an access without reg_done, because the register
  // block drops it then. A unit reset from clk_ring waits for reg_done.
  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      outstanding <= 1'b0;
    end else if (issue) begin
      outstanding <= 1'b1;
    end else if (reg_done) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    reg_req <= issue;
  end

  // Request fields, taken while the clk_ring side holds them
  always_ff @(posedge clk_dsp) begin
    if (issue) begin
      reg_write <= request_write;
      reg_addr  <= request_address;
      reg_wdata <= request_wdata;
    end
  end

  // Answer, held until the next access is done
  always_ff @(posedge clk_dsp) begin
    if (reg_done) begin
      answer <= reg_rdata;
    end
  end

  // The acknowledge needs no clear. A unit reset waits for reg_done, and
  // the clk_ring side drops its request only after that, so every answer
  // still meets a raised request and falls with it.
  always_ff @(posedge clk_dsp) begin
    if (reg_done) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
