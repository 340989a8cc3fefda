// ----------------------------------------------------------------------------
// dpd_dwell_seq.sv : dwell-schedule sequencer of one lane
// ----------------------------------------------------------------------------
module dpd_dwell_seq (
  input  logic        clk,
  input  logic        reset,

  // register block
  input  logic        lane_enable,
  input  logic        lane_rearm,
  input  logic        schedule_request,
  input  logic        schedule_write,
  input  logic [7:0]  schedule_address,
  input  logic [31:0] schedule_write_data,
  output logic        schedule_done,
  output logic [31:0] schedule_read_data,
  output logic        status_accepted,
  output logic        status_refused,
  output logic [2:0]  status_refused_beam,
  output logic        status_ready,
  output logic        status_locked,
  output logic        status_phase_error,

  // fetch streamer
  output logic        fetch_request,
  output logic [5:0]  fetch_set,
  input  logic        fetch_done,

  // lane
  output logic        kctl_load,
  output logic [2:0]  kctl_beam,
  output logic [5:0]  kctl_step,
  output logic        kctl_enable,
  output logic        kctl_rearm,
  input  logic        kst_ready,
  input  logic        kst_free,
  input  logic        kst_accepted,
  input  logic        kst_refused,
  input  logic [2:0]  kst_refused_beam,
  input  logic        kst_locked,
  input  logic        kst_phase_error
);

  typedef enum logic [1:0] {
    FROM_START = 2'd0,
    FOLLOW     = 2'd1,
    RESYNC     = 2'd2
  } mode_t;

  localparam logic [5:0] SEARCH_DEPTH = 6'd32;
  localparam logic [5:0] MAX_STEP     = 6'd32;

  // ==========================================================================
  // Lane status and controls
  // ==========================================================================
  logic       enable_q;
  logic       rearm_q;
  logic       ready_q;
  logic       free_q;
  logic       accepted_q;
  logic       refused_q;
  logic [2:0] refused_beam_q;
  logic       locked_q;
  logic       phase_error_q;
  logic       fetch_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q       <= 1'b0;
      rearm_q        <= 1'b0;
      ready_q        <= 1'b0;
      free_q         <= 1'b0;
      accepted_q     <= 1'b0;
      refused_q      <= 1'b0;
      refused_beam_q <= 3'd0;
      locked_q       <= 1'b0;
      phase_error_q  <= 1'b0;
      fetch_done_q   <= 1'b0;
    end else begin
      enable_q       <= lane_enable;
      rearm_q        <= lane_rearm;
      ready_q        <= kst_ready;
      free_q         <= kst_free;
      accepted_q     <= kst_accepted;
      refused_q      <= kst_refused;
      refused_beam_q <= kst_refused_beam;
      locked_q       <= kst_locked;
      phase_error_q  <= kst_phase_error;
      fetch_done_q   <= fetch_done;
    end
  end

  assign kctl_enable         = enable_q;
  assign kctl_rearm          = rearm_q;
  assign status_accepted     = accepted_q;
  assign status_refused      = refused_q;
  assign status_refused_beam = refused_beam_q;
  assign status_ready        = ready_q;
  assign status_locked       = locked_q;
  assign status_phase_error  = phase_error_q;

  // ==========================================================================
  // Schedule reads
  // ==========================================================================
  // An entry is decided on three cycles after its read, from a register
  // behind the macro. Every read carries the stream epoch, and an entry
  // whose epoch has moved on since is dropped. Two bits cover the two moves
  // that can happen in between.
  logic        ram_enable_q;
  logic        ram_write_q;
  logic [7:0]  ram_address_q;
  logic        ram_stream_q;
  logic        ram_ring_q;
  logic [1:0]  ram_epoch_q;
  logic [31:0] ram_read_data;
  logic        read_stream_q;
  logic        read_ring_q;
  logic [1:0]  read_epoch_q;
  logic [7:0]  read_address_q;
  logic        entry_valid_q;
  logic [1:0]  entry_epoch_q;
  logic [7:0]  entry_address_q;
  logic [15:0] entry_data_q;

  logic        ring_pending;
  logic        ring_write_q;
  logic [7:0]  ring_address_q;
  logic [31:0] ring_data_q;

  logic        stream_active;
  logic        stream_resync;
  logic        take_next;
  logic [1:0]  epoch_q;
  logic [5:0]  element_count;
  logic [7:0]  stream_address_q;
  mode_t       mode_q;
  logic [2:0]  search_beam_q;
  logic [7:0]  last_fetched_q;
  logic        outstanding_q;

  dpd_schedule_ram u_schedule (
    .clk        (clk),
    .enable     (ram_enable_q),
    .write      (ram_write_q),
    .address    (ram_address_q),
    .write_data (ring_data_q),
    .read_data  (ram_read_data)
  );

  // ==========================================================================
  // Entry decisions
  // ==========================================================================
  logic       element_valid;
  logic [5:0] element_set;
  logic [2:0] element_beam;
  logic [5:0] element_step;
  logic       element_last;
  logic       past_first;
  logic       take_now;
  logic       follow_first;
  logic       match;
  logic       revisit;
  logic       exhausted;
  logic       wrap;
  logic       launch;
  logic       start_new;
  logic       restart;
  logic       refetch;
  logic       start_any;
  logic       stream_read;
  logic [7:0] stream_read_address;
  logic [1:0] epoch_next;
  mode_t      start_mode;

  assign element_valid = stream_active & entry_valid_q & (entry_epoch_q == epoch_q);
  assign element_set   = entry_data_q[5:0];
  assign element_beam  = entry_data_q[8:6];
  assign element_step  = entry_data_q[14:9];
  assign element_last  = entry_data_q[15];
  assign past_first    = element_count != 6'd0;

  // A stream reads on from the last entry fetched, which is its element 0,
  // or from entry 0 after a reset or an enable. A search that reaches the
  // last entry fetched again ends there, because the entries would repeat.
  assign take_now     = element_valid & take_next;
  assign follow_first = element_valid & ~take_next & ~stream_resync & ~past_first;
  assign match        = element_valid & ~take_next & stream_resync & past_first
                      & (element_beam == search_beam_q);
  assign revisit      = element_valid & ~take_next & stream_resync & past_first & ~match
                      & (entry_address_q == last_fetched_q);
  assign exhausted    = element_valid & ~take_next & stream_resync & ~match & ~revisit
                      & (element_count == SEARCH_DEPTH);
  assign wrap         = element_valid & element_last & ~take_now & ~revisit & ~exhausted;

  // A new refusal restarts the stream with its beam, so it also holds back
  // a launch in its own cycle.
  assign launch    = enable_q & ~refused_q & (take_now | revisit);
  assign start_new = enable_q & free_q & ~outstanding_q & ~stream_active;
  assign restart   = enable_q & refused_q & stream_active;
  assign refetch   = enable_q & ~refused_q & exhausted;
  assign start_any = start_new | restart | refetch;

  always_comb begin
    if (refused_q) begin
      start_mode = RESYNC;
    end else if (accepted_q) begin
      start_mode = FOLLOW;
    end else begin
      start_mode = mode_q;
    end
  end

  assign stream_read = start_any | (stream_active & enable_q & ~launch);
  assign epoch_next  = epoch_q + 2'(start_any | wrap);

  // The next address is prepared for every case, so that the late entry
  // decisions only select it.
  logic [7:0] start_address;
  logic [7:0] stream_next_address;

  assign start_address = (!refetch && start_mode == FROM_START) ? 8'd0 : last_fetched_q;

  always_comb begin
    if (start_any) begin
      stream_read_address = start_address;
      stream_next_address = start_address + 8'd1;
    end else if (wrap) begin
      stream_read_address = 8'd0;
      stream_next_address = 8'd1;
    end else begin
      stream_read_address = stream_address_q;
      stream_next_address = stream_address_q + 8'd1;
    end
  end

  // ==========================================================================
  // Stream state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_active    <= 1'b0;
      stream_resync    <= 1'b0;
      take_next        <= 1'b0;
      epoch_q          <= 2'd0;
      element_count    <= 6'd0;
      stream_address_q <= 8'd0;
    end else begin
      epoch_q <= epoch_next;
      if (stream_read) begin
        stream_address_q <= stream_next_address;
      end
      if (!enable_q) begin
        stream_active <= 1'b0;
      end else if (refetch) begin
        stream_active <= 1'b1;
        stream_resync <= 1'b0;
        take_next     <= 1'b1;
        element_count <= 6'd0;
      end else if (start_any) begin
        stream_active <= 1'b1;
        stream_resync <= start_mode == RESYNC;
        take_next     <= start_mode == FROM_START;
        element_count <= 6'd0;
      end else if (launch) begin
        stream_active <= 1'b0;
      end else if (element_valid) begin
        element_count <= element_count + 6'd1;
        if (follow_first || match) begin
          take_next <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Fetch history
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      mode_q         <= FROM_START;
      search_beam_q  <= 3'd0;
      last_fetched_q <= 8'd0;
      outstanding_q  <= 1'b0;
    end else begin
      if (!enable_q) begin
        mode_q         <= FROM_START;
        last_fetched_q <= 8'd0;
      end else if (refused_q) begin
        mode_q        <= RESYNC;
        search_beam_q <= refused_beam_q;
      end else if (launch || accepted_q) begin
        mode_q <= FOLLOW;
      end
      if (launch) begin
        last_fetched_q <= entry_address_q;
        outstanding_q  <= 1'b1;
      end else if (fetch_done_q) begin
        outstanding_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Fetch request and lane load
  // ==========================================================================
  logic       fetch_request_q;
  logic [5:0] fetch_set_q;
  logic       kctl_load_q;
  logic [2:0] kctl_beam_q;
  logic [5:0] kctl_step_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_request_q <= 1'b0;
      kctl_load_q     <= 1'b0;
    end else begin
      fetch_request_q <= launch;
      kctl_load_q     <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      fetch_set_q <= element_set;
      kctl_beam_q <= element_beam;
      kctl_step_q <= (element_step > MAX_STEP) ? MAX_STEP : element_step;
    end
  end

  assign fetch_request = fetch_request_q;
  assign fetch_set     = fetch_set_q;
  assign kctl_load     = kctl_load_q;
  assign kctl_beam     = kctl_beam_q;
  assign kctl_step     = kctl_step_q;

  // ==========================================================================
  // Register access to the schedule
  // ==========================================================================
  // The sequencer's own reads take the port first, so a register access
  // waits for a cycle without one.
  logic ring_grant;

  assign ring_grant = ring_pending & ~stream_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_pending <= 1'b0;
    end else if (schedule_request) begin
      ring_pending <= 1'b1;
    end else if (ring_grant) begin
      ring_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (schedule_request) begin
      ring_write_q   <= schedule_write;
      ring_address_q <= schedule_address;
      ring_data_q    <= schedule_write_data;
    end
  end

  // ==========================================================================
  // Schedule port
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable_q  <= 1'b0;
      ram_write_q   <= 1'b0;
      ram_stream_q  <= 1'b0;
      ram_ring_q    <= 1'b0;
      read_stream_q <= 1'b0;
      read_ring_q   <= 1'b0;
      entry_valid_q <= 1'b0;
    end else begin
      ram_enable_q  <= stream_read | ring_grant;
      ram_write_q   <= ring_grant & ring_write_q;
      ram_stream_q  <= stream_read;
      ram_ring_q    <= ring_grant;
      read_stream_q <= ram_stream_q;
      read_ring_q   <= ram_ring_q;
      entry_valid_q <= read_stream_q;
    end
  end

  always_ff @(posedge clk) begin
    ram_address_q  <= stream_read ? stream_read_address : ring_address_q;
    ram_epoch_q    <= epoch_next;
    read_epoch_q   <= ram_epoch_q;
    read_address_q <= ram_address_q;
  end

  always_ff @(posedge clk) begin
    if (read_stream_q) begin
      entry_epoch_q   <= read_epoch_q;
      entry_address_q <= read_address_q;
      entry_data_q    <= {ram_read_data[31], ram_read_data[21:16], ram_read_data[10:8], ram_read_data[5:0]};
    end
  end

  // ==========================================================================
  // Register access answer
  // ==========================================================================
  logic        schedule_done_q;
  logic [31:0] schedule_read_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      schedule_done_q <= 1'b0;
    end else begin
      schedule_done_q <= read_ring_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_ring_q) begin
      schedule_read_data_q <= ram_read_data;
    end
  end

  assign schedule_done      = schedule_done_q;
  assign schedule_read_data = schedule_read_data_q;

endmodule
