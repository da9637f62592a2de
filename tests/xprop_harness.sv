// Unknown-state harness
`timescale 1ns/1ps

module xprop_harness;

  localparam real CORE_HALF_NS = 6.2375;
  localparam real APB_HALF_NS = 20.0;
  localparam int TRANSFER_LIMIT = 32;
  localparam int REPORT_LIMIT = 10;

  logic         core_clk;
  logic         apb_pclk;
  logic         core_rst_n;
  logic         apb_presetn;
  logic [255:0] item_data;
  logic         item_first;
  logic [47:0]  busy_lines;
  logic         strobe_orbit;
  logic         strobe_ecr;
  wire          accept;
  wire          accept_first;
  wire  [11:0]  accept_bunch;
  wire  [31:0]  accept_event;
  wire  [255:0] after_veto_data;
  wire          after_veto_first;
  wire          after_veto_accept;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  phasmid_dtu dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .item_data         (item_data),
    .item_first        (item_first),
    .busy_lines        (busy_lines),
    .strobe_orbit      (strobe_orbit),
    .strobe_ecr        (strobe_ecr),
    .accept            (accept),
    .accept_first      (accept_first),
    .accept_bunch      (accept_bunch),
    .accept_event      (accept_event),
    .after_veto_data   (after_veto_data),
    .after_veto_first  (after_veto_first),
    .after_veto_accept (after_veto_accept),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Run the functional clocks, unrelated in phase
  initial begin
    core_clk = 0;
    #1.3;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    apb_pclk = 0;
    #7.9;
    forever #(APB_HALF_NS) apb_pclk = ~apb_pclk;
  end

  // Check the control outputs between the edges of both clocks
  bit checking = 0;
  int samples = 0;
  int unknowns = 0;

  task automatic check_outputs(string clock);
    logic [5:0] controls;
    string names [6] = '{"accept", "accept_first", "after_veto_first", "after_veto_accept",
                         "apb_pready", "apb_pslverr"};
    controls = {accept, accept_first, after_veto_first, after_veto_accept, apb_pready, apb_pslverr};
    samples++;
    for (int index = 0; index < 6; index++) begin
      if (controls[5 - index] !== 1'b0 && controls[5 - index] !== 1'b1) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT)
          $display("[%t] UNKNOWN %s at a %s sample", $realtime, names[index], clock);
      end
    end
  endtask

  always @(negedge core_clk) if (checking) check_outputs("core_clk");
  always @(negedge apb_pclk) if (checking) check_outputs("apb_pclk");

  // Make one APB transfer, ended by PREADY or by the limit
  int transfers = 0;
  int stalled = 0;

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    int cycles;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1;
    cycles = 0;
    do begin
      @(posedge apb_pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < TRANSFER_LIMIT);
    transfers++;
    if (apb_pready !== 1'b1) begin
      stalled++;
      $display("[%t] STALLED %s of %h: no PREADY in %0d cycles", $realtime, write ? "write" : "read",
               address, TRANSFER_LIMIT);
    end else begin
      $display("[%t] %s %h: PRDATA %h PSLVERR %b after %0d cycles", $realtime, write ? "write" : "read",
               address, apb_prdata, apb_pslverr, cycles);
    end
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  initial begin
    item_data = '0;
    item_first = 0;
    busy_lines = '0;
    strobe_orbit = 0;
    strobe_ecr = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    $timeformat(-9, 1, " ns", 0);

    // Assert both resets from the start, then release them apart
    core_rst_n = 0;
    apb_presetn = 0;
    $display("[%t] both resets asserted", $realtime);
    repeat (10) @(posedge core_clk);
    #3.3;
    core_rst_n = 1;
    repeat (3) @(posedge apb_pclk);
    #11.1;
    apb_presetn = 1;
    checking = 1;
    $display("[%t] both resets released, checking control outputs", $realtime);

    // Wait out the reset synchronizers and the crossing window after a core reset
    repeat (12) @(posedge apb_pclk);

    // Make transfers of each kind
    transfer(0, 16'h0000, '0);
    transfer(1, 16'h000C, 32'd100);
    transfer(0, 16'h000C, '0);
    transfer(0, 16'h4000, '0);
    transfer(0, 16'h100C, '0);
    transfer(0, 16'h0002, '0);
    transfer(1, 16'h0000, 32'h1);

    repeat (400) @(posedge core_clk);
    checking = 0;
    $display("XPROP %0d samples, %0d unknown, %0d transfers, %0d stalled", samples, unknowns, transfers, stalled);
    if (unknowns == 0 && stalled == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
