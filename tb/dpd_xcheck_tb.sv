// ----------------------------------------------------------------------------
// dpd_xcheck_tb.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------------
module dpd_xcheck_tb;
  timeunit 1ns;
  timeprecision 1fs;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  period_ns;
  logic clk_dsp    = 0;
  logic clk_tlm    = 0;
  logic clk_ring   = 0;
  logic clk_scan   = 0;
  logic rst_dsp_n  = 0;
  logic rst_tlm_n  = 0;
  logic rst_ring_n = 0;
  logic sysref     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7092;
    forever #(period_ns / 2) clk_dsp = ~clk_dsp;
  end

  initial begin
    #0.3331;
    forever #1.28 clk_tlm = ~clk_tlm;
  end

  initial begin
    #1.77715;
    forever #5.0 clk_ring = ~clk_ring;
  end

  initial begin
    #3.210025;
    forever #5.0 clk_scan = ~clk_scan;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [7:0]  sin_tvalid = '0;
  logic [7:0]  sin_tready;
  logic [31:0] sin_tdata  = '0;
  logic [3:0]  sin_tuser  = '0;
  logic [63:0] sout_data  [8];
  logic [7:0]  sout_valid;
  logic [7:0]  sout_clk;
  logic        tlm_tvalid = 0;
  logic        tlm_tready;
  logic [63:0] tlm_tdata  = '0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_frame = 0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [79:0] scan_out;

  dpd_top dut (
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .sin0_tvalid   (sin_tvalid[0]), .sin0_tready(sin_tready[0]), .sin0_tdata(sin_tdata), .sin0_tuser(sin_tuser),
    .sout0_data    (sout_data[0]),  .sout0_valid(sout_valid[0]), .sout0_clk (sout_clk[0]),
    .sin1_tvalid   (sin_tvalid[1]), .sin1_tready(sin_tready[1]), .sin1_tdata(sin_tdata), .sin1_tuser(sin_tuser),
    .sout1_data    (sout_data[1]),  .sout1_valid(sout_valid[1]), .sout1_clk (sout_clk[1]),
    .sin2_tvalid   (sin_tvalid[2]), .sin2_tready(sin_tready[2]), .sin2_tdata(sin_tdata), .sin2_tuser(sin_tuser),
    .sout2_data    (sout_data[2]),  .sout2_valid(sout_valid[2]), .sout2_clk (sout_clk[2]),
    .sin3_tvalid   (sin_tvalid[3]), .sin3_tready(sin_tready[3]), .sin3_tdata(sin_tdata), .sin3_tuser(sin_tuser),
    .sout3_data    (sout_data[3]),  .sout3_valid(sout_valid[3]), .sout3_clk (sout_clk[3]),
    .sin4_tvalid   (sin_tvalid[4]), .sin4_tready(sin_tready[4]), .sin4_tdata(sin_tdata), .sin4_tuser(sin_tuser),
    .sout4_data    (sout_data[4]),  .sout4_valid(sout_valid[4]), .sout4_clk (sout_clk[4]),
    .sin5_tvalid   (sin_tvalid[5]), .sin5_tready(sin_tready[5]), .sin5_tdata(sin_tdata), .sin5_tuser(sin_tuser),
    .sout5_data    (sout_data[5]),  .sout5_valid(sout_valid[5]), .sout5_clk (sout_clk[5]),
    .sin6_tvalid   (sin_tvalid[6]), .sin6_tready(sin_tready[6]), .sin6_tdata(sin_tdata), .sin6_tuser(sin_tuser),
    .sout6_data    (sout_data[6]),  .sout6_valid(sout_valid[6]), .sout6_clk (sout_clk[6]),
    .sin7_tvalid   (sin_tvalid[7]), .sin7_tready(sin_tready[7]), .sin7_tdata(sin_tdata), .sin7_tuser(sin_tuser),
    .sout7_data    (sout_data[7]),  .sout7_valid(sout_valid[7]), .sout7_clk (sout_clk[7]),
    .sysref        (sysref),
    .clk_tlm       (clk_tlm),
    .rst_tlm_n     (rst_tlm_n),
    .tlm_tvalid    (tlm_tvalid),
    .tlm_tready    (tlm_tready),
    .tlm_tdata     (tlm_tdata),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk_scan      (clk_scan),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (80'b0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The ready outputs are gated by the raw resets and judged from time 0,
  // the ring outputs from 40 ns, when three ring edges have passed in reset.
  // The link outputs and scan_out are judged ten clk_dsp cycles after
  // rst_dsp_n is released: the clk_link output register is not clocked in
  // reset, so it first loads after release.
  int  errors       = 0;
  bit  judging      = 0;
  bit  judging_link = 0;

  initial #40 judging = 1;

  initial begin
    wait (rst_dsp_n === 1'b1);
    repeat (10) @(negedge clk_dsp);
    judging_link = 1;
  end

  task automatic report_unknown(string name, logic [79:0] value);
    errors++;
    if (errors <= 20) $error("%0t: %s is %b", $realtime, name, value);
  endtask

  always @(negedge clk_dsp) begin
    if ($isunknown(sin_tready))  report_unknown("sinL_tready", 80'(sin_tready));
    if (judging_link) begin
      if ($isunknown(sout_valid)) report_unknown("soutL_valid", 80'(sout_valid));
      if ($isunknown(sout_clk))   report_unknown("soutL_clk", 80'(sout_clk));
    end
  end

  always @(negedge clk_tlm) begin
    if ($isunknown(tlm_tready)) report_unknown("tlm_tready", 80'(tlm_tready));
  end

  always @(negedge clk_ring) begin
    if (judging) begin
      if ($isunknown(ring_out_frame)) report_unknown("ring_out_frame", 80'(ring_out_frame));
      if ($isunknown(ring_out_data))  report_unknown("ring_out_data", 80'(ring_out_data));
    end
  end

  always @(negedge clk_scan) begin
    if (judging_link && $isunknown(scan_out)) report_unknown("scan_out", scan_out);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Some traffic on every port after reset, so the outputs also move.
  task automatic send_ring_read(logic [15:0] address);
    logic [7:0] packet [8];
    packet = '{8'h5D, 8'h00, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00};
    for (int index = 0; index < 8; index++) begin
      @(negedge clk_ring);
      ring_in_frame = (index == 0);
      ring_in_data  = packet[index];
    end
    @(negedge clk_ring);
    ring_in_frame = 0;
    ring_in_data  = '0;
  endtask

  initial begin
    repeat (12) @(negedge clk_ring);
    rst_ring_n = 1;
    @(negedge clk_tlm);
    rst_tlm_n = 1;
    @(negedge clk_dsp);
    rst_dsp_n = 1;

    fork
      send_ring_read(16'h0000);
      begin
        repeat (20) @(negedge clk_tlm);
        tlm_tdata  = 64'h0000_0400_0100_0100;
        tlm_tvalid = 1;
        do @(posedge clk_tlm); while (tlm_tready !== 1'b1);
        @(negedge clk_tlm);
        tlm_tvalid = 0;
      end
      begin
        repeat (150) @(negedge clk_dsp);
        sysref = 1;
        repeat (4) @(negedge clk_dsp);
        sysref = 0;
      end
      begin
        repeat (20) @(negedge clk_dsp);
        sin_tvalid = 8'hFF;
        sin_tdata  = 32'h0100_0200;
        sin_tuser  = 4'b1000;
        repeat (200) @(negedge clk_dsp);
        sin_tuser  = 4'b0000;
        repeat (100) @(negedge clk_dsp);
        sin_tvalid = 8'h00;
      end
    join
    repeat (100) @(negedge clk_dsp);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog: the run did not end in time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
