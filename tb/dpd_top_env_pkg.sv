// ----------------------------------------------------------------------------
// dpd_top_env_pkg.sv : state common to the top-level testbench
// ----------------------------------------------------------------------------
package dpd_top_env_pkg;
  timeunit 1ns;
  timeprecision 1fs;

  // ==========================================================================
  // Ring registers
  // ==========================================================================
  localparam logic [7:0]  NODE_ADDRESS     = 8'h5D;
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_LANE_ENABLE  = 16'h0001;
  localparam logic [15:0] REG_SYSREF_REARM = 16'h0002;
  localparam logic [15:0] REG_PHASE_ERROR  = 16'h0003;
  localparam logic [15:0] REG_PHASE_LOCKED = 16'h0004;
  localparam logic [15:0] REG_TLM_COUNT    = 16'h0005;
  localparam logic [15:0] REG_LANE_COUNT   = 16'h0010;
  localparam logic [15:0] REG_LANE_STATUS  = 16'h0018;
  localparam logic [15:0] REG_SCHEDULE     = 16'h1000;
  localparam logic [15:0] REG_STORE        = 16'h4000;
  localparam logic [31:0] ID_VALUE         = 32'h4450_0001;

  typedef enum int {RING_DONE, RING_REFUSED, RING_LOST} ring_status_t;

  function automatic logic [15:0] schedule_address(int lane, int entry);
    return 16'(REG_SCHEDULE + 16'h100 * lane + entry);
  endfunction

  function automatic logic [15:0] store_address(int set, int entry, int tap);
    return 16'(REG_STORE + 16'h100 * set + 4 * entry + tap);
  endfunction

  // ==========================================================================
  // Error count
  // ==========================================================================
  int unsigned error_count = 0;
  bit          run_ending  = 0;

  // Loop bounds are multiplied by this variable so that the simulator does
  // not unroll long stimulus loops at every call site.
  int unsigned loop_scale = 1;

  function automatic void fail(string text);
    error_count++;
    $error("%0t: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Kernel store mirror
  // ==========================================================================
  logic [27:0] store_field [64][64][4] = '{default: '{default: '{default: '0}}};

  function automatic logic [63:0] make_report(bit op, int set, int entry, int tap,
                                              int value_i, int value_q);
    logic [63:0] report;
    report        = '0;
    report[13:0]  = 14'(value_i);
    report[27:14] = 14'(value_q);
    report[33:28] = 6'(entry);
    report[35:34] = 2'(tap);
    report[41:36] = 6'(set);
    report[42]    = op;
    return report;
  endfunction

  function automatic logic [13:0] saturating_add(logic [13:0] field, logic [13:0] value);
    int sum;
    sum = int'($signed(field)) + int'($signed(value));
    if (sum > 8191) sum = 8191;
    if (sum < -8192) sum = -8192;
    return 14'(sum);
  endfunction

  // Reports are applied in the mirror when the port accepts them; tests wait
  // for the engine to drain before a fetch or a read depends on the result.
  function automatic void apply_report(logic [63:0] report);
    int set, entry, tap;
    set   = int'(report[41:36]);
    entry = int'(report[33:28]);
    tap   = int'(report[35:34]);
    if (report[42]) begin
      store_field[set][entry][tap] = report[27:0];
    end else begin
      store_field[set][entry][tap] = {saturating_add(store_field[set][entry][tap][27:14], report[27:14]),
                                      saturating_add(store_field[set][entry][tap][13:0], report[13:0])};
    end
  endfunction

  function automatic logic [111:0] store_word(int set, int entry);
    logic [111:0] word;
    for (int tap = 0; tap < 4; tap++) word[28*tap +: 28] = store_field[set][entry][tap];
    return word;
  endfunction

  // ==========================================================================
  // Schedule mirror
  // ==========================================================================
  logic [31:0] schedule_word  [8][256] = '{default: '{default: '0}};
  bit          schedule_known [8][256] = '{default: '{default: 0}};

  function automatic logic [31:0] make_entry(int set, int beam, int step, bit last);
    logic [31:0] word;
    word        = '0;
    word[5:0]   = 6'(set);
    word[10:8]  = 3'(beam);
    word[21:16] = 6'(step);
    word[31]    = last;
    return word;
  endfunction

  // ==========================================================================
  // Lane stimulus and expectations
  // ==========================================================================
  typedef struct {
    bit          sample;
    logic [31:0] data;
    logic [3:0]  user;
  } offer_t;

  offer_t      lane_offers [8][$];
  bit          lane_withdrawn      [8] = '{default: 0};

  // set by tests around ring writes whose clk_dsp timing is not known
  bit          lane_enabled        [8] = '{default: 0};
  bit          lane_enable_unsure  [8] = '{default: 0};
  bit          lane_rearm_pending  [8] = '{default: 0};
  bit          lane_rearm_unsure   [8] = '{default: 0};

  // results of the lane predictors
  int          lane_accepted       [8] = '{default: 0};
  int          lane_refused        [8] = '{default: 0};
  int          lane_refused_beam   [8] = '{default: 0};
  bit          lane_phase_error    [8] = '{default: 0};
  longint      lane_transfers      [8] = '{default: 0};
  realtime     lane_first_time     [8] = '{default: 0};
  realtime     lane_last_time      [8] = '{default: 0};
  int          lane_latency        [8] = '{default: 0};
  bit          lane_stalled        [8] = '{default: 0};

  // lanes skip the comparison of results until this many more tags are
  // accepted, and through the blend of the last one
  int          lane_resync         [8] = '{default: 0};

  // lanes that a test judges against each other instead of the predictor,
  // which starts afresh when the test clears them during rst_dsp_n
  bit          lane_unjudged       [8] = '{default: 0};

  // observed results by slot, kept while logging is on
  bit          lane_logging        [8] = '{default: 0};
  logic [31:0] lane_observed       [8][longint];
  bit          lane_slot_valid     [8][longint];
  longint      lane_tag_slots      [8][$];

  // ==========================================================================
  // Sample generation
  // ==========================================================================
  function automatic logic [31:0] sample_for_entry(int entry);
    logic signed [15:0] xi, xq;
    longint low, high, power, rest;
    int magnitude_q, magnitude_i;
    if (entry == 63 && $urandom_range(7) == 0) return {16'sh8000, 16'sh8000};
    low  = longint'(entry) << 24;
    high = (entry == 63) ? 64'd2147483647 : ((longint'(entry) + 1) << 24) - 1;
    for (int attempt = 0; attempt < 64 * loop_scale; attempt++) begin
      power       = low + longint'($urandom_range(32'(high - low)));
      magnitude_q = int'($urandom_range(32'($rtoi($sqrt(real'(power))))));
      if (magnitude_q > 32767) magnitude_q = 32767;
      rest        = power - longint'(magnitude_q) * longint'(magnitude_q);
      if (rest < 0) rest = 0;
      magnitude_i = $rtoi($sqrt(real'(rest)));
      if (magnitude_i > 32767) magnitude_i = 32767;
      xi = 16'(magnitude_i);
      xq = 16'(magnitude_q);
      if ($urandom_range(1)) xi = -xi;
      if ($urandom_range(1)) xq = -xq;
      if (dpd_ref_pkg::envelope_index(xi, xq) == entry) return {xq, xi};
    end
    return (entry == 63) ? {16'sh8000, 16'sh8000} : 32'h0;
  endfunction

  function automatic logic [31:0] sample_below(int entries);
    return sample_for_entry(int'($urandom_range(32'(entries - 1))));
  endfunction

  function automatic void offer_sample(int lane, logic [31:0] data, logic [3:0] user);
    offer_t offer;
    offer.sample = 1;
    offer.data   = data;
    offer.user   = user;
    lane_offers[lane].push_back(offer);
  endfunction

  function automatic void offer_gap(int lane, int cycles);
    offer_t offer;
    offer.sample = 0;
    offer.data   = '0;
    offer.user   = '0;
    for (int cycle = 0; cycle < cycles * loop_scale; cycle++) lane_offers[lane].push_back(offer);
  endfunction

  // A dwell opens with a tag and holds length samples drawn from the first
  // entries of the table (zero samples when entries is 0); gap_every puts a
  // one-cycle gap in tvalid after every so many samples.
  function automatic void offer_dwell(int lane, int beam, int length, int entries,
                                      int gap_every = 0);
    for (int n = 0; n < length * loop_scale; n++) begin
      if (gap_every > 0 && n > 0 && n % gap_every == 0) offer_gap(lane, 1);
      offer_sample(lane, entries > 0 ? sample_below(entries) : 32'h0, n == 0 ? {1'b1, 3'(beam)} : 4'h0);
    end
  endfunction

  // A dwell of samples on both sides of the envelope boundaries, turned
  // through all four quadrants, starting beside boundary first + 1.
  function automatic void offer_boundary_dwell(int lane, int beam, int length, int first);
    logic [31:0]        sample;
    logic signed [15:0] part_i;
    logic signed [15:0] part_q;
    for (int n = 0; n < length * loop_scale; n++) begin
      sample = dpd_ref_pkg::boundary_samples[1 + (first + n / 2) % 63][n % 2];
      part_i = sample[15:0];
      part_q = sample[31:16];
      if ((n / 2) % 2 == 1) part_i = -part_i;
      if ((n / 4) % 2 == 1) part_q = -part_q;
      if ((n / 8) % 2 == 1) {part_i, part_q} = {part_q, part_i};
      offer_sample(lane, {part_q, part_i}, n == 0 ? {1'b1, 3'(beam)} : 4'h0);
    end
  endfunction

  // Offers not yet taken are dropped; the one on the port stays there until
  // its edge has passed.
  function automatic void withdraw_lane(int lane);
    lane_offers[lane].delete();
    lane_withdrawn[lane] = 1;
  endfunction

  function automatic bit offers_empty();
    for (int lane = 0; lane < 8; lane++) if (lane_offers[lane].size() != 0) return 0;
    return 1;
  endfunction

endpackage
