// ----------------------------------------------------------------------------
// dpd_top.sv : top level with lanes, kernel store and control
// ----------------------------------------------------------------------------
module dpd_top
  import dpd_pkg::*;
(
  // main clock and reset
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,

  // lane 0
  input  logic        sin0_tvalid,
  output logic        sin0_tready,
  input  logic [31:0] sin0_tdata,
  input  logic [3:0]  sin0_tuser,
  output logic [63:0] sout0_data,
  output logic        sout0_valid,
  output logic        sout0_clk,

  // lane 1
  input  logic        sin1_tvalid,
  output logic        sin1_tready,
  input  logic [31:0] sin1_tdata,
  input  logic [3:0]  sin1_tuser,
  output logic [63:0] sout1_data,
  output logic        sout1_valid,
  output logic        sout1_clk,

  // lane 2
  input  logic        sin2_tvalid,
  output logic        sin2_tready,
  input  logic [31:0] sin2_tdata,
  input  logic [3:0]  sin2_tuser,
  output logic [63:0] sout2_data,
  output logic        sout2_valid,
  output logic        sout2_clk,

  // lane 3
  input  logic        sin3_tvalid,
  output logic        sin3_tready,
  input  logic [31:0] sin3_tdata,
  input  logic [3:0]  sin3_tuser,
  output logic [63:0] sout3_data,
  output logic        sout3_valid,
  output logic        sout3_clk,

  // lane 4
  input  logic        sin4_tvalid,
  output logic        sin4_tready,
  input  logic [31:0] sin4_tdata,
  input  logic [3:0]  sin4_tuser,
  output logic [63:0] sout4_data,
  output logic        sout4_valid,
  output logic        sout4_clk,

  // lane 5
  input  logic        sin5_tvalid,
  output logic        sin5_tready,
  input  logic [31:0] sin5_tdata,
  input  logic [3:0]  sin5_tuser,
  output logic [63:0] sout5_data,
  output logic        sout5_valid,
  output logic        sout5_clk,

  // lane 6
  input  logic        sin6_tvalid,
  output logic        sin6_tready,
  input  logic [31:0] sin6_tdata,
  input  logic [3:0]  sin6_tuser,
  output logic [63:0] sout6_data,
  output logic        sout6_valid,
  output logic        sout6_clk,

  // lane 7
  input  logic        sin7_tvalid,
  output logic        sin7_tready,
  input  logic [31:0] sin7_tdata,
  input  logic [3:0]  sin7_tuser,
  output logic [63:0] sout7_data,
  output logic        sout7_valid,
  output logic        sout7_clk,

  // SYSREF
  input  logic        sysref,

  // telemetry
  input  logic        clk_tlm,
  input  logic        rst_tlm_n,
  input  logic        tlm_tvalid,
  output logic        tlm_tready,
  input  logic [63:0] tlm_tdata,

  // ring
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // test
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [79:0] scan_in,
  output logic [79:0] scan_out
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  logic dsp_clock;
  logic tlm_clock;
  logic ring_clock;

  dpd_clock_mux u_dsp_clock_mux (
    .clk_func  (clk_dsp),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (dsp_clock)
  );

  dpd_clock_mux u_tlm_clock_mux (
    .clk_func  (clk_tlm),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (tlm_clock)
  );

  dpd_clock_mux u_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (ring_clock)
  );

  // ==========================================================================
  // Reset
  // ==========================================================================
  // Every synchronous reset of the top and the lanes comes from this one
  // synchronizer, so all of them see an assertion at the same edge.
  logic dsp_reset_n;
  logic dsp_reset;

  dpd_sync u_dsp_reset_sync (
    .clk (dsp_clock),
    .d   (rst_dsp_n),
    .q   (dsp_reset_n)
  );

  assign dsp_reset = ~dsp_reset_n;

  // ==========================================================================
  // SYSREF
  // ==========================================================================
  logic [LANES-1:0] lane_sysref;

  dpd_sysref_pipe u_sysref_pipe (
    .clk         (dsp_clock),
    .sysref      (sysref),
    .lane_sysref (lane_sysref)
  );

  // ==========================================================================
  // Lane signals
  // ==========================================================================
  logic [LANES-1:0]                 lane_tready;
  logic [LANES-1:0]                 fch_valid;
  logic [LANES-1:0][5:0]            fch_entry;
  logic [LANES-1:0][FETCH_BITS-1:0] fch_data;
  logic [LANES-1:0]                 kctl_load;
  logic [LANES-1:0][2:0]            kctl_beam;
  logic [LANES-1:0][5:0]            kctl_step;
  logic [LANES-1:0]                 kctl_enable;
  logic [LANES-1:0]                 kctl_rearm;
  logic [LANES-1:0]                 kst_ready;
  logic [LANES-1:0]                 kst_free;
  logic [LANES-1:0]                 kst_accepted;
  logic [LANES-1:0]                 kst_refused;
  logic [LANES-1:0][2:0]            kst_refused_beam;
  logic [LANES-1:0]                 kst_blend_done;
  logic [LANES-1:0]                 kst_locked;
  logic [LANES-1:0]                 kst_phase_error;

  // ==========================================================================
  // Sample ready
  // ==========================================================================
  // The raw reset gates each ready without a clock edge, so no sample is
  // taken while the logic behind the port is in reset.
  assign sin0_tready = lane_tready[0] & rst_dsp_n;
  assign sin1_tready = lane_tready[1] & rst_dsp_n;
  assign sin2_tready = lane_tready[2] & rst_dsp_n;
  assign sin3_tready = lane_tready[3] & rst_dsp_n;
  assign sin4_tready = lane_tready[4] & rst_dsp_n;
  assign sin5_tready = lane_tready[5] & rst_dsp_n;
  assign sin6_tready = lane_tready[6] & rst_dsp_n;
  assign sin7_tready = lane_tready[7] & rst_dsp_n;

  // ==========================================================================
  // Lanes
  // ==========================================================================
  dpd_lane u_lane0 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (dsp_reset_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[16+:8]),
    .scan_out         (scan_out[16+:8]),
    .sin_tvalid       (sin0_tvalid),
    .sin_tready       (lane_tready[0]),
    .sin_tdata        (sin0_tdata),
    .sin_tuser        (sin0_tuser),
    .sout_data        (sout0_data),
    .sout_valid       (sout0_valid),
    .sout_clk         (sout0_clk),
    .sysref           (lane_sysref[0]),
    .fch_valid        (fch_valid[0]),
    .fch_entry        (fch_entry[0]),
    .fch_data         (fch_data[0]),
    .kctl_load        (kctl_load[0]),
    .kctl_beam        (kctl_beam[0]),
    .kctl_step        (kctl_step[0]),
    .kctl_enable      (kctl_enable[0]),
    .kctl_rearm       (kctl_rearm[0]),
    .kst_ready        (kst_ready[0]),
    .kst_free         (kst_free[0]),
    .kst_accepted     (kst_accepted[0]),
    .kst_refused      (kst_refused[0]),
    .kst_refused_beam (kst_refused_beam[0]),
    .kst_blend_done   (kst_blend_done[0]),
    .kst_locked       (kst_locked[0]),
    .kst_phase_error  (kst_phase_error[0])
  );

  dpd_lane u_lane1 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (dsp_reset_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[24+:8]),
    .scan_out         (scan_out[24+:8]),
    .sin_tvalid       (sin1_tvalid),
    .sin_tready       (lane_tready[1]),
    .sin_tdata        (sin1_tdata),
    .sin_tuser        (sin1_tuser),
    .sout_data        (sout1_data),
    .sout_valid       (sout1_valid),
    .sout_clk         (sout1_clk),
    .sysref           (lane_sysref[1]),
    .fch_valid        (fch_valid[1]),
    .fch_entry        (fch_entry[1]),
    .fch_data         (fch_data[1]),
    .kctl_load        (kctl_load[1]),
    .kctl_beam        (kctl_beam[1]),
    .kctl_step        (kctl_step[1]),
    .kctl_enable      (kctl_enable[1]),
    .kctl_rearm       (kctl_rearm[1]),
    .kst_ready        (kst_ready[1]),
    .kst_free         (kst_free[1]),
    .kst_accepted     (kst_accepted[1]),
    .kst_refused      (kst_refused[1]),
    .kst_refused_beam (kst_refused_beam[1]),
    .kst_blend_done   (kst_blend_done[1]),
    .kst_locked       (kst_locked[1]),
    .kst_phase_error  (kst_phase_error[1])
  );

  dpd_lane u_lane2 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (dsp_reset_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[32+:8]),
    .scan_out         (scan_out[32+:8]),
    .sin_tvalid       (sin2_tvalid),
    .sin_tready       (lane_tready[2]),
    .sin_tdata        (sin2_tdata),
    .sin_tuser        (sin2_tuser),
    .sout_data        (sout2_data),
    .sout_valid       (sout2_valid),
    .sout_clk         (sout2_clk),
    .sysref           (lane_sysref[2]),
    .fch_valid        (fch_valid[2]),
    .fch_entry        (fch_entry[2]),
    .fch_data         (fch_data[2]),
    .kctl_load        (kctl_load[2]),
    .kctl_beam        (kctl_beam[2]),
    .kctl_step        (kctl_step[2]),
    .kctl_enable      (kctl_enable[2]),
    .kctl_rearm       (kctl_rearm[2]),
    .kst_ready        (kst_ready[2]),
    .kst_free         (kst_free[2]),
    .kst_accepted     (kst_accepted[2]),
    .kst_refused      (kst_refused[2]),
    .kst_refused_beam (kst_refused_beam[2]),
    .kst_blend_done   (kst_blend_done[2]),
    .kst_locked       (kst_locked[2]),
    .kst_phase_error  (kst_phase_error[2])
  );

  dpd_lane u_lane3 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (dsp_reset_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[40+:8]),
    .scan_out         (scan_out[40+:8]),
    .sin_tvalid       (sin3_tvalid),
    .sin_tready       (lane_tready[3]),
    .sin_tdata        (sin3_tdata),
    .sin_tuser        (sin3_tuser),
    .sout_data        (sout3_data),
    .sout_valid       (sout3_valid),
    .sout_clk         (sout3_clk),
    .sysref           (lane_sysref[3]),
    .fch_valid        (fch_valid[3]),
    .fch_entry        (fch_entry[3]),
    .fch_data         (fch_data[3]),
    .kctl_load        (kctl_load[3]),
    .kctl_beam        (kctl_beam[3]),
    .kctl_step        (kctl_step[3]),
    .kctl_enable      (kctl_enable[3]),
    .kctl_rearm       (kctl_rearm[3]),
    .kst_ready        (kst_ready[3]),
    .kst_free         (kst_free[3]),
    .kst_accepted     (kst_accepted[3]),
    .kst_refused      (kst_refused[3]),
    .kst_refused_beam (kst_refused_beam[3]),
    .kst_blend_done   (kst_blend_done[3]),
    .kst_locked       (kst_locked[3]),
    .kst_phase_error  (kst_phase_error[3])
  );

  dpd_lane u_lane4 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (dsp_reset_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[48+:8]),
    .scan_out         (scan_out[48+:8]),
    .sin_tvalid       (sin4_tvalid),
    .sin_tready       (lane_tready[4]),
    .sin_tdata        (sin4_tdata),
    .sin_tuser        (sin4_tuser),
    .sout_data        (sout4_data),
    .sout_valid       (sout4_valid),
    .sout_clk         (sout4_clk),
    .sysref           (lane_sysref[4]),
    .fch_valid        (fch_valid[4]),
    .fch_entry        (fch_entry[4]),
    .fch_data         (fch_data[4]),
    .kctl_load        (kctl_load[4]),
    .kctl_beam        (kctl_beam[4]),
    .kctl_step        (kctl_step[4]),
    .kctl_enable      (kctl_enable[4]),
    .kctl_rearm       (kctl_rearm[4]),
    .kst_ready        (kst_ready[4]),
    .kst_free         (kst_free[4]),
    .kst_accepted     (kst_accepted[4]),
    .kst_refused      (kst_refused[4]),
    .kst_refused_beam (kst_refused_beam[4]),
    .kst_blend_done   (kst_blend_done[4]),
    .kst_locked       (kst_locked[4]),
    .kst_phase_error  (kst_phase_error[4])
  );

  dpd_lane u_lane5 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (dsp_reset_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[56+:8]),
    .scan_out         (scan_out[56+:8]),
    .sin_tvalid       (sin5_tvalid),
    .sin_tready       (lane_tready[5]),
    .sin_tdata        (sin5_tdata),
    .sin_tuser        (sin5_tuser),
    .sout_data        (sout5_data),
    .sout_valid       (sout5_valid),
    .sout_clk         (sout5_clk),
    .sysref           (lane_sysref[5]),
    .fch_valid        (fch_valid[5]),
    .fch_entry        (fch_entry[5]),
    .fch_data         (fch_data[5]),
    .kctl_load        (kctl_load[5]),
    .kctl_beam        (kctl_beam[5]),
    .kctl_step        (kctl_step[5]),
    .kctl_enable      (kctl_enable[5]),
    .kctl_rearm       (kctl_rearm[5]),
    .kst_ready        (kst_ready[5]),
    .kst_free         (kst_free[5]),
    .kst_accepted     (kst_accepted[5]),
    .kst_refused      (kst_refused[5]),
    .kst_refused_beam (kst_refused_beam[5]),
    .kst_blend_done   (kst_blend_done[5]),
    .kst_locked       (kst_locked[5]),
    .kst_phase_error  (kst_phase_error[5])
  );

  dpd_lane u_lane6 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (dsp_reset_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[64+:8]),
    .scan_out         (scan_out[64+:8]),
    .sin_tvalid       (sin6_tvalid),
    .sin_tready       (lane_tready[6]),
    .sin_tdata        (sin6_tdata),
    .sin_tuser        (sin6_tuser),
    .sout_data        (sout6_data),
    .sout_valid       (sout6_valid),
    .sout_clk         (sout6_clk),
    .sysref           (lane_sysref[6]),
    .fch_valid        (fch_valid[6]),
    .fch_entry        (fch_entry[6]),
    .fch_data         (fch_data[6]),
    .kctl_load        (kctl_load[6]),
    .kctl_beam        (kctl_beam[6]),
    .kctl_step        (kctl_step[6]),
    .kctl_enable      (kctl_enable[6]),
    .kctl_rearm       (kctl_rearm[6]),
    .kst_ready        (kst_ready[6]),
    .kst_free         (kst_free[6]),
    .kst_accepted     (kst_accepted[6]),
    .kst_refused      (kst_refused[6]),
    .kst_refused_beam (kst_refused_beam[6]),
    .kst_blend_done   (kst_blend_done[6]),
    .kst_locked       (kst_locked[6]),
    .kst_phase_error  (kst_phase_error[6])
  );

  dpd_lane u_lane7 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (dsp_reset_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[72+:8]),
    .scan_out         (scan_out[72+:8]),
    .sin_tvalid       (sin7_tvalid),
    .sin_tready       (lane_tready[7]),
    .sin_tdata        (sin7_tdata),
    .sin_tuser        (sin7_tuser),
    .sout_data        (sout7_data),
    .sout_valid       (sout7_valid),
    .sout_clk         (sout7_clk),
    .sysref           (lane_sysref[7]),
    .fch_valid        (fch_valid[7]),
    .fch_entry        (fch_entry[7]),
    .fch_data         (fch_data[7]),
    .kctl_load        (kctl_load[7]),
    .kctl_beam        (kctl_beam[7]),
    .kctl_step        (kctl_step[7]),
    .kctl_enable      (kctl_enable[7]),
    .kctl_rearm       (kctl_rearm[7]),
    .kst_ready        (kst_ready[7]),
    .kst_free         (kst_free[7]),
    .kst_accepted     (kst_accepted[7]),
    .kst_refused      (kst_refused[7]),
    .kst_refused_beam (kst_refused_beam[7]),
    .kst_blend_done   (kst_blend_done[7]),
    .kst_locked       (kst_locked[7]),
    .kst_phase_error  (kst_phase_error[7])
  );

  // The top's own chains are stitched after synthesis, and a finished blend
  // already shows in kst_free, so these inputs are not read here.
  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_CHAINS-1:0] top_scan_in;
  logic [LANES-1:0]      blend_done_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in              = scan_in[TOP_CHAINS-1:0];
  assign blend_done_unused        = kst_blend_done;
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ==========================================================================
  // Register block
  // ==========================================================================
  logic                   reg_req;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_done;
  logic [31:0]            reg_rdata;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       lane_rearm;
  logic [LANES-1:0]       status_accepted;
  logic [LANES-1:0]       status_refused;
  logic [LANES-1:0][2:0]  status_refused_beam;
  logic [LANES-1:0]       status_ready;
  logic [LANES-1:0]       status_locked;
  logic [LANES-1:0]       status_phase_error;
  logic [LANES-1:0]       schedule_request;
  logic                   schedule_write;
  logic [7:0]             schedule_address;
  logic [31:0]            schedule_write_data;
  logic [LANES-1:0]       schedule_done;
  logic [LANES-1:0][31:0] schedule_read_data;
  logic                   store_read_request;
  logic [5:0]             store_read_set;
  logic [5:0]             store_read_entry;
  logic [1:0]             store_read_tap;
  logic                   store_read_done;
  logic [GAIN_BITS-1:0]   store_read_data;
  logic                   report_applied;

  dpd_ring_node u_ring_node (
    .clk_ring       (ring_clock),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk_dsp        (dsp_clock),
    .dsp_reset      (dsp_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata)
  );

  dpd_regs u_regs (
    .clk                 (dsp_clock),
    .reset               (dsp_reset),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_rdata           (reg_rdata),
    .lane_enable         (lane_enable),
    .lane_rearm          (lane_rearm),
    .lane_accepted       (status_accepted),
    .lane_refused        (status_refused),
    .lane_refused_beam   (status_refused_beam),
    .lane_ready          (status_ready),
    .lane_locked         (status_locked),
    .lane_phase_error    (status_phase_error),
    .schedule_request    (schedule_request),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (schedule_done),
    .schedule_read_data  (schedule_read_data),
    .store_request       (store_read_request),
    .store_set           (store_read_set),
    .store_entry         (store_read_entry),
    .store_tap           (store_read_tap),
    .store_done          (store_read_done),
    .store_data          (store_read_data),
    .report_applied      (report_applied)
  );

  // ==========================================================================
  // Telemetry and update engine
  // ==========================================================================
  logic                 report_valid;
  logic                 report_ready;
  logic [42:0]          report_data;
  logic                 engine_request;
  logic                 engine_write;
  logic [3:0]           engine_bank;
  logic [7:0]           engine_row;
  logic [1:0]           engine_tap;
  logic [WORD_BITS-1:0] engine_word;
  logic                 engine_grant;
  logic                 engine_data_valid;
  logic [WORD_BITS-1:0] engine_data;
  logic [GAIN_BITS-1:0] engine_field;

  dpd_tlm_fifo u_tlm_fifo (
    .clk_tlm      (tlm_clock),
    .rst_tlm_n    (rst_tlm_n),
    .tlm_tvalid   (tlm_tvalid),
    .tlm_tready   (tlm_tready),
    .tlm_tdata    (tlm_tdata),
    .clk_dsp      (dsp_clock),
    .rst_dsp_n    (rst_dsp_n),
    .dsp_reset    (dsp_reset),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data)
  );

  dpd_update_engine u_update (
    .clk              (dsp_clock),
    .reset            (dsp_reset),
    .report_valid     (report_valid),
    .report_ready     (report_ready),
    .report_data      (report_data),
    .store_request    (engine_request),
    .store_write      (engine_write),
    .store_bank       (engine_bank),
    .store_row        (engine_row),
    .store_tap        (engine_tap),
    .store_word       (engine_word),
    .store_grant      (engine_grant),
    .store_data_valid (engine_data_valid),
    .store_data       (engine_data),
    .store_field      (engine_field),
    .applied          (report_applied)
  );

  // ==========================================================================
  // Kernel store
  // ==========================================================================
  logic [3:0]                       slot;
  logic [LANES-1:0]                 stream_active;
  logic [LANES-1:0][7:0]            stream_row;
  logic [LANES-1:0][FETCH_BITS-1:0] stream_data;

  dpd_kernel_store u_store (
    .clk               (dsp_clock),
    .reset             (dsp_reset),
    .slot              (slot),
    .stream_active     (stream_active),
    .stream_row        (stream_row),
    .stream_data       (stream_data),
    .engine_request    (engine_request),
    .engine_write      (engine_write),
    .engine_bank       (engine_bank),
    .engine_row        (engine_row),
    .engine_tap        (engine_tap),
    .engine_word       (engine_word),
    .engine_grant      (engine_grant),
    .engine_data_valid (engine_data_valid),
    .engine_data       (engine_data),
    .engine_field      (engine_field),
    .read_request      (store_read_request),
    .read_set          (store_read_set),
    .read_entry        (store_read_entry),
    .read_tap          (store_read_tap),
    .read_done         (store_read_done),
    .read_data         (store_read_data)
  );

  // ==========================================================================
  // Sequencers
  // ==========================================================================
  logic [LANES-1:0]      fetch_request;
  logic [LANES-1:0][5:0] fetch_set;
  logic [LANES-1:0]      fetch_done;

  dpd_dwell_seq u_seq0 (
    .clk                 (dsp_clock),
    .reset               (dsp_reset),
    .lane_enable         (lane_enable[0]),
    .lane_rearm          (lane_rearm[0]),
    .schedule_request    (schedule_request[0]),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (schedule_done[0]),
    .schedule_read_data  (schedule_read_data[0]),
    .status_accepted     (status_accepted[0]),
    .status_refused      (status_refused[0]),
    .status_refused_beam (status_refused_beam[0]),
    .status_ready        (status_ready[0]),
    .status_locked       (status_locked[0]),
    .status_phase_error  (status_phase_error[0]),
    .fetch_request       (fetch_request[0]),
    .fetch_set           (fetch_set[0]),
    .fetch_done          (fetch_done[0]),
    .kctl_load           (kctl_load[0]),
    .kctl_beam           (kctl_beam[0]),
    .kctl_step           (kctl_step[0]),
    .kctl_enable         (kctl_enable[0]),
    .kctl_rearm          (kctl_rearm[0]),
    .kst_ready           (kst_ready[0]),
    .kst_free            (kst_free[0]),
    .kst_accepted        (kst_accepted[0]),
    .kst_refused         (kst_refused[0]),
    .kst_refused_beam    (kst_refused_beam[0]),
    .kst_locked          (kst_locked[0]),
    .kst_phase_error     (kst_phase_error[0])
  );

  dpd_dwell_seq u_seq1 (
    .clk                 (dsp_clock),
    .reset               (dsp_reset),
    .lane_enable         (lane_enable[1]),
    .lane_rearm          (lane_rearm[1]),
    .schedule_request    (schedule_request[1]),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (schedule_done[1]),
    .schedule_read_data  (schedule_read_data[1]),
    .status_accepted     (status_accepted[1]),
    .status_refused      (status_refused[1]),
    .status_refused_beam (status_refused_beam[1]),
    .status_ready        (status_ready[1]),
    .status_locked       (status_locked[1]),
    .status_phase_error  (status_phase_error[1]),
    .fetch_request       (fetch_request[1]),
    .fetch_set           (fetch_set[1]),
    .fetch_done          (fetch_done[1]),
    .kctl_load           (kctl_load[1]),
    .kctl_beam           (kctl_beam[1]),
    .kctl_step           (kctl_step[1]),
    .kctl_enable         (kctl_enable[1]),
    .kctl_rearm          (kctl_rearm[1]),
    .kst_ready           (kst_ready[1]),
    .kst_free            (kst_free[1]),
    .kst_accepted        (kst_accepted[1]),
    .kst_refused         (kst_refused[1]),
    .kst_refused_beam    (kst_refused_beam[1]),
    .kst_locked          (kst_locked[1]),
    .kst_phase_error     (kst_phase_error[1])
  );

  dpd_dwell_seq u_seq2 (
    .clk                 (dsp_clock),
    .reset               (dsp_reset),
    .lane_enable         (lane_enable[2]),
    .lane_rearm          (lane_rearm[2]),
    .schedule_request    (schedule_request[2]),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (schedule_done[2]),
    .schedule_read_data  (schedule_read_data[2]),
    .status_accepted     (status_accepted[2]),
    .status_refused      (status_refused[2]),
    .status_refused_beam (status_refused_beam[2]),
    .status_ready        (status_ready[2]),
    .status_locked       (status_locked[2]),
    .status_phase_error  (status_phase_error[2]),
    .fetch_request       (fetch_request[2]),
    .fetch_set           (fetch_set[2]),
    .fetch_done          (fetch_done[2]),
    .kctl_load           (kctl_load[2]),
    .kctl_beam           (kctl_beam[2]),
    .kctl_step           (kctl_step[2]),
    .kctl_enable         (kctl_enable[2]),
    .kctl_rearm          (kctl_rearm[2]),
    .kst_ready           (kst_ready[2]),
    .kst_free            (kst_free[2]),
    .kst_accepted        (kst_accepted[2]),
    .kst_refused         (kst_refused[2]),
    .kst_refused_beam    (kst_refused_beam[2]),
    .kst_locked          (kst_locked[2]),
    .kst_phase_error     (kst_phase_error[2])
  );

  dpd_dwell_seq u_seq3 (
    .clk                 (dsp_clock),
    .reset               (dsp_reset),
    .lane_enable         (lane_enable[3]),
    .lane_rearm          (lane_rearm[3]),
    .schedule_request    (schedule_request[3]),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (schedule_done[3]),
    .schedule_read_data  (schedule_read_data[3]),
    .status_accepted     (status_accepted[3]),
    .status_refused      (status_refused[3]),
    .status_refused_beam (status_refused_beam[3]),
    .status_ready        (status_ready[3]),
    .status_locked       (status_locked[3]),
    .status_phase_error  (status_phase_error[3]),
    .fetch_request       (fetch_request[3]),
    .fetch_set           (fetch_set[3]),
    .fetch_done          (fetch_done[3]),
    .kctl_load           (kctl_load[3]),
    .kctl_beam           (kctl_beam[3]),
    .kctl_step           (kctl_step[3]),
    .kctl_enable         (kctl_enable[3]),
    .kctl_rearm          (kctl_rearm[3]),
    .kst_ready           (kst_ready[3]),
    .kst_free            (kst_free[3]),
    .kst_accepted        (kst_accepted[3]),
    .kst_refused         (kst_refused[3]),
    .kst_refused_beam    (kst_refused_beam[3]),
    .kst_locked          (kst_locked[3]),
    .kst_phase_error     (kst_phase_error[3])
  );

  dpd_dwell_seq u_seq4 (
    .clk                 (dsp_clock),
    .reset               (dsp_reset),
    .lane_enable         (lane_enable[4]),
    .lane_rearm          (lane_rearm[4]),
    .schedule_request    (schedule_request[4]),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (schedule_done[4]),
    .schedule_read_data  (schedule_read_data[4]),
    .status_accepted     (status_accepted[4]),
    .status_refused      (status_refused[4]),
    .status_refused_beam (status_refused_beam[4]),
    .status_ready        (status_ready[4]),
    .status_locked       (status_locked[4]),
    .status_phase_error  (status_phase_error[4]),
    .fetch_request       (fetch_request[4]),
    .fetch_set           (fetch_set[4]),
    .fetch_done          (fetch_done[4]),
    .kctl_load           (kctl_load[4]),
    .kctl_beam           (kctl_beam[4]),
    .kctl_step           (kctl_step[4]),
    .kctl_enable         (kctl_enable[4]),
    .kctl_rearm          (kctl_rearm[4]),
    .kst_ready           (kst_ready[4]),
    .kst_free            (kst_free[4]),
    .kst_accepted        (kst_accepted[4]),
    .kst_refused         (kst_refused[4]),
    .kst_refused_beam    (kst_refused_beam[4]),
    .kst_locked          (kst_locked[4]),
    .kst_phase_error     (kst_phase_error[4])
  );

  dpd_dwell_seq u_seq5 (
    .clk                 (dsp_clock),
    .reset               (dsp_reset),
    .lane_enable         (lane_enable[5]),
    .lane_rearm          (lane_rearm[5]),
    .schedule_request    (schedule_request[5]),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (schedule_done[5]),
    .schedule_read_data  (schedule_read_data[5]),
    .status_accepted     (status_accepted[5]),
    .status_refused      (status_refused[5]),
    .status_refused_beam (status_refused_beam[5]),
    .status_ready        (status_ready[5]),
    .status_locked       (status_locked[5]),
    .status_phase_error  (status_phase_error[5]),
    .fetch_request       (fetch_request[5]),
    .fetch_set           (fetch_set[5]),
    .fetch_done          (fetch_done[5]),
    .kctl_load           (kctl_load[5]),
    .kctl_beam           (kctl_beam[5]),
    .kctl_step           (kctl_step[5]),
    .kctl_enable         (kctl_enable[5]),
    .kctl_rearm          (kctl_rearm[5]),
    .kst_ready           (kst_ready[5]),
    .kst_free            (kst_free[5]),
    .kst_accepted        (kst_accepted[5]),
    .kst_refused         (kst_refused[5]),
    .kst_refused_beam    (kst_refused_beam[5]),
    .kst_locked          (kst_locked[5]),
    .kst_phase_error     (kst_phase_error[5])
  );

  dpd_dwell_seq u_seq6 (
    .clk                 (dsp_clock),
    .reset               (dsp_reset),
    .lane_enable         (lane_enable[6]),
    .lane_rearm          (lane_rearm[6]),
    .schedule_request    (schedule_request[6]),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (schedule_done[6]),
    .schedule_read_data  (schedule_read_data[6]),
    .status_accepted     (status_accepted[6]),
    .status_refused      (status_refused[6]),
    .status_refused_beam (status_refused_beam[6]),
    .status_ready        (status_ready[6]),
    .status_locked       (status_locked[6]),
    .status_phase_error  (status_phase_error[6]),
    .fetch_request       (fetch_request[6]),
    .fetch_set           (fetch_set[6]),
    .fetch_done          (fetch_done[6]),
    .kctl_load           (kctl_load[6]),
    .kctl_beam           (kctl_beam[6]),
    .kctl_step           (kctl_step[6]),
    .kctl_enable         (kctl_enable[6]),
    .kctl_rearm          (kctl_rearm[6]),
    .kst_ready           (kst_ready[6]),
    .kst_free            (kst_free[6]),
    .kst_accepted        (kst_accepted[6]),
    .kst_refused         (kst_refused[6]),
    .kst_refused_beam    (kst_refused_beam[6]),
    .kst_locked          (kst_locked[6]),
    .kst_phase_error     (kst_phase_error[6])
  );

  dpd_dwell_seq u_seq7 (
    .clk                 (dsp_clock),
    .reset               (dsp_reset),
    .lane_enable         (lane_enable[7]),
    .lane_rearm          (lane_rearm[7]),
    .schedule_request    (schedule_request[7]),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (schedule_done[7]),
    .schedule_read_data  (schedule_read_data[7]),
    .status_accepted     (status_accepted[7]),
    .status_refused      (status_refused[7]),
    .status_refused_beam (status_refused_beam[7]),
    .status_ready        (status_ready[7]),
    .status_locked       (status_locked[7]),
    .status_phase_error  (status_phase_error[7]),
    .fetch_request       (fetch_request[7]),
    .fetch_set           (fetch_set[7]),
    .fetch_done          (fetch_done[7]),
    .kctl_load           (kctl_load[7]),
    .kctl_beam           (kctl_beam[7]),
    .kctl_step           (kctl_step[7]),
    .kctl_enable         (kctl_enable[7]),
    .kctl_rearm          (kctl_rearm[7]),
    .kst_ready           (kst_ready[7]),
    .kst_free            (kst_free[7]),
    .kst_accepted        (kst_accepted[7]),
    .kst_refused         (kst_refused[7]),
    .kst_refused_beam    (kst_refused_beam[7]),
    .kst_locked          (kst_locked[7]),
    .kst_phase_error     (kst_phase_error[7])
  );

  // ==========================================================================
  // Fetch streamers
  // ==========================================================================
  logic [LANES-1:0]                 spine_valid;
  logic [LANES-1:0][5:0]            spine_entry;
  logic [LANES-1:0][FETCH_BITS-1:0] spine_data;

  dpd_fetch_streamer #(
    .LANE (0)
  ) u_streamer0 (
    .clk           (dsp_clock),
    .reset         (dsp_reset),
    .request       (fetch_request[0]),
    .request_set   (fetch_set[0]),
    .done          (fetch_done[0]),
    .slot          (slot),
    .access_active (stream_active[0]),
    .access_row    (stream_row[0]),
    .access_data   (stream_data[0]),
    .fetch_valid   (spine_valid[0]),
    .fetch_entry   (spine_entry[0]),
    .fetch_data    (spine_data[0])
  );

  dpd_fetch_streamer #(
    .LANE (1)
  ) u_streamer1 (
    .clk           (dsp_clock),
    .reset         (dsp_reset),
    .request       (fetch_request[1]),
    .request_set   (fetch_set[1]),
    .done          (fetch_done[1]),
    .slot          (slot),
    .access_active (stream_active[1]),
    .access_row    (stream_row[1]),
    .access_data   (stream_data[1]),
    .fetch_valid   (spine_valid[1]),
    .fetch_entry   (spine_entry[1]),
    .fetch_data    (spine_data[1])
  );

  dpd_fetch_streamer #(
    .LANE (2)
  ) u_streamer2 (
    .clk           (dsp_clock),
    .reset         (dsp_reset),
    .request       (fetch_request[2]),
    .request_set   (fetch_set[2]),
    .done          (fetch_done[2]),
    .slot          (slot),
    .access_active (stream_active[2]),
    .access_row    (stream_row[2]),
    .access_data   (stream_data[2]),
    .fetch_valid   (spine_valid[2]),
    .fetch_entry   (spine_entry[2]),
    .fetch_data    (spine_data[2])
  );

  dpd_fetch_streamer #(
    .LANE (3)
  ) u_streamer3 (
    .clk           (dsp_clock),
    .reset         (dsp_reset),
    .request       (fetch_request[3]),
    .request_set   (fetch_set[3]),
    .done          (fetch_done[3]),
    .slot          (slot),
    .access_active (stream_active[3]),
    .access_row    (stream_row[3]),
    .access_data   (stream_data[3]),
    .fetch_valid   (spine_valid[3]),
    .fetch_entry   (spine_entry[3]),
    .fetch_data    (spine_data[3])
  );

  dpd_fetch_streamer #(
    .LANE (4)
  ) u_streamer4 (
    .clk           (dsp_clock),
    .reset         (dsp_reset),
    .request       (fetch_request[4]),
    .request_set   (fetch_set[4]),
    .done          (fetch_done[4]),
    .slot          (slot),
    .access_active (stream_active[4]),
    .access_row    (stream_row[4]),
    .access_data   (stream_data[4]),
    .fetch_valid   (spine_valid[4]),
    .fetch_entry   (spine_entry[4]),
    .fetch_data    (spine_data[4])
  );

  dpd_fetch_streamer #(
    .LANE (5)
  ) u_streamer5 (
    .clk           (dsp_clock),
    .reset         (dsp_reset),
    .request       (fetch_request[5]),
    .request_set   (fetch_set[5]),
    .done          (fetch_done[5]),
    .slot          (slot),
    .access_active (stream_active[5]),
    .access_row    (stream_row[5]),
    .access_data   (stream_data[5]),
    .fetch_valid   (spine_valid[5]),
    .fetch_entry   (spine_entry[5]),
    .fetch_data    (spine_data[5])
  );

  dpd_fetch_streamer #(
    .LANE (6)
  ) u_streamer6 (
    .clk           (dsp_clock),
    .reset         (dsp_reset),
    .request       (fetch_request[6]),
    .request_set   (fetch_set[6]),
    .done          (fetch_done[6]),
    .slot          (slot),
    .access_active (stream_active[6]),
    .access_row    (stream_row[6]),
    .access_data   (stream_data[6]),
    .fetch_valid   (spine_valid[6]),
    .fetch_entry   (spine_entry[6]),
    .fetch_data    (spine_data[6])
  );

  dpd_fetch_streamer #(
    .LANE (7)
  ) u_streamer7 (
    .clk           (dsp_clock),
    .reset         (dsp_reset),
    .request       (fetch_request[7]),
    .request_set   (fetch_set[7]),
    .done          (fetch_done[7]),
    .slot          (slot),
    .access_active (stream_active[7]),
    .access_row    (stream_row[7]),
    .access_data   (stream_data[7]),
    .fetch_valid   (spine_valid[7]),
    .fetch_entry   (spine_entry[7]),
    .fetch_data    (spine_data[7])
  );

  // ==========================================================================
  // Fetch registers at the lane ends
  // ==========================================================================
  dpd_fetch_reg u_fetch_reg0 (
    .clk       (dsp_clock),
    .reset     (dsp_reset),
    .in_valid  (spine_valid[0]),
    .in_entry  (spine_entry[0]),
    .in_data   (spine_data[0]),
    .out_valid (fch_valid[0]),
    .out_entry (fch_entry[0]),
    .out_data  (fch_data[0])
  );

  dpd_fetch_reg u_fetch_reg1 (
    .clk       (dsp_clock),
    .reset     (dsp_reset),
    .in_valid  (spine_valid[1]),
    .in_entry  (spine_entry[1]),
    .in_data   (spine_data[1]),
    .out_valid (fch_valid[1]),
    .out_entry (fch_entry[1]),
    .out_data  (fch_data[1])
  );

  dpd_fetch_reg u_fetch_reg2 (
    .clk       (dsp_clock),
    .reset     (dsp_reset),
    .in_valid  (spine_valid[2]),
    .in_entry  (spine_entry[2]),
    .in_data   (spine_data[2]),
    .out_valid (fch_valid[2]),
    .out_entry (fch_entry[2]),
    .out_data  (fch_data[2])
  );

  dpd_fetch_reg u_fetch_reg3 (
    .clk       (dsp_clock),
    .reset     (dsp_reset),
    .in_valid  (spine_valid[3]),
    .in_entry  (spine_entry[3]),
    .in_data   (spine_data[3]),
    .out_valid (fch_valid[3]),
    .out_entry (fch_entry[3]),
    .out_data  (fch_data[3])
  );

  dpd_fetch_reg u_fetch_reg4 (
    .clk       (dsp_clock),
    .reset     (dsp_reset),
    .in_valid  (spine_valid[4]),
    .in_entry  (spine_entry[4]),
    .in_data   (spine_data[4]),
    .out_valid (fch_valid[4]),
    .out_entry (fch_entry[4]),
    .out_data  (fch_data[4])
  );

  dpd_fetch_reg u_fetch_reg5 (
    .clk       (dsp_clock),
    .reset     (dsp_reset),
    .in_valid  (spine_valid[5]),
    .in_entry  (spine_entry[5]),
    .in_data   (spine_data[5]),
    .out_valid (fch_valid[5]),
    .out_entry (fch_entry[5]),
    .out_data  (fch_data[5])
  );

  dpd_fetch_reg u_fetch_reg6 (
    .clk       (dsp_clock),
    .reset     (dsp_reset),
    .in_valid  (spine_valid[6]),
    .in_entry  (spine_entry[6]),
    .in_data   (spine_data[6]),
    .out_valid (fch_valid[6]),
    .out_entry (fch_entry[6]),
    .out_data  (fch_data[6])
  );

  dpd_fetch_reg u_fetch_reg7 (
    .clk       (dsp_clock),
    .reset     (dsp_reset),
    .in_valid  (spine_valid[7]),
    .in_entry  (spine_entry[7]),
    .in_data   (spine_data[7]),
    .out_valid (fch_valid[7]),
    .out_entry (fch_entry[7]),
    .out_data  (fch_data[7])
  );

endmodule
