// Tile input and frame repair

module tile_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  frame_bands,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic        seq_sof,
  input  logic        seq_accept,
  input  logic        seq_drop,

  input  logic        beat_room,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [9:0]  beat_row,
  output logic [8:0]  beat_index,
  output logic        beat_filler,
  output logic        beat_accept,
  output logic        beat_drop,

  output logic        count_short_row,
  output logic        count_long_row,
  output logic        count_early_frame,
  output logic        count_restarted_frame,
  output logic        count_dropped_beat,
  output logic        count_dropped_frame
);

  import weser_pkg::*;

  localparam logic [8:0] LAST_BEAT = 9'(ROW_BEATS - 1);

  typedef enum logic [2:0] {
    WAIT_FRAME,
    IN_ROW,
    SKIP_ROW,
    FILL,
    RELEASE
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic [9:0]  row;
  logic [9:0]  row_next;
  logic [8:0]  index;
  logic [8:0]  index_next;
  logic        fill_frame;
  logic        fill_frame_next;
  logic        skip_to_wait;
  logic        skip_to_wait_next;
  logic        pending;
  logic        pending_next;
  logic        accept_waiting;
  logic        accept_waiting_next;
  logic        opening;
  logic        opening_next;
  logic        keep_accepted;
  logic        ready_next;

  logic [31:0] held_data;
  logic        held_last;
  logic        hold_beat;

  logic [5:0]  bands_minus_one;
  logic [9:0]  last_row;

  logic        handshake;
  logic        take_accept;
  logic        take_drop;
  logic        accept_any;
  logic        start;
  logic [31:0] start_data;
  logic        start_last;
  logic        restart;
  logic        report;

  logic        emit;
  logic [31:0] emit_data;
  logic [9:0]  emit_row;
  logic [8:0]  emit_index;
  logic        emit_filler;
  logic        emit_accept;
  logic        emit_drop;

  logic        short_row;
  logic        long_row;
  logic        early_frame;
  logic        dropped_beat;

  // Derive the last row of a frame
  always_comb begin
    if (frame_bands == 7'd0 || frame_bands > 7'(MAX_BANDS)) begin
      bands_minus_one = 6'(MAX_BANDS - 1);
    end else begin
      bands_minus_one = 6'(frame_bands - 7'd1);
    end
  end

  assign last_row = {bands_minus_one, 4'hF};

  assign handshake = s_axis_tvalid & s_axis_tready;
  assign take_accept = seq_accept & pending;
  assign take_drop = seq_drop & pending;

  // Compute the next state
  always_comb begin
    mode_next = mode;
    row_next = row;
    index_next = index;
    fill_frame_next = fill_frame;
    skip_to_wait_next = skip_to_wait;
    pending_next = pending & ~take_accept & ~take_drop;

    emit = 1'b0;
    emit_data = s_axis_tdata;
    emit_row = row;
    emit_index = index;
    emit_filler = 1'b0;

    start = 1'b0;
    start_data = s_axis_tdata;
    start_last = s_axis_tlast;
    restart = 1'b0;
    report = 1'b0;
    keep_accepted = 1'b0;
    hold_beat = 1'b0;

    short_row = 1'b0;
    long_row = 1'b0;
    early_frame = 1'b0;
    dropped_beat = 1'b0;

    // Drop the pending frame before this cycle's beat
    if (take_drop) begin
      if ((mode == FILL && fill_frame) || mode == RELEASE) begin
        mode_next = RELEASE;
      end else begin
        mode_next = WAIT_FRAME;
      end
    end

    // Classify the accepted beat
    if (handshake) begin
      case (mode_next)
        WAIT_FRAME: begin
          if (s_axis_tuser) begin
            start = 1'b1;
          end else begin
            dropped_beat = 1'b1;
          end
        end

        IN_ROW: begin
          if (s_axis_tuser && row == 10'd0) begin
            restart = 1'b1;
            start = 1'b1;
          end else if (s_axis_tuser) begin
            early_frame = 1'b1;
            hold_beat = 1'b1;
            mode_next = FILL;
            fill_frame_next = 1'b1;
          end else begin
            emit = 1'b1;
            if (index == LAST_BEAT) begin
              if (!s_axis_tlast) begin
                long_row = 1'b1;
                mode_next = SKIP_ROW;
                skip_to_wait_next = (row == last_row);
                row_next = row + 10'd1;
                index_next = 9'd0;
              end else if (row == last_row) begin
                mode_next = WAIT_FRAME;
              end else begin
                row_next = row + 10'd1;
                index_next = 9'd0;
              end
            end else begin
              index_next = index + 9'd1;
              if (s_axis_tlast) begin
                short_row = 1'b1;
                mode_next = FILL;
                fill_frame_next = 1'b0;
              end
            end
          end
        end

        SKIP_ROW: begin
          if (s_axis_tuser && skip_to_wait) begin
            start = 1'b1;
          end else if (s_axis_tuser) begin
            early_frame = 1'b1;
            hold_beat = 1'b1;
            mode_next = FILL;
            fill_frame_next = 1'b1;
          end else if (s_axis_tlast) begin
            mode_next = skip_to_wait ? WAIT_FRAME : IN_ROW;
          end
        end

        default: begin
        end
      endcase
    end

    // Write filler while the input is stopped
    if (mode == FILL && !take_drop && beat_room) begin
      emit = 1'b1;
      emit_data = '0;
      emit_filler = 1'b1;
      if (index == LAST_BEAT) begin
        if (row == last_row) begin
          mode_next = fill_frame ? RELEASE : WAIT_FRAME;
        end else begin
          row_next = row + 10'd1;
          index_next = 9'd0;
          if (!fill_frame) begin
            mode_next = IN_ROW;
          end
        end
      end else begin
        index_next = index + 9'd1;
      end
    end

    // Release a start of frame held behind filler
    if (mode == RELEASE && beat_room) begin
      start = 1'b1;
      start_data = held_data;
      start_last = held_last;
    end

    // Start row 0 of a new frame
    if (start) begin
      emit = 1'b1;
      emit_data = start_data;
      emit_row = 10'd0;
      emit_index = 9'd0;
      emit_filler = 1'b0;

      // A restart is never reported again, so that every window sees one report per frame. An accepted
      // frame stays accepted, and the row store gets its accept again after the new first word.
      if (restart && pending_next) begin
        report = 1'b0;
      end else if (restart) begin
        report = 1'b0;
        keep_accepted = 1'b1;
      end else begin
        report = 1'b1;
        pending_next = 1'b1;
      end
      row_next = 10'd0;
      index_next = 9'd1;
      mode_next = IN_ROW;
      if (start_last) begin
        short_row = 1'b1;
        mode_next = FILL;
        fill_frame_next = 1'b0;
      end
    end
  end

  // Track a frame whose only beat so far is its first one. The row store has not seen such a frame, so
  // a drop of it is not passed on and an accept waits until the first word is complete.
  assign opening_next = emit ? start : opening;

  // Move an accept off a word-completing slot to keep one store entry per slot
  assign accept_any = take_accept | accept_waiting;
  assign emit_accept = accept_any & ~(emit & emit_index[0]) & ~opening_next & ~restart;
  assign accept_waiting_next = (accept_any & ~emit_accept & ~restart) | keep_accepted;

  assign emit_drop = (take_drop | restart) & ~opening;

  assign ready_next = beat_room & (mode_next == WAIT_FRAME || mode_next == IN_ROW || mode_next == SKIP_ROW);

  // Update the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= WAIT_FRAME;
      row <= '0;
      index <= '0;
      fill_frame <= 1'b0;
      skip_to_wait <= 1'b0;
      pending <= 1'b0;
      accept_waiting <= 1'b0;
      opening <= 1'b0;
      s_axis_tready <= 1'b0;
      seq_sof <= 1'b0;
      beat_valid <= 1'b0;
      beat_accept <= 1'b0;
      beat_drop <= 1'b0;
      count_short_row <= 1'b0;
      count_long_row <= 1'b0;
      count_early_frame <= 1'b0;
      count_restarted_frame <= 1'b0;
      count_dropped_beat <= 1'b0;
      count_dropped_frame <= 1'b0;
    end else begin
      mode <= mode_next;
      row <= row_next;
      index <= index_next;
      fill_frame <= fill_frame_next;
      skip_to_wait <= skip_to_wait_next;
      pending <= pending_next;
      accept_waiting <= accept_waiting_next;
      opening <= opening_next;
      s_axis_tready <= ready_next;
      seq_sof <= report;
      beat_valid <= emit;
      beat_accept <= emit_accept;
      beat_drop <= emit_drop;
      count_short_row <= short_row;
      count_long_row <= long_row;
      count_early_frame <= early_frame;
      count_restarted_frame <= restart;
      count_dropped_beat <= dropped_beat;
      count_dropped_frame <= take_drop;
    end
  end

  // Load the beat slot
  always_ff @(posedge clk) begin
    beat_data <= emit_data;
    beat_row <= emit_row;
    beat_index <= emit_index;
    beat_filler <= emit_filler;
  end

  // Hold an early start of frame
  always_ff @(posedge clk) begin
    if (hold_beat) begin
      held_data <= s_axis_tdata;
      held_last <= s_axis_tlast;
    end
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

  // Check that filler and release run with the input stopped
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (mode == FILL || mode == RELEASE) |-> !s_axis_tready);

  // Check that a drop never shares a slot with a word-completing beat
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) beat_drop |-> !(beat_valid && beat_index[0]));

endmodule
