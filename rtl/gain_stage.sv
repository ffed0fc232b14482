// Edge profile gain stage

module gain_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         profile_enable,

  input  logic         beat_valid,
  input  logic [31:0]  beat_data,
  input  logic [9:0]   beat_row,
  input  logic [8:0]   beat_index,
  input  logic         beat_filler,
  input  logic         beat_accept,
  input  logic         beat_drop,
  output logic         beat_room,

  output logic         pixel_row_read,
  output logic [7:0]   pixel_row_address,
  output logic         pixel_column_read,
  output logic [7:0]   pixel_column_address,
  input  logic [127:0] row_word,
  input  logic [127:0] column_word,

  output logic         store_valid,
  output logic [63:0]  store_data,
  output logic [3:0]   store_full_scale,
  output logic         store_last,
  output logic         store_first,
  input  logic         store_ready,
  output logic         frame_accept,
  output logic         frame_drop
);

  import weser_pkg::*;

  // Seven entries keep tready high through a sequencer event while the row store takes a word every
  // second cycle.
  localparam int DEPTH = 7;
  localparam logic [15:0] UNITY = 16'h8000;
  localparam logic [8:0] LAST_BEAT = 9'(ROW_BEATS - 1);

  typedef struct packed {
    logic        valid;
    logic        accept;
    logic        drop;
    logic        row_read;
  } control_t;

  typedef struct packed {
    logic        row_profile;
    logic        lane0_profile;
    logic        lane1_profile;
    logic [1:0]  quarter;
    logic [2:0]  row_low;
    logic        complete;
    logic        first;
    logic        last;
  } slot_t;

  typedef struct packed {
    logic        has_word;
    logic        accept;
    logic        drop;
    logic        first;
    logic        last;
    logic [3:0]  full_scale;
    logic [63:0] data;
  } entry_t;

  control_t    control_0;
  control_t    control_1;
  control_t    control_2;
  slot_t       slot_0;
  slot_t       slot_1;
  slot_t       slot_2;
  logic [31:0] pixels_1;
  logic [31:0] pixels_2;

  logic        row_profile_0;
  logic        apply_0;
  logic        column_first_0;
  logic        column_last_0;

  logic [95:0] held_row;
  logic [31:0] row_pair;
  logic [15:0] column_entry;
  logic [15:0] entry_2 [2];

  logic        valid_3;
  logic        accept_3;
  logic        drop_3;
  logic        complete_3;
  logic        first_3;
  logic        last_3;
  logic [20:0] low_product_3 [2];
  logic [20:0] high_product_3 [2];
  logic [5:0]  offset_3 [2];
  logic signed [27:0] total_3 [2];
  logic [15:0] result_3 [2];
  logic [1:0]  full_scale_3;
  logic [31:0] half_word;
  logic [1:0]  half_full_scale;

  entry_t      entries [DEPTH];
  entry_t      head;
  entry_t      push_entry;
  logic        push;
  logic        pop;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic [3:0]  outstanding;
  logic        creates_0;

  // Decode the incoming beat
  assign row_profile_0 = (beat_row[9:1] == 9'd0);
  assign apply_0 = profile_enable & ~beat_filler;
  assign column_first_0 = ~row_profile_0 & (beat_index == 9'd0);
  assign column_last_0 = ~row_profile_0 & (beat_index == LAST_BEAT);

  always_comb begin
    control_0.valid = beat_valid;
    control_0.accept = beat_accept;
    control_0.drop = beat_drop;
    control_0.row_read = pixel_row_read;
  end

  always_comb begin
    slot_0.row_profile = row_profile_0;
    slot_0.lane0_profile = apply_0 & (row_profile_0 | column_first_0);
    slot_0.lane1_profile = apply_0 & (row_profile_0 | column_last_0);
    slot_0.quarter = beat_index[1:0];
    slot_0.row_low = beat_row[2:0];
    slot_0.complete = beat_index[0];
    slot_0.first = (beat_row == 10'd0) && (beat_index == 9'd1);
    slot_0.last = (beat_index == LAST_BEAT);
  end

  // Read one row profile word per four beats, and the column word at each row end
  assign pixel_row_read = beat_valid & apply_0 & row_profile_0 & (beat_index[1:0] == 2'd0);
  assign pixel_row_address = {beat_row[0], beat_index[8:2]};
  assign pixel_column_read = beat_valid & apply_0 & (column_first_0 | column_last_0);
  assign pixel_column_address = {column_last_0, beat_row[9:3]};

  // Wait for the profile word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_1 <= '0;
      control_2 <= '0;
    end else begin
      control_1 <= control_0;
      control_2 <= control_1;
    end
  end

  always_ff @(posedge clk) begin
    slot_1 <= slot_0;
    slot_2 <= slot_1;
    pixels_1 <= beat_data;
    pixels_2 <= pixels_1;
  end

  // Select the entries of both lanes
  always_comb begin
    case (slot_2.quarter)
      2'd0: row_pair = row_word[31:0];
      2'd1: row_pair = held_row[31:0];
      2'd2: row_pair = held_row[63:32];
      default: row_pair = held_row[95:64];
    endcase
  end

  assign column_entry = column_word[16 * slot_2.row_low +: 16];

  always_comb begin
    entry_2[0] = UNITY;
    entry_2[1] = UNITY;
    if (slot_2.lane0_profile) begin
      entry_2[0] = slot_2.row_profile ? row_pair[15:0] : column_entry;
    end
    if (slot_2.lane1_profile) begin
      entry_2[1] = slot_2.row_profile ? row_pair[31:16] : column_entry;
    end
  end

  // Keep the rest of the word for the next three beats
  always_ff @(posedge clk) begin
    if (control_2.row_read) begin
      held_row <= row_word[127:32];
    end
  end

  // Multiply by the low and high five gain bits
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      low_product_3[lane] <= 21'(pixels_2[16 * lane +: 16]) * 21'(entry_2[lane][10:6]);
      high_product_3[lane] <= 21'(pixels_2[16 * lane +: 16]) * 21'(entry_2[lane][15:11]);
      offset_3[lane] <= entry_2[lane][5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      accept_3 <= 1'b0;
      drop_3 <= 1'b0;
    end else begin
      valid_3 <= control_2.valid;
      accept_3 <= control_2.accept;
      drop_3 <= control_2.drop;
    end
  end

  always_ff @(posedge clk) begin
    complete_3 <= slot_2.complete;
    first_3 <= slot_2.first;
    last_3 <= slot_2.last;
  end

  // Flag raw pixels at full scale
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      full_scale_3[lane] <= &pixels_2[16 * lane +: 16];
    end
  end

  // Add the halves and the offset at 512 times its weight, then floor and clamp
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      total_3[lane] = signed'({7'd0, low_product_3[lane]})
                    + signed'({2'd0, high_product_3[lane], 5'd0})
                    + 28'(signed'({offset_3[lane], 9'd0}));
      if (total_3[lane][27]) begin
        result_3[lane] = 16'd0;
      end else if (total_3[lane][26:25] != 2'd0) begin
        result_3[lane] = 16'hFFFF;
      end else begin
        result_3[lane] = total_3[lane][24:9];
      end
    end
  end

  // Pack two beats into one word
  always_ff @(posedge clk) begin
    if (valid_3 && !complete_3) begin
      half_word <= {result_3[1], result_3[0]};
      half_full_scale <= full_scale_3;
    end
  end

  always_comb begin
    push_entry.has_word = valid_3 & complete_3;
    push_entry.accept = accept_3;
    push_entry.drop = drop_3;
    push_entry.first = first_3;
    push_entry.last = last_3;
    push_entry.full_scale = {full_scale_3, half_full_scale};
    push_entry.data = {result_3[1], result_3[0], half_word};
  end

  assign push = (valid_3 & complete_3) | accept_3 | drop_3;

  // Queue words and frame events
  always_comb begin
    head = entries[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == 3'(i)) begin
        head = entries[i];
      end
    end
  end

  assign pop = (count != 3'd0) && (!head.has_word || store_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign store_valid = (count != 3'd0) && head.has_word;
  assign store_data = head.data;
  assign store_full_scale = head.full_scale;
  assign store_first = head.first;
  assign store_last = head.last;
  assign frame_accept = (count != 3'd0) && head.accept;
  assign frame_drop = (count != 3'd0) && head.drop;

  // Reserve queue entries for every slot in flight
  assign creates_0 = (beat_valid & beat_index[0]) | beat_accept | beat_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(creates_0) - 4'(pop);
    end
  end

  // Leave room for one more beat, the beat already on its way and one sequencer event
  assign beat_room = (outstanding + 4'(creates_0) + 4'd3) <= 4'(DEPTH);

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

  // Check that the queue never overflows
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) outstanding + 4'(creates_0) <= 4'(DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(push && count == 3'(DEPTH) && !pop));

  // Check that an event and a completed word never share one entry
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (beat_accept || beat_drop) |-> !(beat_valid && beat_index[0]));

endmodule
