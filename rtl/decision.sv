// Accept decision

module decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        datapath_enable,
  input  logic        locked,
  input  logic        even_cycle,
  input  logic        running,
  input  logic        prevent_high,
  input  logic        hit_high,
  input  logic        hit_low,
  input  logic        busy_flag,
  input  logic        full_any,
  input  logic        threshold_any,
  input  logic [3:0]  rule_flags,
  input  logic [11:0] bunch_now,
  output logic        accept_now,
  output logic        accept,
  output logic        accept_first,
  output logic        accept_decided,
  output logic        accept_recorded,
  output logic        pass_high,
  output logic        pass_low,
  output logic [6:0]  causes,
  output logic        hit_high_seen,
  output logic        hit_low_seen,
  output logic        orbit_seen
);

  logic unit_clk;
  logic decide_cycle;
  logic veto_high;
  logic veto_low;

  // Clock the decision registers in the decision cycles only, and during reset
  assign decide_cycle = locked & ~even_cycle;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (~rst_n | (datapath_enable & decide_cycle)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Combine the vetoes
  assign veto_high = busy_flag | full_any | (prevent_high & threshold_any);
  assign veto_low = veto_high | threshold_any | (|rule_flags);
  assign accept_now = decide_cycle & running & ((hit_high & ~veto_high) | (hit_low & ~veto_low));

  // Register the decision of crossing n at the end of cycle 2n+3. The accept has three
  // copies: the pin, the emulators and the ring with its rule counts.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      accept_decided <= 1'b0;
      accept_recorded <= 1'b0;
      pass_high <= 1'b0;
      pass_low <= 1'b0;
      causes <= 7'd0;
      hit_high_seen <= 1'b0;
      hit_low_seen <= 1'b0;
      orbit_seen <= 1'b0;
    end else begin
      accept <= accept_now;
      accept_decided <= accept_now;
      accept_recorded <= accept_now;
      pass_high <= running & ~veto_high;
      pass_low <= running & ~veto_low;
      causes <= {rule_flags, threshold_any, full_any, busy_flag};
      hit_high_seen <= hit_high;
      hit_low_seen <= hit_low;
      orbit_seen <= (bunch_now == 12'd0);
    end
  end

  // Mark the first output cycle of every locked crossing, on the free clock because
  // the marker goes on while the block is paused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_first <= 1'b0;
    end else begin
      accept_first <= decide_cycle;
    end
  end

endmodule
