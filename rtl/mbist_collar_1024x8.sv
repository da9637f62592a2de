// Self-test collar of a 1024x8 SRAM

module mbist_collar_1024x8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_active,
  input  logic [14:0] operation,
  input  logic        select0,
  input  logic        write0,
  input  logic [9:0]  address0,
  input  logic [7:0]  write_data0,
  input  logic        select1,
  input  logic [9:0]  address1,
  input  logic [7:0]  read_data0,
  input  logic [7:0]  read_data1,
  output logic        macro_select0,
  output logic        macro_write0,
  output logic [9:0]  macro_address0,
  output logic [7:0]  macro_write_data0,
  output logic        macro_select1,
  output logic [9:0]  macro_address1,
  output logic        fail
);

  logic        collar_clk;
  logic        capture0_clk;
  logic        capture1_clk;
  logic        operation_read;
  logic        operation_write;
  logic        operation_port;
  logic        operation_alternating;
  logic        operation_polarity;
  logic [9:0]  operation_row;
  logic        even_value;
  logic        odd_value;

  logic        test_mode;
  logic        early_select0;
  logic        early_write;
  logic        early_select1;
  logic [9:0]  early_address;
  logic        early_even;
  logic        early_odd;
  logic        test_select0;
  logic        test_write;
  logic        test_select1;
  logic [9:0]  test_address;
  logic        test_even;
  logic        test_odd;
  logic        expect_valid0;
  logic        expect_valid1;
  logic        expect_even;
  logic        expect_odd;
  logic [7:0]  captured0;
  logic [7:0]  captured1;
  logic        compare_valid0;
  logic        compare_valid1;
  logic        compare_even;
  logic        compare_odd;
  logic [7:0]  compare_word;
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

  // Register the operation twice
  // The second register moves every access one cycle later than in the bunch
  // macros, onto the parity that the ring uses for the same kind of access.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
      early_select0 <= 1'b0;
      early_write <= 1'b0;
      early_select1 <= 1'b0;
      early_address <= 10'd0;
      early_even <= 1'b0;
      early_odd <= 1'b0;
      test_select0 <= 1'b0;
      test_write <= 1'b0;
      test_select1 <= 1'b0;
      test_address <= 10'd0;
      test_even <= 1'b0;
      test_odd <= 1'b0;
    end else begin
      test_mode <= test_active;
      early_select0 <= test_active & ((operation_read & ~operation_port) | operation_write);
      early_write <= operation_write;
      early_select1 <= test_active & operation_read & operation_port;
      early_address <= operation_row;
      early_even <= even_value;
      early_odd <= odd_value;
      test_select0 <= early_select0;
      test_write <= early_write;
      test_select1 <= early_select1;
      test_address <= early_address;
      test_even <= early_even;
      test_odd <= early_odd;
    end
  end

  // Pass the test inputs to both ports while a test owns the macro
  assign macro_select0 = test_mode ? test_select0 : select0;
  assign macro_write0 = test_mode ? test_write : write0;
  assign macro_address0 = test_mode ? test_address : address0;
  assign macro_write_data0 = test_mode ? {4{test_odd, test_even}} : write_data0;
  assign macro_select1 = test_mode ? test_select1 : select1;
  assign macro_address1 = test_mode ? test_address : address1;

  // Carry the expected data beside each read
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid0 <= 1'b0;
      expect_valid1 <= 1'b0;
      expect_even <= 1'b0;
      expect_odd <= 1'b0;
      compare_valid0 <= 1'b0;
      compare_valid1 <= 1'b0;
      compare_even <= 1'b0;
      compare_odd <= 1'b0;
    end else begin
      expect_valid0 <= test_mode & test_select0 & ~test_write;
      expect_valid1 <= test_mode & test_select1;
      expect_even <= test_even;
      expect_odd <= test_odd;
      compare_valid0 <= expect_valid0;
      compare_valid1 <= expect_valid1;
      compare_even <= expect_even;
      compare_odd <= expect_odd;
    end
  end

  // Capture whole words of the port that the test reads
  // The function keeps only part of each word, in registers that sit elsewhere.
  clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (expect_valid0),
    .test_enable (scan_en),
    .gated_clk   (capture0_clk)
  );

  clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (expect_valid1),
    .test_enable (scan_en),
    .gated_clk   (capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    captured0 <= read_data0;
  end

  always_ff @(posedge capture1_clk) begin
    captured1 <= read_data1;
  end

  // Compare one cycle after capture, and hold a failure until the test ends
  assign compare_word = {4{compare_odd, compare_even}};
  assign mismatch = (compare_valid0 & (captured0 != compare_word)) | (compare_valid1 & (captured1 != compare_word));

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= test_active & (fail | mismatch);
    end
  end

endmodule
