// ----------------------------------------------------------------------------
// dpd_tlm_fifo.sv : telemetry report FIFO from clk_tlm to clk_dsp
// ----------------------------------------------------------------------------
module dpd_tlm_fifo (
  input  logic        clk_tlm,
  input  logic        rst_tlm_n,
  input  logic        tlm_tvalid,
  output logic        tlm_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tlm_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        dsp_reset,
  output logic        report_valid,
  input  logic        report_ready,
  output logic [42:0] report_data
);

  localparam int DEPTH        = 16;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int REPORT_BITS  = 43;

  logic                    tlm_reset_n;
  logic                    tlm_held;
  logic                    tlm_clear;
  logic                    dsp_held;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-2:0] write_address;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-2:0] read_address;
  logic                    full;
  logic                    empty;
  logic                    write_accept;
  logic                    read_load;
  logic [REPORT_BITS-1:0]  storage [DEPTH];

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The clk_tlm reset is caught without a clock edge, so a pulse while
  // clk_tlm is stopped still clears the FIFO once the clock runs again.
  dpd_reset_sync u_tlm_reset_sync (
    .clk   (clk_tlm),
    .rst_n (rst_tlm_n),
    .q_n   (tlm_reset_n)
  );

  dpd_unit_reset u_unit_reset (
    .lead_clk     (clk_tlm),
    .lead_reset   (!tlm_reset_n),
    .lead_held    (tlm_held),
    .lead_clear   (tlm_clear),
    .follow_clk   (clk_dsp),
    .follow_reset (dsp_reset),
    .follow_idle  (1'b1),
    .follow_held  (dsp_held)
  );

  // ==========================================================================
  // Write side (clk_tlm)
  // ==========================================================================

  dpd_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk (clk_tlm),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign full = (write_gray == {~read_gray_sync[POINTER_BITS-1 -: 2],
                                read_gray_sync[POINTER_BITS-3:0]});

  // The caught clk_tlm reset, the raw clk_dsp reset and the clk_dsp hold
  // flop close the port without a clk_tlm edge. The caught reset falls only
  // after tlm_held is set, and the dsp hold only while tlm_held is still
  // set, so tlm_tready never rises from a clk_dsp edge.
  assign tlm_tready   = !full && !tlm_held && !dsp_held && tlm_reset_n && rst_dsp_n;
  assign write_accept = tlm_tvalid && tlm_tready;

  dpd_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer (
    .clk     (clk_tlm),
    .clear   (tlm_clear),
    .advance (write_accept),
    .gray    (write_gray),
    .address (write_address)
  );

  // A slot beyond the write pointer is not yet visible, so it is written
  // whenever there is room and only the pointer waits for the ready.
  always_ff @(posedge clk_tlm) begin
    if (tlm_tvalid && !full) begin
      storage[write_address] <= tlm_tdata[REPORT_BITS-1:0];
    end
  end

  // ==========================================================================
  // Read side (clk_dsp)
  // ==========================================================================

  dpd_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk (clk_dsp),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign empty     = (read_gray == write_gray_sync);
  assign read_load = !empty && (!report_valid || report_ready);

  dpd_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer (
    .clk     (clk_dsp),
    .clear   (dsp_held),
    .advance (read_load),
    .gray    (read_gray),
    .address (read_address)
  );

  // Output register
  always_ff @(posedge clk_dsp) begin
    if (dsp_held) begin
      report_valid <= 1'b0;
    end else if (read_load) begin
      report_valid <= 1'b1;
    end else if (report_ready) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (read_load) begin
      report_data <= storage[read_address];
    end
  end

endmodule
