// Self-test collar of a 512x32 SRAM

module mbist_collar_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_active,
  input  logic [15:0] operation,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] captured,
  output logic        macro_select,
  output logic        macro_write,
  output logic [8:0]  macro_address,
  output logic [31:0] macro_write_data,
  output logic        fail
);

  logic        collar_clk;
  logic        operation_clear;
  logic        operation_read;
  logic        operation_write;
  logic        operation_port;
  logic        operation_checkerboard;
  logic        operation_polarity;
  logic [9:0]  operation_row;
  logic        data_value;

  logic        test_mode;
  logic        test_select;
  logic        test_write;
  logic [8:0]  test_address;
  logic        test_value;
  logic        expect_valid;
  logic        expect_value;
  logic        compare_valid;
  logic        compare_value;
  logic        mismatch;

  clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (~rst_n | test_active | test_mode | operation_clear),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // Split the operation
  assign operation_clear = operation[15];
  assign operation_read = operation[14];
  assign operation_write = operation[13];
  assign operation_port = operation[12];
  assign operation_checkerboard = operation[11];
  assign operation_polarity = operation[10];
  assign operation_row = operation[9:0];

  // Lay the checkerboard on the array, which puts four words on a word line
  assign data_value = operation_polarity ^ (operation_checkerboard & (operation_row[2] ^ operation_row[0]));

  // Register the macro's test inputs
  // Rows from 512 up and the port-1 elements belong to the history macros alone.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
      test_select <= 1'b0;
      test_write <= 1'b0;
      test_address <= 9'd0;
      test_value <= 1'b0;
    end else begin
      test_mode <= test_active;
      test_select <= test_active & ~operation_port & ~operation_row[9] & (operation_read | operation_write);
      test_write <= operation_write;
      test_address <= operation_row[8:0];
      test_value <= data_value;
    end
  end

  // Pass the test inputs to the macro while a test owns it
  assign macro_select = test_mode ? test_select : select;
  assign macro_write = test_mode ? test_write : write;
  assign macro_address = test_mode ? test_address : address;
  assign macro_write_data = test_mode ? {32{test_value}} : write_data;

  // Carry the expected data beside the read to the capture register
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid <= 1'b0;
      expect_value <= 1'b0;
      compare_valid <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      expect_valid <= ~operation_clear & test_mode & test_select & ~test_write;
      expect_value <= test_value;
      compare_valid <= ~operation_clear & expect_valid;
      compare_value <= expect_value;
    end
  end

  // Compare one cycle after capture, and hold a failure until the next test starts
  assign mismatch = compare_valid & (captured != {32{compare_value}});

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= ~operation_clear & (fail | mismatch);
    end
  end

endmodule
