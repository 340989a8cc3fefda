// ----------------------------------------------------------------------------
// dpd_link_phase.sv : SYSREF phase, re-arm and sample ready
// ----------------------------------------------------------------------------
module dpd_link_phase (
  input  logic clk,
  input  logic reset_n,
  input  logic sysref_q,
  input  logic rearm,
  input  logic enable,
  output logic realign,
  output logic phase,
  output logic ready,
  output logic locked,
  output logic phase_error
);

  localparam int DRAIN_CYCLES = 20;

  logic       sysref_delay_q;
  logic       sysref_rise;
  logic       armed_q;
  logic [2:0] take_q;
  logic       taken_q;
  logic       phase_q;
  logic       locked_q;
  logic       locked_next;
  logic       ready_q;
  logic       phase_error_q;
  logic [4:0] drain_count_q;

  // --------------------------------------------------------------------------
  // SYSREF edge
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    sysref_delay_q <= sysref_q;
  end

  assign sysref_rise = sysref_q & ~sysref_delay_q;

  // --------------------------------------------------------------------------
  // Arming and drain
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed_q       <= 1'b1;
      drain_count_q <= '0;
    end else if (rearm) begin
      armed_q       <= 1'b0;
      drain_count_q <= 5'(DRAIN_CYCLES);
    end else begin
      if (drain_count_q != 5'd0) begin
        drain_count_q <= drain_count_q - 5'd1;
      end
      if (drain_count_q == 5'd1) begin
        armed_q <= 1'b1;
      end else if (sysref_rise) begin
        armed_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase take
  // --------------------------------------------------------------------------
  // The divider is realigned three cycles after the take, so its first rise
  // in the new phase is the one that sets the lock.
  always_ff @(posedge clk) begin
    if (!reset_n || rearm) begin
      take_q  <= '0;
      taken_q <= 1'b0;
    end else begin
      take_q  <= {take_q[1:0], armed_q & sysref_rise};
      taken_q <= taken_q | take_q[2];
    end
  end

  assign realign = take_q[2];

  // twin of the divider flop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= 1'b0;
    end else if (take_q[2]) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // --------------------------------------------------------------------------
  // Lock, ready and phase check
  // --------------------------------------------------------------------------
  assign locked_next = ~rearm & (locked_q | (taken_q & phase_q));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked_q      <= 1'b0;
      ready_q       <= 1'b0;
      phase_error_q <= 1'b0;
    end else begin
      locked_q      <= locked_next;
      ready_q       <= locked_next & enable;
      phase_error_q <= taken_q & sysref_rise & phase_q;
    end
  end

  assign phase       = phase_q;
  assign ready       = ready_q;
  assign locked      = locked_q;
  assign phase_error = phase_error_q;

endmodule
