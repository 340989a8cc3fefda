# ----------------------------------------------------------------------------
# tb.patch : top bench tests of TLM_SATURATED and the revision 1.1 ID
# ----------------------------------------------------------------------------
--- a/tb/dpd_ref_pkg.sv
+++ b/tb/dpd_ref_pkg.sv
@@ -182,6 +182,10 @@
     if (blend_weight(0, 0)                       != 32)    errors++;
     if (round_saturate(64'sd2047, -64'sd2049)    != 32'hffff_0000) errors++;
     if (round_saturate(64'sd1 << 40, -(64'sd1 << 40)) != 32'h8000_7fff) errors++;
+    if (!report_saturates(gain_word(8191, 0), 64'(gain_word(1, 0))))    errors++;
+    if (!report_saturates(gain_word(0, -8192), 64'(gain_word(0, -1)))) errors++;
+    if (report_saturates(gain_word(8190, -8191), 64'(gain_word(1, -1)))) errors++;
+    if (report_saturates(gain_word(8191, 8191), 64'h400_0000_0000 | 64'(gain_word(8191, 8191)))) errors++;
     return errors;
   endfunction
 
@@ -204,6 +208,15 @@
                      saturate14(gain_part(field, 1) + gain_part(value, 1)));
   endfunction
 
+  // an add report whose I or Q sum leaves the 14-bit range; a write never
+  function automatic bit report_saturates(gain_t field, logic [63:0] report);
+    longint sum_i, sum_q;
+    if (report[42]) return 0;
+    sum_i = gain_part(field, 0) + gain_part(report[27:0], 0);
+    sum_q = gain_part(field, 1) + gain_part(report[27:0], 1);
+    return sum_i != saturate14(sum_i) || sum_q != saturate14(sum_q);
+  endfunction
+
   // one report applied to a whole 112-bit store entry
   function automatic logic [111:0] report_apply_entry(logic [111:0] entry, logic [63:0] report);
     int tap;
--- a/tb/dpd_top_env_pkg.sv
+++ b/tb/dpd_top_env_pkg.sv
@@ -8,18 +8,19 @@
   // ==========================================================================
   // Ring registers
   // ==========================================================================
-  localparam logic [7:0]  NODE_ADDRESS     = 8'h5D;
-  localparam logic [15:0] REG_ID           = 16'h0000;
-  localparam logic [15:0] REG_LANE_ENABLE  = 16'h0001;
-  localparam logic [15:0] REG_SYSREF_REARM = 16'h0002;
-  localparam logic [15:0] REG_PHASE_ERROR  = 16'h0003;
-  localparam logic [15:0] REG_PHASE_LOCKED = 16'h0004;
-  localparam logic [15:0] REG_TLM_COUNT    = 16'h0005;
-  localparam logic [15:0] REG_LANE_COUNT   = 16'h0010;
-  localparam logic [15:0] REG_LANE_STATUS  = 16'h0018;
-  localparam logic [15:0] REG_SCHEDULE     = 16'h1000;
-  localparam logic [15:0] REG_STORE        = 16'h4000;
-  localparam logic [31:0] ID_VALUE         = 32'h4450_0001;
+  localparam logic [7:0]  NODE_ADDRESS      = 8'h5D;
+  localparam logic [15:0] REG_ID            = 16'h0000;
+  localparam logic [15:0] REG_LANE_ENABLE   = 16'h0001;
+  localparam logic [15:0] REG_SYSREF_REARM  = 16'h0002;
+  localparam logic [15:0] REG_PHASE_ERROR   = 16'h0003;
+  localparam logic [15:0] REG_PHASE_LOCKED  = 16'h0004;
+  localparam logic [15:0] REG_TLM_COUNT     = 16'h0005;
+  localparam logic [15:0] REG_TLM_SATURATED = 16'h0006;
+  localparam logic [15:0] REG_LANE_COUNT    = 16'h0010;
+  localparam logic [15:0] REG_LANE_STATUS   = 16'h0018;
+  localparam logic [15:0] REG_SCHEDULE      = 16'h1000;
+  localparam logic [15:0] REG_STORE         = 16'h4000;
+  localparam logic [31:0] ID_VALUE          = 32'h4450_0002;
 
   typedef enum int {RING_DONE, RING_REFUSED, RING_LOST} ring_status_t;
 
@@ -72,6 +73,9 @@
     return 14'(sum);
   endfunction
 
+  // add reports with a clamped part since the last clear of TLM_SATURATED
+  int unsigned saturated_reports = 0;
+
   // Reports are applied in the mirror when the port accepts them; tests wait
   // for the engine to drain before a fetch or a read depends on the result.
   function automatic void apply_report(logic [63:0] report);
@@ -79,6 +83,7 @@
     set   = int'(report[41:36]);
     entry = int'(report[33:28]);
     tap   = int'(report[35:34]);
+    if (dpd_ref_pkg::report_saturates(store_field[set][entry][tap], report)) saturated_reports++;
     if (report[42]) begin
       store_field[set][entry][tap] = report[27:0];
     end else begin
--- a/tb/dpd_top_tb.sv
+++ b/tb/dpd_top_tb.sv
@@ -186,6 +186,16 @@
     int gap_before;
   } dwell_row_t;
 
+  // a field written first, then one report on it
+  typedef struct {
+    int field_i;
+    int field_q;
+    bit op;
+    int value_i;
+    int value_q;
+    bit clamped;
+  } clamp_case_t;
+
   longint dsp_release_edge = 0;
   real    watchdog_us = 0;
 
@@ -372,6 +382,15 @@
     u_ring.expect_register(store_address(set, entry, tap), {4'b0, store_field[set][entry][tap]});
   endtask
 
+  // The read clears TLM_SATURATED and its mirror alike.
+  task automatic check_saturated();
+    u_ring.expect_register(REG_TLM_SATURATED, saturated_reports > 32'hFFFF ? 32'hFFFF : saturated_reports);
+    saturated_reports = 0;
+  endtask
+
+  // clk_dsp reset clears the count
+  always @(negedge rst_dsp_n) saturated_reports = 0;
+
   task automatic check_phase_errors();
     logic [31:0] expected;
     expected = '0;
@@ -442,6 +461,7 @@
     longint        origin;
     realtime       window;
     real           rate, slowest;
+    bit            written [int];
 
     reset_all();
     for (int set = 0; set < 4; set++) load_set(set, 64, set % 2);
@@ -464,9 +484,14 @@
     fork
       for (int pulse = 1; pulse <= 8; pulse++) pulse_sysref_at(origin + 256 * pulse);
       for (int report = 0; report < 200; report++) begin
-        u_tlm.send(make_report(1'($urandom_range(1)), 60 + int'($urandom_range(3)),
-                               int'($urandom_range(63)), int'($urandom_range(3)),
-                               int'($urandom_range(16383)) - 8192, int'($urandom_range(16383)) - 8192), 0);
+        logic [63:0] word;
+        word = make_report(1'($urandom_range(1)), 60 + int'($urandom_range(3)),
+                           int'($urandom_range(63)), int'($urandom_range(3)),
+                           int'($urandom_range(16383)) - 8192, int'($urandom_range(16383)) - 8192);
+        // the first report to a field writes it, so every later add is known
+        if (!written.exists(int'(word[41:28]))) word[42] = 1;
+        written[int'(word[41:28])] = 1;
+        u_tlm.send(word);
         tlm_cycles(3);
       end
     join
@@ -483,6 +508,7 @@
 
     settle_reports();
     u_ring.expect_register(REG_TLM_COUNT, 200);
+    check_saturated();
     u_ring.expect_register(REG_PHASE_ERROR, 0);
     u_ring.expect_register(REG_PHASE_LOCKED, 32'hFF);
     check_lane_registers();
@@ -560,6 +586,31 @@
     logic [31:0]   impulse [16];
     longint        origin, slot;
     int            reports_applied;
+    int            clamped;
+    logic [15:0]   store_reads [$];
+    logic [31:0]   store_words [$];
+    clamp_case_t   clamp_cases [$] = '{
+      // I, Q and both clamped at each bound
+      '{ 8000,     0, 0,   500,     0, 1},
+      '{-8000,   100, 0,  -500,   100, 1},
+      '{    0,  8191, 0,     0,     1, 1},
+      '{   -1, -8192, 0,     1,    -1, 1},
+      '{ 8191,  8191, 0,     1,     1, 1},
+      '{-8192, -8192, 0, -8192, -8192, 1},
+      '{ 8191, -8192, 0,  8191, -8192, 1},
+      '{-8192,  8191, 0,    -1,     1, 1},
+      // sums that land on a bound or stay inside
+      '{ 8000, -8000, 0,   191,  -192, 0},
+      '{    1,    -1, 0,  8190, -8191, 0},
+      '{   -1,     0, 0, -8191,  8191, 0},
+      '{ 8191, -8192, 0,     0,     0, 0},
+      '{ 8191, -8192, 0, -8192,  8191, 0},
+      '{  100,   200, 0,   -50,    25, 0},
+      // write reports of extreme values over fields at the bounds
+      '{ 8191,  8191, 1,  8191,  8191, 0},
+      '{-8192, -8192, 1, -8192, -8192, 0},
+      '{ 8191, -8192, 1, -8192,  8191, 0}
+    };
 
     reset_all();
     load_set(10, 16, 0);
@@ -670,14 +721,53 @@
       for (int tap = 0; tap < 4; tap++) check_store(10, entry, tap);
     u_ring.expect_register(REG_TLM_COUNT, reports_applied);
     u_ring.expect_register(REG_TLM_COUNT, 0);
+    check_saturated();
+
+    // An add report counts in TLM_SATURATED once when I, Q or both are
+    // clamped. A sum that lands on a bound and a write report never count.
+    clamped = 0;
+    foreach (clamp_cases[row]) begin
+      u_tlm.send(make_report(1, 13, row, row % 4, clamp_cases[row].field_i, clamp_cases[row].field_q));
+      u_tlm.send(make_report(clamp_cases[row].op, 13, row, row % 4,
+                             clamp_cases[row].value_i, clamp_cases[row].value_q));
+      if (clamp_cases[row].clamped) clamped++;
+    end
+    settle_reports();
+    if (saturated_reports != clamped)
+      fail($sformatf("update: mirror counts %0d clamped reports, the cases %0d", saturated_reports, clamped));
+    check_saturated();
+
+    // Store reads from the ring while reports are in the engine. Each report
+    // is judged on its own field, and the fields read beside it would judge
+    // it the other way. The reports use even banks and the reads odd ones,
+    // so that a read can be granted in the cycle after the engine's read and
+    // reach the store's field register in the engine's data cycle.
+    u_tlm.send(make_report(1, 13, 20, 0, 0, 0));
+    u_tlm.send(make_report(1, 13, 22, 1, 8191, -8192));
+    u_tlm.send(make_report(1, 13, 21, 0, 8191, 8191));
+    u_tlm.send(make_report(1, 13, 23, 1, 0, 0));
+    settle_reports();
+    for (int report = 0; report < 96; report++)
+      u_tlm.send(make_report(0, 13, 20 + 2 * (report % 2), report % 2, 1, report % 2 ? -1 : 1));
+    for (int read = 0; read < 8; read++) begin
+      store_reads.push_back(store_address(13, 21 + 2 * (read % 2), read % 2));
+      store_words.push_back({4'b0, store_field[13][21 + 2 * (read % 2)][read % 2]});
+    end
+    expect_words(store_reads, store_words);
+    settle_reports();
+    check_saturated();
+    check_store(13, 20, 0);
     check_lane_registers();
   endtask
 
   // ==========================================================================
   // Ring and registers
   // ==========================================================================
+  localparam int CLEAR_REPORTS = 300;
+  localparam int CLEAR_READS   = 18;
+
   task automatic test_ring();
-    logic [15:0]  unmapped [$] = '{16'h0006, 16'h000F, 16'h0017, 16'h0020, 16'h0FFF,
+    logic [15:0]  unmapped [$] = '{16'h0007, 16'h000F, 16'h0017, 16'h0020, 16'h0FFF,
                                    16'h1800, 16'h3FFF, 16'h8000, 16'hFFFF};
     logic [31:0]  schedule_mask = 32'h803F_073F;
     logic [31:0]  data, old_values [3], new_values [3];
@@ -685,6 +775,8 @@
     int           packets [$];
     int           refused;
     longint       origin;
+    int           reads [$];
+    int           counted;
 
     reset_all();
 
@@ -728,6 +820,37 @@
     u_ring.write_register(REG_TLM_COUNT, 32'h1);
     u_ring.expect_register(REG_TLM_COUNT, 0);
 
+    // TLM_SATURATED is cleared by a read and by a write, which loads nothing
+    u_tlm.send(make_report(1, 16, 0, 0, 8191, -8192));
+    repeat (3) u_tlm.send(make_report(0, 16, 0, 0, 1, 0));
+    settle_reports();
+    check_saturated();
+    u_ring.expect_register(REG_TLM_SATURATED, 0);
+    repeat (2) u_tlm.send(make_report(0, 16, 0, 0, 0, -1));
+    settle_reports();
+    u_ring.write_register(REG_TLM_SATURATED, 32'hFFFF_FFFF);
+    saturated_reports = 0;
+    u_ring.expect_register(REG_TLM_SATURATED, 0);
+
+    // Reads back to back beside a stream of clamped reports, so that clears
+    // meet events in their own cycle. The reads must add up to the stream.
+    repeat (CLEAR_REPORTS) u_tlm.send(make_report(0, 16, 0, 0, 1, 0));
+    for (int read = 0; read < CLEAR_READS; read++)
+      reads.push_back(u_ring.push_packet(NODE_ADDRESS, 0, REG_TLM_SATURATED, $urandom, 0));
+    counted = 0;
+    foreach (reads[index]) begin
+      u_ring.wait_answer(reads[index], status, data);
+      if (status == RING_DONE) counted += data;
+      else if (status == RING_LOST) fail($sformatf("ring: read %0d of TLM_SATURATED got no answer", index));
+      if (status == RING_DONE && data[31:16] !== 16'h0) fail($sformatf("ring: TLM_SATURATED reads %h", data));
+    end
+    settle_reports();
+    u_ring.read_register(REG_TLM_SATURATED, data);
+    if (counted + data != CLEAR_REPORTS)
+      fail($sformatf("ring: reads of TLM_SATURATED add up to %0d over %0d clamped reports",
+                     counted + data, CLEAR_REPORTS));
+    saturated_reports = 0;
+
     // phase taken, then a pulse at an odd distance and the write-one-to-clear
     origin = dsp_edge + 20;
     pulse_sysref_at(origin);
@@ -923,6 +1046,7 @@
     ring_status_t  status;
     logic [31:0]   data;
     int            request;
+    int            start_count, counted;
 
     reset_all();
     load_set(30, 16, 0);
@@ -983,6 +1107,37 @@
     u_ring.expect_register(REG_PHASE_ERROR, 32'h0);
     check_lane_registers();
 
+    // rst_dsp_n alone while clamped reports are counted, with a read of
+    // TLM_SATURATED made as soon as the ring takes it after release. The
+    // burst's field shows that counting was under way, and only the report
+    // that waited through the reset may count.
+    u_tlm.send(make_report(1, 34, 0, 0, 0, 8191));
+    u_tlm.send(make_report(1, 34, 1, 0, -1, 0));
+    settle_reports();
+    start_count = u_tlm.accepted;
+    for (int report = 0; report < 12; report++) u_tlm.send(make_report(0, 34, 0, 0, 1, 1), 0);
+    wait_accepted(start_count + 6);
+    @(negedge clk_dsp);
+    rst_dsp_n = 0;
+    for (int lane = 0; lane < 8; lane++) withdraw_lane(lane);
+    u_tlm.withdraw();
+    u_tlm.send(make_report(0, 34, 1, 0, -8192, 0));
+    dsp_cycles(8);
+    rst_dsp_n = 1;
+    dsp_release_edge = dsp_edge + 1;
+    request = u_ring.post(0, REG_TLM_SATURATED, 32'h0);
+    u_ring.wait_request(request, status, data);
+    if (status == RING_LOST) fail("ring: read of TLM_SATURATED after rst_dsp_n got no answer");
+    counted = status == RING_DONE ? int'(data) : 0;
+    settle_reports();
+    u_ring.read_register(store_address(34, 0, 0), data);
+    if (data[13:0] == 14'd0) fail("reset_dsp: no clamped report was counted before rst_dsp_n");
+    u_ring.read_register(REG_TLM_SATURATED, data);
+    if (counted + int'(data) != saturated_reports)
+      fail($sformatf("reset_dsp: TLM_SATURATED counts %0d reports after rst_dsp_n, %0d expected",
+                     counted + int'(data), saturated_reports));
+    saturated_reports = 0;
+
     // all three resets together, each at its minimum length
     @(negedge clk_dsp);
     rst_dsp_n  = 0;
@@ -1030,6 +1185,7 @@
     int            request;
     ring_status_t  status;
     logic [31:0]   data;
+    int            taken, applied;
 
     reset_all();
     load_set(40, 16, 0);
@@ -1148,6 +1304,31 @@
     end
     for (int part = 0; part < 4; part++) check_store(42, part, 1);
     u_ring.expect_register(REG_TLM_COUNT, 4 + 4 * 18);
+
+    // rst_tlm_n alone with clamped reports in the FIFO. Those that it drops
+    // are not counted, and the count from before the reset stays.
+    u_tlm.send(make_report(1, 43, 0, 0, 0, 8191));
+    u_tlm.send(make_report(1, 43, 1, 0, 0, -8192));
+    repeat (3) u_tlm.send(make_report(0, 43, 1, 0, 0, -1));
+    settle_reports();
+    start_count = u_tlm.accepted;
+    for (int report = 0; report < 16; report++) u_tlm.send(make_report(0, 43, 0, 0, 1, 1), 0);
+    wait_accepted(start_count + 10);
+    @(negedge clk_tlm);
+    rst_tlm_n = 0;
+    u_tlm.withdraw();
+    taken = u_tlm.accepted - start_count;
+    tlm_cycles(8);
+    rst_tlm_n = 1;
+    wait_tlm_ready();
+    settle_reports();
+    u_ring.read_register(store_address(43, 0, 0), data);
+    applied = int'(data[13:0]);
+    if (applied >= taken || data[27:14] !== 14'h1FFF)
+      fail($sformatf("reset_tlm: field reads I %0d Q %h after %0d accepted reports, some dropped expected",
+                     applied, data[27:14], taken));
+    saturated_reports += applied;
+    check_saturated();
   endtask
 
   // ==========================================================================
@@ -1443,6 +1624,7 @@
     u_ring.expect_register(REG_LANE_ENABLE, 32'hFF);
     u_ring.expect_register(REG_PHASE_LOCKED, 32'h0);
     u_ring.expect_register(REG_PHASE_ERROR, 32'h0);
+    u_ring.expect_register(REG_TLM_SATURATED, 32'h0);
     lock_lanes(origin);
     wait_offers();
     u_ring.expect_register(REG_PHASE_LOCKED, 32'hFF);
--- /dev/null
+++ b/tb/dpd_top_eco1_overlaps.sv
@@ -0,0 +1,58 @@
+// ----------------------------------------------------------------------------
+// dpd_top_eco1_overlaps.sv : counts of same-cycle overlaps inside the top
+// ----------------------------------------------------------------------------
+// This monitor is bound into the design, so it stays out of the sign-off
+// bench's file list and runs in the simulator's runs of the patched bench.
+module dpd_top_eco1_overlaps #(
+  parameter string OVERLAP = "",
+  parameter string TEST    = ""
+) (
+  input logic clk,
+  input logic reset,
+  input logic first,
+  input logic second
+);
+  timeunit 1ns;
+  timeprecision 1fs;
+
+  int unsigned overlaps = 0;
+
+  // cycles out of reset only
+  always_ff @(posedge clk) begin
+    if (!reset && first && second) overlaps <= overlaps + 1;
+  end
+
+  final begin
+    string test;
+    if (!$value$plusargs("test=%s", test)) test = "workload";
+    $display("overlaps: %s seen %0d times", OVERLAP, overlaps);
+    if (test == TEST && overlaps == 0) begin
+      $error("overlaps: no %s in the %s run", OVERLAP, TEST);
+      $display("BENCH FAIL");
+    end
+  end
+endmodule
+
+// clearing cycle of TLM_SATURATED with a counted event
+bind dpd_regs dpd_top_eco1_overlaps #(
+  .OVERLAP ("clear of TLM_SATURATED in the cycle of an event"),
+  .TEST    ("ring")
+) u_saturated_clear_overlaps (
+  .clk    (clk),
+  .reset  (reset),
+  .first  (saturated_count_clear),
+  .second (saturated_event)
+);
+
+// A ring read whose field enters the store's field register at the edge
+// that ends the engine's data cycle. A flag taken from that register after
+// the data cycle would judge the report against the ring read's field.
+bind dpd_kernel_store dpd_top_eco1_overlaps #(
+  .OVERLAP ("ring read of the store in the engine's data cycle"),
+  .TEST    ("update")
+) u_store_read_overlaps (
+  .clk    (clk),
+  .reset  (reset),
+  .first  (engine_data_valid_q),
+  .second (ring_read_d3)
+);
