// ----------------------------------------------------------------------------
// saturated_check.sv : properties of the TLM_SATURATED counter
// ----------------------------------------------------------------------------
module saturated_check (
  input logic        clk,
  input logic        reset,
  input logic        reg_req,
  input logic        reg_write,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_rdata,
  input logic        report_applied,
  input logic        report_saturated,
  input logic [15:0] count
);

  localparam logic [15:0] ADDRESS = 16'h0006;

  // ==========================================================================
  // Inputs as the block takes them, one cycle late
  // ==========================================================================
  // The proof starts from any state, so every check waits two cycles until
  // these flops and the past values are defined.
  logic [1:0] steps = 2'd0;
  logic       event_q;
  logic       clear_q;
  logic       read_q;

  always_ff @(posedge clk) begin
    if (steps != 2'd2) steps <= steps + 2'd1;
    event_q <= !reset && report_applied && report_saturated;
    clear_q <= !reset && reg_req && reg_addr == ADDRESS;
    read_q  <= !reset && reg_req && !reg_write && reg_addr == ADDRESS;
  end

  // ==========================================================================
  // Counting, hold, clear and read
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (steps == 2'd2) begin
      if ($past(reset)) begin
        reset_clears: assert (count == 16'd0);
      end else if ($past(clear_q)) begin
        clear_keeps_event: assert (count == 16'($past(event_q)));
      end else if ($past(count) == 16'hFFFF) begin
        holds_at_all_ones: assert (count == 16'hFFFF);
      end else begin
        counts_events: assert (count == $past(count) + 16'($past(event_q)));
      end
      if ($past(read_q)) begin
        reads_count: assert (reg_rdata == {16'd0, $past(count)});
      end
    end
  end

endmodule

bind dpd_regs saturated_check u_saturated_check (
  .clk              (clk),
  .reset            (reset),
  .reg_req          (reg_req),
  .reg_write        (reg_write),
  .reg_addr         (reg_addr),
  .reg_rdata        (reg_rdata),
  .report_applied   (report_applied),
  .report_saturated (report_saturated),
  .count            (saturated_count_q)
);
