// Tile register slave

module tile_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  input  logic        seq_commit,
  output logic        profile_enable,
  output logic        tracker_enable,
  output logic [3*weser_pkg::TAPS*weser_pkg::COEF_BITS-1:0] coef_active,

  output logic        profile_request,
  output logic        profile_write,
  output logic [11:0] profile_address,
  output logic [15:0] profile_wdata,
  input  logic        profile_response,
  input  logic [15:0] profile_rdata,
  output logic        init_start,
  input  logic        init_busy,

  output logic        track_host_valid,
  output logic        track_host_write,
  output logic [9:0]  track_host_offset,
  output logic [31:0] track_host_wdata,
  input  logic        track_host_rvalid,
  input  logic [31:0] track_host_rdata,

  input  logic        count_short_row,
  input  logic        count_long_row,
  input  logic        count_early_frame,
  input  logic        count_restarted_frame,
  input  logic        count_dropped_beat,
  input  logic        count_dropped_frame,
  input  logic        count_horizontal_full_scale,
  input  logic        count_vertical_full_scale
);

  import weser_pkg::*;

  localparam int COEFS = 3 * TAPS;
  localparam int COUNTERS = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_PROFILE_INIT = 12'h002;
  localparam logic [11:0] ADDR_PROFILE_ADDR = 12'h003;
  localparam logic [11:0] ADDR_PROFILE_DATA = 12'h004;

  // Coefficient reset values, sets B, A and V from the top, last tap first
  localparam logic signed [COEF_BITS-1:0] MINUS_307 = -12'sd307;
  localparam logic signed [COEF_BITS-1:0] MINUS_205 = -12'sd205;
  localparam logic signed [COEF_BITS-1:0] PLUS_1024 = 12'sd1024;
  localparam logic signed [COEF_BITS-1:0] PLUS_683 = 12'sd683;
  localparam logic signed [COEF_BITS-1:0] PLUS_512 = 12'sd512;
  localparam logic signed [COEF_BITS-1:0] PLUS_341 = 12'sd341;
  localparam logic [12*COEF_BITS-1:0] FOUR_TAP_RESET = {
    MINUS_307, PLUS_1024, PLUS_512, MINUS_205,
    MINUS_205, PLUS_512, PLUS_1024, MINUS_307,
    MINUS_205, PLUS_512, PLUS_1024, MINUS_307
  };
  localparam logic [6*COEF_BITS-1:0] TWO_TAP_RESET = {
    PLUS_683, PLUS_341,
    PLUS_341, PLUS_683,
    PLUS_341, PLUS_683
  };
  localparam logic [COEFS*COEF_BITS-1:0] COEF_RESET = (TAPS == 2) ? (COEFS*COEF_BITS)'(TWO_TAP_RESET)
                                                                   : (COEFS*COEF_BITS)'(FOUR_TAP_RESET);

  logic [COEFS*COEF_BITS-1:0] coef_stage;
  logic [11:0]  profile_pointer;
  logic [15:0]  counter [COUNTERS];
  logic [COUNTERS-1:0] increment;
  logic         forward_write;

  logic         is_profile_data;
  logic         is_band;
  logic         is_coef_stage;
  logic         is_coef_active;
  logic         is_counter;
  logic [3:0]   coef_index;
  logic [2:0]   counter_index;
  logic         local_access;
  logic [31:0]  local_rdata;
  logic [COEF_BITS-1:0] stage_value;
  logic [COEF_BITS-1:0] active_value;
  logic [15:0]  counter_value;

  // Decode the offset
  assign coef_index = 4'(cfg_addr[3:2] * TAPS) + 4'(cfg_addr[1:0]);
  assign counter_index = cfg_addr[2:0];
  assign is_profile_data = (cfg_addr == ADDR_PROFILE_DATA);
  assign is_band = (cfg_addr[11:7] == 5'b00010) || (cfg_addr[11:8] == 4'b0010);
  assign is_coef_stage = (cfg_addr[11:4] == 8'h01) && (cfg_addr[3:2] < 2'd3) && (32'(cfg_addr[1:0]) < TAPS);
  assign is_coef_active = (cfg_addr[11:4] == 8'h02) && (cfg_addr[3:2] < 2'd3) && (32'(cfg_addr[1:0]) < TAPS);
  assign is_counter = (cfg_addr[11:3] == 9'h006) && (32'(counter_index) < COUNTERS);
  assign local_access = cfg_valid && !is_profile_data && !is_band;

  // Read local registers
  always_comb begin
    local_rdata = '0;
    if (cfg_addr == ADDR_ID) begin
      local_rdata[11:8] = 4'(TAPS);
      local_rdata[2:0] = tile_id;
    end else if (cfg_addr == ADDR_CONTROL) begin
      local_rdata[1:0] = {tracker_enable, profile_enable};
    end else if (cfg_addr == ADDR_PROFILE_INIT) begin
      local_rdata[0] = init_busy;
    end else if (cfg_addr == ADDR_PROFILE_ADDR) begin
      local_rdata[11:0] = profile_pointer;
    end else if (is_coef_stage) begin
      local_rdata = 32'(signed'(stage_value));
    end else if (is_coef_active) begin
      local_rdata = 32'(signed'(active_value));
    end else if (is_counter) begin
      local_rdata[15:0] = counter_value;
    end
  end

  // Select one coefficient and one counter
  always_comb begin
    stage_value = '0;
    active_value = '0;
    for (int i = 0; i < COEFS; i++) begin
      if (coef_index == 4'(i)) begin
        stage_value = coef_stage[COEF_BITS * i +: COEF_BITS];
        active_value = coef_active[COEF_BITS * i +: COEF_BITS];
      end
    end
  end

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_index == 3'(i)) begin
        counter_value = counter[i];
      end
    end
  end

  // Respond once per request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= local_access | profile_response | track_host_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (local_access) begin
      cfg_rdata <= cfg_write ? 32'd0 : local_rdata;
    end else if (profile_response) begin
      cfg_rdata <= forward_write ? 32'd0 : {16'd0, profile_rdata};
    end else if (track_host_rvalid) begin
      cfg_rdata <= forward_write ? 32'd0 : track_host_rdata;
    end
  end

  // Forward profile and tracker accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_request <= 1'b0;
      track_host_valid <= 1'b0;
    end else begin
      profile_request <= cfg_valid & is_profile_data;
      track_host_valid <= cfg_valid & is_band;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && !local_access) begin
      forward_write <= cfg_write;
      profile_write <= cfg_write;
      profile_address <= profile_pointer;
      profile_wdata <= cfg_wdata[15:0];
      track_host_write <= cfg_write;
      track_host_offset <= cfg_addr[9:0];
      track_host_wdata <= cfg_wdata;
    end
  end

  // Update control, profile pointer and initialization start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_enable <= 1'b0;
      tracker_enable <= 1'b1;
      profile_pointer <= '0;
      init_start <= 1'b0;
    end else begin
      init_start <= cfg_valid && cfg_write && cfg_addr == ADDR_PROFILE_INIT;
      if (cfg_valid && cfg_write && cfg_addr == ADDR_CONTROL) begin
        profile_enable <= cfg_wdata[0];
        tracker_enable <= cfg_wdata[1];
      end
      if (cfg_valid && cfg_write && cfg_addr == ADDR_PROFILE_ADDR) begin
        profile_pointer <= cfg_wdata[11:0];
      end else if (cfg_valid && is_profile_data) begin
        profile_pointer <= profile_pointer + 12'd1;
      end
    end
  end

  // Copy the staged coefficients at a commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_stage <= COEF_RESET;
      coef_active <= COEF_RESET;
    end else begin
      for (int i = 0; i < COEFS; i++) begin
        if (cfg_valid && cfg_write && is_coef_stage && coef_index == 4'(i)) begin
          coef_stage[COEF_BITS * i +: COEF_BITS] <= cfg_wdata[COEF_BITS-1:0];
        end
      end
      if (seq_commit) begin
        coef_active <= coef_stage;
      end
    end
  end

  // Count repairs and full-scale steps up to 65535. A write clears a counter and wins over an increment
  // in the same cycle.
  assign increment = {count_vertical_full_scale, count_horizontal_full_scale,
                      count_dropped_frame, count_dropped_beat, count_restarted_frame,
                      count_early_frame, count_long_row, count_short_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (cfg_valid && cfg_write && is_counter && counter_index == 3'(i)) begin
          counter[i] <= '0;
        end else if (increment[i] && counter[i] != 16'hFFFF) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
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

  // Check that the top keeps at most one request open
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(cfg_valid && (profile_request || track_host_valid)));

endmodule
