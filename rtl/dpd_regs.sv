// ----------------------------------------------------------------------------
// dpd_regs.sv : register block behind the ring node
// ----------------------------------------------------------------------------
module dpd_regs
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // ring node
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_done,
  output logic [31:0]               reg_rdata,

  // lanes, through their sequencers
  output logic [LANES-1:0]          lane_enable,
  output logic [LANES-1:0]          lane_rearm,
  input  logic [LANES-1:0]          lane_accepted,
  input  logic [LANES-1:0]          lane_refused,
  input  logic [LANES-1:0][2:0]     lane_refused_beam,
  input  logic [LANES-1:0]          lane_ready,
  input  logic [LANES-1:0]          lane_locked,
  input  logic [LANES-1:0]          lane_phase_error,

  // schedules
  output logic [LANES-1:0]          schedule_request,
  output logic                      schedule_write,
  output logic [7:0]                schedule_address,
  output logic [31:0]               schedule_write_data,
  input  logic [LANES-1:0]          schedule_done,
  input  logic [LANES-1:0][31:0]    schedule_read_data,

  // kernel store
  output logic                      store_request,
  output logic [5:0]                store_set,
  output logic [5:0]                store_entry,
  output logic [1:0]                store_tap,
  input  logic                      store_done,
  input  logic [GAIN_BITS-1:0]      store_data,

  // update engine
  input  logic                      report_applied
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [31:0] DESIGN_ID          = 32'h4450_0001;
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_LANE_ENABLE   = 16'h0001;
  localparam logic [15:0] ADDR_SYSREF_REARM  = 16'h0002;
  localparam logic [15:0] ADDR_PHASE_ERROR   = 16'h0003;
  localparam logic [15:0] ADDR_PHASE_LOCKED  = 16'h0004;
  localparam logic [15:0] ADDR_TLM_COUNT     = 16'h0005;
  localparam logic [11:0] PAGE_LANE_COUNT    = 12'h001;
  localparam logic [4:0]  PAGE_SCHEDULE      = 5'b00010;
  localparam logic [1:0]  PAGE_STORE         = 2'b01;

  // ==========================================================================
  // Far-end status registers
  // ==========================================================================
  logic [LANES-1:0]      accepted_q;
  logic [LANES-1:0]      refused_q;
  logic [LANES-1:0][2:0] refused_beam_q;
  logic [LANES-1:0]      ready_q;
  logic [LANES-1:0]      locked_q;
  logic [LANES-1:0]      phase_error_q;
  logic                  applied_q;
  logic [LANES-1:0]      schedule_done_q;
  logic                  store_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_q      <= '0;
      refused_q       <= '0;
      refused_beam_q  <= '0;
      ready_q         <= '0;
      locked_q        <= '0;
      phase_error_q   <= '0;
      applied_q       <= 1'b0;
      schedule_done_q <= '0;
      store_done_q    <= 1'b0;
    end else begin
      accepted_q      <= lane_accepted;
      refused_q       <= lane_refused;
      refused_beam_q  <= lane_refused_beam;
      ready_q         <= lane_ready;
      locked_q        <= lane_locked;
      phase_error_q   <= lane_phase_error;
      applied_q       <= report_applied;
      schedule_done_q <= schedule_done;
      store_done_q    <= store_done;
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================
  logic        access_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_q <= 1'b0;
    end else begin
      access_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      write_q   <= reg_write;
      address_q <= reg_addr;
      wdata_q   <= reg_wdata;
    end
  end

  logic             lane_page;
  logic             schedule_page;
  logic             store_page;
  logic [2:0]       lane_index;
  logic             read_access;
  logic             write_access;
  logic             local_access;
  logic             schedule_access;
  logic             store_read;
  logic             enable_write;
  logic             rearm_write;
  logic             phase_error_write;
  logic             tlm_count_clear;
  logic [LANES-1:0] lane_count_clear;

  assign lane_page       = address_q[15:4] == PAGE_LANE_COUNT;
  assign schedule_page   = address_q[15:11] == PAGE_SCHEDULE;
  assign store_page      = address_q[15:14] == PAGE_STORE;
  assign lane_index      = address_q[2:0];
  assign read_access     = access_q & ~write_q;
  assign write_access    = access_q & write_q;
  assign schedule_access = access_q & schedule_page;
  assign store_read      = read_access & store_page;
  assign local_access    = access_q & ~schedule_access & ~store_read;

  assign enable_write      = write_access & (address_q == ADDR_LANE_ENABLE);
  assign rearm_write       = write_access & (address_q == ADDR_SYSREF_REARM);
  assign phase_error_write = write_access & (address_q == ADDR_PHASE_ERROR);
  assign tlm_count_clear   = access_q & (address_q == ADDR_TLM_COUNT);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count_clear[lane] = read_access & lane_page & ~address_q[3] & (lane_index == 3'(lane));
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================
  logic [LANES-1:0] enable_q;
  logic [LANES-1:0] rearm_q;
  logic [LANES-1:0] phase_error_sticky;

  // A phase error that arrives with the clearing write stays set.
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q           <= '1;
      rearm_q            <= '0;
      phase_error_sticky <= '0;
    end else begin
      if (enable_write) begin
        enable_q <= wdata_q[LANES-1:0];
      end
      rearm_q            <= rearm_write ? wdata_q[LANES-1:0] : '0;
      phase_error_sticky <= (phase_error_sticky & ~(phase_error_write ? wdata_q[LANES-1:0] : '0))
                          | phase_error_q;
    end
  end

  assign lane_enable = enable_q;
  assign lane_rearm  = rearm_q;

  // ==========================================================================
  // Counters
  // ==========================================================================
  // A read or write that clears a counter keeps an event of the same cycle,
  // which is counted from one.
  logic [31:0]            tlm_count_q;
  logic [LANES-1:0][15:0] accepted_count_q;
  logic [LANES-1:0][15:0] refused_count_q;
  logic [LANES-1:0][2:0]  last_refused_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tlm_count_q <= '0;
    end else if (tlm_count_clear) begin
      tlm_count_q <= 32'(applied_q);
    end else begin
      tlm_count_q <= tlm_count_q + 32'(applied_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_count_q <= '0;
      refused_count_q  <= '0;
      last_refused_q   <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_count_clear[lane]) begin
          accepted_count_q[lane] <= 16'(accepted_q[lane]);
          refused_count_q[lane]  <= 16'(refused_q[lane]);
        end else begin
          accepted_count_q[lane] <= accepted_count_q[lane] + 16'(accepted_q[lane]);
          refused_count_q[lane]  <= refused_count_q[lane] + 16'(refused_q[lane]);
        end
        if (refused_q[lane]) begin
          last_refused_q[lane] <= refused_beam_q[lane];
        end
      end
    end
  end

  // ==========================================================================
  // Local read data
  // ==========================================================================
  logic [31:0] local_data;

  always_comb begin
    local_data = 32'd0;
    if (lane_page) begin
      if (!address_q[3]) begin
        local_data = {refused_count_q[lane_index], accepted_count_q[lane_index]};
      end else begin
        local_data = {23'd0, ready_q[lane_index], 5'd0, last_refused_q[lane_index]};
      end
    end else begin
      case (address_q)
        ADDR_ID:           local_data = DESIGN_ID;
        ADDR_LANE_ENABLE:  local_data = 32'(enable_q);
        ADDR_PHASE_ERROR:  local_data = 32'(phase_error_sticky);
        ADDR_PHASE_LOCKED: local_data = 32'(locked_q);
        ADDR_TLM_COUNT:    local_data = tlm_count_q;
        default:           local_data = 32'd0;
      endcase
    end
  end

  // ==========================================================================
  // Schedule and store accesses
  // ==========================================================================
  logic [LANES-1:0] schedule_request_q;
  logic             schedule_write_q;
  logic [7:0]       schedule_address_q;
  logic [31:0]      schedule_write_data_q;
  logic             store_request_q;
  logic [5:0]       store_set_q;
  logic [5:0]       store_entry_q;
  logic [1:0]       store_tap_q;
  logic [2:0]       schedule_lane_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      schedule_request_q <= '0;
      store_request_q    <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        schedule_request_q[lane] <= schedule_access & (address_q[10:8] == 3'(lane));
      end
      store_request_q <= store_read;
    end
  end

  always_ff @(posedge clk) begin
    if (schedule_access) begin
      schedule_write_q      <= write_q;
      schedule_address_q    <= address_q[7:0];
      schedule_write_data_q <= wdata_q;
      schedule_lane_q       <= address_q[10:8];
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      store_set_q   <= address_q[13:8];
      store_entry_q <= address_q[7:2];
      store_tap_q   <= address_q[1:0];
    end
  end

  assign schedule_request    = schedule_request_q;
  assign schedule_write      = schedule_write_q;
  assign schedule_address    = schedule_address_q;
  assign schedule_write_data = schedule_write_data_q;
  assign store_request       = store_request_q;
  assign store_set           = store_set_q;
  assign store_entry         = store_entry_q;
  assign store_tap           = store_tap_q;

  // ==========================================================================
  // Answer
  // ==========================================================================
  logic        done_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
    end else begin
      done_q <= local_access | (|schedule_done_q) | store_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (local_access) begin
      rdata_q <= local_data;
    end else if (|schedule_done_q) begin
      rdata_q <= schedule_read_data[schedule_lane_q];
    end else if (store_done_q) begin
      rdata_q <= 32'(store_data);
    end
  end

  assign reg_done  = done_q;
  assign reg_rdata = rdata_q;

endmodule
