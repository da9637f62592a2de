// Core register bus and run control

module register_bus #(
  parameter int EMULATORS = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_write_data,
  input  logic         apb_alive,
  output logic         acknowledge_toggle,
  output logic [31:0]  acknowledge_read_data,
  output logic         acknowledge_error,
  output logic         core_alive,
  output logic [5:0]   unit_select,
  output logic         cfg_write,
  output logic [15:0]  cfg_address,
  output logic [31:0]  cfg_write_data,
  input  logic [5:0]   unit_done,
  input  logic [191:0] unit_read_data,
  input  logic [5:0]   unit_error,
  input  logic         locked,
  input  logic         even_cycle,
  input  logic         crossing_step,
  input  logic         crossing_bunch_zero,
  input  logic [17:0]  holdoff_count,
  input  logic         phase_error,
  input  logic [11:0]  bunch_now,
  input  logic [31:0]  accept_event,
  input  logic [9:0]   ring_pointer,
  input  logic         ring_swept,
  input  logic         ring_busy,
  input  logic         rules_idle,
  input  logic         emulators_empty,
  input  logic         sweep_busy,
  output logic         running,
  output logic         prevent_high,
  output logic         run_window,
  output logic         datapath_enable,
  output logic         holdoff_write,
  output logic         clear_dead,
  output logic         clear_bunch,
  output logic         clear_high_water,
  output logic         clear_phase_error,
  input  logic         mbist_busy,
  input  logic [31:0]  mbist_status,
  input  logic [31:0]  mbist_fail,
  output logic         mbist_start
);

  localparam logic [31:0] BLOCK_ID = 32'h5044_5403;
  localparam int UNITS = 6;
  localparam int WINDOW_UNIT = 0;
  localparam int BUSY_UNIT = 1;
  localparam int CAUSE_UNIT = 2;
  localparam int EMULATOR_UNIT = 3;
  localparam int ITEM_UNIT = 4;
  localparam int BUNCH_UNIT = 5;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ANSWER
  } access_state_t;

  access_state_t    state;
  logic             request_clk;
  logic             answer_clk;
  logic             answer_load;
  logic             unit_answer;
  logic             request_sync;
  logic             request_delayed;
  logic             request_seen;
  logic             alive_sync;
  logic [4:0]       alive_count;
  logic             abandoned;
  logic             new_request;

  logic [UNITS-1:0] unit_decode;
  logic             local_access;
  logic             local_refused;
  logic [31:0]      local_word;
  logic [31:0]      status_word;
  logic [31:0]      unit_word;
  logic             local_write;
  logic             mbist_ready;
  logic             test_refused;

  logic             ctrl_run;
  logic             conditions;
  logic             conditions_previous;
  logic             conditions_earlier;
  logic             clear_dead_pending;

  // Synchronize the request toggle and the APB side's alive level. The toggle passes
  // one more register so a flip from an APB reset is never seen before alive falls.
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  sync_cell u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_alive),
    .q     (alive_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
    end else begin
      request_delayed <= request_sync;
    end
  end

  // Hold the alive level low for 32 cycles after reset
  // The APB side samples it through two flops at 25 MHz and then forces its
  // request toggle to 0, which a toggle flipped just before the reset must not
  // outlive. The core takes no request until the level rises, 34 core cycles
  // after the reset ends, by when that forced 0 has long been synchronized.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_count <= 5'd0;
      core_alive <= 1'b0;
    end else begin
      if (alive_count != 5'd31) begin
        alive_count <= alive_count + 5'd1;
      end
      core_alive <= (alive_count == 5'd31);
    end
  end

  assign new_request = core_alive & alive_sync & (state == IDLE) & (request_delayed != request_seen);

  // Decode the unit
  always_comb begin
    unit_decode = '0;
    unit_decode[WINDOW_UNIT] = (cfg_address[15:5] == 11'h002) | (cfg_address[15:12] == 4'h1);
    unit_decode[BUSY_UNIT] = (cfg_address[15:4] == 12'h006) | ((cfg_address[15:8] == 8'h01) & (cfg_address[7:6] != 2'b11));
    unit_decode[CAUSE_UNIT] = (cfg_address[15:5] == 11'h004) & (cfg_address[4:2] != 3'b111);
    unit_decode[EMULATOR_UNIT] = (cfg_address[15:10] == 6'h01) & (cfg_address[9:8] != 2'b11);
    unit_decode[ITEM_UNIT] = (cfg_address[15:7] == 9'h010);
    unit_decode[BUNCH_UNIT] = (cfg_address >= 16'h4000) & (cfg_address <= 16'h77AC);
  end

  assign local_access = (cfg_address[15:6] == 10'd0);

  // Take a self-test only while nothing else uses the macros
  assign mbist_ready = ~ctrl_run & ~running & emulators_empty & ~sweep_busy & (rules_idle | ~ring_swept) & ~mbist_busy;

  // Refuse the memory reads of a running self-test before any unit sees them
  assign test_refused = mbist_busy & ~cfg_write & ((cfg_address[15:12] == 4'h1) | unit_decode[BUNCH_UNIT]);

  // Local registers
  assign status_word = {24'd0, phase_error, sweep_busy, emulators_empty, rules_idle, ring_swept,
                        holdoff_count != 18'd0, locked, running};

  always_comb begin
    local_word = 32'd0;
    local_refused = 1'b0;
    case (cfg_address[5:2])
      4'd0: local_word = BLOCK_ID;
      4'd1: local_word = {30'd0, prevent_high, ctrl_run};
      4'd2: local_word = status_word;
      4'd3: local_word = {14'd0, holdoff_count};
      4'd4: local_word = 32'd0;
      4'd5: local_word = {8'd0, 8'd48, 8'd4, 8'(EMULATORS)};
      4'd6: local_word = {20'd0, bunch_now};
      4'd7: local_word = accept_event;
      4'd8: local_word = {22'd0, ring_pointer};
      4'd9: local_word = 32'd0;
      4'd10: local_word = mbist_status | {28'd0, mbist_ready, 3'd0};
      4'd11: local_word = mbist_fail;
      default: local_refused = 1'b1;
    endcase
    if (cfg_write && cfg_address[5:2] != 4'd1 && cfg_address[5:2] != 4'd3 && cfg_address[5:2] != 4'd4
        && cfg_address[5:2] != 4'd9) begin
      local_refused = 1'b1;
    end
    if (cfg_write && cfg_address[5:2] == 4'd9 && cfg_write_data[31] && (!mbist_ready || cfg_write_data[8:0] == 9'd0)) begin
      local_refused = 1'b1;
    end
    if (cfg_write && mbist_busy && cfg_address[5:2] == 4'd1 && cfg_write_data[0]) begin
      local_refused = 1'b1;
    end
    if (cfg_write && mbist_busy && cfg_address[5:2] == 4'd4 && cfg_write_data[1]) begin
      local_refused = 1'b1;
    end
  end

  assign local_write = (state == DECODE) & local_access & cfg_write & ~local_refused;
  assign mbist_start = local_write & (cfg_address[5:2] == 4'd9) & cfg_write_data[31];

  // Combine the unit answers
  always_comb begin
    unit_word = 32'd0;
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_word = unit_word | unit_read_data[32 * unit +: 32];
    end
  end

  // Hold the request for the whole access
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (~rst_n | new_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_address <= 16'd0;
      cfg_write_data <= 32'd0;
    end else begin
      cfg_write <= request_write;
      cfg_address <= request_address;
      cfg_write_data <= request_write_data;
    end
  end

  // Hold the answer until the next request
  assign unit_answer = (state == WAIT) & (unit_done != '0);
  assign answer_load = ((state == DECODE) & (local_access | (unit_decode == '0) | test_refused)) | unit_answer;

  // The answer fields have no reset and their gate stays shut in reset, because the
  // APB side may be taking them when a core reset arrives.
  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (unit_answer) begin
      acknowledge_read_data <= (unit_error != '0) ? 32'd0 : unit_word;
      acknowledge_error <= (unit_error != '0);
    end else begin
      acknowledge_read_data <= (cfg_write || !local_access || local_refused) ? 32'd0 : local_word;
      acknowledge_error <= ~local_access | local_refused;
    end
  end

  // Check that the answer fields change only where an answer is loaded
  answer_fields_held: assert property (@(posedge clk) disable iff (scan_en)
    !$past(answer_load) |-> $stable({acknowledge_read_data, acknowledge_error}));

  // Serve one request at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      abandoned <= 1'b0;
      acknowledge_toggle <= 1'b0;
      unit_select <= '0;
    end else begin
      unit_select <= '0;
      if (!alive_sync) begin
        request_seen <= 1'b0;
        acknowledge_toggle <= 1'b0;
      end
      if (!alive_sync && state != IDLE) begin
        abandoned <= 1'b1;
      end
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (new_request) begin
            request_seen <= request_delayed;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (local_access || unit_decode == '0 || test_refused) begin
            state <= ANSWER;
          end else begin
            unit_select <= unit_decode;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (unit_done != '0) begin
            state <= ANSWER;
          end
        end
        default: begin
          if (alive_sync && !abandoned) begin
            acknowledge_toggle <= ~acknowledge_toggle;
          end
          state <= IDLE;
        end
      endcase
    end
  end

  // Control register and commands. CLEAR_DEAD leaves here in an odd cycle, and each
  // unit registers it into the next even cycle, where every dead counter has counted
  // the same crossings, so all restart at the same crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      prevent_high <= 1'b0;
      holdoff_write <= 1'b0;
      clear_bunch <= 1'b0;
      clear_high_water <= 1'b0;
      clear_phase_error <= 1'b0;
      clear_dead_pending <= 1'b0;
      clear_dead <= 1'b0;
    end else begin
      holdoff_write <= local_write & (cfg_address[5:2] == 4'd3);
      clear_bunch <= local_write & (cfg_address[5:2] == 4'd4) & cfg_write_data[1];
      clear_high_water <= local_write & (cfg_address[5:2] == 4'd4) & cfg_write_data[2];
      clear_phase_error <= local_write & (cfg_address[5:2] == 4'd4) & cfg_write_data[3];
      if (local_write && cfg_address[5:2] == 4'd1) begin
        ctrl_run <= cfg_write_data[0];
        prevent_high <= cfg_write_data[1];
      end
      if (local_write && cfg_address[5:2] == 4'd4 && cfg_write_data[0]) begin
        clear_dead_pending <= 1'b1;
      end else if (clear_dead_pending && (!locked || even_cycle)) begin
        clear_dead_pending <= 1'b0;
      end
      clear_dead <= clear_dead_pending & (~locked | even_cycle);
    end
  end

  // Change the running state only at bunch 0; a start also needs the conditions in the
  // two crossings before
  assign conditions = ctrl_run & (holdoff_count == 18'd0) & ring_swept & locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      conditions_previous <= 1'b0;
      conditions_earlier <= 1'b0;
    end else if (crossing_step) begin
      conditions_previous <= conditions;
      conditions_earlier <= conditions_previous;
      if (crossing_bunch_zero) begin
        running <= running ? conditions : (conditions & conditions_previous & conditions_earlier);
      end
    end
  end

  // Open the unit clocks while a decision is made or can start within two crossings.
  // The enables come from registers because they reach gates across the die; every
  // condition behind them is known at least a crossing ahead, so the cycle of lag is
  // harmless.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_window <= 1'b0;
      datapath_enable <= 1'b1;
    end else begin
      run_window <= running | conditions;
      datapath_enable <= running | conditions | ~locked | ring_busy;
    end
  end

endmodule
