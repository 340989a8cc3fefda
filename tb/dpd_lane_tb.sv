// ----------------------------------------------------------------------------
// dpd_lane_tb.sv : lane bench checked slot by slot against the model
// ----------------------------------------------------------------------------
module dpd_lane_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import dpd_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int FETCH_BITS     = 28 * TAPS;
  localparam int READY_GUARD    = 8;
  localparam int STABLE_EDGES   = 12;
  localparam int DRAIN_EDGES    = 40;
  localparam int RESET_EDGES    = 8;
  localparam int RESET_LATENCY  = 2;
  localparam int MIN_DWELL      = 128;
  localparam int ERROR_PRINTS   = 20;
  localparam int WATCHDOG_EDGES = 40000;

  // gain set kinds
  localparam int GAINS_FULL     = 0;
  localparam int GAINS_MODERATE = 1;
  localparam int GAINS_NEAR_ONE = 2;

  // fetch engine states
  localparam int FETCH_IDLE     = 0;
  localparam int FETCH_WAIT     = 1;
  localparam int FETCH_LATENCY  = 2;
  localparam int FETCH_BEATS    = 3;

  // ==========================================================================
  // Lane under test
  // ==========================================================================

  logic                  clk_dsp          = 0;
  logic                  rst_dsp_n        = 0;
  logic                  clk_scan         = 0;
  logic                  scan_mode        = 0;
  logic                  scan_en          = 0;
  logic [7:0]            scan_in          = '0;
  wire  [7:0]            scan_out;
  logic                  sin_tvalid       = 0;
  wire                   sin_tready;
  logic [31:0]           sin_tdata        = '0;
  logic [3:0]            sin_tuser        = '0;
  wire  [63:0]           sout_data;
  wire                   sout_valid;
  wire                   sout_clk;
  logic                  sysref           = 0;
  logic                  fch_valid        = 0;
  logic [5:0]            fch_entry        = '0;
  logic [FETCH_BITS-1:0] fch_data         = '0;
  logic                  kctl_load        = 0;
  logic [2:0]            kctl_beam        = '0;
  logic [5:0]            kctl_step        = '0;
  logic                  kctl_enable      = 1;
  logic                  kctl_rearm       = 0;
  wire                   kst_ready;
  wire                   kst_free;
  wire                   kst_accepted;
  wire                   kst_refused;
  wire  [2:0]            kst_refused_beam;
  wire                   kst_blend_done;
  wire                   kst_locked;
  wire                   kst_phase_error;

  dpd_lane dut (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (rst_dsp_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .sin_tvalid       (sin_tvalid),
    .sin_tready       (sin_tready),
    .sin_tdata        (sin_tdata),
    .sin_tuser        (sin_tuser),
    .sout_data        (sout_data),
    .sout_valid       (sout_valid),
    .sout_clk         (sout_clk),
    .sysref           (sysref),
    .fch_valid        (fch_valid),
    .fch_entry        (fch_entry),
    .fch_data         (fch_data),
    .kctl_load        (kctl_load),
    .kctl_beam        (kctl_beam),
    .kctl_step        (kctl_step),
    .kctl_enable      (kctl_enable),
    .kctl_rearm       (kctl_rearm),
    .kst_ready        (kst_ready),
    .kst_free         (kst_free),
    .kst_accepted     (kst_accepted),
    .kst_refused      (kst_refused),
    .kst_refused_beam (kst_refused_beam),
    .kst_blend_done   (kst_blend_done),
    .kst_locked       (kst_locked),
    .kst_phase_error  (kst_phase_error)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns  = 0.7092;
  longint edge_index = 0;
  bit     dsp_running = 1;

  // Edges are placed on absolute times, so the mean period stays exact at a
  // 1 ps time precision.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #((edge_index + 1) * period_ns - $realtime);
      edge_index++;
      clk_dsp = 1;
      #((edge_index + 0.5) * period_ns - $realtime);
      clk_dsp = !dsp_running;
    end
  end

  always #5.0 clk_scan = ~clk_scan;

  // ==========================================================================
  // Model and bench state
  // ==========================================================================

  lane_model  lane;
  link_model  link;
  phase_model phase;

  string      test_name;
  int         errors            = 0;
  bit         finished          = 0;

  // edge bookkeeping
  longint     reset_edge        = 1;
  longint     reset_start       = 1;
  longint     release_edge      = -1;
  longint     last_beat_edge    = -1;
  longint     first_transfer    = -1;
  longint     last_transfer     = -1;
  longint     enable_edge       = -1;
  bit         enable_sampled    = 1;
  bit         transferred       = 0;

  // status stability
  bit         model_ready       = 0;
  bit         model_free        = 0;
  bit         model_locked      = 0;
  longint     ready_change      = 0;
  longint     free_change       = 0;
  longint     locked_change     = 0;

  // observed pulses
  int         seen_accepted     = 0;
  int         seen_refused      = 0;
  int         seen_blend_done   = 0;
  int         seen_phase_errors = 0;
  logic [2:0] seen_refused_beams [$];

  // throughput
  longint     sample_count      = 0;
  realtime    count_start       = 0;
  realtime    count_end         = 0;
  realtime    previous_judge    = 0;
  bit         counting          = 0;

  // link words by kind, bit 1 first slot valid, bit 0 second slot valid
  int         pair_kinds [4]    = '{0, 0, 0, 0};

  // SYSREF pulses, by first edge
  longint     sysref_starts [$];
  int         sysref_width      = 3;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // The verdict line goes out ahead of the first $error, which ends a run in
  // some simulators.
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("MISMATCH %s edge %0d: %s", test_name, edge_index, message);
      if (errors == 1) $display("BENCH FAIL");
      $error("%s", message);
    end
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    sin_tvalid = 0;
    repeat (DRAIN_EDGES) cycle();
    if (seen_accepted != lane.accepted_count)
      fail($sformatf("kst_accepted pulses %0d, model %0d", seen_accepted, lane.accepted_count));
    if (seen_refused != lane.refused_count)
      fail($sformatf("kst_refused pulses %0d, model %0d", seen_refused, lane.refused_count));
    if (seen_blend_done != lane.blend_done_count)
      fail($sformatf("kst_blend_done pulses %0d, model %0d", seen_blend_done, lane.blend_done_count));
    if (seen_phase_errors != phase.phase_errors)
      fail($sformatf("kst_phase_error pulses %0d, model %0d", seen_phase_errors, phase.phase_errors));
    if (seen_refused_beams.size() == lane.refused_beams.size()) begin
      foreach (seen_refused_beams[i])
        if (seen_refused_beams[i] !== lane.refused_beams[i])
          fail($sformatf("refusal %0d reports beam %0d, model %0d", i, seen_refused_beams[i], lane.refused_beams[i]));
    end
    $display("%s: %0d slots, %0d tags accepted, %0d refused, %0d blends, %0d mismatches",
             test_name, edge_index, lane.accepted_count, lane.refused_count, lane.blend_done_count, errors);
    $display("%s", (errors == 0) ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  endtask

  initial begin
    #1;
    #(WATCHDOG_EDGES * period_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic logic [31:0] random_sample();
    int scale;
    int value_i;
    int value_q;
    case ($urandom_range(0, 5))
      0:       scale = 1 << 4;
      1:       scale = 1 << 9;
      2:       scale = 1 << 12;
      3:       scale = 1 << 14;
      default: scale = 1 << 15;
    endcase
    value_i = int'($urandom_range(0, 2 * scale - 1)) - scale;
    value_q = int'($urandom_range(0, 2 * scale - 1)) - scale;
    return {value_q[15:0], value_i[15:0]};
  endfunction

  function automatic gain_t random_gain(int kind);
    int limit;
    int value_i;
    int value_q;
    case (kind)
      GAINS_FULL:     limit = 8192;
      GAINS_MODERATE: limit = 400;
      default:        limit = 700;
    endcase
    value_i = int'($urandom_range(0, 2 * limit - 1)) - limit;
    value_q = int'($urandom_range(0, 2 * limit - 1)) - limit;
    if (kind == GAINS_NEAR_ONE) value_i += 3500;
    return gain_word(value_i, value_q);
  endfunction

  // sample on a given envelope entry at a random angle
  function automatic logic [31:0] sample_on_entry(int entry);
    real radius;
    real angle;
    int  value_i;
    int  value_q;
    radius  = 4096.0 * $sqrt(entry + 0.05 + 0.9 * ($urandom_range(0, 1000) / 1000.0));
    angle   = 6.283185307 * ($urandom_range(0, 9999) / 10000.0);
    value_i = int'($floor(radius * $cos(angle) + 0.5));
    value_q = int'($floor(radius * $sin(angle) + 0.5));
    if (value_i > 32767)  value_i = 32767;
    if (value_i < -32768) value_i = -32768;
    if (value_q > 32767)  value_q = 32767;
    if (value_q < -32768) value_q = -32768;
    return {value_q[15:0], value_i[15:0]};
  endfunction

  function automatic logic [31:0] pack_sample(int value_i, int value_q);
    return {value_q[15:0], value_i[15:0]};
  endfunction

  // ==========================================================================
  // Fetch engine
  // ==========================================================================

  int         fetch_state       = FETCH_IDLE;
  int         fetch_delay       = 0;
  int         fetch_position    = 0;
  int         fetch_order [ENTRIES];
  int         fetch_gap_percent = 10;
  int         fetch_kind        = GAINS_FULL;
  logic [2:0] fetch_beam        = '0;
  logic [5:0] fetch_step        = '0;

  // gains that every fetch brings for one entry while fetch_holds is set
  int         held_entry        = 9;
  gain_t      held_gains [TAPS];
  bit         fetch_holds       = 0;

  function automatic void request_fetch(logic [2:0] beam, logic [5:0] step, int kind);
    if (fetch_state != FETCH_IDLE) fail("bench: fetch requested while one is pending");
    fetch_beam = beam;
    fetch_step = step;
    fetch_kind = kind;
    for (int entry = 0; entry < ENTRIES; entry++) fetch_order[entry] = entry;
    fetch_order.shuffle();
    fetch_position = 0;
    fetch_state    = FETCH_WAIT;
  endfunction

  function automatic void place_entry(int entry, int position);
    foreach (fetch_order[index])
      if (fetch_order[index] == entry) begin
        fetch_order[index]    = fetch_order[position];
        fetch_order[position] = entry;
        return;
      end
  endfunction

  // The beat of the entry carries the next entry once more, so the fetch
  // still has 64 beats but leaves that word of the idle half as it was.
  function automatic void leave_out_entry(int entry);
    foreach (fetch_order[index])
      if (fetch_order[index] == entry) fetch_order[index] = (entry + 1) % ENTRIES;
  endfunction

  // Inputs without their valid strobe carry noise, so a lane that uses them shows.
  function automatic void drive_fetch();
    logic [111:0] noise;
    noise     = {$urandom, $urandom, $urandom, $urandom};
    kctl_load = 0;
    kctl_beam = 3'($urandom);
    kctl_step = 6'($urandom);
    fch_valid = 0;
    fch_entry = 6'($urandom);
    fch_data  = noise[FETCH_BITS-1:0];
    case (fetch_state)
      FETCH_WAIT: begin
        if (rst_dsp_n && kst_free === 1'b1) begin
          if (!lane.free()) fail("kst_free high while the idle half is in use");
          kctl_load   = 1;
          kctl_beam   = fetch_beam;
          kctl_step   = fetch_step;
          fetch_delay = $urandom_range(2, 8);
          fetch_state = FETCH_LATENCY;
        end
      end
      FETCH_LATENCY: begin
        fetch_delay--;
        if (fetch_delay == 0) fetch_state = FETCH_BEATS;
      end
      FETCH_BEATS: begin
        if ($urandom_range(0, 99) >= fetch_gap_percent) begin
          fch_valid = 1;
          fch_entry = fetch_order[fetch_position];
          for (int tap = 0; tap < TAPS; tap++)
            fch_data[28*tap +: 28] = random_gain((tap == 0 || fetch_kind != GAINS_NEAR_ONE) ? fetch_kind : GAINS_MODERATE);
          if (fetch_holds && fch_entry == held_entry)
            for (int tap = 0; tap < TAPS; tap++) fch_data[28*tap +: 28] = held_gains[tap];
          fetch_position++;
          if (fetch_position == ENTRIES) fetch_state = FETCH_IDLE;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void drive_sysref(longint next_edge);
    sysref = 0;
    foreach (sysref_starts[i])
      if (next_edge >= sysref_starts[i] && next_edge < sysref_starts[i] + sysref_width) sysref = 1;
    while (sysref_starts.size() > 0 && sysref_starts[0] + sysref_width < next_edge)
      void'(sysref_starts.pop_front());
  endfunction

  // ==========================================================================
  // Edge judgement
  // ==========================================================================

  function automatic void check_status(longint edge_now);
    if (!rst_dsp_n || release_edge < 0 || edge_now < release_edge + 2) return;
    if ($isunknown({kst_ready, kst_free, kst_accepted, kst_refused, kst_blend_done, kst_locked, kst_phase_error}))
      fail("unknown value on a kst output");

    // pulses
    if (kst_accepted === 1'b1) seen_accepted++;
    if (kst_blend_done === 1'b1) seen_blend_done++;
    if (kst_phase_error === 1'b1) seen_phase_errors++;
    if (kst_refused === 1'b1) begin
      seen_refused++;
      seen_refused_beams.push_back(kst_refused_beam);
    end

    // levels that have settled
    if (enable_edge >= 0 && edge_now < enable_edge + STABLE_EDGES) return;
    if (edge_now >= ready_change + STABLE_EDGES && kst_ready !== model_ready)
      fail($sformatf("kst_ready %b, model %b", kst_ready, model_ready));
    if (kctl_enable && edge_now >= free_change + STABLE_EDGES && kst_free !== model_free)
      fail($sformatf("kst_free %b, model %b", kst_free, model_free));
    if (edge_now >= locked_change + STABLE_EDGES && kst_locked !== model_locked)
      fail($sformatf("kst_locked %b, model %b", kst_locked, model_locked));
  endfunction

  function automatic void track_levels(longint edge_now);
    if (lane.ready != model_ready) begin
      model_ready  = lane.ready;
      ready_change = edge_now;
    end
    if (lane.free() != model_free) begin
      model_free  = lane.free();
      free_change = edge_now;
    end
    if (phase.locked != model_locked) begin
      model_locked  = phase.locked;
      locked_change = edge_now;
    end
  endfunction

  // whether sin_tready must be low at an edge
  function automatic bit ready_forbidden(longint edge_now);
    if (enable_edge >= 0 && !kctl_enable && edge_now >= enable_edge + 2) return 1;
    if (phase.locked) return edge_now < phase.phase_edge + LANE_LINK_OFFSET + 2;
    if (phase.rearm_edge >= 0 && edge_now <= phase.rearm_edge + 1) return 0;
    return 1;
  endfunction

  // Events of the coming rising edge, judged a quarter period ahead of it.
  function automatic void judge_edge(longint edge_now);
    logic [32:0] result;
    bit          transfer;

    transferred = 0;
    if (rst_dsp_n && reset_edge == edge_now - 1) begin
      release_edge  = edge_now;
      ready_change  = edge_now;
      free_change   = edge_now;
      locked_change = edge_now;
    end
    check_status(edge_now);

    // The lane's reset is synchronous and may pass through its own
    // registers, so its first edges are not judged.
    if (!rst_dsp_n) begin
      if (reset_edge != edge_now - 1) reset_start = edge_now;
      if (edge_now >= reset_start + RESET_LATENCY && sin_tready !== 1'b0)
        fail($sformatf("sin_tready %b at edge %0d in reset", sin_tready, edge_now));
      lane.reset();
      link.flush();
      phase.reset();
      fetch_state = FETCH_IDLE;
      reset_edge  = edge_now;
      counting    = 0;
      track_levels(edge_now);
      previous_judge = $realtime;
      return;
    end

    // handshake
    if ($isunknown(sin_tready)) fail("unknown value on sin_tready");
    transfer = sin_tvalid && sin_tready === 1'b1;
    if (sin_tready === 1'b1 && ready_forbidden(edge_now))
      fail("sin_tready high while the lane may not take samples");
    if (phase.locked && edge_now == phase.phase_edge + LANE_LINK_OFFSET + 2 && kctl_enable
        && edge_now >= enable_edge + 2 && sin_tready !== 1'b1)
      fail("sin_tready not high at the edge after the first link edge of the phase");
    if (enable_edge >= 0 && kctl_enable && edge_now == enable_edge + 2 && phase.locked
        && edge_now >= phase.phase_edge + LANE_LINK_OFFSET + 2 && sin_tready !== 1'b1)
      fail("sin_tready not high two edges after enable");

    // fetch, re-arm and SYSREF
    if (kctl_load) lane.start_fetch(kctl_beam, kctl_step);
    if (fch_valid) begin
      if (!lane.fetch_running) fail("bench: beat outside a fetch");
      lane.write_beat(fch_entry, 112'(fch_data));
      if (!lane.fetch_running) last_beat_edge = edge_now;
    end
    if (kctl_rearm) phase.rearm(edge_now);
    void'(phase.sample(edge_now, sysref));

    // lane disable
    if (!kctl_enable && enable_sampled) lane.disable_lane();
    enable_sampled = kctl_enable;

    // slot
    result = lane.push_slot(transfer, sin_tdata, sin_tuser[3], sin_tuser[2:0]);
    link.record(edge_now, result);
    track_levels(edge_now);

    // throughput
    if (transfer) begin
      if (!counting) begin
        counting       = 1;
        sample_count   = 0;
        count_start    = previous_judge;
        first_transfer = edge_now;
      end
      sample_count++;
      count_end      = $realtime;
      last_transfer  = edge_now;
    end
    transferred    = transfer;
    previous_judge = $realtime;
  endfunction

  // Scenario steps set the sample inputs at a falling edge. The fetch bus and
  // SYSREF follow an eighth of a period later, and the edge is judged a
  // quarter period ahead of it. This work stays in one process because a
  // compiled simulator copies a timed task into every place that calls it.
  bit judging = 0;

  always @(negedge clk_dsp) begin
    if (judging) begin
      #(period_ns / 8);
      drive_fetch();
      drive_sysref(edge_index + 1);
      #(period_ns / 8);
      judge_edge(edge_index + 1);
    end
  end

  task automatic cycle();
    @(negedge clk_dsp);
  endtask

  // ==========================================================================
  // Link monitor
  // ==========================================================================

  longint link_rise     = -1;
  longint previous_rise = -1;

  always @(posedge sout_clk) link_rise = edge_index;

  always @(negedge clk_dsp) begin
    longint      edge_now;
    bit          rose;
    logic [64:0] expected;
    logic [32:0] first;
    logic [32:0] second;
    bit          settling;
    edge_now = edge_index;
    rose     = (link_rise == edge_now);

    // held low in reset
    settling = (edge_now >= reset_start && edge_now < reset_start + RESET_LATENCY);
    if (reset_edge == edge_now && !settling && (rose || sout_clk !== 1'b0))
      fail("sout_clk not held low in reset");
    if (rst_dsp_n && release_edge >= 0 && $isunknown(sout_clk))
      fail("unknown value on sout_clk");

    // words
    if (rose && release_edge >= 0 && !settling) begin
      expected = link.word(edge_now);
      if ({sout_valid, sout_data} !== expected)
        fail($sformatf("link word: slots %0d and %0d expected valid %b data %h, seen valid %b data %h",
                       edge_now - FIRST_LATENCY, edge_now - SECOND_LATENCY,
                       expected[64], expected[63:0], sout_valid, sout_data));
      first  = link.slot(edge_now - FIRST_LATENCY);
      second = link.slot(edge_now - SECOND_LATENCY);
      pair_kinds[{first[32], second[32]}]++;
    end

    // phase
    if (rose && previous_rise == edge_now - 1) fail("sout_clk rose at two edges in a row");
    if (phase.locked && edge_now >= phase.first_link_edge() && rose != phase.link_edge(edge_now))
      fail($sformatf("sout_clk %s at edge %0d, SYSREF phase edge %0d",
                     rose ? "rose" : "did not rise", edge_now, phase.phase_edge));
    if (rose) previous_rise = edge_now;
  end

  // ==========================================================================
  // Scenario steps
  // ==========================================================================

  task automatic idle_slots(int count);
    repeat (count) begin
      sin_tvalid = 0;
      sin_tdata  = $urandom;
      sin_tuser  = 4'($urandom);
      cycle();
    end
  endtask

  // AXI4-Stream source: a sample is held until it is taken.
  task automatic send(logic [31:0] sample, bit dwell_start = 0, logic [2:0] beam = '0);
    sin_tvalid = 1;
    sin_tdata  = sample;
    sin_tuser  = {dwell_start, beam};
    do cycle(); while (!transferred && !finished);
    sin_tvalid = 0;
  endtask

  task automatic traffic(int count, int gap_percent = 0);
    repeat (count) begin
      if ($urandom_range(0, 99) < gap_percent) idle_slots(1);
      else send(random_sample());
    end
  endtask

  task automatic reset_lane(int length = RESET_EDGES);
    rst_dsp_n = 0;
    repeat (length) cycle();
    rst_dsp_n = 1;
  endtask

  function automatic void schedule_sysref(longint first_edge);
    sysref_starts.push_back(first_edge);
  endfunction

  // SYSREF after reset and traffic from the lane's first ready edge
  task automatic start_up(int offset = 12);
    idle_slots(2);
    reset_lane(RESET_EDGES + $urandom_range(0, 4));
    schedule_sysref(edge_index + offset + $urandom_range(0, 1));
    wait_for_lock();
  endtask

  task automatic wait_for_lock();
    int limit;
    limit = 0;
    while (!(phase.locked && edge_index >= phase.phase_edge + LANE_LINK_OFFSET + 2) && limit < 200) begin
      idle_slots(1);
      limit++;
    end
    if (limit == 200) fail("bench: SYSREF phase never taken by the model");
  endtask

  // traffic until the idle half has been ready for the guard time
  task automatic traffic_until_ready(int gap_percent = 0, int at_least = 0);
    int count;
    count = 0;
    while (!finished && (count < at_least || !lane.ready || edge_index < last_beat_edge + READY_GUARD)) begin
      traffic(1, gap_percent);
      count++;
      if (count > 2000) begin
        fail("fetch never completed");
        finish_run();
      end
    end
  endtask

  task automatic expect_tag(bit accepted, string what);
    if (lane.last_tag.accepted != accepted)
      fail($sformatf("bench: %s was %s by the model", what, accepted ? "refused" : "accepted"));
  endtask

  task automatic switch_to(logic [2:0] beam, logic [5:0] step, int kind, int gap_percent = 0, int at_least = 0);
    request_fetch(beam, step, kind);
    traffic_until_ready(gap_percent, at_least);
    send(random_sample(), 1, beam);
    expect_tag(1, "switch tag");
  endtask

  // ==========================================================================
  // Shift mode
  // ==========================================================================

  task automatic scan_cycles(int count);
    repeat (count) @(negedge clk_scan);
  endtask

  // clk_dsp is held high, so the lane locks and switches only if every
  // domain of the lane runs on clk_scan alone. A multiplexer that let clk_dsp
  // through in either polarity leaves the lane without edges. The lane is
  // left in reset in the functional mode.
  task automatic shift_mode_check();
    logic [FETCH_BITS-1:0] unity;
    int                    limit;
    int                    accepted;
    int                    blends;

    dsp_running = 0;
    scan_mode   = 1;
    judging     = 0;
    unity       = '0;
    unity[27:0] = gain_word(4096, 0);

    // reset and SYSREF phase on clk_scan
    rst_dsp_n = 0;
    scan_cycles(RESET_EDGES + 2);
    rst_dsp_n = 1;
    scan_cycles(4);
    if (sin_tready !== 1'b0 || kst_locked !== 1'b0) fail("lane ready before its SYSREF phase in shift mode");
    sysref = 1;
    scan_cycles(2);
    sysref = 0;
    limit = 0;
    while (!(kst_locked === 1'b1 && sin_tready === 1'b1) && limit < 40) begin
      scan_cycles(1);
      limit++;
    end
    if (limit == 40) fail("no SYSREF phase taken in shift mode");

    // one fetch
    if (kst_free !== 1'b1) fail("kst_free low after the phase in shift mode");
    kctl_load = 1;
    kctl_beam = 3'd5;
    kctl_step = 6'd0;
    scan_cycles(1);
    kctl_load = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fch_valid = 1;
      fch_entry = 6'(entry);
      fch_data  = unity;
      scan_cycles(1);
    end
    fch_valid = 0;
    scan_cycles(READY_GUARD);
    if (kst_ready !== 1'b1) fail("kst_ready low after a fetch in shift mode");

    // accepted tag
    sin_tvalid = 1;
    sin_tdata  = pack_sample(1000, -2000);
    sin_tuser  = {1'b1, 3'd5};
    scan_cycles(1);
    sin_tvalid = 0;
    sin_tuser  = '0;
    accepted   = 0;
    blends     = 0;
    repeat (READY_GUARD) begin
      if (kst_accepted === 1'b1) accepted++;
      if (kst_blend_done === 1'b1) blends++;
      scan_cycles(1);
    end
    if (accepted != 1 || blends != 1 || kst_ready !== 1'b0)
      fail($sformatf("shift-mode tag: %0d accepted, %0d blends, kst_ready %b", accepted, blends, kst_ready));

    // back to the functional mode
    rst_dsp_n   = 0;
    scan_mode   = 0;
    dsp_running = 1;
    cycle();
    judging     = 1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    logic [2:0] beam;
    real        rate;
    sysref_width = 2;
    start_up();
    for (int dwell = 1; dwell <= 60; dwell++)
      schedule_sysref(phase.phase_edge + 256 * dwell);
    beam = 0;
    for (int dwell = 0; dwell < 32; dwell++) begin
      beam = (dwell % 5 == 4) ? beam : 3'($urandom);
      switch_to(beam, 6'($urandom_range(0, 40)), (dwell % 3 == 0) ? GAINS_FULL : GAINS_NEAR_ONE,
                0, MIN_DWELL + $urandom_range(0, 64));
    end
    traffic(100);
    rate = sample_count / (count_end - count_start);
    $display("FIGURE lane_gsps %.5f", rate);
    if (sample_count != last_transfer - first_transfer + 1)
      fail($sformatf("bench: %0d samples in %0d edges", sample_count, last_transfer - first_transfer + 1));
    finish_run();
  endtask

  task automatic run_switching();
    int         steps [$];
    bit         step_seen [33];
    logic [2:0] beam;

    start_up();

    // first switch after reset blends from an invalid half
    switch_to(3'd0, 6'd5, GAINS_FULL);
    traffic(20);

    // steps of the blend
    steps = '{0, 1, 3, 32};
    for (int step = 0; step <= 32; step++) steps.push_back(step);
    steps.push_back(40);
    steps.push_back(63);
    beam = 0;
    foreach (steps[i]) begin
      beam = beam + 1;
      switch_to(beam, 6'(steps[i]), (i % 2) ? GAINS_FULL : GAINS_NEAR_ONE, 0);
      if (steps[i] <= 32) step_seen[steps[i]] = 1;
      traffic(40);
    end

    // tag of another beam
    request_fetch(3'd2, 6'd4, GAINS_FULL);
    traffic_until_ready();
    send(random_sample(), 1, 3'd5);
    expect_tag(0, "tag of another beam");
    traffic(30);
    switch_to(3'd2, 6'd4, GAINS_FULL);

    // tags during a blend
    traffic(40);
    switch_to(3'd6, 6'd1, GAINS_FULL);
    traffic(9);
    send(random_sample(), 1, 3'd6);
    expect_tag(0, "tag during the blend");
    traffic(4);
    send(random_sample(), 1, 3'd2);
    expect_tag(0, "tag of the old beam during the blend");
    traffic(40);

    // tag while the idle half fills, then a tag once the fill is done
    request_fetch(3'd7, 6'd2, GAINS_FULL);
    while (!(lane.fetch_running && lane.beats >= 20)) traffic(1);
    send(random_sample(), 1, 3'd7);
    expect_tag(0, "tag while filling");
    while (lane.fetch_running) traffic(1);
    traffic(READY_GUARD + 4);
    if (lane.ready) fail("bench: refused fill left the model ready");
    send(random_sample(), 1, 3'd7);
    expect_tag(0, "tag after a refused fill");
    traffic(20);
    switch_to(3'd7, 6'd2, GAINS_FULL);
    traffic(40);

    // tag between kctl_load and the first beat
    request_fetch(3'd4, 6'd8, GAINS_NEAR_ONE);
    while (!lane.fetch_running) traffic(1);
    send(random_sample(), 1, 3'd4);
    expect_tag(0, "tag before the first beat");
    while (lane.fetch_running) traffic(1);
    traffic(READY_GUARD + 4);

    // tag with no fetch at all
    send(random_sample(), 1, 3'd4);
    expect_tag(0, "tag with no fetch");
    traffic(20);
    switch_to(3'd4, 6'd8, GAINS_FULL, 20);
    traffic(60, 20);

    foreach (step_seen[step])
      if (!step_seen[step]) fail($sformatf("bench: step %0d not run", step));
    finish_run();
  endtask

  task automatic sweep_entries();
    int root;
    lane.clear_indices();

    // every entry at random angles
    for (int entry = 0; entry < ENTRIES; entry++)
      repeat (3) send(sample_on_entry(entry));

    // both sides of each entry boundary
    for (int entry = 1; entry < ENTRIES; entry++) begin
      root = int'($floor($sqrt(real'(entry) * 16777216.0)));
      while (longint'(root) * root >= longint'(entry) << 24) root--;
      while (longint'(root + 1) * (root + 1) < longint'(entry) << 24) root++;
      send(pack_sample(root, 0));
      send(pack_sample(0, -(root + 1)));
      send(pack_sample(-(root + 1), 0));
    end

    // closest powers on either side of each boundary
    for (int entry = 1; entry < ENTRIES; entry++) begin
      send(boundary_samples[entry][0]);
      send(boundary_samples[entry][1]);
    end

    // full-scale circle and corners
    for (int step = 0; step < 64; step++)
      send(pack_sample(int'($floor(32767.0 * $cos(step * 0.09817477) + 0.5)),
                       int'($floor(32767.0 * $sin(step * 0.09817477) + 0.5))));
    send(pack_sample(-32768, -32768));
    send(pack_sample(32767, 32767));
    send(pack_sample(-32768, 32767));
    send(pack_sample(32767, -32768));
    send(pack_sample(-32768, 0));
    send(pack_sample(0, 32767));

    if (lane.indices_read() != ENTRIES)
      fail($sformatf("bench: sweep read %0d of %0d entries", lane.indices_read(), ENTRIES));
  endtask

  task automatic run_sweep();
    start_up();
    switch_to(3'd1, 6'd0, GAINS_MODERATE);
    sweep_entries();
    switch_to(3'd2, 6'd0, GAINS_MODERATE);
    sweep_entries();
    request_fetch(3'd3, 6'd1, GAINS_MODERATE);
    traffic_until_ready();
    send(random_sample(), 1, 3'd3);
    expect_tag(1, "sweep blend tag");
    sweep_entries();
    switch_to(3'd4, 6'd0, GAINS_FULL);
    sweep_entries();
    finish_run();
  endtask

  task automatic run_resets();
    longint s;
    longint rearm;
    longint first;

    shift_mode_check();

    // samples offered from reset release are held off until the phase
    idle_slots(2);
    reset_lane(RESET_EDGES);
    schedule_sysref(edge_index + 15);
    send(random_sample());
    if (last_transfer != phase.phase_edge + LANE_LINK_OFFSET + 2)
      fail($sformatf("first sample taken at edge %0d, SYSREF sampled at %0d", last_transfer, phase.phase_edge));
    switch_to(3'd0, 6'd0, GAINS_FULL);
    traffic(30);

    // reset in the middle of a fetch
    request_fetch(3'd1, 6'd4, GAINS_FULL);
    while (!(lane.fetch_running && lane.beats >= 24)) traffic(1);
    sin_tvalid = 1;
    reset_lane(RESET_EDGES);
    schedule_sysref(edge_index + 9);
    traffic(60);
    switch_to(3'd1, 6'd4, GAINS_FULL, 10);
    traffic(40);

    // reset in the middle of a blend
    switch_to(3'd2, 6'd1, GAINS_FULL);
    traffic(12);
    reset_lane(RESET_EDGES + 3);
    schedule_sysref(edge_index + 20);
    traffic(40);
    switch_to(3'd5, 6'd3, GAINS_NEAR_ONE);
    traffic(40);

    // later SYSREF edges are only compared
    s = phase.phase_edge;
    schedule_sysref(s + 2 * ((edge_index + 20 - s) / 2));
    traffic(40);
    schedule_sysref(s + 2 * ((edge_index + 20 - s) / 2) + 1);
    traffic(40);
    if (phase.phase_errors != 1) fail("bench: phase error not provoked");

    // re-arm drains the pipeline and takes a new phase
    traffic(10);
    kctl_rearm = 1;
    send(random_sample());
    kctl_rearm = 0;
    rearm = edge_index;
    schedule_sysref(rearm + 8);
    schedule_sysref(rearm + 41 + ((rearm + 41 - s) % 2 == 0));
    first = edge_index;
    traffic(5);
    if (phase.locked && phase.phase_edge == s) fail("bench: re-arm kept the old phase");
    if ((phase.phase_edge - s) % 2 == 0) fail("bench: re-arm phase not moved");
    if (last_transfer - first < REARM_DRAIN) fail("bench: re-arm drain not seen");
    traffic(60);

    // reset in steady traffic
    switch_to(3'd6, 6'd16, GAINS_FULL);
    traffic(60);
    reset_lane(RESET_EDGES);
    schedule_sysref(edge_index + 11);
    traffic(20);
    switch_to(3'd7, 6'd0, GAINS_FULL);
    traffic(40);

    // lane disable with the idle half ready and a sample offered throughout
    request_fetch(3'd3, 6'd6, GAINS_FULL);
    traffic_until_ready();
    kctl_enable = 0;
    enable_edge = edge_index + 1;
    sin_tvalid  = 1;
    sin_tdata   = random_sample();
    sin_tuser   = 4'd0;
    repeat (30) cycle();
    kctl_enable = 1;
    enable_edge = edge_index + 1;
    traffic(40);
    switch_to(3'd3, 6'd6, GAINS_FULL);
    traffic(40);

    // disable from an empty slot, with a tag offered when it ends
    kctl_enable = 0;
    enable_edge = edge_index + 1;
    idle_slots(1);
    sin_tvalid = 1;
    sin_tuser  = 4'd0;
    repeat (30) cycle();
    kctl_enable = 1;
    enable_edge = edge_index + 1;
    send(random_sample(), 1, 3'd3);
    expect_tag(0, "tag after a disable");
    traffic(20);
    switch_to(3'd4, 6'd2, GAINS_NEAR_ONE);
    traffic(40);

    // disable in the middle of a fetch, which completes not ready
    request_fetch(3'd6, 6'd3, GAINS_FULL);
    while (!(lane.fetch_running && lane.beats >= 20)) traffic(1);
    kctl_enable = 0;
    enable_edge = edge_index + 1;
    sin_tvalid  = 1;
    sin_tuser   = 4'd0;
    while (lane.fetch_running) cycle();
    repeat (STABLE_EDGES + READY_GUARD) cycle();
    kctl_enable = 1;
    enable_edge = edge_index + 1;
    traffic(20);
    send(random_sample(), 1, 3'd6);
    expect_tag(0, "tag of a fetch spoilt by a disable");
    traffic(20);

    // The lane took only part of that fetch, so the next one must still
    // take all 64 beats before kst_ready rises.
    switch_to(3'd6, 6'd3, GAINS_FULL);
    traffic(20);

    // A beat still in the boundary register at the reset edge is not
    // written. Both halves hold the same gains at the held entry, the
    // interrupted fetch brings other gains for it in that beat, and the
    // first fetch after the reset leaves the entry out, so the entry must
    // read the held gains whichever half that fetch fills.
    reset_lane(RESET_EDGES);
    schedule_sysref(edge_index + 9);
    traffic(20);
    for (int tap = 0; tap < TAPS; tap++) held_gains[tap] = random_gain(GAINS_FULL);
    fetch_holds = 1;
    switch_to(3'd1, 6'd0, GAINS_FULL);
    traffic(20);
    switch_to(3'd2, 6'd0, GAINS_FULL);
    traffic(20);
    fetch_holds       = 0;
    fetch_gap_percent = 0;
    request_fetch(3'd3, 6'd0, GAINS_FULL);
    place_entry(held_entry, 20);
    while (!(fetch_state == FETCH_BEATS && fetch_position == 20)) idle_slots(1);
    reset_lane(RESET_EDGES);
    fetch_gap_percent = 10;
    schedule_sysref(edge_index + 9);
    traffic(20);
    request_fetch(3'd4, 6'd0, GAINS_FULL);
    leave_out_entry(held_entry);
    traffic_until_ready();
    send(random_sample(), 1, 3'd4);
    expect_tag(1, "tag after a fetch that left an entry out");
    repeat (3 * TAPS) send(sample_on_entry(held_entry));
    traffic(20);
    finish_run();
  endtask

  task automatic run_gaps();
    start_up();
    switch_to(3'd0, 6'd0, GAINS_FULL);

    // every other slot, in both pair positions
    repeat (40) begin
      send(random_sample());
      idle_slots(1);
    end
    idle_slots(1);
    repeat (40) begin
      send(random_sample());
      idle_slots(1);
    end

    // single gaps, runs of gaps and tags beside them
    traffic(200, 10);
    repeat (12) begin
      traffic($urandom_range(1, 6));
      idle_slots($urandom_range(1, 5));
    end
    switch_to(3'd1, 6'd2, GAINS_FULL, 30);
    traffic(40, 30);
    request_fetch(3'd2, 6'd1, GAINS_NEAR_ONE);
    traffic_until_ready(10);
    idle_slots(1);
    send(random_sample(), 1, 3'd2);
    expect_tag(1, "tag after a gap");
    repeat (20) begin
      send(random_sample());
      idle_slots(1);
    end
    traffic(200, 50);

    foreach (pair_kinds[kind])
      if (pair_kinds[kind] == 0) fail($sformatf("bench: no link word of kind %0d", kind));
    finish_run();
  endtask

  // Every flop and memory of the lane starts at random values, which the
  // run's options ask of the simulator. The edge before the run starts is
  // the first of the eight in reset. A sample and a fetch wait from the
  // first cycle after release.
  task automatic run_start();
    if (sout_data === '0) fail("random start: the link word starts at zero, so the start state is not random");
    reset_lane(RESET_EDGES - 1);
    request_fetch(3'd2, 6'd4, GAINS_FULL);
    schedule_sysref(edge_index + 15);
    send(random_sample());
    if (last_transfer != phase.phase_edge + LANE_LINK_OFFSET + 2)
      fail($sformatf("first sample taken at edge %0d, SYSREF sampled at %0d", last_transfer, phase.phase_edge));
    traffic_until_ready();
    send(random_sample(), 1, 3'd2);
    expect_tag(1, "first tag after a random start");
    traffic(60);
    switch_to(3'd3, 6'd0, GAINS_NEAR_ONE);
    traffic(40);

    // minimum length in mid-traffic at either phase of clk_link, with a
    // sample waiting through the reset
    for (int parity = 0; parity < 2; parity++) begin
      while ((edge_index + 1 - phase.phase_edge) % 2 != parity) traffic(1);
      sin_tvalid = 1;
      reset_lane(RESET_EDGES);
      schedule_sysref(edge_index + 9 + parity);
      traffic(40);
      switch_to(3'(4 + parity), 6'd2, GAINS_FULL);
      traffic(20);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    lane  = new();
    link  = new();
    phase = new(LANE_LINK_OFFSET);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (worked_value_errors() != 0) fail("reference package fails its worked values");
    if (find_boundary_samples() != 0) fail("reference package finds wrong boundary samples");
    @(negedge clk_dsp);
    judging = 1;
    case (test_name)
      "workload":  run_workload();
      "switching": run_switching();
      "sweep":     run_sweep();
      "resets":    run_resets();
      "gaps":      run_gaps();
      "start":     run_start();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
