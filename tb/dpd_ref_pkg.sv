// ----------------------------------------------------------------------------
// dpd_ref_pkg.sv : bit-exact reference model for the benches
// ----------------------------------------------------------------------------
package dpd_ref_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int TAPS           = dpd_pkg::TAPS;
  localparam int STORE_TAPS     = 4;
  localparam int ENTRIES        = 64;
  localparam int FULL_WEIGHT    = 32;
  localparam int SCHEDULE_SIZE  = 256;
  localparam int SEARCH_DEPTH   = 32;
  localparam int FIRST_LATENCY  = 15;
  localparam int SECOND_LATENCY = 14;
  localparam int REARM_DRAIN    = 20;

  // clk_link rises at s + offset + 2k, s being the edge that samples SYSREF
  localparam int LANE_LINK_OFFSET = 5;
  localparam int TOP_LINK_OFFSET  = 8;

  typedef logic [27:0] gain_t;
  typedef gain_t       gain_set_t [STORE_TAPS][ENTRIES];

  typedef struct packed {
    logic       tag;
    logic       accepted;
    logic       refused;
    logic [2:0] beam;
  } tag_result_t;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // envelope index of one sample
  function automatic logic [5:0] envelope_index(logic signed [15:0] i, logic signed [15:0] q);
    longint      wide_i;
    longint      wide_q;
    logic [63:0] power;
    wide_i = i;
    wide_q = q;
    power  = wide_i * wide_i + wide_q * wide_q;
    if (power[31] || power[30]) return 6'd63;
    return power[29:24];
  endfunction

  // signed part of a gain word, 0 is I and 1 is Q
  function automatic longint gain_part(gain_t gain, int part);
    logic signed [13:0] value;
    value = (part == 0) ? gain[13:0] : gain[27:14];
    return value;
  endfunction

  function automatic gain_t gain_word(longint gain_i, longint gain_q);
    gain_t gain;
    gain[13:0]  = gain_i[13:0];
    gain[27:14] = gain_q[13:0];
    return gain;
  endfunction

  // weight of slot n+k after a flip at slot n
  function automatic int blend_weight(int k, int step);
    int weight;
    if (step == 0) return FULL_WEIGHT;
    weight = (k + 1) * step;
    return (weight > FULL_WEIGHT) ? FULL_WEIGHT : weight;
  endfunction

  // Weight 32 returns the new word as it is, so an unwritten old half
  // cannot leak into the result of a flip from an invalid half.
  function automatic gain_t blend_gain(gain_t old_gain, gain_t new_gain, int weight);
    longint blended [2];
    if (weight >= FULL_WEIGHT) return new_gain;
    for (int part = 0; part < 2; part++) begin
      longint old_part;
      longint new_part;
      old_part      = gain_part(old_gain, part);
      new_part      = gain_part(new_gain, part);
      blended[part] = old_part + (((new_part - old_part) * weight) >>> 5);
    end
    return gain_word(blended[0], blended[1]);
  endfunction

  function automatic logic [15:0] round_part(longint sum);
    longint value;
    value = (sum + 2048) >>> 12;
    if (value > 32767)  value = 32767;
    if (value < -32768) value = -32768;
    return value[15:0];
  endfunction

  // output sample, I in bits 15:0 and Q in bits 31:16
  function automatic logic [31:0] round_saturate(longint sum_i, longint sum_q);
    return {round_part(sum_q), round_part(sum_i)};
  endfunction

  // complex product of a sample and a gain, added to the sums
  function automatic void multiply_add(logic [31:0] sample, gain_t gain, ref longint sum_i, ref longint sum_q);
    longint sample_i;
    longint sample_q;
    longint gain_i;
    longint gain_q;
    sample_i = longint'(signed'(sample[15:0]));
    sample_q = longint'(signed'(sample[31:16]));
    gain_i   = gain_part(gain, 0);
    gain_q   = gain_part(gain, 1);
    sum_i   += sample_i * gain_i - sample_q * gain_q;
    sum_q   += sample_i * gain_q + sample_q * gain_i;
  endfunction

  // link word from the first and second slot of a pair
  function automatic logic [63:0] link_word(logic [31:0] first, logic [31:0] second);
    return {second, first};
  endfunction

  // ==========================================================================
  // Samples beside the envelope boundaries
  // ==========================================================================
  // Element [e][0] has the largest power below e << 24 and element [e][1]
  // the smallest at or above it, so an index off by a carry shows at once.
  logic [31:0] boundary_samples [ENTRIES][2];

  // returns the number of samples that miss their side
  function automatic int find_boundary_samples();
    int errors;
    errors = 0;
    for (int entry = 1; entry < ENTRIES; entry++) begin
      for (int side = 0; side < 2; side++) begin
        longint target;
        longint best_gap;
        longint value_i;
        longint value_q;
        longint rest;
        longint gap;
        target   = longint'(entry) << 24;
        best_gap = longint'(1) << 40;
        value_i  = longint'($sqrt(real'(target) / 2.0));
        while (value_i * value_i < target && value_i <= 32767 && best_gap > 2) begin
          rest    = target - value_i * value_i - ((side == 0) ? 1 : 0);
          value_q = longint'($floor($sqrt(real'(rest))));
          while (value_q * value_q > rest) value_q--;
          while ((value_q + 1) * (value_q + 1) <= rest) value_q++;
          if (side == 1 && value_q * value_q < rest) value_q++;
          gap = (side == 0) ? target - (value_i * value_i + value_q * value_q)
                            : value_i * value_i + value_q * value_q - target;
          if (value_q <= 32767 && gap < best_gap) begin
            best_gap = gap;
            boundary_samples[entry][side] = {value_q[15:0], value_i[15:0]};
          end
          value_i++;
        end
        if (envelope_index(boundary_samples[entry][side][15:0], boundary_samples[entry][side][31:16])
            != 6'(entry - 1 + side))
          errors++;
      end
    end
    boundary_samples[0][0] = '0;
    boundary_samples[0][1] = '0;
    return errors;
  endfunction

  // ==========================================================================
  // Worked values
  // ==========================================================================

  // worked values, checked at the start of every run
  function automatic int worked_value_errors();
    int errors;
    errors = 0;
    if (envelope_index(16'sd0, 16'sd0)           != 6'd0)  errors++;
    if (envelope_index(16'sd4096, 16'sd0)        != 6'd1)  errors++;
    if (envelope_index(16'sd16384, 16'sd0)       != 6'd16) errors++;
    if (envelope_index(16'sd23170, 16'sd23170)   != 6'd63) errors++;
    if (envelope_index(16'sd32767, 16'sd0)       != 6'd63) errors++;
    if (envelope_index(16'sd23169, 16'sd0)       != 6'd31) errors++;
    if (envelope_index(-16'sd32768, -16'sd32768) != 6'd63) errors++;
    if (blend_weight(10, 3)                      != 32)    errors++;
    if (blend_weight(9, 3)                       != 30)    errors++;
    if (blend_weight(0, 0)                       != 32)    errors++;
    if (round_saturate(64'sd2047, -64'sd2049)    != 32'hffff_0000) errors++;
    if (round_saturate(64'sd1 << 40, -(64'sd1 << 40)) != 32'h8000_7fff) errors++;
    return errors;
  endfunction

  // ==========================================================================
  // Telemetry and kernel store
  // ==========================================================================

  function automatic longint saturate14(longint value);
    if (value > 8191)  return 8191;
    if (value < -8192) return -8192;
    return value;
  endfunction

  // one report applied to one 28-bit gain field
  function automatic gain_t report_apply(gain_t field, logic [63:0] report);
    gain_t value;
    value = report[27:0];
    if (report[42]) return value;
    return gain_word(saturate14(gain_part(field, 0) + gain_part(value, 0)),
                     saturate14(gain_part(field, 1) + gain_part(value, 1)));
  endfunction

  // one report applied to a whole 112-bit store entry
  function automatic logic [111:0] report_apply_entry(logic [111:0] entry, logic [63:0] report);
    int tap;
    tap = report[35:34];
    entry[28*tap +: 28] = report_apply(entry[28*tap +: 28], report);
    return entry;
  endfunction

  function automatic int report_entry(logic [63:0] report);
    return report[33:28];
  endfunction

  function automatic int report_set(logic [63:0] report);
    return report[41:36];
  endfunction

  function automatic int store_bank(int entry);
    return entry % 16;
  endfunction

  function automatic int store_row(int set, int entry);
    return 4 * set + entry / 16;
  endfunction

  // ==========================================================================
  // Lane kernel switching and datapath
  // ==========================================================================

  // Drive one lane per clk_dsp edge:
  //   start_fetch   at the kctl_load edge
  //   write_beat    at each fch_valid edge; the 64th beat completes the fetch
  //   load_idle     a whole fetch at once, for benches without a fetch bus
  //   push_slot     once per edge, empty slots included; decides the tag itself
  //   reset         at each edge that samples rst_dsp_n low
  //   disable_lane  at the first edge that samples kctl_enable low
  class lane_model;

    // kernel halves
    gain_t       halves [2][STORE_TAPS][ENTRIES];
    bit          half_valid [2];
    int          live;
    logic [2:0]  idle_beam;
    logic [5:0]  idle_step;
    bit          ready;

    // fetch in progress
    bit          fetch_running;
    bit          fetch_refused;
    int          beats;

    // blend
    bit          blending;
    int          blend_slot;
    int          blend_step;
    int          weight;

    // tap delay line, element 0 is the newest slot
    bit          line_valid [TAPS];
    logic [31:0] line_sample [TAPS];
    logic [5:0]  line_index [TAPS];

    // events
    tag_result_t last_tag;
    int          accepted_count;
    int          refused_count;
    int          blend_done_count;
    logic [2:0]  refused_beams [$];
    bit          index_read [ENTRIES];

    function new();
      for (int half = 0; half < 2; half++)
        for (int tap = 0; tap < STORE_TAPS; tap++)
          for (int entry = 0; entry < ENTRIES; entry++)
            halves[half][tap][entry] = '0;
      live      = 0;
      idle_beam = '0;
      idle_step = '0;
      clear_events();
      reset();
    endfunction

    // rst_dsp_n sampled low
    function void reset();
      half_valid[0] = 0;
      half_valid[1] = 0;
      ready         = 0;
      fetch_running = 0;
      fetch_refused = 0;
      beats         = 0;
      blending      = 0;
      blend_slot    = 0;
      blend_step    = 0;
      weight        = FULL_WEIGHT;
      last_tag      = '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        line_valid[tap]  = 0;
        line_sample[tap] = '0;
        line_index[tap]  = '0;
      end
    endfunction

    function void clear_events();
      accepted_count   = 0;
      refused_count    = 0;
      blend_done_count = 0;
      refused_beams.delete();
      clear_indices();
    endfunction

    function void clear_indices();
      for (int entry = 0; entry < ENTRIES; entry++) index_read[entry] = 0;
    endfunction

    // kst_free
    function bit free();
      return !fetch_running && !ready && !blending;
    endfunction

    // A fetch that runs across the disable completes but leaves the idle
    // half not ready, because the sequencer restarts from entry 0.
    function void disable_lane();
      half_valid[0] = 0;
      half_valid[1] = 0;
      ready         = 0;
      if (fetch_running) fetch_refused = 1;
    endfunction

    function bit live_valid();
      return half_valid[live];
    endfunction

    // kctl_load with kctl_beam and kctl_step
    function void start_fetch(logic [2:0] beam, logic [5:0] step);
      fetch_running         = 1;
      fetch_refused         = 0;
      beats                 = 0;
      half_valid[1 - live]  = 0;
      ready                 = 0;
      idle_beam             = beam;
      idle_step             = step;
    endfunction

    // one fetch beat, tap t in bits 28t+27:28t
    function void write_beat(logic [5:0] entry, logic [28*STORE_TAPS-1:0] data);
      for (int tap = 0; tap < TAPS; tap++) halves[1 - live][tap][entry] = data[28*tap +: 28];
      beats++;
      if (beats == ENTRIES) complete_fetch();
    endfunction

    function void complete_fetch();
      fetch_running        = 0;
      half_valid[1 - live] = 1;
      ready                = !fetch_refused;
    endfunction

    function void load_idle(const ref gain_set_t gains, input logic [2:0] beam, input logic [5:0] step);
      start_fetch(beam, step);
      for (int tap = 0; tap < STORE_TAPS; tap++)
        for (int entry = 0; entry < ENTRIES; entry++)
          halves[1 - live][tap][entry] = gains[tap][entry];
      complete_fetch();
    endfunction

    // tag decision, called by push_slot
    function tag_result_t tag(logic [2:0] beam);
      tag_result_t result;
      bit          old_valid;
      result.tag    = 1;
      result.beam   = beam;
      if (ready && !blending && beam == idle_beam) begin
        old_valid       = half_valid[live];
        live            = 1 - live;
        ready           = 0;
        blending        = 1;
        blend_slot      = 0;
        blend_step      = old_valid ? int'(idle_step) : 0;
        result.accepted = 1;
        result.refused  = 0;
        accepted_count++;
      end else begin
        ready = 0;
        if (fetch_running) fetch_refused = 1;
        result.accepted = 0;
        result.refused  = 1;
        refused_count++;
        refused_beams.push_back(beam);
      end
      return result;
    endfunction

    // one clk_dsp slot, returns {valid, y}
    function logic [32:0] push_slot(bit valid, logic [31:0] sample, bit dwell_start, logic [2:0] beam);
      longint      sum_i;
      longint      sum_q;
      logic [31:0] result;
      gain_t       gain;

      // tag and weight
      last_tag = '0;
      if (valid && dwell_start) last_tag = tag(beam);
      weight = blending ? blend_weight(blend_slot, blend_step) : FULL_WEIGHT;

      // delay line
      for (int tap = TAPS - 1; tap > 0; tap--) begin
        line_valid[tap]  = line_valid[tap - 1];
        line_sample[tap] = line_sample[tap - 1];
        line_index[tap]  = line_index[tap - 1];
      end
      line_valid[0]  = valid;
      line_sample[0] = valid ? sample : '0;
      line_index[0]  = envelope_index(line_sample[0][15:0], line_sample[0][31:16]);

      // taps
      sum_i  = 0;
      sum_q  = 0;
      result = '0;
      if (valid && half_valid[live]) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (line_valid[tap]) begin
            gain = blend_gain(halves[1 - live][tap][line_index[tap]],
                              halves[live][tap][line_index[tap]], weight);
            multiply_add(line_sample[tap], gain, sum_i, sum_q);
            index_read[line_index[tap]] = 1;
          end
        end
        result = round_saturate(sum_i, sum_q);
      end

      // blend progress
      if (blending) begin
        if (weight == FULL_WEIGHT) begin
          blending = 0;
          blend_done_count++;
        end else begin
          blend_slot++;
        end
      end

      return {valid, result};
    endfunction

    function int indices_read();
      int count;
      count = 0;
      for (int entry = 0; entry < ENTRIES; entry++) count += index_read[entry];
      return count;
    endfunction

  endclass

  // ==========================================================================
  // Link pairing
  // ==========================================================================

  // record    the result of the slot at each edge
  // flush     at each edge that samples rst_dsp_n low
  // word      {valid, data} launched by clk_link at edge e
  class link_model;

    logic [32:0] results [longint];

    function void record(longint edge_index, logic [32:0] result);
      results[edge_index] = result;
    endfunction

    function void flush();
      results.delete();
    endfunction

    function logic [32:0] slot(longint edge_index);
      if (results.exists(edge_index)) return results[edge_index];
      return '0;
    endfunction

    function logic [64:0] word(longint edge_index);
      logic [32:0] first;
      logic [32:0] second;
      longint      oldest;
      first  = slot(edge_index - FIRST_LATENCY);
      second = slot(edge_index - SECOND_LATENCY);

      // slots already sent
      while (results.first(oldest) && oldest < edge_index - FIRST_LATENCY)
        results.delete(oldest);

      return {first[32] | second[32], link_word(first[31:0], second[31:0])};
    endfunction

  endclass

  // ==========================================================================
  // SYSREF phase
  // ==========================================================================

  // sample    the SYSREF input at each edge, returns 1 when the phase is set
  // rearm     at the edge that samples kctl_rearm (or the SYSREF_REARM write)
  // link_edge whether clk_link must rise at an edge, once the phase is taken
  class phase_model;

    int     offset;
    bit     previous;
    bit     armed;
    bit     locked;
    longint phase_edge;
    longint rearm_edge;
    int     phase_errors;

    function new(int link_offset = LANE_LINK_OFFSET);
      offset       = link_offset;
      phase_errors = 0;
      reset();
    endfunction

    function void reset();
      previous   = 1;
      armed      = 1;
      locked     = 0;
      phase_edge = -1;
      rearm_edge = -1;
    endfunction

    function void rearm(longint edge_index);
      armed      = 0;
      locked     = 0;
      rearm_edge = edge_index;
    endfunction

    function bit sample(longint edge_index, bit sysref);
      bit rising;
      rising   = sysref && !previous;
      previous = sysref;
      if (!armed && edge_index > rearm_edge + REARM_DRAIN) armed = 1;
      if (!rising) return 0;
      if (armed && !locked) begin
        locked     = 1;
        phase_edge = edge_index;
        return 1;
      end
      if (locked && ((edge_index - phase_edge) % 2 != 0)) phase_errors++;
      return 0;
    endfunction

    // first edge of the new phase
    function longint first_link_edge();
      return phase_edge + offset;
    endfunction

    function bit link_edge(longint edge_index);
      return locked && edge_index >= phase_edge + offset && ((edge_index - phase_edge - offset) % 2 == 0);
    endfunction

  endclass

  // ==========================================================================
  // Dwell-schedule sequencer
  // ==========================================================================

  // write     a schedule entry (set 5:0, beam 10:8, step 21:16, last 31)
  // reset     after reset or a lane enable; the next fetch is entry 0
  // accepted  the set of the last fetch was accepted
  // refused   a tag of beam b was refused
  // choose    entry of the next fetch, which then counts as fetched
  class sequencer_model;

    logic [31:0] schedule [SCHEDULE_SIZE];
    int          last_fetched;
    int          mode;
    logic [2:0]  refused_beam;

    localparam int FROM_START  = 0;
    localparam int FOLLOW      = 1;
    localparam int RESYNC      = 2;

    function new();
      for (int entry = 0; entry < SCHEDULE_SIZE; entry++) schedule[entry] = '0;
      reset();
    endfunction

    function void reset();
      last_fetched = 0;
      mode         = FROM_START;
      refused_beam = '0;
    endfunction

    function void write(int entry, logic [31:0] word);
      schedule[entry] = word;
    endfunction

    function logic [5:0] entry_set(int entry);
      return schedule[entry][5:0];
    endfunction

    function logic [2:0] entry_beam(int entry);
      return schedule[entry][10:8];
    endfunction

    function logic [5:0] entry_step(int entry);
      return schedule[entry][21:16];
    endfunction

    function bit entry_last(int entry);
      return schedule[entry][31];
    endfunction

    function int next_entry(int entry);
      if (entry_last(entry)) return 0;
      return (entry + 1) % SCHEDULE_SIZE;
    endfunction

    function void accepted();
      mode = FOLLOW;
    endfunction

    function void refused(logic [2:0] beam);
      mode         = RESYNC;
      refused_beam = beam;
    endfunction

    function int choose();
      int entry;
      int scan;
      case (mode)
        FROM_START: entry = 0;
        FOLLOW:     entry = next_entry(last_fetched);
        default: begin
          entry = last_fetched;
          scan  = last_fetched;
          for (int step = 0; step < SEARCH_DEPTH; step++) begin
            scan = next_entry(scan);
            if (entry_beam(scan) == refused_beam) begin
              entry = next_entry(scan);
              break;
            end
          end
        end
      endcase
      last_fetched = entry;
      mode         = FOLLOW;
      return entry;
    endfunction

  endclass

endpackage
