// Crossing timing

module crossing_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        item_first,
  input  logic        strobe_orbit,
  input  logic        strobe_ecr,
  input  logic        accept_now,
  input  logic        accept_decided,
  input  logic        holdoff_write,
  input  logic [17:0] holdoff_write_data,
  input  logic        clear_phase_error,
  output logic        locked,
  output logic        even_cycle,
  output logic        crossing_step,
  output logic        beat_zero_load,
  output logic        beat_one_load,
  output logic [11:0] crossing_bunch,
  output logic        crossing_bunch_zero,
  output logic [11:0] bunch_now,
  output logic [17:0] holdoff_count,
  output logic        phase_error,
  output logic [11:0] accept_bunch,
  output logic [31:0] accept_event
);

  localparam logic [11:0] LAST_BUNCH = 12'd3563;
  localparam logic [17:0] HOLDOFF_RESET = 18'd262080;

  logic        bunch_clk;
  logic        holdoff_clk;
  logic        count_clk;
  logic        decision_clk;
  logic        first_in;
  logic        orbit_in;
  logic        ecr_in;
  logic [11:0] bunch_following;
  logic [7:0]  ecr_count;
  logic [11:0] accept_count_low;
  logic [11:0] accept_count_high;
  logic        low_full;
  logic [23:0] accept_count;

  // Register the strobes at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_in <= 1'b0;
      orbit_in <= 1'b0;
      ecr_in <= 1'b0;
    end else begin
      first_in <= item_first;
      orbit_in <= strobe_orbit;
      ecr_in <= strobe_ecr;
    end
  end

  // Lock to the first beat, then alternate. even_cycle is high in the cycles that
  // carry beat 0 at the pins, and crossing n takes its step in cycle 2n+2. The step
  // is a second copy of even_cycle, which stays low until the lock, to share the load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      even_cycle <= 1'b0;
      crossing_step <= 1'b0;
    end else if (locked) begin
      even_cycle <= ~even_cycle;
      crossing_step <= ~crossing_step;
    end else if (first_in) begin
      locked <= 1'b1;
      even_cycle <= 1'b1;
      crossing_step <= 1'b1;
    end
  end

  // Flag a break of the item_first pattern
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= 1'b0;
    end else if (locked && first_in == even_cycle) begin
      phase_error <= 1'b1;
    end else if (clear_phase_error) begin
      phase_error <= 1'b0;
    end
  end

  // Before lock the beat registers load on every cycle except the one after a first beat
  assign beat_zero_load = locked ? even_cycle : ~first_in;
  assign beat_one_load = ~even_cycle;

  // Bunch ID of the crossing taking its step
  assign crossing_bunch = orbit_in ? 12'd0 : bunch_following;
  assign crossing_bunch_zero = orbit_in | (bunch_following == 12'd0);

  clock_gate u_bunch_gate (
    .clk         (clk),
    .enable      (~rst_n | crossing_step),
    .test_enable (scan_en),
    .gated_clk   (bunch_clk)
  );

  always_ff @(posedge bunch_clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_now <= 12'd0;
      bunch_following <= 12'd0;
    end else begin
      bunch_now <= crossing_bunch;
      bunch_following <= (crossing_bunch == LAST_BUNCH) ? 12'd0 : crossing_bunch + 12'd1;
    end
  end

  // Count down the hold-off
  clock_gate u_holdoff_gate (
    .clk         (clk),
    .enable      (~rst_n | holdoff_write | (crossing_step & (holdoff_count != 18'd0))),
    .test_enable (scan_en),
    .gated_clk   (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= HOLDOFF_RESET;
    end else if (holdoff_write) begin
      holdoff_count <= holdoff_write_data;
    end else begin
      holdoff_count <= holdoff_count - 18'd1;
    end
  end

  // Count ECRs and the accepts since the last one. The accepts count in halves, the
  // carry from a register that flags the low half at 0xFFF.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~rst_n | (crossing_step & (ecr_in | accept_decided))),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecr_count <= 8'd0;
      accept_count_low <= 12'd0;
      accept_count_high <= 12'd0;
      low_full <= 1'b0;
    end else if (ecr_in) begin
      ecr_count <= ecr_count + 8'd1;
      accept_count_low <= 12'd0;
      accept_count_high <= 12'd0;
      low_full <= 1'b0;
    end else begin
      accept_count_low <= accept_count_low + 12'd1;
      accept_count_high <= accept_count_high + {11'd0, low_full};
      low_full <= (accept_count_low == 12'hFFE);
    end
  end

  assign accept_count = {accept_count_high, accept_count_low};

  // Drive the accept bunch and event number in the decision cycle. The accept forms
  // too late for a gate enable, so it selects the event number as data.
  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (~rst_n | (locked & ~even_cycle)),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_bunch <= 12'd0;
      accept_event <= 32'd0;
    end else begin
      accept_bunch <= bunch_now;
      accept_event <= accept_now ? {ecr_count, accept_count} : accept_event;
    end
  end

endmodule
