// Per-bunch counters

module bunch_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        crossing_start,
  input  logic [11:0] crossing_bunch,
  input  logic        decision_valid,
  input  logic        decision_running,
  input  logic        decision_live,
  input  logic        decision_accept,
  input  logic        clear_request,
  output logic        sweep_busy,
  input  logic        cfg_select,
  input  logic        cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_done,
  output logic [31:0] cfg_read_data,
  output logic        cfg_error,
  input  logic        test_hold,
  input  logic        test_open,
  input  logic        test_clk,
  input  logic [6:0]  test_active,
  input  logic [15:0] south_operation,
  input  logic [15:0] north_operation,
  output logic [6:0]  test_fail
);

  localparam int MACROS = 7;
  localparam logic [11:0] LAST_BUNCH = 12'd3563;
  localparam logic [8:0] LAST_ROW = 9'd509;
  localparam logic [MACROS-1:0] ALL_MACROS = {MACROS{1'b1}};

  logic unit_clk;
  logic unit_enable;

  logic bunch_zero;
  logic previous_running;
  logic start_read;

  logic read_valid;
  logic read_bypass;
  logic [8:0] read_row;
  logic [MACROS-1:0] read_macro;

  logic capture_valid;
  logic capture_bypass;
  logic capture_hit;

  logic add_valid;
  logic add_write;
  logic add_live;
  logic add_accept;
  logic add_bypass;
  logic add_cleared;
  logic add_hit;
  logic [8:0] add_row;
  logic [MACROS-1:0] add_macro;
  logic [31:0] stored_count;
  logic [31:0] base_count;
  logic [31:0] next_count;

  logic write_valid;
  logic [31:0] count_data;

  logic [MACROS-1:0] pipeline_read;
  logic [MACROS-1:0] pipeline_write;
  logic [MACROS-1:0] pipeline_busy;
  logic [MACROS-1:0] access_read;
  logic [MACROS-1:0] sweep_grant;
  logic [MACROS-1:0] sweep_remaining;
  logic [MACROS-1:0] ram_select;
  logic [MACROS-1:0] ram_write;
  logic [8:0] ram_address [MACROS];
  logic [31:0] ram_write_data;
  logic [MACROS-1:0] capture_pending;
  logic [31:0] captured [MACROS];

  logic refused;
  logic access_divide;
  logic [11:0] access_bunch;
  logic [8:0] access_quotient;
  logic [2:0] access_remainder;
  logic access_pending;
  logic access_grant;
  logic [8:0] access_row;
  logic [MACROS-1:0] access_macro;
  logic access_capture;
  logic access_take;
  logic [31:0] access_count;

  logic [8:0] sweep_row;
  logic [MACROS-1:0] sweep_pending;

  // Gate the unit clock
  assign unit_enable = start_read | read_valid | capture_valid | add_valid | write_valid | (|capture_pending)
                     | cfg_select | access_divide | access_pending | access_capture | access_take | cfg_done
                     | clear_request | sweep_busy | test_open;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Read only crossings that can be decided
  // The running state changes only at bunch 0, so a crossing that follows a
  // running one is read, and bunch 0 is always read because it may start a run.
  // No crossing is read while the self-test owns the macros.
  assign bunch_zero = (crossing_bunch == 12'd0);
  assign previous_running = capture_valid & decision_valid & decision_running;
  assign start_read = crossing_start & (bunch_zero | previous_running) & ~test_hold;

  // Track bunch div 7 and mod 7
  // The tracker moves only with read crossings. A read crossing other than
  // bunch 0 always follows a read one, so the tracker holds its predecessor.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bypass <= 1'b0;
      read_row <= 9'd0;
      read_macro <= MACROS'(1);
    end else begin
      read_valid <= start_read;
      if (start_read) begin
        // Bypass when the previous crossing was bunch 0 as well, because its
        // write-back lands one edge after this read.
        read_bypass <= bunch_zero & previous_running & (read_row == 9'd0) & read_macro[0];
        if (bunch_zero) begin
          read_row <= 9'd0;
          read_macro <= MACROS'(1);
        end else if (read_macro[MACROS-1]) begin
          read_row <= read_row + 9'd1;
          read_macro <= MACROS'(1);
        end else begin
          read_macro <= read_macro << 1;
        end
      end
    end
  end

  // Arbitrate each macro port on every edge
  // Pipeline reads fall on odd edges and write-backs on even ones, so the
  // pipeline takes at most one macro per edge. A bypassed read needs no port.
  // Register reads come next, and the sweep takes what is left on edges
  // without a write-back, because only the write-back drives the data bus.
  assign pipeline_read = {MACROS{read_valid & ~read_bypass}} & read_macro;
  assign pipeline_write = {MACROS{write_valid}} & add_macro;
  assign pipeline_busy = pipeline_read | pipeline_write;
  assign access_grant = access_pending & ~|(access_macro & pipeline_busy);
  assign access_read = {MACROS{access_grant}} & access_macro;
  assign sweep_grant = {MACROS{sweep_busy & ~write_valid}} & sweep_pending & ~pipeline_read & ~access_read;
  assign ram_select = pipeline_busy | access_read | sweep_grant;
  assign ram_write = pipeline_write | sweep_grant;
  assign ram_write_data = write_valid ? count_data : 32'd0;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      if (pipeline_read[m]) begin
        ram_address[m] = read_row;
      end else if (pipeline_write[m]) begin
        ram_address[m] = add_row;
      end else if (access_read[m]) begin
        ram_address[m] = access_row;
      end else begin
        ram_address[m] = sweep_row;
      end
    end
  end

  // Instantiate the counter macros, each with its capture register
  // Macros 0 to 3 stand in the south row and 4 to 6 in the north row, and each
  // row takes the self-test operation from its own stage.
  sram_512x32 u_bunch_ram_0 (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .test_enable     (scan_en),
    .select          (ram_select[0]),
    .write           (ram_write[0]),
    .address         (ram_address[0]),
    .write_data      (ram_write_data),
    .read_data       (captured[0]),
    .capture_pending (capture_pending[0]),
    .test_clk        (test_clk),
    .test_active     (test_active[0]),
    .test_operation  (south_operation),
    .test_fail       (test_fail[0])
  );

  sram_512x32 u_bunch_ram_1 (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .test_enable     (scan_en),
    .select          (ram_select[1]),
    .write           (ram_write[1]),
    .address         (ram_address[1]),
    .write_data      (ram_write_data),
    .read_data       (captured[1]),
    .capture_pending (capture_pending[1]),
    .test_clk        (test_clk),
    .test_active     (test_active[1]),
    .test_operation  (south_operation),
    .test_fail       (test_fail[1])
  );

  sram_512x32 u_bunch_ram_2 (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .test_enable     (scan_en),
    .select          (ram_select[2]),
    .write           (ram_write[2]),
    .address         (ram_address[2]),
    .write_data      (ram_write_data),
    .read_data       (captured[2]),
    .capture_pending (capture_pending[2]),
    .test_clk        (test_clk),
    .test_active     (test_active[2]),
    .test_operation  (south_operation),
    .test_fail       (test_fail[2])
  );

  sram_512x32 u_bunch_ram_3 (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .test_enable     (scan_en),
    .select          (ram_select[3]),
    .write           (ram_write[3]),
    .address         (ram_address[3]),
    .write_data      (ram_write_data),
    .read_data       (captured[3]),
    .capture_pending (capture_pending[3]),
    .test_clk        (test_clk),
    .test_active     (test_active[3]),
    .test_operation  (south_operation),
    .test_fail       (test_fail[3])
  );

  sram_512x32 u_bunch_ram_4 (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .test_enable     (scan_en),
    .select          (ram_select[4]),
    .write           (ram_write[4]),
    .address         (ram_address[4]),
    .write_data      (ram_write_data),
    .read_data       (captured[4]),
    .capture_pending (capture_pending[4]),
    .test_clk        (test_clk),
    .test_active     (test_active[4]),
    .test_operation  (north_operation),
    .test_fail       (test_fail[4])
  );

  sram_512x32 u_bunch_ram_5 (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .test_enable     (scan_en),
    .select          (ram_select[5]),
    .write           (ram_write[5]),
    .address         (ram_address[5]),
    .write_data      (ram_write_data),
    .read_data       (captured[5]),
    .capture_pending (capture_pending[5]),
    .test_clk        (test_clk),
    .test_active     (test_active[5]),
    .test_operation  (north_operation),
    .test_fail       (test_fail[5])
  );

  sram_512x32 u_bunch_ram_6 (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .test_enable     (scan_en),
    .select          (ram_select[6]),
    .write           (ram_write[6]),
    .address         (ram_address[6]),
    .write_data      (ram_write_data),
    .read_data       (captured[6]),
    .capture_pending (capture_pending[6]),
    .test_clk        (test_clk),
    .test_active     (test_active[6]),
    .test_operation  (north_operation),
    .test_fail       (test_fail[6])
  );

  // Select the captured row of the crossing
  always_comb begin
    stored_count = 32'd0;
    for (int m = 0; m < MACROS; m++) begin
      if (add_macro[m]) begin
        stored_count = stored_count | captured[m];
      end
    end
  end

  // Take the pending write-back on a bypass, and zero after a clear
  // A row cleared between the read and the write-back keeps only this
  // crossing, so the base is dropped when the sweep has hit it.
  assign add_hit = add_valid & (|(sweep_grant & add_macro)) & (sweep_row == add_row);
  assign capture_hit = capture_valid & (|(sweep_grant & read_macro)) & (sweep_row == read_row);
  assign base_count = (add_cleared | add_hit) ? 32'd0 : (add_bypass ? count_data : stored_count);
  assign next_count[15:0] = base_count[15:0] + {15'd0, add_live};
  assign next_count[31:16] = base_count[31:16] + {15'd0, add_accept};

  // Advance the pipeline
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_bypass <= 1'b0;
      add_valid <= 1'b0;
      add_write <= 1'b0;
      add_live <= 1'b0;
      add_accept <= 1'b0;
      add_bypass <= 1'b0;
      add_cleared <= 1'b0;
      add_row <= 9'd0;
      add_macro <= '0;
      write_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      capture_bypass <= read_bypass;
      add_valid <= capture_valid;
      if (capture_valid) begin
        add_write <= decision_valid & decision_running;
        add_live <= decision_live;
        add_accept <= decision_accept;
        add_bypass <= capture_bypass;
        add_cleared <= capture_hit;
        add_row <= read_row;
        add_macro <= read_macro;
      end
      write_valid <= add_valid & add_write;
    end
  end

  // Hold the updated row for its write-back
  always_ff @(posedge unit_clk) begin
    if (add_valid) begin
      count_data <= next_count;
    end
  end

  // Decode a register read
  // The quotient (b * 2341) >> 14 equals b div 7 for every 12-bit b, and
  // b mod 7 follows from b + quotient modulo 8.
  assign refused = cfg_write | (cfg_address[13:2] > LAST_BUNCH);
  assign access_quotient = 9'(({12'd0, access_bunch} * 24'd2341) >> 14);
  assign access_remainder = access_bunch[2:0] + access_quotient[2:0];

  always_comb begin
    access_count = 32'd0;
    for (int m = 0; m < MACROS; m++) begin
      if (access_macro[m]) begin
        access_count = access_count | captured[m];
      end
    end
  end

  // Serve register reads
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_divide <= 1'b0;
      access_bunch <= 12'd0;
      access_pending <= 1'b0;
      access_row <= 9'd0;
      access_macro <= '0;
      access_capture <= 1'b0;
      access_take <= 1'b0;
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_read_data <= 32'd0;
    end else begin
      access_divide <= cfg_select & ~refused;
      if (cfg_select) begin
        access_bunch <= cfg_address[13:2];
      end
      if (access_divide) begin
        access_pending <= 1'b1;
        access_row <= access_quotient;
        access_macro <= MACROS'(1) << access_remainder;
      end else if (access_grant) begin
        access_pending <= 1'b0;
      end
      access_capture <= access_grant;
      access_take <= access_capture;
      cfg_done <= (cfg_select & refused) | access_take;
      cfg_error <= cfg_select & refused;
      cfg_read_data <= access_take ? access_count : 32'd0;
    end
  end

  // Sweep every row to zero
  // A new request restarts the sweep from row 0.
  assign sweep_remaining = sweep_pending & ~sweep_grant;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_row <= 9'd0;
      sweep_pending <= '0;
    end else if (clear_request) begin
      sweep_busy <= 1'b1;
      sweep_row <= 9'd0;
      sweep_pending <= ALL_MACROS;
    end else if (sweep_busy) begin
      if (sweep_remaining == '0) begin
        sweep_busy <= (sweep_row != LAST_ROW);
        sweep_row <= sweep_row + 9'd1;
        sweep_pending <= ALL_MACROS;
      end else begin
        sweep_pending <= sweep_remaining;
      end
    end
  end

endmodule
