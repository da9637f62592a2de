// Derandomizer emulator

module derand_emulator (
  input  logic        state_clk,
  input  logic        config_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        crossing_step,
  input  logic        accept_decided,
  input  logic        count_dead,
  input  logic        clear_dead,
  input  logic        clear_high_water,
  input  logic        write_config,
  input  logic        write_readout,
  input  logic [31:0] write_data,
  output logic        enabled,
  output logic [6:0]  depth,
  output logic [6:0]  threshold,
  output logic [11:0] readout_time,
  output logic [6:0]  occupancy,
  output logic [11:0] countdown,
  output logic [6:0]  high_water,
  output logic        full,
  output logic        threshold_reached,
  output logic [31:0] dead_count
);

  logic        emulator_config_clk;
  logic        readout_clk;
  logic        step_clk;
  logic        high_water_clk;
  logic        dead_clk;
  logic [15:0] dead_low;
  logic [15:0] dead_high;
  logic        low_full;

  logic        occupancy_zero;
  logic        done;
  logic [6:0]  occupancy_up;
  logic [6:0]  occupancy_down;
  logic [6:0]  occupancy_next;
  logic        next_zero;
  logic [11:0] countdown_next;

  // Configuration
  clock_gate u_config_gate (
    .clk         (config_clk),
    .enable      (~rst_n | write_config),
    .test_enable (scan_en),
    .gated_clk   (emulator_config_clk)
  );

  clock_gate u_readout_gate (
    .clk         (config_clk),
    .enable      (~rst_n | write_readout),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge emulator_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      depth <= 7'd1;
      threshold <= 7'd0;
    end else begin
      enabled <= write_data[31];
      depth <= write_data[6:0];
      threshold <= write_data[14:8];
    end
  end

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_time <= 12'd1;
    end else begin
      readout_time <= write_data[11:0];
    end
  end

  // Step once per crossing with the previous accept, which arrives last
  assign occupancy_zero = (occupancy == 7'd0);
  assign done = ~occupancy_zero & (countdown == 12'd1);
  assign occupancy_up = occupancy + 7'd1;
  assign occupancy_down = occupancy - 7'd1;

  always_comb begin
    if (accept_decided && !done) begin
      occupancy_next = occupancy_up;
    end else if (!accept_decided && done) begin
      occupancy_next = occupancy_down;
    end else begin
      occupancy_next = occupancy;
    end
  end

  assign next_zero = ~accept_decided & (occupancy_zero | (done & (occupancy == 7'd1)));

  always_comb begin
    if (next_zero) begin
      countdown_next = 12'd0;
    end else if (occupancy_zero || done) begin
      countdown_next = readout_time;
    end else begin
      countdown_next = countdown - 12'd1;
    end
  end

  // Clock the state at each step, and at once when the emulator is disabled
  clock_gate u_step_gate (
    .clk         (state_clk),
    .enable      (~rst_n | crossing_step | ~enabled),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 7'd0;
      countdown <= 12'd0;
    end else if (!enabled) begin
      occupancy <= 7'd0;
      countdown <= 12'd0;
    end else begin
      occupancy <= occupancy_next;
      countdown <= countdown_next;
    end
  end

  // Track the high-water mark a cycle behind the occupancy
  clock_gate u_high_water_gate (
    .clk         (state_clk),
    .enable      (~rst_n | clear_high_water | (occupancy > high_water)),
    .test_enable (scan_en),
    .gated_clk   (high_water_clk)
  );

  always_ff @(posedge high_water_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_water <= 7'd0;
    end else begin
      high_water <= occupancy;
    end
  end

  // Flags from the stepped state
  assign full = enabled & (occupancy >= depth);
  assign threshold_reached = enabled & (threshold != 7'd0) & (occupancy >= threshold);

  // Dead counter
  clock_gate u_dead_gate (
    .clk         (state_clk),
    .enable      (~rst_n | (count_dead & full) | clear_dead),
    .test_enable (scan_en),
    .gated_clk   (dead_clk)
  );

  // Count in two halves, the low half's carry taken from a register that flags it at
  // 0xFFFF, so no carry chain is longer than 16 bits
  always_ff @(posedge dead_clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_low <= 16'd0;
      dead_high <= 16'd0;
      low_full <= 1'b0;
    end else if (clear_dead) begin
      dead_low <= 16'd0;
      dead_high <= 16'd0;
      low_full <= 1'b0;
    end else begin
      dead_low <= dead_low + 16'd1;
      dead_high <= dead_high + {15'd0, low_full};
      low_full <= (dead_low == 16'hFFFE);
    end
  end

  assign dead_count = {dead_high, dead_low};

endmodule
