// ----------------------------------------------------------------------------
// dpd_ring_node.sv : register ring node with clk_dsp access
// ----------------------------------------------------------------------------
module dpd_ring_node
  import dpd_pkg::RING_NODE_ID;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        clk_dsp,
  input  logic        dsp_reset,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  localparam int         STAGES       = 8;
  localparam logic [3:0] PACKET_BYTES = 4'd8;
  localparam logic [7:0] DONE         = 8'h80;
  localparam logic [7:0] REFUSED      = 8'h40;

  logic        ring_reset_n;
  logic        ring_reset;
  logic        ring_held;
  logic        ring_clear;
  logic        dsp_held;
  logic        access_idle;
  logic [3:0]  position;
  logic        addressed;
  logic        command_write;
  logic        access_free;
  logic        read_byte;
  logic        write_byte;
  logic        launch;
  logic        launched;
  logic        finish;
  logic        done;
  logic        insert;
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] answer;
  logic [7:0]  stage_data       [STAGES];
  logic        stage_frame      [STAGES];
  logic [7:0]  stage_data_next  [STAGES];

  // ==========================================================================
  // Resets
  // ==========================================================================

  dpd_sync u_ring_reset_sync (
    .clk (clk_ring),
    .d   (rst_ring_n),
    .q   (ring_reset_n)
  );

  assign ring_reset = !ring_reset_n;

  dpd_unit_reset u_unit_reset (
    .lead_clk     (clk_ring),
    .lead_reset   (ring_reset),
    .lead_held    (ring_held),
    .lead_clear   (ring_clear),
    .follow_clk   (clk_dsp),
    .follow_reset (dsp_reset),
    .follow_idle  (access_idle),
    .follow_held  (dsp_held)
  );

  // ==========================================================================
  // Packet position
  // ==========================================================================

  // Bytes of the current packet received so far, 0 outside a packet
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      position <= '0;
    end else if (ring_in_frame) begin
      position <= 4'd1;
    end else if (position == '0 || position == PACKET_BYTES) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_in_frame) begin
      addressed <= (ring_in_data == RING_NODE_ID);
    end
  end

  always_ff @(posedge clk_ring) begin
    if (position == 4'd1 && !ring_in_frame) begin
      command_write <= ring_in_data[0];
    end
  end

  // ==========================================================================
  // Access request (clk_ring)
  // ==========================================================================

  dpd_sync u_acknowledge_sync (
    .clk (clk_ring),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A read starts as its byte 3 arrives, so that the answer has three
  // clk_ring cycles to come back before the command byte leaves.
  assign access_free = !ring_held && !request && !acknowledge_sync;
  assign read_byte   = position == 4'd3 && !ring_in_frame && addressed && !command_write;
  assign write_byte  = position == 4'd7 && !ring_in_frame && addressed && command_write;
  assign launch      = (read_byte || write_byte) && access_free;

  always_ff @(posedge clk_ring) begin
    if (ring_clear) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Held while the request is up
  always_ff @(posedge clk_ring) begin
    if (launch) begin
      request_write   <= command_write;
      request_address <= command_write ? {stage_data[4], stage_data[3]}
                                       : {stage_data[0], ring_in_data};
      request_wdata   <= {ring_in_data, stage_data[0], stage_data[1], stage_data[2]};
    end
  end

  // Outcome of the current packet
  always_ff @(posedge clk_ring) begin
    if (ring_clear || ring_in_frame) begin
      launched <= 1'b0;
    end else if (launch) begin
      launched <= 1'b1;
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // A whole packet for this node has arrived when its command byte is about
  // to leave, so the status and the read data are placed in one cycle. A
  // read decides five edges after its launch, and the synchronized
  // acknowledge is seen no earlier than the second edge and stays up for at
  // least three, so it still marks an early answer at the decision.
  assign finish = position == PACKET_BYTES && addressed;
  assign done   = launched && (command_write || acknowledge_sync);
  assign insert = finish && done && !command_write;

  always_comb begin
    stage_data_next[0] = ring_in_data;
    for (int i = 1; i < STAGES; i++) begin
      stage_data_next[i] = stage_data[i-1];
    end

    if (insert) begin
      stage_data_next[4] = answer[7:0];
      stage_data_next[3] = answer[15:8];
      stage_data_next[2] = answer[23:16];
      stage_data_next[1] = answer[31:24];
    end

    if (finish) begin
      stage_data_next[7] = stage_data[6] | (done ? DONE : REFUSED);
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      for (int i = 0; i < STAGES; i++) begin
        stage_frame[i] <= 1'b0;
        stage_data[i]  <= '0;
      end
    end else begin
      stage_frame[0] <= ring_in_frame;
      for (int i = 1; i < STAGES; i++) begin
        stage_frame[i] <= stage_frame[i-1];
      end
      for (int i = 0; i < STAGES; i++) begin
        stage_data[i] <= stage_data_next[i];
      end
    end
  end

  assign ring_out_data  = stage_data[STAGES-1];
  assign ring_out_frame = stage_frame[STAGES-1];

  // ==========================================================================
  // Access (clk_dsp)
  // ==========================================================================

  dpd_ring_access u_access (
    .clk_dsp         (clk_dsp),
    .dsp_reset       (dsp_reset),
    .dsp_held        (dsp_held),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .answer          (answer),
    .idle            (access_idle),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata)
  );

endmodule
