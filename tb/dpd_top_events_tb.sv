// ----------------------------------------------------------------------------
// dpd_top_events_tb.sv : refusals at fetch starts and lane disables
// ----------------------------------------------------------------------------
module dpd_top_events_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpd_top_env_pkg::*;

  localparam int  TAPS           = dpd_pkg::TAPS;
  localparam real TLM_PERIOD_NS  = 2.56;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The start offsets are those of the top testbench, so that edges of
  // different clocks never fall on the same femtosecond.
  real  period_ns;
  logic clk_dsp  = 0;
  logic clk_tlm  = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6666;
    forever #(period_ns / 2) clk_dsp = ~clk_dsp;
  end

  initial begin
    #0.3331;
    forever #(TLM_PERIOD_NS / 2) clk_tlm = ~clk_tlm;
  end

  initial begin
    #1.77715;
    forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
  end

  initial begin
    #3.210025;
    forever #(SCAN_PERIOD_NS / 2) clk_scan = ~clk_scan;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        rst_dsp_n  = 0;
  logic        rst_tlm_n  = 0;
  logic        rst_ring_n = 0;
  logic        sysref     = 0;

  logic [7:0]  sin_tvalid;
  logic [7:0]  sin_tready;
  logic [31:0] sin_tdata  [8];
  logic [3:0]  sin_tuser  [8];
  logic [63:0] sout_data  [8];
  logic [7:0]  sout_valid;
  logic [7:0]  sout_clk;

  logic        tlm_tvalid;
  logic        tlm_tready;
  logic [63:0] tlm_tdata;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [79:0] scan_out;

  dpd_top dut (
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .sin0_tvalid (sin_tvalid[0]),  .sin0_tready (sin_tready[0]),  .sin0_tdata (sin_tdata[0]),  .sin0_tuser (sin_tuser[0]),
    .sout0_data  (sout_data[0]),   .sout0_valid (sout_valid[0]),  .sout0_clk  (sout_clk[0]),
    .sin1_tvalid (sin_tvalid[1]),  .sin1_tready (sin_tready[1]),  .sin1_tdata (sin_tdata[1]),  .sin1_tuser (sin_tuser[1]),
    .sout1_data  (sout_data[1]),   .sout1_valid (sout_valid[1]),  .sout1_clk  (sout_clk[1]),
    .sin2_tvalid (sin_tvalid[2]),  .sin2_tready (sin_tready[2]),  .sin2_tdata (sin_tdata[2]),  .sin2_tuser (sin_tuser[2]),
    .sout2_data  (sout_data[2]),   .sout2_valid (sout_valid[2]),  .sout2_clk  (sout_clk[2]),
    .sin3_tvalid (sin_tvalid[3]),  .sin3_tready (sin_tready[3]),  .sin3_tdata (sin_tdata[3]),  .sin3_tuser (sin_tuser[3]),
    .sout3_data  (sout_data[3]),   .sout3_valid (sout_valid[3]),  .sout3_clk  (sout_clk[3]),
    .sin4_tvalid (sin_tvalid[4]),  .sin4_tready (sin_tready[4]),  .sin4_tdata (sin_tdata[4]),  .sin4_tuser (sin_tuser[4]),
    .sout4_data  (sout_data[4]),   .sout4_valid (sout_valid[4]),  .sout4_clk  (sout_clk[4]),
    .sin5_tvalid (sin_tvalid[5]),  .sin5_tready (sin_tready[5]),  .sin5_tdata (sin_tdata[5]),  .sin5_tuser (sin_tuser[5]),
    .sout5_data  (sout_data[5]),   .sout5_valid (sout_valid[5]),  .sout5_clk  (sout_clk[5]),
    .sin6_tvalid (sin_tvalid[6]),  .sin6_tready (sin_tready[6]),  .sin6_tdata (sin_tdata[6]),  .sin6_tuser (sin_tuser[6]),
    .sout6_data  (sout_data[6]),   .sout6_valid (sout_valid[6]),  .sout6_clk  (sout_clk[6]),
    .sin7_tvalid (sin_tvalid[7]),  .sin7_tready (sin_tready[7]),  .sin7_tdata (sin_tdata[7]),  .sin7_tuser (sin_tuser[7]),
    .sout7_data  (sout_data[7]),   .sout7_valid (sout_valid[7]),  .sout7_clk  (sout_clk[7]),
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
  // Agents
  // ==========================================================================
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    dpd_top_lane_agent #(.LANE(lane)) u_agent (
      .clk_dsp   (clk_dsp),
      .rst_dsp_n (rst_dsp_n),
      .sysref    (sysref),
      .sin_tvalid(sin_tvalid[lane]),
      .sin_tready(sin_tready[lane]),
      .sin_tdata (sin_tdata[lane]),
      .sin_tuser (sin_tuser[lane]),
      .sout_data (sout_data[lane]),
      .sout_valid(sout_valid[lane]),
      .sout_clk  (sout_clk[lane])
    );
  end

  dpd_top_ring_agent u_ring (
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  dpd_top_tlm_agent u_tlm (
    .clk_tlm   (clk_tlm),
    .rst_tlm_n (rst_tlm_n),
    .rst_dsp_n (rst_dsp_n),
    .tlm_tvalid(tlm_tvalid),
    .tlm_tready(tlm_tready),
    .tlm_tdata (tlm_tdata)
  );

  // ==========================================================================
  // Judged lanes
  // ==========================================================================
  // The lane agents leave these lanes unjudged and log their link words.
  // Each one is judged here against two reference models, pushed with the
  // slots seen at the ports. The expected model takes every planned load of
  // the idle half. The kept model takes all but the last, so it refuses the
  // last tag and shows what the outputs are when the live set is kept.
  // Load offsets count from t, the edge of the lane's first accepted tag.
  typedef struct {
    int offset;
    int entry;
  } load_t;

  typedef struct {
    int offset;
    int beam;
    bit accepted;
  } tag_t;

  longint                 dsp_edge = 0;
  bit                     judged         [8] = '{default: 0};
  dpd_ref_pkg::lane_model expected_model [8];
  dpd_ref_pkg::lane_model kept_model     [8];
  load_t                  load_plan      [8][$];
  longint                 first_tag      [8] = '{default: 0};
  logic [31:0]            expected_data  [8][longint];
  logic [31:0]            kept_data      [8][longint];
  logic [3:0]             taken_user     [8][longint];
  bit                     model_accepted [8][longint];
  longint                 watch_from     [8] = '{default: 0};
  longint                 ready_fall     [8] = '{default: 0};

  function automatic void load_entry(dpd_ref_pkg::lane_model model, int lane, int entry);
    dpd_ref_pkg::gain_set_t gains;
    logic [31:0]            word;
    int                     set;
    if (!schedule_known[lane][entry]) fail($sformatf("bench: lane %0d loads entry %0d, which was never written", lane, entry));
    word = schedule_word[lane][entry];
    set  = int'(word[5:0]);
    for (int tap = 0; tap < 4; tap++)
      for (int index = 0; index < 64 * loop_scale; index++) gains[tap][index] = store_field[set][index][tap];
    model.load_idle(gains, word[10:8], word[21:16]);
  endfunction

  function automatic void judge_lane(int lane, int first_entry, load_t loads [$]);
    judged[lane]         = 1;
    lane_unjudged[lane]  = 1;
    lane_logging[lane]   = 1;
    expected_model[lane] = new();
    kept_model[lane]     = new();
    load_plan[lane]      = loads;
    first_tag[lane]      = 0;
    load_entry(expected_model[lane], lane, first_entry);
    load_entry(kept_model[lane], lane, first_entry);
  endfunction

  always @(posedge clk_dsp) begin
    bit          transfer, tag;
    logic [32:0] result;
    logic [32:0] kept;
    dsp_edge++;
    for (int lane = 0; lane < 8; lane++) begin
      transfer = (sin_tvalid[lane] === 1'b1) && (sin_tready[lane] === 1'b1);
      tag      = transfer && sin_tuser[lane][3] === 1'b1;
      if (tag && first_tag[lane] == 0) first_tag[lane] = dsp_edge;

      // first edge that samples the ready low
      if (watch_from[lane] != 0 && dsp_edge >= watch_from[lane] && ready_fall[lane] == 0
          && sin_tready[lane] !== 1'b1)
        ready_fall[lane] = dsp_edge;
      if (!judged[lane]) continue;

      // loads due at this slot, before its tag
      if (first_tag[lane] != 0) begin
        for (int index = 0; index < load_plan[lane].size(); index++) begin
          if (dsp_edge - first_tag[lane] != load_plan[lane][index].offset) continue;
          load_entry(expected_model[lane], lane, load_plan[lane][index].entry);
          if (index < load_plan[lane].size() - 1) load_entry(kept_model[lane], lane, load_plan[lane][index].entry);
        end
      end

      result = expected_model[lane].push_slot(transfer, sin_tdata[lane], tag, sin_tuser[lane][2:0]);
      kept   = kept_model[lane].push_slot(transfer, sin_tdata[lane], tag, sin_tuser[lane][2:0]);
      if (transfer) begin
        expected_data[lane][dsp_edge] = result[31:0];
        kept_data[lane][dsp_edge]     = kept[31:0];
        taken_user[lane][dsp_edge]    = sin_tuser[lane];
      end
      if (tag) model_accepted[lane][dsp_edge] = expected_model[lane].last_tag.accepted;
    end
  end

  // ==========================================================================
  // Common tasks
  // ==========================================================================
  longint dsp_release_edge = 0;
  real    watchdog_us = 0;

  task automatic dsp_cycles(int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_dsp_edge(longint target);
    while (dsp_edge < target) @(negedge clk_dsp);
  endtask

  task automatic wait_tlm_ready();
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk_tlm);
      if (tlm_tready === 1'b1) return;
    end
    fail("tlm_tready did not rise after reset");
  endtask

  task automatic release_dsp_reset();
    @(negedge clk_dsp);
    rst_dsp_n = 1;
    dsp_release_edge = dsp_edge + 1;
  endtask

  task automatic reset_all();
    ring_cycles(10);
    rst_ring_n = 1;
    @(negedge clk_tlm);
    rst_tlm_n = 1;
    release_dsp_reset();
    wait_tlm_ready();
    ring_cycles(4);
  endtask

  task automatic restart_dsp();
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    dsp_cycles(10);
    release_dsp_reset();
    wait_tlm_ready();
  endtask

  // The first fetch after reset is done 100 cycles after the release, so the
  // first tag, 10 cycles after SYSREF, finds its entry ready.
  task automatic lock_lanes();
    wait_dsp_edge(dsp_release_edge + 149);
    sysref = 1;
    dsp_cycles(4);
    sysref = 0;
  endtask

  task automatic wait_offers();
    while (!offers_empty()) @(negedge clk_dsp);
    dsp_cycles(40);
  endtask

  task automatic wait_first_tag(int lane);
    for (int cycle = 0; cycle < 2000 && first_tag[lane] == 0; cycle++) @(negedge clk_dsp);
    if (first_tag[lane] == 0) fail($sformatf("lane %0d: no tag taken after SYSREF", lane));
  endtask

  task automatic finish_run();
    run_ending = 1;
    dsp_cycles(4);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Near unity on tap 0 and random elsewhere, so that two sets give
  // different outputs for every sample.
  function automatic void load_set(int set, int entries);
    for (int entry = 0; entry < entries * loop_scale; entry++)
      for (int tap = 0; tap < TAPS; tap++)
        u_tlm.send(make_report(1, set, entry, tap, (tap == 0 ? 4096 : 0) + int'($urandom_range(1200)) - 600,
                               int'($urandom_range(1200)) - 600));
  endfunction

  task automatic settle_reports();
    u_tlm.wait_idle();
    dsp_cycles(300);
  endtask

  task automatic write_lane_enable(logic [7:0] bits);
    for (int lane = 0; lane < 8; lane++) lane_enable_unsure[lane] = lane_enabled[lane] != bits[lane];
    u_ring.write_register(REG_LANE_ENABLE, {24'b0, bits});
    for (int lane = 0; lane < 8; lane++) begin
      lane_enabled[lane]       = bits[lane];
      lane_enable_unsure[lane] = 0;
    end
  endtask

  task automatic read_lane(input int lane, output int accepted, output int refused,
                           output int beam, output int ready);
    logic [31:0] data;
    u_ring.read_register(16'(REG_LANE_COUNT + lane), data);
    accepted = int'(data[15:0]);
    refused  = int'(data[31:16]);
    u_ring.read_register(16'(REG_LANE_STATUS + lane), data);
    beam  = int'(data[2:0]);
    ready = int'(data[8]);
  endtask

  function automatic string offset_text(longint edge_index, longint origin, string name);
    longint offset;
    offset = edge_index - origin;
    if (offset == 0) return name;
    return $sformatf("%s%s%0d", name, offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  // link outputs of the slots from first to last against both models
  typedef struct {
    int     compared;
    int     differ;
    int     kept;
    int     missing;
    longint first;
  } span_t;

  function automatic span_t compare_span(int lane, longint first, longint last);
    span_t  span;
    longint slot;
    span = '{0, 0, 0, 0, -1};
    if (expected_data[lane].first(slot)) do begin
      if (slot < first || slot > last) continue;
      if (!lane_observed[lane].exists(slot)) begin
        span.missing++;
        continue;
      end
      span.compared++;
      if (lane_observed[lane][slot] !== expected_data[lane][slot]) begin
        span.differ++;
        if (lane_observed[lane][slot] === kept_data[lane][slot]) span.kept++;
        if (span.first < 0) span.first = slot;
      end
    end while (expected_data[lane].next(slot));
    return span;
  endfunction

  // ==========================================================================
  // Refusals beside a fetch start
  // ==========================================================================
  // Lane EVENT_LANE runs entries 0 to 3 with beams 0 to 3 and sets 40 to 43,
  // the last-entry flag on entry 3. One dwell holds a sample on every edge,
  // so a tag planned at offset k of the dwell is taken at edge t + k exactly.
  // The last planned tag must be accepted, and the outputs from it on must
  // use the set of the entry that the refusals chose.
  localparam int EVENT_LANE    = 0;
  localparam int EVENT_TAIL    = 300;
  localparam int LATER_EVENT   = 300;
  localparam int OFFSET_LIMIT  = 140;

  task automatic run_events(string name, string note, int steps [4], tag_t tags [$], load_t loads [$],
                            int final_entry, int kept_entry);
    int           length, accepted, refused, beam, ready;
    int           planned_accepted, planned_refused, planned_beam;
    longint       t, final_edge, slot;
    span_t        earlier, later;
    string        plan;

    // sets, schedule and the lane's reference models
    reset_all();
    for (int entry = 0; entry < 4; entry++) load_set(40 + entry, 16);
    for (int entry = 0; entry < 4; entry++)
      u_ring.write_register(schedule_address(EVENT_LANE, entry), make_entry(40 + entry, entry, steps[entry], entry == 3));
    settle_reports();
    restart_dsp();
    judge_lane(EVENT_LANE, 0, loads);

    // one dwell with the planned tags
    length = tags[$].offset + EVENT_TAIL;
    for (int slot_index = 0; slot_index < length; slot_index++) begin
      logic [3:0] user;
      user = 4'h0;
      foreach (tags[index]) if (tags[index].offset == slot_index) user = {1'b1, 3'(tags[index].beam)};
      offer_sample(EVENT_LANE, sample_below(16), user);
    end
    lock_lanes();
    wait_first_tag(EVENT_LANE);
    wait_offers();
    dsp_cycles(200);
    t          = first_tag[EVENT_LANE];
    final_edge = t + tags[$].offset;

    // tags where planned, and the model's decisions as planned
    plan             = "";
    planned_accepted = 0;
    planned_refused  = 0;
    planned_beam     = 0;
    foreach (tags[index]) begin
      slot = t + tags[index].offset;
      plan = {plan, $sformatf("%s%s beam %0d %s", index ? ", " : "", offset_text(slot, t, "t"), tags[index].beam,
                              tags[index].accepted ? "accepted" : "refused")};
      if (tags[index].accepted) planned_accepted++;
      else begin
        planned_refused++;
        planned_beam = tags[index].beam;
      end
      if (!taken_user[EVENT_LANE].exists(slot) || taken_user[EVENT_LANE][slot] !== {1'b1, 3'(tags[index].beam)}) begin
        fail($sformatf("%s: bench: no tag of beam %0d taken at %s", name, tags[index].beam, offset_text(slot, t, "t")));
      end else if (model_accepted[EVENT_LANE][slot] != tags[index].accepted) begin
        fail($sformatf("%s: bench: the reference model decides the tag at %s otherwise", name,
                       offset_text(slot, t, "t")));
      end
    end
    $display("events: %s: lane %0d, t = edge %0d; tags at %s", name, EVENT_LANE, t, plan);
    $display("events: %s: %s", name, note);

    // counts and status over the ring
    read_lane(EVENT_LANE, accepted, refused, beam, ready);
    if (accepted != planned_accepted || refused != planned_refused)
      fail($sformatf("%s: LANE_COUNT reads %0d accepted and %0d refused tags, expected %0d and %0d",
                     name, accepted, refused, planned_accepted, planned_refused));
    if (beam != planned_beam || ready != 1)
      fail($sformatf("%s: LANE_STATUS reads refused beam %0d and ready %0d, expected %0d and 1",
                     name, beam, ready, planned_beam));
    $display("events: %s: LANE_COUNT %0d accepted and %0d refused, LANE_STATUS refused beam %0d and ready %0d",
             name, accepted, refused, beam, ready);

    // outputs before the last tag and from it on
    earlier = compare_span(EVENT_LANE, t, final_edge - 1);
    later   = compare_span(EVENT_LANE, final_edge, final_edge + EVENT_TAIL);
    if (earlier.differ > 0)
      fail($sformatf("%s: %0d of %0d slots before %s differ from the reference model, the first at %s: %h, expected %h",
                     name, earlier.differ, earlier.compared, offset_text(final_edge, t, "t"),
                     offset_text(earlier.first, t, "t"), lane_observed[EVENT_LANE][earlier.first],
                     expected_data[EVENT_LANE][earlier.first]));
    if (later.differ > 0)
      fail($sformatf("%s: %0d of %0d slots from %s on differ from entry %0d's set and %0d of them match entry %0d's set, the first at %s: %h, expected %h",
                     name, later.differ, later.compared, offset_text(final_edge, t, "t"), final_entry, later.kept,
                     kept_entry, offset_text(later.first, t, "t"), lane_observed[EVENT_LANE][later.first],
                     expected_data[EVENT_LANE][later.first]));
    if (earlier.missing + later.missing > 0)
      fail($sformatf("%s: %0d accepted slots never reached the link", name, earlier.missing + later.missing));
    $display("events: %s: %0d slots from t to %s compared with the reference model, %0d differ",
             name, earlier.compared, offset_text(final_edge - 1, t, "t"), earlier.differ);
    $display("events: %s: %0d slots from %s on compared with entry %0d's set, %0d differ",
             name, later.compared, offset_text(final_edge, t, "t"), final_entry, later.differ);
  endtask

  // Offsets up to OFFSET_LIMIT leave the idle half 256 cycles to be ready
  // before the last tag.
  function automatic bit offset_valid(string name, int offset);
    if (offset >= 1 && offset <= OFFSET_LIMIT) return 1;
    fail($sformatf("%s: bench: offset %0d outside 1 to %0d", name, offset, OFFSET_LIMIT));
    return 0;
  endfunction

  // A stray tag of beam 2 at t + offset, while the fetch of entry 1 starts.
  // The search for beam 2 finds entry 2, so entry 3 is fetched, and the tag
  // of beam 3 at t+405 is accepted.
  task automatic test_stray(int offset);
    string name = $sformatf("stray_%0d", offset);
    if (!offset_valid(name, offset)) return;
    run_events(name, $sformatf("stray %0d cycles after the accepted tag", offset), '{0, 0, 0, 0},
               '{'{0, 0, 1}, '{offset, 2, 0}, '{405, 3, 1}},
               '{'{offset + 1, 3}}, 3, 0);
  endtask

  // A second refusal, of beam 0, at offset cycles after a first one of beam
  // 2, while the refetch that the first refusal chose starts. The latest
  // refusal wins, its search finds entry 0, and entry 1 is fetched.
  task automatic test_second(int offset);
    string name = $sformatf("second_%0d", offset);
    if (!offset_valid(name, offset)) return;
    run_events(name, $sformatf("second refusal %0d cycles after the first", offset), '{0, 0, 0, 0},
               '{'{0, 0, 1}, '{LATER_EVENT, 2, 0}, '{LATER_EVENT + offset, 0, 0}, '{LATER_EVENT + 400, 1, 1}},
               '{'{200, 1}, '{LATER_EVENT + offset + 1, 1}}, 1, 0);
  endtask

  // The tag of beam 1 at t+300 starts a blend of step 4, which is done at
  // t+307, the first slot with weight 32. A stray tag of beam 3 follows at
  // offset cycles after it, while the fetch of entry 2 starts. Its search
  // finds entry 3, so entry 0 is fetched, and its tag at t+720 is accepted
  // with a blend of step 8.
  localparam int BLEND_STEP = 4;
  localparam int BLEND_DONE = LATER_EVENT + 32 / BLEND_STEP - 1;

  task automatic test_blend(int offset);
    string name = $sformatf("blend_%0d", offset);
    if (!offset_valid(name, offset)) return;
    run_events(name, $sformatf("blend of step %0d done at t+%0d, stray %0d cycles after it", BLEND_STEP, BLEND_DONE,
                               offset), '{8, BLEND_STEP, 0, 0},
               '{'{0, 0, 1}, '{LATER_EVENT, 1, 1}, '{BLEND_DONE + offset, 3, 0}, '{LATER_EVENT + 420, 0, 1}},
               '{'{200, 1}, '{BLEND_DONE + offset + 1, 0}}, 0, 1);
  endtask

  // ==========================================================================
  // Lane disable
  // ==========================================================================
  // Every lane runs entry 0 (beam L) and entry 1 (beam L+1) from sets 44 to
  // 47, with a sample on every edge. Lanes 0 to 3 stay enabled and are
  // judged by their agents. Lanes 4 to 7 are judged here, with D the first
  // edge that samples their sinL_tready low after the write.
  localparam logic [7:0] KEPT_LANES = 8'h0F;
  localparam int DISABLE_AFTER     = 400;

  task automatic start_all_lanes(int disabled_length);
    reset_all();
    for (int set = 44; set < 48; set++) load_set(set, 16);
    for (int lane = 0; lane < 8; lane++) begin
      u_ring.write_register(schedule_address(lane, 0), make_entry(44 + lane % 2, lane, 0, 0));
      u_ring.write_register(schedule_address(lane, 1), make_entry(46 + lane % 2, (lane + 1) % 8, 0, 1));
    end
    settle_reports();
    restart_dsp();
    for (int lane = 0; lane < 8; lane++) begin
      if (KEPT_LANES[lane]) offer_dwell(lane, lane, DISABLE_AFTER + 1000, 16);
      else begin
        judge_lane(lane, 0, '{'{200, 1}});
        offer_dwell(lane, lane, disabled_length, 16);
      end
    end
    lock_lanes();
    for (int lane = 0; lane < 8; lane++) wait_first_tag(lane);
  endtask

  task automatic wait_ready_fall(int lane);
    for (int cycle = 0; cycle < 2000 && ready_fall[lane] == 0; cycle++) @(negedge clk_dsp);
    if (ready_fall[lane] == 0) fail($sformatf("lane %0d: sin_tready never fell after the disable", lane));
  endtask

  task automatic check_kept_lanes(string name);
    int accepted, refused, beam, ready;
    for (int lane = 0; lane < 8; lane++) begin
      if (!KEPT_LANES[lane]) continue;
      read_lane(lane, accepted, refused, beam, ready);
      if (accepted != lane_accepted[lane] || refused != 0 || ready != 1)
        fail($sformatf("%s: lane %0d reads %0d accepted and %0d refused tags and ready %0d, expected %0d, 0 and 1",
                       name, lane, accepted, refused, ready, lane_accepted[lane]));
    end
    $display("events: %s: lanes 0 to 3 judged by their agents, %0d errors so far", name, error_count);
  endtask

  // Slots accepted at D-2 and before leave with their results, and the slot
  // accepted at D-1 leaves valid with its result or zero.
  task automatic test_disable();
    string       name = "disable";
    longint      fall, slot, last;
    int          accepted, refused, beam, ready;
    span_t       span;
    logic [31:0] seen;

    start_all_lanes(DISABLE_AFTER + 2000);
    wait_dsp_edge(first_tag[4] + DISABLE_AFTER);
    for (int lane = 4; lane < 8; lane++) watch_from[lane] = dsp_edge + 1;
    write_lane_enable(KEPT_LANES);
    for (int lane = 4; lane < 8; lane++) begin
      wait_ready_fall(lane);
      withdraw_lane(lane);
    end
    wait_offers();
    dsp_cycles(100);
    u_ring.expect_register(REG_LANE_ENABLE, {24'b0, KEPT_LANES});

    for (int lane = 4; lane < 8; lane++) begin
      fall = ready_fall[lane];

      // slots up to D-2
      span = compare_span(lane, first_tag[lane], fall - 2);
      if (span.differ > 0) begin
        slot = span.first;
        seen = lane_observed[lane][slot];
        fail($sformatf("%s: lane %0d: slot %s (edge %0d) %s, expected %h; %0d of %0d slots up to D-2 differ",
                       name, lane, offset_text(slot, fall, "D"), slot,
                       seen === 32'h0 ? "leaves as zero" : $sformatf("reads %h", seen),
                       expected_data[lane][slot], span.differ, span.compared));
      end
      if (span.missing > 0) fail($sformatf("%s: lane %0d: %0d accepted slots never reached the link", name, lane, span.missing));

      // slot D-1, and none taken from D on
      slot = fall - 1;
      if (!expected_data[lane].exists(slot) || !lane_observed[lane].exists(slot) || !lane_slot_valid[lane][slot]) begin
        fail($sformatf("%s: lane %0d: no valid slot accepted at D-1 (edge %0d)", name, lane, slot));
      end else begin
        seen = lane_observed[lane][slot];
        if (seen !== 32'h0 && seen !== expected_data[lane][slot])
          fail($sformatf("%s: lane %0d: slot D-1 (edge %0d) reads %h, expected zero or %h",
                         name, lane, slot, seen, expected_data[lane][slot]));
        $display("events: %s: lane %0d, D = edge %0d, slot D-1 leaves %s", name, lane, fall,
                 seen === 32'h0 ? "as zero" : "with its result");
      end
      if (expected_data[lane].last(last) && last >= fall)
        fail($sformatf("%s: lane %0d: a sample was taken at %s (edge %0d)", name, lane, offset_text(last, fall, "D"), last));

      read_lane(lane, accepted, refused, beam, ready);
      if (accepted != 1 || refused != 0 || ready != 0)
        fail($sformatf("%s: lane %0d reads %0d accepted and %0d refused tags and ready %0d, expected 1, 0 and 0",
                       name, lane, accepted, refused, ready));
      $display("events: %s: lane %0d, %0d slots from t = edge %0d to D-2 compared with the reference model, %0d differ",
               name, lane, span.compared, first_tag[lane], span.differ);
    end
    check_kept_lanes(name);
  endtask

  // A tag of the beam that the idle half holds ready, accepted at D-1, is
  // refused and counted, and its slot leaves valid with zero data. The first
  // write disables lane 7 alone, and the second, WRITE_SPACING ring cycles
  // later, lanes 4 to 6. Their fall D is expected a whole number of clk_dsp
  // cycles after lane 7's, the fraction of a cycle deciding which, so lanes
  // 4, 5 and 6 put their tags at three neighbouring edges and one of them
  // lands at D-1.
  localparam int WRITE_SPACING = 30;

  task automatic test_disable_tag();
    string        name = "disable_tag";
    int           packets [2];
    ring_status_t status;
    logic [31:0]  data;
    longint       first_fall, target, slot, fall, hit_lane;
    int           spacing, index, accepted, refused, beam, ready;

    start_all_lanes(DISABLE_AFTER + 3000);
    wait_dsp_edge(first_tag[4] + DISABLE_AFTER);
    u_ring.wait_idle();
    for (int lane = 4; lane < 8; lane++) begin
      watch_from[lane]         = dsp_edge + 1;
      lane_enable_unsure[lane] = 1;
    end
    packets[0] = u_ring.push_packet(NODE_ADDRESS, 1, REG_LANE_ENABLE, {24'b0, KEPT_LANES | 8'h70}, WRITE_SPACING - 8);
    packets[1] = u_ring.push_packet(NODE_ADDRESS, 1, REG_LANE_ENABLE, {24'b0, KEPT_LANES}, 8);

    // tags of entry 1's beam around the expected D-1 of lanes 4 to 6
    wait_ready_fall(7);
    @(negedge clk_dsp);
    first_fall = ready_fall[7];
    spacing    = $rtoi(WRITE_SPACING * RING_PERIOD_NS / period_ns);
    for (int lane = 4; lane < 7; lane++) begin
      target = first_fall + spacing - 6 + lane;
      index  = int'(target - dsp_edge - 1);
      if (index < 1 || index >= lane_offers[lane].size())
        fail($sformatf("%s: bench: lane %0d has no offer for edge %0d", name, lane, target));
      else
        lane_offers[lane][index].user = {1'b1, 3'(lane + 1)};
    end

    foreach (packets[packet]) begin
      u_ring.wait_answer(packets[packet], status, data);
      if (status != RING_DONE) fail($sformatf("%s: bench: write %0d to LANE_ENABLE not done (%s)", name, packet, status.name()));
    end
    for (int lane = 4; lane < 8; lane++) begin
      lane_enabled[lane]       = 0;
      lane_enable_unsure[lane] = 0;
    end
    for (int lane = 4; lane < 8; lane++) begin
      wait_ready_fall(lane);
      withdraw_lane(lane);
    end
    wait_offers();
    dsp_cycles(100);

    // the lane whose tag was taken at D-1
    hit_lane = -1;
    for (int lane = 4; lane < 7; lane++) begin
      fall = ready_fall[lane];
      slot = -1;
      if (taken_user[lane].first(slot)) do begin
        if (slot > first_tag[lane] && taken_user[lane][slot][3]) break;
      end while (taken_user[lane].next(slot));
      if (slot > first_tag[lane] && taken_user[lane][slot][3]) begin
        $display("events: %s: lane %0d, D = edge %0d, tag at %s", name, lane, fall, offset_text(slot, fall, "D"));
        if (slot == fall - 1) hit_lane = lane;
      end else begin
        $display("events: %s: lane %0d, D = edge %0d, tag not taken", name, lane, fall);
      end
    end
    $display("events: %s: lane 7 fell at edge %0d, lanes 4 to 6 expected %0d or %0d cycles later",
             name, first_fall, spacing, spacing + 1);

    if (hit_lane < 0) begin
      fail($sformatf("%s: bench: no tag was taken at D-1", name));
    end else begin
      fall = ready_fall[hit_lane];
      slot = fall - 1;
      if (!lane_observed[hit_lane].exists(slot) || !lane_slot_valid[hit_lane][slot])
        fail($sformatf("%s: lane %0d: the slot of the tag at D-1 did not leave valid", name, hit_lane));
      else if (lane_observed[hit_lane][slot] !== 32'h0)
        fail($sformatf("%s: lane %0d: the slot of the tag at D-1 reads %h, expected zero",
                       name, hit_lane, lane_observed[hit_lane][slot]));
      read_lane(int'(hit_lane), accepted, refused, beam, ready);
      if (accepted != 1 || refused != 1 || beam != hit_lane + 1 || ready != 0)
        fail($sformatf("%s: lane %0d: the tag at D-1 leaves %0d accepted and %0d refused tags, refused beam %0d and ready %0d, expected 1, 1, %0d and 0",
                       name, hit_lane, accepted, refused, beam, ready, hit_lane + 1));
      $display("events: %s: lane %0d, tag of beam %0d at D-1: LANE_COUNT %0d accepted and %0d refused, LANE_STATUS refused beam %0d and ready %0d, slot %s",
               name, hit_lane, hit_lane + 1, accepted, refused, beam, ready,
               lane_observed[hit_lane].exists(slot) && lane_observed[hit_lane][slot] === 32'h0 ? "zero" : "not zero");
    end
    check_kept_lanes(name);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string test;
    int    seed, offset;
    if (!$value$plusargs("test=%s", test)) test = "stray_5";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, clk_dsp period %0.4f ns, %0d taps", test, period_ns, TAPS);
    if (dpd_ref_pkg::worked_value_errors() != 0) fail("reference model fails its worked values");
    watchdog_us = 40;
    if ($sscanf(test, "stray_%d", offset) == 1)       test_stray(offset);
    else if ($sscanf(test, "second_%d", offset) == 1) test_second(offset);
    else if ($sscanf(test, "blend_%d", offset) == 1)  test_blend(offset);
    else if (test == "disable")                       test_disable();
    else if (test == "disable_tag")                   test_disable_tag();
    else fail($sformatf("unknown test %s", test));
    finish_run();
  end

  initial begin
    wait (watchdog_us > 0);
    #(watchdog_us * 1000.0);
    fail("watchdog: the run did not end in time");
    $display("BENCH FAIL");
    $finish;
  end
endmodule
