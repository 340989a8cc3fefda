// ----------------------------------------------------------------------------
// dpd_kernel_switch.sv : gain halves, tags, fetches and blend weight
// ----------------------------------------------------------------------------
module dpd_kernel_switch (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       enable,
  input  logic       load,
  input  logic [2:0] load_beam,
  input  logic [5:0] load_step,
  input  logic       beat,
  input  logic       slot_valid,
  input  logic       tag,
  input  logic [2:0] tag_beam,
  output logic       write_enable,
  output logic       write_half_b,
  output logic       slot_valid_out,
  output logic       slot_keep,
  output logic       slot_live,
  output logic [5:0] slot_weight,
  output logic       ready,
  output logic       free,
  output logic       accepted,
  output logic       refused,
  output logic [2:0] refused_beam,
  output logic       blend_done
);

  localparam logic [5:0] FULL_WEIGHT = 6'd32;

  // state
  logic       live_q;
  logic [1:0] half_valid_q;
  logic       ready_q;
  logic       fetching_q;
  logic       final_write_q;
  logic       spoiled_q;
  logic       fetch_half_q;
  logic [2:0] fetch_beam_q;
  logic [5:0] fetch_step_q;
  logic [5:0] beat_count_q;
  logic [5:0] weight_q;

  // next state
  logic       live_next;
  logic [1:0] half_valid_next;
  logic       ready_next;
  logic       fetching_next;
  logic       spoiled_next;
  logic       fetch_half_next;
  logic [5:0] beat_count_next;
  logic [5:0] weight_next;
  logic [6:0] weight_sum;

  // decisions
  logic       blending;
  logic       accept;
  logic       refuse;
  logic       start;
  logic       beat_taken;
  logic       last_beat;
  logic [5:0] count_base;

  // outputs
  logic       write_enable_q;
  logic       slot_valid_q;
  logic       slot_keep_q;
  logic       slot_live_q;
  logic [5:0] slot_weight_q;
  logic       free_q;
  logic       accepted_q;
  logic       refused_q;
  logic [2:0] refused_beam_q;
  logic       blend_done_q;

  // --------------------------------------------------------------------------
  // Tag decision
  // --------------------------------------------------------------------------
  assign blending = (weight_q != FULL_WEIGHT);
  assign accept   = tag & enable & ready_q & ~blending & (fetch_beam_q == tag_beam);
  assign refuse   = tag & ~accept;

  // --------------------------------------------------------------------------
  // Live half and blend weight
  // --------------------------------------------------------------------------
  // The blend runs on the step of the set that went live, which stays in
  // fetch_step_q because no fetch starts before the blend is done.
  assign weight_sum = {1'b0, weight_q} + {1'b0, fetch_step_q};

  always_comb begin
    live_next   = live_q;
    weight_next = weight_q;
    if (!enable) begin
      weight_next = FULL_WEIGHT;
    end else if (accept) begin
      live_next = ~live_q;
      if (fetch_step_q == 6'd0 || !half_valid_q[live_q]) begin
        weight_next = FULL_WEIGHT;
      end else begin
        weight_next = fetch_step_q;
      end
    end else if (blending) begin
      if (weight_sum >= 7'(FULL_WEIGHT)) begin
        weight_next = FULL_WEIGHT;
      end else begin
        weight_next = weight_sum[5:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fetch into the idle half
  // --------------------------------------------------------------------------
  assign start      = load & enable;
  assign count_base = start ? 6'd0 : beat_count_q;
  assign beat_taken = beat & enable & (fetching_q | load);
  assign last_beat  = beat_taken & (count_base == 6'd63);

  assign fetching_next   = enable & (load | fetching_q) & ~last_beat;
  assign beat_count_next = beat_taken ? count_base + 6'd1 : count_base;
  assign fetch_half_next = start ? ~live_next : fetch_half_q;

  // A refusal spoils the fetch that is running or starts with it, so only a
  // later fetch can make the idle half ready again.
  assign spoiled_next = enable & (refuse | (spoiled_q & ~load));

  always_comb begin
    half_valid_next = half_valid_q;
    if (!enable) begin
      half_valid_next = 2'b00;
    end else begin
      if (final_write_q) begin
        half_valid_next[fetch_half_q] = 1'b1;
      end
      if (start) begin
        half_valid_next[fetch_half_next] = 1'b0;
      end
    end
  end

  always_comb begin
    if (!enable || accept || refuse || load) begin
      ready_next = 1'b0;
    end else if (final_write_q) begin
      ready_next = ~spoiled_q;
    end else begin
      ready_next = ready_q;
    end
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live_q        <= 1'b0;
      half_valid_q  <= 2'b00;
      ready_q       <= 1'b0;
      fetching_q    <= 1'b0;
      final_write_q <= 1'b0;
      spoiled_q     <= 1'b0;
      fetch_half_q  <= 1'b1;
      beat_count_q  <= '0;
      weight_q      <= FULL_WEIGHT;
    end else begin
      live_q        <= live_next;
      half_valid_q  <= half_valid_next;
      ready_q       <= ready_next;
      fetching_q    <= fetching_next;
      final_write_q <= last_beat;
      spoiled_q     <= spoiled_next;
      fetch_half_q  <= fetch_half_next;
      beat_count_q  <= beat_count_next;
      weight_q      <= weight_next;
    end
  end

  // set of the fetch, read only once the idle half is ready
  always_ff @(posedge clk) begin
    if (start) begin
      fetch_beam_q <= load_beam;
      if (load_step > FULL_WEIGHT) begin
        fetch_step_q <= FULL_WEIGHT;
      end else begin
        fetch_step_q <= load_step;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot kernel and status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable_q <= 1'b0;
      slot_valid_q   <= 1'b0;
      slot_keep_q    <= 1'b0;
      free_q         <= 1'b0;
      accepted_q     <= 1'b0;
      refused_q      <= 1'b0;
      refused_beam_q <= '0;
      blend_done_q   <= 1'b0;
    end else begin
      write_enable_q <= beat_taken;
      slot_valid_q   <= slot_valid;
      slot_keep_q    <= slot_valid & enable & (accept | half_valid_q[live_q]);
      free_q         <= enable & ~fetching_next & ~last_beat & ~ready_next & (weight_next == FULL_WEIGHT);
      accepted_q     <= accept;
      refused_q      <= refuse;
      if (refuse) begin
        refused_beam_q <= tag_beam;
      end
      blend_done_q   <= (accept | blending) & enable & (weight_next == FULL_WEIGHT);
    end
  end

  always_ff @(posedge clk) begin
    slot_live_q   <= live_next;
    slot_weight_q <= weight_next;
  end

  assign write_enable   = write_enable_q;
  assign write_half_b   = fetch_half_q;
  assign slot_valid_out = slot_valid_q;
  assign slot_keep      = slot_keep_q;
  assign slot_live      = slot_live_q;
  assign slot_weight    = slot_weight_q;
  assign ready          = ready_q;
  assign free           = free_q;
  assign accepted       = accepted_q;
  assign refused        = refused_q;
  assign refused_beam   = refused_beam_q;
  assign blend_done     = blend_done_q;

endmodule
