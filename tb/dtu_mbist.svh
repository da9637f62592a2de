// Memory self-test

  // Fault descriptors for the injector that the fault run binds into the testbench.
  // The injector sets x_present, so the run fails without it.
  localparam int FAULT_SLOTS = 4;
  localparam int F_NONE = 0;
  localparam int F_STUCK = 1;
  localparam int F_NO_RISE = 2;
  localparam int F_NO_FALL = 3;
  localparam int F_ALIAS_WRITE = 4;
  localparam int F_ALIAS_READ = 5;
  localparam int F_COUPLING = 6;
  localparam int F_PORT1_FLIP = 8;
  localparam int F_PORT1_STUCK = 9;
  localparam int F_PORT1_ALIAS = 10;

  bit          x_present;
  int          x_generation;
  int          x_class [FAULT_SLOTS];
  int          x_macro [FAULT_SLOTS];
  int          x_row   [FAULT_SLOTS];
  int          x_other [FAULT_SLOTS];
  int          x_bit   [FAULT_SLOTS];
  bit          x_watch;
  bit [8:0]    x_watch_mask;
  int          x_watch_tests;

  // Bounds of START to DONE over the tests of one run, full mask and bunch macros alone
  longint      mb_full_lo;
  longint      mb_full_hi;
  int          mb_full_tests;
  longint      mb_bunch_lo;
  longint      mb_bunch_hi;
  int          mb_bunch_tests;

  // The same from PSEL to PSEL, which holds if the bridge takes a write and samples a
  // read at one delay after PSEL
  longint      mb_full_psel_lo;
  longint      mb_full_psel_hi;
  longint      mb_bunch_psel_lo;
  longint      mb_bunch_psel_hi;

  task automatic mbist_bench_init();
    x_generation = 0;
    for (int k = 0; k < FAULT_SLOTS; k++) x_class[k] = F_NONE;
    x_watch = 0;
    x_watch_mask = 0;
    x_watch_tests = 0;
    mb_full_lo = 0;
    mb_full_hi = 64'h7FFF_FFFF;
    mb_full_tests = 0;
    mb_bunch_lo = 0;
    mb_bunch_hi = 64'h7FFF_FFFF;
    mb_bunch_tests = 0;
    mb_full_psel_lo = 0;
    mb_full_psel_hi = 64'h7FFF_FFFF;
    mb_bunch_psel_lo = 0;
    mb_bunch_psel_hi = 64'h7FFF_FFFF;
    m_mb_predict_fail = 0;
    m_mb_predict_word = 0;
    m_mb_predict_faulty = 0;
  endtask

  // Release the ring in the model once the test has ended
  always @(negedge core_clk) begin
    if (m_mb_ring_held && cycle >= m_mb_release) m_mb_ring_held = 0;
  end

  function automatic bit [31:0] fail_word(input int macro, input int row, input int element, input int background);
    bit [31:0] word;
    word = 0;
    word[9:0] = row;
    word[14:12] = element;
    word[15] = background;
    word[19:16] = macro;
    word[31] = 1;
    return word;
  endfunction

  function automatic string fail_text(input bit [31:0] word);
    if (!word[31]) return "none";
    return $sformatf("macro %0d row %0d element %0d background %0d", word[19:16], word[9:0], word[14:12], word[15]);
  endfunction

  function automatic int mbist_length(input bit [8:0] mask);
    return (mask[8:7] != 0) ? MB_FULL_CYCLES : MB_BUNCH_CYCLES;
  endfunction

  // Write START and check the outcome: 0 taken, 1 refused, 2 either. A random wait
  // before it moves START against the core clock, so that the bounds of START to DONE
  // from several tests narrow down.
  task automatic mbist_start(input bit [8:0] mask, input int outcome, input string label, output bit error);
    bit [31:0] rdata;
    repeat (rand_below(4)) @(negedge apb_pclk);
    #(rand_below(40) * 1.0);
    reg_access(1, A_MBIST_CTRL, MB_START | 32'(mask), 4'hF, rdata, error);
    $display("[%0t] START mask %h %s: %s", $time, mask, label, error ? "refused" : "taken");
    if (outcome == 0 && error) fail($sformatf("START mask %h %s refused", mask, label));
    if (outcome == 1 && !error) fail($sformatf("START mask %h %s taken", mask, label));
  endtask

  task automatic read_mbist(output bit [31:0] status);
    read_reg(A_MBIST_STATUS, status);
  endtask

  // Read MBIST_STATUS back to back from some 2,000 cycles before the earliest end until
  // DONE, and bound START to DONE from the cycles of START and of the last two reads
  task automatic mbist_wait_done(input string label, output bit [31:0] status);
    longint length;
    longint target;
    longint before_begin;
    longint lo;
    longint hi;
    longint psel_lo;
    longint psel_hi;
    int polls;
    length = m_mb_end_lo - m_mb_start_lo;
    target = m_mb_start_lo + length - 2100;
    before_begin = -1;
    status = 0;
    while (cycle < target && !status[MB_DONE]) begin
      if (target - cycle > 2000) begin
        wait_cycles(2000);
        read_mbist(status);
        if (!status[MB_DONE]) before_begin = t_cycle_begin;
        if ((cycle - m_mb_start_lo) % 8000 < 2000)
          $display("[%0t] %s: %0d cycles since START, MBIST_STATUS %h", $time, label, cycle - m_mb_start_lo, status);
      end else begin
        wait_cycles(int'(target - cycle));
      end
    end
    polls = 0;
    #(rand_below(40) * 1.0);
    while (!status[MB_DONE] && polls < 400) begin
      read_mbist(status);
      if (!status[MB_DONE]) before_begin = t_cycle_begin;
      polls++;
    end
    if (!status[MB_DONE]) begin
      fail($sformatf("%s: no DONE %0d cycles after START", label, cycle - m_mb_start_lo));
      return;
    end
    hi = t_cycle_end - m_mb_start_lo;
    lo = (before_begin < 0) ? 0 : before_begin - m_mb_start_hi;

    // Follow an end outside the expected window, which the reads have reported, so
    // that the later checks stay meaningful
    if (t_cycle_end < m_mb_end_lo || before_begin > m_mb_end_hi) begin
      m_mb_end_lo = (before_begin < 0) ? m_mb_start_hi : before_begin;
      m_mb_end_hi = t_cycle_end;
      if (m_mb_ring_held) m_mb_release = t_cycle_end;
    end
    $display("[%0t] %s: DONE after %0d to %0d cycles (%0d to %0d from PSEL to PSEL), MBIST_STATUS %h", $time, label,
             lo, hi, (before_begin < 0) ? 0 : before_begin + 1 - m_mb_start_lo, t_cycle_begin - m_mb_start_lo, status);
    psel_hi = t_cycle_begin - m_mb_start_lo;
    psel_lo = (before_begin < 0) ? 0 : before_begin + 1 - m_mb_start_lo;
    if (length == MB_FULL_CYCLES) begin
      if (lo > mb_full_lo) mb_full_lo = lo;
      if (hi < mb_full_hi) mb_full_hi = hi;
      if (psel_lo > mb_full_psel_lo) mb_full_psel_lo = psel_lo;
      if (psel_hi < mb_full_psel_hi) mb_full_psel_hi = psel_hi;
      mb_full_tests++;
    end else begin
      if (lo > mb_bunch_lo) mb_bunch_lo = lo;
      if (hi < mb_bunch_hi) mb_bunch_hi = hi;
      if (psel_lo > mb_bunch_psel_lo) mb_bunch_psel_lo = psel_lo;
      if (psel_hi < mb_bunch_psel_hi) mb_bunch_psel_hi = psel_hi;
      mb_bunch_tests++;
    end
  endtask

  // Run one clean test and check its result and the memories it leaves
  task automatic mbist_run(input bit [8:0] mask, input string label);
    bit [31:0] status;
    bit [31:0] data;
    bit error;
    mbist_start(mask, 0, label, error);
    if (error) return;
    read_mbist(status);
    if (!status[MB_BUSY]) fail($sformatf("%s: BUSY low after START", label));
    mbist_wait_done(label, status);
    if (status != 32'h0000_000E)
      fail($sformatf("%s: MBIST_STATUS %h at the end, expected 0000000e", label, status));
    read_reg(A_MBIST_FAIL, data);
    if (data != 0) fail($sformatf("%s: MBIST_FAIL %h after a clean test", label, data));
  endtask

  function automatic string mbist_bounds_text(input longint lo, input longint hi);
    if (lo == hi) return $sformatf("%0d", lo);
    return $sformatf("%0d to %0d", lo, hi);
  endfunction

  // Check the measured bounds against the sequence length and the pipeline latency
  task automatic mbist_report_cycles();
    if (mb_full_tests > 0) begin
      $display("MBIST cycles %s, all nine macros, from PSEL to PSEL over %0d tests (bounds %s)",
               mbist_bounds_text(mb_full_psel_lo, mb_full_psel_hi), mb_full_tests, mbist_bounds_text(mb_full_lo, mb_full_hi));
      if (mb_full_lo > mb_full_hi || mb_full_hi < MB_FULL_CYCLES || mb_full_lo > MB_FULL_CYCLES + MB_LATENCY - 1)
        fail($sformatf("START to DONE %0d to %0d cycles with a history macro, expected %0d plus under %0d",
                       mb_full_lo, mb_full_hi, MB_FULL_CYCLES, MB_LATENCY));
    end
    if (mb_bunch_tests > 0) begin
      $display("MBIST cycles %s, bunch macros alone, from PSEL to PSEL over %0d tests (bounds %s)",
               mbist_bounds_text(mb_bunch_psel_lo, mb_bunch_psel_hi), mb_bunch_tests, mbist_bounds_text(mb_bunch_lo, mb_bunch_hi));
      if (mb_bunch_lo > mb_bunch_hi || mb_bunch_hi < MB_BUNCH_CYCLES || mb_bunch_lo > MB_BUNCH_CYCLES + MB_LATENCY - 1)
        fail($sformatf("START to DONE %0d to %0d cycles with bunch macros alone, expected %0d plus under %0d",
                       mb_bunch_lo, mb_bunch_hi, MB_BUNCH_CYCLES, MB_LATENCY));
    end
  endtask

  // Read the rows that a test leaves at 0, and the ring state it keeps
  task automatic read_after_mbist(input int reads);
    check_reg(A_RING_POINTER);
    check_reg(A_STATUS);
    for (int r = 0; r < RULES; r++) check_reg(a_rule_count(r));
    check_reg(a_history(0));
    check_reg(a_history(RING - 1));
    check_reg(a_bunch_count(0));
    check_reg(a_bunch_count(BUNCHES - 1));
    for (int k = 0; k < reads; k++) begin
      check_reg(a_history(rand_below(RING)));
      check_reg(a_bunch_count(rand_below(BUNCHES)));
    end
  endtask

  task automatic expect_allowed(input bit write, input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    reg_access(write, addr, data, write ? 4'hF : 4'h0, rdata, error);
    if (error) fail($sformatf("%s %h data %h refused during the self-test", write ? "write" : "read", addr, data));
  endtask

  // Accesses that a running test refuses, and those it leaves alone
  task automatic mbist_accesses_during_test();
    bit [31:0] data;
    bit error;
    $display("[%0t] accesses during the self-test", $time);
    mbist_start(9'h1FF, 1, "during a test", error);
    mbist_start(9'h001, 1, "during a test", error);

    expect_refused(1, A_CTRL, 32'h3, 4'hF);
    read_reg(A_CTRL, data);
    if (data != 0) fail($sformatf("CTRL %h after a refused write of 3 during the test", data));
    expect_refused(1, A_CTRL, 32'h1, 4'hF);
    expect_allowed(1, A_CTRL, 32'h2);
    check_reg(A_CTRL);
    expect_refused(1, A_CTRL, 32'h3, 4'hF);
    check_reg(A_CTRL);
    expect_allowed(1, A_CTRL, 32'h0);
    check_reg(A_CTRL);

    expect_refused(1, A_COMMAND, CLEAR_BUNCH, 4'hF);
    expect_refused(1, A_COMMAND, CLEAR_BUNCH | CLEAR_DEAD, 4'hF);
    expect_refused(1, A_COMMAND, 32'hF, 4'hF);
    for (int k = 0; k < 7; k++) check_reg(a_cause_dead(k));
    check_reg(a_busy_dead(3));
    expect_allowed(1, A_COMMAND, CLEAR_DEAD);
    for (int k = 0; k < 7; k++) check_reg(a_cause_dead(k));
    expect_allowed(1, A_COMMAND, CLEAR_HIGH_WATER | CLEAR_PHASE_ERROR);

    expect_refused(0, a_history(0), 0, 0);
    expect_refused(0, a_history(517), 0, 0);
    expect_refused(0, a_history(RING - 1), 0, 0);
    expect_refused(0, a_bunch_count(0), 0, 0);
    expect_refused(0, a_bunch_count(1781), 0, 0);
    expect_refused(0, a_bunch_count(BUNCHES - 1), 0, 0);
    expect_refused(1, A_MBIST_STATUS, 32'h0, 4'hF);
    expect_refused(1, A_MBIST_FAIL, 32'h0, 4'hF);
    expect_refused(1, A_MBIST_STATUS, 32'hF, 4'hF);

    expect_allowed(1, A_MBIST_CTRL, 32'h1FF);
    check_reg(A_MBIST_CTRL);
    check_reg(A_MBIST_STATUS);
    check_reg(A_MBIST_FAIL);
    check_reg(A_ID);
    check_reg(A_INFO);
    read_live_registers();
    check_reg(A_EVENT_NOW);
    read_emulator_states();
    expect_allowed(1, A_HOLDOFF, 32'd77);
    check_reg(A_HOLDOFF);
    expect_allowed(1, A_HOLDOFF, 32'd0);
    expect_allowed(1, a_item_mask(6), $urandom);
    check_reg(a_item_mask(6));
    expect_allowed(1, a_item_priority(9), $urandom);
    check_reg(a_item_priority(9));
    expect_allowed(1, A_BUSY_MASK_HI, $urandom & 32'hFFFF);
    check_reg(A_BUSY_MASK_HI);
    expect_allowed(1, a_emu_readout(2), 32'd5);
    expect_allowed(1, a_emu_cfg(2), emu_word(1, 9, 4));
    check_reg(a_emu_cfg(2));
    expect_allowed(1, a_rule_cfg(3), rule_word(1, 9, 40));
    check_reg(a_rule_cfg(3));
    check_reg(a_rule_count(3));
    check_reg(A_MBIST_STATUS);
  endtask

  // Pause, then try START while the ring still writes its records without an accept
  task automatic start_while_ring_runs();
    bit [31:0] status;
    bit error;
    write_reg(A_CTRL, 0);
    wait_running(0);
    while (!emulators_empty()) wait_crossings(1);
    wait_crossings(8);
    if (m_ring_stopped || m_zero_run > RING - 200) begin
      schedule_error("ring stopped before the emulators drained");
      return;
    end
    $display("[%0t] paused, emulators empty, ring at %0d of %0d records without an accept", $time, m_zero_run, RING);
    mbist_start(9'h1FF, 1, "while the ring runs", error);
    read_status(status);
    if (status[ST_RULES_IDLE] || !status[ST_EMULATORS_EMPTY])
      schedule_error($sformatf("status %h after START, expected the ring alone to be busy", status));
    check_reg(A_MBIST_STATUS);
    wait_rules_idle();
  endtask

  // Pause with one emulator holding events past the ring's stop, then try START
  task automatic start_while_draining();
    bit [31:0] status;
    bit error;
    write_reg(a_emu_readout(0), 400);
    write_reg(a_emu_cfg(0), emu_word(1, 12, 0));
    start_running();
    traffic(200, "filling emulator 0");
    write_reg(A_CTRL, 0);
    wait_running(0);
    wait_rules_idle();
    if (emulators_empty()) begin
      schedule_error("emulator 0 drained before the ring stopped");
      return;
    end
    $display("[%0t] paused, ring stopped, emulator 0 holds %0d events", $time, m_occ[0]);
    mbist_start(9'h1FF, 1, "while an emulator drains", error);
    read_status(status);
    if (!status[ST_RULES_IDLE] || status[ST_EMULATORS_EMPTY])
      schedule_error($sformatf("status %h after START, expected the emulator alone to be busy", status));
    check_reg(A_MBIST_STATUS);
    check_reg(a_emu_state(0));
    while (!emulators_empty()) wait_crossings(16);
    wait_crossings(2);
    write_reg(a_emu_cfg(0), emu_word(0, 12, 0));
    check_reg(A_MBIST_STATUS);
  endtask

  // Write START with the APB reset asserted a given time after PSEL. A test that it
  // started must be the whole bunch mask, which its length shows.
  task automatic start_across_apb_reset(input real offset_ns);
    bit [31:0] status;
    bit [31:0] previous;
    bit completed;
    bit error;
    bit hit;
    longint first;
    longint xb;
    longint xe;
    realtime begin_time;
    read_mbist(previous);
    first = cycle;
    write_across_apb_reset(A_MBIST_CTRL, MB_START | 32'h07F, offset_ns, 2, completed, error, hit);
    apb_transfer(0, A_MBIST_STATUS, 32'h0, 4'h0, status, error, xb, xe, begin_time);
    $display("[%0t] START with an APB reset %0.1f ns after PSEL: %s, MBIST_STATUS %h", $time, offset_ns,
             completed ? "completed" : (hit ? "abandoned" : "not reached"), status);
    if (error || (status != previous && status != 32'h1))
      fail($sformatf("MBIST_STATUS %h after a START cut by an APB reset, expected %h or 00000001", status, previous));
    if (status[MB_BUSY]) begin
      t_cycle_begin = first;
      t_cycle_end = cycle;
      mbist_model_start(9'h07F);
      mbist_wait_done("after a START cut by an APB reset", status);
      check_reg(A_MBIST_FAIL);
    end
  endtask

  // Release the core reset with a given first access in the first APB cycle after it
  task automatic release_with_access(input bit start, output bit error);
    bit [31:0] data;
    g_mode = 0;
    wait_cycles(3);
    @(negedge apb_pclk);
    #(period_ns * 0.3);
    core_rst_n = 1;
    core_release_time = $realtime;
    if (start) reg_access(1, A_MBIST_CTRL, MB_START | 32'h1FF, 4'hF, data, error);
    else reg_access(0, A_MBIST_STATUS, 32'h0, 4'h0, data, error);
    $display("[%0t] %s in the first APB cycle after the core reset: %s, data %h", $time,
             start ? "START" : "MBIST_STATUS read", error ? "refused" : "completed", data);
    wait_core_window();
  endtask

  task automatic test_mbist();
    bit [31:0] status;
    bit [31:0] data;
    bit error;
    bit [31:0] pointer;
    bit [31:0] held;
    longint lock_cross;
    longint done_cross;
    longint swept_cross;
    traffic_defaults();
    g_orbit_period = 100;
    g_orbit_jitter = 10;
    bring_up(8, 4, 16, 1, 6);
    for (int e = 8; e < EMULATOR_COUNT; e++) check_reg(a_emu_cfg(e));
    clear_bunch_counts();
    traffic(600, "before the self-test");
    check_reg(A_MBIST_STATUS);
    check_reg(A_MBIST_FAIL);

    // Try START in each state that is not ready
    mbist_start(9'h1FF, 1, "while running", error);
    start_while_ring_runs();
    start_while_draining();
    wait_rules_idle();
    read_mbist(status);
    if (!status[MB_READY]) fail($sformatf("READY low when paused and quiet, MBIST_STATUS %h", status));
    mbist_start(9'h000, 1, "with an empty mask", error);
    expect_allowed(1, A_MBIST_CTRL, 32'h1FF);
    read_mbist(status);
    if (status[MB_BUSY] || status[MB_DONE]) fail($sformatf("MBIST_STATUS %h after a write without START", status));
    write_reg(A_COMMAND, CLEAR_BUNCH);
    mbist_start(9'h1FF, 2, "during a CLEAR_BUNCH sweep", error);
    read_status(data);
    if (data[ST_SWEEP_BUSY] && !error) fail("START taken while SWEEP_BUSY was still 1 after it");
    if (!data[ST_SWEEP_BUSY]) $display("[%0t] sweep ended before the status read, START outcome free", $time);
    while (data[ST_SWEEP_BUSY]) read_status(data);
    bunch_sweep_end();
    check_reg(A_MBIST_STATUS);

    // Test all nine macros, with every kind of access during the test
    $display("[%0t] self-test of all nine macros", $time);
    mbist_start(9'h1FF, 0, "all macros", error);
    mbist_accesses_during_test();
    mbist_wait_done("all macros", status);
    if (status != 32'h0000_000E) fail($sformatf("MBIST_STATUS %h after a clean test, expected 0000000e", status));
    check_reg(A_MBIST_FAIL);
    check_reg(A_CTRL);
    read_after_mbist(24);
    read_dead_counters();

    // Test the bunch macros alone
    $display("[%0t] self-test of the bunch macros", $time);
    mbist_run(9'h07F, "bunch macros");
    read_after_mbist(8);

    // Reset the APB side in a test, and read the status in the first cycle after
    $display("[%0t] APB reset during a test", $time);
    mbist_start(9'h07F, 0, "before an APB reset", error);
    wait_cycles(3000);
    apb_reset_pulse(6);
    read_mbist(status);
    $display("[%0t] MBIST_STATUS %h in the first APB cycle after the APB reset", $time, status);
    if (!status[MB_BUSY]) fail("test stopped by the APB reset");
    mbist_wait_done("after an APB reset", status);
    check_reg(A_MBIST_FAIL);

    // Reset the APB side in a START, which takes effect in full or not at all
    start_across_apb_reset(45.0);
    start_across_apb_reset(110.0);

    // Reset the APB side when ready, and START in the first cycle after
    apb_reset_pulse(4);
    mbist_start(9'h1FF, 0, "in the first APB cycle after an APB reset", error);
    wait_cycles(4000);
    read_mbist(status);

    // Reset the core in that test, and START in the first cycle after
    $display("[%0t] core reset during a test", $time);
    request_core_reset(0, 1);
    wait_cycles(20);
    expect_refused(0, A_MBIST_STATUS, 0, 0);
    expect_refused(1, A_MBIST_CTRL, MB_START | 32'h1FF, 4'hF);
    release_with_access(1, error);
    read_mbist(status);
    if (!error && !status[MB_BUSY]) fail($sformatf("START taken after the core reset, MBIST_STATUS %h", status));
    if (error && status != 32'h8) fail($sformatf("MBIST_STATUS %h after the core reset, expected 00000008", status));
    check_reg(A_MBIST_FAIL);

    // Reset the core again, and read the status in the first cycle after
    wait_cycles(2000);
    request_core_reset(0, 1);
    wait_cycles(20);
    release_with_access(0, error);
    read_mbist(status);
    if (status != 32'h8) fail($sformatf("MBIST_STATUS %h after a core reset in a test, expected 00000008", status));
    read_reg(A_MBIST_FAIL, data);
    if (data != 0) fail($sformatf("MBIST_FAIL %h after a core reset in a test", data));

    // Lock, and test the bunch macros in the ring sweep, which the test holds
    $display("[%0t] self-test in the ring sweep", $time);
    start_crossings();
    wait_crossings(300);
    check_reg(A_STATUS);
    read_reg(A_RING_POINTER, pointer);
    mbist_start(9'h07F, 0, "in the ring sweep", error);
    if (error) begin
      wait_rules_idle();
      clear_bunch_counts();
    end else begin
      read_reg(A_RING_POINTER, held);
      wait_crossings(400);
      read_status(status);
      read_reg(A_RING_POINTER, data);
      $display("[%0t] RING_POINTER %0d before START, %0d and %0d in the test", $time, pointer, held, data);
      if (data != held || held < pointer || held > pointer + 16)
        fail($sformatf("RING_POINTER %0d before START, %0d and %0d in the test: the sweep went on", pointer, held, data));
      if (status[ST_RING_SWEPT]) fail($sformatf("status %h in a test that holds the sweep", status));
      mbist_wait_done("in the ring sweep", status);
      done_cross = m_cross;
      status = 0;
      while (!status[ST_RING_SWEPT]) begin
        wait_crossings(8);
        read_status(status);
    end
    swept_cross = m_cross;
    $display("[%0t] RING_SWEPT %0d crossings after the test, with %0d records written before it", $time,
             swept_cross - done_cross, held);
    if (swept_cross - done_cross < RING - held - 40 || swept_cross - done_cross > RING - held + 60)
      fail($sformatf("ring swept %0d crossings after the test, expected about %0d", swept_cross - done_cross, RING - held));
    wait_rules_idle();
    wait_crossings(20);
    check_reg(A_STATUS);
    check_reg(A_RING_POINTER);
    for (int k = 0; k < 8; k++) check_reg(a_history(rand_below(RING)));
    for (int k = 0; k < 16; k++) check_reg(a_bunch_count(rand_below(BUNCHES)));
    end
    check_reg(A_MBIST_STATUS);

    // Start a test before the lock, refused first with RUN set
    $display("[%0t] self-test before the lock", $time);
    assert_core_reset(0);
    wait_cycles(20);
    release_core_reset(-1);
    check_reg(A_STATUS);
    check_reg(A_MBIST_STATUS);
    write_reg(A_CTRL, 1);
    mbist_start(9'h1FF, 1, "with RUN set before the lock", error);
    write_reg(A_CTRL, 0);
    mbist_start(9'h1FF, 0, "before the lock", error);
    wait_cycles(2000);
    lock_cross = m_cross + 1;
    start_crossings();
    wait_crossings(200);
    read_status(status);
    if (!status[ST_LOCKED] || status[ST_RING_SWEPT]) fail($sformatf("status %h in the test after the lock", status));
    read_reg(A_RING_POINTER, data);
    if (data != 0) fail($sformatf("RING_POINTER %0d in the test after the lock", data));
    check_reg(A_BUNCH_NOW);
    check_reg(A_HOLDOFF);
    check_reg(A_MBIST_STATUS);
    mbist_wait_done("locked during the test", status);
    done_cross = m_cross;
    read_reg(A_RING_POINTER, data);
    $display("[%0t] test ended %0d crossings after the lock, RING_POINTER %0d", $time, done_cross - lock_cross, data);
    if (data > 32) fail($sformatf("RING_POINTER %0d right after the test, the sweep began before it ended", data));

    // See the sweep end about 1,024 crossings after the test, not after the lock
    status = 0;
    while (!status[ST_RING_SWEPT]) begin
      wait_crossings(8);
      read_status(status);
    end
    swept_cross = m_cross;
    $display("[%0t] RING_SWEPT %0d crossings after the lock, %0d after the test", $time,
             swept_cross - lock_cross, swept_cross - done_cross);
    if (swept_cross - done_cross < RING - 40 || swept_cross - done_cross > RING + 60)
      fail($sformatf("ring swept %0d crossings after the test, expected about %0d", swept_cross - done_cross, RING));
    wait_rules_idle();
    wait_crossings(20);
    check_reg(A_RING_POINTER);
    check_reg(A_STATUS);
    check_reg(A_MBIST_STATUS);
    for (int k = 0; k < 8; k++) check_reg(a_history(rand_below(RING)));

    // Run again after it
    write_reg(A_HOLDOFF, 0);
    write_masks(150, 150);
    clear_bunch_counts();
    start_running();
    traffic(300, "after the test before the lock");
    read_live_registers();
    pause_block(0);
    for (int k = 0; k < 8; k++) check_reg(a_bunch_count(rand_below(BUNCHES)));
    mbist_report_cycles();
  endtask

  // Rules, dead counters and bunch counts when the block runs again after a test

  task automatic test_mbist_rules();
    int counted;
    traffic_defaults();
    g_orbit_period = 90;
    g_orbit_jitter = 10;
    g_busy_pm = 0;
    bring_up(0, 1, 1, 1, 1);
    clear_bunch_counts();
    traffic(1200, "before the partial test");
    pause_block(1);
    for (int k = 0; k < 8; k++) check_reg(a_bunch_count(rand_below(BUNCHES)));

    // Test bunch macros 1 and 4 and the history macro of record bits 15:8
    $display("[%0t] self-test of bunch macros 1 and 4 and history macro 8", $time);
    mbist_run(9'h112, "partial mask");
    check_reg(A_RING_POINTER);
    check_reg(A_STATUS);
    for (int r = 0; r < RULES; r++) check_reg(a_rule_count(r));
    for (int k = 0; k < 40; k++) check_reg(a_history((m_ptr + RING - 1 - 3 * k) % RING));
    for (int b = 0; b < 28; b++) check_reg(a_bunch_count(b));
    for (int k = 0; k < 20; k++) check_reg(a_bunch_count(rand_below(BUNCHES)));

    // Run again with PREVENT_HIGH, and pause with the bit kept
    write_reg(A_CTRL, 3);
    wait_running(1);
    traffic(300, "after the partial test");
    write_reg(A_CTRL, 2);
    wait_running(0);
    wait_drained();
    check_reg(A_CTRL);
    check_reg(A_MBIST_STATUS);

    // Test all nine, then resume with the longest window at the largest count
    $display("[%0t] self-test of all nine macros", $time);
    mbist_run(9'h1FF, "all macros");
    check_reg(A_CTRL);
    read_after_mbist(16);
    write_rules(rule_word(1, 1023, 1024), rule_word(1, 3, 1024), rule_word(1, 2, 9), rule_word(0, 0, 1));
    write_reg(A_COMMAND, CLEAR_DEAD);
    g_active_pm = 1000;
    g_class = 1;
    g_items_max = 2;
    write_reg(A_CTRL, 3);
    wait_running(1);
    counted = 0;
    for (int k = 0; k < 12; k++) begin
      traffic(100, "high priority in every crossing, W=1024 N=1023");
      for (int r = 0; r < 3; r++) check_reg(a_rule_count(r));
      if (m_count[0] > counted) counted = m_count[0];
    end
    if (counted < 1023) schedule_error($sformatf("rule 0 counted at most %0d, never its N of 1023", counted));

    // Mix low priority in, which rule 0 now vetoes with the others
    g_class = 0;
    g_items_max = 3;
    traffic(600, "mixed items after the test");
    for (int r = 0; r < 3; r++) check_reg(a_rule_count(r));
    for (int k = 0; k < 7; k++) check_reg(a_cause_dead(k));
    for (int k = 0; k < 12; k++) read_bunch_ahead(k % 3 + 4);
    g_active_pm = 300;
    traffic(1100, "sparse items after the test");
    for (int r = 0; r < 3; r++) check_reg(a_rule_count(r));
    pause_block(0);
    read_dead_counters();
    for (int b = 0; b < 60; b++) check_reg(a_bunch_count(b));
    for (int k = 0; k < 40; k++) check_reg(a_bunch_count(rand_below(BUNCHES)));
    mbist_report_cycles();
  endtask

  // Faults injected into the macro models

  task automatic clear_faults();
    for (int k = 0; k < FAULT_SLOTS; k++) x_class[k] = F_NONE;
    x_generation++;
  endtask

  task automatic set_fault(input int slot, input int kind, input int macro, input int row, input int other, input int bit_index);
    x_class[slot] = kind;
    x_macro[slot] = macro;
    x_row[slot] = row;
    x_other[slot] = other;
    x_bit[slot] = bit_index;
  endtask

  // Run a test with the faults set, expecting a first failure at a given step
  // (counted from START, two cycles a step) and the FAIL bits of the macros. A fault
  // held back to a later step is applied only from then on.
  task automatic fault_case(input string label, input bit [8:0] mask, input bit [31:0] word,
                            input bit [8:0] failing, input int step, input bit to_done,
                            input int from_step = 0);
    int held_class [FAULT_SLOTS];
    bit [31:0] status;
    bit [31:0] data;
    bit error;
    longint before_begin;
    longint due;
    int polls;
    $display("[%0t] fault: %s, mask %h, expected %s", $time, label, mask, fail_text(word));
    assert_core_reset(0);
    wait_cycles(8);
    release_core_reset(-1);
    for (int k = 0; k < FAULT_SLOTS; k++) begin
      held_class[k] = x_class[k];
      if (from_step > 0) x_class[k] = F_NONE;
    end
    x_generation++;
    x_watch_mask = mask;
    x_watch = to_done;
    m_mb_predict_fail = failing;
    m_mb_predict_word = word;
    m_mb_predict_faulty = failing;
    mbist_start(mask, 0, label, error);
    if (error) return;
    if (from_step > 0) begin
      wait_cycles(int'(m_mb_start_hi + 2 * from_step - cycle));
      for (int k = 0; k < FAULT_SLOTS; k++) x_class[k] = held_class[k];
      x_generation++;
      $display("[%0t] fault: %s applied from step %0d", $time, label, from_step);
    end

    // Read MBIST_FAIL back to back around the failing step
    due = m_mb_start_lo + 2 * longint'(step);
    if (due - 40 > cycle) wait_cycles(int'(due - 40 - cycle));
    before_begin = -1;
    polls = 0;
    data = 0;
    while (!data[31] && cycle < m_mb_start_hi + 2 * step + 400) begin
      read_reg(A_MBIST_FAIL, data);
      if (!data[31]) before_begin = t_cycle_begin;
      polls++;
    end
    $display("[%0t] fault: %s: MBIST_FAIL %h (%s) seen %0d cycles after START", $time, label, data,
             fail_text(data), t_cycle_end - m_mb_start_lo);
    if (data != word) fail($sformatf("fault %s: MBIST_FAIL %h (%s), expected %h (%s)", label, data, fail_text(data), word, fail_text(word)));
    else if (t_cycle_end < m_mb_start_lo + 2 * step || before_begin > m_mb_start_hi + 2 * step + 64)
      fail($sformatf("fault %s: failure reported between cycles %0d and %0d after START, step %0d is at %0d",
                     label, before_begin - m_mb_start_hi, t_cycle_end - m_mb_start_lo, step, 2 * step));

    // Wait for every failing macro's bit, or for the end
    if (to_done) begin
      mbist_wait_done(label, status);
    end else begin
      status = 0;
      polls = 0;
      while (status[16:8] != failing && polls < 200) begin
        read_mbist(status);
        polls++;
      end
    end
    $display("[%0t] fault: %s: MBIST_STATUS %h", $time, label, status);
    if (status[16:8] != failing) fail($sformatf("fault %s: FAIL bits %b, expected %b", label, status[16:8], failing));
    if (to_done && status[MB_PASS]) fail($sformatf("fault %s: PASS with a failure", label));
    check_reg(A_MBIST_FAIL);
    x_watch = 0;
    #1;
    clear_faults();
  endtask

  task automatic test_mbist_faults();
    bit [31:0] status;
    bit error;
    traffic_defaults();
    power_on();
    wait_cycles(40);
    if (!x_present) begin
      fail("no fault injector bound into the testbench, so no fault can be applied");
      return;
    end

    // Test every macro clean in a locked and paused block, with the sequence checked
    // at the macros, where the ring and the bunch counters' reads of bunch 0 must stay off
    wait_rules_idle();
    x_watch_mask = 9'h1FF;
    x_watch = 1;
    mbist_run(9'h1FF, "clean, all macros, paused");
    x_watch = 0;
    #1;
    check_reg(A_RING_POINTER);
    check_reg(A_STATUS);

    // Stuck-at cells: a 0 shows in the first read of 1, a 1 in the first read of 0
    set_fault(0, F_STUCK, 3, 37, 0, 13);
    fault_case("bunch macro 3 row 37 bit 13 stuck at 0", 9'h008, fail_word(3, 37, 2, 0), 9'h008, 2 * 512 + 37, 0);
    set_fault(0, F_STUCK, 8, 1000, 1, 6);
    fault_case("history macro 8 row 1000 bit 6 stuck at 1", 9'h100, fail_word(8, 1000, 1, 0), 9'h100, 1024 + 1000, 0);

    // Transition faults. The falling one starts from 0, so it first holds a 1 that
    // element 2 writes back to 0, and element 3 reads it going down.
    set_fault(0, F_NO_RISE, 6, 511, 0, 31);
    fault_case("bunch macro 6 row 511 bit 31 cannot rise", 9'h040, fail_word(6, 511, 2, 0), 9'h040, 2 * 512 + 511, 0);
    set_fault(0, F_NO_FALL, 7, 0, 0, 0);
    fault_case("history macro 7 row 0 bit 0 cannot fall", 9'h080, fail_word(7, 0, 3, 0), 9'h080, 3 * 1024 + 1023, 0);

    // Address decoder faults: a write to one row also writes another, or a read of one
    // row returns another
    set_fault(0, F_ALIAS_WRITE, 0, 5, 300, 0);
    fault_case("bunch macro 0 writes of row 5 also reach row 300", 9'h001, fail_word(0, 300, 1, 0), 9'h001, 512 + 300, 0);
    set_fault(0, F_ALIAS_WRITE, 8, 777, 12, 0);
    fault_case("history macro 8 writes of row 777 also reach row 12", 9'h100, fail_word(8, 12, 3, 0), 9'h100, 3 * 1024 + 1011, 0);
    set_fault(0, F_ALIAS_READ, 2, 100, 450, 0);
    fault_case("bunch macro 2 reads of row 100 return row 450", 9'h004, fail_word(2, 100, 3, 0), 9'h004, 3 * 512 + 411, 0);

    // Inversion coupling: a rising bit of one row inverts the same bit of another
    set_fault(0, F_COUPLING, 5, 20, 21, 0);
    fault_case("bunch macro 5 row 20 bit 0 rising inverts row 21", 9'h020, fail_word(5, 21, 1, 0), 9'h020, 512 + 21, 0);
    set_fault(0, F_COUPLING, 7, 600, 599, 4);
    fault_case("history macro 7 row 600 bit 4 rising inverts row 599", 9'h080, fail_word(7, 599, 2, 0), 9'h080, 2 * 1024 + 599, 0);

    // A cell that fails only once the checkerboard is written, which expects ones in
    // row 251 (address bits 2 and 0 differ)
    set_fault(0, F_STUCK, 1, 251, 0, 8);
    fault_case("bunch macro 1 row 251 bit 8 stuck at 0 from the checkerboard on", 9'h07F, fail_word(1, 251, 1, 1), 9'h002,
               7 * 512 + 251, 1, 6 * 512 + 200);

    // First failure: the lower macro in one step, and the earlier step over the lower macro
    set_fault(0, F_STUCK, 4, 9, 1, 0);
    set_fault(1, F_STUCK, 2, 9, 1, 31);
    set_fault(2, F_STUCK, 5, 2, 1, 7);
    fault_case("bunch macros 2 and 4 row 9 stuck at 1, macro 5 outside the mask", 9'h014, fail_word(2, 9, 1, 0), 9'h014, 512 + 9, 1);

    // Test the same macros clean with no core reset between, so START alone must clear
    // FAIL, MBIST_FAIL and the collars' fail bits
    x_watch_mask = 9'h014;
    x_watch = 1;
    mbist_run(9'h014, "clean after a failing test");
    x_watch = 0;
    #1;
    set_fault(0, F_STUCK, 0, 4, 1, 17);
    set_fault(1, F_STUCK, 7, 3, 1, 2);
    fault_case("bunch macro 0 row 4 and history macro 7 row 3 stuck at 1", 9'h181, fail_word(7, 3, 1, 0), 9'h081, 1024 + 3, 0);

    // Port 1 of the history macros: bit 7 of macro 7 always 0, which row 1 shows first
    // as the checkerboard's ones, and bit 2 of macro 8 inverted on row 513
    set_fault(0, F_PORT1_STUCK, 7, 0, 0, 7);
    set_fault(1, F_PORT1_FLIP, 8, 513, 0, 2);
    fault_case("port 1 of history macros 7 and 8", 9'h180, fail_word(7, 1, 6, 1), 9'h180, 12 * 1024 + 1, 0);

    // Port 1 takes row 2 to row 4, which hold the same checkerboard data, so only the
    // downward element finds it, after row 4 has been written back to 0
    set_fault(0, F_PORT1_ALIAS, 8, 2, 4, 0);
    fault_case("history macro 8 port 1 reads of row 2 return row 4", 9'h100, fail_word(8, 2, 7, 1), 9'h100,
               13 * 1024 + 1021, 1);

    $display("[%0t] fault run: %0d tests checked at the macro pins", $time, x_watch_tests);
    if (x_watch_tests < 5) fail($sformatf("the macro pins were checked in %0d tests, expected 5", x_watch_tests));
    mbist_report_cycles();
  endtask

  // Self-test in the bench: a clean test of all nine macros, the refused and allowed
  // accesses, and failures made by core cycles too short for the macros' read data

  // Cycles from the PSEL of an aligned START to the low half after a bunch macro's read
  // of step 0, as measured by the first failing test
  longint      mb_read_offset;

  // PSEL of the latest aligned START, and a core rising edge before it
  realtime     mb_start_psel_time;
  realtime     mb_start_rise_time;

  function automatic realtime core_phase(input realtime at);
    realtime period;
    realtime since;
    period = core_high_ns + core_low_ns;
    since = at - core_rise_time;
    return since - period * $floor(since / period);
  endfunction

  // Write START with PSEL between 0.6 and 1.4 ns after a core rising edge. At 12.475 ns
  // every APB edge of the transfer then falls at least 0.7 ns from a core rising edge,
  // so the core takes START a fixed number of cycles after PSEL.
  task automatic mbist_aligned_start(input bit [8:0] mask, input string label, output longint psel_cycle);
    bit [31:0] rdata;
    bit error;
    int waited;
    waited = 0;
    do begin
      @(negedge apb_pclk);
      waited++;
    end while (!(core_phase($realtime + 40.0) >= 0.6 && core_phase($realtime + 40.0) <= 1.4) && waited < 200);
    mb_start_psel_time = $realtime + 40.0;
    mb_start_rise_time = core_rise_time;
    reg_access(1, A_MBIST_CTRL, MB_START | 32'(mask), 4'hF, rdata, error);
    psel_cycle = t_cycle_begin;
    $display("[%0t] START mask %h %s: %s, PSEL in cycle %0d", $time, mask, label, error ? "refused" : "taken", psel_cycle);
    if (error) fail($sformatf("aligned START mask %h %s refused", mask, label));
  endtask

  // Core cycles between the samples of two transfers, from their PSEL times. The bridge
  // takes PSEL at the next APB rising edge and flips its request toggle one APB cycle
  // later, 60 ns after PSEL, and the core takes both requests the same number of cycles
  // after the first rising edge that sees the toggle. Rising edges are counted from one
  // taken before START, with no short cycle since.
  function automatic longint sample_distance(input realtime from_psel, input realtime to_psel);
    longint period_ps;
    longint rise_ps;
    period_ps = longint'((core_high_ns + core_low_ns) * 1000.0 + 0.5);
    rise_ps = longint'(mb_start_rise_time * 1000.0 + 0.5);
    return (longint'((to_psel + 60.0) * 1000.0 + 0.5) - rise_ps) / period_ps
         - (longint'((from_psel + 60.0) * 1000.0 + 0.5) - rise_ps) / period_ps;
  endfunction

  // Read MBIST_STATUS in the first transfer whose sample falls from lo to hi cycles after
  // the sample of START. An APB edge that flips the toggle within 0.3 ns of a core rising
  // edge is skipped, because the synchronizer may take it on either edge.
  task automatic mbist_read_after_start(input longint lo, input longint hi, output bit [31:0] status,
                                        output longint distance);
    realtime psel_time;
    distance = 0;
    forever begin
      @(negedge apb_pclk);
      psel_time = $realtime + 40.0;
      distance = sample_distance(mb_start_psel_time, psel_time);
      if (distance > hi) begin
        fail($sformatf("no APB edge for a sample %0d to %0d cycles after START, %0d already", lo, hi, distance));
        status = 0;
        return;
      end
      if (distance >= lo && core_phase(psel_time + 60.0) > 0.3 && core_phase(psel_time + 60.0) < core_high_ns + core_low_ns - 0.3)
        break;
    end
    read_mbist(status);
  endtask

  // Cut the low half short in count cycles from a given cycle count
  task automatic short_cycles(input longint from, input int count);
    if (from <= cycle) fail($sformatf("short cycles from %0d scheduled in cycle %0d", from, cycle));
    for (int k = 0; k < count; k++) short_low[from + k] = 1;
  endtask

  // Read a self-test register without the model, for a result that the test measures
  task automatic read_unmodelled(input bit [15:0] addr, output bit [31:0] data);
    bit error;
    longint xb;
    longint xe;
    realtime begin_time;
    apb_transfer(0, addr, 32'h0, 4'h0, data, error, xb, xe, begin_time);
    if (error) fail($sformatf("read %h refused during a failing test", addr));
  endtask

  // Stop a failing test with a core reset, which must clear the result
  task automatic mbist_reset_end(input string label);
    bit [31:0] data;
    request_core_reset(0, 1);
    wait_cycles(12);
    release_core_reset(-1);
    read_mbist(data);
    if (data != 32'h0000_0008) fail($sformatf("%s: MBIST_STATUS %h after the core reset, expected 00000008", label, data));
    read_reg(A_MBIST_FAIL, data);
    if (data != 0) fail($sformatf("%s: MBIST_FAIL %h after the core reset", label, data));
  endtask

  // Find where a single short cycle lands in the test of all nine macros. In rows 0 to
  // 511 of element 1 a bunch macro reads in every even cycle of the test and a history
  // macro in every odd one, so the macro and row of the failure give the cycle exactly.
  task automatic mbist_measure_offset();
    bit [31:0] data;
    bit [31:0] status;
    longint psel;
    longint target;
    int step;
    int group;
    $display("[%0t] self-test: placing a short cycle in the test of all nine macros", $time);
    mbist_aligned_start(9'h1FF, "to place a short cycle", psel);

    // Cut ten cycles short in element 0, which only writes, and see nothing fail
    short_cycles(psel + 1000, 10);
    wait_cycles(int'(psel + 1200 - cycle));
    check_reg(A_MBIST_FAIL);
    read_mbist(status);
    if (status != 32'h1) fail($sformatf("MBIST_STATUS %h after short cycles in element 0, expected 00000001", status));

    // Cut one cycle short in element 1, where every read expects 0
    target = psel + 2 * (1024 + 64);
    short_cycles(target, 1);
    wait_cycles(int'(target + 40 - cycle));
    data = 0;
    for (int k = 0; k < 20 && !data[31]; k++) read_unmodelled(A_MBIST_FAIL, data);
    read_unmodelled(A_MBIST_STATUS, status);
    $display("[%0t] short cycle %0d after PSEL: MBIST_FAIL %h (%s), MBIST_STATUS %h", $time, target - psel,
             data, fail_text(data), status);
    group = (data[19:16] >= 7) ? 1 : 0;
    step = 1024 + int'(data[9:0]);
    if (!data[31] || data[14:12] != 1 || data[15] || data[9:0] < 32 || data[9:0] > 96 ||
        !(data[19:16] == 0 || data[19:16] == 7 || data[19:16] == 8) || !status[MB_BUSY] ||
        status[16:8] != (group ? (status[16:8] & 9'h180) : 9'h07F) || status[16:8] == 0) begin
      fail($sformatf("short cycle in element 1: MBIST_FAIL %h, MBIST_STATUS %h, expected a bunch macro read with all seven FAIL bits or a history macro read, element 1, rows 32 to 96",
                     data, status));
      mb_read_offset = 0;
    end else begin
      mb_read_offset = target - psel - 2 * step - group;
      $display("[%0t] step %0d of the %s macros reads in the cycle %0d after PSEL, so step 0 of the bunch macros in cycle %0d",
               $time, step, group ? "history" : "bunch", target - psel, mb_read_offset);
    end
    mbist_reset_end("short cycle in element 1");
  endtask

  // Cut cycles short from the read of a chosen step, and check the first failure while
  // the test still runs
  task automatic mbist_short_read(input string label, input bit [8:0] mask, input int element, input bit background,
                                  input int row, input bit [31:0] word, input bit [8:0] failing);
    bit [31:0] data;
    bit [31:0] status;
    longint psel;
    longint target;
    int rows;
    int step;
    int polls;
    bit history;
    rows = (mask[8:7] != 0) ? 1024 : 512;
    history = mask[6:0] == 0;
    if (element >= 6) step = (element == 6) ? 12 * rows + row : 13 * rows + rows - 1 - row;
    else step = (background ? 6 : 0) * rows + element * rows + ((element == 3 || element == 4) ? rows - 1 - row : row);
    $display("[%0t] self-test: %s, step %0d, expected %s", $time, label, step, fail_text(word));
    m_mb_predict_fail = failing;
    m_mb_predict_word = word;
    m_mb_predict_faulty = failing;
    mbist_aligned_start(mask, label, psel);
    target = psel + mb_read_offset + 2 * step + int'(history);
    short_cycles(target, 6);
    wait_cycles(int'(target - 40 - cycle));
    check_reg(A_MBIST_FAIL);
    wait_cycles(80);
    data = 0;
    polls = 0;
    while (!data[31] && polls < 20) begin
      read_reg(A_MBIST_FAIL, data);
      polls++;
    end
    status = 0;
    polls = 0;
    while (status[16:8] != failing && polls < 20) begin
      read_mbist(status);
      polls++;
    end
    $display("[%0t] %s: MBIST_FAIL %h (%s), MBIST_STATUS %h", $time, label, data, fail_text(data), status);
    if (data != word) fail($sformatf("%s: MBIST_FAIL %h (%s), expected %h (%s)", label, data, fail_text(data), word, fail_text(word)));
    if (status != (32'h1 | {15'd0, failing, 8'd0}))
      fail($sformatf("%s: MBIST_STATUS %h while running, expected %h", label, status, 32'h1 | {15'd0, failing, 8'd0}));
    mbist_reset_end(label);
  endtask

  task automatic test_mbist_bench();
    bit [31:0] status;
    bit [31:0] data;
    bit error;
    int row;
    longint psel;
    longint distance;
    traffic_defaults();
    power_on();
    wait_crossings(40);
    check_reg(A_MBIST_STATUS);
    check_reg(A_MBIST_FAIL);

    // Refuse START with RUN set, and with an empty mask
    write_reg(A_CTRL, 1);
    mbist_start(9'h1FF, 1, "with RUN set", error);
    write_reg(A_CTRL, 0);
    mbist_start(9'h000, 1, "with an empty mask", error);

    // Test all nine macros from before the lock
    $display("[%0t] self-test of all nine macros", $time);
    request_core_reset(0, 1);
    wait_cycles(12);
    release_core_reset(-1);
    mbist_aligned_start(9'h1FF, "all macros", psel);
    read_mbist(status);
    if (!status[MB_BUSY]) fail($sformatf("MBIST_STATUS %h after START, expected BUSY", status));

    // Refuse each access that a running test refuses, and take the others
    expect_refused(1, A_CTRL, 32'h1, 4'hF);
    expect_refused(1, A_COMMAND, CLEAR_BUNCH, 4'hF);
    expect_refused(0, a_history(rand_below(RING)), 0, 0);
    expect_refused(0, a_bunch_count(rand_below(BUNCHES)), 0, 0);
    mbist_start(9'h1FF, 1, "during a test", error);
    expect_refused(1, A_MBIST_STATUS, 32'h0, 4'hF);
    expect_refused(1, A_MBIST_FAIL, 32'h0, 4'hF);
    expect_allowed(1, A_CTRL, 32'h2);
    check_reg(A_CTRL);
    expect_allowed(1, A_CTRL, 32'h0);
    check_reg(A_CTRL);
    check_reg(A_MBIST_FAIL);

    // Lock near the end, and see the test hold the ring sweep
    wait_cycles(int'(m_mb_end_lo - 2600 - cycle));
    start_crossings();
    wait_crossings(100);
    check_reg(A_STATUS);
    read_reg(A_RING_POINTER, data);
    if (data != 0) fail($sformatf("RING_POINTER %0d after the lock in the test, expected 0", data));

    // Sample BUSY before 30,720 cycles from START's sample, and DONE after 30,735
    mbist_read_after_start(30708, 30716, status, distance);
    $display("[%0t] MBIST_STATUS %h sampled %0d cycles after START", $time, status, distance);
    if (status != 32'h1) fail($sformatf("MBIST_STATUS %h sampled %0d cycles after START, expected 00000001", status, distance));
    mbist_read_after_start(30736, 30740, status, distance);
    $display("[%0t] MBIST_STATUS %h sampled %0d cycles after START", $time, status, distance);
    read_reg(A_RING_POINTER, data);
    $display("[%0t] RING_POINTER %0d, %0d cycles after the earliest end of the test", $time, data, cycle - m_mb_end_lo);
    if (data > (cycle - m_mb_end_lo) / 2 + 2)
      fail($sformatf("RING_POINTER %0d %0d cycles after the earliest end, the sweep began before the test ended",
                     data, cycle - m_mb_end_lo));
    if (status != 32'h0000_000E)
      fail($sformatf("MBIST_STATUS %h sampled %0d cycles after START, expected 0000000e", status, distance));
    check_reg(A_MBIST_FAIL);

    // Read 0 in records that the sweep has not reached yet, and in bunch counts
    for (int k = 0; k < 4; k++) begin
      row = RING - 1 - 37 * k;
      read_reg(a_history(row), data);
      if (data != 0) fail($sformatf("HISTORY[%0d] %h after the test, expected 0", row, data));
      row = rand_below(BUNCHES);
      read_reg(a_bunch_count(row), data);
      if (data != 0) fail($sformatf("BUNCH_COUNT[%0d] %h after the test, expected 0", row, data));
    end

    // Make reads fail before the lock, where the items are quiet and the model steps
    // nothing, so short cycles reach only the macros' read data
    request_core_reset(0, 1);
    wait_cycles(12);
    release_core_reset(-1);
    mbist_measure_offset();

    // The simulator turns the model's unknown read data into a value drawn once from
    // the run's seed. A 32-bit value matches a solid word one time in 2^31, so every
    // read in the short cycles fails. Bunch macros 2 and 4 read row 452 together, and
    // the lower one is named.
    mbist_short_read("bunch macros 2 and 4, checkerboard element 3, row 452", 9'h014, 3, 1, 452,
                     fail_word(2, 452, 3, 1), 9'h014);

    // An 8-bit value matches one time in 256, so the short cycles take row 40, which
    // expects ones, and row 41, which expects zeros, and both macros fail. Row 40 is
    // named unless the value of macro 7 is all ones.
    mbist_short_read("history macros 7 and 8, element 6 on port 1, row 40", 9'h180, 6, 1, 40,
                     fail_word(7, 40, 6, 1), 9'h180);
  endtask
