// Ungated core flops, for the gated-flop check
module phasmid_dtu (core_clk,
    apb_pclk,
    enable,
    data,
    result);
 input core_clk;
 input apb_pclk;
 input enable;
 input [3:0] data;
 output [3:0] result;

 wire clock_root;
 wire gated_clock;

 sky130_fd_sc_hd__clkbuf_4 clock_buffer (.A(core_clk),
    .X(clock_root));
 sky130_fd_sc_hd__sdlclkp_4 \u_item_gate.u_clock_gate.u_cell  (.CLK(clock_root),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(gated_clock));
 sky130_fd_sc_hd__dfxtp_1 \u_item_gate.beat[0]$_DFF_P_  (.CLK(gated_clock),
    .D(data[0]),
    .Q(result[0]));
 sky130_fd_sc_hd__dfxtp_1 \u_item_gate.beat[1]$_DFF_P_  (.CLK(clock_root),
    .D(data[1]),
    .Q(result[1]));
 sky130_fd_sc_hd__dfxtp_1 \u_decision.accept$_DFF_P_  (.CLK(core_clk),
    .D(data[2]),
    .Q(result[2]));
 sky130_fd_sc_hd__dfxtp_1 \u_apb_bridge.ready$_DFF_P_  (.CLK(apb_pclk),
    .D(data[3]),
    .Q(result[3]));
endmodule
