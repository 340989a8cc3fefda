// ----------------------------------------------------------------------------
// streamer_miter.sv : fetch streamer against its mutated copy
// ----------------------------------------------------------------------------
module streamer_miter
  import dpd_pkg::*;
(
  input logic                  clk,
  input logic                  reset,
  input logic                  request,
  input logic [5:0]            request_set,
  input logic [3:0]            slot,
  input logic [FETCH_BITS-1:0] access_data
);

  // the streamer of the drawn mutant; the lane only offsets the entry tags
  localparam int LANE = 7;

  logic                  done_released;
  logic                  access_active_released;
  logic [7:0]            access_row_released;
  logic                  fetch_valid_released;
  logic [5:0]            fetch_entry_released;
  logic [FETCH_BITS-1:0] fetch_data_released;
  logic                  done_mutant;
  logic                  access_active_mutant;
  logic [7:0]            access_row_mutant;
  logic                  fetch_valid_mutant;
  logic [5:0]            fetch_entry_mutant;
  logic [FETCH_BITS-1:0] fetch_data_mutant;

`ifdef CLOCK_GATES
  // Revision 2.0 gates clocks, with scan_mode as their test enable. The
  // functional mode holds scan_mode at 0 (interface, section 2).
  logic scan_mode;

  assign scan_mode = 1'b0;
`endif

  dpd_fetch_streamer #(.LANE(LANE)) released (
`ifdef CLOCK_GATES
    .scan_mode     (scan_mode),
`endif
    .clk           (clk),
    .reset         (reset),
    .request       (request),
    .request_set   (request_set),
    .done          (done_released),
    .slot          (slot),
    .access_active (access_active_released),
    .access_row    (access_row_released),
    .access_data   (access_data),
    .fetch_valid   (fetch_valid_released),
    .fetch_entry   (fetch_entry_released),
    .fetch_data    (fetch_data_released)
  );

  dpd_fetch_streamer_mutant #(.LANE(LANE)) mutant (
`ifdef CLOCK_GATES
    .scan_mode     (scan_mode),
`endif
    .clk           (clk),
    .reset         (reset),
    .request       (request),
    .request_set   (request_set),
    .done          (done_mutant),
    .slot          (slot),
    .access_active (access_active_mutant),
    .access_row    (access_row_mutant),
    .access_data   (access_data),
    .fetch_valid   (fetch_valid_mutant),
    .fetch_entry   (fetch_entry_mutant),
    .fetch_data    (fetch_data_mutant)
  );

  // ==========================================================================
  // Start
  // ==========================================================================
  // Both copies start from one state, any state, and the synchronous reset
  // is high in the first cycle, as rst_dsp_n clears the streamers before use
  // (interface document, section 8). Every other input is free in every
  // cycle. In the copy the patch keeps the beat flops in beat_stored_q, which
  // the rest of the streamer reads through the mutated output.
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (reset);
      assume (mutant.active_q == released.active_q);
      assume (mutant.beat_stored_q == released.beat_q);
      assume (mutant.set_q == released.set_q);
      assume (mutant.done_q == released.done_q);
      assume (mutant.tag_valid_d1 == released.tag_valid_d1);
      assume (mutant.tag_valid_d2 == released.tag_valid_d2);
      assume (mutant.tag_valid_d3 == released.tag_valid_d3);
      assume (mutant.tag_entry_d1 == released.tag_entry_d1);
      assume (mutant.tag_entry_d2 == released.tag_entry_d2);
      assume (mutant.tag_entry_d3 == released.tag_entry_d3);
      assume (mutant.fetch_valid_q == released.fetch_valid_q);
      assume (mutant.fetch_entry_q == released.fetch_entry_q);
      assume (mutant.fetch_data_q == released.fetch_data_q);
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  always_comb begin
    same_done:          assert (done_mutant == done_released);
    same_access_active: assert (access_active_mutant == access_active_released);
    same_access_row:    assert (access_row_mutant == access_row_released);
    same_fetch_valid:   assert (fetch_valid_mutant == fetch_valid_released);
    same_fetch_entry:   assert (fetch_entry_mutant == fetch_entry_released);
    same_fetch_data:    assert (fetch_data_mutant == fetch_data_released);
  end

endmodule
