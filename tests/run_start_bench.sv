// Run start at orbit boundaries
//
// Written from the interface document (sections Run control, Resets, Bunch ID,
// Decision timing, Order of requests that meet and the HOLDOFF register), beside the
// locked testbench. The block may start only in a crossing whose bunch ID is 0 and
// only if the run conditions hold in that crossing and in the two before it. Item 0
// is unmasked, high priority and present in every crossing, no busy line is high and
// the emulators and rules keep their reset values (disabled), so a crossing is
// accepted exactly when it is decided. accept and accept_bunch of every crossing are
// read at the pins.
//
// Part 1, the end of the ring's sweep. After a core reset with RUN set and the
// hold-off written to 0 before the lock, the conditions first hold in the second
// crossing after the ring's 1,024th record. The first locked crossing is crossing 0
// and writes record 1, so they hold from crossing 1,025 on. Orbit strobes in 1,025,
// 1,026 and 1,027 make each of them bunch 0: the block must not start at 1,025 (held
// there alone) nor at 1,026 (held there and in one before), and must start at 1,027.
//
// Part 2, a fall of the conditions. A HOLDOFF write sets the count, and a crossing
// counts for the run only if the count is 0 before its own count-down, so a write of
// N makes the conditions fail in N crossings from the one where it lands. Where it
// lands is free within the transfer. The bench runs apb_pclk at a quarter of core_clk
// in a fixed phase, measures the landing of a first write of N = HOLDOFF_N while the
// block runs with an orbit strobe in every crossing (the block stops in the first
// crossing whose conditions fail), and starts a second write, of 1, at the same phase
// N + 2 crossings later. That write lands two crossings after the conditions come
// back, at crossing F, so they hold in F-2 and F-1, fail in F and hold from F+1 on.
// Orbit strobes in F, F+1, F+2 and F+3 meet the patterns held-held-failed,
// held-failed-held, failed-held-held and held-held-held: the block must start at F+3
// only. A third write of N, again at the same phase with a strobe in every crossing,
// must land at the measured distance from its transfer's start, and the block must be
// back N + 2 crossings after it lands. A landing that does not repeat fails the run.
`timescale 1ns/1ps

module run_start_bench;

  localparam int TRANSFER_LIMIT = 32;
  localparam int REPORT_LIMIT = 10;
  localparam int BUNCHES = 3564;
  localparam int FIRST_SWEPT = 1025;
  localparam int HOLDOFF_N = 40;
  localparam int MAX_CROSSINGS = 2048;

  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_HOLDOFF = 16'h000C;
  localparam logic [15:0] A_ITEM_MASK_0 = 16'h0800;
  localparam logic [15:0] A_ITEM_PRIORITY_0 = 16'h0840;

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

  // The functional clocks in whole picoseconds; apb_pclk rises 3.1 ns after every
  // fourth core_clk rising edge, so an APB transfer started in a crossing of the same
  // parity meets the same phase
  initial begin
    core_clk = 0;
    #2.7;
    forever begin
      core_clk = 1;
      #6.237;
      core_clk = 0;
      #6.238;
    end
  end

  initial begin
    apb_pclk = 0;
    #5.8;
    forever begin
      apb_pclk = 1;
      #24.95;
      apb_pclk = 0;
      #24.95;
    end
  end

  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("[%t] ERROR %s", $realtime, text);
  endtask

  // Crossings driven and seen. Crossing n is driven from the falling edge before
  // cycle 2n: item 0 in beat 0, and the orbit strobe, which is sampled with the
  // second beat, held for both cycles. The outputs of crossing n are on the pins in
  // cycles 2n+4 and 2n+5, with accept_first high in 2n+4 only, so the k-th
  // accept_first after the lock belongs to crossing k.
  bit crossings_on = 0;
  bit beat_one = 0;
  int driven = -1;
  int seen = 0;
  int bunch_expected = 0;
  bit strobe_at [int];
  int strobe_every_from = -1;
  int strobe_every_to = -1;
  bit strobed [MAX_CROSSINGS];
  logic accepted [MAX_CROSSINGS];

  function automatic bit strobe_in(input int crossing);
    if (strobe_at.exists(crossing)) return 1;
    return strobe_every_from >= 0 && crossing >= strobe_every_from && crossing <= strobe_every_to;
  endfunction

  // One process for both sides, so a crossing's outputs are taken before the next
  // crossing is driven on the same edge
  always @(negedge core_clk) begin
    if (crossings_on && accept_first === 1'b1) begin
      if (seen >= MAX_CROSSINGS) begin
        error("more crossings than the bench records");
      end else begin
        if (seen == 0 || strobed[seen]) bunch_expected = 0;
        else bunch_expected = (bunch_expected == BUNCHES - 1) ? 0 : bunch_expected + 1;
        if (accept_bunch !== 12'(bunch_expected))
          error($sformatf("crossing %0d: accept_bunch %0d, expected %0d", seen, accept_bunch, bunch_expected));
        if (accept !== 1'b0 && accept !== 1'b1)
          error($sformatf("crossing %0d: accept %b", seen, accept));
        accepted[seen] = accept;
        seen++;
      end
    end else if (crossings_on && seen > 0 && accept_first !== 1'b0) begin
      error($sformatf("accept_first %b after crossing %0d", accept_first, seen - 1));
    end
    if (crossings_on) begin
      if (!beat_one) begin
        driven++;
        item_data = 256'h1;
        item_first = 1;
        strobe_orbit = strobe_in(driven);
        if (driven < MAX_CROSSINGS) strobed[driven] = strobe_orbit;
      end else begin
        item_data = '0;
        item_first = 0;
      end
      beat_one = !beat_one;
    end
  end

  // A delay of PSEL after the crossing is taken, for the third write only. It is 0
  // unless +third_write_delay_ns is given, which shows that a landing that does not
  // repeat fails the run.
  real psel_delay_ns = 0.0;
  real third_write_delay_ns = 0.0;

  // One APB transfer begun at an apb_pclk rising edge in crossing at (or at the next
  // edge if at is -1); a refused or unanswered transfer is an error. begun gives the
  // crossing being driven when PSEL rose.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input int at, output logic [31:0] read_data, output int begun);
    int cycles;
    do begin
      @(posedge apb_pclk);
      #1;
    end while (at >= 0 && driven < at);
    begun = driven;
    if (at >= 0 && begun != at)
      error($sformatf("%s of %h begun in crossing %0d, wanted %0d", write ? "write" : "read", address, begun, at));
    if (psel_delay_ns > 0.0) #(psel_delay_ns);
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
    read_data = apb_prdata;
    if (apb_pready !== 1'b1)
      error($sformatf("%s of %h: no PREADY in %0d cycles", write ? "write" : "read", address, TRANSFER_LIMIT));
    else if (apb_pslverr !== 1'b0)
      error($sformatf("%s of %h ended with PSLVERR %b", write ? "write" : "read", address, apb_pslverr));
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int begun;
    transfer(1, address, data, -1, read_data, begun);
    transfer(0, address, '0, -1, read_data, begun);
    if (read_data !== data)
      error($sformatf("register %h reads %h after a write of %h", address, read_data, data));
  endtask

  task automatic write_at(input logic [15:0] address, input logic [31:0] data, input int at,
                          output int begun);
    logic [31:0] read_data;
    transfer(1, address, data, at, read_data, begun);
    $display("[%t] write of %0d to %h begun in crossing %0d", $realtime, data, address, begun);
  endtask

  task automatic wait_seen(input int crossing);
    wait (seen > crossing);
  endtask

  // Check that the crossings from first to last were accepted, or were not
  task automatic expect_accepts(input int first, input int last, input bit value, input string what);
    int wrong;
    wrong = 0;
    wait_seen(last);
    for (int k = first; k <= last; k++) begin
      if (accepted[k] !== value) begin
        wrong++;
        if (wrong <= 3) error($sformatf("%s: crossing %0d accept %b, expected %b", what, k, accepted[k], value));
      end
    end
    $display("[%t] %s: crossings %0d to %0d %s", $realtime, what, first, last,
             wrong == 0 ? (value ? "all accepted" : "none accepted") : $sformatf("%0d wrong", wrong));
  endtask

  // The first crossing after from that is not accepted, looked for up to limit
  task automatic first_refusal(input int from, input int limit, output int crossing);
    crossing = -1;
    for (int k = from; k <= from + limit; k++) begin
      wait_seen(k);
      if (accepted[k] !== 1'b1) begin
        crossing = k;
        return;
      end
    end
  endtask

  initial begin
    logic [31:0] status;
    int first_accept;
    int begun_first;
    int begun_second;
    int begun_third;
    int stop_first;
    int stop_third;
    int landing;
    int fall;
    int from;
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
    void'($value$plusargs("third_write_delay_ns=%f", third_write_delay_ns));

    // Both resets from the start; release the core, then the APB side
    core_rst_n = 0;
    apb_presetn = 0;
    repeat (10) @(posedge core_clk);
    #3.3;
    core_rst_n = 1;
    repeat (3) @(posedge apb_pclk);
    #11.1;
    apb_presetn = 1;

    // Past the first 16 apb_pclk edges after the core reset, transfers complete
    // normally. Configure while unlocked: no hold-off, RUN, item 0 unmasked and of
    // high priority.
    repeat (20) @(posedge apb_pclk);
    write_checked(A_HOLDOFF, 32'd0);
    write_checked(A_CTRL, 32'h1);
    write_checked(A_ITEM_MASK_0, 32'hFFFF_FFFE);
    write_checked(A_ITEM_PRIORITY_0, 32'h0000_0001);
    $display("[%t] configured: HOLDOFF 0, RUN, item 0 unmasked and high priority", $realtime);

    // Part 1: lock, and strobe the first three crossings in which the conditions hold
    for (int k = FIRST_SWEPT; k <= FIRST_SWEPT + 2; k++) strobe_at[k] = 1;
    @(negedge core_clk);
    crossings_on = 1;
    expect_accepts(0, FIRST_SWEPT + 1, 0, "part 1, before the start");
    expect_accepts(FIRST_SWEPT + 2, FIRST_SWEPT + 12, 1, "part 1, from the start");
    first_accept = -1;
    for (int k = 0; k <= FIRST_SWEPT + 12 && first_accept < 0; k++)
      if (accepted[k] === 1'b1) first_accept = k;
    $display("[%t] part 1: first accept in crossing %0d, expected %0d", $realtime, first_accept, FIRST_SWEPT + 2);

    // Part 2: a strobe in every crossing while running, and a first write of HOLDOFF_N
    from = driven + 4;
    strobe_every_from = from;
    strobe_every_to = MAX_CROSSINGS;
    wait (driven >= from + 2);
    write_at(A_HOLDOFF, HOLDOFF_N, -1, begun_first);
    first_refusal(from, 64, stop_first);
    if (stop_first < 0) begin
      error("part 2: the first HOLDOFF write never stopped the block");
    end else begin
      // Stop strobing at once; no strobe is needed before the conditions come back
      strobe_every_to = driven;
      landing = stop_first - begun_first;
      $display("[%t] part 2: first write stopped the block in crossing %0d, %0d after its transfer began",
               $realtime, stop_first, landing);
      expect_accepts(from, stop_first - 1, 1, "part 2, running with a strobe in every crossing");
      if (landing < 1 || landing > HOLDOFF_N - 8)
        error($sformatf("part 2: the write landed %0d crossings after it began, outside 1 to %0d",
                        landing, HOLDOFF_N - 8));

      // Second write, of 1, at the same phase: it lands in F = stop + N + 2, the third
      // crossing from the one in which the conditions come back
      fall = stop_first + HOLDOFF_N + 2;
      for (int k = fall; k <= fall + 3; k++) strobe_at[k] = 1;
      write_at(A_HOLDOFF, 1, begun_first + HOLDOFF_N + 2, begun_second);
      expect_accepts(stop_first, fall + 2, 0, "part 2, strobes in F, F+1 and F+2");
      expect_accepts(fall + 3, fall + 12, 1, "part 2, from the strobe in F+3");

      // Third write, as the first, with a strobe in every crossing
      from = driven + 4;
      strobe_every_from = from;
      strobe_every_to = MAX_CROSSINGS;
      psel_delay_ns = third_write_delay_ns;
      write_at(A_HOLDOFF, HOLDOFF_N, begun_first + 2 * ((from + 2 - begun_first + 1) / 2), begun_third);
      psel_delay_ns = 0.0;
      first_refusal(from, 64, stop_third);
      if (stop_third < 0) begin
        error("part 2: the third HOLDOFF write never stopped the block");
      end else begin
        $display("[%t] part 2: third write stopped the block in crossing %0d, %0d after its transfer began",
                 $realtime, stop_third, stop_third - begun_third);
        if (stop_third - begun_third != landing)
          error($sformatf("part 2: the third write landed %0d crossings after it began, the first %0d",
                          stop_third - begun_third, landing));
        expect_accepts(stop_third, stop_third + HOLDOFF_N + 1, 0, "part 2, hold-off of the third write");
        expect_accepts(stop_third + HOLDOFF_N + 2, stop_third + HOLDOFF_N + 12, 1,
                       "part 2, back after the hold-off");
      end
    end

    transfer(0, A_STATUS, '0, -1, status, from);
    $display("[%t] STATUS %h after crossing %0d", $realtime, status, seen - 1);
    if (status[0] !== 1'b1) error($sformatf("STATUS.RUNNING %b at the end", status[0]));
    if (status[3] !== 1'b1) error($sformatf("STATUS.RING_SWEPT %b at the end", status[3]));

    $display("RUN START %0d crossings seen, %0d errors", seen, errors);
    if (errors == 0) $display("RUN START PASS");
    else $display("RUN START FAIL");
    $finish;
  end

  // Watchdog: the run takes about 50 us
  initial begin
    #200000;
    $display("[%t] watchdog: the run did not end", $realtime);
    $display("RUN START FAIL");
    $finish;
  end

endmodule
