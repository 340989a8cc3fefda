// ----------------------------------------------------------------------------
// dwell_miter.sv : dwell-schedule sequencer against its mutated copy
// ----------------------------------------------------------------------------
module dwell_miter (
  input logic        clk,
  input logic        reset,
  input logic        lane_enable,
  input logic        lane_rearm,
  input logic        schedule_request,
  input logic        schedule_write,
  input logic [7:0]  schedule_address,
  input logic [31:0] schedule_write_data,
  input logic        fetch_done,
  input logic        kst_ready,
  input logic        kst_free,
  input logic        kst_accepted,
  input logic        kst_refused,
  input logic [2:0]  kst_refused_beam,
  input logic        kst_locked,
  input logic        kst_phase_error,
  input logic [31:0] schedule_data
);

  typedef struct packed {
    logic        schedule_done;
    logic [31:0] schedule_read_data;
    logic        status_accepted;
    logic        status_refused;
    logic [2:0]  status_refused_beam;
    logic        status_ready;
    logic        status_locked;
    logic        status_phase_error;
    logic        fetch_request;
    logic [5:0]  fetch_set;
    logic        kctl_load;
    logic [2:0]  kctl_beam;
    logic [5:0]  kctl_step;
    logic        kctl_enable;
    logic        kctl_rearm;
  } ports_t;

  ports_t released_ports;
  ports_t mutant_ports;

`ifdef CLOCK_GATES
  // Revision 2.0 gates clocks, with scan_mode as their test enable. The
  // functional mode holds scan_mode at 0 (interface, section 2).
  logic scan_mode;

  assign scan_mode = 1'b0;
`endif

  dpd_dwell_seq released (
`ifdef CLOCK_GATES
    .scan_mode           (scan_mode),
`endif
    .clk                 (clk),
    .reset               (reset),
    .lane_enable         (lane_enable),
    .lane_rearm          (lane_rearm),
    .schedule_request    (schedule_request),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (released_ports.schedule_done),
    .schedule_read_data  (released_ports.schedule_read_data),
    .status_accepted     (released_ports.status_accepted),
    .status_refused      (released_ports.status_refused),
    .status_refused_beam (released_ports.status_refused_beam),
    .status_ready        (released_ports.status_ready),
    .status_locked       (released_ports.status_locked),
    .status_phase_error  (released_ports.status_phase_error),
    .fetch_request       (released_ports.fetch_request),
    .fetch_set           (released_ports.fetch_set),
    .fetch_done          (fetch_done),
    .kctl_load           (released_ports.kctl_load),
    .kctl_beam           (released_ports.kctl_beam),
    .kctl_step           (released_ports.kctl_step),
    .kctl_enable         (released_ports.kctl_enable),
    .kctl_rearm          (released_ports.kctl_rearm),
    .kst_ready           (kst_ready),
    .kst_free            (kst_free),
    .kst_accepted        (kst_accepted),
    .kst_refused         (kst_refused),
    .kst_refused_beam    (kst_refused_beam),
    .kst_locked          (kst_locked),
    .kst_phase_error     (kst_phase_error)
  );

  dpd_dwell_seq_mutant mutant (
`ifdef CLOCK_GATES
    .scan_mode           (scan_mode),
`endif
    .clk                 (clk),
    .reset               (reset),
    .lane_enable         (lane_enable),
    .lane_rearm          (lane_rearm),
    .schedule_request    (schedule_request),
    .schedule_write      (schedule_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (schedule_write_data),
    .schedule_done       (mutant_ports.schedule_done),
    .schedule_read_data  (mutant_ports.schedule_read_data),
    .status_accepted     (mutant_ports.status_accepted),
    .status_refused      (mutant_ports.status_refused),
    .status_refused_beam (mutant_ports.status_refused_beam),
    .status_ready        (mutant_ports.status_ready),
    .status_locked       (mutant_ports.status_locked),
    .status_phase_error  (mutant_ports.status_phase_error),
    .fetch_request       (mutant_ports.fetch_request),
    .fetch_set           (mutant_ports.fetch_set),
    .fetch_done          (fetch_done),
    .kctl_load           (mutant_ports.kctl_load),
    .kctl_beam           (mutant_ports.kctl_beam),
    .kctl_step           (mutant_ports.kctl_step),
    .kctl_enable         (mutant_ports.kctl_enable),
    .kctl_rearm          (mutant_ports.kctl_rearm),
    .kst_ready           (kst_ready),
    .kst_free            (kst_free),
    .kst_accepted        (kst_accepted),
    .kst_refused         (kst_refused),
    .kst_refused_beam    (kst_refused_beam),
    .kst_locked          (kst_locked),
    .kst_phase_error     (kst_phase_error)
  );

  // ==========================================================================
  // State of both copies
  // ==========================================================================
  // The stream epoch and the epochs carried by the reads are left out, since
  // they are what the mutation may change.
  logic same_state;
  logic same_epochs;

  assign same_state =
      mutant.enable_q == released.enable_q && mutant.rearm_q == released.rearm_q
   && mutant.ready_q == released.ready_q && mutant.free_q == released.free_q
   && mutant.accepted_q == released.accepted_q && mutant.refused_q == released.refused_q
   && mutant.refused_beam_q == released.refused_beam_q && mutant.locked_q == released.locked_q
   && mutant.phase_error_q == released.phase_error_q && mutant.fetch_done_q == released.fetch_done_q
   && mutant.ram_enable_q == released.ram_enable_q && mutant.ram_write_q == released.ram_write_q
   && mutant.ram_address_q == released.ram_address_q && mutant.ram_stream_q == released.ram_stream_q
   && mutant.ram_ring_q == released.ram_ring_q && mutant.read_stream_q == released.read_stream_q
   && mutant.read_ring_q == released.read_ring_q && mutant.read_address_q == released.read_address_q
   && mutant.entry_valid_q == released.entry_valid_q && mutant.entry_address_q == released.entry_address_q
   && mutant.entry_data_q == released.entry_data_q && mutant.ring_pending == released.ring_pending
   && mutant.ring_write_q == released.ring_write_q && mutant.ring_address_q == released.ring_address_q
   && mutant.ring_data_q == released.ring_data_q && mutant.stream_active == released.stream_active
   && mutant.stream_resync == released.stream_resync && mutant.take_next == released.take_next
   && mutant.element_count == released.element_count
   && mutant.stream_address_q == released.stream_address_q && mutant.mode_q == released.mode_q
   && mutant.search_beam_q == released.search_beam_q && mutant.last_fetched_q == released.last_fetched_q
   && mutant.outstanding_q == released.outstanding_q && mutant.fetch_request_q == released.fetch_request_q
   && mutant.fetch_set_q == released.fetch_set_q && mutant.kctl_load_q == released.kctl_load_q
   && mutant.kctl_beam_q == released.kctl_beam_q && mutant.kctl_step_q == released.kctl_step_q
   && mutant.schedule_done_q == released.schedule_done_q
   && mutant.schedule_read_data_q == released.schedule_read_data_q;

  // revision 3.0: recent launches and the entry fetched before the last one
  logic same_launches;

`ifdef LAUNCH_HOLD
  assign same_launches = mutant.launch_age_q == released.launch_age_q
                      && mutant.fetched_before_q == released.fetched_before_q;
`else
  assign same_launches = 1'b1;
`endif

  assign same_epochs =
      mutant.epoch_q == released.epoch_q && mutant.ram_epoch_q == released.ram_epoch_q
   && mutant.read_epoch_q == released.read_epoch_q && mutant.entry_epoch_q == released.entry_epoch_q;

  // ==========================================================================
  // Assumptions
  // ==========================================================================
  // Both copies start from one state, the same in both, that a reset leaves:
  // every register with a reset holds its reset value and every other one
  // any value, since rst_dsp_n clears the sequencers before use (interface
  // document, section 8). Every input is free in every cycle from then on,
  // the reset and lane_enable included.
  logic reset_state;

  assign reset_state =
      !released.enable_q && !released.rearm_q && !released.ready_q && !released.free_q
   && !released.accepted_q && !released.refused_q && released.refused_beam_q == 3'd0
   && !released.locked_q && !released.phase_error_q && !released.fetch_done_q
   && !released.ram_enable_q && !released.ram_write_q && !released.ram_stream_q
   && !released.ram_ring_q && !released.read_stream_q && !released.read_ring_q
   && !released.entry_valid_q && !released.ring_pending && !released.stream_active
   && !released.stream_resync && !released.take_next && released.epoch_q == 2'd0
   && released.element_count == 6'd0 && released.stream_address_q == 8'd0
   && released.mode_q == 2'd0 && released.search_beam_q == 3'd0
   && released.last_fetched_q == 8'd0 && !released.outstanding_q
   && !released.fetch_request_q && !released.kctl_load_q && !released.schedule_done_q
`ifdef LAUNCH_HOLD
   && released.launch_age_q == 3'd0
`endif
   ;

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (reset_state);
      assume (same_state);
      assume (same_epochs);
      assume (same_launches);
    end
  end

  // ==========================================================================
  // Ports and macro pins
  // ==========================================================================
  // Equal pins make the real macro return one word to both copies, which is
  // what the free read data of the stand-in gives them. The state apart from
  // the epochs is asserted as well, which lets the induction close.
  always_comb begin
    same_ports: assert (mutant_ports == released_ports);
    same_macro_pins: assert (mutant.u_schedule.enable == released.u_schedule.enable
                          && mutant.u_schedule.write == released.u_schedule.write
                          && mutant.u_schedule.address == released.u_schedule.address
                          && mutant.u_schedule.write_data == released.u_schedule.write_data);
    state_apart_from_epochs: assert (same_state);
  end

endmodule
