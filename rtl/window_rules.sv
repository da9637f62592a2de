// Window rules and history ring

module window_rules (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        run_window,
  input  logic        locked,
  input  logic        even_cycle,
  input  logic        running,
  input  logic        accept_recorded,
  input  logic [6:0]  causes,
  input  logic        hit_high_seen,
  input  logic        hit_low_seen,
  input  logic        orbit_seen,
  output logic [3:0]  rule_flags,
  output logic        ring_busy,
  output logic        ring_swept,
  output logic        rules_idle,
  output logic [9:0]  ring_pointer,
  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [12:2] cfg_address,
  input  logic [31:0] cfg_write_data,
  output logic        cfg_done,
  output logic [31:0] cfg_read_data,
  output logic        cfg_error,
  input  logic        test_hold,
  input  logic        test_clk,
  input  logic [1:0]  test_active,
  input  logic [15:0] test_operation,
  output logic [1:0]  test_fail
);

  localparam logic [10:0] RING_RECORDS = 11'd1024;

  logic        unit_clk;
  logic        access_clk;

  logic [9:0]  rule_limit [4];
  logic [9:0]  rule_span [4];
  logic [3:0]  rule_enable;
  logic [9:0]  rule_count [4];
  logic [3:0]  leaving;
  logic [3:0]  leaving_bit;

  logic [10:0] idle_run;
  logic        write_record;
  logic        record_due;
  logic        write_now;
  logic        ring_phase;
  logic        last_accept;
  logic        counts_zero;

  logic [9:0]  base_even;
  logic [9:0]  base_odd;
  logic [9:0]  leaving_address [4];
  logic [9:0]  span_first;
  logic [9:0]  span_second;
  logic [9:0]  leaving_address_first;
  logic [9:0]  leaving_address_second;
  logic        leaving_read_first;
  logic        leaving_read_second;
  logic        port_select;
  logic [9:0]  port_address;
  logic [7:0]  record_first_half;
  logic [7:0]  record_second_half;
  logic [7:0]  ring_data_first;
  logic [7:0]  ring_data_second;
  logic [7:0]  leaving_data_first;
  logic [7:0]  leaving_data_second;

  logic        access_stage;
  logic        history_access;
  logic        history_wait;
  logic        history_capture;
  logic [1:0]  rule;
  logic [10:0] window_value;
  logic        refused_now;
  logic        refused;
  logic        write_strobe;
  logic [31:0] read_word;

  // Clock gates, open during reset
  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (~rst_n | run_window | ring_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (~rst_n | cfg_select | access_stage | history_wait | history_capture | cfg_done),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Crossing phase of the ring, held at 0 once the ring and its port reads stop
  // It equals even_cycle in every cycle in which the unit gate opens, a macro port
  // is selected or a leaving-read register loads a 1, so no register or macro samples
  // a different value. A stopped ring then leaves the macro address and write pins
  // and the address registers' enables still, instead of toggling them with the
  // phase in every core cycle of a pause.
  assign ring_phase = even_cycle & (~rst_n | run_window | ring_busy | leaving_read_first | leaving_read_second);

  // Decide in the decision cycle whether the ring records this crossing
  // The self-test holds the ring, and a sweep that it interrupts goes on afterwards.
  assign record_due = locked & (running | (idle_run != RING_RECORDS)) & ~test_hold;
  assign write_now = ring_phase & write_record;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_record <= 1'b0;
    end else if (!ring_phase) begin
      write_record <= record_due;
    end
  end

  // Advance the ring on every record
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pointer <= 10'd0;
      idle_run <= 11'd0;
      ring_swept <= 1'b0;
      last_accept <= 1'b0;
    end else if (write_now) begin
      ring_pointer <= ring_pointer + 10'd1;
      last_accept <= accept_recorded;
      if (accept_recorded) begin
        idle_run <= 11'd0;
      end else if (idle_run != RING_RECORDS) begin
        idle_run <= idle_run + 11'd1;
      end
      if (idle_run == RING_RECORDS - 11'd1) begin
        ring_swept <= 1'b1;
      end
    end
  end

  assign ring_busy = (idle_run != RING_RECORDS) | write_record;

  // Address the entries leaving the windows one crossing ahead. The step in cycle 2n+4
  // adds record n at position P and drops the entry span records before it. Rules 0
  // and 2 read in cycle 2n+2 and rules 1 and 3 in cycle 2n+1, each from an address
  // register loaded two cycles before, so the phase only enables and selects. By then
  // the write decision of record n-1 is not made, and the record is taken as written.
  // That is wrong only for the first record of a restarted ring, whose entries hold no
  // accept at all.
  assign base_even = ring_pointer + {9'd0, write_record} + 10'd1;
  assign base_odd = ring_pointer + {9'd0, record_due} + 10'd1;

  always_ff @(posedge unit_clk) begin
    if (ring_phase) begin
      leaving_address[0] <= base_even - rule_span[0];
      leaving_address[2] <= base_even - rule_span[2];
    end else begin
      leaving_address[1] <= base_odd - rule_span[1];
      leaving_address[3] <= base_odd - rule_span[3];
    end
  end

  assign leaving_address_first = ring_phase ? leaving_address[0] : leaving_address[1];
  assign leaving_address_second = ring_phase ? leaving_address[2] : leaving_address[3];

  // Select the port for the rule that reads in the next cycle
  assign span_first = ring_phase ? rule_span[1] : rule_span[0];
  assign span_second = ring_phase ? rule_span[3] : rule_span[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaving_read_first <= 1'b0;
      leaving_read_second <= 1'b0;
    end else begin
      leaving_read_first <= locked & (run_window | ring_busy) & (span_first >= 10'd2) & ~test_hold;
      leaving_read_second <= locked & (run_window | ring_busy) & (span_second >= 10'd2) & ~test_hold;
    end
  end

  // Assemble the record; running still holds this crossing's state while it is written
  assign record_first_half = {causes, accept_recorded};
  assign record_second_half = {3'b000, ~running, orbit_seen, hit_low_seen, hit_high_seen, accept_recorded};

  // Port 0 writes records on even cycles and serves HISTORY reads on odd ones
  // The select keeps the plain phase: a stopped ring selects port 0 only for HISTORY
  // reads in odd cycles, where ring_phase and even_cycle are both 0.
  assign port_select = even_cycle ? write_record : history_wait;
  assign port_address = ring_phase ? ring_pointer : cfg_address[11:2];

  sram_1024x8 u_history_ram_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .test_enable    (scan_en),
    .select0        (port_select),
    .write0         (ring_phase),
    .address0       (port_address),
    .write_data0    (record_first_half),
    .read_data0     (ring_data_first),
    .select1        (leaving_read_first),
    .address1       (leaving_address_first),
    .read_data1     (leaving_data_first),
    .test_clk       (test_clk),
    .test_active    (test_active[0]),
    .test_operation (test_operation),
    .test_fail      (test_fail[0])
  );

  sram_1024x8 u_history_ram_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .test_enable    (scan_en),
    .select0        (port_select),
    .write0         (ring_phase),
    .address0       (port_address),
    .write_data0    (record_second_half),
    .read_data0     (ring_data_second),
    .select1        (leaving_read_second),
    .address1       (leaving_address_second),
    .read_data1     (leaving_data_second),
    .test_clk       (test_clk),
    .test_active    (test_active[1]),
    .test_operation (test_operation),
    .test_fail      (test_fail[1])
  );

  // Capture the leaving accept bits beside the macros
  always_ff @(posedge unit_clk) begin
    if (ring_phase) begin
      leaving[1] <= leaving_data_first[0];
      leaving[3] <= leaving_data_second[0];
    end else begin
      leaving[0] <= leaving_data_first[0];
      leaving[2] <= leaving_data_second[0];
    end
  end

  // Rules
  for (genvar index = 0; index < 4; index++) begin : g_rule
    logic       config_clk;
    logic [9:0] limit;
    logic [9:0] span;
    logic       enable;
    logic [9:0] count;
    logic [9:0] count_up;
    logic [9:0] count_down;
    logic       rises;
    logic       falls;

    // Configuration, written only while the rules are idle
    clock_gate u_config_gate (
      .clk         (access_clk),
      .enable      (~rst_n | (write_strobe && rule == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        limit <= 10'd0;
        span <= 10'd0;
        enable <= 1'b0;
      end else begin
        limit <= cfg_write_data[9:0];
        span <= cfg_write_data[25:16] - 10'd1;
        enable <= cfg_write_data[31];
      end
    end

    // Take the leaving bit of windows of 1 and 2 from registers, because the ring
    // cannot return so recent a record in time
    assign leaving_bit[index] = (span == 10'd0) ? accept_recorded
                              : (span == 10'd1) ? last_accept
                              : (ring_swept & leaving[index]);

    // Step the count with each record, the accept choosing between precomputed values
    assign count_up = count + 10'd1;
    assign count_down = count - 10'd1;
    assign rises = accept_recorded & ~leaving_bit[index];
    assign falls = ~accept_recorded & leaving_bit[index];

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 10'd0;
      end else if (write_now && rises) begin
        count <= count_up;
      end else if (write_now && falls) begin
        count <= count_down;
      end
    end

    assign rule_flags[index] = enable & (count >= limit);
    assign rule_limit[index] = limit;
    assign rule_span[index] = span;
    assign rule_enable[index] = enable;
    assign rule_count[index] = count;
  end

  assign counts_zero = (rule_count[0] == 10'd0) & (rule_count[1] == 10'd0)
                     & (rule_count[2] == 10'd0) & (rule_count[3] == 10'd0);
  assign rules_idle = (idle_run == RING_RECORDS) & ~running & ~write_record & counts_zero;

  // Decode the register
  assign history_access = cfg_address[12];
  assign rule = cfg_address[3:2];
  assign window_value = cfg_write_data[26:16];
  assign refused_now = cfg_write & (history_access | cfg_address[4] | ~rules_idle
                                    | (window_value == 11'd0) | (window_value > RING_RECORDS));
  assign write_strobe = access_stage & cfg_write & ~refused;

  // Check the request in its select cycle
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (cfg_select) begin
      refused <= refused_now;
    end
  end
  assign read_word = cfg_address[4] ? {22'd0, rule_count[rule]}
                                    : {rule_enable[rule], 4'd0, {1'b0, rule_span[rule]} + 11'd1, 6'd0, rule_limit[rule]};

  // Register access, HISTORY reads waiting for an odd cycle
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage <= 1'b0;
      history_wait <= 1'b0;
      history_capture <= 1'b0;
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_read_data <= 32'd0;
    end else begin
      access_stage <= cfg_select;
      history_wait <= (access_stage & history_access & ~cfg_write) | (history_wait & even_cycle);
      history_capture <= history_wait & ~even_cycle;
      cfg_done <= (access_stage & ~(history_access & ~cfg_write)) | history_capture;
      cfg_error <= access_stage & refused;
      if (history_capture) begin
        cfg_read_data <= {16'd0, ring_data_second, ring_data_first};
      end else if (access_stage && !cfg_write && !history_access) begin
        cfg_read_data <= read_word;
      end else begin
        cfg_read_data <= 32'd0;
      end
    end
  end

endmodule
