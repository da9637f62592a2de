// Self-test broadcast stage

module mbist_stage #(
  parameter int MACROS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              open,
  input  logic [MACROS-1:0] active_in,
  input  logic [15:0]       operation_in,
  input  logic [MACROS-1:0] fail_in,
  output logic [MACROS-1:0] active_out,
  output logic [15:0]       operation_out,
  output logic [MACROS-1:0] fail_out
);

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (~rst_n | open),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Pass the operation out and the fail levels back
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_out <= '0;
      operation_out <= 16'd0;
      fail_out <= '0;
    end else begin
      active_out <= active_in;
      operation_out <= operation_in;
      fail_out <= fail_in;
    end
  end

endmodule
