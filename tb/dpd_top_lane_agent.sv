// ----------------------------------------------------------------------------
// dpd_top_lane_agent.sv : sample driver, link monitor and lane predictor
// ----------------------------------------------------------------------------
module dpd_top_lane_agent #(
  parameter int LANE = 0
) (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        sysref,
  output logic        sin_tvalid,
  input  logic        sin_tready,
  output logic [31:0] sin_tdata,
  output logic [3:0]  sin_tuser,
  input  logic [63:0] sout_data,
  input  logic        sout_valid,
  input  logic        sout_clk
);
  timeunit 1ns;
  timeprecision 1fs;

  import dpd_top_env_pkg::*;

  typedef struct {
    bit          known;
    bit          valid;
    logic [31:0] value;
  } result_t;

  dpd_ref_pkg::lane_model      model;
  dpd_ref_pkg::sequencer_model sequencer;

  // ==========================================================================
  // State
  // ==========================================================================
  longint  edge_count       = 0;
  bit      in_reset         = 1;
  longint  reset_edge       = 1;

  bit      sysref_previous  = 0;
  bit      phase_set        = 0;
  longint  phase_origin     = 0;
  longint  phase_check_from = 0;
  bit      rearm_waiting    = 0;
  bit      enabled_previous = 0;
  bit      final_done       = 0;

  result_t results [longint];
  bit      presenting       = 0;
  bit      clock_previous   = 0;

  // idle-half prediction
  bit      fetch_pending    = 0;
  bit      fetch_searched   = 0;
  bit      fetch_chosen     = 0;
  int      pending_entry    = 0;
  longint  pending_from     = 0;
  bit      fetch_loaded     = 0;
  int      loaded_entry     = 0;
  bit      live_valid       = 0;
  longint  blend_end        = 0;
  bit      resync_blend     = 0;

  initial begin
    model      = new();
    sequencer  = new();
    sin_tvalid = 0;
    sin_tdata  = '0;
    sin_tuser  = '0;
    clear_prediction();
  end

  function automatic void clear_prediction();
    phase_set      = 0;
    rearm_waiting  = 0;
    fetch_pending  = 0;
    fetch_searched = 0;
    fetch_loaded   = 0;
    fetch_chosen   = 0;
    live_valid     = 0;
    blend_end      = 0;
    resync_blend   = 0;
    lane_phase_error[LANE]  = 0;
    lane_accepted[LANE]     = 0;
    lane_refused[LANE]      = 0;
    lane_refused_beam[LANE] = 0;
    lane_enabled[LANE]      = 1;
    enabled_previous        = 1;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  // The ready output is gated by the raw reset, so it must fall without a
  // clock edge; everything else follows the synchronized reset.
  always @(negedge rst_dsp_n) begin
    in_reset   = 1;
    reset_edge = edge_count + 1;
    results.delete();
    model.reset();
    clear_prediction();
    #0.01;
    if (sin_tready !== 1'b0) fail($sformatf("lane %0d: sin_tready %b after rst_dsp_n assertion", LANE, sin_tready));
  end

  // ==========================================================================
  // Schedule prediction
  // ==========================================================================
  function automatic int schedule_field(int entry, int low, int width);
    if (!schedule_known[LANE][entry])
      fail($sformatf("lane %0d: stimulus uses schedule entry %0d, which was never written", LANE, entry));
    return int'((schedule_word[LANE][entry] >> low) & ((32'd1 << width) - 1));
  endfunction

  // The sequencer picks its entry when the fetch starts.
  function automatic void choose_entry();
    if (fetch_chosen) return;
    for (int entry = 0; entry < 256 * loop_scale; entry++) sequencer.write(entry, schedule_word[LANE][entry]);
    pending_entry = sequencer.choose();
    void'(schedule_field(pending_entry, 0, 32));
    fetch_chosen  = 1;
  endfunction

  function automatic void request_fetch(longint from, bit searched);
    fetch_pending  = 1;
    fetch_searched = searched;
    fetch_chosen   = 0;
    pending_from   = from;
    fetch_loaded   = 0;
  endfunction

  // A fetch needs at most 32 cycles of search, 32 of request and pipeline
  // latency and 64 beats, and at least its 64 beats.
  function automatic longint fetch_certain();
    return pending_from + (fetch_searched ? 128 : 96);
  endfunction

  function automatic void commit_fetch();
    dpd_ref_pkg::gain_set_t gains;
    int set;
    choose_entry();
    set = schedule_field(pending_entry, 0, 6);
    for (int tap = 0; tap < 4; tap++)
      for (int entry = 0; entry < 64 * loop_scale; entry++) gains[tap][entry] = store_field[set][entry][tap];
    model.load_idle(gains, 3'(schedule_field(pending_entry, 8, 3)), 6'(schedule_field(pending_entry, 16, 6)));
    loaded_entry  = pending_entry;
    fetch_pending = 0;
    fetch_loaded  = 1;
  endfunction

  // last slot of the blend, the first with weight 32
  function automatic int blend_slots(int entry);
    int step;
    step = schedule_field(entry, 16, 6);
    if (step > 32) step = 32;
    if (step == 0 || !live_valid) step = 32;
    return (32 + step - 1) / step - 1;
  endfunction

  // Returns 1 when the tag is expected to be accepted. Stimulus that puts a
  // tag where the specification leaves the outcome open is a fault of the
  // test, not of the design.
  function automatic bit predict_tag(longint slot, int beam);
    bit accept, running;
    longint started_by, certain, from;
    running = 0;
    if (fetch_pending) begin
      started_by = pending_from + (fetch_searched ? 64 : 32);
      certain    = fetch_certain();
      if (slot >= certain) begin
        commit_fetch();
      end else if (slot >= pending_from + 64) begin
        fail($sformatf("lane %0d: stimulus puts a tag at slot %0d while a fetch may still run", LANE, slot));
      end else if (slot >= started_by) begin
        running = 1;
        choose_entry();
      end else if (slot >= pending_from) begin
        fail($sformatf("lane %0d: stimulus puts a tag at slot %0d while a fetch may be starting", LANE, slot));
      end
    end
    accept = fetch_loaded && schedule_field(loaded_entry, 8, 3) == beam && slot > blend_end;
    if (accept) begin
      blend_end  = slot + blend_slots(loaded_entry);
      live_valid = 1;
      sequencer.accepted();
      request_fetch(blend_end + 1, 0);
    end else begin
      from = (slot > blend_end) ? slot : blend_end + 1;
      if (running) from = certain;
      sequencer.refused(3'(beam));
      request_fetch(from, 1);
    end
    return accept;
  endfunction

  function automatic void disable_prediction(longint slot);
    if (fetch_pending && slot >= pending_from && slot < fetch_certain())
      fail($sformatf("lane %0d: stimulus disables the lane at slot %0d while a fetch may run", LANE, slot));
    model.disable_lane();
    sequencer.reset();
    fetch_pending = 0;
    fetch_loaded  = 0;
    live_valid    = 0;
    resync_blend  = 0;
  endfunction

  // ==========================================================================
  // Slots
  // ==========================================================================
  function automatic void take_slot(longint slot, bit valid, logic [31:0] data, logic [3:0] user);
    result_t result;
    bit tag, expect_accept;
    if (lane_unjudged[LANE]) begin
      take_unjudged_slot(slot, valid);
      return;
    end
    tag = valid && user[3];
    expect_accept = 0;
    if (tag) expect_accept = predict_tag(slot, int'(user[2:0]));
    result.valid = valid;
    result.value = 32'(model.push_slot(valid, data, user[3], user[2:0]));
    result.known = 1;
    if (tag) begin
      if (model.last_tag.accepted != expect_accept)
        fail($sformatf("lane %0d: reference model and predictor disagree on the tag at slot %0d", LANE, slot));
      if (expect_accept) begin
        lane_accepted[LANE]++;
        if (lane_logging[LANE]) lane_tag_slots[LANE].push_back(slot);
        if (lane_resync[LANE] > 0) begin
          lane_resync[LANE]--;
          if (lane_resync[LANE] == 0) resync_blend = 1;
        end
      end else begin
        lane_refused[LANE]++;
        lane_refused_beam[LANE] = int'(user[2:0]);
      end
    end
    // a resync ends at an accepted tag, and its blend still reads the old half
    if (resync_blend) begin
      if (slot < blend_end) result.known = 0;
      else resync_blend = 0;
    end
    if (lane_resync[LANE] > 0) result.known = 0;
    // the enable changes at an unknown edge of the ring access
    if (lane_enable_unsure[LANE]) result.known = 0;
    if (valid || !result.known) results[slot] = result;
    if (valid) begin
      if (lane_transfers[LANE] == 0) lane_first_time[LANE] = $realtime;
      lane_transfers[LANE]++;
      lane_last_time[LANE] = $realtime;
    end
  endfunction

  // Only the valid bit of such a slot is known, and the next reset clears
  // the predictor.
  function automatic void take_unjudged_slot(longint slot, bit valid);
    result_t result;
    result.known = 0;
    result.valid = valid;
    result.value = '0;
    results[slot] = result;
  endfunction

  function automatic int expected_ready(longint slot);
    if (in_reset) return 0;
    if (lane_enable_unsure[LANE] || lane_rearm_unsure[LANE]) return -1;
    if (!lane_enabled[LANE]) return 0;
    if (!phase_set || rearm_waiting || lane_rearm_pending[LANE]) return 0;
    return (slot >= phase_origin + 10) ? 1 : 0;
  endfunction

  // ==========================================================================
  // Input port
  // ==========================================================================
  always @(posedge clk_dsp) begin
    longint slot;
    bit transfer;
    int ready_expected;
    offer_t offer;

    edge_count++;
    slot = edge_count;

    if (!rst_dsp_n) begin
      if (!in_reset) begin
        in_reset   = 1;
        reset_edge = slot;
      end
    end else if (in_reset) begin
      in_reset     = 0;
      sequencer.reset();
      if (lane_enabled[LANE]) request_fetch(slot + 4, 0);
    end

    // disabling a lane clears both halves, and enabling it starts again at
    // entry 0
    if (!in_reset && !lane_enable_unsure[LANE]) begin
      if (!lane_enabled[LANE] && enabled_previous) disable_prediction(slot);
      if (lane_enabled[LANE] && !enabled_previous) begin
        sequencer.reset();
        request_fetch(slot, 0);
      end
      enabled_previous = lane_enabled[LANE];
    end

    // SYSREF, with the port's own definition of a rising edge
    if (!in_reset && sysref && !sysref_previous) begin
      if (!phase_set || rearm_waiting) begin
        phase_set        = 1;
        rearm_waiting    = 0;
        phase_origin     = slot;
        phase_check_from = slot + 8;
        lane_rearm_pending[LANE] = 0;
      end else if (((slot - phase_origin) % 2) != 0) begin
        lane_phase_error[LANE] = 1;
      end
    end
    if (lane_rearm_pending[LANE] && !lane_rearm_unsure[LANE] && !rearm_waiting) rearm_waiting = 1;
    sysref_previous = (sysref === 1'b1);

    // handshake
    transfer = (sin_tvalid === 1'b1) && (sin_tready === 1'b1);
    ready_expected = expected_ready(slot);
    if (ready_expected >= 0 && sin_tready !== 1'(ready_expected))
      fail($sformatf("lane %0d: sin_tready %b at edge %0d, expected %0d", LANE, sin_tready, slot, ready_expected));
    if (sin_tready !== 1'b1 && sin_tvalid === 1'b1 && lane_transfers[LANE] != 0)
      lane_stalled[LANE] = 1;

    take_slot(slot, transfer, sin_tdata, sin_tuser);
    if (run_ending && !final_done) begin
      final_check();
      final_done = 1;
    end

    // next offer
    if (presenting && !lane_withdrawn[LANE] && lane_offers[LANE].size() > 0) begin
      offer = lane_offers[LANE][0];
      if (!offer.sample || transfer) void'(lane_offers[LANE].pop_front());
    end
    lane_withdrawn[LANE] = 0;
    presenting = lane_offers[LANE].size() > 0;
    if (presenting) begin
      offer = lane_offers[LANE][0];
      sin_tvalid <= offer.sample;
      sin_tdata  <= offer.data;
      sin_tuser  <= offer.user;
    end else begin
      sin_tvalid <= 1'b0;
      sin_tdata  <= '0;
      sin_tuser  <= '0;
    end
  end

  // ==========================================================================
  // Link port
  // ==========================================================================
  function automatic result_t result_of(longint slot);
    result_t empty;
    empty.known = 1;
    empty.valid = 0;
    empty.value = '0;
    if (results.exists(slot)) return results[slot];
    return empty;
  endfunction

  function automatic void check_word(longint rise);
    result_t first, second;
    logic expected_valid;
    longint key;
    first  = result_of(rise - 15);
    second = result_of(rise - 14);
    expected_valid = first.valid | second.valid;
    if (sout_valid !== expected_valid)
      fail($sformatf("lane %0d: sout_valid %b at link edge %0d, expected %b", LANE, sout_valid, rise, expected_valid));
    if (first.known && sout_data[31:0] !== first.value)
      fail($sformatf("lane %0d: sout_data[31:0] %h at link edge %0d (slot %0d), expected %h",
                     LANE, sout_data[31:0], rise, rise - 15, first.value));
    if (second.known && sout_data[63:32] !== second.value)
      fail($sformatf("lane %0d: sout_data[63:32] %h at link edge %0d (slot %0d), expected %h",
                     LANE, sout_data[63:32], rise, rise - 14, second.value));
    if (first.valid && lane_latency[LANE] < 15) lane_latency[LANE] = 15;
    if (second.valid && lane_latency[LANE] < 14) lane_latency[LANE] = 14;
    if (lane_logging[LANE]) begin
      lane_observed[LANE][rise - 15]   = sout_data[31:0];
      lane_observed[LANE][rise - 14]   = sout_data[63:32];
      lane_slot_valid[LANE][rise - 15] = first.valid;
      lane_slot_valid[LANE][rise - 14] = second.valid;
    end

    // every accepted sample leaves exactly once
    while (results.first(key) && key <= rise - 14) begin
      if (key < rise - 15 && results[key].valid)
        fail($sformatf("lane %0d: sample of slot %0d never reached the link", LANE, key));
      results.delete(key);
    end
  endfunction

  // Sampled mid-cycle, so a rise seen here was launched by the posedge just
  // before; the word beside it is stable by then.
  always @(negedge clk_dsp) begin
    longint rise_edge;
    bit rise;
    rise_edge = edge_count;
    rise = (sout_clk === 1'b1) && !clock_previous;
    clock_previous = (sout_clk === 1'b1);
    // an assertion in this time step is left to the reset process
    if (in_reset) begin
      if (rise_edge >= reset_edge + 3 && sout_clk !== 1'b0)
        fail($sformatf("lane %0d: sout_clk %b during rst_dsp_n at edge %0d, reset from edge %0d",
                       LANE, sout_clk, rise_edge, reset_edge));
    end else if (rst_dsp_n) begin
      if (sout_clk !== 1'b0 && sout_clk !== 1'b1)
        fail($sformatf("lane %0d: sout_clk %b at edge %0d", LANE, sout_clk, rise_edge));
      if (phase_set && rise_edge >= phase_check_from && !lane_rearm_unsure[LANE]) begin
        if (rise != (((rise_edge - phase_origin) % 2) == 0))
          fail($sformatf("lane %0d: clk_link %s at edge %0d, phase origin S = %0d",
                         LANE, rise ? "rose" : "did not rise", rise_edge, phase_origin));
      end
      if (rise && rise_edge >= reset_edge + 3) check_word(rise_edge);
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  function automatic void final_check();
    foreach (results[slot]) begin
      if (results[slot].valid && slot < edge_count - 24)
        fail($sformatf("lane %0d: sample of slot %0d never reached the link", LANE, slot));
    end
  endfunction

endmodule
