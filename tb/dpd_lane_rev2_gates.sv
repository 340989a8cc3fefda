// ----------------------------------------------------------------------------
// dpd_lane_rev2_gates.sv : clock gate checks inside the lane
// ----------------------------------------------------------------------------
// Bound into every dpd_lane for the four-state runs of revision 2.0, never
// part of the sign-off bench. Each check arms once the lane's reset has been
// released for a few cycles; the reset checks also watch the first reset.
// A failure names the gate and the check: (a) unknown enable or gated clock,
// (b) no edge in a reset cycle, (c) a load lost or a register unlike its
// ungated copy, (d) an edge in a cycle where no sink loads. The checks of
// one gate and of an ungated copy here also serve dpd_top_rev2_gates.sv.

// ============================================================================
// Totals
// ============================================================================
package dpd_rev2_gates_pkg;

  localparam int LANE           = 0;
  localparam int TOP            = 1;
  localparam int GATES_PER_LANE = 11;
  localparam int GATES_AT_TOP   = 83;
  localparam int SETTLE         = 4;
  localparam int SHOWN          = 5;

  // totals of each level
  int  lanes        = 0;
  int  gates    [2] = '{0, 0};
  int  checks   [2] = '{0, 0};
  int  failures [2] = '{0, 0};
  int  idle     [2] = '{0, 0};
  bit  reported     = 0;

  // scope of a check with the monitor level taken out and its own name
  // replaced by the gate's
  function automatic string gate_path(string scope, string gate);
    string marker = ".u_gate_watch";
    int    last   = -1;
    for (int index = 0; index + marker.len() <= scope.len(); index++) begin
      if (scope.substr(index, index + marker.len() - 1) == marker) begin
        scope = {scope.substr(0, index - 1), scope.substr(index + marker.len(), scope.len() - 1)};
        break;
      end
    end
    for (int index = 0; index < scope.len(); index++) begin
      if (scope[index] == ".") last = index;
    end
    return {scope.substr(0, last), gate};
  endfunction

endpackage

// ============================================================================
// One gate
// ============================================================================
// must: a sink loads, so the gate has to pass the edge
// may:  a sink may load, so an edge is allowed
module dpd_rev2_gate_check #(
  parameter string GATE        = "",
  parameter bit    RESET_OPENS = 0,
  parameter int    LEVEL       = 0
) (
  input logic clk,
  input logic reset_n,
  input logic mode,
  input logic enable,
  input logic test_enable,
  input logic gated_clk,
  input logic must,
  input logic may
);
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_rev2_gates_pkg::*;

  string path;
  int    released = 0;
  bit    armed;
  int    checks   = 0;
  int    failures = 0;
  int    edges    = 0;
  bit    edge_seen;
  bit    test_seen;
  real   fall_time = -1.0;
  logic  must_q;
  logic  may_q;
  logic  reset_q;

  initial begin
    path = gate_path($sformatf("%m"), GATE);
    dpd_rev2_gates_pkg::gates[LEVEL]++;
  end

  function automatic void fail(string check, string detail);
    failures++;
    dpd_rev2_gates_pkg::failures[LEVEL]++;
    if (failures <= SHOWN) $error("gate %s: (%s) %s at %0t", path, check, detail, $realtime);
  endfunction

  assign armed = released > SETTLE;

  always @(posedge clk) begin
    released <= (reset_n === 1'b1) ? released + 1 : 0;
    must_q   <= must;
    may_q    <= may;
    reset_q  <= reset_n;
    if ($realtime == fall_time) test_seen = 1'b1;
    if (armed) begin
      checks++;
      dpd_rev2_gates_pkg::checks[LEVEL]++;
      if ($isunknown({enable, test_enable})) fail("a", $sformatf("enable %b, test enable %b", enable, test_enable));
    end
  end

  always @(gated_clk) begin
    if (gated_clk === 1'b1) begin
      edge_seen = 1'b1;
      edges++;
    end
    if (armed && $isunknown(gated_clk)) fail("a", "gated clock unknown");
  end

  // The latch may hold a test enable that has already fallen, and the clock
  // multiplexer pulses for no time when it leaves shift mode, so neither a
  // cycle in shift mode nor one of no width is judged. The mode is the
  // level's scan_mode port, so a test enable stuck high counts as open.
  always @(mode) begin
    if (mode !== 1'b0) test_seen = 1'b1;
  end

  always @(negedge clk) begin
    if (armed && !test_seen) begin
      if (edge_seen && may_q !== 1'b1) fail("d", "edge in a cycle where no sink loads");
      if (!edge_seen && must_q === 1'b1) fail("c", "a sink loads and the gate passed no edge");
    end
    if (RESET_OPENS && reset_q === 1'b0 && !test_seen) begin
      checks++;
      dpd_rev2_gates_pkg::checks[LEVEL]++;
      if (!edge_seen) fail("b", "no edge in a reset cycle");
    end
    edge_seen = 1'b0;
    test_seen = mode !== 1'b0;
    fall_time = $realtime;
  end

  final begin
    if (checks == 0) begin
      dpd_rev2_gates_pkg::failures[LEVEL]++;
      $error("gate %s: never checked", path);
    end
    if (edges == 0) dpd_rev2_gates_pkg::idle[LEVEL]++;
  end
endmodule

// ============================================================================
// Ungated copy of registers behind a gate
// ============================================================================
module dpd_rev2_gate_twin #(
  parameter string GATE  = "",
  parameter string NAME  = "",
  parameter int    WIDTH = 1,
  parameter int    LEVEL = 0
) (
  input logic             clk,
  input logic             reset_n,
  input logic             load,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] q
);
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_rev2_gates_pkg::*;

  string            path;
  int               released = 0;
  int               failures = 0;
  logic [WIDTH-1:0] twin;

  initial path = gate_path($sformatf("%m"), GATE);

  always @(posedge clk) begin
    released <= (reset_n === 1'b1) ? released + 1 : 0;
    if (load) twin <= d;
  end

  always @(negedge clk) begin
    if (released > SETTLE && !$isunknown(twin)) begin
      dpd_rev2_gates_pkg::checks[LEVEL]++;
      if (q !== twin) begin
        failures++;
        dpd_rev2_gates_pkg::failures[LEVEL]++;
        if (failures <= SHOWN) begin
          $error("gate %s: (c) %s is %h, ungated copy %h at %0t", path, NAME, q, twin, $realtime);
        end
      end
    end
  end
endmodule

// ============================================================================
// Lane: fetch write stage
// ============================================================================
module dpd_lane_rev2_gates_lane
  import dpd_pkg::*;
(
  input logic                  clk,
  input logic                  reset_n,
  input logic                  fch_valid_q,
  input logic [5:0]            fch_entry_q,
  input logic [FETCH_BITS-1:0] fch_data_q,
  input logic [5:0]            write_address_q,
  input logic [FETCH_BITS-1:0] write_gain_q
);
  dpd_rev2_gate_check #(
    .GATE ("u_write_clock_gate")
  ) u_write_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .mode        (dpd_lane.scan_mode),
    .enable      (dpd_lane.u_write_clock_gate.enable),
    .test_enable (dpd_lane.u_write_clock_gate.test_enable),
    .gated_clk   (dpd_lane.write_clock),
    .must        (fch_valid_q),
    .may         (fch_valid_q)
  );

  dpd_rev2_gate_twin #(
    .GATE  ("u_write_clock_gate"),
    .NAME  ("write_address_q, write_gain_q"),
    .WIDTH (6 + FETCH_BITS)
  ) u_write_twin (
    .clk     (clk),
    .reset_n (reset_n),
    .load    (fch_valid_q),
    .d       ({fch_entry_q, fch_data_q}),
    .q       ({write_address_q, write_gain_q})
  );
endmodule

bind dpd_lane dpd_lane_rev2_gates_lane u_gate_watch (
  .clk             (dsp_clock),
  .reset_n         (reset_n_q),
  .fch_valid_q     (fch_valid_q),
  .fch_entry_q     (fch_entry_q),
  .fch_data_q      (fch_data_q),
  .write_address_q (write_address_q),
  .write_gain_q    ({write_gain_q[3], write_gain_q[2], write_gain_q[1], write_gain_q[0]})
);

// ============================================================================
// Gain RAM write clock
// ============================================================================
// The write port needs an edge exactly in the cycles of wen_in.
module dpd_lane_rev2_gates_gain_ram (
  input logic clk,
  input logic reset_n
);
  dpd_rev2_gate_check #(
    .GATE ("u_write_clock_gate")
  ) u_write_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .mode        (dpd_lane.scan_mode),
    .enable      (dpd_gain_ram.u_write_clock_gate.enable),
    .test_enable (dpd_gain_ram.u_write_clock_gate.test_enable),
    .gated_clk   (dpd_gain_ram.u_macro.wclk),
    .must        (dpd_gain_ram.u_macro.wen_in),
    .may         (dpd_gain_ram.u_macro.wen_in)
  );
endmodule

bind dpd_gain_ram dpd_lane_rev2_gates_gain_ram u_gate_watch (
  .clk     (clk),
  .reset_n (dpd_lane.reset_n_q)
);

// ============================================================================
// Blend weights
// ============================================================================
// The weights load from the live half and the weight as they arrive, so the
// ungated copy loads in every cycle. A load is due when either input differs
// from the previous cycle's, and in every reset cycle.
module dpd_lane_rev2_gates_blend (
  input logic       clk,
  input logic       reset_n,
  input logic       live_b,
  input logic [5:0] weight,
  input logic [5:0] weight_a_q,
  input logic [5:0] weight_b_q,
  input logic       use_a_q,
  input logic       use_b_q
);
  logic [6:0]  inputs_q;
  logic        changed;
  logic        due;
  logic [13:0] next_weights;

  always @(posedge clk) inputs_q <= {live_b, weight};

  assign changed = {live_b, weight} !== inputs_q;
  assign due     = changed || reset_n !== 1'b1;

  assign next_weights = live_b ? {6'd32 - weight, weight, weight != 6'd32, weight != 6'd0}
                               : {weight, 6'd32 - weight, weight != 6'd0, weight != 6'd32};

  dpd_rev2_gate_check #(
    .GATE        ("u_weight_clock_gate"),
    .RESET_OPENS (1)
  ) u_weight_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .mode        (dpd_lane.scan_mode),
    .enable      (dpd_blend.u_weight_clock_gate.enable),
    .test_enable (dpd_blend.u_weight_clock_gate.test_enable),
    .gated_clk   (dpd_blend.weight_clock),
    .must        (due),
    .may         (due)
  );

  dpd_rev2_gate_twin #(
    .GATE  ("u_weight_clock_gate"),
    .NAME  ("weight_a_q, weight_b_q, use_a_q, use_b_q"),
    .WIDTH (14)
  ) u_weight_twin (
    .clk     (clk),
    .reset_n (reset_n),
    .load    (1'b1),
    .d       (next_weights),
    .q       ({weight_a_q, weight_b_q, use_a_q, use_b_q})
  );
endmodule

bind dpd_blend dpd_lane_rev2_gates_blend u_gate_watch (
  .clk        (clk),
  .reset_n    (dpd_lane.reset_n_q),
  .live_b     (live_b),
  .weight     (weight),
  .weight_a_q (weight_a_q),
  .weight_b_q (weight_b_q),
  .use_a_q    (use_a_q),
  .use_b_q    (use_b_q)
);

// ============================================================================
// Link output pair
// ============================================================================
module dpd_lane_rev2_gates_link_output (
  input logic        clk,
  input logic        reset_n,
  input logic        phase,
  input logic [31:0] result,
  input logic [31:0] first_q,
  input logic [63:0] pair_q
);
  logic first_load;
  logic pair_load;

  assign first_load = phase === 1'b0;
  assign pair_load  = phase === 1'b1 || reset_n !== 1'b1;

  dpd_rev2_gate_check #(
    .GATE ("u_first_clock_gate")
  ) u_first_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .mode        (dpd_lane.scan_mode),
    .enable      (dpd_link_output.u_first_clock_gate.enable),
    .test_enable (dpd_link_output.u_first_clock_gate.test_enable),
    .gated_clk   (dpd_link_output.first_clock),
    .must        (first_load),
    .may         (first_load)
  );

  dpd_rev2_gate_check #(
    .GATE        ("u_pair_clock_gate"),
    .RESET_OPENS (1)
  ) u_pair_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .mode        (dpd_lane.scan_mode),
    .enable      (dpd_link_output.u_pair_clock_gate.enable),
    .test_enable (dpd_link_output.u_pair_clock_gate.test_enable),
    .gated_clk   (dpd_link_output.pair_clock),
    .must        (pair_load),
    .may         (pair_load)
  );

  dpd_rev2_gate_twin #(
    .GATE  ("u_first_clock_gate"),
    .NAME  ("first_q"),
    .WIDTH (32)
  ) u_first_twin (
    .clk     (clk),
    .reset_n (reset_n),
    .load    (first_load),
    .d       (result),
    .q       (first_q)
  );

  dpd_rev2_gate_twin #(
    .GATE  ("u_pair_clock_gate"),
    .NAME  ("pair_q"),
    .WIDTH (64)
  ) u_pair_twin (
    .clk     (clk),
    .reset_n (reset_n),
    .load    (pair_load),
    .d       ({result, first_q}),
    .q       (pair_q)
  );
endmodule

bind dpd_link_output dpd_lane_rev2_gates_link_output u_gate_watch (
  .clk     (clk),
  .reset_n (reset_n),
  .phase   (phase),
  .result  (result),
  .first_q (first_q),
  .pair_q  (pair_q)
);

// ============================================================================
// Summary
// ============================================================================
// One line for all lanes of the run. Every lane must hold its eleven gates,
// and a run with no check fails.
module dpd_lane_rev2_gates_summary;
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_rev2_gates_pkg::*;

  initial dpd_rev2_gates_pkg::lanes++;

  final begin
    if (!dpd_rev2_gates_pkg::reported) begin
      dpd_rev2_gates_pkg::reported = 1;
      $display("lane gate monitor: %0d lanes, %0d gates, %0d checks, %0d failures, %0d gates never opened",
               lanes, gates[LANE], checks[LANE], failures[LANE], idle[LANE]);
      if (gates[LANE] != lanes * GATES_PER_LANE) begin
        $error("lane gate monitor: %0d gates found, %0d expected", gates[LANE], lanes * GATES_PER_LANE);
      end
      if (checks[LANE] == 0) $error("lane gate monitor: no check ran");
    end
  end
endmodule

bind dpd_lane dpd_lane_rev2_gates_summary u_gate_summary ();
