// Phasmid-DTU top-level testbench
`timescale 1ns/1ps

module phasmid_dtu_tb;

  localparam int EMULATOR_COUNT = 34;
  localparam int RULES = 4;
  localparam int BUSY_LINES = 48;
  localparam int BUNCHES = 3564;
  localparam int RING = 1024;
  localparam int DEAD_COUNTERS = BUSY_LINES + 7 + EMULATOR_COUNT;
  localparam int SNAPS = 64;
  localparam int HOLDOFF_DEFAULT = 262080;
  localparam int REPLAY_MAX = 16384;
  localparam int MARKS = 64;

  typedef struct packed {
    bit [255:0] beat0;
    bit [255:0] beat1;
    bit [47:0]  busy;
    bit         orbit;
    bit         ecr;
    bit         first0;
    bit         first1;
    int         tag;
    int         mark;
  } crossing_t;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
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
  logic         apb_pclk;
  logic         apb_presetn;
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

  localparam real SHORT_LOW_NS = 2.0;

  real period_ns;
  real core_high_ns;
  real core_low_ns;

  `include "dtu_model.svh"
  `include "dtu_drive.svh"
  `include "dtu_apb.svh"
  `include "dtu_live.svh"
  `include "dtu_tests.svh"
  `include "dtu_mbist.svh"

  // Cycles whose low half is cut short, by the cycle count after their falling edge
  bit          short_low [longint];
  realtime     core_rise_time;

  // Generate the core clock in whole picoseconds and the APB clock at 25 MHz
  // The low half is split so that the cycle count has moved on before a short one is
  // chosen. A short low half makes the macros' read data arrive after the capture edge.
  initial begin
    int period_ps;
    period_ns = 12.475;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    core_clk = 0;
    #3.1;
    forever begin
      core_clk = 1;
      core_rise_time = $realtime;
      #(core_high_ns);
      core_clk = 0;
      #(SHORT_LOW_NS / 2);
      if (short_low.exists(cycle)) #(SHORT_LOW_NS / 2);
      else #(core_low_ns - SHORT_LOW_NS / 2);
    end
  end

  initial begin
    apb_pclk = 0;
    #11.3;
    forever begin
      apb_pclk = 1;
      #20;
      apb_pclk = 0;
      #20;
    end
  end

  // Bench state before time advances
  task automatic bench_init();
    core_rst_n = 0;
    apb_presetn = 0;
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
    cycle = 0;
    check_from_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    errors = 0;
    output_checks = 0;
    pin_accepts = 0;
    w_accept_from = 0;
    w_after_veto_from = 0;
    w_quiet_to = 0;
    w_quiet_cycles = 0;
    checked_reads = 0;
    skipped_reads = 0;
    apb_monitor_on = 0;
    core_release_time = -1.0e9;
    core_resets = 0;
    apb_transfers = 0;
    apb_errors_seen = 0;
    apb_longest = 0;
    replay_compared = 0;
    g_mode = 0;
    g_quiet = 0;
    g_quiet_depth = 0;
    g_hold_strobes = 0;
    g_phase = 0;
    g_since_strobe = 0;
    g_target_period = 1;
    g_items_dirty = 1;
    g_queue.delete();
    g_current = '0;
    f_measure = 0;
    f_first_decision = 0;
    f_last_decision = 0;
    f_decisions = 0;
    f_last_accept_cycle = 0;
    f_min_spacing = 0;
    f_max_latency = 0;
    f_accepts_seen = 0;
    short_low.delete();
    traffic_defaults();
    clear_expected();
    live_init();
    model_init();
    mbist_bench_init();
  endtask

  // Run every test of +test in turn, each from its own power-on
  task automatic run_test(input string test);
    case (test)
      "workload":  test_workload();
      "replay":    test_replay();
      "rules":     test_rules();
      "emulators": test_emulators();
      "holdoff":   test_holdoff();
      "pause":     test_pause();
      "bunch":     test_bunch();
      "history":   test_history();
      "apb":       test_apb();
      "resets":    test_resets();
      "timing":    test_timing();
      "prevent":   test_prevent();
      "dead":      test_dead();
      "mbist":     test_mbist();
      "mbist_rules": test_mbist_rules();
      "mbist_faults": test_mbist_faults();
      "mbist_bench": test_mbist_bench();
      default:     fail($sformatf("unknown test %s", test));
    endcase
  endtask

  // Watchdog limits at about twice the simulated time of a passing test
  function automatic longint test_limit_us(input string test);
    case (test)
      "workload":  return 1800;
      "replay":    return 400;
      "rules":     return 1600;
      "emulators": return 1800;
      "holdoff":   return 500;
      "pause":     return 1100;
      "bunch":     return 1500;
      "history":   return 1100;
      "apb":       return 700;
      "resets":    return 1500;
      "timing":    return 700;
      "prevent":   return 120;
      "dead":      return 3400;
      "mbist":     return 3000;
      "mbist_rules": return 2400;
      "mbist_faults": return 4000;
      "mbist_bench": return 1800;
      default:     return 100;
    endcase
  endfunction

  task automatic test_list(output string tests [$]);
    string list;
    int from;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    tests.delete();
    from = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list.getc(k) == ",") begin
        if (k > from) tests.push_back(list.substr(from, k - 1));
        from = k + 1;
      end
    end
  endtask

  initial begin
    string tests [$];
    int seed;
    longint failed;
    bench_init();
    $timeformat(-9, 1, " ns", 12);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_list(tests);
    failed = 0;
    foreach (tests[t]) begin
      // Start each later test from a power-on, with the model and the bench state new
      if (t > 0) begin
        bench_init();
        wait_cycles(8);
      end
      $display("phasmid_dtu_tb: test %s, seed %0d, core period %0.3f ns", tests[t], seed, period_ns);
      run_test(tests[t]);
      wait_cycles(8);
      $display("%s: %0d output cycles, %0d register reads checked (%0d not decidable), %0d APB transfers, %0d crossings, %0d accepts, %0d errors",
               tests[t], output_checks, checked_reads, skipped_reads, apb_transfers, m_cross, m_accepts, errors);
      failed += errors;
    end
    if (tests.size() == 0) fail("no test named in +test");
    if (failed == 0 && errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog over the sum of the tests' limits
  initial begin
    string tests [$];
    longint limit_us;
    test_list(tests);
    limit_us = 0;
    foreach (tests[t]) limit_us += test_limit_us(tests[t]);
    if (tests.size() == 0) limit_us = 100;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("[%0t] watchdog: simulation limit of %0d us reached", $time, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
