// 1024x8 SRAM wrapper

module sram_1024x8 (
  input  logic       clk,
  input  logic       scan_mode,
  input  logic       test_enable,
  input  logic       select0,
  input  logic       write0,
  input  logic [9:0] address0,
  input  logic [7:0] write_data0,
  output logic [7:0] read_data0,
  input  logic       select1,
  input  logic [9:0] address1,
  output logic [7:0] read_data1
);

  logic port0_clk;
  logic port1_clk;
  logic chip_select0_n;
  logic chip_select1_n;

  // Clock each port only on its own access
  clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (select0),
    .test_enable (test_enable),
    .gated_clk   (port0_clk)
  );

  clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (select1),
    .test_enable (test_enable),
    .gated_clk   (port1_clk)
  );

  // Keep both ports idle in scan mode
  assign chip_select0_n = ~select0 | scan_mode;
  assign chip_select1_n = ~select1 | scan_mode;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (chip_select0_n),
    .web0   (~write0),
    .wmask0 (1'b1),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (port1_clk),
    .csb1   (chip_select1_n),
    .addr1  (address1),
    .dout1  (read_data1)
  );

endmodule
