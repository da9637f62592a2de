// 512x32 SRAM wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        test_enable,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;
  logic chip_select_n;

  // Clock the macro only on an access
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Keep the macro idle in scan mode
  assign chip_select_n = ~select | scan_mode;

  // Tie off the unused port 1
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (chip_select_n),
    .web0   (~write),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
