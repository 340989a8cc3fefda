// ----------------------------------------------------------------------------
// dpd_top_tb.sv : self-checking testbench of dpd_top
// ----------------------------------------------------------------------------
module dpd_top_tb;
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
  // The start offsets keep the edges of different clocks from ever falling
  // on the same femtosecond.
  real  period_ns;
  logic clk_dsp  = 0;
  logic clk_tlm  = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;
  bit   dsp_running  = 1;
  bit   tlm_running  = 1;
  bit   ring_running = 1;

  // level at which a stopped clock rests
  bit   clocks_rest  = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7092;
    forever begin
      #(period_ns / 2);
      if (dsp_running || clk_dsp != clocks_rest) clk_dsp = ~clk_dsp;
    end
  end

  initial begin
    #0.3331;
    forever begin
      #(TLM_PERIOD_NS / 2);
      if (tlm_running || clk_tlm != clocks_rest) clk_tlm = ~clk_tlm;
    end
  end

  initial begin
    #1.77715;
    forever begin
      #(RING_PERIOD_NS / 2);
      if (ring_running || clk_ring != clocks_rest) clk_ring = ~clk_ring;
    end
  end

  initial begin
    #3.210025;
    forever #(SCAN_PERIOD_NS / 2) clk_scan = ~clk_scan;
  end

  longint dsp_edge = 0;
  always @(posedge clk_dsp) dsp_edge++;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        rst_dsp_n  = 0;
  logic        rst_tlm_n  = 0;
  logic        rst_ring_n = 0;
  logic        sysref     = 0;
  logic        scan_mode  = 0;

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
    .scan_mode     (scan_mode),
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

  // In shift mode the ring and telemetry agents follow clk_scan, as every
  // domain of the design does.
  wire ring_agent_clock = scan_mode ? clk_scan : clk_ring;
  wire tlm_agent_clock  = scan_mode ? clk_scan : clk_tlm;

  dpd_top_ring_agent u_ring (
    .clk_ring      (ring_agent_clock),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  dpd_top_tlm_agent u_tlm (
    .clk_tlm   (tlm_agent_clock),
    .rst_tlm_n (rst_tlm_n),
    .rst_dsp_n (rst_dsp_n),
    .tlm_tvalid(tlm_tvalid),
    .tlm_tready(tlm_tready),
    .tlm_tdata (tlm_tdata)
  );

  // ==========================================================================
  // Common tasks
  // ==========================================================================
  typedef struct {
    int lane;
    int entry;
    int set;
    int beam;
    int step;
    bit last;
  } schedule_row_t;

  typedef struct {
    int lane;
    int beam;
    int length;
    int gap_every;
    int gap_before;
  } dwell_row_t;

  longint dsp_release_edge = 0;
  real    watchdog_us = 0;

  task automatic dsp_cycles(int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic tlm_cycles(int count);
    repeat (count) @(negedge clk_tlm);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // returns at the falling edge after rising edge number target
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

  // Every reset starts low at time 0 and is held for ten ring cycles, more
  // than the minimum of each domain.
  task automatic reset_all();
    rst_dsp_n  = 0;
    rst_tlm_n  = 0;
    rst_ring_n = 0;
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

  // The rising edge is the first edge that samples the pulse high.
  task automatic pulse_sysref_at(longint target);
    wait_dsp_edge(target - 1);
    sysref = 1;
    dsp_cycles(4);
    sysref = 0;
  endtask

  // A lane's first fetch after reset is certain 100 cycles after release,
  // so its first tag, 10 cycles after SYSREF, is accepted.
  task automatic lock_lanes(output longint origin);
    origin = dsp_release_edge + 150;
    pulse_sysref_at(origin);
  endtask

  // next edge after now at an even (parity 0) or odd distance from origin
  function automatic longint edge_with_parity(longint origin, longint after, int parity);
    longint target;
    target = after;
    if (((target - origin) % 2) != parity) target++;
    return target;
  endfunction

  task automatic wait_offers();
    while (!offers_empty()) @(negedge clk_dsp);
    dsp_cycles(40);
  endtask

  task automatic finish_run();
    run_ending = 1;
    dsp_cycles(4);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Kernel sets, schedules and dwells
  // ==========================================================================
  // Style 0 is near unity on tap 0 with small later taps; style 1 spans the
  // whole 14-bit range, so sums saturate.
  function automatic void load_set(int set, int entries, int style);
    int value_i, value_q;
    for (int entry = 0; entry < entries * loop_scale; entry++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (style == 0) begin
          value_i = (tap == 0 ? 4096 : 0) + int'($urandom_range(1200)) - 600;
          value_q = int'($urandom_range(1200)) - 600;
        end else begin
          value_i = int'($urandom_range(16383)) - 8192;
          value_q = int'($urandom_range(16383)) - 8192;
        end
        u_tlm.send(make_report(1, set, entry, tap, value_i, value_q));
      end
    end
  endfunction

  // The update engine takes well under 300 cycles to empty its FIFO.
  task automatic settle_reports();
    u_tlm.wait_idle();
    dsp_cycles(300);
  endtask

  task automatic write_schedules(schedule_row_t rows [$]);
    foreach (rows[row])
      u_ring.write_register(schedule_address(rows[row].lane, rows[row].entry),
                            make_entry(rows[row].set, rows[row].beam, rows[row].step, rows[row].last));
  endtask

  function automatic void offer_dwells(dwell_row_t rows [$], int entries);
    foreach (rows[row]) begin
      if (rows[row].gap_before > 0) offer_gap(rows[row].lane, rows[row].gap_before);
      offer_dwell(rows[row].lane, rows[row].beam, rows[row].length, entries, rows[row].gap_every);
    end
  endfunction

  task automatic check_lane_registers();
    for (int lane = 0; lane < 8; lane++) begin
      u_ring.expect_register(16'(REG_LANE_COUNT + lane),
                             {16'(lane_refused[lane]), 16'(lane_accepted[lane])});
      lane_accepted[lane] = 0;
      lane_refused[lane]  = 0;
      u_ring.expect_register(16'(REG_LANE_STATUS + lane),
                             {23'b0, 1'b1, 5'b0, 3'(lane_refused_beam[lane])}, 32'h0000_0107);
    end
  endtask

  task automatic check_lane_ready(logic [7:0] bits);
    for (int lane = 0; lane < 8; lane++)
      u_ring.expect_register(16'(REG_LANE_STATUS + lane), {23'b0, bits[lane], 8'b0}, 32'h0000_0100);
  endtask

  // Packets go out back to back and are answered in turn. A refused write
  // is made again on its own.
  task automatic write_words(logic [15:0] addresses [$], logic [31:0] words [$]);
    int           packets [$];
    ring_status_t status;
    logic [31:0]  data;
    foreach (addresses[index])
      packets.push_back(u_ring.push_packet(NODE_ADDRESS, 1, addresses[index], words[index], 0));
    foreach (packets[index]) begin
      u_ring.wait_answer(packets[index], status, data);
      if (status != RING_DONE) begin
        u_ring.write_register(addresses[index], words[index]);
      end else if (addresses[index] >= REG_SCHEDULE && addresses[index] < REG_STORE) begin
        schedule_word[(addresses[index] - REG_SCHEDULE) >> 8][addresses[index][7:0]]  = words[index];
        schedule_known[(addresses[index] - REG_SCHEDULE) >> 8][addresses[index][7:0]] = 1;
      end
    end
  endtask

  task automatic expect_words(logic [15:0] addresses [$], logic [31:0] words [$]);
    int           packets [$];
    ring_status_t status;
    logic [31:0]  data;
    foreach (addresses[index])
      packets.push_back(u_ring.push_packet(NODE_ADDRESS, 0, addresses[index], $urandom, 0));
    foreach (packets[index]) begin
      u_ring.wait_answer(packets[index], status, data);
      if (status != RING_DONE) u_ring.read_register(addresses[index], data);
      if (data !== words[index])
        fail($sformatf("ring: register %h reads %h, expected %h", addresses[index], data, words[index]));
    end
  endtask

  task automatic check_store(int set, int entry, int tap);
    u_ring.expect_register(store_address(set, entry, tap), {4'b0, store_field[set][entry][tap]});
  endtask

  task automatic check_phase_errors();
    logic [31:0] expected;
    expected = '0;
    for (int lane = 0; lane < 8; lane++) expected[lane] = lane_phase_error[lane];
    u_ring.expect_register(REG_PHASE_ERROR, expected);
  endtask

  task automatic clear_phase_errors(logic [7:0] bits);
    u_ring.write_register(REG_PHASE_ERROR, {24'b0, bits});
    for (int lane = 0; lane < 8; lane++) if (bits[lane]) lane_phase_error[lane] = 0;
  endtask

  task automatic write_lane_enable(logic [7:0] bits);
    for (int lane = 0; lane < 8; lane++) lane_enable_unsure[lane] = lane_enabled[lane] != bits[lane];
    u_ring.write_register(REG_LANE_ENABLE, {24'b0, bits});
    for (int lane = 0; lane < 8; lane++) begin
      lane_enabled[lane]       = bits[lane];
      lane_enable_unsure[lane] = 0;
    end
  endtask

  task automatic rearm_lane(int lane);
    lane_rearm_unsure[lane] = 1;
    u_ring.write_register(REG_SYSREF_REARM, 32'(1) << lane);
    lane_rearm_pending[lane] = 1;
    lane_rearm_unsure[lane]  = 0;
  endtask

  // ==========================================================================
  // Reports whose outcome a reset decides
  // ==========================================================================
  // Report j of a burst adds 1 to I and 2^j to Q, so a field that took n
  // reports once each and in order reads I = n and Q = 2^n - 1.
  function automatic void send_burst(int set, int entry, int count);
    for (int report = 0; report < count; report++)
      u_tlm.send(make_report(0, set, entry, 0, 1, 1 << report), 0);
  endfunction

  task automatic check_burst(int set, int entry, int accepted, int extra_i);
    logic [31:0] data;
    int value_i, value_q, count;
    u_ring.read_register(store_address(set, entry, 0), data);
    value_i = int'($signed(data[13:0]));
    value_q = int'($signed(data[27:14]));
    count   = value_i - extra_i;
    if (count < 0 || count > accepted || value_q != (1 << count) - 1)
      fail($sformatf("field %0d/%0d/0 reads I %0d Q %0d after %0d accepted reports and %0d more",
                     set, entry, value_i, value_q, accepted, extra_i));
  endtask

  task automatic wait_accepted(int count);
    for (int cycle = 0; cycle < 400; cycle++) begin
      if (u_tlm.accepted >= count) return;
      @(posedge clk_tlm);
    end
    fail($sformatf("telemetry: %0d reports accepted, %0d expected", u_tlm.accepted, count));
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  // All eight lanes under sustained traffic, every tag accepted, over full
  // tables; the lowest rate of accepted samples is the throughput figure.
  task automatic test_workload();
    int            steps [8] = '{0, 1, 3, 7, 16, 32, 40, 5};
    schedule_row_t schedule [$];
    dwell_row_t    dwells [$];
    longint        origin;
    realtime       window;
    real           rate, slowest;

    reset_all();
    for (int set = 0; set < 4; set++) load_set(set, 64, set % 2);
    for (int lane = 0; lane < 8; lane++)
      for (int entry = 0; entry < 4; entry++)
        schedule.push_back('{lane, entry, (lane + entry) % 4, (lane + 3 * entry) % 8,
                             steps[(lane + entry) % 8], entry == 3});
    write_schedules(schedule);
    settle_reports();
    restart_dsp();

    for (int lane = 0; lane < 8; lane++)
      for (int dwell = 0; dwell < 10; dwell++)
        dwells.push_back('{lane, (lane + 3 * (dwell % 4)) % 8, 128 + int'($urandom_range(192)), 0, 0});
    offer_dwells(dwells, 64);
    lock_lanes(origin);

    // even SYSREF pulses are only compared; reports to unused sets keep the
    // update engine busy beside the fetches
    fork
      for (int pulse = 1; pulse <= 8; pulse++) pulse_sysref_at(origin + 256 * pulse);
      for (int report = 0; report < 200; report++) begin
        u_tlm.send(make_report(1'($urandom_range(1)), 60 + int'($urandom_range(3)),
                               int'($urandom_range(63)), int'($urandom_range(3)),
                               int'($urandom_range(16383)) - 8192, int'($urandom_range(16383)) - 8192), 0);
        tlm_cycles(3);
      end
    join
    wait_offers();

    slowest = 1.0e9;
    for (int lane = 0; lane < 8; lane++) begin
      window = lane_last_time[lane] - lane_first_time[lane] + period_ns;
      rate   = real'(lane_transfers[lane]) / window;
      if (rate < slowest) slowest = rate;
      if (lane_stalled[lane]) fail($sformatf("lane %0d: sin_tready fell under sustained traffic", lane));
    end
    $display("FIGURE lane_gsps %0.5f", slowest);

    settle_reports();
    u_ring.expect_register(REG_TLM_COUNT, 200);
    u_ring.expect_register(REG_PHASE_ERROR, 0);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'hFF);
    check_lane_registers();
  endtask

  // ==========================================================================
  // Switching
  // ==========================================================================
  task automatic test_switching();
    longint origin;

    reset_all();
    for (int set = 0; set < 8; set++) load_set(set, 16, set % 2);
    write_schedules('{
      // step 0 and a repeated tag
      '{0, 0, 0, 0, 0, 0}, '{0, 1, 1, 1, 0, 0}, '{0, 2, 2, 2, 0, 1},
      // step 1 with the shortest legal dwell
      '{1, 0, 1, 0, 1, 0}, '{1, 1, 2, 1, 1, 0}, '{1, 2, 3, 2, 1, 1},
      // step 3, which does not divide 32
      '{2, 0, 2, 3, 3, 0}, '{2, 1, 3, 4, 3, 0}, '{2, 2, 4, 5, 3, 1},
      // step 32 and steps above it
      '{3, 0, 3, 0, 32, 0}, '{3, 1, 4, 1, 40, 0}, '{3, 2, 5, 2, 63, 1},
      // a missing beam
      '{4, 0, 4, 0, 1, 0}, '{4, 1, 5, 1, 2, 0}, '{4, 2, 6, 2, 4, 0}, '{4, 3, 7, 3, 8, 1},
      // stray beams, in the schedule and outside it
      '{5, 0, 5, 1, 0, 0}, '{5, 1, 6, 2, 0, 0}, '{5, 2, 7, 3, 0, 0}, '{5, 3, 0, 4, 0, 0},
      '{5, 4, 1, 5, 0, 1},
      // a refusal during a blend
      '{6, 0, 6, 0, 0, 0}, '{6, 1, 7, 1, 1, 0}, '{6, 2, 0, 2, 0, 0}, '{6, 3, 1, 3, 0, 1},
      // one-cycle gaps in tvalid
      '{7, 0, 7, 5, 3, 0}, '{7, 1, 0, 6, 0, 0}, '{7, 2, 1, 7, 1, 1}
    });
    settle_reports();
    restart_dsp();

    offer_dwells('{
      '{0, 0, 200, 0, 0}, '{0, 1, 200, 0, 0}, '{0, 1, 200, 0, 0}, '{0, 2, 200, 0, 0},
      '{0, 0, 200, 0, 0}, '{0, 1, 128, 0, 0}, '{0, 2, 200, 0, 0},
      '{1, 0, 128, 0, 0}, '{1, 1, 128, 0, 0}, '{1, 2, 128, 0, 0}, '{1, 0, 128, 0, 0},
      '{1, 1, 128, 0, 0}, '{1, 2, 200, 0, 0},
      '{2, 3, 200, 0, 0}, '{2, 4, 160, 0, 0}, '{2, 5, 160, 0, 0}, '{2, 3, 160, 0, 0},
      '{2, 4, 200, 0, 0},
      '{3, 0, 150, 0, 0}, '{3, 1, 150, 0, 0}, '{3, 2, 150, 0, 0}, '{3, 0, 150, 0, 0},
      '{3, 1, 200, 0, 0},
      '{4, 0, 200, 0, 0}, '{4, 1, 200, 0, 0}, '{4, 3, 200, 0, 0}, '{4, 0, 200, 0, 0},
      '{4, 1, 128, 0, 0}, '{4, 2, 128, 0, 0}, '{4, 3, 200, 0, 0},
      '{5, 1, 200, 0, 0}, '{5, 2, 200, 0, 0}, '{5, 4, 200, 0, 0}, '{5, 3, 200, 0, 0},
      '{5, 4, 200, 0, 0}, '{5, 5, 200, 0, 0}, '{5, 1, 200, 0, 0}, '{5, 7, 200, 0, 0},
      '{5, 2, 200, 0, 0},
      // the tag of beam 2 comes two slots into the blend towards beam 1
      '{6, 0, 200, 0, 0}, '{6, 1, 2, 0, 0}, '{6, 2, 250, 0, 0}, '{6, 3, 200, 0, 0},
      '{6, 0, 200, 0, 0},
      '{7, 5, 200, 2, 1}, '{7, 6, 200, 3, 1}, '{7, 7, 200, 1, 1}, '{7, 5, 200, 5, 1},
      '{7, 6, 200, 0, 0}
    }, 16);
    lock_lanes(origin);
    wait_offers();
    dsp_cycles(200);
    check_lane_registers();
    search_after_refusals();
    short_schedules();
  endtask

  // ==========================================================================
  // Update engine against fetches
  // ==========================================================================
  // Every lane fetches entry 0 (set 10) right after reset while a burst of
  // reports changes that set. Each fetched word must be the entry as it stood
  // before or after some prefix of its own reports, which impulses through
  // each tap reveal. Results are judged exactly again from the second tag,
  // whose set no report touches.
  task automatic test_update();
    schedule_row_t schedule [$];
    logic [63:0]   burst [$];
    logic [27:0]   fields [16][4];
    logic [31:0]   impulse [16];
    longint        origin, slot;
    int            reports_applied;

    reset_all();
    load_set(10, 16, 0);
    load_set(11, 16, 1);
    for (int lane = 0; lane < 8; lane++) begin
      schedule.push_back('{lane, 0, 10, 0, 0, 0});
      schedule.push_back('{lane, 1, 11, 1, 0, 0});
      schedule.push_back('{lane, 2, 10, 2, 0, 1});
    end
    write_schedules(schedule);
    settle_reports();
    for (int entry = 0; entry < 16; entry++)
      for (int tap = 0; tap < 4; tap++) fields[entry][tap] = store_field[10][entry][tap];

    // two or three reports per entry, on different taps
    for (int entry = 0; entry < 16; entry++) begin
      burst.push_back(make_report(1, 10, entry, 0, int'($urandom_range(8191)) - 4096, int'($urandom_range(8191)) - 4096));
      burst.push_back(make_report(0, 10, entry, 1, int'($urandom_range(2047)) - 1024, int'($urandom_range(2047)) - 1024));
      if (entry % 2 == 0)
        burst.push_back(make_report(0, 10, entry, TAPS - 1, int'($urandom_range(2047)) - 1024, 700));
    end

    for (int lane = 0; lane < 8; lane++) begin
      lane_resync[lane]  = 2;
      lane_logging[lane] = 1;
    end
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    foreach (burst[report]) u_tlm.send(burst[report]);
    dsp_cycles(10);
    release_dsp_reset();

    // a zero tag, then each entry as an impulse followed by zero samples
    for (int entry = 0; entry < 16; entry++) impulse[entry] = sample_for_entry(entry);
    for (int lane = 0; lane < 8; lane++) begin
      offer_sample(lane, 32'h0, 4'b1000);
      for (int entry = 0; entry < 16; entry++) begin
        offer_sample(lane, impulse[entry], 4'h0);
        for (int tap = 1; tap < TAPS; tap++) offer_sample(lane, 32'h0, 4'h0);
      end
      for (int sample = 0; sample < 200 - 16 * TAPS; sample++) offer_sample(lane, sample_below(16), 4'h0);
      offer_dwell(lane, 1, 200, 16);
      offer_dwell(lane, 2, 200, 16);
      offer_dwell(lane, 0, 200, 16);
    end
    lock_lanes(origin);
    wait_offers();

    for (int lane = 0; lane < 8; lane++) begin
      lane_logging[lane] = 0;
      if (lane_tag_slots[lane].size() == 0) begin
        fail($sformatf("lane %0d: no tag accepted", lane));
        continue;
      end
      slot = lane_tag_slots[lane][0];
      for (int entry = 0; entry < 16; entry++) begin
        logic [27:0] state [4];
        bit          found;
        state = fields[entry];
        found = 0;
        for (int step = 0; step <= burst.size() && !found; step++) begin
          bit same;
          if (step > 0) begin
            logic [63:0] report;
            report = burst[step - 1];
            if (dpd_ref_pkg::report_entry(report) != entry) continue;
            state[report[35:34]] = dpd_ref_pkg::report_apply(state[report[35:34]], report);
          end
          same = 1;
          for (int tap = 0; tap < TAPS; tap++) begin
            longint sum_i, sum_q;
            longint key;
            sum_i = 0;
            sum_q = 0;
            dpd_ref_pkg::multiply_add(impulse[entry], state[tap], sum_i, sum_q);
            key = slot + 1 + entry * TAPS + tap;
            if (!lane_observed[lane].exists(key) ||
                lane_observed[lane][key] !== dpd_ref_pkg::round_saturate(sum_i, sum_q)) same = 0;
          end
          found = same;
        end
        if (!found) fail($sformatf("lane %0d: entry %0d of set 10 was fetched as neither an old nor a new word",
                                   lane, entry));
      end
      lane_observed[lane].delete();
      lane_tag_slots[lane].delete();
    end

    // back-to-back reports on one field, and saturation of both parts
    reports_applied = burst.size();
    u_tlm.send(make_report(1, 12, 5, 0, 8000, -8000));
    u_tlm.send(make_report(0, 12, 5, 0, 500, -500));
    u_tlm.send(make_report(1, 12, 5, 1, -8000, 8000));
    u_tlm.send(make_report(0, 12, 5, 1, -8192, 8191));
    u_tlm.send(make_report(1, 12, 6, 3, 100, 200));
    u_tlm.send(make_report(0, 12, 6, 3, -50, 25));
    u_tlm.send(make_report(0, 12, 6, 3, 10, 10));
    u_tlm.send(make_report(1, 12, 7, 2, 0, 0));
    u_tlm.send(make_report(0, 12, 7, 2, 1000, -1000));
    u_tlm.send(make_report(0, 12, 7, 2, 1000, -1000));
    reports_applied += 10;
    settle_reports();
    u_ring.expect_register(store_address(12, 5, 0), {4'b0, 14'h2000, 14'h1FFF});
    u_ring.expect_register(store_address(12, 5, 1), {4'b0, 14'h1FFF, 14'h2000});
    u_ring.expect_register(store_address(12, 6, 3), {4'b0, 14'd235, 14'd60});
    u_ring.expect_register(store_address(12, 7, 2), {4'b0, 14'(-2000), 14'd2000});
    for (int entry = 0; entry < 16; entry += 5)
      for (int tap = 0; tap < 4; tap++) check_store(10, entry, tap);
    u_ring.expect_register(REG_TLM_COUNT, reports_applied);
    u_ring.expect_register(REG_TLM_COUNT, 0);
    check_lane_registers();
  endtask

  // ==========================================================================
  // Ring and registers
  // ==========================================================================
  task automatic test_ring();
    logic [15:0]  unmapped [$] = '{16'h0006, 16'h000F, 16'h0017, 16'h0020, 16'h0FFF,
                                   16'h1800, 16'h3FFF, 16'h8000, 16'hFFFF};
    logic [31:0]  schedule_mask = 32'h803F_073F;
    logic [31:0]  data, old_values [3], new_values [3];
    ring_status_t status;
    int           packets [$];
    int           refused;
    longint       origin;

    reset_all();

    // identity, unmapped addresses and read-only registers
    u_ring.expect_register(REG_ID, ID_VALUE);
    u_ring.write_register(REG_ID, 32'h0);
    u_ring.expect_register(REG_ID, ID_VALUE);
    foreach (unmapped[index]) begin
      u_ring.write_register(unmapped[index], 32'hFFFF_FFFF);
      u_ring.expect_register(unmapped[index], 32'h0);
    end
    u_ring.expect_register(REG_LANE_ENABLE, 32'hFF);
    u_ring.expect_register(REG_SYSREF_REARM, 32'h0);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'h0);
    u_ring.expect_register(REG_PHASE_ERROR, 32'h0);

    // schedule entries, defined fields only
    u_ring.write_register(schedule_address(7, 255), make_entry(45, 6, 33, 1));
    u_ring.write_register(schedule_address(3, 128), make_entry(17, 5, 2, 0));
    u_ring.write_register(schedule_address(0, 0), make_entry(63, 3, 0, 1));
    u_ring.expect_register(schedule_address(7, 255), make_entry(45, 6, 33, 1), schedule_mask);
    u_ring.expect_register(schedule_address(3, 128), make_entry(17, 5, 2, 0), schedule_mask);
    u_ring.expect_register(schedule_address(0, 0), make_entry(63, 3, 0, 1), schedule_mask);

    // store reads, a write to the store ignored, and the report count; entry
    // 0 of set 63 is written whole for the zero samples of lane 0 below
    u_tlm.send(make_report(1, 63, 63, 3, -8192, 8191));
    u_tlm.send(make_report(1, 0, 0, 0, 1234, -4321));
    u_tlm.send(make_report(1, 17, 33, 2, -1, 1));
    load_set(63, 1, 1);
    settle_reports();
    check_store(63, 63, 3);
    check_store(0, 0, 0);
    check_store(17, 33, 2);
    u_ring.write_register(store_address(17, 33, 2), 32'h0);
    check_store(17, 33, 2);
    u_ring.expect_register(REG_TLM_COUNT, 3 + TAPS);
    u_ring.expect_register(REG_TLM_COUNT, 0);
    for (int report = 0; report < 5; report++) u_tlm.send(make_report(1, 63, report, 0, report, report));
    settle_reports();
    u_ring.write_register(REG_TLM_COUNT, 32'h1);
    u_ring.expect_register(REG_TLM_COUNT, 0);

    // phase taken, then a pulse at an odd distance and the write-one-to-clear
    origin = dsp_edge + 20;
    pulse_sysref_at(origin);
    dsp_cycles(20);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'hFF);
    u_ring.write_register(REG_PHASE_LOCKED, 32'h0);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'hFF);
    pulse_sysref_at(edge_with_parity(origin, dsp_edge + 10, 1));
    dsp_cycles(10);
    check_phase_errors();
    clear_phase_errors(8'h0F);
    check_phase_errors();
    clear_phase_errors(8'h00);
    check_phase_errors();
    clear_phase_errors(8'hF0);
    u_ring.expect_register(REG_PHASE_ERROR, 32'h0);

    // re-arm of lane 0, which takes the next pulse at an even distance
    rearm_lane(0);
    u_ring.expect_register(REG_SYSREF_REARM, 32'h0);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'hFE);
    pulse_sysref_at(edge_with_parity(origin, dsp_edge + 10, 0));
    dsp_cycles(20);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'hFF);
    check_phase_errors();

    // lane enables, and counts of a lane fed with zero samples
    write_lane_enable(8'h5A);
    u_ring.expect_register(REG_LANE_ENABLE, 32'h5A);
    dsp_cycles(20);
    write_lane_enable(8'hFF);
    u_ring.expect_register(REG_LANE_ENABLE, 32'hFF);
    // packets for other nodes pass unchanged, and a frame inside a packet
    // abandons it
    void'(u_ring.push_packet(8'h5C, 1, REG_LANE_ENABLE, 32'h0, 2));
    void'(u_ring.push_packet(8'hDD, 0, REG_ID, 32'h1234_5678, 0));
    void'(u_ring.push_packet(8'h5E, 1, REG_LANE_ENABLE, 32'h0, 3));
    u_ring.push_byte(1, NODE_ADDRESS, -1);
    u_ring.push_byte(0, 8'h01, -1);
    u_ring.push_byte(0, 8'h00, -1);
    u_ring.push_byte(0, 8'h01, -1);
    u_ring.push_byte(0, 8'h00, -1);
    packets.push_back(u_ring.push_packet(NODE_ADDRESS, 0, REG_ID, 32'h0, 8));
    u_ring.wait_answer(packets.pop_back(), status, data);
    if (status != RING_DONE || data !== ID_VALUE) fail("ring: packet after an abandoned one not answered");
    u_ring.expect_register(REG_LANE_ENABLE, 32'hFF);

    // With clk_dsp stopped the first access cannot end, so packets right
    // behind it are refused; each outcome must match what was written.
    for (int index = 0; index < 3; index++) begin
      old_values[index] = make_entry(index, index, index, 0);
      new_values[index] = make_entry(40 + index, 7 - index, 20 + index, 1);
      u_ring.write_register(schedule_address(1, 40 + index), old_values[index]);
    end
    @(negedge clk_dsp);
    dsp_running = 0;
    for (int index = 0; index < 3; index++)
      packets.push_back(u_ring.push_packet(NODE_ADDRESS, 1, schedule_address(1, 40 + index), new_values[index], 0));
    refused = 0;
    foreach (packets[index]) begin
      u_ring.wait_answer(packets[index], status, data);
      if (status == RING_REFUSED) begin
        refused++;
        new_values[index] = old_values[index];
      end else if (status != RING_DONE) begin
        fail($sformatf("ring: packet %0d behind a stopped clk_dsp got no answer", index));
      end
    end
    if (refused == 0) fail("ring: no access refused while the previous one could not end");
    ring_cycles(10);
    dsp_running = 1;
    dsp_cycles(50);
    for (int index = 0; index < 3; index++)
      u_ring.expect_register(schedule_address(1, 40 + index), new_values[index], schedule_mask);

    // accesses while the clk_dsp side is in reset are refused
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    ring_cycles(4);
    u_ring.try_access(1, schedule_address(1, 40), make_entry(9, 1, 9, 0), status, data);
    if (status != RING_REFUSED) fail($sformatf("ring: write during rst_dsp_n %s, refused expected", status.name()));
    u_ring.try_access(0, REG_ID, 32'h0, status, data);
    if (status != RING_REFUSED) fail($sformatf("ring: read during rst_dsp_n %s, refused expected", status.name()));
    release_dsp_reset();
    wait_tlm_ready();
    ring_cycles(4);
    u_ring.expect_register(schedule_address(1, 40), new_values[0], schedule_mask);
    u_ring.expect_register(REG_ID, ID_VALUE);

    // counts of lane 0 fed with zero samples, whose gains do not matter
    lock_lanes(origin);
    offer_dwell(0, 3, 200, 0);
    offer_dwell(0, 5, 200, 0);
    offer_dwell(0, 3, 200, 0);
    wait_offers();
    dsp_cycles(200);
    check_lane_registers();
    for (int lane = 0; lane < 8; lane++) u_ring.expect_register(16'(REG_LANE_COUNT + lane), 32'h0);

  endtask

  // ==========================================================================
  // SYSREF, latency and link phase
  // ==========================================================================
  // The agents check every link edge against S + 8 + 2k and every word
  // against slots e - 15 and e - 14, so equal latency in all lanes follows.
  task automatic test_sysref();
    schedule_row_t schedule [$];
    dwell_row_t    dwells [$];
    longint        origin, second;
    int            latency;

    reset_all();
    load_set(20, 16, 0);
    for (int lane = 0; lane < 8; lane++) schedule.push_back('{lane, 0, 20, lane, (lane % 2) * 3, 1});
    write_schedules(schedule);
    settle_reports();
    restart_dsp();

    // samples wait on the ports from the first cycle after reset; lanes 0 to
    // 3 have one-cycle gaps, lanes 6 and 7 one long dwell and a short one
    for (int lane = 0; lane < 6; lane++)
      for (int dwell = 0; dwell < 10; dwell++) dwells.push_back('{lane, lane, 300, lane < 4 ? lane + 1 : 0, 0});
    dwells.push_back('{6, 6, 3000, 0, 0});
    dwells.push_back('{7, 7, 3000, 0, 0});
    dwells.push_back('{6, 6, 300, 0, 0});
    dwells.push_back('{7, 7, 300, 0, 0});
    offer_dwells(dwells, 16);
    lock_lanes(origin);

    // even pulses are compared only
    pulse_sysref_at(origin + 200);
    pulse_sysref_at(origin + 400);

    // re-arm of lane 2 in mid-traffic; its next phase is at an even distance
    rearm_lane(2);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'hFB);
    second = edge_with_parity(origin, dsp_edge + 40, 0);
    pulse_sysref_at(second);
    dsp_cycles(20);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'hFF);
    check_phase_errors();

    // an odd pulse flags every lane and moves no clock
    pulse_sysref_at(edge_with_parity(origin, dsp_edge + 20, 1));
    dsp_cycles(10);
    check_phase_errors();
    clear_phase_errors(8'h0F);
    check_phase_errors();
    clear_phase_errors(8'h00);
    check_phase_errors();
    clear_phase_errors(8'hF0);
    u_ring.expect_register(REG_PHASE_ERROR, 32'h0);

    // re-arm of lane 5 at an odd distance moves its clock by one cycle,
    // while every other lane flags the pulse
    rearm_lane(5);
    pulse_sysref_at(edge_with_parity(origin, dsp_edge + 40, 1));
    dsp_cycles(20);
    check_phase_errors();
    clear_phase_errors(8'hFF);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'hFF);

    // lanes 6 and 7 disabled in mid-traffic give zero data from then on,
    // until their next accepted tag
    write_lane_enable(8'h3F);
    dsp_cycles(100);
    write_lane_enable(8'hFF);
    wait_offers();

    latency = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_latency[lane] != 15)
        fail($sformatf("lane %0d: first sample of a pair seen %0d cycles after its slot", lane, lane_latency[lane]));
      if (lane_latency[lane] > latency) latency = lane_latency[lane];
    end
    $display("FIGURE link_latency_cycles %0d", latency);
    u_ring.expect_register(REG_PHASE_ERROR, 32'h0);
    check_lane_registers();
    rearm_every_lane();
    shift_mode_check();
  endtask

  // ==========================================================================
  // rst_dsp_n alone
  // ==========================================================================
  // Lanes 0 to 3 take beam 1 fifty slots before lanes 4 to 7, so the reset
  // meets the first group in the next fetch and the second in its blend.
  task automatic test_reset_dsp();
    schedule_row_t schedule [$];
    dwell_row_t    dwells [$];
    longint        origin;
    logic [31:0]   old_value, new_value;
    ring_status_t  status;
    logic [31:0]   data;
    int            request;

    reset_all();
    load_set(30, 16, 0);
    load_set(31, 16, 1);
    load_set(32, 16, 0);
    u_tlm.send(make_report(1, 33, 0, 0, 100, 100));
    u_tlm.send(make_report(1, 33, 1, 0, -100, 50));
    for (int lane = 0; lane < 8; lane++) begin
      int step;
      step = lane < 4 ? 0 : 1;
      schedule.push_back('{lane, 0, 30, 0, step, 0});
      schedule.push_back('{lane, 1, 31, 1, step, 0});
      schedule.push_back('{lane, 2, 32, 2, step, 1});
    end
    old_value = make_entry(1, 2, 3, 0);
    new_value = make_entry(62, 5, 12, 1);
    schedule.push_back('{7, 250, 1, 2, 3, 0});
    write_schedules(schedule);
    settle_reports();
    restart_dsp();
    for (int lane = 0; lane < 8; lane++) begin
      dwells.push_back('{lane, 0, lane < 4 ? 200 : 250, 0, 0});
      dwells.push_back('{lane, 1, 400, 0, 0});
    end
    offer_dwells(dwells, 16);
    lock_lanes(origin);
    pulse_sysref_at(origin + 101);

    // minimum length, with samples, a report and a ring access waiting for
    // the first cycle after release
    wait_dsp_edge(origin + 270);
    rst_dsp_n = 0;
    for (int lane = 0; lane < 8; lane++) withdraw_lane(lane);
    u_tlm.send(make_report(0, 33, 0, 0, 5, -7));
    dsp_cycles(8);
    rst_dsp_n = 1;
    dsp_release_edge = dsp_edge + 1;
    request = u_ring.post(1, schedule_address(7, 250), new_value, 1, 8);

    // no output until the first accepted tag, exact results after it
    dwells.delete();
    for (int lane = 0; lane < 8; lane++) begin
      for (int sample = 0; sample < 100; sample++) offer_sample(lane, sample_below(16), 4'h0);
      dwells.push_back('{lane, 0, 200, 0, 0});
      dwells.push_back('{lane, 1, 200, 0, 0});
      dwells.push_back('{lane, 2, 200, 0, 0});
    end
    offer_dwells(dwells, 16);
    lock_lanes(origin);
    u_ring.wait_request(request, status, data);
    if (status == RING_REFUSED) new_value = old_value;
    else if (status != RING_DONE) fail("ring: access after rst_dsp_n got no answer");
    wait_offers();
    settle_reports();
    u_ring.expect_register(schedule_address(7, 250), new_value, 32'h803F_073F);
    check_store(33, 0, 0);
    u_ring.expect_register(REG_TLM_COUNT, 1);
    u_ring.expect_register(REG_PHASE_ERROR, 32'h0);
    check_lane_registers();

    // all three resets together, each at its minimum length
    @(negedge clk_dsp);
    rst_dsp_n  = 0;
    rst_tlm_n  = 0;
    rst_ring_n = 0;
    for (int lane = 0; lane < 8; lane++) withdraw_lane(lane);
    u_tlm.send(make_report(0, 33, 1, 0, 1, 1));
    fork
      begin
        dsp_cycles(8);
        rst_dsp_n = 1;
        dsp_release_edge = dsp_edge + 1;
      end
      begin
        tlm_cycles(8);
        rst_tlm_n = 1;
      end
      begin
        ring_cycles(8);
        rst_ring_n = 1;
      end
    join
    dwells.delete();
    for (int lane = 0; lane < 8; lane++) begin
      dwells.push_back('{lane, 0, 200, 0, 0});
      dwells.push_back('{lane, 1, 200, 0, 0});
    end
    offer_dwells(dwells, 16);
    lock_lanes(origin);
    wait_offers();
    settle_reports();
    u_ring.expect_register(REG_ID, ID_VALUE);
    check_store(33, 1, 0);
    check_lane_registers();
  endtask

  // ==========================================================================
  // rst_tlm_n alone and clk_tlm stopped
  // ==========================================================================
  task automatic test_reset_tlm();
    schedule_row_t schedule [$];
    dwell_row_t    dwells [$];
    longint        origin;
    int            start_count, accepted [4];
    int            request;
    ring_status_t  status;
    logic [31:0]   data;

    reset_all();
    load_set(40, 16, 0);
    for (int lane = 0; lane < 8; lane++) schedule.push_back('{lane, 0, 40, lane, 0, 1});
    write_schedules(schedule);
    for (int entry = 0; entry < 8; entry++) u_tlm.send(make_report(1, 41, entry, 0, 0, 0));
    settle_reports();
    restart_dsp();
    for (int lane = 0; lane < 8; lane++)
      for (int dwell = 0; dwell < 14; dwell++) dwells.push_back('{lane, lane, 300, 0, 0});
    offer_dwells(dwells, 16);
    lock_lanes(origin);
    dsp_cycles(200);

    // rst_tlm_n alone at its minimum length, inside a burst and beside a
    // ring access; a report waits for the first cycle after release
    request = u_ring.post(0, REG_ID, 32'h0);
    start_count = u_tlm.accepted;
    send_burst(41, 0, 4);
    wait_accepted(start_count + 1);
    @(negedge clk_tlm);
    rst_tlm_n = 0;
    u_tlm.withdraw();
    accepted[0] = u_tlm.accepted - start_count;
    u_tlm.send(make_report(0, 41, 7, 0, 3, -3));
    tlm_cycles(8);
    rst_tlm_n = 1;
    u_ring.wait_request(request, status, data);
    if (status != RING_DONE || data !== ID_VALUE) fail("ring: read of ID across rst_tlm_n failed");
    wait_tlm_ready();
    tlm_cycles(20);

    // clk_tlm stopped through the whole reset
    start_count = u_tlm.accepted;
    send_burst(41, 1, 4);
    wait_accepted(start_count + 2);
    @(negedge clk_tlm);
    tlm_running = 0;
    rst_tlm_n   = 0;
    u_tlm.withdraw();
    accepted[1] = u_tlm.accepted - start_count;
    dsp_cycles(70);
    tlm_running = 1;
    tlm_cycles(8);
    rst_tlm_n = 1;
    wait_tlm_ready();
    tlm_cycles(20);

    // rst_tlm_n released before clk_tlm runs again: the port stays closed
    start_count = u_tlm.accepted;
    send_burst(41, 2, 4);
    wait_accepted(start_count + 1);
    @(negedge clk_tlm);
    tlm_running = 0;
    rst_tlm_n   = 0;
    u_tlm.withdraw();
    accepted[2] = u_tlm.accepted - start_count;
    dsp_cycles(40);
    rst_tlm_n = 1;
    dsp_cycles(40);
    if (tlm_tready !== 1'b0) fail("tlm_tready rose while clk_tlm was stopped after rst_tlm_n");
    tlm_running = 1;
    wait_tlm_ready();
    tlm_cycles(20);

    // rst_dsp_n with clk_tlm stopped: nothing written before may come back
    start_count = u_tlm.accepted;
    send_burst(41, 3, 4);
    wait_accepted(start_count + 3);
    @(negedge clk_tlm);
    tlm_running = 0;
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    u_tlm.withdraw();
    accepted[3] = u_tlm.accepted - start_count;
    for (int lane = 0; lane < 8; lane++) withdraw_lane(lane);
    dsp_cycles(8);
    rst_dsp_n = 1;
    dsp_release_edge = dsp_edge + 1;
    dsp_cycles(50);
    if (tlm_tready !== 1'b0) fail("tlm_tready rose while clk_tlm was stopped after rst_dsp_n");
    tlm_running = 1;
    wait_tlm_ready();
    u_tlm.send(make_report(0, 41, 6, 0, 5, 5));
    dwells.delete();
    for (int lane = 0; lane < 8; lane++)
      for (int dwell = 0; dwell < 3; dwell++) dwells.push_back('{lane, lane, 300, 0, 0});
    offer_dwells(dwells, 16);
    lock_lanes(origin);
    wait_offers();
    settle_reports();

    for (int entry = 0; entry < 4; entry++) check_burst(41, entry, accepted[entry], 0);
    check_store(41, 6, 0);
    check_store(41, 7, 0);
    u_ring.expect_register(REG_TLM_COUNT, 1);
    check_lane_registers();

    // With clk_dsp stopped, a burst of 18 reports must close the port after
    // 16 and land once each later. Report n adds n + 1 to its field, and the
    // four bursts start at read pointer positions two apart.
    for (int part = 0; part < 4; part++) u_tlm.send(make_report(1, 42, part, 1, 0, 0));
    settle_reports();
    for (int part = 0; part < 4; part++) begin
      @(negedge clk_dsp);
      dsp_running = 0;
      start_count = u_tlm.accepted;
      for (int report = 0; report < 18; report++)
        u_tlm.send(make_report(0, 42, part, 1, report + 1, -(report + 1) * (part + 1)));
      tlm_cycles(40);
      if (u_tlm.accepted - start_count != 16 || tlm_tready !== 1'b0)
        fail($sformatf("telemetry: %0d reports taken with clk_dsp stopped, tlm_tready %b",
                       u_tlm.accepted - start_count, tlm_tready));
      dsp_running = 1;
      settle_reports();
    end
    for (int part = 0; part < 4; part++) check_store(42, part, 1);
    u_ring.expect_register(REG_TLM_COUNT, 4 + 4 * 18);
  endtask

  // ==========================================================================
  // rst_ring_n alone
  // ==========================================================================
  task automatic test_reset_ring();
    schedule_row_t schedule [$];
    dwell_row_t    dwells [$];
    longint        origin;
    int            packet;
    ring_status_t  status;
    logic [31:0]   data, new_value;

    reset_all();
    load_set(50, 16, 0);
    for (int lane = 0; lane < 8; lane++) schedule.push_back('{lane, 0, 50, lane, 3, 1});
    new_value = make_entry(53, 6, 27, 1);
    schedule.push_back('{6, 200, 10, 1, 4, 0});
    write_schedules(schedule);
    for (int entry = 0; entry < 4; entry++) u_tlm.send(make_report(1, 51, entry, 0, 0, 0));
    settle_reports();
    restart_dsp();
    for (int lane = 0; lane < 8; lane++)
      for (int dwell = 0; dwell < 14; dwell++) dwells.push_back('{lane, lane, 300, 0, 0});
    offer_dwells(dwells, 16);
    lock_lanes(origin);

    // minimum length inside a packet, with reports flowing; a packet starts
    // in the first cycle after the synchronizer releases the node
    for (int report = 0; report < 40; report++)
      u_tlm.send(make_report(0, 51, report % 4, 0, report, -report));
    packet = u_ring.push_packet(NODE_ADDRESS, 0, REG_ID, 32'h0, 0);
    ring_cycles(3);
    rst_ring_n = 0;
    ring_cycles(8);
    rst_ring_n = 1;
    ring_cycles(1);
    packet = u_ring.push_packet(NODE_ADDRESS, 0, REG_ID, 32'h0, 8);
    u_ring.wait_answer(packet, status, data);
    if (status == RING_DONE && data !== ID_VALUE) fail($sformatf("ring: ID read after rst_ring_n gave %h", data));
    if (status == RING_LOST) fail("ring: packet in the first cycle after rst_ring_n got no answer");

    // a write that has reached the clk_dsp side completes there
    packet = u_ring.push_packet(NODE_ADDRESS, 1, schedule_address(6, 200), new_value, 0);
    wait (u_ring.sent_edge.exists(packet));
    ring_cycles(13);
    rst_ring_n = 0;
    ring_cycles(8);
    rst_ring_n = 1;
    ring_cycles(12);
    u_ring.expect_register(schedule_address(6, 200), new_value, 32'h803F_073F);

    wait_offers();
    settle_reports();
    for (int entry = 0; entry < 4; entry++) check_store(51, entry, 0);
    u_ring.expect_register(REG_TLM_COUNT, 40);
    check_lane_registers();
  endtask

  // ==========================================================================
  // Reset offset swept over a telemetry transfer
  // ==========================================================================
  int sweep_accepted [48] = '{default: 0};

  // Points 0 to 23 assert rst_tlm_n, points 24 to 47 rst_dsp_n, each the
  // point's number of clk_dsp cycles after the first report of a burst is
  // accepted. A report offered after release must then be applied once.
  task automatic sweep_telemetry_point(int point);
    int start_count;
    start_count = u_tlm.accepted;
    send_burst(62, point, 4);
    wait_accepted(start_count + 1);
    #((point % 24) * period_ns + 0.1234567);
    if (point < 24) rst_tlm_n = 0;
    else rst_dsp_n = 0;
    u_tlm.withdraw();
    sweep_accepted[point] = u_tlm.accepted - start_count;
    if (point < 24) begin
      tlm_cycles(8);
      rst_tlm_n = 1;
    end else begin
      dsp_cycles(8);
      rst_dsp_n = 1;
    end
    u_tlm.send(make_report(0, 62, point, 0, 16, 0), 0);
    wait_accepted(start_count + sweep_accepted[point] + 1);
    tlm_cycles(4);
  endtask

  task automatic test_sweep_tlm();
    reset_all();
    for (int point = 0; point < 48; point++) u_tlm.send(make_report(1, 62, point, 0, 0, 0));
    settle_reports();
    for (int point = 0; point < 48; point++) sweep_telemetry_point(point);
    settle_reports();
    for (int point = 0; point < 48; point++) check_burst(62, point, sweep_accepted[point], 16);
    tlm_reset_with_dsp_stopped();
  endtask

  // ==========================================================================
  // Reset offset swept over a ring access
  // ==========================================================================
  logic [31:0] sweep_value = '0;

  // Points 0 to 15 assert rst_ring_n in ring cycle 'point' of a write packet,
  // points 16 to 31 assert rst_dsp_n every half ring cycle from cycle 6 on.
  // The entry must read whole, old or new; a refusal keeps it old, and a
  // done answer from the node survives a later rst_ring_n.
  task automatic sweep_ring_point(int point);
    logic [31:0]  old_value, new_value, data;
    ring_status_t status;
    int           packet;
    old_value = sweep_value;
    new_value = make_entry(int'(old_value[5:0]) + 1 + point, ~int'(old_value[10:8]),
                           int'(old_value[21:16]) + 7, !old_value[31]);
    packet = u_ring.push_packet(NODE_ADDRESS, 1, schedule_address(6, 99), new_value, 8);
    wait (u_ring.sent_edge.exists(packet));
    if (point < 16) begin
      ring_cycles(point);
      rst_ring_n = 0;
      ring_cycles(8);
      rst_ring_n = 1;
    end else begin
      #((6.0 + (point - 16) / 2.0) * RING_PERIOD_NS + 0.0371);
      rst_dsp_n = 0;
      dsp_cycles(8);
      rst_dsp_n = 1;
    end
    u_ring.wait_answer(packet, status, data);
    ring_cycles(12);
    u_ring.read_register(schedule_address(6, 99), data);
    data = data & 32'h803F_073F;
    if (data !== old_value && data !== new_value)
      fail($sformatf("ring sweep point %0d: entry reads %h, neither old %h nor new %h", point, data, old_value, new_value));
    if (status == RING_REFUSED && data !== old_value)
      fail($sformatf("ring sweep point %0d: refused write took effect", point));
    if (status == RING_DONE && point < 16 && data !== new_value)
      fail($sformatf("ring sweep point %0d: write answered done was lost", point));
    sweep_value = data;
  endtask

  task automatic test_sweep_ring();
    reset_all();
    sweep_value = make_entry(5, 5, 5, 0);
    u_ring.write_register(schedule_address(6, 99), sweep_value);
    for (int point = 0; point < 32; point++) sweep_ring_point(point);
  endtask

  // ==========================================================================
  // Resets asserted again right after release
  // ==========================================================================
  // Points 0 to 7 release rst_dsp_n for one or two clk_dsp cycles after a
  // long assertion and then assert it again for its minimum length. Points 8
  // to 15 do the same with rst_tlm_n, released for one to three clk_tlm
  // cycles. The release moves by one clk_dsp cycle from point to point, so
  // it meets every phase of clk_tlm. A short clk_dsp release cannot take the
  // FIFO out of reset on both sides, so the port stays closed from the first
  // assertion to the last release. A report waiting on the port must then be
  // applied once, and no report of the burst twice.
  localparam int REPEAT_POINTS = 16;

  int repeat_accepted [REPEAT_POINTS] = '{default: 0};
  bit tlm_port_closed = 0;

  always @(tlm_tready)
    if (tlm_port_closed && tlm_tready !== 1'b0) fail($sformatf("tlm_tready %b between two resets", tlm_tready));

  always @(posedge clk_tlm)
    if (tlm_port_closed && tlm_tready !== 1'b0) fail($sformatf("tlm_tready %b between two resets", tlm_tready));

  task automatic repeat_reset_point(int point);
    int start_count;
    start_count = u_tlm.accepted;
    send_burst(44, point, 4);
    wait_accepted(start_count + 1);
    @(negedge clk_tlm);
    if (point < 8) rst_dsp_n = 0;
    else rst_tlm_n = 0;
    tlm_port_closed = 1;
    u_tlm.withdraw();
    repeat_accepted[point] = u_tlm.accepted - start_count;

    // long enough for both sides of the FIFO to wait for the release
    dsp_cycles(60 + point);

    // short release
    if (point < 8) begin
      rst_dsp_n = 1;
      dsp_cycles(1 + point % 2);
      rst_dsp_n = 0;
    end else begin
      // A release of one or two clk_tlm cycles ends before the synchronizer
      // lets go. Three cycles release the clk_tlm side for one edge, so the
      // port may open in between.
      tlm_port_closed = 0;
      rst_tlm_n = 1;
      tlm_cycles(1 + (point - 8) % 3);
      rst_tlm_n = 0;
      tlm_port_closed = 1;
    end

    // minimum length, with a report waiting on the port
    u_tlm.send(make_report(0, 44, point, 0, 16, 0), 0);
    if (point < 8) begin
      dsp_cycles(8);
      rst_dsp_n = 1;
      dsp_release_edge = dsp_edge + 1;
    end else begin
      tlm_cycles(8);
      rst_tlm_n = 1;
    end
    tlm_port_closed = 0;
    wait_tlm_ready();
    wait_accepted(start_count + repeat_accepted[point] + 1);
    tlm_cycles(4);
  endtask

  task automatic test_reset_repeat();
    logic [31:0] data;
    int          value_i, value_q, count, applied;

    reset_all();
    for (int point = 0; point < REPEAT_POINTS; point++) u_tlm.send(make_report(1, 44, point, 0, 0, 0));
    settle_reports();
    for (int point = 0; point < REPEAT_POINTS; point++) repeat_reset_point(point);
    settle_reports();

    // Each field shows how many of its burst were applied, in order and once
    // each, beside the report made after release. TLM_COUNT restarts at the
    // last rst_dsp_n, so it counts the reports of the last points only.
    applied = 0;
    for (int point = 0; point < REPEAT_POINTS; point++) begin
      u_ring.read_register(store_address(44, point, 0), data);
      value_i = int'($signed(data[13:0]));
      value_q = int'($signed(data[27:14]));
      count   = value_i - 16;
      if (count < 0 || count > repeat_accepted[point] || value_q != (1 << count) - 1)
        fail($sformatf("repeat point %0d: field reads I %0d Q %0d after %0d accepted reports",
                       point, value_i, value_q, repeat_accepted[point]));
      if (point == 7) applied = 1;
      if (point > 7) applied += count + 1;
    end
    u_ring.expect_register(REG_TLM_COUNT, applied);
    first_tags_after_reset();
  endtask

  // ==========================================================================
  // First tags after a reset, in every lane alike
  // ==========================================================================
  // The eight lanes are one design fed alike, so their words must match at
  // every link edge, whatever the outcome of a tag.
  bit lanes_compared = 0;

  always @(negedge clk_dsp) begin
    if (lanes_compared) begin
      for (int lane = 1; lane < 8; lane++) begin
        if (sout_clk[lane] !== sout_clk[0] || sout_valid[lane] !== sout_valid[0] || sout_data[lane] !== sout_data[0])
          fail($sformatf("lanes fed alike: lane %0d gives %b/%b/%h, lane 0 %b/%b/%h at edge %0d", lane,
                         sout_clk[lane], sout_valid[lane], sout_data[lane], sout_clk[0], sout_valid[0], sout_data[0],
                         dsp_edge));
      end
    end
  end

  // Every lane has the same one-entry schedule, set and samples, and takes
  // its first tag in the first slot that its phase allows. Round by round,
  // each after its own rst_dsp_n, the tag moves one slot later, from 64 to
  // 104 cycles after release. The first fetch takes its 64 beats and at most
  // 32 cycles more, so the rounds cross the cycle in which the idle half
  // becomes ready. The outcome of each tag is judged across the lanes only.
  task automatic first_tags_after_reset();
    logic [15:0] addresses [$];
    logic [31:0] words [$];
    logic [31:0] samples [$];

    for (int lane = 0; lane < 8; lane++) begin
      addresses.push_back(schedule_address(lane, 0));
      words.push_back(make_entry(47, 3, 0, 1));
    end
    write_words(addresses, words);
    load_set(47, 16, 0);
    settle_reports();
    for (int sample = 0; sample < 20; sample++) samples.push_back(sample_below(16));
    lanes_compared = 1;
    for (int lane = 0; lane < 8; lane++) lane_unjudged[lane] = 1;
    for (int delay = 64; delay <= 104; delay++) begin
      @(negedge clk_dsp);
      rst_dsp_n = 0;
      for (int lane = 0; lane < 8; lane++) withdraw_lane(lane);
      dsp_cycles(8);
      release_dsp_reset();
      for (int lane = 0; lane < 8; lane++)
        foreach (samples[sample]) offer_sample(lane, samples[sample], sample == 0 ? 4'b1011 : 4'h0);
      pulse_sysref_at(dsp_release_edge + delay - 10);
      wait_offers();
    end
    lanes_compared = 0;
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    for (int lane = 0; lane < 8; lane++) lane_unjudged[lane] = 0;
    dsp_cycles(8);
    release_dsp_reset();
  endtask

  // ==========================================================================
  // Random start state
  // ==========================================================================
  // The run starts every flop and memory of the design at random values. The
  // three resets are low from time 0 for exactly their minimum length.
  // Samples and a report wait on their ports from the start, and a ring
  // packet starts in the first cycle after the node's synchronizer lets go.
  task automatic test_random_start();
    schedule_row_t schedule [$];
    dwell_row_t    dwells [$];
    longint        origin;
    int            packet;
    ring_status_t  status;
    logic [31:0]   data;
    bit            random_words;

    #0.001;
    random_words = 0;
    for (int lane = 0; lane < 8; lane++) if (sout_data[lane] !== '0) random_words = 1;
    if (!random_words) fail("random start: every output word starts at zero, so the start state is not random");

    for (int lane = 0; lane < 8; lane++)
      for (int sample = 0; sample < 300; sample++) offer_sample(lane, sample_below(16), 4'h0);
    u_tlm.send(make_report(1, 45, 3, 1, 2345, -1234));
    fork
      begin
        dsp_cycles(8);
        rst_dsp_n = 1;
        dsp_release_edge = dsp_edge + 1;
      end
      begin
        tlm_cycles(8);
        rst_tlm_n = 1;
      end
      begin
        ring_cycles(8);
        rst_ring_n = 1;
        ring_cycles(1);
        packet = u_ring.push_packet(NODE_ADDRESS, 0, REG_ID, 32'h0, 8);
        u_ring.wait_answer(packet, status, data);
        if (status == RING_DONE && data !== ID_VALUE) fail($sformatf("random start: ID reads %h", data));
        if (status == RING_LOST) fail("random start: ring packet after release got no answer");
      end
    join
    wait_tlm_ready();

    // registers at their reset values, phase taken from the first SYSREF
    u_ring.expect_register(REG_ID, ID_VALUE);
    u_ring.expect_register(REG_LANE_ENABLE, 32'hFF);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'h0);
    u_ring.expect_register(REG_PHASE_ERROR, 32'h0);
    lock_lanes(origin);
    wait_offers();
    u_ring.expect_register(REG_PHASE_LOCKED, 32'hFF);
    settle_reports();
    check_store(45, 3, 1);
    u_ring.expect_register(REG_TLM_COUNT, 1);

    // Known schedules and gains, then a disable and enable, which restarts
    // every sequencer at entry 0 without a further reset.
    load_set(46, 16, 0);
    for (int lane = 0; lane < 8; lane++) schedule.push_back('{lane, 0, 46, lane, 5, 1});
    write_schedules(schedule);
    settle_reports();
    write_lane_enable(8'h00);
    dsp_cycles(20);
    write_lane_enable(8'hFF);
    dsp_cycles(150);
    for (int lane = 0; lane < 8; lane++)
      for (int dwell = 0; dwell < 3; dwell++) dwells.push_back('{lane, lane, 200, 0, 0});
    offer_dwells(dwells, 16);
    wait_offers();
    u_ring.expect_register(REG_PHASE_ERROR, 32'h0);
    check_lane_registers();
  endtask

  // ==========================================================================
  // Searches after refusals
  // ==========================================================================
  // Every lane runs a 36-entry schedule with beam 7 only in its last entry,
  // so a refusal of beam 7 after entry 2 searches 32 entries in vain and
  // fetches entry 2 again, and a refusal of a beam three entries on fetches
  // the entry after it.
  // The samples lie on both sides of every envelope boundary.
  task automatic search_after_refusals();
    localparam int LENGTH = 36;
    logic [15:0]   addresses [$];
    logic [31:0]   words [$];
    longint        origin;
    int            tags [$];

    for (int set = 0; set < 3; set++) load_set(set + 8, 64, set % 2);

    // a schedule word reads back whole, bits outside its fields included
    for (int lane = 0; lane < 8; lane++) begin
      addresses.push_back(schedule_address(lane, 200));
      words.push_back($urandom);
      addresses.push_back(schedule_address(lane, 201));
      words.push_back(~words[$]);
    end
    write_words(addresses, words);
    expect_words(addresses, words);

    addresses.delete();
    words.delete();
    for (int lane = 0; lane < 8; lane++)
      for (int entry = 0; entry < LENGTH; entry++) begin
        addresses.push_back(schedule_address(lane, entry));
        words.push_back(make_entry(8 + (lane + entry) % 3, (entry == LENGTH - 1) ? 7 : (lane + entry) % 7,
                                   4 * (entry % 3), entry == LENGTH - 1));
      end
    write_words(addresses, words);
    settle_reports();
    restart_dsp();

    // beams of entries 0 and 1, beam 7, entry 2 fetched again, the beam of
    // entry 5 while entry 3 waits, then entries 6 and 7
    for (int lane = 0; lane < 8; lane++) begin
      tags = '{(lane + 0) % 7, (lane + 1) % 7, 7, (lane + 2) % 7, (lane + 5) % 7, (lane + 6) % 7, lane % 7};
      foreach (tags[dwell]) offer_boundary_dwell(lane, tags[dwell], 200, 9 * lane + 31 * dwell);
    end
    lock_lanes(origin);
    wait_offers();
    dsp_cycles(200);
    check_lane_registers();

    // ready bits of lanes whose numbers differ in one bit
    write_lane_enable(8'h69);
    dsp_cycles(20);
    check_lane_ready(8'h69);
    write_lane_enable(8'h96);
    dsp_cycles(300);
    check_lane_ready(8'h96);
  endtask

  // ==========================================================================
  // Shift mode
  // ==========================================================================
  // The functional clocks stand still, so the design resets, takes its
  // SYSREF phase, forwards ring bytes and applies a report only if every
  // domain root selects clk_scan. They rest high, because a multiplexer that
  // let them through in either polarity then leaves its domain without
  // edges. The agents change over while clk_scan is low, and the clocks
  // come back low, so the agents see no extra rising edge.
  task automatic scan_cycles(int count);
    repeat (count) @(negedge clk_scan);
  endtask

  task automatic shift_mode_check();
    int limit;

    rst_dsp_n  = 0;
    rst_tlm_n  = 0;
    rst_ring_n = 0;
    for (int lane = 0; lane < 8; lane++) withdraw_lane(lane);
    u_tlm.withdraw();
    clocks_rest  = 1;
    dsp_running  = 0;
    tlm_running  = 0;
    ring_running = 0;
    wait (clk_dsp && clk_tlm && clk_ring);
    scan_cycles(1);
    scan_mode = 1;
    scan_cycles(10);
    rst_ring_n = 1;
    rst_tlm_n  = 1;
    rst_dsp_n  = 1;
    limit = 0;
    while (tlm_tready !== 1'b1 && limit < 50) begin
      scan_cycles(1);
      limit++;
    end
    if (limit == 50) fail("shift mode: tlm_tready did not rise after reset");

    // SYSREF phase of every lane, none before it
    if (sin_tready !== 8'h00) fail($sformatf("shift mode: sin_tready %b before SYSREF", sin_tready));
    sysref = 1;
    scan_cycles(4);
    sysref = 0;
    limit = 0;
    while (sin_tready !== 8'hFF && limit < 40) begin
      scan_cycles(1);
      limit++;
    end
    if (limit == 40) fail($sformatf("shift mode: sin_tready %b after SYSREF", sin_tready));

    // every link clock is clk_scan
    repeat (8) begin
      @(posedge clk_scan);
      #1;
      if (sout_clk !== 8'hFF) fail($sformatf("shift mode: sout_clk %b while clk_scan is high", sout_clk));
      @(negedge clk_scan);
      #1;
      if (sout_clk !== 8'h00) fail($sformatf("shift mode: sout_clk %b while clk_scan is low", sout_clk));
    end

    // ring bytes for another node pass through on clk_scan
    void'(u_ring.push_packet(8'h5C, 1, REG_LANE_ENABLE, 32'h0, 4));
    u_ring.wait_idle();

    // A report reaches the store on clk_scan. A ring read needs the faster
    // clk_dsp to answer in time, so the store is read back after a return
    // to the functional mode, through a reset that leaves the store as it is.
    u_tlm.send(make_report(1, 9, 17, 2, 1234, -567));
    u_tlm.wait_idle();
    scan_cycles(40);
    rst_dsp_n   = 0;
    clocks_rest = 0;
    wait (!clk_dsp && !clk_tlm && !clk_ring);
    scan_cycles(1);
    scan_mode    = 0;
    dsp_running  = 1;
    tlm_running  = 1;
    ring_running = 1;
    dsp_cycles(10);
    release_dsp_reset();
    wait_tlm_ready();
    check_store(9, 17, 2);
  endtask

  // ==========================================================================
  // Short schedules, kernel rows and schedule rows
  // ==========================================================================
  // Entry 0 of every schedule was written before entries 1 to 35, and
  // entries 64 and 128 follow here. A schedule address bit that is lost or
  // stuck then lets one of these writes land on entry 0.
  task automatic check_schedule_address_bits();
    logic [15:0] addresses [$];
    logic [31:0] words [$];
    for (int lane = 0; lane < 8; lane++) begin
      addresses.push_back(schedule_address(lane, 64));
      words.push_back($urandom);
      addresses.push_back(schedule_address(lane, 128));
      words.push_back($urandom);
    end
    write_words(addresses, words);
    addresses.delete();
    words.delete();
    for (int lane = 0; lane < 8; lane++) begin
      addresses.push_back(schedule_address(lane, 0));
      words.push_back(schedule_word[lane][0]);
    end
    expect_words(addresses, words);
  endtask

  // Every lane runs a three-entry schedule of beams A, B and C from entry 0,
  // whose set 0 was written before sets 1, 2, 4 and 8, and here before sets
  // 16 and 32. A kernel bank row that loses or gains an address bit then
  // reads the word of another set. The tags come in the following order.
  //   A  accepted, and the fetch of B starts
  //   C  refused 48 slots later while B fills, so B never becomes ready and
  //      the search fetches the entry after C, which is A
  //   B  refused, since the idle half holds A, and the search fetches C
  //   C  accepted, and A is fetched next
  //   D  a beam of no entry, refused, and the search comes back to A
  //   A  accepted 128 slots after D
  task automatic short_schedules();
    logic [15:0] addresses [$];
    logic [31:0] words [$];
    int          beams [4];
    int          sets [3] = '{0, 16, 32};
    int          lengths [6] = '{48, 200, 128, 128, 128, 200};
    int          order [6] = '{0, 2, 1, 2, 3, 0};

    write_lane_enable(8'h00);
    check_schedule_address_bits();
    load_set(16, 16, 1);
    load_set(32, 16, 0);
    for (int lane = 0; lane < 8; lane++)
      for (int entry = 0; entry < 3; entry++) begin
        addresses.push_back(schedule_address(lane, entry));
        words.push_back(make_entry(sets[entry], (lane + entry) % 8, 0, entry == 2));
      end
    write_words(addresses, words);
    settle_reports();
    write_lane_enable(8'hFF);
    dsp_cycles(150);
    for (int lane = 0; lane < 8; lane++) begin
      beams = '{lane, (lane + 1) % 8, (lane + 2) % 8, (lane + 5) % 8};
      foreach (order[dwell]) offer_dwell(lane, beams[order[dwell]], lengths[dwell], 16);
    end
    wait_offers();
    dsp_cycles(200);

    // LANE_COUNT ignores writes and is cleared by reads alone
    addresses.delete();
    words.delete();
    for (int lane = 0; lane < 8; lane++) begin
      addresses.push_back(16'(REG_LANE_COUNT + lane));
      words.push_back($urandom);
    end
    write_words(addresses, words);
    check_lane_registers();
  endtask

  // ==========================================================================
  // Re-arm of every lane at once
  // ==========================================================================
  // Each lane lowers its ready from the write on and takes the next pulse
  // as its phase, so no phase error follows.
  task automatic rearm_every_lane();
    for (int lane = 0; lane < 8; lane++) lane_rearm_unsure[lane] = 1;
    u_ring.write_register(REG_SYSREF_REARM, 32'hFF);
    for (int lane = 0; lane < 8; lane++) begin
      lane_rearm_pending[lane] = 1;
      lane_rearm_unsure[lane]  = 0;
    end
    u_ring.expect_register(REG_PHASE_LOCKED, 32'h0);
    pulse_sysref_at(dsp_edge + 11);
    dsp_cycles(20);
    u_ring.expect_register(REG_PHASE_LOCKED, 32'hFF);
    check_phase_errors();
  endtask

  // ==========================================================================
  // rst_tlm_n while clk_dsp is stopped
  // ==========================================================================
  // From pointers at zero, 21 reports leave every FIFO slot holding one of
  // them, each applied once. A pulse of rst_tlm_n while clk_dsp stands still
  // must empty the FIFO without applying a report again when clk_dsp runs.
  task automatic tlm_reset_with_dsp_stopped();
    @(negedge clk_tlm);
    rst_tlm_n = 0;
    tlm_cycles(8);
    rst_tlm_n = 1;
    wait_tlm_ready();
    u_tlm.send(make_report(1, 61, 5, 2, 0, 0));
    for (int report = 0; report < 20; report++) u_tlm.send(make_report(0, 61, 5, 2, 1, -1));
    settle_reports();
    @(negedge clk_dsp);
    dsp_running = 0;
    @(negedge clk_tlm);
    rst_tlm_n = 0;
    tlm_cycles(8);
    rst_tlm_n = 1;
    tlm_cycles(20);
    if (tlm_tready !== 1'b0) fail("tlm_tready rose while clk_dsp was stopped after rst_tlm_n");
    dsp_running = 1;
    wait_tlm_ready();
    settle_reports();
    check_store(61, 5, 2);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, clk_dsp period %0.4f ns, %0d taps", test, period_ns, TAPS);
    if (dpd_ref_pkg::worked_value_errors() != 0) fail("reference model fails its worked values");
    if (dpd_ref_pkg::find_boundary_samples() != 0) fail("reference model finds wrong boundary samples");
    case (test)
      "workload":     begin watchdog_us = 40; test_workload();      end
      "switching":    begin watchdog_us = 80; test_switching();     end
      "update":       begin watchdog_us = 40; test_update();        end
      "ring":         begin watchdog_us = 60; test_ring();          end
      "sysref":       begin watchdog_us = 40; test_sysref();        end
      "reset_dsp":    begin watchdog_us = 40; test_reset_dsp();     end
      "reset_tlm":    begin watchdog_us = 40; test_reset_tlm();     end
      "reset_ring":   begin watchdog_us = 40; test_reset_ring();    end
      "sweep_tlm":    begin watchdog_us = 60; test_sweep_tlm();     end
      "sweep_ring":   begin watchdog_us = 60; test_sweep_ring();    end
      "reset_repeat": begin watchdog_us = 40; test_reset_repeat();  end
      "random_start": begin watchdog_us = 40; test_random_start();  end
      default:        fail($sformatf("unknown test %s", test));
    endcase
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
