// ----------------------------------------------------------------------------
// dpd_top_tlm_agent.sv : telemetry report driver
// ----------------------------------------------------------------------------
module dpd_top_tlm_agent (
  input  logic        clk_tlm,
  input  logic        rst_tlm_n,
  input  logic        rst_dsp_n,
  output logic        tlm_tvalid,
  input  logic        tlm_tready,
  output logic [63:0] tlm_tdata
);
  timeunit 1ns;
  timeprecision 1fs;

  import dpd_top_env_pkg::*;

  typedef struct {
    logic [63:0] report;
    bit          tracked;
  } item_t;

  item_t       pending [$];
  item_t       presented;
  bit          presenting = 0;
  bit          withdrawn  = 0;
  int          accepted   = 0;

  initial begin
    tlm_tvalid = 0;
    tlm_tdata  = '0;
  end

  // ==========================================================================
  // Ready in reset
  // ==========================================================================
  // Either reset closes the port at once, also with clk_tlm stopped.
  always @(negedge rst_tlm_n) begin
    #0.01;
    if (tlm_tready !== 1'b0) fail($sformatf("tlm_tready %b after rst_tlm_n assertion", tlm_tready));
  end

  always @(negedge rst_dsp_n) begin
    #0.01;
    if (tlm_tready !== 1'b0) fail($sformatf("tlm_tready %b after rst_dsp_n assertion", tlm_tready));
  end

  // The release of rst_tlm_n passes both stages of its synchronizer, and the
  // FIFO leaves reset at the edge after them, so the port takes no report at
  // the first three edges after the release.
  int edges_since_release = 0;

  always @(negedge rst_tlm_n) edges_since_release = 0;

  always @(posedge clk_tlm) begin
    if (rst_tlm_n && edges_since_release < 3) begin
      edges_since_release++;
      if (tlm_tready !== 1'b0)
        fail($sformatf("tlm_tready %b at edge %0d after the release of rst_tlm_n", tlm_tready, edges_since_release));
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================
  always @(posedge clk_tlm) begin
    if ((!rst_tlm_n || !rst_dsp_n) && tlm_tready !== 1'b0)
      fail($sformatf("tlm_tready %b while a reset is asserted", tlm_tready));
    if (rst_tlm_n && rst_dsp_n && tlm_tready !== 1'b0 && tlm_tready !== 1'b1)
      fail($sformatf("tlm_tready %b out of reset", tlm_tready));

    if (presenting && tlm_tvalid && tlm_tready === 1'b1) begin
      if (!withdrawn) void'(pending.pop_front());
      if (presented.tracked) apply_report(presented.report);
      accepted++;
    end
    withdrawn = 0;

    presenting = pending.size() > 0;
    if (presenting) begin
      presented = pending[0];
      tlm_tvalid <= 1'b1;
      tlm_tdata  <= pending[0].report;
    end else begin
      tlm_tvalid <= 1'b0;
      tlm_tdata  <= '0;
    end
  end

  // ==========================================================================
  // Reports
  // ==========================================================================
  // An untracked report is left out of the store mirror, for tests that
  // judge its outcome themselves.
  function automatic void send(logic [63:0] report, bit tracked = 1);
    item_t item;
    item.report  = report;
    item.tracked = tracked;
    pending.push_back(item);
  endfunction

  // Offers not yet accepted are withdrawn, as a source in reset would.
  function automatic void withdraw();
    pending.delete();
    withdrawn  = 1;
    presenting = 0;
    tlm_tvalid = 1'b0;
  endfunction

  task automatic wait_idle();
    while (pending.size() > 0) @(posedge clk_tlm);
    @(posedge clk_tlm);
  endtask

endmodule
