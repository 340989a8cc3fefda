// ----------------------------------------------------------------------------
// dpd_update_engine.sv : applies telemetry reports to the kernel store
// ----------------------------------------------------------------------------
module dpd_update_engine
  import dpd_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // telemetry FIFO
  input  logic                 report_valid,
  output logic                 report_ready,
  input  logic [42:0]          report_data,

  // kernel store side port
  output logic                 store_request,
  output logic                 store_write,
  output logic [3:0]           store_bank,
  output logic [7:0]           store_row,
  output logic [1:0]           store_tap,
  output logic [WORD_BITS-1:0] store_word,
  input  logic                 store_grant,
  input  logic                 store_data_valid,
  input  logic [WORD_BITS-1:0] store_data,
  input  logic [GAIN_BITS-1:0] store_field,

  // register block
  output logic                 applied
);

  localparam logic [13:0] GAIN_MAX = 14'h1fff;
  localparam logic [13:0] GAIN_MIN = 14'h2000;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    READ  = 2'd1,
    MERGE = 2'd2,
    WRITE = 2'd3
  } state_t;

  // ==========================================================================
  // Report fields
  // ==========================================================================
  state_t      state_q;
  logic [13:0] value_i_q;
  logic [13:0] value_q_q;
  logic [5:0]  entry_q;
  logic [1:0]  tap_q;
  logic [5:0]  set_q;
  logic        overwrite_q;

  assign report_ready = state_q == IDLE;

  always_ff @(posedge clk) begin
    if (report_valid && report_ready) begin
      value_i_q   <= report_data[13:0];
      value_q_q   <= report_data[27:14];
      entry_q     <= report_data[33:28];
      tap_q       <= report_data[35:34];
      set_q       <= report_data[41:36];
      overwrite_q <= report_data[42];
    end
  end

  // ==========================================================================
  // Field update
  // ==========================================================================
  // The sum overflows 14 bits exactly when its two top bits differ.
  function automatic logic [13:0] saturating_add(logic [13:0] field, logic [13:0] value);
    logic [14:0] sum;
    sum = {field[13], field} + {value[13], value};
    if (sum[14] != sum[13]) begin
      return sum[14] ? GAIN_MIN : GAIN_MAX;
    end
    return sum[13:0];
  endfunction

  logic [GAIN_BITS-1:0] new_field;
  logic [WORD_BITS-1:0] merged_word;

  always_comb begin
    if (overwrite_q) begin
      new_field = {value_q_q, value_i_q};
    end else begin
      new_field = {saturating_add(store_field[27:14], value_q_q), saturating_add(store_field[13:0], value_i_q)};
    end
    merged_word = store_data;
    for (int tap = 0; tap < WORD_BITS / GAIN_BITS; tap++) begin
      if (tap_q == tap) begin
        merged_word[GAIN_BITS*tap +: GAIN_BITS] = new_field;
      end
    end
  end

  // ==========================================================================
  // Read, merge and write back
  // ==========================================================================
  // The word is merged in the cycle its read data arrives, and the write
  // goes out in that cycle. Its bank is then free again, because the read
  // slot lies four cycles back and banks alternate between streamer and
  // side slots.
  logic                 write_request;
  logic [WORD_BITS-1:0] word_q;
  logic                 applied_q;

  assign write_request = (state_q == MERGE && store_data_valid) || state_q == WRITE;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q   <= IDLE;
      applied_q <= 1'b0;
    end else begin
      applied_q <= write_request & store_grant;
      case (state_q)
        IDLE: begin
          if (report_valid) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (store_grant) begin
            state_q <= MERGE;
          end
        end
        MERGE: begin
          if (store_data_valid && store_grant) begin
            state_q <= IDLE;
          end else if (store_data_valid) begin
            state_q <= WRITE;
          end
        end
        WRITE: begin
          if (store_grant) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == MERGE && store_data_valid) begin
      word_q <= merged_word;
    end
  end

  assign store_request = state_q == READ || write_request;
  assign store_write   = write_request;
  assign store_bank    = entry_q[3:0];
  assign store_row     = {set_q, entry_q[5:4]};
  assign store_tap     = tap_q;
  assign store_word    = word_q;
  assign applied       = applied_q;

endmodule
