// History ring phase checks

module ring_phase_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       even_cycle,
  input logic       ring_phase,
  input logic       run_window,
  input logic       ring_busy,
  input logic       leaving_read_first,
  input logic       leaving_read_second,
  input logic       port_select,
  input logic [9:0] port_address,
  input logic [12:2] cfg_address,
  input logic [9:0] leaving_address_first,
  input logic [9:0] leaving_address_second
);

  localparam int unsigned MIN_STOPPED_CYCLES = 1000;

  logic        sampled;
  logic        stopped;
  logic        stopped_before;
  logic [9:0]  first_before;
  logic [9:0]  second_before;
  int unsigned sampled_cycles;
  int unsigned stopped_cycles;
  int unsigned restarts;
  int unsigned errors;

  // A register or macro port can take the phase in these cycles
  // Port 0's address follows the register address while the ring is stopped,
  // which moves only with an APB access.
  assign sampled = ~rst_n | run_window | ring_busy | port_select | leaving_read_first | leaving_read_second;
  assign stopped = ~sampled;

  // Compare at every edge, before the edge's updates
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (sampled && ring_phase !== even_cycle) begin
        errors++;
        $error("ring phase %b differs from the crossing phase %b in a sampled cycle", ring_phase, even_cycle);
      end
      if (stopped && stopped_before) begin
        stopped_cycles++;
        if (ring_phase !== 1'b0 || port_address !== cfg_address[11:2]
            || leaving_address_first !== first_before || leaving_address_second !== second_before) begin
          errors++;
          $error("a history macro pin moved while the ring was stopped");
        end
      end
      if (sampled && stopped_before) begin
        restarts++;
      end
      if (sampled) begin
        sampled_cycles++;
      end
    end
    stopped_before <= (rst_n === 1'b1) && stopped;
    first_before <= leaving_address_first;
    second_before <= leaving_address_second;
  end

  // Fail a run that never stopped and restarted the ring
  final begin
    $display("ring phase checks: %0d sampled cycles, %0d stopped cycles, %0d restarts, %0d errors",
             sampled_cycles, stopped_cycles, restarts, errors);
    if (stopped_cycles < MIN_STOPPED_CYCLES || restarts == 0) begin
      $error("the run stopped the ring for %0d cycles and restarted it %0d times, too few to check",
             stopped_cycles, restarts);
    end
  end

endmodule

bind window_rules ring_phase_checks u_ring_phase_checks (.*);
