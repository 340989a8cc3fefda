// ----------------------------------------------------------------------------
// dpd_unit_reset.sv : joint reset handshake of a clock crossing
// ----------------------------------------------------------------------------
module dpd_unit_reset (
  input  logic lead_clk,
  input  logic lead_reset,
  output logic lead_held,
  output logic lead_clear,
  input  logic follow_clk,
  input  logic follow_reset,
  input  logic follow_idle,
  output logic follow_held
);

  typedef enum logic [1:0] {
    LEAD_RUN,
    LEAD_REQUEST,
    LEAD_CLEAR,
    LEAD_CLOSE
  } lead_state_t;

  typedef enum logic [1:0] {
    FOLLOW_RUN,
    FOLLOW_WANT,
    FOLLOW_HOLD,
    FOLLOW_ACKNOWLEDGE
  } follow_state_t;

  lead_state_t   lead_state;
  lead_state_t   lead_next;
  follow_state_t follow_state;
  follow_state_t follow_next;
  logic          request;
  logic          acknowledge;
  logic          demand;
  logic          request_sync;
  logic          acknowledge_sync;
  logic          demand_sync;

  // ==========================================================================
  // Lead side
  // ==========================================================================

  dpd_sync #(
    .WIDTH (2)
  ) u_lead_sync (
    .clk (lead_clk),
    .d   ({acknowledge, demand}),
    .q   ({acknowledge_sync, demand_sync})
  );

  // The lead side clears its crossing state only once the follow side has
  // acknowledged, because a running follow side would read a cleared
  // pointer as new data. It drops the request at the edge where its clear
  // takes effect. The follow side releases one edge after it sees the
  // request fall, so by then the cleared state has passed its synchronizers.
  always_comb begin
    lead_next = lead_state;
    case (lead_state)
      LEAD_RUN: begin
        if (lead_reset || demand_sync) begin
          lead_next = LEAD_REQUEST;
        end
      end
      LEAD_REQUEST: begin
        if (acknowledge_sync) begin
          lead_next = LEAD_CLEAR;
        end
      end
      LEAD_CLEAR: begin
        lead_next = LEAD_CLOSE;
      end
      LEAD_CLOSE: begin
        if (!acknowledge_sync && !lead_reset) begin
          lead_next = demand_sync ? LEAD_REQUEST : LEAD_RUN;
        end
      end
      default: begin
        lead_next = LEAD_REQUEST;
      end
    endcase
  end

  always_ff @(posedge lead_clk) begin
    lead_state <= lead_next;
    lead_held  <= lead_next != LEAD_RUN;
    lead_clear <= lead_next inside {LEAD_CLEAR, LEAD_CLOSE};
    request    <= lead_next inside {LEAD_REQUEST, LEAD_CLEAR};
  end

  // ==========================================================================
  // Follow side
  // ==========================================================================

  dpd_sync u_follow_sync (
    .clk (follow_clk),
    .d   (request),
    .q   (request_sync)
  );

  // The follow side is cleared for as long as it is held, so the lead side
  // must not act on the follow state without follow_held. It is released
  // while the lead side is still held, so the lead side leaves reset last.
  always_comb begin
    follow_next = follow_state;
    case (follow_state)
      FOLLOW_RUN: begin
        if (request_sync) begin
          follow_next = FOLLOW_HOLD;
        end else if (follow_reset) begin
          follow_next = FOLLOW_WANT;
        end
      end
      FOLLOW_WANT: begin
        if (request_sync) begin
          follow_next = FOLLOW_HOLD;
        end
      end
      FOLLOW_HOLD: begin
        if (follow_idle) begin
          follow_next = FOLLOW_ACKNOWLEDGE;
        end
      end
      FOLLOW_ACKNOWLEDGE: begin
        if (!request_sync && !follow_reset) begin
          follow_next = FOLLOW_RUN;
        end
      end
      default: begin
        follow_next = FOLLOW_WANT;
      end
    endcase
  end

  always_ff @(posedge follow_clk) begin
    follow_state <= follow_next;
    follow_held  <= follow_next != FOLLOW_RUN;
    demand       <= follow_next == FOLLOW_WANT;
    acknowledge  <= follow_next == FOLLOW_ACKNOWLEDGE;
  end

endmodule
