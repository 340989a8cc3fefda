// ----------------------------------------------------------------------------
// schedule_ram_free.sv : schedule RAM whose read data the proof chooses
// ----------------------------------------------------------------------------
// Stands in for the schedule RAM of both copies in dwell_miter. Both copies
// read one free word in every cycle, which covers every content and timing
// of the macro, and the miter proves that both drive its pins alike, so the
// real macro would return the same word to both.
module dpd_schedule_ram (
  input  logic        clk,
`ifdef CLOCK_GATES
  input  logic        scan_mode,
`endif
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  assign read_data = dwell_miter.schedule_data;

endmodule
