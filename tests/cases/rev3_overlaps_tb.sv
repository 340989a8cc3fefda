// ----------------------------------------------------------------------------
// rev3_overlaps_tb.sv : ECO 1 overlaps reached at the grade's period
// ----------------------------------------------------------------------------
module dpd_top_overlaps_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpd_top_env_pkg::*;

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

  longint ring_edge = 0;
  always @(posedge clk_ring) ring_edge++;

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

  // On the RTL the counts come from the instances that ECO 1 binds into the
  // register block and the store. The netlist has neither level, and its
  // bind file puts the same monitor into the top and defines the macro.
`ifdef OVERLAPS_NETLIST
  `define CLEAR_MONITOR dut.u_saturated_clear_overlaps
  `define STORE_MONITOR dut.u_store_read_overlaps
`else
  `define CLEAR_MONITOR dut.u_regs.u_saturated_clear_overlaps
  `define STORE_MONITOR dut.u_store.u_store_read_overlaps
`endif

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
  // Scoreboard
  // ==========================================================================
  int checks = 0;

  function automatic void compare(logic [31:0] seen, logic [31:0] expected, string what);
    checks++;
    if (seen !== expected) fail($sformatf("%s reads %h, expected %h", what, seen, expected));
  endfunction

  task automatic read_checked(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    u_ring.read_register(address, data);
    compare(data, expected, what);
  endtask

  // The read clears TLM_SATURATED, so the mirror starts again from zero.
  task automatic check_saturated(string what);
    read_checked(REG_TLM_SATURATED, saturated_reports > 32'hFFFF ? 32'hFFFF : saturated_reports, what);
    saturated_reports = 0;
  endtask

  // TLM_COUNT is cleared by its read as well
  int counted_from = 0;

  task automatic check_tlm_count(string what);
    read_checked(REG_TLM_COUNT, u_tlm.accepted - counted_from, what);
    counted_from = u_tlm.accepted;
  endtask

  task automatic check_store(int set, int entry, int tap);
    read_checked(store_address(set, entry, tap), {4'b0, store_field[set][entry][tap]},
                 $sformatf("store %0d/%0d/%0d", set, entry, tap));
  endtask

  // ==========================================================================
  // Common tasks
  // ==========================================================================
  task automatic dsp_cycles(int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic tlm_cycles(int count);
    repeat (count) @(negedge clk_tlm);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_tlm_ready();
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk_tlm);
      if (tlm_tready === 1'b1) return;
    end
    fail("tlm_tready did not rise after reset");
  endtask

  task automatic reset_all();
    ring_cycles(10);
    rst_ring_n = 1;
    @(negedge clk_tlm);
    rst_tlm_n = 1;
    @(negedge clk_dsp);
    rst_dsp_n = 1;
    wait_tlm_ready();
    ring_cycles(4);
  endtask

  // The update engine takes well under 300 cycles to empty its FIFO.
  task automatic settle_reports();
    u_tlm.wait_idle();
    dsp_cycles(300);
  endtask

  // all four taps of an entry written, so that no word holds an unknown
  function automatic void write_entry(int set, int entry, int value_i, int value_q);
    for (int tap = 0; tap < 4; tap++) u_tlm.send(make_report(1, set, entry, tap, value_i, value_q));
  endfunction

  // ==========================================================================
  // Timing of the rounds
  // ==========================================================================
  // The update engine takes a report every six clk_dsp cycles, and one
  // clk_ring cycle is 15.0015 of them. Reads 9 clk_ring cycles apart (one
  // filler byte after each packet) land three cycles of the loop apart, so a
  // round meets two of the loop's six cycles, where the top testbench's
  // reads, 8 clk_ring cycles apart, keep to one. Each round starts on the
  // same clk_ring edge of the 320 ns period that clk_ring and clk_tlm share,
  // and round k starts its reports k clk_tlm cycles (3.84 clk_dsp cycles
  // each) later, so six rounds spread the reads over the whole loop.
  localparam int ROUNDS        = 6;
  localparam int ROUND_READS   = 10;
  localparam int ROUND_REPORTS = 300;
  localparam int READ_GAP      = 1;
  localparam int LEAD_CYCLES   = 4;
  localparam int GRID_EDGES    = 32;

  task automatic wait_grid();
    do @(posedge clk_ring); while (ring_edge % GRID_EDGES != 0);
    @(negedge clk_ring);
  endtask

  // ==========================================================================
  // Clears of TLM_SATURATED beside clamped reports
  // ==========================================================================
  // Every report of the stream adds 1 to I of a field whose I is +8191, so
  // every one is clamped and counted. A read that clears the count in the cycle of an
  // event must keep that event, so the reads and the last one add up to the
  // stream.
  localparam int CLEAR_SET = 16;

  task automatic test_clears();
    int           reads [$];
    ring_status_t status;
    logic [31:0]  data;
    int           summed, done, refused;

    write_entry(CLEAR_SET, 0, 8191, -8192);
    settle_reports();
    check_saturated("clears: TLM_SATURATED before the rounds");

    for (int round = 0; round < ROUNDS; round++) begin
      reads.delete();
      wait_grid();
      u_ring.push_filler(LEAD_CYCLES);
      for (int read = 0; read < ROUND_READS; read++)
        reads.push_back(u_ring.push_packet(NODE_ADDRESS, 0, REG_TLM_SATURATED, $urandom, READ_GAP));
      tlm_cycles(round);
      repeat (ROUND_REPORTS) u_tlm.send(make_report(0, CLEAR_SET, 0, 0, 1, 0));

      summed  = 0;
      done    = 0;
      refused = 0;
      foreach (reads[index]) begin
        u_ring.wait_answer(reads[index], status, data);
        case (status)
          RING_DONE: begin
            done++;
            summed += data;
            checks++;
            if (data[31:16] !== 16'h0) fail($sformatf("clears: round %0d read %0d gives %h", round, index, data));
          end
          RING_REFUSED: refused++;
          default: fail($sformatf("clears: round %0d read %0d got no answer", round, index));
        endcase
      end
      settle_reports();
      u_ring.read_register(REG_TLM_SATURATED, data);
      compare(summed + data, saturated_reports,
              $sformatf("clears: round %0d, %0d reads and the last one, TLM_SATURATED summed", round, done));
      saturated_reports = 0;
      $display("clears: round %0d, %0d clamped reports, %0d reads done, %0d refused, overlaps so far %0d",
               round, ROUND_REPORTS, done, refused, `CLEAR_MONITOR.overlaps);
    end

    for (int tap = 0; tap < 4; tap++) check_store(CLEAR_SET, 0, tap);
    check_tlm_count("clears: TLM_COUNT");
  endtask

  // ==========================================================================
  // Store reads in the engine's data cycle
  // ==========================================================================
  // Reports go to even banks and the reads to an odd one, so that a read can
  // be granted in the cycle after the engine's read. Even rounds send adds
  // of (+1, +1) onto a field that never clamps, odd rounds adds of (+1, -1)
  // onto a field at (+8191, -8192) that always does, round k on tap k mod 4.
  // The field read holds (0, +8191), which judges every one of them the
  // other way, so a flag taken from the field register after the data cycle
  // changes the count.
  localparam int STORE_SET     = 20;
  localparam int SMOOTH_ENTRY  = 0;
  localparam int CLAMPED_ENTRY = 2;
  localparam int READ_ENTRY    = 1;

  task automatic test_store_reads();
    int           reads [$];
    ring_status_t status;
    logic [31:0]  data, expected;
    int           done, refused, entry, value_q;

    write_entry(STORE_SET, SMOOTH_ENTRY, 0, 0);
    write_entry(STORE_SET, CLAMPED_ENTRY, 8191, -8192);
    write_entry(STORE_SET, READ_ENTRY, 0, 8191);
    settle_reports();
    check_saturated("store: TLM_SATURATED before the rounds");
    expected = {4'b0, store_field[STORE_SET][READ_ENTRY][0]};

    for (int round = 0; round < ROUNDS; round++) begin
      entry   = round % 2 ? CLAMPED_ENTRY : SMOOTH_ENTRY;
      value_q = round % 2 ? -1 : 1;
      reads.delete();
      wait_grid();
      u_ring.push_filler(LEAD_CYCLES);
      for (int read = 0; read < ROUND_READS; read++)
        reads.push_back(u_ring.push_packet(NODE_ADDRESS, 0, store_address(STORE_SET, READ_ENTRY, 0),
                                           $urandom, READ_GAP));
      tlm_cycles(round);
      repeat (ROUND_REPORTS) u_tlm.send(make_report(0, STORE_SET, entry, round % 4, 1, value_q));

      done    = 0;
      refused = 0;
      foreach (reads[index]) begin
        u_ring.wait_answer(reads[index], status, data);
        case (status)
          RING_DONE: begin
            done++;
            compare(data, expected, $sformatf("store: round %0d read %0d of %0d/%0d/0",
                                              round, index, STORE_SET, READ_ENTRY));
          end
          RING_REFUSED: refused++;
          default: fail($sformatf("store: round %0d read %0d got no answer", round, index));
        endcase
      end
      settle_reports();
      check_saturated($sformatf("store: round %0d, TLM_SATURATED", round));
      $display("store: round %0d, %0d %s reports, %0d reads done, %0d refused, overlaps so far %0d",
               round, ROUND_REPORTS, round % 2 ? "clamped" : "unclamped", done, refused, `STORE_MONITOR.overlaps);
    end

    for (int tap = 0; tap < 4; tap++) begin
      check_store(STORE_SET, SMOOTH_ENTRY, tap);
      check_store(STORE_SET, CLAMPED_ENTRY, tap);
      check_store(STORE_SET, READ_ENTRY, tap);
    end
    check_tlm_count("store: TLM_COUNT");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int clear_overlaps, store_overlaps;
    $display("overlap test, clk_dsp period %0.4f ns", period_ns);
    if (dpd_ref_pkg::worked_value_errors() != 0) fail("reference model fails its worked values");

    reset_all();
    read_checked(REG_ID, ID_VALUE, "ID");
    test_clears();
    test_store_reads();

    clear_overlaps = `CLEAR_MONITOR.overlaps;
    store_overlaps = `STORE_MONITOR.overlaps;
    if (clear_overlaps == 0) fail("no clear of TLM_SATURATED in the cycle of an event");
    if (store_overlaps == 0) fail("no ring read of the store in the engine's data cycle");

    run_ending = 1;
    dsp_cycles(4);
    $display("scoreboard: %0d checks, %0d errors", checks, error_count);
    $display("counted: %0d clears in the cycle of an event, %0d store reads in the data cycle",
             clear_overlaps, store_overlaps);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #60000;
    fail("watchdog: the run did not end in time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
