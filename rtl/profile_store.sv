// Edge profile memories

module profile_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pixel_row_read,
  input  logic [7:0]   pixel_row_address,
  input  logic         pixel_column_read,
  input  logic [7:0]   pixel_column_address,
  output logic [127:0] row_word,
  output logic [127:0] column_word,

  input  logic         profile_request,
  input  logic         profile_write,
  input  logic [11:0]  profile_address,
  input  logic [15:0]  profile_wdata,
  output logic         profile_response,
  output logic [15:0]  profile_rdata,

  input  logic         init_start,
  output logic         init_busy
);

  localparam logic [127:0] UNITY_WORD = {8{16'h8000}};

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_WAIT,
    HOST_TAKE,
    HOST_WRITE
  } host_state_t;

  host_state_t  host_state;
  logic         host_column;
  logic [7:0]   host_word;
  logic [2:0]   host_slot;
  logic         host_write;
  logic [15:0]  host_value;
  logic [127:0] host_data;
  logic [127:0] merged_word;
  logic         host_blocked;
  logic         host_read_go;
  logic         host_write_go;

  logic         init_row_active;
  logic         init_column_active;
  logic [7:0]   init_row_pointer;
  logic [7:0]   init_column_pointer;
  logic         init_row_go;
  logic         init_column_go;

  logic         row_enable;
  logic         row_write;
  logic [7:0]   row_address;
  logic [127:0] row_write_data;
  logic         column_enable;
  logic         column_write;
  logic [7:0]   column_address;
  logic [127:0] column_write_data;

  // Give the pixel path priority over the host
  assign host_blocked = host_column ? pixel_column_read : pixel_row_read;
  assign host_read_go = (host_state == HOST_READ) && !host_blocked;
  assign host_write_go = (host_state == HOST_WRITE) && !host_blocked;
  assign host_data = host_column ? column_word : row_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      profile_response <= 1'b0;
    end else begin
      profile_response <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (profile_request) begin
            host_state <= HOST_READ;
          end
        end
        HOST_READ: begin
          if (host_read_go) begin
            host_state <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          host_state <= HOST_TAKE;
        end
        HOST_TAKE: begin
          if (host_write) begin
            host_state <= HOST_WRITE;
          end else begin
            host_state <= HOST_IDLE;
            profile_response <= 1'b1;
          end
        end
        HOST_WRITE: begin
          if (host_write_go) begin
            host_state <= HOST_IDLE;
            profile_response <= 1'b1;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // Latch the request
  always_ff @(posedge clk) begin
    if (profile_request && host_state == HOST_IDLE) begin
      host_column <= profile_address[11];
      host_word <= profile_address[10:3];
      host_slot <= profile_address[2:0];
      host_write <= profile_write;
      host_value <= profile_wdata;
    end
  end

  // Merge the new entry into the word read back
  always_ff @(posedge clk) begin
    if (host_state == HOST_TAKE) begin
      profile_rdata <= host_data[16 * host_slot +: 16];
      for (int slot = 0; slot < 8; slot++) begin
        merged_word[16 * slot +: 16] <= (3'(slot) == host_slot) ? host_value : host_data[16 * slot +: 16];
      end
    end
  end

  // Initialize both memories, pausing for the pixel path and for a host access.
  // A host write to a word the sweep has not reached yet is overwritten by it.
  assign init_row_go = init_row_active && !pixel_row_read && host_state == HOST_IDLE;
  assign init_column_go = init_column_active && !pixel_column_read && host_state == HOST_IDLE;
  assign init_busy = init_row_active | init_column_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row_active <= 1'b0;
      init_column_active <= 1'b0;
      init_row_pointer <= '0;
      init_column_pointer <= '0;
    end else if (init_start) begin
      init_row_active <= 1'b1;
      init_column_active <= 1'b1;
      init_row_pointer <= '0;
      init_column_pointer <= '0;
    end else begin
      if (init_row_go) begin
        init_row_pointer <= init_row_pointer + 8'd1;
        if (init_row_pointer == 8'hFF) begin
          init_row_active <= 1'b0;
        end
      end
      if (init_column_go) begin
        init_column_pointer <= init_column_pointer + 8'd1;
        if (init_column_pointer == 8'hFF) begin
          init_column_active <= 1'b0;
        end
      end
    end
  end

  // Drive the row profile port
  always_comb begin
    row_enable = 1'b0;
    row_write = 1'b0;
    row_address = pixel_row_address;
    row_write_data = UNITY_WORD;
    if (pixel_row_read) begin
      row_enable = 1'b1;
    end else if ((host_read_go || host_write_go) && !host_column) begin
      row_enable = 1'b1;
      row_write = host_write_go;
      row_address = host_word;
      row_write_data = merged_word;
    end else if (init_row_go) begin
      row_enable = 1'b1;
      row_write = 1'b1;
      row_address = init_row_pointer;
    end
  end

  // Drive the column profile port
  always_comb begin
    column_enable = 1'b0;
    column_write = 1'b0;
    column_address = pixel_column_address;
    column_write_data = UNITY_WORD;
    if (pixel_column_read) begin
      column_enable = 1'b1;
    end else if ((host_read_go || host_write_go) && host_column) begin
      column_enable = 1'b1;
      column_write = host_write_go;
      column_address = host_word;
      column_write_data = merged_word;
    end else if (init_column_go) begin
      column_enable = 1'b1;
      column_write = 1'b1;
      column_address = init_column_pointer;
    end
  end

  sram_256x128 u_row_memory (
    .clk        (clk),
    .enable     (row_enable),
    .write      (row_write),
    .address    (row_address),
    .write_data (row_write_data),
    .read_data  (row_word)
  );

  sram_256x128 u_column_memory (
    .clk        (clk),
    .enable     (column_enable),
    .write      (column_write),
    .address    (column_address),
    .write_data (column_write_data),
    .read_data  (column_word)
  );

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

  // Check one host access at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) profile_request |-> host_state == HOST_IDLE);

endmodule
