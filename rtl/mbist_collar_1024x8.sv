// Self-test collar of a 1024x8 SRAM

module mbist_collar_1024x8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_active,
  input  logic [15:0] operation,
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
  logic        operation_clear;
  logic        operation_read;
  logic        operation_write;
  logic        operation_port;
  logic        operation_checkerboard;
  logic        operation_polarity;
  logic [9:0]  operation_row;
  logic        data_value;

  logic        test_mode;
  logic        early_select0;
  logic        early_write;
  logic        early_select1;
  logic [9:0]  early_address;
  logic        early_value;
  logic        test_select0;
  logic        test_write;
  logic        test_select1;
  logic [9:0]  test_address;
  logic        test_value;
  logic        expect_valid0;
  logic        expect_valid1;
  logic        expect_value;
  logic [7:0]  captured0;
  logic [7:0]  captured1;
  logic        compare_valid0;
  logic        compare_valid1;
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

  // Lay the checkerboard on the array, which puts eight words on a word line
  assign data_value = operation_polarity ^ (operation_checkerboard & (operation_row[3] ^ operation_row[0]));

  // Register the operation twice
  // The second register moves every access one cycle later than in the bunch
  // macros, onto the parity that the ring uses for the same kind of access. Writes
  // always go to port 0, and the port bit sends the reads of elements 6 and 7 to port 1.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
      early_select0 <= 1'b0;
      early_write <= 1'b0;
      early_select1 <= 1'b0;
      early_address <= 10'd0;
      early_value <= 1'b0;
      test_select0 <= 1'b0;
      test_write <= 1'b0;
      test_select1 <= 1'b0;
      test_address <= 10'd0;
      test_value <= 1'b0;
    end else begin
      test_mode <= test_active;
      early_select0 <= test_active & ((operation_read & ~operation_port) | operation_write);
      early_write <= operation_write;
      early_select1 <= test_active & operation_read & operation_port;
      early_address <= operation_row;
      early_value <= data_value;
      test_select0 <= early_select0;
      test_write <= early_write;
      test_select1 <= early_select1;
      test_address <= early_address;
      test_value <= early_value;
    end
  end

  // Pass the test inputs to both ports while a test owns the macro
  assign macro_select0 = test_mode ? test_select0 : select0;
  assign macro_write0 = test_mode ? test_write : write0;
  assign macro_address0 = test_mode ? test_address : address0;
  assign macro_write_data0 = test_mode ? {8{test_value}} : write_data0;
  assign macro_select1 = test_mode ? test_select1 : select1;
  assign macro_address1 = test_mode ? test_address : address1;

  // Carry the expected data beside each read
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid0 <= 1'b0;
      expect_valid1 <= 1'b0;
      expect_value <= 1'b0;
      compare_valid0 <= 1'b0;
      compare_valid1 <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      expect_valid0 <= ~operation_clear & test_mode & test_select0 & ~test_write;
      expect_valid1 <= ~operation_clear & test_mode & test_select1;
      expect_value <= test_value;
      compare_valid0 <= ~operation_clear & expect_valid0;
      compare_valid1 <= ~operation_clear & expect_valid1;
      compare_value <= expect_value;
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

  // Compare one cycle after capture, and hold a failure until the next test starts
  assign mismatch = (compare_valid0 & (captured0 != {8{compare_value}}))
                  | (compare_valid1 & (captured1 != {8{compare_value}}));

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= ~operation_clear & (fail | mismatch);
    end
  end

endmodule
