// ----------------------------------------------------------------------------
// dpd_top_rev2_gates.sv : clock gate checks of the top
// ----------------------------------------------------------------------------
// Bound into dpd_top for the four-state runs of revision 2.0, never part of
// the sign-off bench. It uses the checks of tb/dpd_lane_rev2_gates.sv, which
// the run compiles first, and watches the 83 gates outside the lanes. The
// telemetry storage arms on the clk_tlm reset, all others on the clk_dsp one.

// ============================================================================
// Kernel banks
// ============================================================================
// A bank needs an edge exactly in the cycles of ce_in.
module dpd_top_rev2_gates_kernel_ram (
  input logic clk,
  input logic reset_n
);
  dpd_rev2_gate_check #(
    .GATE  ("u_bank_clock_gate"),
    .LEVEL (dpd_rev2_gates_pkg::TOP)
  ) u_bank_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .mode        (dpd_top.scan_mode),
    .enable      (dpd_kernel_ram.u_bank_clock_gate.enable),
    .test_enable (dpd_kernel_ram.u_bank_clock_gate.test_enable),
    .gated_clk   (dpd_kernel_ram.u_macro.clk),
    .must        (dpd_kernel_ram.u_macro.ce_in),
    .may         (dpd_kernel_ram.u_macro.ce_in)
  );
endmodule

bind dpd_kernel_ram dpd_top_rev2_gates_kernel_ram u_gate_watch (
  .clk     (clk),
  .reset_n (!dpd_kernel_store.reset)
);

// ============================================================================
// Bank enables and output registers
// ============================================================================
// A bank's enable drives both its gate and ce_in, so the check of the gate
// alone cannot see an enable raised for nothing. A bank at an even offset
// from the slot serves the stream that owns it, one at an odd offset a
// granted side access, and the enable follows one cycle later.
module dpd_top_rev2_gates_kernel_store
  import dpd_pkg::*;
(
  input logic                 clk,
  input logic                 reset_n,
  input logic [3:0]           slot_q,
  input logic [LANES-1:0]     stream_active,
  input logic                 side_grant,
  input logic [3:0]           side_bank,
  input logic [BANKS-1:0]     bank_enable_q,
  input logic [BANKS-1:0]     bank_read_q,
  input logic [WORD_BITS-1:0] bank_read_data [BANKS],
  input logic [WORD_BITS-1:0] bank_data      [BANKS]
);
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_rev2_gates_pkg::*;

  logic [BANKS-1:0] enable_due_q;
  int               released = 0;
  int               failures = 0;

  always @(posedge clk) begin
    released <= (reset_n === 1'b1) ? released + 1 : 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0] offset;
      offset = 4'(bank) - slot_q;
      if (reset_n !== 1'b1) begin
        enable_due_q[bank] <= 1'b0;
      end else if (!offset[0]) begin
        enable_due_q[bank] <= stream_active[offset[3:1]];
      end else begin
        enable_due_q[bank] <= side_grant && side_bank == 4'(bank);
      end
    end
  end

  always @(negedge clk) begin
    if (released > SETTLE && dpd_top.scan_mode === 1'b0) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        dpd_rev2_gates_pkg::checks[TOP]++;
        if (bank_enable_q[bank] !== enable_due_q[bank]) begin
          failures++;
          dpd_rev2_gates_pkg::failures[TOP]++;
          if (failures <= SHOWN) begin
            $error("gate %s: (%s) enable %b where a stream or granted access gives %b at %0t",
                   gate_path($sformatf("%m.enables"), $sformatf("u_bank%0d.u_bank_clock_gate", bank)),
                   enable_due_q[bank] ? "c" : "d", bank_enable_q[bank], enable_due_q[bank], $realtime);
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_output
    dpd_rev2_gate_check #(
      .GATE  ("u_bank_output_clock_gate"),
      .LEVEL (dpd_rev2_gates_pkg::TOP)
    ) u_bank_output_clock_gate (
      .clk         (clk),
      .reset_n     (reset_n),
      .mode        (dpd_top.scan_mode),
      .enable      (dpd_kernel_store.g_bank_output[bank].u_bank_output_clock_gate.enable),
      .test_enable (dpd_kernel_store.g_bank_output[bank].u_bank_output_clock_gate.test_enable),
      .gated_clk   (dpd_kernel_store.g_bank_output[bank].output_clock),
      .must        (bank_read_q[bank]),
      .may         (bank_read_q[bank])
    );

    dpd_rev2_gate_twin #(
      .GATE  ("u_bank_output_clock_gate"),
      .NAME  ("bank_data_q"),
      .WIDTH (WORD_BITS),
      .LEVEL (dpd_rev2_gates_pkg::TOP)
    ) u_bank_data_twin (
      .clk     (clk),
      .reset_n (reset_n),
      .load    (bank_read_q[bank]),
      .d       (bank_read_data[bank]),
      .q       (bank_data[bank])
    );
  end
endmodule

bind dpd_kernel_store dpd_top_rev2_gates_kernel_store u_gate_watch (
  .clk            (clk),
  .reset_n        (!reset),
  .slot_q         (slot_q),
  .stream_active  (stream_active),
  .side_grant     (side_grant),
  .side_bank      (side_bank),
  .bank_enable_q  (bank_enable_q),
  .bank_read_q    (bank_read_q),
  .bank_read_data (bank_read_data),
  .bank_data      (bank_data)
);

// ============================================================================
// Schedule RAMs
// ============================================================================
module dpd_top_rev2_gates_schedule_ram (
  input logic clk,
  input logic reset_n
);
  dpd_rev2_gate_check #(
    .GATE  ("u_schedule_clock_gate"),
    .LEVEL (dpd_rev2_gates_pkg::TOP)
  ) u_schedule_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .mode        (dpd_top.scan_mode),
    .enable      (dpd_schedule_ram.u_schedule_clock_gate.enable),
    .test_enable (dpd_schedule_ram.u_schedule_clock_gate.test_enable),
    .gated_clk   (dpd_schedule_ram.u_macro.clk),
    .must        (dpd_schedule_ram.u_macro.ce_in),
    .may         (dpd_schedule_ram.u_macro.ce_in)
  );
endmodule

bind dpd_schedule_ram dpd_top_rev2_gates_schedule_ram u_gate_watch (
  .clk     (clk),
  .reset_n (!dpd_dwell_seq.reset)
);

// ============================================================================
// Sequencer data registers
// ============================================================================
// Ring fields, schedule entries and read answers share one gate, and each
// keeps its own load condition.
module dpd_top_rev2_gates_dwell_seq #(
  parameter int RING_BITS   = 1,
  parameter int ENTRY_BITS  = 1,
  parameter int ANSWER_BITS = 1
) (
  input logic                   clk,
  input logic                   reset_n,
  input logic                   schedule_request,
  input logic                   read_stream_q,
  input logic                   read_ring_q,
  input logic [RING_BITS-1:0]   ring_d,
  input logic [RING_BITS-1:0]   ring_q,
  input logic [ENTRY_BITS-1:0]  entry_d,
  input logic [ENTRY_BITS-1:0]  entry_q,
  input logic [ANSWER_BITS-1:0] answer_d,
  input logic [ANSWER_BITS-1:0] answer_q
);
  logic load;

  assign load = schedule_request === 1'b1 || read_stream_q === 1'b1 || read_ring_q === 1'b1;

  dpd_rev2_gate_check #(
    .GATE  ("u_data_clock_gate"),
    .LEVEL (dpd_rev2_gates_pkg::TOP)
  ) u_data_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .mode        (dpd_top.scan_mode),
    .enable      (dpd_dwell_seq.u_data_clock_gate.enable),
    .test_enable (dpd_dwell_seq.u_data_clock_gate.test_enable),
    .gated_clk   (dpd_dwell_seq.data_clock),
    .must        (load),
    .may         (load)
  );

  dpd_rev2_gate_twin #(
    .GATE  ("u_data_clock_gate"),
    .NAME  ("ring_write_q, ring_address_q, ring_data_q"),
    .WIDTH (RING_BITS),
    .LEVEL (dpd_rev2_gates_pkg::TOP)
  ) u_ring_twin (
    .clk     (clk),
    .reset_n (reset_n),
    .load    (schedule_request),
    .d       (ring_d),
    .q       (ring_q)
  );

  dpd_rev2_gate_twin #(
    .GATE  ("u_data_clock_gate"),
    .NAME  ("entry_epoch_q, entry_address_q, entry_data_q"),
    .WIDTH (ENTRY_BITS),
    .LEVEL (dpd_rev2_gates_pkg::TOP)
  ) u_entry_twin (
    .clk     (clk),
    .reset_n (reset_n),
    .load    (read_stream_q),
    .d       (entry_d),
    .q       (entry_q)
  );

  dpd_rev2_gate_twin #(
    .GATE  ("u_data_clock_gate"),
    .NAME  ("schedule_read_data_q"),
    .WIDTH (ANSWER_BITS),
    .LEVEL (dpd_rev2_gates_pkg::TOP)
  ) u_answer_twin (
    .clk     (clk),
    .reset_n (reset_n),
    .load    (read_ring_q),
    .d       (answer_d),
    .q       (answer_q)
  );
endmodule

bind dpd_dwell_seq dpd_top_rev2_gates_dwell_seq #(
  .RING_BITS   ($bits({ring_write_q, ring_address_q, ring_data_q})),
  .ENTRY_BITS  ($bits({entry_epoch_q, entry_address_q, entry_data_q})),
  .ANSWER_BITS ($bits(schedule_read_data_q))
) u_gate_watch (
  .clk              (clk),
  .reset_n          (!reset),
  .schedule_request (schedule_request),
  .read_stream_q    (read_stream_q),
  .read_ring_q      (read_ring_q),
  .ring_d           ({schedule_write, schedule_address, schedule_write_data}),
  .ring_q           ({ring_write_q, ring_address_q, ring_data_q}),
  .entry_d          ({read_epoch_q, read_address_q,
                      ram_read_data[31], ram_read_data[21:16], ram_read_data[10:8], ram_read_data[5:0]}),
  .entry_q          ({entry_epoch_q, entry_address_q, entry_data_q}),
  .answer_d         (ram_read_data),
  .answer_q         (schedule_read_data_q)
);

// ============================================================================
// Fetch registers
// ============================================================================
// The streamer's rotate register and the lane-end register load alike.
module dpd_top_rev2_gates_fetch #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             reset_n,
  input logic             enable,
  input logic             test_enable,
  input logic             gated_clk,
  input logic             load,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] q
);
  dpd_rev2_gate_check #(
    .GATE  ("u_fetch_clock_gate"),
    .LEVEL (dpd_rev2_gates_pkg::TOP)
  ) u_fetch_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .mode        (dpd_top.scan_mode),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk),
    .must        (load),
    .may         (load)
  );

  dpd_rev2_gate_twin #(
    .GATE  ("u_fetch_clock_gate"),
    .NAME  ("fetch entry and data"),
    .WIDTH (WIDTH),
    .LEVEL (dpd_rev2_gates_pkg::TOP)
  ) u_fetch_twin (
    .clk     (clk),
    .reset_n (reset_n),
    .load    (load),
    .d       (d),
    .q       (q)
  );
endmodule

bind dpd_fetch_streamer dpd_top_rev2_gates_fetch #(
  .WIDTH (6 + dpd_pkg::FETCH_BITS)
) u_gate_watch (
  .clk         (clk),
  .reset_n     (!reset),
  .enable      (u_fetch_clock_gate.enable),
  .test_enable (u_fetch_clock_gate.test_enable),
  .gated_clk   (fetch_clock),
  .load        (tag_valid_d3),
  .d           ({tag_entry_d3, access_data}),
  .q           ({fetch_entry_q, fetch_data_q})
);

bind dpd_fetch_reg dpd_top_rev2_gates_fetch #(
  .WIDTH (6 + dpd_pkg::FETCH_BITS)
) u_gate_watch (
  .clk         (clk),
  .reset_n     (!reset),
  .enable      (u_fetch_clock_gate.enable),
  .test_enable (u_fetch_clock_gate.test_enable),
  .gated_clk   (fetch_clock),
  .load        (in_valid),
  .d           ({in_entry, in_data}),
  .q           ({out_entry, out_data})
);

// ============================================================================
// Status counters
// ============================================================================
// The counters reset synchronously, so both gates must open in every reset
// cycle and every counter must read zero after one. The clears are decoded
// from a register access and the RTL opens both gates on any access, so an
// access is an allowed edge but only a clear, a counted event or the reset
// is a due one. The ungated copies count as the RTL does.
module dpd_top_rev2_gates_regs
  import dpd_pkg::*;
(
  input logic                   clk,
  input logic                   reset,
  input logic                   access_q,
  input logic                   applied_q,
  input logic                   saturated_event,
  input logic                   tlm_count_clear,
  input logic                   saturated_count_clear,
  input logic [LANES-1:0]       lane_count_clear,
  input logic [LANES-1:0]       accepted_q,
  input logic [LANES-1:0]       refused_q,
  input logic [LANES-1:0][2:0]  refused_beam_q,
  input logic [31:0]            tlm_count_q,
  input logic [15:0]            saturated_count_q,
  input logic [LANES-1:0][15:0] accepted_count_q,
  input logic [LANES-1:0][15:0] refused_count_q,
  input logic [LANES-1:0][2:0]  last_refused_q
);
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_rev2_gates_pkg::*;

  logic                   report_due;
  logic                   report_allowed;
  logic                   lane_due;
  logic                   lane_allowed;
  logic [31:0]            tlm_count_twin;
  logic [15:0]            saturated_count_twin;
  logic [LANES-1:0][15:0] accepted_count_twin;
  logic [LANES-1:0][15:0] refused_count_twin;
  logic [LANES-1:0][2:0]  last_refused_twin;
  logic                   reset_taken;
  string                  report_path;
  string                  lane_path;
  int                     failures = 0;

  initial begin
    report_path = gate_path($sformatf("%m.counters"), "u_report_count_clock_gate");
    lane_path   = gate_path($sformatf("%m.counters"), "u_lane_count_clock_gate");
  end

  assign report_due     = reset | tlm_count_clear | saturated_count_clear | applied_q;
  assign report_allowed = reset | access_q | applied_q;
  assign lane_due       = reset | (|lane_count_clear) | (|accepted_q) | (|refused_q);
  assign lane_allowed   = reset | access_q | (|accepted_q) | (|refused_q);

  dpd_rev2_gate_check #(
    .GATE        ("u_report_count_clock_gate"),
    .RESET_OPENS (1),
    .LEVEL       (TOP)
  ) u_report_count_clock_gate (
    .clk         (clk),
    .reset_n     (!reset),
    .mode        (dpd_top.scan_mode),
    .enable      (dpd_regs.u_report_count_clock_gate.enable),
    .test_enable (dpd_regs.u_report_count_clock_gate.test_enable),
    .gated_clk   (dpd_regs.report_count_clock),
    .must        (report_due),
    .may         (report_allowed)
  );

  dpd_rev2_gate_check #(
    .GATE        ("u_lane_count_clock_gate"),
    .RESET_OPENS (1),
    .LEVEL       (TOP)
  ) u_lane_count_clock_gate (
    .clk         (clk),
    .reset_n     (!reset),
    .mode        (dpd_top.scan_mode),
    .enable      (dpd_regs.u_lane_count_clock_gate.enable),
    .test_enable (dpd_regs.u_lane_count_clock_gate.test_enable),
    .gated_clk   (dpd_regs.lane_count_clock),
    .must        (lane_due),
    .may         (lane_allowed)
  );

  // ungated copies
  always @(posedge clk) begin
    if (reset) begin
      tlm_count_twin       <= '0;
      saturated_count_twin <= '0;
      accepted_count_twin  <= '0;
      refused_count_twin   <= '0;
      last_refused_twin    <= '0;
    end else begin
      if (tlm_count_clear) begin
        tlm_count_twin <= 32'(applied_q);
      end else begin
        tlm_count_twin <= tlm_count_twin + 32'(applied_q);
      end
      if (saturated_count_clear) begin
        saturated_count_twin <= 16'(saturated_event);
      end else if (saturated_event && saturated_count_twin != 16'hffff) begin
        saturated_count_twin <= saturated_count_twin + 16'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_count_clear[lane]) begin
          accepted_count_twin[lane] <= 16'(accepted_q[lane]);
          refused_count_twin[lane]  <= 16'(refused_q[lane]);
        end else begin
          accepted_count_twin[lane] <= accepted_count_twin[lane] + 16'(accepted_q[lane]);
          refused_count_twin[lane]  <= refused_count_twin[lane] + 16'(refused_q[lane]);
        end
        if (refused_q[lane]) last_refused_twin[lane] <= refused_beam_q[lane];
      end
    end
  end

  always @(posedge clk) reset_taken <= reset;

  function automatic void fail(string path, string check, string detail);
    failures++;
    dpd_rev2_gates_pkg::failures[TOP]++;
    if (failures <= SHOWN) $error("gate %s: (%s) %s at %0t", path, check, detail, $realtime);
  endfunction

  always @(negedge clk) begin
    if (reset_taken === 1'b1) begin
      dpd_rev2_gates_pkg::checks[TOP] += 2;
      if ({tlm_count_q, saturated_count_q} !== '0) begin
        fail(report_path, "b", $sformatf("tlm_count_q, saturated_count_q missed the reset (%h)",
                                         {tlm_count_q, saturated_count_q}));
      end
      if ({accepted_count_q, refused_count_q, last_refused_q} !== '0) begin
        fail(lane_path, "b", "accepted_count_q, refused_count_q, last_refused_q missed the reset");
      end
    end
    if (u_report_count_clock_gate.armed && u_lane_count_clock_gate.armed) begin
      dpd_rev2_gates_pkg::checks[TOP] += 2;
      if ({tlm_count_q, saturated_count_q} !== {tlm_count_twin, saturated_count_twin}) begin
        fail(report_path, "c", $sformatf("tlm_count_q, saturated_count_q are %h, ungated copy %h",
                                         {tlm_count_q, saturated_count_q},
                                         {tlm_count_twin, saturated_count_twin}));
      end
      if ({accepted_count_q, refused_count_q, last_refused_q}
          !== {accepted_count_twin, refused_count_twin, last_refused_twin}) begin
        fail(lane_path, "c", "accepted_count_q, refused_count_q, last_refused_q differ from the ungated copy");
      end
    end
  end
endmodule

bind dpd_regs dpd_top_rev2_gates_regs u_gate_watch (
  .clk                   (clk),
  .reset                 (reset),
  .access_q              (access_q),
  .applied_q             (applied_q),
  .saturated_event       (saturated_event),
  .tlm_count_clear       (tlm_count_clear),
  .saturated_count_clear (saturated_count_clear),
  .lane_count_clear      (lane_count_clear),
  .accepted_q            (accepted_q),
  .refused_q             (refused_q),
  .refused_beam_q        (refused_beam_q),
  .tlm_count_q           (tlm_count_q),
  .saturated_count_q     (saturated_count_q),
  .accepted_count_q      (accepted_count_q),
  .refused_count_q       (refused_count_q),
  .last_refused_q        (last_refused_q)
);

// ============================================================================
// Telemetry storage
// ============================================================================
// One gate per slot, opened by a write with room at that slot's address
module dpd_top_rev2_gates_tlm_fifo #(
  parameter int DEPTH = 16,
  parameter int BITS  = 43
) (
  input logic                     clk_tlm,
  input logic                     reset_n,
  input logic                     tlm_tvalid,
  input logic                     full,
  input logic [$clog2(DEPTH)-1:0] write_address,
  input logic [BITS-1:0]          report,
  input logic [BITS-1:0]          storage [DEPTH]
);
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_storage
    logic load;

    assign load = tlm_tvalid === 1'b1 && full === 1'b0 && write_address === slot;

    dpd_rev2_gate_check #(
      .GATE  ("u_storage_clock_gate"),
      .LEVEL (dpd_rev2_gates_pkg::TOP)
    ) u_storage_clock_gate (
      .clk         (clk_tlm),
      .reset_n     (reset_n),
      .mode        (dpd_top.scan_mode),
      .enable      (dpd_tlm_fifo.g_storage[slot].u_storage_clock_gate.enable),
      .test_enable (dpd_tlm_fifo.g_storage[slot].u_storage_clock_gate.test_enable),
      .gated_clk   (dpd_tlm_fifo.g_storage[slot].slot_clock),
      .must        (load),
      .may         (load)
    );

    dpd_rev2_gate_twin #(
      .GATE  ("u_storage_clock_gate"),
      .NAME  ("report_q"),
      .WIDTH (BITS),
      .LEVEL (dpd_rev2_gates_pkg::TOP)
    ) u_report_twin (
      .clk     (clk_tlm),
      .reset_n (reset_n),
      .load    (load),
      .d       (report),
      .q       (storage[slot])
    );
  end
endmodule

bind dpd_tlm_fifo dpd_top_rev2_gates_tlm_fifo #(
  .DEPTH (DEPTH),
  .BITS  (REPORT_BITS)
) u_gate_watch (
  .clk_tlm       (clk_tlm),
  .reset_n       (tlm_reset_n),
  .tlm_tvalid    (tlm_tvalid),
  .full          (full),
  .write_address (write_address),
  .report        (tlm_tdata[REPORT_BITS-1:0]),
  .storage       (storage)
);

// ============================================================================
// Update word
// ============================================================================
module dpd_top_rev2_gates_update_engine #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             reset_n,
  input logic             load,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] q
);
  dpd_rev2_gate_check #(
    .GATE  ("u_word_clock_gate"),
    .LEVEL (dpd_rev2_gates_pkg::TOP)
  ) u_word_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .mode        (dpd_top.scan_mode),
    .enable      (dpd_update_engine.u_word_clock_gate.enable),
    .test_enable (dpd_update_engine.u_word_clock_gate.test_enable),
    .gated_clk   (dpd_update_engine.word_clock),
    .must        (load),
    .may         (load)
  );

  dpd_rev2_gate_twin #(
    .GATE  ("u_word_clock_gate"),
    .NAME  ("word_q, saturated_q"),
    .WIDTH (WIDTH),
    .LEVEL (dpd_rev2_gates_pkg::TOP)
  ) u_word_twin (
    .clk     (clk),
    .reset_n (reset_n),
    .load    (load),
    .d       (d),
    .q       (q)
  );
endmodule

bind dpd_update_engine dpd_top_rev2_gates_update_engine #(
  .WIDTH (dpd_pkg::WORD_BITS + 1)
) u_gate_watch (
  .clk     (clk),
  .reset_n (!reset),
  .load    (state_q == MERGE && store_data_valid),
  .d       ({merged_word, field_saturated}),
  .q       ({word_q, saturated_q})
);

// ============================================================================
// Summary
// ============================================================================
module dpd_top_rev2_gates_summary;
  timeunit 1ns;
  timeprecision 1ps;
  import dpd_rev2_gates_pkg::*;

  final begin
    $display("top gate monitor: %0d gates, %0d checks, %0d failures, %0d gates never opened",
             gates[TOP], checks[TOP], failures[TOP], idle[TOP]);
    if (gates[TOP] != GATES_AT_TOP) begin
      $error("top gate monitor: %0d gates found, %0d expected", gates[TOP], GATES_AT_TOP);
    end
    if (checks[TOP] == 0) $error("top gate monitor: no check ran");
  end
endmodule

bind dpd_top dpd_top_rev2_gates_summary u_gate_summary ();
