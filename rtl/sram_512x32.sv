// 512x32 SRAM wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        test_enable,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        capture_pending,
  input  logic        test_clk,
  input  logic        test_active,
  input  logic [15:0] test_operation,
  output logic        test_fail
);

  logic        macro_clk;
  logic        capture_clk;
  logic        chip_select_n;
  logic        macro_select;
  logic        macro_write;
  logic [8:0]  macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data;
  logic [31:0] captured;

  mbist_collar_512x32 u_collar (
    .clk              (test_clk),
    .rst_n            (rst_n),
    .scan_en          (test_enable),
    .test_active      (test_active),
    .operation        (test_operation),
    .select           (select),
    .write            (write),
    .address          (address),
    .write_data       (write_data),
    .captured         (captured),
    .macro_select     (macro_select),
    .macro_write      (macro_write),
    .macro_address    (macro_address),
    .macro_write_data (macro_write_data),
    .fail             (test_fail)
  );

  // Clock the macro only on an access
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_select),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Keep the macro idle in scan mode
  assign chip_select_n = ~macro_select | scan_mode;

  // Tie off the unused port 1
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (chip_select_n),
    .web0   (~macro_write),
    .wmask0 (4'b1111),
    .addr0  (macro_address),
    .din0   (macro_write_data),
    .dout0  (macro_read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Capture read data beside the macro
  // The data is valid only from the falling edge, so nothing but this
  // register may follow the macro in that half cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= macro_select & ~macro_write;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= macro_read_data;
  end

  assign read_data = captured;

endmodule
