// Self-test collar of a 512x32 SRAM

module mbist_collar_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_active,
  input  logic [14:0] operation,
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
  logic        operation_read;
  logic        operation_write;
  logic        operation_port;
  logic        operation_alternating;
  logic        operation_polarity;
  logic [9:0]  operation_row;
  logic        even_value;
  logic        odd_value;

  logic        test_mode;
  logic        test_select;
  logic        test_write;
  logic [8:0]  test_address;
  logic        test_even;
  logic        test_odd;
  logic        expect_valid;
  logic        expect_even;
  logic        expect_odd;
  logic        compare_valid;
  logic        compare_even;
  logic        compare_odd;
  logic        mismatch;

  clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (~rst_n | test_active | test_mode),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // Split the operation
  assign operation_read = operation[14];
  assign operation_write = operation[13];
  assign operation_port = operation[12];
  assign operation_alternating = operation[11];
  assign operation_polarity = operation[10];
  assign operation_row = operation[9:0];

  // Form the even and odd data bits from the row parity
  assign even_value = operation_polarity ^ (operation_alternating & ~operation_row[0]);
  assign odd_value = operation_polarity ^ (operation_alternating & operation_row[0]);

  // Register the macro's test inputs
  // Rows from 512 up belong to the history macros alone.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
      test_select <= 1'b0;
      test_write <= 1'b0;
      test_address <= 9'd0;
      test_even <= 1'b0;
      test_odd <= 1'b0;
    end else begin
      test_mode <= test_active;
      test_select <= test_active & ~operation_row[9] & ((operation_read & ~operation_port) | operation_write);
      test_write <= operation_write;
      test_address <= operation_row[8:0];
      test_even <= even_value;
      test_odd <= odd_value;
    end
  end

  // Pass the test inputs to the macro while a test owns it
  assign macro_select = test_mode ? test_select : select;
  assign macro_write = test_mode ? test_write : write;
  assign macro_address = test_mode ? test_address : address;
  assign macro_write_data = test_mode ? {16{test_odd, test_even}} : write_data;

  // Carry the expected data beside the read to the capture register
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid <= 1'b0;
      expect_even <= 1'b0;
      expect_odd <= 1'b0;
      compare_valid <= 1'b0;
      compare_even <= 1'b0;
      compare_odd <= 1'b0;
    end else begin
      expect_valid <= test_mode & test_select & ~test_write;
      expect_even <= test_even;
      expect_odd <= test_odd;
      compare_valid <= expect_valid;
      compare_even <= expect_even;
      compare_odd <= expect_odd;
    end
  end

  // Compare one cycle after capture, and hold a failure until the test ends
  assign mismatch = compare_valid & (captured != {16{compare_odd, compare_even}});

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= test_active & (fail | mismatch);
    end
  end

endmodule
