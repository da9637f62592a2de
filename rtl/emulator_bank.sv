// Emulator bank

module emulator_bank #(
  parameter int EMULATORS = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_window,
  input  logic        locked,
  input  logic        even_cycle,
  input  logic        crossing_step,
  input  logic        running,
  input  logic        accept_decided,
  input  logic        clear_dead_request,
  input  logic        clear_high_water,
  output logic        full_any,
  output logic        threshold_any,
  output logic        emulators_empty,
  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [9:2]  cfg_address,
  input  logic [31:0] cfg_write_data,
  output logic        cfg_done,
  output logic [31:0] cfg_read_data,
  output logic        cfg_error
);

  localparam int SLOT_BITS = $clog2(EMULATORS);

  logic                 state_clk;
  logic                 access_clk;
  logic                 count_dead;
  logic                 clear_dead;

  logic [EMULATORS-1:0] enabled;
  logic [6:0]           depth [EMULATORS];
  logic [6:0]           threshold [EMULATORS];
  logic [11:0]          readout_time [EMULATORS];
  logic [6:0]           occupancy [EMULATORS];
  logic [11:0]          countdown [EMULATORS];
  logic [6:0]           high_water [EMULATORS];
  logic [EMULATORS-1:0] full;
  logic [EMULATORS-1:0] threshold_reached;
  logic [EMULATORS-1:0] empty;
  logic [31:0]          dead_count [EMULATORS];

  logic                 access_stage;
  logic [5:0]           index;
  logic                 value_valid;
  logic                 refused_now;
  logic                 refused;
  logic                 writing;
  logic [SLOT_BITS-1:0] slot;
  logic [1:0]           field;
  logic                 write_strobe;
  logic [31:0]          read_word;

  // Clock gates, open during reset
  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (~rst_n | run_window | ~emulators_empty | clear_high_water | clear_dead),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (~rst_n | cfg_select | access_stage | cfg_done),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Take the clear into a local register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_dead <= 1'b0;
    end else begin
      clear_dead <= clear_dead_request;
    end
  end

  // Count dead crossings in the decision cycle
  assign count_dead = locked & ~even_cycle & running;

  // Check the request in its select cycle, so the access cycle starts from local
  // registers
  assign index = cfg_address[9:4];

  always_comb begin
    case (cfg_address[3:2])
      2'd0: value_valid = (cfg_write_data[6:0] != 7'd0) && (cfg_write_data[6:0] <= 7'd64) && (cfg_write_data[14:8] <= 7'd64);
      2'd1: value_valid = (cfg_write_data[11:0] != 12'd0);
      default: value_valid = 1'b0;
    endcase
  end

  assign refused_now = (index >= 6'(EMULATORS)) | (cfg_write & ~value_valid);

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
      writing <= 1'b0;
      slot <= '0;
      field <= 2'd0;
    end else if (cfg_select) begin
      refused <= refused_now;
      writing <= cfg_write;
      slot <= index[SLOT_BITS-1:0];
      field <= cfg_address[3:2];
    end
  end

  assign write_strobe = access_stage & writing & ~refused;

  // Emulators
  for (genvar emulator = 0; emulator < EMULATORS; emulator++) begin : g_emulator
    derand_emulator u_emulator (
      .state_clk         (state_clk),
      .config_clk        (access_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .crossing_step     (crossing_step),
      .accept_decided    (accept_decided),
      .count_dead        (count_dead),
      .clear_dead        (clear_dead),
      .clear_high_water  (clear_high_water),
      .write_config      (write_strobe && slot == SLOT_BITS'(emulator) && field == 2'd0),
      .write_readout     (write_strobe && slot == SLOT_BITS'(emulator) && field == 2'd1),
      .write_data        (cfg_write_data),
      .enabled           (enabled[emulator]),
      .depth             (depth[emulator]),
      .threshold         (threshold[emulator]),
      .readout_time      (readout_time[emulator]),
      .occupancy         (occupancy[emulator]),
      .countdown         (countdown[emulator]),
      .high_water        (high_water[emulator]),
      .full              (full[emulator]),
      .threshold_reached (threshold_reached[emulator]),
      .dead_count        (dead_count[emulator])
    );

    assign empty[emulator] = (occupancy[emulator] == 7'd0);
  end

  // Combine the flags
  assign full_any = |full;
  assign threshold_any = |threshold_reached;
  assign emulators_empty = &empty;

  // Select the read word; an index past the last emulator is refused and reads 0
  always_comb begin
    case (field)
      2'd0: read_word = {enabled[slot], 16'd0, threshold[slot], 1'b0, depth[slot]};
      2'd1: read_word = {20'd0, readout_time[slot]};
      2'd2: read_word = {full[slot], threshold_reached[slot], 2'b00, countdown[slot], 1'b0, high_water[slot], 1'b0, occupancy[slot]};
      default: read_word = dead_count[slot];
    endcase
  end

  // Register access
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage <= 1'b0;
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_read_data <= 32'd0;
    end else begin
      access_stage <= cfg_select;
      cfg_done <= access_stage;
      cfg_error <= access_stage & refused;
      cfg_read_data <= (access_stage && !writing && !refused) ? read_word : 32'd0;
    end
  end

endmodule
