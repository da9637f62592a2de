// Busy merge

module busy_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        datapath_enable,
  input  logic        locked,
  input  logic        even_cycle,
  input  logic        running,
  input  logic [47:0] busy_lines,
  input  logic        clear_dead_request,
  output logic        busy_flag,
  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [8:2]  cfg_address,
  input  logic [31:0] cfg_write_data,
  output logic        cfg_done,
  output logic [31:0] cfg_read_data,
  output logic        cfg_error
);

  localparam int LINES = 48;

  logic              sample_clk;
  logic              unit_clk;
  logic              access_clk;
  logic              mask_low_clk;
  logic              mask_high_clk;

  logic [LINES-1:0]  busy_in;
  logic [31:0]       busy_mask_low;
  logic [15:0]       busy_mask_high;
  logic [LINES-1:0]  busy_mask;
  logic              count_cycle;
  logic              clear_dead;
  logic [LINES-1:0]  dead_clk;
  logic [31:0]       dead_count [LINES];

  logic              access_stage;
  logic              dead_access;
  logic [5:0]        line;
  logic              refused;
  logic              write_strobe;
  logic [31:0]       read_word;

  // Clock gates, open during reset
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (~rst_n | ~even_cycle),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (~rst_n | datapath_enable | clear_dead),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (~rst_n | cfg_select | access_stage | cfg_done),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Sample the lines in the second cycle of each crossing
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_in <= '0;
    end else begin
      busy_in <= busy_lines;
    end
  end

  // Merge the unmasked lines
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_flag <= 1'b0;
    end else begin
      busy_flag <= |(busy_in & ~busy_mask);
    end
  end

  // Take the clear into a local register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_dead <= 1'b0;
    end else begin
      clear_dead <= clear_dead_request;
    end
  end

  // Count dead crossings per line, masked or not, in the decision cycle
  assign count_cycle = locked & ~even_cycle & running;

  for (genvar index = 0; index < LINES; index++) begin : g_line
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    clock_gate u_dead_gate (
      .clk         (unit_clk),
      .enable      (~rst_n | (count_cycle & busy_in[index]) | clear_dead),
      .test_enable (scan_en),
      .gated_clk   (dead_clk[index])
    );

    // Count in halves, the carry from a register flagging the low half at 0xFFFF
    always_ff @(posedge dead_clk[index] or negedge rst_n) begin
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

    assign dead_count[index] = {count_high, count_low};
  end

  // Decode the register
  assign dead_access = cfg_address[8];
  assign line = cfg_address[7:2];
  assign refused = cfg_write & (dead_access | cfg_address[3]);
  assign write_strobe = access_stage & cfg_write & ~refused;

  always_comb begin
    if (dead_access) begin
      read_word = dead_count[line];
    end else begin
      case (cfg_address[3:2])
        2'd0: read_word = busy_mask[31:0];
        2'd1: read_word = {16'd0, busy_mask[47:32]};
        2'd2: read_word = busy_in[31:0];
        default: read_word = {16'd0, busy_in[47:32]};
      endcase
    end
  end

  // Mask registers
  clock_gate u_mask_low_gate (
    .clk         (access_clk),
    .enable      (~rst_n | (write_strobe & ~cfg_address[2])),
    .test_enable (scan_en),
    .gated_clk   (mask_low_clk)
  );

  clock_gate u_mask_high_gate (
    .clk         (access_clk),
    .enable      (~rst_n | (write_strobe & cfg_address[2])),
    .test_enable (scan_en),
    .gated_clk   (mask_high_clk)
  );

  always_ff @(posedge mask_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_mask_low <= 32'd0;
    end else begin
      busy_mask_low <= cfg_write_data;
    end
  end

  always_ff @(posedge mask_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_mask_high <= 16'd0;
    end else begin
      busy_mask_high <= cfg_write_data[15:0];
    end
  end

  assign busy_mask = {busy_mask_high, busy_mask_low};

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
      cfg_read_data <= (access_stage && !cfg_write) ? read_word : 32'd0;
    end
  end

endmodule
