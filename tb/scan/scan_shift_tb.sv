// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift of a known pattern through every chain
// ----------------------------------------------------------------------------
module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int    CYCLES       = 2 * LONGEST + 32;
  localparam real   HALF_PERIOD  = 5.0;
  localparam [15:0] LFSR_TAPS    = 16'hB400;

  logic              clk_scan = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit   pattern  [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  scan_dut u_dut (
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own sequence, so that a chain read out on another's
  // port does not match.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'(chain) * 16'h9E37);
      if (state == '0) state = 16'h0001;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = state[0] ? (state >> 1) ^ LFSR_TAPS : state >> 1;
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_out is read and scan_in set at the falling edge, halfway between
  // the rising edges at which every flop takes its scan input.
  initial begin
    #(HALF_PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(HALF_PERIOD) clk_scan = 1'b1;
      #(HALF_PERIOD) clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    check_chains();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // After its rising edge number k a flop holds the bit applied k edges
  // earlier. Every stitched link is a QN output, so a chain of odd length
  // gives the pattern inverted.
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert)) count++;
    end
    return count;
  endfunction

  function automatic int unknowns(int chain, int from);
    int count = 0;
    for (int cycle = from; cycle < CYCLES; cycle++) begin
      if ($isunknown(observed[chain][cycle])) count++;
    end
    return count;
  endfunction

  // The delay and polarity at which a wrong chain gives the pattern, or -1
  function automatic int found_delay(int chain, output bit invert);
    for (int delay = 1; delay < CYCLES - 16; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (mismatches(chain, delay, bit'(polarity)) == 0) begin
          invert = bit'(polarity);
          return delay;
        end
      end
    end
    invert = 1'b0;
    return -1;
  endfunction

  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = LENGTHS[chain];
      bit invert = bit'(length % 2);
      int unknown = unknowns(chain, length);
      int wrong = mismatches(chain, length, invert);
      if (unknown == 0 && wrong == 0) begin
        $display("scan chain %2d: length %4d, %4d bits out intact", chain, length, CYCLES - length);
      end else begin
        bit seen_invert;
        int seen = found_delay(chain, seen_invert);
        failed++;
        if (unknown > 0) begin
          $display("scan chain %2d: FAIL: %0d unknown bits at scan_out after the flush of %0d", chain, unknown, length);
        end else if (seen < 0) begin
          $display("scan chain %2d: FAIL: %0d of %0d bits wrong, the pattern never comes out", chain, wrong,
                   CYCLES - length);
        end else begin
          $display("scan chain %2d: FAIL: the pattern comes out after %0d cycles%s, the stitched length is %0d",
                   chain, seen, (seen_invert != bit'(seen % 2)) ? " and inverted" : "", length);
        end
      end
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d to %0d flops", CHAINS, SHORTEST, LONGEST);
    end
  endtask

endmodule
