// Scan shift harness
`timescale 1ns/1ps

module scan_harness;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 25.0;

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

  // Drive the tester clock on both clock ports
  initial begin
    core_clk = 0;
    apb_pclk = 0;
    forever begin
      #(HALF_PERIOD_NS);
      core_clk = ~core_clk;
      apb_pclk = ~apb_pclk;
    end
  end

  function automatic string level(logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "z";
      default: return "x";
    endcase
  endfunction

  logic [15:0] lfsr [CHAINS];
  string sent [CHAINS];
  string seen [CHAINS];

  initial begin
    int cycles;
    cycles = 1024;
    void'($value$plusargs("cycles=%d", cycles));

    // Hold shift mode with both resets released
    scan_en = 1;
    scan_mode = 1;
    core_rst_n = 1;
    apb_presetn = 1;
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
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      if (lfsr[chain] == 0) lfsr[chain] = 16'h0001;
      sent[chain] = "";
      seen[chain] = "";
    end
    $display("shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Sample each output and then drive the next input bit, both between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain] = {seen[chain], level(scan_out[chain])};
        scan_in[chain] = lfsr[chain][0];
        sent[chain] = {sent[chain], level(lfsr[chain][0])};
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      if (cycle % 256 == 255) $display("  %0d cycles shifted", cycle + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d SENT %s", chain, sent[chain]);
      $display("CHAIN %0d SEEN %s", chain, seen[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
