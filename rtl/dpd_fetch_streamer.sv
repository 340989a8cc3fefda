// ----------------------------------------------------------------------------
// dpd_fetch_streamer.sv : reads one kernel set for one lane
// ----------------------------------------------------------------------------
module dpd_fetch_streamer
  import dpd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  reset,

  // sequencer
  input  logic                  request,
  input  logic [5:0]            request_set,
  output logic                  done,

  // kernel store
  input  logic [3:0]            slot,
  output logic                  access_active,
  output logic [7:0]            access_row,
  input  logic [FETCH_BITS-1:0] access_data,

  // fetch bus
  output logic                  fetch_valid,
  output logic [5:0]            fetch_entry,
  output logic [FETCH_BITS-1:0] fetch_data
);

  localparam logic [3:0] BANK_OFFSET = 4'(2 * LANE);

  // ==========================================================================
  // Beat counter
  // ==========================================================================
  // The request ends in these registers after its run along the spine.
  logic       active_q;
  logic [5:0] beat_q;
  logic [5:0] set_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      beat_q   <= 6'd0;
      done_q   <= 1'b0;
    end else begin
      done_q <= active_q & (beat_q == 6'd63);
      if (request) begin
        active_q <= 1'b1;
        beat_q   <= 6'd0;
      end else if (active_q) begin
        active_q <= beat_q != 6'd63;
        beat_q   <= beat_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      set_q <= request_set;
    end
  end

  // Each bank holds four entries of a set, one per pass of the slot counter.
  assign access_active = active_q;
  assign access_row    = {set_q, beat_q[5:4]};
  assign done          = done_q;

  // ==========================================================================
  // Beat tags
  // ==========================================================================
  // The bank input register, the macro and the bank output register lie
  // between a request and its word, so the tags wait three cycles.
  logic       tag_valid_d1;
  logic       tag_valid_d2;
  logic       tag_valid_d3;
  logic [5:0] tag_entry_d1;
  logic [5:0] tag_entry_d2;
  logic [5:0] tag_entry_d3;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid_d1 <= 1'b0;
      tag_valid_d2 <= 1'b0;
      tag_valid_d3 <= 1'b0;
    end else begin
      tag_valid_d1 <= active_q;
      tag_valid_d2 <= tag_valid_d1;
      tag_valid_d3 <= tag_valid_d2;
    end
  end

  always_ff @(posedge clk) begin
    tag_entry_d1 <= {beat_q[5:4], slot + BANK_OFFSET};
    tag_entry_d2 <= tag_entry_d1;
    tag_entry_d3 <= tag_entry_d2;
  end

  // ==========================================================================
  // Rotate register
  // ==========================================================================
  logic                  fetch_valid_q;
  logic [5:0]            fetch_entry_q;
  logic [FETCH_BITS-1:0] fetch_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= tag_valid_d3;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid_d3) begin
      fetch_entry_q <= tag_entry_d3;
      fetch_data_q  <= access_data;
    end
  end

  assign fetch_valid = fetch_valid_q;
  assign fetch_entry = fetch_entry_q;
  assign fetch_data  = fetch_data_q;

endmodule
