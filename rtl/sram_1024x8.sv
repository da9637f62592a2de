// 1024x8 SRAM wrapper

module sram_1024x8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        test_enable,
  input  logic        select0,
  input  logic        write0,
  input  logic [9:0]  address0,
  input  logic [7:0]  write_data0,
  output logic [7:0]  read_data0,
  input  logic        select1,
  input  logic [9:0]  address1,
  output logic [7:0]  read_data1,
  input  logic        test_clk,
  input  logic        test_active,
  input  logic [15:0] test_operation,
  output logic        test_fail
);

  logic       port0_clk;
  logic       port1_clk;
  logic       chip_select0_n;
  logic       chip_select1_n;
  logic       macro_select0;
  logic       macro_write0;
  logic [9:0] macro_address0;
  logic [7:0] macro_write_data0;
  logic       macro_select1;
  logic [9:0] macro_address1;

  mbist_collar_1024x8 u_collar (
    .clk               (test_clk),
    .rst_n             (rst_n),
    .scan_en           (test_enable),
    .test_active       (test_active),
    .operation         (test_operation),
    .select0           (select0),
    .write0            (write0),
    .address0          (address0),
    .write_data0       (write_data0),
    .select1           (select1),
    .address1          (address1),
    .read_data0        (read_data0),
    .read_data1        (read_data1),
    .macro_select0     (macro_select0),
    .macro_write0      (macro_write0),
    .macro_address0    (macro_address0),
    .macro_write_data0 (macro_write_data0),
    .macro_select1     (macro_select1),
    .macro_address1    (macro_address1),
    .fail              (test_fail)
  );

  // Clock each port only on its own access
  clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (macro_select0),
    .test_enable (test_enable),
    .gated_clk   (port0_clk)
  );

  clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (macro_select1),
    .test_enable (test_enable),
    .gated_clk   (port1_clk)
  );

  // Keep both ports idle in scan mode
  assign chip_select0_n = ~macro_select0 | scan_mode;
  assign chip_select1_n = ~macro_select1 | scan_mode;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (chip_select0_n),
    .web0   (~macro_write0),
    .wmask0 (1'b1),
    .addr0  (macro_address0),
    .din0   (macro_write_data0),
    .dout0  (read_data0),
    .clk1   (port1_clk),
    .csb1   (chip_select1_n),
    .addr1  (macro_address1),
    .dout1  (read_data1)
  );

endmodule
