// ----------------------------------------------------------------------------
// lane_miter.sv : released lane against its mutated copy
// ----------------------------------------------------------------------------
module lane_miter
  import dpd_pkg::*;
(
  input logic                  clk,
  input logic                  rst_dsp_n,
  input logic                  scan_en,
  input logic [LANE_CHAINS-1:0] scan_in,
  input logic                  sin_tvalid,
  input logic [31:0]           sin_tdata,
  input logic [3:0]            sin_tuser,
  input logic                  sysref,
  input logic                  fch_valid,
  input logic [5:0]            fch_entry,
  input logic [FETCH_BITS-1:0] fch_data,
  input logic                  kctl_load,
  input logic [2:0]            kctl_beam,
  input logic [5:0]            kctl_step,
  input logic                  kctl_enable,
  input logic                  kctl_rearm,
  input logic [63:0]           read_word [TAPS]
);

  localparam int LINK_BITS = 65;
  localparam int PORT_BITS = 12 + LANE_CHAINS + LINK_BITS;

  // ==========================================================================
  // Clock and mode
  // ==========================================================================
  // Each step of the proof is one clk_dsp cycle, at whose end every clk_dsp
  // flop loads. The script turns the gated write clock into a load enable,
  // which reads the gate's latch as open, so the clock stays low in every
  // step. One clock drives clk_dsp and clk_scan. scan_mode is static
  // (interface section 2), and each of its values is a task.
  logic clk_dsp;
  logic clk_scan;
  logic scan_mode;

  assign clk_dsp   = clk;
  assign clk_scan  = clk;
  assign scan_mode = 1'(`SCAN_MODE);

  always_comb begin
    step_low: assume (!clk);
  end

  // ==========================================================================
  // Both copies
  // ==========================================================================
  logic [PORT_BITS-1:0] ports_released;
  logic [PORT_BITS-1:0] ports_mutant;

  dpd_lane released (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (rst_dsp_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (ports_released[12 +: LANE_CHAINS]),
    .sin_tvalid       (sin_tvalid),
    .sin_tready       (ports_released[11]),
    .sin_tdata        (sin_tdata),
    .sin_tuser        (sin_tuser),
    .sout_data        (ports_released[PORT_BITS-1 -: 64]),
    .sout_valid       (ports_released[PORT_BITS-LINK_BITS]),
    .sout_clk         (ports_released[10]),
    .sysref           (sysref),
    .fch_valid        (fch_valid),
    .fch_entry        (fch_entry),
    .fch_data         (fch_data),
    .kctl_load        (kctl_load),
    .kctl_beam        (kctl_beam),
    .kctl_step        (kctl_step),
    .kctl_enable      (kctl_enable),
    .kctl_rearm       (kctl_rearm),
    .kst_ready        (ports_released[9]),
    .kst_free         (ports_released[8]),
    .kst_accepted     (ports_released[7]),
    .kst_refused      (ports_released[6]),
    .kst_refused_beam (ports_released[5:3]),
    .kst_blend_done   (ports_released[2]),
    .kst_locked       (ports_released[1]),
    .kst_phase_error  (ports_released[0])
  );

  dpd_lane_mutant mutant (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (rst_dsp_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (ports_mutant[12 +: LANE_CHAINS]),
    .sin_tvalid       (sin_tvalid),
    .sin_tready       (ports_mutant[11]),
    .sin_tdata        (sin_tdata),
    .sin_tuser        (sin_tuser),
    .sout_data        (ports_mutant[PORT_BITS-1 -: 64]),
    .sout_valid       (ports_mutant[PORT_BITS-LINK_BITS]),
    .sout_clk         (ports_mutant[10]),
    .sysref           (sysref),
    .fch_valid        (fch_valid),
    .fch_entry        (fch_entry),
    .fch_data         (fch_data),
    .kctl_load        (kctl_load),
    .kctl_beam        (kctl_beam),
    .kctl_step        (kctl_step),
    .kctl_enable      (kctl_enable),
    .kctl_rearm       (kctl_rearm),
    .kst_ready        (ports_mutant[9]),
    .kst_free         (ports_mutant[8]),
    .kst_accepted     (ports_mutant[7]),
    .kst_refused      (ports_mutant[6]),
    .kst_refused_beam (ports_mutant[5:3]),
    .kst_blend_done   (ports_mutant[2]),
    .kst_locked       (ports_mutant[1]),
    .kst_phase_error  (ports_mutant[0])
  );

  // ==========================================================================
  // Gain RAMs
  // ==========================================================================
  // The macros are cut out and both copies read the same free words. That
  // stands for two RAMs as long as both copies read the same address and
  // make the same writes, which the checks below require in every cycle.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_ram
    assign released.g_tap[tap].u_gain_ram.read_word = read_word[tap];
    assign mutant.g_tap[tap].u_gain_ram.read_word   = read_word[tap];

    always_comb begin
      same_read_address: assert (mutant.g_tap[tap].u_gain_ram.read_address
                                 == released.g_tap[tap].u_gain_ram.read_address);
      same_write_enable: assert (mutant.g_tap[tap].u_gain_ram.write_enable
                                 == released.g_tap[tap].u_gain_ram.write_enable);
      if (released.g_tap[tap].u_gain_ram.write_enable) begin
        same_write: assert ({mutant.g_tap[tap].u_gain_ram.write_address,
                             mutant.g_tap[tap].u_gain_ram.write_word,
                             mutant.g_tap[tap].u_gain_ram.write_mask}
                            == {released.g_tap[tap].u_gain_ram.write_address,
                                released.g_tap[tap].u_gain_ram.write_word,
                                released.g_tap[tap].u_gain_ram.write_mask});
      end
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  // In the functional mode the link register loads where the divided clock
  // rises. The script models it by that edge, with the pair as it was before
  // the clk_dsp edge. The simulator gives it the pair after the edge, so the
  // pair is compared on both sides of each such edge as well.
  logic divided_before;
  logic divider_rose;
  logic divider_rises;

  always_ff @(posedge clk_dsp) begin
    divided_before <= released.u_divider.divided_q;
  end

  assign divider_rose  = released.u_divider.divided_q && !divided_before;
  assign divider_rises = !released.u_divider.divided_q && released.reset_n_q && !released.realign;

  always_comb begin
    same_ports: assert (ports_mutant == ports_released);
    if (scan_mode || divider_rose || divider_rises) begin
      same_link_word: assert ({mutant.u_link_output.pair_valid_q, mutant.u_link_output.pair_q}
                              == {released.u_link_output.pair_valid_q, released.u_link_output.pair_q});
    end
  end

  // ==========================================================================
  // State of both copies
  // ==========================================================================
  // The induction needs every register of both copies to agree as well.
  // Each proof leaves out those that its mutation may change and states
  // what they obey instead.
`ifdef CLOCK_GATES
  // revision 2.0: load flag of the blend weights' clock gate
`define WEIGHT_LOAD(lane) , lane.weight_change_q
`else
`define WEIGHT_LOAD(lane)
`endif
`ifdef LAUNCH_HOLD
  // revision 3.0: refusals of the last three cycles, which hold back a load
`define REFUSED_AGE(lane) , lane.u_kernel_switch.refused_age_q
`else
`define REFUSED_AGE(lane)
`endif
`define BOUNDARY(lane) {lane.reset_n_q, lane.sysref_q, lane.fch_valid_q, lane.fch_entry_q, \
    lane.fch_data_q, lane.kctl_load_q, lane.kctl_beam_q, lane.kctl_step_q, lane.kctl_enable_q, \
    lane.kctl_rearm_q, lane.in_valid_q, lane.in_tag_q, lane.in_beam_q, lane.in_sample_q, \
    lane.live_delay_q, lane.valid_delay_q, lane.keep_delay_q `WEIGHT_LOAD(lane)}
`define KERNEL(lane) {lane.u_kernel_switch.live_q, lane.u_kernel_switch.half_valid_q, \
    lane.u_kernel_switch.ready_q, lane.u_kernel_switch.fetching_q, \
    lane.u_kernel_switch.final_write_q, lane.u_kernel_switch.spoiled_q, \
    lane.u_kernel_switch.fetch_half_q, lane.u_kernel_switch.beat_count_q, \
    lane.u_kernel_switch.weight_q, lane.u_kernel_switch.fetch_beam_q, \
    lane.u_kernel_switch.fetch_step_q, lane.u_kernel_switch.write_enable_q, \
    lane.u_kernel_switch.slot_valid_q, lane.u_kernel_switch.slot_keep_q, \
    lane.u_kernel_switch.free_q, lane.u_kernel_switch.accepted_q, \
    lane.u_kernel_switch.refused_q, lane.u_kernel_switch.refused_beam_q, \
    lane.u_kernel_switch.blend_done_q, lane.u_kernel_switch.slot_live_q, \
    lane.u_kernel_switch.slot_weight_q `REFUSED_AGE(lane)}
`define PHASE(lane) {lane.u_divider.divided_q, lane.u_link_phase.sysref_delay_q, \
    lane.u_link_phase.armed_q, lane.u_link_phase.drain_count_q, lane.u_link_phase.take_q, \
    lane.u_link_phase.taken_q, lane.u_link_phase.locked_q, lane.u_link_phase.ready_q, \
    lane.u_link_phase.phase_error_q}
`define ENVELOPE(lane) {lane.u_envelope.high_square_i_q, lane.u_envelope.high_square_q_q, \
    lane.u_envelope.cross_i_q, lane.u_envelope.cross_q_q, lane.u_envelope.low_square_i_q, \
    lane.u_envelope.low_square_q_q, lane.u_envelope.index_q}
`define SUMS(lane) {lane.u_tap_sum.lower_i_q, lane.u_tap_sum.lower_q_q, \
    lane.u_tap_sum.upper_i_q, lane.u_tap_sum.upper_q_q, lane.u_tap_sum.total_i_q, \
    lane.u_tap_sum.total_q_q}
`define FLAGS(lane) {lane.u_tap_sum.valid_q, lane.u_tap_sum.keep_q, \
    lane.u_tap_sum.result_valid_q, lane.u_tap_sum.result_q}
`define PAIR(lane) {lane.u_link_output.first_q, lane.u_link_output.first_valid_q, \
    lane.u_link_output.pair_q, lane.u_link_output.pair_valid_q}
`define BLEND(lane, tap) {lane.g_tap[tap].u_blend.half_a_q, lane.g_tap[tap].u_blend.half_b_q, \
    lane.g_tap[tap].u_blend.weight_a_q, lane.g_tap[tap].u_blend.weight_b_q, \
    lane.g_tap[tap].u_blend.use_a_q, lane.g_tap[tap].u_blend.use_b_q, \
    lane.g_tap[tap].u_blend.gain_q}
`define PRODUCT(lane, tap) {lane.g_tap[tap].u_complex_mult.ii_low_q, \
    lane.g_tap[tap].u_complex_mult.ii_high_q, lane.g_tap[tap].u_complex_mult.qq_low_q, \
    lane.g_tap[tap].u_complex_mult.qq_high_q, lane.g_tap[tap].u_complex_mult.iq_low_q, \
    lane.g_tap[tap].u_complex_mult.iq_high_q, lane.g_tap[tap].u_complex_mult.qi_low_q, \
    lane.g_tap[tap].u_complex_mult.qi_high_q, lane.g_tap[tap].u_complex_mult.ii_q, \
    lane.g_tap[tap].u_complex_mult.qq_q, lane.g_tap[tap].u_complex_mult.iq_q, \
    lane.g_tap[tap].u_complex_mult.qi_q, lane.g_tap[tap].u_complex_mult.term_i_q, \
    lane.g_tap[tap].u_complex_mult.term_q_q}
`define WRITE(lane, tap) {lane.write_address_q, lane.write_gain_q[tap]}

  // stages of the alignment line in dpd_sample_line and of the weight delay
  // in dpd_lane
  localparam int ALIGN_STAGES  = 5;
  localparam int WEIGHT_STAGES = 3;

  // ==========================================================================
  // Start
  // ==========================================================================
  // Both copies start in the same state, which is otherwise free.
  logic started = 1'b0;

  always_ff @(posedge clk_dsp) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      same_start: assume ({`BOUNDARY(mutant), `KERNEL(mutant), `PHASE(mutant), `ENVELOPE(mutant),
                           `SUMS(mutant), `FLAGS(mutant), `PAIR(mutant),
                           mutant.u_link_phase.phase_q, mutant.u_link_output.link_data_q,
                           mutant.u_link_output.link_valid_q}
                          == {`BOUNDARY(released), `KERNEL(released), `PHASE(released),
                              `ENVELOPE(released), `SUMS(released), `FLAGS(released),
                              `PAIR(released), released.u_link_phase.phase_q,
                              released.u_link_output.link_data_q,
                              released.u_link_output.link_valid_q});
    end
  end

  // ==========================================================================
  // Registers that no mutation here changes
  // ==========================================================================
  always_comb begin
    same_boundary: assert (`BOUNDARY(mutant) == `BOUNDARY(released));
    same_kernel:   assert (`KERNEL(mutant) == `KERNEL(released));
    same_phase:    assert (`PHASE(mutant) == `PHASE(released));
    same_envelope: assert (`ENVELOPE(mutant) == `ENVELOPE(released));
    same_sums:     assert (`SUMS(mutant) == `SUMS(released));
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap_state
    always_comb begin
      if (!started) begin
        same_tap_start: assume ({`WRITE(mutant, tap), mutant.address_q[tap],
                                 mutant.u_sample_line.operand_q[tap], `BLEND(mutant, tap),
                                 `PRODUCT(mutant, tap)}
                                == {`WRITE(released, tap), released.address_q[tap],
                                    released.u_sample_line.operand_q[tap], `BLEND(released, tap),
                                    `PRODUCT(released, tap)});
      end
      same_address: assert (mutant.address_q[tap] == released.address_q[tap]);
      same_operand: assert (mutant.u_sample_line.operand_q[tap]
                            == released.u_sample_line.operand_q[tap]);
      same_blend:   assert (`BLEND(mutant, tap) == `BLEND(released, tap));
      same_product: assert (`PRODUCT(mutant, tap) == `PRODUCT(released, tap));
    end
  end

  for (genvar stage = 0; stage < ALIGN_STAGES; stage++) begin : g_align_state
    always_comb begin
      if (!started) begin
        same_align_start: assume (mutant.u_sample_line.align_q[stage]
                                  == released.u_sample_line.align_q[stage]);
      end
      same_align: assert (mutant.u_sample_line.align_q[stage]
                          == released.u_sample_line.align_q[stage]);
    end
  end

  for (genvar stage = 0; stage < WEIGHT_STAGES; stage++) begin : g_weight_state
    always_comb begin
      if (!started) begin
        same_weight_start: assume (mutant.weight_delay_q[stage] == released.weight_delay_q[stage]);
      end
      same_weight: assert (mutant.weight_delay_q[stage] == released.weight_delay_q[stage]);
    end
  end

  // ==========================================================================
  // Registers that a mutation may change
  // ==========================================================================
`ifndef WRITE_GATE
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_write_state
    always_comb begin
      same_write_stage: assert (`WRITE(mutant, tap) == `WRITE(released, tap));
    end
  end
`endif

`ifndef PHASE_RESET
  always_comb begin
    same_twin: assert (mutant.u_link_phase.phase_q == released.u_link_phase.phase_q);
  end
`endif

`ifndef FLAG_RESET
  always_comb begin
    same_flags: assert (`FLAGS(mutant) == `FLAGS(released));
  end
`endif

`ifndef RESET_LENGTH
  always_comb begin
    same_pair: assert (`PAIR(mutant) == `PAIR(released));
  end
`else
  // ==========================================================================
  // Reset length
  // ==========================================================================
  // rst_dsp_n is held low for at least RESET_EDGES clk_dsp edges (interface
  // section 8). low_edges counts the edges that sampled it low in a row. The
  // lane registers the reset once, so its reset has acted at low_edges - 1
  // edges of a reset that is still on, and at least RESET_EDGES when it ends.
  // The run starts outside a reset.
  localparam int RESET_EDGES = `RESET_EDGES;

  logic [3:0] low_edges;
  logic       settled;

  always_ff @(posedge clk_dsp) begin
    if (rst_dsp_n) begin
      low_edges <= '0;
    end else if (low_edges != 4'd15) begin
      low_edges <= low_edges + 4'd1;
    end
  end

  always_comb begin
    if (!started) begin
      start_outside_reset: assume (released.reset_n_q && low_edges == 4'd0);
    end
    if (low_edges != 4'd0 && low_edges < 4'(RESET_EDGES)) begin
      reset_held: assume (!rst_dsp_n);
    end
    reset_registered: assert (released.reset_n_q == (low_edges == 4'd0));
    if (low_edges >= 4'd2) begin
      stages_cleared: assert (released.valid_delay_q == '0 && released.keep_delay_q == '0
                              && !released.in_valid_q && !released.u_kernel_switch.slot_keep_q);
    end
  end

  // first edges of a reset, while the pipeline still empties
  assign settled = (low_edges == 4'd0) || (low_edges >= 4'd7);

  always_comb begin
    if (settled) begin
      same_pair: assert (`PAIR(mutant) == `PAIR(released));
    end
    if (low_edges >= 4'd7) begin
      pair_cleared: assert (mutant.u_link_output.first_q == '0 && mutant.u_link_output.pair_q == '0
                            && released.u_link_output.first_q == '0
                            && released.u_link_output.pair_q == '0);
    end
  end
`endif

`ifdef FLAG_RESET
  // ==========================================================================
  // Tap sum flags without their reset
  // ==========================================================================
  // The unreset flags shift out the cleared stages in four edges of reset.
  always_comb begin
    if (settled) begin
      same_flags: assert (`FLAGS(mutant) == `FLAGS(released));
    end
    if (low_edges >= 4'd5) begin
      flags_cleared: assert (`FLAGS(mutant) == '0 && `FLAGS(released) == '0);
    end
  end
`endif

`ifdef PHASE_RESET
  // ==========================================================================
  // Phase twin without its reset
  // ==========================================================================
  // The twin may leave the divider's phase in reset. It is realigned by the
  // first SYSREF phase taken after the reset; until then the lane is not
  // locked, takes no sample and every result is zero.
  logic twin_differs;

  assign twin_differs = mutant.u_link_phase.phase_q != released.u_link_phase.phase_q;

  always_comb begin
    if (twin_differs) begin
      not_locked: assert (!released.u_link_phase.taken_q && !released.u_link_phase.locked_q
                          && !released.u_link_phase.ready_q);
    end
    if (twin_differs && settled) begin
      nothing_taken: assert (`FLAGS(released) == '0 && !released.in_valid_q
                             && released.valid_delay_q == '0 && released.keep_delay_q == '0
                             && !released.u_kernel_switch.slot_keep_q);
      pair_empty: assert (released.u_link_output.first_q == '0
                          && released.u_link_output.pair_q == '0
                          && !released.u_link_output.first_valid_q
                          && !released.u_link_output.pair_valid_q);
    end
  end
`endif

endmodule
