--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -42,19 +42,21 @@
   input  logic [GAIN_BITS-1:0]      store_data,
 
   // update engine
-  input  logic                      report_applied
+  input  logic                      report_applied,
+  input  logic                      report_saturated
 );
 
   // ==========================================================================
   // Register map
   // ==========================================================================
-  localparam logic [31:0] DESIGN_ID          = 32'h4450_0001;
+  localparam logic [31:0] DESIGN_ID          = 32'h4450_0002;
   localparam logic [15:0] ADDR_ID            = 16'h0000;
   localparam logic [15:0] ADDR_LANE_ENABLE   = 16'h0001;
   localparam logic [15:0] ADDR_SYSREF_REARM  = 16'h0002;
   localparam logic [15:0] ADDR_PHASE_ERROR   = 16'h0003;
   localparam logic [15:0] ADDR_PHASE_LOCKED  = 16'h0004;
   localparam logic [15:0] ADDR_TLM_COUNT     = 16'h0005;
+  localparam logic [15:0] ADDR_TLM_SATURATED = 16'h0006;
   localparam logic [11:0] PAGE_LANE_COUNT    = 12'h001;
   localparam logic [4:0]  PAGE_SCHEDULE      = 5'b00010;
   localparam logic [1:0]  PAGE_STORE         = 2'b01;
@@ -69,6 +71,7 @@
   logic [LANES-1:0]      locked_q;
   logic [LANES-1:0]      phase_error_q;
   logic                  applied_q;
+  logic                  saturated_q;
   logic [LANES-1:0]      schedule_done_q;
   logic                  store_done_q;
 
@@ -81,6 +84,7 @@
       locked_q        <= '0;
       phase_error_q   <= '0;
       applied_q       <= 1'b0;
+      saturated_q     <= 1'b0;
       schedule_done_q <= '0;
       store_done_q    <= 1'b0;
     end else begin
@@ -91,6 +95,7 @@
       locked_q        <= lane_locked;
       phase_error_q   <= lane_phase_error;
       applied_q       <= report_applied;
+      saturated_q     <= report_saturated;
       schedule_done_q <= schedule_done;
       store_done_q    <= store_done;
     end
@@ -133,6 +138,7 @@
   logic             rearm_write;
   logic             phase_error_write;
   logic             tlm_count_clear;
+  logic             saturated_count_clear;
   logic [LANES-1:0] lane_count_clear;
 
   assign lane_page       = address_q[15:4] == PAGE_LANE_COUNT;
@@ -149,6 +155,7 @@
   assign rearm_write       = write_access & (address_q == ADDR_SYSREF_REARM);
   assign phase_error_write = write_access & (address_q == ADDR_PHASE_ERROR);
   assign tlm_count_clear   = access_q & (address_q == ADDR_TLM_COUNT);
+  assign saturated_count_clear = access_q & (address_q == ADDR_TLM_SATURATED);
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
@@ -191,6 +198,8 @@
   logic [LANES-1:0][15:0] accepted_count_q;
   logic [LANES-1:0][15:0] refused_count_q;
   logic [LANES-1:0][2:0]  last_refused_q;
+  logic [15:0]            saturated_count_q;
+  logic                   saturated_event;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -202,6 +211,19 @@
     end
   end
 
+  // The saturated count holds at all ones
+  assign saturated_event = applied_q & saturated_q;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturated_count_q <= '0;
+    end else if (saturated_count_clear) begin
+      saturated_count_q <= 16'(saturated_event);
+    end else if (saturated_event && saturated_count_q != 16'hffff) begin
+      saturated_count_q <= saturated_count_q + 16'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       accepted_count_q <= '0;
@@ -243,6 +265,7 @@
         ADDR_PHASE_ERROR:  local_data = 32'(phase_error_sticky);
         ADDR_PHASE_LOCKED: local_data = 32'(locked_q);
         ADDR_TLM_COUNT:    local_data = tlm_count_q;
+        ADDR_TLM_SATURATED: local_data = 32'(saturated_count_q);
         default:           local_data = 32'd0;
       endcase
     end
--- a/rtl/dpd_top.sv
+++ b/rtl/dpd_top.sv
@@ -512,6 +512,7 @@
   logic                   store_read_done;
   logic [GAIN_BITS-1:0]   store_read_data;
   logic                   report_applied;
+  logic                   report_saturated;
 
   dpd_ring_node u_ring_node (
     .clk_ring       (ring_clock),
@@ -559,7 +560,8 @@
     .store_tap           (store_read_tap),
     .store_done          (store_read_done),
     .store_data          (store_read_data),
-    .report_applied      (report_applied)
+    .report_applied      (report_applied),
+    .report_saturated    (report_saturated)
   );
 
   // ==========================================================================
@@ -609,7 +611,8 @@
     .store_data_valid (engine_data_valid),
     .store_data       (engine_data),
     .store_field      (engine_field),
-    .applied          (report_applied)
+    .applied          (report_applied),
+    .saturated        (report_saturated)
   );
 
   // ==========================================================================
--- a/rtl/dpd_update_engine.sv
+++ b/rtl/dpd_update_engine.sv
@@ -25,7 +25,8 @@
   input  logic [GAIN_BITS-1:0] store_field,
 
   // register block
-  output logic                 applied
+  output logic                 applied,
+  output logic                 saturated
 );
 
   localparam logic [13:0] GAIN_MAX = 14'h1fff;
@@ -75,8 +76,19 @@
     return sum[13:0];
   endfunction
 
+  function automatic logic add_overflows(logic [13:0] field, logic [13:0] value);
+    logic [14:0] sum;
+    sum = {field[13], field} + {value[13], value};
+    return sum[14] != sum[13];
+  endfunction
+
   logic [GAIN_BITS-1:0] new_field;
   logic [WORD_BITS-1:0] merged_word;
+  logic                 field_saturated;
+
+  // An add report whose I or Q sum is clamped; a write report never is
+  assign field_saturated = ~overwrite_q
+                         & (add_overflows(store_field[27:14], value_q_q) | add_overflows(store_field[13:0], value_i_q));
 
   always_comb begin
     if (overwrite_q) begin
@@ -101,6 +113,7 @@
   // side slots.
   logic                 write_request;
   logic [WORD_BITS-1:0] word_q;
+  logic                 saturated_q;
   logic                 applied_q;
 
   assign write_request = (state_q == MERGE && store_data_valid) || state_q == WRITE;
@@ -140,7 +153,8 @@
 
   always_ff @(posedge clk) begin
     if (state_q == MERGE && store_data_valid) begin
-      word_q <= merged_word;
+      word_q      <= merged_word;
+      saturated_q <= field_saturated;
     end
   end
 
@@ -151,5 +165,6 @@
   assign store_tap     = tap_q;
   assign store_word    = word_q;
   assign applied       = applied_q;
+  assign saturated     = saturated_q;
 
 endmodule
