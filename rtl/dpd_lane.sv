// ----------------------------------------------------------------------------
// dpd_lane.sv : predistortion lane partition
// ----------------------------------------------------------------------------
module dpd_lane
  import dpd_pkg::*;
(
  input  logic                   clk_dsp,
  input  logic                   rst_dsp_n,
  input  logic                   clk_scan,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,
  input  logic                   sin_tvalid,
  output logic                   sin_tready,
  input  logic [31:0]            sin_tdata,
  input  logic [3:0]             sin_tuser,
  output logic [63:0]            sout_data,
  output logic                   sout_valid,
  output logic                   sout_clk,
  input  logic                   sysref,
  input  logic                   fch_valid,
  input  logic [5:0]             fch_entry,
  input  logic [FETCH_BITS-1:0]  fch_data,
  input  logic                   kctl_load,
  input  logic [2:0]             kctl_beam,
  input  logic [5:0]             kctl_step,
  input  logic                   kctl_enable,
  input  logic                   kctl_rearm,
  output logic                   kst_ready,
  output logic                   kst_free,
  output logic                   kst_accepted,
  output logic                   kst_refused,
  output logic [2:0]             kst_refused_beam,
  output logic                   kst_blend_done,
  output logic                   kst_locked,
  output logic                   kst_phase_error
);

  localparam int TERM_BITS     = GAIN_BITS / 2 + 17;
  localparam int WEIGHT_STAGES = 3;
  localparam int FLAG_STAGES   = 8;

  // clocks
  logic dsp_clock;
  logic link_divided;
  logic link_clock;

  // boundary registers
  logic                  reset_n_q;
  logic                  sysref_q;
  logic                  fch_valid_q;
  logic [5:0]            fch_entry_q;
  logic [FETCH_BITS-1:0] fch_data_q;
  logic                  kctl_load_q;
  logic [2:0]            kctl_beam_q;
  logic [5:0]            kctl_step_q;
  logic                  kctl_enable_q;
  logic                  kctl_rearm_q;

  // sample input
  logic        sample_transfer;
  logic        in_valid_q;
  logic        in_tag_q;
  logic [2:0]  in_beam_q;
  logic [31:0] in_sample_q;

  // link phase
  logic realign;
  logic link_phase;

  // kernel
  logic       write_enable;
  logic       write_half_b;
  logic       write_half_a;
  logic       slot_valid;
  logic       slot_keep;
  logic       slot_live;
  logic [5:0] slot_weight;

  // gain read and write
  logic [5:0]           envelope_index;
  logic [5:0]           address_q    [TAPS];
  logic                 write_clock;
  logic [5:0]           write_address_q;
  logic [GAIN_BITS-1:0] write_gain_q [TAPS];
  logic [GAIN_BITS-1:0] read_a       [TAPS];
  logic [GAIN_BITS-1:0] read_b       [TAPS];
  logic [GAIN_BITS-1:0] gain         [TAPS];

  // slot pipeline
  logic [WEIGHT_STAGES-1:0] live_delay_q;
  logic [5:0]               weight_delay_q [WEIGHT_STAGES];
  logic [FLAG_STAGES-1:0]   valid_delay_q;
  logic [FLAG_STAGES-1:0]   keep_delay_q;

  // products and results
  logic [31:0]                 operand [TAPS];
  logic signed [TERM_BITS-1:0] term_i  [TAPS];
  logic signed [TERM_BITS-1:0] term_q  [TAPS];
  logic [31:0]                 result;
  logic                        result_valid;

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------
  dpd_clock_mux u_dsp_clock_mux (
    .clk_func  (clk_dsp),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (dsp_clock)
  );

  dpd_clock_divider u_divider (
    .clk         (dsp_clock),
    .reset_n     (reset_n_q),
    .realign     (realign),
    .divided_clk (link_divided)
  );

  dpd_clock_mux u_link_clock_mux (
    .clk_func  (link_divided),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (link_clock)
  );

  assign sout_clk = link_clock;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------
  // The reset comes synchronized from the spine and is registered once more
  // here, so its long wire stays out of the lane's reset tree.
  always_ff @(posedge dsp_clock) begin
    reset_n_q <= rst_dsp_n;
    sysref_q  <= sysref;
  end

  always_ff @(posedge dsp_clock) begin
    if (!reset_n_q) begin
      fch_valid_q   <= 1'b0;
      kctl_load_q   <= 1'b0;
      kctl_enable_q <= 1'b0;
      kctl_rearm_q  <= 1'b0;
    end else begin
      fch_valid_q   <= fch_valid;
      kctl_load_q   <= kctl_load;
      kctl_enable_q <= kctl_enable;
      kctl_rearm_q  <= kctl_rearm;
    end
  end

  always_ff @(posedge dsp_clock) begin
    fch_entry_q <= fch_entry;
    fch_data_q  <= fch_data;
    kctl_beam_q <= kctl_beam;
    kctl_step_q <= kctl_step;
  end

  // --------------------------------------------------------------------------
  // Sample input
  // --------------------------------------------------------------------------
  assign sample_transfer = sin_tvalid & sin_tready;

  always_ff @(posedge dsp_clock) begin
    if (!reset_n_q) begin
      in_valid_q <= 1'b0;
      in_tag_q   <= 1'b0;
    end else begin
      in_valid_q <= sample_transfer;
      in_tag_q   <= sample_transfer & sin_tuser[3];
    end
  end

  // an empty slot enters as a zero sample
  always_ff @(posedge dsp_clock) begin
    in_beam_q <= sin_tuser[2:0];
    if (sample_transfer) begin
      in_sample_q <= sin_tdata;
    end else begin
      in_sample_q <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // SYSREF phase
  // --------------------------------------------------------------------------
  dpd_link_phase u_link_phase (
    .clk         (dsp_clock),
    .reset_n     (reset_n_q),
    .sysref_q    (sysref_q),
    .rearm       (kctl_rearm_q),
    .enable      (kctl_enable_q),
    .realign     (realign),
    .phase       (link_phase),
    .ready       (sin_tready),
    .locked      (kst_locked),
    .phase_error (kst_phase_error)
  );

  // --------------------------------------------------------------------------
  // Kernel switching
  // --------------------------------------------------------------------------
  dpd_kernel_switch u_kernel_switch (
    .clk            (dsp_clock),
    .reset_n        (reset_n_q),
    .enable         (kctl_enable_q),
    .load           (kctl_load_q),
    .load_beam      (kctl_beam_q),
    .load_step      (kctl_step_q),
    .beat           (fch_valid_q),
    .slot_valid     (in_valid_q),
    .tag            (in_tag_q),
    .tag_beam       (in_beam_q),
    .write_enable   (write_enable),
    .write_half_b   (write_half_b),
    .slot_valid_out (slot_valid),
    .slot_keep      (slot_keep),
    .slot_live      (slot_live),
    .slot_weight    (slot_weight),
    .ready          (kst_ready),
    .free           (kst_free),
    .accepted       (kst_accepted),
    .refused        (kst_refused),
    .refused_beam   (kst_refused_beam),
    .blend_done     (kst_blend_done)
  );

  assign write_half_a = ~write_half_b;

  // --------------------------------------------------------------------------
  // Envelope and gain read address
  // --------------------------------------------------------------------------
  dpd_envelope u_envelope (
    .clk    (dsp_clock),
    .sample (in_sample_q),
    .index  (envelope_index)
  );

  // tap t reads at the index of the sample t slots older
  always_ff @(posedge dsp_clock) begin
    address_q[0] <= envelope_index;
    for (int tap = 1; tap < TAPS; tap++) begin
      address_q[tap] <= address_q[tap-1];
    end
  end

  // --------------------------------------------------------------------------
  // Fetch write stage
  // --------------------------------------------------------------------------
  // These registers load only on fetch beats, so their clock is gated.
  dpd_clock_gate u_write_clock_gate (
    .clk         (dsp_clock),
    .enable      (fch_valid_q),
    .test_enable (scan_mode),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_q <= fch_entry_q;
    for (int tap = 0; tap < TAPS; tap++) begin
      write_gain_q[tap] <= fch_data_q[tap*GAIN_BITS +: GAIN_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge dsp_clock) begin
    live_delay_q      <= {live_delay_q[WEIGHT_STAGES-2:0], slot_live};
    weight_delay_q[0] <= slot_weight;
    for (int stage = 1; stage < WEIGHT_STAGES; stage++) begin
      weight_delay_q[stage] <= weight_delay_q[stage-1];
    end
  end

  always_ff @(posedge dsp_clock) begin
    if (!reset_n_q) begin
      valid_delay_q <= '0;
      keep_delay_q  <= '0;
    end else begin
      valid_delay_q <= {valid_delay_q[FLAG_STAGES-2:0], slot_valid};
      keep_delay_q  <= {keep_delay_q[FLAG_STAGES-2:0], slot_keep};
    end
  end

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------
  dpd_sample_line u_sample_line (
    .clk     (dsp_clock),
    .sample  (in_sample_q),
    .operand (operand)
  );

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap

    dpd_gain_ram u_gain_ram (
      .clk           (dsp_clock),
      .read_address  (address_q[tap]),
      .read_a        (read_a[tap]),
      .read_b        (read_b[tap]),
      .write_enable  (write_enable),
      .write_address (write_address_q),
      .write_gain    (write_gain_q[tap]),
      .write_mask_a  (write_half_a),
      .write_mask_b  (write_half_b)
    );

    dpd_blend u_blend (
      .clk      (dsp_clock),
      .read_a   (read_a[tap]),
      .read_b   (read_b[tap]),
      .live_b   (live_delay_q[WEIGHT_STAGES-1]),
      .weight   (weight_delay_q[WEIGHT_STAGES-1]),
      .gain     (gain[tap])
    );

    dpd_complex_mult u_complex_mult (
      .clk    (dsp_clock),
      .sample (operand[tap]),
      .gain   (gain[tap]),
      .term_i (term_i[tap]),
      .term_q (term_q[tap])
    );

  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  dpd_tap_sum u_tap_sum (
    .clk          (dsp_clock),
    .reset_n      (reset_n_q),
    .term_i       (term_i),
    .term_q       (term_q),
    .term_valid   (valid_delay_q[FLAG_STAGES-1]),
    .term_keep    (keep_delay_q[FLAG_STAGES-1]),
    .result       (result),
    .result_valid (result_valid)
  );

  dpd_link_output u_link_output (
    .clk          (dsp_clock),
    .link_clk     (link_clock),
    .reset_n      (reset_n_q),
    .phase        (link_phase),
    .result       (result),
    .result_valid (result_valid),
    .link_data    (sout_data),
    .link_valid   (sout_valid)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
