// Row store

module row_store
  import weser_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        store_valid,
  input  logic [63:0] store_data,
  input  logic [3:0]  store_full_scale,
  input  logic        store_last,
  input  logic        store_first,
  output logic        store_ready,
  input  logic        frame_accept,
  input  logic        frame_drop,

  output logic        read_slot,
  input  logic        read_request,
  input  logic [1:0]  read_bank,
  input  logic        read_pair,
  input  logic        read_final,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [63:0] read_data [HALF_TAPS],
  output logic        read_full_scale,

  output logic [3:0]  bank_full,
  output logic [3:0]  bank_first,
  output logic [3:0]  bank_accepted
);

  localparam int BANKS = 4;
  localparam logic [7:0] LAST_WORD = 8'(ROW_WORDS - 1);

  logic        slot;
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic        row_first;
  logic        frame_pending;
  logic        frame_accepted;
  logic [1:0]  frame_bank;

  logic        guard_active;
  logic [1:0]  guard_bank;
  logic [8:0]  guard_address;

  logic        write_allowed;
  logic        take_word;
  logic        completes_row;
  logic        accept_now;
  logic        final_read_done;

  logic [7:0]  bank_address;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [3:0]  bank_read;
  logic [63:0] bank_data [BANKS];

  logic        read_valid_early;
  logic [1:0]  read_bank_early;
  logic [1:0]  read_bank_late;

  logic        row_zero_word;
  logic [MAX_BANDS-1:0] band_full_scale;
  logic [1:0]  column_full_scale [BANKS];
  logic        word_full_scale;
  logic        full_scale_early;

  // Alternate write and read slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  assign read_slot = slot;

  // Allow a write behind the final read pass
  assign write_allowed = !bank_full[write_bank]
                       || (guard_active && guard_bank == write_bank && {1'b0, write_address} < guard_address);
  assign store_ready = !slot && write_allowed;
  assign take_word = store_valid && store_ready;
  assign completes_row = take_word && write_address == LAST_WORD;
  assign accept_now = frame_accept && frame_pending;
  assign final_read_done = read_request && read_final && read_address == LAST_WORD;

  // Track the filling bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= '0;
      write_address <= '0;
      row_first <= 1'b0;
      frame_pending <= 1'b0;
      frame_accepted <= 1'b0;
      frame_bank <= '0;
    end else begin
      if (take_word) begin
        write_address <= write_address + 8'd1;
        if (write_address == 8'd0) begin
          row_first <= store_first;
        end
        if (completes_row) begin
          write_bank <= write_bank + 2'd1;
        end
        if (store_first) begin
          frame_pending <= 1'b1;
          frame_accepted <= 1'b0;
          frame_bank <= write_bank;
        end
      end

      if (accept_now) begin
        frame_pending <= 1'b0;
        frame_accepted <= 1'b1;
      end

      // Rewind to the dropped frame's first bank
      if (frame_drop) begin
        frame_pending <= 1'b0;
        frame_accepted <= 1'b0;
        write_bank <= frame_bank;
        write_address <= '0;
      end
    end
  end

  // Keep bank flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= '0;
      bank_first <= '0;
      bank_accepted <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (completes_row && write_bank == 2'(bank)) begin
          bank_full[bank] <= 1'b1;
          bank_first[bank] <= row_first;
          bank_accepted[bank] <= frame_accepted || accept_now;
        end else begin
          if (final_read_done && read_bank == 2'(bank)) begin
            bank_full[bank] <= 1'b0;
          end
          if (frame_drop && !bank_accepted[bank]) begin
            bank_full[bank] <= 1'b0;
          end
          if (accept_now && bank_full[bank]) begin
            bank_accepted[bank] <= 1'b1;
          end
        end
      end
    end
  end

  // Follow the final read pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_active <= 1'b0;
      guard_bank <= '0;
      guard_address <= '0;
    end else if (read_request && read_final) begin
      guard_active <= read_address != LAST_WORD;
      guard_bank <= read_bank;
      guard_address <= {1'b0, read_address} + 9'd1;
    end
  end

  // Read the seam rows of a gap row together
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank] = read_request && read_bank == 2'(bank);
      for (int row = 1; row < HALF_TAPS; row++) begin
        bank_read[bank] |= read_request && read_pair && read_bank + 2'(row) == 2'(bank);
      end
    end
  end

  // Drive the banks
  assign bank_address = slot ? read_address : write_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_write[bank] = take_word && write_bank == 2'(bank);
    assign bank_enable[bank] = bank_write[bank] || bank_read[bank];

    sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address),
      .write_data   (store_data),
      .read_data    (bank_data[bank])
    );
  end

  // Select read data two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_early <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid_early <= read_request;
      read_valid <= read_valid_early;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_early <= read_bank;
    read_bank_late <= read_bank_early;
  end

  for (genvar row = 0; row < HALF_TAPS; row++) begin : g_read_row
    assign read_data[row] = bank_data[read_bank_late + 2'(row)];
  end

  // Rebuild the band flags of row 0, each from the first word of its band
  assign row_zero_word = take_word && (write_address == 8'd0 ? store_first : row_first);

  always_ff @(posedge clk) begin
    for (int band = 0; band < MAX_BANDS; band++) begin
      if (row_zero_word && write_address[7:2] == 6'(band)) begin
        band_full_scale[band] <= (band_full_scale[band] && write_address[1:0] != 2'd0) || |store_full_scale;
      end
    end
  end

  // Keep the edge column flags of each bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_write[bank] && write_address == 8'd0) begin
        column_full_scale[bank][0] <= store_full_scale[0];
      end
      if (bank_write[bank] && write_address == LAST_WORD) begin
        column_full_scale[bank][1] <= store_full_scale[3];
      end
    end
  end

  // Read a flag beside each word, the band flag in a gap row and the edge column flags otherwise.
  // The flags are taken at the read, because a refill behind the final pass rewrites them.
  always_comb begin
    if (read_pair) begin
      word_full_scale = band_full_scale[read_address[7:2]];
    end else if (read_address == 8'd0) begin
      word_full_scale = column_full_scale[read_bank][0];
    end else if (read_address == LAST_WORD) begin
      word_full_scale = column_full_scale[read_bank][1];
    end else begin
      word_full_scale = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    full_scale_early <= word_full_scale;
    read_full_scale <= full_scale_early;
  end

  // Arm the checks once a reset has lasted 8 cycles, because a random start state can show the
  // pipelined reset low for a cycle or two and then high before the first reset arrives
  logic [3:0] reset_cycles = '0;
  logic checks_armed;

  assign checks_armed = reset_cycles[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= checks_armed ? reset_cycles : reset_cycles + 4'd1;
    end else if (!checks_armed) begin
      reset_cycles <= '0;
    end
  end

  // Check slot and stream rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) read_request |-> slot);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) read_request |-> bank_full[read_bank]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) read_request && read_pair |-> !read_final);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) take_word |-> store_last == (write_address == LAST_WORD));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) take_word && store_first |-> write_address == 8'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) frame_drop |-> !completes_row);

  for (genvar row = 1; row < HALF_TAPS; row++) begin : g_check_row
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) read_request && read_pair |-> bank_full[read_bank + 2'(row)]);
  end

endmodule
