// ----------------------------------------------------------------------------
// dpd_kernel_store.sv : kernel banks, slot arbitration and fetch rotate
// ----------------------------------------------------------------------------
module dpd_kernel_store
  import dpd_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  output logic [3:0]                          slot,

  // fetch streamers
  input  logic [LANES-1:0]                    stream_active,
  input  logic [LANES-1:0][7:0]               stream_row,
  output logic [LANES-1:0][FETCH_BITS-1:0]    stream_data,

  // update engine
  input  logic                                engine_request,
  input  logic                                engine_write,
  input  logic [3:0]                          engine_bank,
  input  logic [7:0]                          engine_row,
  input  logic [1:0]                          engine_tap,
  input  logic [WORD_BITS-1:0]                engine_word,
  output logic                                engine_grant,
  output logic                                engine_data_valid,
  output logic [WORD_BITS-1:0]                engine_data,
  output logic [GAIN_BITS-1:0]                engine_field,

  // register reads
  input  logic                                read_request,
  input  logic [5:0]                          read_set,
  input  logic [5:0]                          read_entry,
  input  logic [1:0]                          read_tap,
  output logic                                read_done,
  output logic [GAIN_BITS-1:0]                read_data
);

  // ==========================================================================
  // Slot counter
  // ==========================================================================
  // A request presented while the counter holds t reaches its bank two edges
  // later. Streamer L owns bank (t + 2L) mod 16, so bank b is free for the
  // side port exactly when b and t differ in bit 0.
  logic [3:0] slot_q;
  logic [3:0] slot_d1;
  logic [3:0] slot_d2;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_q  <= 4'd0;
      slot_d1 <= 4'd0;
      slot_d2 <= 4'd0;
    end else begin
      slot_q  <= slot_q + 4'd1;
      slot_d1 <= slot_q;
      slot_d2 <= slot_d1;
    end
  end

  assign slot = slot_q;

  // ==========================================================================
  // Register read requests
  // ==========================================================================
  logic       read_pending;
  logic [5:0] read_set_q;
  logic [5:0] read_entry_q;
  logic [1:0] read_tap_q;
  logic       read_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else if (read_request) begin
      read_pending <= 1'b1;
    end else if (read_grant) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_set_q   <= read_set;
      read_entry_q <= read_entry;
      read_tap_q   <= read_tap;
    end
  end

  // ==========================================================================
  // Side port: update engine first, then register reads
  // ==========================================================================
  logic       side_grant;
  logic       side_write;
  logic [3:0] side_bank;
  logic [7:0] side_row;
  logic [1:0] side_tap;

  assign engine_grant = engine_request & (engine_bank[0] ^ slot_q[0]);
  assign read_grant   = read_pending & ~engine_request & (read_entry_q[0] ^ slot_q[0]);
  assign side_grant   = engine_grant | read_grant;
  assign side_write   = engine_request & engine_write;
  assign side_bank    = engine_request ? engine_bank : read_entry_q[3:0];
  assign side_row     = engine_request ? engine_row : {read_set_q, read_entry_q[5:4]};
  assign side_tap     = engine_request ? engine_tap : read_tap_q;

  // ==========================================================================
  // Bank inputs
  // ==========================================================================
  logic [BANKS-1:0] enable_next;
  logic [BANKS-1:0] write_next;
  logic [7:0]       address_next [BANKS];
  logic [BANKS-1:0] bank_enable_q;
  logic [BANKS-1:0] bank_write_q;
  logic [7:0]       bank_address_q [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0] offset;
      logic [2:0] owner;
      logic       side_here;
      offset    = 4'(bank) - slot_q;
      owner     = offset[3:1];
      side_here = side_grant & (side_bank == 4'(bank));
      if (!offset[0]) begin
        enable_next[bank]  = stream_active[owner];
        write_next[bank]   = 1'b0;
        address_next[bank] = stream_row[owner];
      end else begin
        enable_next[bank]  = side_here;
        write_next[bank]   = side_here & side_write;
        address_next[bank] = side_row;
      end
    end
  end

  // Only the enables are reset, so no bank is written while the logic is in
  // reset and the contents survive it.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable_q <= '0;
      bank_write_q  <= '0;
    end else begin
      bank_enable_q <= enable_next;
      bank_write_q  <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_address_q[bank] <= address_next[bank];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [WORD_BITS-1:0] bank_read_data [BANKS];

  dpd_kernel_ram u_bank0 (
    .clk        (clk),
    .enable     (bank_enable_q[0]),
    .write      (bank_write_q[0]),
    .address    (bank_address_q[0]),
    .write_data (engine_word),
    .read_data  (bank_read_data[0])
  );

  dpd_kernel_ram u_bank1 (
    .clk        (clk),
    .enable     (bank_enable_q[1]),
    .write      (bank_write_q[1]),
    .address    (bank_address_q[1]),
    .write_data (engine_word),
    .read_data  (bank_read_data[1])
  );

  dpd_kernel_ram u_bank2 (
    .clk        (clk),
    .enable     (bank_enable_q[2]),
    .write      (bank_write_q[2]),
    .address    (bank_address_q[2]),
    .write_data (engine_word),
    .read_data  (bank_read_data[2])
  );

  dpd_kernel_ram u_bank3 (
    .clk        (clk),
    .enable     (bank_enable_q[3]),
    .write      (bank_write_q[3]),
    .address    (bank_address_q[3]),
    .write_data (engine_word),
    .read_data  (bank_read_data[3])
  );

  dpd_kernel_ram u_bank4 (
    .clk        (clk),
    .enable     (bank_enable_q[4]),
    .write      (bank_write_q[4]),
    .address    (bank_address_q[4]),
    .write_data (engine_word),
    .read_data  (bank_read_data[4])
  );

  dpd_kernel_ram u_bank5 (
    .clk        (clk),
    .enable     (bank_enable_q[5]),
    .write      (bank_write_q[5]),
    .address    (bank_address_q[5]),
    .write_data (engine_word),
    .read_data  (bank_read_data[5])
  );

  dpd_kernel_ram u_bank6 (
    .clk        (clk),
    .enable     (bank_enable_q[6]),
    .write      (bank_write_q[6]),
    .address    (bank_address_q[6]),
    .write_data (engine_word),
    .read_data  (bank_read_data[6])
  );

  dpd_kernel_ram u_bank7 (
    .clk        (clk),
    .enable     (bank_enable_q[7]),
    .write      (bank_write_q[7]),
    .address    (bank_address_q[7]),
    .write_data (engine_word),
    .read_data  (bank_read_data[7])
  );

  dpd_kernel_ram u_bank8 (
    .clk        (clk),
    .enable     (bank_enable_q[8]),
    .write      (bank_write_q[8]),
    .address    (bank_address_q[8]),
    .write_data (engine_word),
    .read_data  (bank_read_data[8])
  );

  dpd_kernel_ram u_bank9 (
    .clk        (clk),
    .enable     (bank_enable_q[9]),
    .write      (bank_write_q[9]),
    .address    (bank_address_q[9]),
    .write_data (engine_word),
    .read_data  (bank_read_data[9])
  );

  dpd_kernel_ram u_bank10 (
    .clk        (clk),
    .enable     (bank_enable_q[10]),
    .write      (bank_write_q[10]),
    .address    (bank_address_q[10]),
    .write_data (engine_word),
    .read_data  (bank_read_data[10])
  );

  dpd_kernel_ram u_bank11 (
    .clk        (clk),
    .enable     (bank_enable_q[11]),
    .write      (bank_write_q[11]),
    .address    (bank_address_q[11]),
    .write_data (engine_word),
    .read_data  (bank_read_data[11])
  );

  dpd_kernel_ram u_bank12 (
    .clk        (clk),
    .enable     (bank_enable_q[12]),
    .write      (bank_write_q[12]),
    .address    (bank_address_q[12]),
    .write_data (engine_word),
    .read_data  (bank_read_data[12])
  );

  dpd_kernel_ram u_bank13 (
    .clk        (clk),
    .enable     (bank_enable_q[13]),
    .write      (bank_write_q[13]),
    .address    (bank_address_q[13]),
    .write_data (engine_word),
    .read_data  (bank_read_data[13])
  );

  dpd_kernel_ram u_bank14 (
    .clk        (clk),
    .enable     (bank_enable_q[14]),
    .write      (bank_write_q[14]),
    .address    (bank_address_q[14]),
    .write_data (engine_word),
    .read_data  (bank_read_data[14])
  );

  dpd_kernel_ram u_bank15 (
    .clk        (clk),
    .enable     (bank_enable_q[15]),
    .write      (bank_write_q[15]),
    .address    (bank_address_q[15]),
    .write_data (engine_word),
    .read_data  (bank_read_data[15])
  );

  // ==========================================================================
  // Bank output registers
  // ==========================================================================
  logic [BANKS-1:0]     bank_read_q;
  logic [WORD_BITS-1:0] bank_data_q [BANKS];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read_q <= '0;
    end else begin
      bank_read_q <= bank_enable_q & ~bank_write_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_read_q[bank]) begin
        bank_data_q[bank] <= bank_read_data[bank];
      end
    end
  end

  // ==========================================================================
  // Fetch rotate
  // ==========================================================================
  // Four 2:1 stages rotate the bank outputs by the slot of their read, so
  // streamer L finds its word at position 2L. Only even positions are kept
  // after the first stage. Each stage, streamer and tap field has its own
  // copy of the slot bit, taken one cycle after slot_d2, so no select drives
  // more than one 28-bit field.
  logic                  rotate_select_q [4][LANES][TAPS];
  logic [GAIN_BITS-1:0]  rotate_stage    [1:4][LANES][TAPS];

  always_ff @(posedge clk) begin
    for (int level = 0; level < 4; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (reset) begin
            rotate_select_q[level][lane][tap] <= 1'b0;
          end else begin
            rotate_select_q[level][lane][tap] <= slot_d2[level];
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (rotate_select_q[0][lane][tap]) begin
          rotate_stage[1][lane][tap] = bank_data_q[(2*lane + 1) % BANKS][GAIN_BITS*tap +: GAIN_BITS];
        end else begin
          rotate_stage[1][lane][tap] = bank_data_q[2*lane][GAIN_BITS*tap +: GAIN_BITS];
        end
      end
    end
    for (int level = 1; level < 4; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (rotate_select_q[level][lane][tap]) begin
            rotate_stage[level+1][lane][tap] = rotate_stage[level][(lane + (1 << (level - 1))) % LANES][tap];
          end else begin
            rotate_stage[level+1][lane][tap] = rotate_stage[level][lane][tap];
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        stream_data[lane][GAIN_BITS*tap +: GAIN_BITS] = rotate_stage[4][lane][tap];
      end
    end
  end

  // ==========================================================================
  // Side read pipeline
  // ==========================================================================
  // The tap field is picked beside the word, so the update engine starts
  // its add from a register.
  logic                 engine_read_d1;
  logic                 engine_read_d2;
  logic                 engine_read_d3;
  logic                 ring_read_d1;
  logic                 ring_read_d2;
  logic                 ring_read_d3;
  logic [3:0]           side_bank_d1;
  logic [3:0]           side_bank_d2;
  logic [3:0]           side_bank_d3;
  logic [1:0]           side_tap_d1;
  logic [1:0]           side_tap_d2;
  logic [1:0]           side_tap_d3;
  logic                 engine_data_valid_q;
  logic                 ring_data_valid_q;
  logic [WORD_BITS-1:0] side_data_q;
  logic [GAIN_BITS-1:0] side_field_q;
  logic                 read_done_q;
  logic [GAIN_BITS-1:0] read_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_read_d1      <= 1'b0;
      engine_read_d2      <= 1'b0;
      engine_read_d3      <= 1'b0;
      ring_read_d1        <= 1'b0;
      ring_read_d2        <= 1'b0;
      ring_read_d3        <= 1'b0;
      engine_data_valid_q <= 1'b0;
      ring_data_valid_q   <= 1'b0;
      read_done_q         <= 1'b0;
    end else begin
      engine_read_d1      <= engine_grant & ~engine_write;
      engine_read_d2      <= engine_read_d1;
      engine_read_d3      <= engine_read_d2;
      ring_read_d1        <= read_grant;
      ring_read_d2        <= ring_read_d1;
      ring_read_d3        <= ring_read_d2;
      engine_data_valid_q <= engine_read_d3;
      ring_data_valid_q   <= ring_read_d3;
      read_done_q         <= ring_data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    side_bank_d1 <= side_bank;
    side_bank_d2 <= side_bank_d1;
    side_bank_d3 <= side_bank_d2;
    side_tap_d1  <= side_tap;
    side_tap_d2  <= side_tap_d1;
    side_tap_d3  <= side_tap_d2;
  end

  always_ff @(posedge clk) begin
    if (engine_read_d3 | ring_read_d3) begin
      side_data_q  <= bank_data_q[side_bank_d3];
      side_field_q <= bank_data_q[side_bank_d3][GAIN_BITS*side_tap_d3 +: GAIN_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (ring_data_valid_q) begin
      read_data_q <= side_field_q;
    end
  end

  assign engine_data_valid = engine_data_valid_q;
  assign engine_data       = side_data_q;
  assign engine_field      = side_field_q;
  assign read_done         = read_done_q;
  assign read_data         = read_data_q;

endmodule
