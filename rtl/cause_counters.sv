// Veto cause counters

module cause_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        even_cycle,
  input  logic        running,
  input  logic [6:0]  causes,
  input  logic        clear_dead_request,
  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [4:2]  cfg_address,
  output logic        cfg_done,
  output logic [31:0] cfg_read_data,
  output logic        cfg_error
);

  localparam int CAUSES = 7;

  logic              unit_clk;
  logic              clear_dead;
  logic              access_clk;
  logic [CAUSES-1:0] dead_clk;
  logic [31:0]       dead_count [CAUSES];
  logic              access_stage;
  logic [31:0]       read_word;

  // Take the clear into a local register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_dead <= 1'b0;
    end else begin
      clear_dead <= clear_dead_request;
    end
  end

  // Unit clock gate, open during reset
  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (~rst_n | running | clear_dead),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Count the causes of each running crossing once its decision is registered
  for (genvar cause = 0; cause < CAUSES; cause++) begin : g_cause
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    clock_gate u_dead_gate (
      .clk         (unit_clk),
      .enable      (~rst_n | (even_cycle & running & causes[cause]) | clear_dead),
      .test_enable (scan_en),
      .gated_clk   (dead_clk[cause])
    );

    // Count in halves, the carry from a register flagging the low half at 0xFFFF
    always_ff @(posedge dead_clk[cause] or negedge rst_n) begin
      if (!rst_n) begin
        count_low <= 16'd0;
        count_high <= 16'd0;
        low_full <= 1'b0;
      end else if (clear_dead) begin
        count_low <= 16'd0;
        count_high <= 16'd0;
        low_full <= 1'b0;
      end else begin
        count_low <= count_low + 16'd1;
        count_high <= count_high + {15'd0, low_full};
        low_full <= (count_low == 16'hFFFE);
      end
    end

    assign dead_count[cause] = {count_high, count_low};
  end

  // Select the read word
  assign read_word = dead_count[cfg_address[4:2]];

  // Register access, every register read-only
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (~rst_n | cfg_select | access_stage | cfg_done),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage <= 1'b0;
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_read_data <= 32'd0;
    end else begin
      access_stage <= cfg_select;
      cfg_done <= access_stage;
      cfg_error <= access_stage & cfg_write;
      cfg_read_data <= (access_stage && !cfg_write) ? read_word : 32'd0;
    end
  end

endmodule
