// Test sequences

  // Reset and lock

  // Assert the core reset from one process, so the model update is expanded once
  bit          reset_request;
  bit          reset_noise;
  bit          reset_aligned;

  initial begin
    reset_request = 0;
    forever begin
      wait (reset_request);
      if (reset_aligned) begin
        @(negedge core_clk);
        #(period_ns * 0.1 + (period_ns * 0.7) * ($urandom % 100) / 100.0);
      end
      core_rst_n = 0;
      core_resets++;
      model_core_reset();
      clear_expected();
      g_queue.delete();
      g_mode = reset_noise ? 1 : 0;
      reset_request = 0;
    end
  end

  task automatic request_core_reset(input bit noise, input bit aligned);
    wait (!reset_request);
    reset_noise = noise;
    reset_aligned = aligned;
    reset_request = 1;
    wait (!reset_request);
  endtask

  task automatic assert_core_reset(input bit noise);
    request_core_reset(noise, 1);
  endtask

  task automatic start_crossings();
    @(negedge core_clk);
    #1;
    g_phase = 0;
    g_since_strobe = 0;
    g_mode = 2;
  endtask

  task automatic release_core_reset(input int unlocked_cycles);
    g_mode = 0;
    wait_cycles(3);
    #(period_ns * 0.3);
    core_rst_n = 1;
    core_release_time = $realtime;
    fork
      begin
        bit error;
        string outcome;
        access_after_core_reset(error);
        outcome = error ? "refused" : "answered";
        $display("[%0t] first read after the core reset %s", $time, outcome);
      end
      if (unlocked_cycles >= 0) begin
        wait_cycles(unlocked_cycles);
        start_crossings();
      end
    join
    wait_core_window();
  endtask

  // Read a configuration register in the first APB cycle after the core reset rises.
  // The transfer may be refused, and a read that completes is checked as usual.
  task automatic access_after_core_reset(output bit error);
    bit [31:0] data;
    bit [15:0] addr;
    case (core_resets % 4)
      0: addr = A_ID;
      1: addr = A_CTRL;
      2: addr = a_item_mask(core_resets % 16);
      default: addr = a_rule_cfg(core_resets % RULES);
    endcase
    reg_access(0, addr, 32'h0, 4'h0, data, error);
  endtask

  // Wait until a transfer begun at the next APB cycle must complete normally
  task automatic wait_core_window();
    @(negedge apb_pclk);
    while ($realtime + 40.0 - core_release_time <= CORE_WINDOW_CYCLES * 40.0 + 1.0) @(negedge apb_pclk);
  endtask

  task automatic core_reset_pulse(input int low_cycles, input bit noise);
    $display("[%0t] core reset for %0d cycles", $time, low_cycles);
    assert_core_reset(noise);
    wait_cycles(low_cycles);
    release_core_reset(-1);
    inspect_unlocked();
    start_crossings();
  endtask

  // Registers of a block that is out of reset but not yet locked
  task automatic inspect_unlocked();
    wait_core_window();
    check_reg(A_STATUS);
    check_reg(A_RING_POINTER);
    check_reg(A_BUNCH_NOW);
    check_reg(A_EVENT_NOW);
    check_reg(A_HOLDOFF);
    check_reg(A_CTRL);
    check_reg(a_rule_count(3));
    check_reg(a_emu_state(rand_below(EMULATOR_COUNT)));
    check_reg(a_cause_dead(rand_below(7)));
    check_reg(A_RING_POINTER);
  endtask

  task automatic power_on();
    $display("[%0t] power on", $time);
    core_rst_n = 0;
    apb_presetn = 0;
    g_mode = 1;
    wait_cycles(4);
    check_from_cycle = cycle + 1;
    repeat (3) @(negedge apb_pclk);
    apb_monitor_on = 1;
    wait_cycles(10);
    @(negedge apb_pclk);
    #7;
    apb_presetn = 1;
    release_core_reset(8);
  endtask

  // Run control

  task automatic wait_running(input bit state);
    int guard;
    guard = 0;
    while (m_running != state) begin
      @(negedge core_clk);
      guard++;
      if (guard > 40000) begin
        fail($sformatf("block never %s", state ? "started" : "stopped"));
        return;
      end
    end
  endtask

  task automatic wait_rules_idle();
    while (!(m_locked && m_ring_stopped)) @(negedge core_clk);
  endtask

  task automatic wait_drained();
    bit [31:0] status;
    int polls;
    polls = 0;
    while (!(m_ring_stopped && emulators_empty())) begin
      wait_crossings(64);
      polls++;
      if (polls % 16 == 0) begin
        read_status(status);
        $display("[%0t] draining: status %h", $time, status);
      end
    end
    read_status(status);
    if (!status[ST_RULES_IDLE] || !status[ST_EMULATORS_EMPTY])
      fail($sformatf("drained block shows status %h", status));
  endtask

  task automatic start_running();
    bit [31:0] status;
    write_reg(A_CTRL, 1);
    wait_running(1);
    wait_crossings(2);
    read_status(status);
    $display("[%0t] running, status %h", $time, status);
  endtask

  task automatic pause_block(input bit drain);
    bit [31:0] status;
    write_reg(A_CTRL, 0);
    wait_running(0);
    $display("[%0t] paused at crossing %0d", $time, m_cross);
    if (drain) wait_drained();
    read_status(status);
  endtask

  // Sweep of the per-bunch counters
  task automatic clear_bunch_counts();
    bit [31:0] status;
    longint start;
    int polls;
    write_reg(A_COMMAND, CLEAR_BUNCH);
    start = cycle;
    read_status(status);
    if (!status[ST_SWEEP_BUSY]) fail("SWEEP_BUSY low right after CLEAR_BUNCH");
    polls = 0;
    while (status[ST_SWEEP_BUSY]) begin
      read_status(status);
      polls++;
      if (cycle - start > 8000 + 200) begin
        fail($sformatf("sweep still busy %0d cycles after CLEAR_BUNCH", cycle - start));
        break;
      end
    end
    bunch_sweep_end();
    $display("[%0t] bunch sweep done within %0d cycles (%0d polls)", $time, cycle - start, polls);
  endtask

  // Configuration tasks

  task automatic write_masks(input int mask_pm, input int hp_pm);
    for (int w = 0; w < 16; w++) begin
      bit [31:0] mask;
      bit [31:0] prio;
      for (int j = 0; j < 32; j++) begin
        mask[j] = rand_below(1000) < mask_pm;
        prio[j] = rand_below(1000) < hp_pm;
      end
      write_reg(a_item_mask(w), mask);
      write_reg(a_item_priority(w), prio);
    end
  endtask

  task automatic write_emulators(input int enabled, input int depth_min, input int depth_max,
                                 input int readout_min, input int readout_max, input int threshold_pm);
    for (int e = 0; e < EMULATOR_COUNT; e++) begin
      int depth;
      int threshold;
      depth = depth_min + rand_below(depth_max - depth_min + 1);
      threshold = (rand_below(1000) < threshold_pm) ? 1 + rand_below(depth) : 0;
      write_reg(a_emu_readout(e), readout_min + rand_below(readout_max - readout_min + 1));
      write_reg(a_emu_cfg(e), emu_word(e < enabled, depth, threshold));
    end
  endtask

  task automatic write_rules(input bit [31:0] r0, input bit [31:0] r1, input bit [31:0] r2, input bit [31:0] r3);
    write_reg(a_rule_cfg(0), r0);
    write_reg(a_rule_cfg(1), r1);
    write_reg(a_rule_cfg(2), r2);
    write_reg(a_rule_cfg(3), r3);
    for (int r = 0; r < RULES; r++) check_reg(a_rule_cfg(r));
  endtask

  task automatic traffic(input int crossings, input string label);
    longint accepts_before;
    longint start;
    accepts_before = m_accepts;
    start = m_cross;
    $display("[%0t] %s: %0d crossings", $time, label, crossings);
    while (m_cross < start + crossings) begin
      wait_crossings(1);
      if ((m_cross - start) % 4000 == 0)
        $display("[%0t] %s: crossing %0d, %0d accepts, %0d output cycles checked",
                 $time, label, m_cross - start, m_accepts - accepts_before, output_checks);
    end
    $display("[%0t] %s: done, %0d accepts, %0d errors", $time, label, m_accepts - accepts_before, errors);
  endtask

  task automatic read_dead_counters();
    for (int k = 0; k < 7; k++) check_reg(a_cause_dead(k));
    for (int i = 0; i < BUSY_LINES; i++) check_reg(a_busy_dead(i));
    for (int e = 0; e < EMULATOR_COUNT; e++) check_reg(a_emu_dead(e));
  endtask

  task automatic read_emulator_states();
    for (int e = 0; e < EMULATOR_COUNT; e++) check_reg(a_emu_state(e));
  endtask

  task automatic read_live_registers();
    check_reg(A_STATUS);
    check_reg(A_HOLDOFF);
    check_reg(A_BUNCH_NOW);
    check_reg(A_EVENT_NOW);
    check_reg(A_RING_POINTER);
    for (int r = 0; r < RULES; r++) check_reg(a_rule_count(r));
    check_reg(A_BUSY_STATE_LO);
    check_reg(A_BUSY_STATE_HI);
  endtask

  task automatic traffic_defaults();
    g_active_pm = 300;
    g_items_max = 3;
    g_dense_pm = 10;
    g_class = 0;
    g_beat = 0;
    g_busy_pm = 20;
    g_busy_max = BUSY_LINES;
    g_ecr_pm = 2;
    g_orbit_period = 120;
    g_orbit_jitter = 20;
    g_busy_state = '0;
    g_busy_held = '0;
    g_busy_length = 12;
    for (int i = 0; i < BUSY_LINES; i++) g_busy_left[i] = 0;
  endtask

  // Bring up with random masks, emulators and busy masks, and rules once the ring is swept
  task automatic bring_up(input int emulators_on, input int depth_min, input int depth_max,
                          input int readout_min, input int readout_max);
    power_on();
    write_reg(A_HOLDOFF, 0);
    write_masks(150, 150);
    write_reg(A_BUSY_MASK_LO, $urandom & $urandom);
    write_reg(A_BUSY_MASK_HI, $urandom & 32'hFFFF);
    write_emulators(emulators_on, depth_min, depth_max, readout_min, readout_max, 300);
    wait_rules_idle();
    write_rules(rule_word(1, 2, 3), rule_word(1, 20, 64), rule_word(1, 150, 1024), rule_word(0, 0, 1));
    start_running();
  endtask

  // Measure throughput, latency and the power windows

  task automatic test_workload();
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    traffic_defaults();
    g_active_pm = 450;
    g_orbit_period = 400;
    g_orbit_jitter = 50;
    bring_up(EMULATOR_COUNT, 8, 48, 1, 8);
    write_reg(A_COMMAND, CLEAR_DEAD);
    clear_bunch_counts();
    traffic(500, "warm-up");

    f_measure = 1;
    f_min_spacing = 1 << 30;
    load_start = $realtime;
    traffic(12000, "workload");
    read_live_registers();
    read_emulator_states();
    load_end = $realtime;
    f_measure = 0;

    pause_block(1);
    read_dead_counters();
    read_emulator_states();
    for (int b = 0; b < 40; b++) check_reg(a_bunch_count(rand_below(BUNCHES)));
    g_quiet_depth++;
    g_quiet = 1;
    wait_crossings(4);
    idle_start = $realtime;
    wait_cycles(int'(10500.0 / period_ns) + 1);
    idle_end = $realtime;
    g_quiet_depth--;
    g_quiet = 0;
    check_reg(A_STATUS);

    if (f_decisions < 2 || f_accepts_seen < 2) begin
      fail("workload made too few decisions to measure");
    end else begin
      longint span;
      span = f_last_decision - f_first_decision;
      if (span % (f_decisions - 1) == 0)
        $display("FIGURE decision_cycles %0d", span / (f_decisions - 1));
      else
        $display("FIGURE decision_cycles %0.3f", real'(span) / real'(f_decisions - 1));
      $display("FIGURE accept_latency_cycles %0d", f_max_latency);
      $display("FIGURE accept_spacing_cycles %0d", f_min_spacing);
    end
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    $display("workload: %0d decisions, %0d accepts at the pins", f_decisions, f_accepts_seen);
  endtask

  // Replay of the reference model's vectors

  task automatic test_replay();
    bit [47:0] config_words [1024];
    int fd;
    int lines;
    int count;
    bit [31:0] status;
    traffic_defaults();
    g_orbit_period = 0;
    g_ecr_pm = 0;
    g_quiet_depth++;
    g_quiet = 1;
    for (int i = 0; i < 1024; i++) config_words[i] = '1;
    fd = $fopen("tests/cases/replay_config.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/replay_config.hex not found");
      return;
    end
    $fclose(fd);
    fd = $fopen("tests/cases/replay_stimulus.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/replay_stimulus.hex not found");
      return;
    end
    $fclose(fd);
    fd = $fopen("tests/cases/replay_expected.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/replay_expected.hex not found");
      return;
    end
    $fclose(fd);
    $readmemh("tests/cases/replay_config.hex", config_words);
    count = -1;
    for (int i = 0; i < 1024; i++)
      if (count < 0 && config_words[i][47:32] == 16'hFFFF) begin
        count = config_words[i][31:0];
        lines = i;
      end
    if (count <= 0 || count > REPLAY_MAX) begin
      fail($sformatf("replay configuration gives %0d crossings", count));
      return;
    end
    $readmemh("tests/cases/replay_stimulus.hex", replay_stimulus, 0, count - 1);
    $readmemh("tests/cases/replay_expected.hex", replay_expected, 0, count - 1);
    $display("[%0t] replay: %0d configuration writes, %0d crossings", $time, lines, count);

    power_on();
    wait_rules_idle();
    for (int i = 0; i < lines; i++) write_reg(config_words[i][47:32], config_words[i][31:0]);
    status = 0;
    while (!status[ST_RUNNING]) begin
      wait_crossings(32);
      read_status(status);
    end
    $display("[%0t] replay: running, driving the vectors", $time);
    wait_crossings(1);
    for (int n = 0; n < count; n++) begin
      crossing_t c;
      c = empty_crossing();
      c.beat0 = replay_stimulus[n][255:0];
      c.beat1 = replay_stimulus[n][511:256];
      c.busy = replay_stimulus[n][559:512];
      c.orbit = replay_stimulus[n][560];
      c.ecr = replay_stimulus[n][561];
      c.tag = n;
      g_queue.push_back(c);
    end
    while (g_queue.size() > 0) begin
      wait_crossings(1);
      if (g_queue.size() % 2000 == 0 && g_queue.size() > 0)
        $display("[%0t] replay: %0d crossings left", $time, g_queue.size());
    end
    wait_crossings(6);
    if (replay_compared != 4 * longint'(count))
      fail($sformatf("replay compared %0d cycles, expected %0d", replay_compared, 4 * count));
    $display("[%0t] replay: %0d crossings compared, %0d accepts", $time, count, m_accepts);
    read_live_registers();
    read_dead_counters();
  endtask

  // Window rules

  task automatic rules_phase(input string label, input bit [31:0] r0, input bit [31:0] r1,
                             input bit [31:0] r2, input bit [31:0] r3, input int crossings);
    bit [31:0] rdata;
    bit error;
    $display("[%0t] rules phase %s", $time, label);
    pause_block(0);
    wait_rules_idle();
    write_rules(r0, r1, r2, r3);
    start_running();
    traffic(crossings / 2, label);
    for (int r = 0; r < RULES; r++) check_reg(a_rule_count(r));
    reg_access(1, a_rule_cfg(rand_below(RULES)), rule_word(1, 1, 5), 4'hF, rdata, error);
    traffic(crossings - crossings / 2, label);
    for (int r = 0; r < RULES; r++) check_reg(a_rule_count(r));
    check_reg(a_cause_dead(3));
    check_reg(a_cause_dead(6));
  endtask

  task automatic test_rules();
    bit [31:0] rdata;
    bit error;
    traffic_defaults();
    g_active_pm = 700;
    g_items_max = 2;
    g_busy_pm = 0;
    g_orbit_period = 48;
    g_orbit_jitter = 8;
    power_on();
    write_reg(A_HOLDOFF, 0);
    write_masks(100, 300);
    wait_rules_idle();
    write_rules(rule_word(1, 0, 1), rule_word(1, 0, 2), rule_word(1, 0, 3), rule_word(1, 0, 1024));
    write_reg(A_COMMAND, CLEAR_DEAD);
    start_running();
    traffic(300, "all rules N=0");
    live_configuration_writes(120);
    traffic(100, "all rules N=0 after the live writes");

    rules_phase("all rules N=1", rule_word(1, 1, 1), rule_word(1, 1, 2), rule_word(1, 1, 3), rule_word(1, 1, 1024), 1100);
    g_active_pm = 1000;
    g_class = 1;
    rules_phase("all rules N=max, high priority every crossing", rule_word(1, 1023, 1), rule_word(1, 1023, 2),
                rule_word(1, 1023, 3), rule_word(1, 1023, 1024), 1100);
    g_class = 0;
    g_items_max = 3;
    traffic(300, "all rules N=max, mixed");
    g_active_pm = 700;
    g_items_max = 2;
    rules_phase("W=1 N=1 alone", rule_word(1, 1, 1), rule_word(0, 0, 1), rule_word(0, 0, 1), rule_word(0, 0, 1), 300);
    rules_phase("W=2 N=1 alone", rule_word(0, 1, 1), rule_word(1, 1, 2), rule_word(0, 0, 1), rule_word(0, 0, 1), 300);
    rules_phase("W=3 N=1 alone", rule_word(0, 1, 1), rule_word(0, 0, 1), rule_word(1, 1, 3), rule_word(0, 0, 1), 300);
    rules_phase("W=1024 N=1 alone", rule_word(0, 0, 1), rule_word(0, 0, 1), rule_word(0, 0, 1), rule_word(1, 1, 1024), 1100);
    rules_phase("W=2 N=2, W=3 N=2, W=1024 N=700", rule_word(1, 2, 2), rule_word(1, 2, 3), rule_word(1, 0, 1024),
                rule_word(1, 700, 1024), 400);

    // Pause at a burst of accepts with W=4 and resume into fresh traffic
    $display("[%0t] W=4 pause and resume", $time);
    pause_block(0);
    wait_rules_idle();
    write_rules(rule_word(1, 2, 4), rule_word(1, 3, 4), rule_word(0, 0, 1), rule_word(0, 0, 1));
    start_running();
    g_active_pm = 1000;
    traffic(200, "W=4 dense");
    write_reg(A_CTRL, 0);
    wait_running(0);
    g_active_pm = 0;
    wait_rules_idle();
    for (int r = 0; r < RULES; r++) check_reg(a_rule_count(r));
    check_reg(A_RING_POINTER);
    check_reg(A_STATUS);
    g_active_pm = 1000;
    g_orbit_period = 3;
    g_orbit_jitter = 0;
    start_running();
    g_orbit_period = 48;
    g_orbit_jitter = 8;
    traffic(200, "W=4 after resume");
    write_reg(A_CTRL, 0);
    wait_running(0);
    g_active_pm = 0;
    wait_rules_idle();
    write_rules(rule_word(1, 2, 1024), rule_word(1, 3, 4), rule_word(0, 0, 1), rule_word(0, 0, 1));
    g_active_pm = 1000;
    start_running();
    traffic(1100, "W widened to 1024 after the pause");

    // Refuse rule writes while the ring runs
    pause_block(0);
    reg_access(1, a_rule_cfg(0), rule_word(1, 5, 10), 4'hF, rdata, error);
    if (!error) fail("RULE_CFG write accepted while the ring still runs");
    check_reg(a_rule_cfg(0));
    wait_rules_idle();

    // Reset the core in steady traffic with the ring full of accepts
    write_rules(rule_word(1, 400, 1024), rule_word(1, 350, 1000), rule_word(0, 0, 1), rule_word(0, 0, 1));
    start_running();
    g_active_pm = 600;
    traffic(1500, "W=1024 N=400 and W=1000 N=350 before the reset");
    check_reg(a_rule_count(0));
    check_reg(a_rule_count(1));
    reset_with_short_holdoff();

    // Thin the traffic so that high-priority accepts alone stay under 350 in 1,000.
    // Low-priority items must then get through between the vetoes of rule 1.
    g_active_pm = 400;
    for (int k = 0; k < 4; k++) begin
      longint low_before;
      low_before = m_low_accepts;
      traffic(500, "W=1024 N=400 and W=1000 N=350 after the reset");
      check_reg(a_rule_count(0));
      check_reg(a_rule_count(1));
      if (m_low_accepts == low_before) schedule_error("no low-priority accept in 500 crossings after the reset");
    end
    pause_block(0);
    read_dead_counters();
  endtask

  // Reset the core with accepts in the ring and ask for the run with a hold-off of 100 at
  // once. The ring sweep alone then holds the run back, and the rules come out of reset
  // with W=1, so no count may move before the first accept.
  task automatic reset_with_short_holdoff();
    bit [31:0] status;
    bit [31:0] data;
    bit error;
    longint accepts_before;
    int polls;
    bit held;
    int ring_accepts;
    ring_accepts = 0;
    for (int i = 0; i < RING; i++) ring_accepts += int'(m_hist[i][0]);
    $display("[%0t] core reset with %0d accepts in the ring, then HOLDOFF 100 and RUN", $time, ring_accepts);
    assert_core_reset(1);
    wait_cycles(80);
    release_core_reset(-1);
    inspect_unlocked();
    write_reg(A_HOLDOFF, 100);
    write_reg(A_CTRL, 1);
    write_masks(100, 300);
    accepts_before = pin_accepts;
    start_crossings();

    // Poll through the sweep: no accept, every count at 0, and rule writes refused
    status = 0;
    polls = 0;
    held = 0;
    while (!status[ST_RING_SWEPT]) begin
      if (!held && m_locked && m_xlock >= RING - 200) begin
        g_hold_strobes++;
        held = 1;
      end
      read_status(status);
      for (int r = 0; r < RULES; r++) begin
        read_reg(a_rule_count(r), data);
        if (data != 0) fail($sformatf("RULE_COUNT[%0d] %0d during the sweep", r, data));
      end
      if (polls % 4 == 1 && m_xlock < RING - 100) begin
        reg_access(1, a_rule_cfg(polls % RULES), rule_word(1, 100, 1000), 4'hF, data, error);
        if (!error) fail("RULE_CFG write accepted while the ring is being swept");
      end
      if (pin_accepts != accepts_before)
        fail($sformatf("%0d accepts before the ring was swept", pin_accepts - accepts_before));
      polls++;
      if (polls % 6 == 0)
        $display("[%0t] sweep: %0d crossings since the lock, status %h, no accept", $time, m_xlock, status);
    end
    $display("[%0t] sweep: ring swept after %0d crossings, status %h, %0d accepts so far", $time,
             m_xlock, status, pin_accepts - accepts_before);

    // Write the rules before the run starts at the next bunch 0
    wait_rules_idle();
    write_rules(rule_word(1, 400, 1024), rule_word(1, 350, 1000), rule_word(0, 0, 1), rule_word(0, 0, 1));
    if (held) g_hold_strobes--;
    polls = 0;
    while (pin_accepts == accepts_before) begin
      for (int r = 0; r < RULES; r++) begin
        read_reg(a_rule_count(r), data);
        if (data != 0 && pin_accepts == accepts_before)
          fail($sformatf("RULE_COUNT[%0d] %0d before the first accept", r, data));
      end
      polls++;
      if (polls > 200) begin
        fail("no accept after the sweep");
        break;
      end
    end
    $display("[%0t] first accept after the reset at crossing %0d since the lock", $time, m_xlock);
  endtask

  // Derandomizer emulators

  task automatic emulator_phase(input string label, input int crossings);
    start_running();
    traffic(crossings, label);
    pause_block(0);
    wait_rules_idle();
    read_emulator_states();
    for (int k = 0; k < 7; k++) check_reg(a_cause_dead(k));
    for (int e = 0; e < EMULATOR_COUNT; e++) check_reg(a_emu_dead(e));
  endtask

  task automatic disable_emulators();
    for (int e = 0; e < EMULATOR_COUNT; e++)
      if (m_emu_en[e]) write_reg(a_emu_cfg(e), emu_word(0, m_emu_depth[e], m_emu_threshold[e]));
    wait_crossings(6);
  endtask

  task automatic test_emulators();
    traffic_defaults();
    g_busy_pm = 0;
    g_orbit_period = 64;
    g_orbit_jitter = 0;
    g_active_pm = 1000;
    g_items_max = 2;
    g_class = 1;
    power_on();
    write_reg(A_HOLDOFF, 0);
    write_masks(100, 500);
    write_reg(a_emu_readout(0), 1);
    write_reg(a_emu_cfg(0), emu_word(1, 1, 0));
    for (int e = 0; e < EMULATOR_COUNT; e++) check_reg(a_emu_cfg(e));
    wait_rules_idle();
    write_reg(A_COMMAND, CLEAR_DEAD);
    emulator_phase("D=1 R=1", 200);

    // Send high-priority items in beat 1 only, so the after-veto word meets a veto change
    g_beat = 2;
    emulator_phase("D=1 R=1, beat 1 only", 150);
    g_beat = 0;

    // Set every emulator to the readout limit, half of them one crossing shorter and twice as deep
    for (int e = 0; e < EMULATOR_COUNT; e++) begin
      write_reg(a_emu_readout(e), (e % 2) ? 4094 : 4095);
      write_reg(a_emu_cfg(e), emu_word(1, (e % 2) ? 2 : 1, (e % 4 == 1) ? 2 : 0));
    end
    start_running();
    traffic(2000, "D=1 R=4095");
    read_emulator_states();
    emulator_phase("D=1 R=4095, readout end", 2200);
    disable_emulators();

    // Fill every emulator to the depth limit
    for (int e = 0; e < EMULATOR_COUNT; e++) begin
      write_reg(a_emu_readout(e), (e % 3 == 0) ? 2048 : 2047);
      write_reg(a_emu_cfg(e), emu_word(1, 64, (e % 2) ? 64 : 63));
    end
    start_running();
    traffic(66, "D=64 filling");
    read_emulator_states();
    emulator_phase("D=64 R=2048", 2100);
    disable_emulators();
    write_reg(A_COMMAND, CLEAR_HIGH_WATER);
    read_emulator_states();

    // Try thresholds against mixed traffic
    g_class = 0;
    g_active_pm = 800;
    write_reg(a_emu_readout(3), 50);
    write_reg(a_emu_cfg(3), emu_word(1, 20, 5));
    write_reg(a_emu_readout(4), 10);
    write_reg(a_emu_cfg(4), emu_word(1, 8, 8));
    write_reg(a_emu_readout(5), 30);
    write_reg(a_emu_cfg(5), emu_word(1, 10, 64));
    write_reg(a_emu_readout(6), 2);
    write_reg(a_emu_cfg(6), emu_word(1, 64, 1));
    write_reg(a_emu_readout(EMULATOR_COUNT - 1), 7);
    write_reg(a_emu_cfg(EMULATOR_COUNT - 1), emu_word(1, 3, 2));
    emulator_phase("thresholds", 1000);
    wait_drained();
    write_reg(A_COMMAND, CLEAR_HIGH_WATER);
    read_emulator_states();

    // Give every emulator the same settings, so that all of them empty on one step of a
    // pause. The unit clock stops on that step, and every countdown must already read 0.
    for (int e = 0; e < EMULATOR_COUNT; e++) begin
      write_reg(a_emu_readout(e), 20);
      write_reg(a_emu_cfg(e), emu_word(1, 64, 0));
    end
    start_running();
    traffic(80, "equal emulators");
    pause_block(1);
    read_emulator_states();

    // Run every emulator on random settings and clear the dead counters in traffic
    write_emulators(EMULATOR_COUNT, 2, 40, 1, 12, 400);
    start_running();
    g_busy_pm = 20;
    traffic(700, "all emulators");
    write_reg(A_COMMAND, CLEAR_DEAD);
    traffic(700, "all emulators after CLEAR_DEAD");
    read_dead_counters();
    read_emulator_states();
    pause_block(1);
    read_dead_counters();
    read_emulator_states();
  endtask

  // Hold-off after a core reset with full emulators

  task automatic test_holdoff();
    bit [31:0] data;
    bit error;
    traffic_defaults();
    g_busy_pm = 0;
    g_orbit_period = 100;
    g_orbit_jitter = 0;
    g_active_pm = 1000;
    g_class = 1;
    power_on();
    check_reg(A_HOLDOFF);
    write_reg(A_HOLDOFF, 0);
    write_masks(50, 500);
    write_reg(a_emu_readout(0), 4095);
    write_reg(a_emu_cfg(0), emu_word(1, 64, 60));
    write_reg(a_emu_readout(1), 4095);
    write_reg(a_emu_cfg(1), emu_word(1, 64, 0));
    wait_rules_idle();
    start_running();
    traffic(300, "filling the emulators");
    check_reg(a_emu_state(0));
    check_reg(a_emu_state(1));
    if (m_occ[0] != 64) fail($sformatf("model emulator 0 holds %0d events, test expects 64", m_occ[0]));

    // Reset with full front-end buffers and keep the block unlocked for a while
    assert_core_reset(1);
    wait_cycles(80);
    reg_access(0, A_ID, 0, 0, data, error);
    reg_access(1, a_item_mask(0), 32'h0, 4'hF, data, error);
    release_core_reset(-1);
    check_reg(A_HOLDOFF);
    check_reg(A_STATUS);
    check_reg(a_emu_state(0));
    start_crossings();
    wait_crossings(20);
    check_reg(A_HOLDOFF);

    // Request the run with the hold-off pending, so nothing may be accepted
    write_masks(50, 500);
    write_reg(a_emu_readout(0), 4095);
    write_reg(a_emu_cfg(0), emu_word(1, 64, 60));
    write_reg(A_CTRL, 1);
    traffic(3000, "hold-off at its default");
    check_reg(A_HOLDOFF);
    check_reg(A_STATUS);
    if (m_accepts != 64) fail($sformatf("accepts during the hold-off, total %0d", m_accepts));

    // Shorten the hold-off
    write_reg(A_HOLDOFF, 700);
    check_reg(A_HOLDOFF);
    traffic(300, "shortened hold-off");
    check_reg(A_HOLDOFF);
    check_reg(A_STATUS);
    wait_running(1);
    $display("[%0t] running after the shortened hold-off, crossing %0d", $time, m_cross);
    traffic(300, "after the hold-off");
    check_reg(a_emu_state(0));
    check_reg(A_HOLDOFF);
    pause_block(0);
    read_dead_counters();
  endtask

  // Pause, configuration while paused, resume

  task automatic resume_with_pattern(input bit busy_at_resume);
    crossing_t c;
    int busy_line;
    int item;
    bit [31:0] status;
    busy_line = 0;
    for (int i = 0; i < BUSY_LINES; i++) if (!m_busy_mask[i]) busy_line = i;
    if (g_items_dirty) rebuild_item_lists();
    item = g_hp_items.size() > 0 ? g_hp_items[0] : 0;
    g_orbit_period = 0;
    g_hold_strobes++;
    write_reg(A_CTRL, 1);
    wait_crossings(4);
    for (int k = 0; k < 6; k++) begin
      c = empty_crossing();
      c.busy[busy_line] = 1;
      if (item < 256) c.beat0[item] = 1;
      else c.beat1[item - 256] = 1;
      g_queue.push_back(c);
    end
    c = empty_crossing();
    c.orbit = 1;
    c.busy[busy_line] = busy_at_resume;
    if (item < 256) c.beat0[item] = 1;
    else c.beat1[item - 256] = 1;
    g_queue.push_back(c);
    c.orbit = 0;
    c.busy = '0;
    g_queue.push_back(c);
    g_hold_strobes--;
    while (g_queue.size() > 0) @(negedge core_clk);
    wait_crossings(2);
    if (!m_running) fail("block did not resume at the orbit strobe");
    read_status(status);
    g_orbit_period = 80;
  endtask

  task automatic test_pause();
    bit [31:0] data;
    traffic_defaults();
    g_orbit_period = 80;
    g_orbit_jitter = 0;
    bring_up(EMULATOR_COUNT, 4, 32, 1, 8);
    clear_bunch_counts();
    traffic(1500, "before the pause");
    pause_block(1);

    // Read the counters, which are exact while paused
    for (int b = 0; b < 90; b++) check_reg(a_bunch_count(b));
    check_reg(a_bunch_count(BUNCHES - 1));
    read_dead_counters();
    read_live_registers();

    // Write and read back every register class
    write_reg(A_HOLDOFF, 12345);
    check_reg(A_HOLDOFF);
    write_reg(A_HOLDOFF, 0);
    check_reg(A_HOLDOFF);
    write_reg(A_CTRL, 0);
    check_reg(A_CTRL);
    write_masks(200, 200);
    for (int w = 0; w < 16; w++) begin
      check_reg(a_item_mask(w));
      check_reg(a_item_priority(w));
    end
    write_reg(A_BUSY_MASK_LO, $urandom);
    write_reg(A_BUSY_MASK_HI, $urandom & 32'hFFFF);
    check_reg(A_BUSY_MASK_LO);
    check_reg(A_BUSY_MASK_HI);
    write_emulators(EMULATOR_COUNT, 4, 40, 1, 9, 500);
    for (int e = 0; e < EMULATOR_COUNT; e++) begin
      check_reg(a_emu_cfg(e));
      check_reg(a_emu_readout(e));
    end
    write_rules(rule_word(1, 3, 6), rule_word(1, 40, 300), rule_word(0, 7, 9), rule_word(1, 900, 1024));
    write_reg(A_COMMAND, CLEAR_HIGH_WATER | CLEAR_DEAD);
    read_emulator_states();
    read_dead_counters();
    for (int b = 0; b < 8; b++) check_reg(a_bunch_count(b * 509 + 3));

    // Resume with busy and hits that differ from the crossing before
    resume_with_pattern(0);
    traffic(400, "after resume, busy released at resume");
    pause_block(1);
    resume_with_pattern(1);
    traffic(800, "after resume, busy raised at resume");
    read_live_registers();
    pause_block(0);
    for (int b = 0; b < 80; b++) check_reg(a_bunch_count(b));
    read_dead_counters();

    // Clear the per-bunch counts while paused, so that every later read of them is exact
    clear_bunch_counts();
    pause_behind_accepts(1, 1);
    pause_behind_accepts(2, 0);
  endtask

  // Let the last one or two decided crossings before a pause be accepted, with no accept
  // in the ring before them. Their after-veto beats and per-bunch write-backs fall after
  // the pause takes effect, while the ring alone keeps the units clocked.
  task automatic pause_behind_accepts(input int accepts, input bit resume_quiet);
    crossing_t c;
    int high_zero [$];
    int high_one [$];
    int bunches [2];
    longint last_first;
    bit [511:0] expected;
    bit [255:0] beat_zero;
    bit [255:0] beat_one;
    bit [1:0] seen_accept;
    longint quiet_before;
    longint ring_start;
    string noun;
    if (g_items_dirty) rebuild_item_lists();
    foreach (g_hp_items[i]) begin
      if (g_hp_items[i] < 256) high_zero.push_back(g_hp_items[i]);
      else high_one.push_back(g_hp_items[i]);
    end
    if (high_zero.size() < 3 || high_one.size() < 3) begin
      schedule_error("pause test needs three high-priority items in each beat");
      return;
    end
    noun = (accepts > 1) ? "crossings" : "crossing";
    $display("[%0t] pause behind %0d accepted %s", $time, accepts, noun);

    // Run quietly from a stopped ring, so that no accept lies in it. A run that the
    // previous call resumed is already quiet.
    if (!m_running) begin
      g_quiet_depth++;
      g_quiet = 1;
      wait_rules_idle();
      g_orbit_period = 80;
      start_running();
    end
    if (!g_quiet || m_zero_run < RING) schedule_error("an accept lies in the ring before the pause");

    // Request the pause, then send the accepts as the last crossings before the next bunch 0
    g_orbit_period = 0;
    write_reg(A_CTRL, 0);
    clear_marks();
    g_queue.push_back(empty_crossing());
    g_queue.push_back(empty_crossing());
    for (int a = 0; a < accepts; a++) begin
      c = empty_crossing();
      c.beat0[high_zero[a]] = 1;
      c.beat1[high_one[a] - 256] = 1;
      c.mark = a;
      g_queue.push_back(c);
    end
    expected = '0;
    expected[high_zero[accepts - 1]] = 1;
    expected[high_one[accepts - 1]] = 1;
    c = empty_crossing();
    c.orbit = 1;
    c.beat0[high_zero[2]] = 1;
    c.beat1[high_one[2] - 256] = 1;
    c.mark = accepts;
    g_queue.push_back(c);
    c.orbit = 0;
    g_queue.push_back(c);
    g_queue.push_back(c);

    // Follow the model to the last decided crossing and watch the pins from the next one
    bunches[0] = -1;
    bunches[1] = -1;
    last_first = -1;
    while (m_mark_record[accepts] < 0) begin
      @(negedge core_clk);
      #1;
      for (int a = 0; a < accepts; a++)
        if (m_mark_record[a] >= 0 && bunches[a] < 0) begin
          bunches[a] = m_bunch;
          if (a == accepts - 1) last_first = m_bunch_beat1_cycle[m_bunch] - 1;
        end
    end
    for (int a = 0; a < accepts; a++)
      if (m_hist[m_mark_record[a]][0] != 1 || m_hist[m_mark_record[a]][12] != 0)
        schedule_error($sformatf("crossing %0d before the pause was not accepted (record %h)", m_mark_cross[a], m_hist[m_mark_record[a]]));
    if (m_running || m_hist[m_mark_record[accepts]][12] != 1)
      schedule_error("the pause did not take effect at the orbit strobe");
    w_accept_from = last_first + 6;
    w_after_veto_from = last_first + 8;
    w_quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
    quiet_before = w_quiet_cycles;
    g_quiet_depth--;
    if (g_quiet_depth == 0) g_quiet = 0;

    // Take the after-veto beats of the last accepted crossing
    while (cycle < last_first + 6) begin
      @(negedge core_clk);
      #1;
    end
    beat_zero = after_veto_data;
    seen_accept[0] = after_veto_accept;
    @(negedge core_clk);
    #1;
    beat_one = after_veto_data;
    seen_accept[1] = after_veto_accept;
    if ({beat_one, beat_zero} != expected || seen_accept != 2'b11)
      fail($sformatf("crossing %0d after-veto word %h %h with accept %b%b, expected %h %h with 11",
                     m_mark_cross[accepts - 1], beat_one, beat_zero, seen_accept[1], seen_accept[0],
                     expected[511:256], expected[255:0]));
    else
      $display("[%0t] pause: crossing %0d (bunch %0d) left items %0d and %0d on the after-veto pins after the pause took effect",
               $time, m_mark_cross[accepts - 1], bunches[accepts - 1], high_zero[accepts - 1], high_one[accepts - 1]);

    // Stay paused until the ring has stopped and the unit clocks are off
    ring_start = m_cross;
    wait_rules_idle();
    $display("[%0t] pause: ring stopped %0d crossings after the pause", $time, m_cross - ring_start);
    wait_crossings(64);
    for (int a = 0; a < accepts; a++) check_reg(a_bunch_count(bunches[a]));
    check_reg(A_STATUS);
    for (int r = 0; r < RULES; r++) check_reg(a_rule_count(r));
    $display("[%0t] pause: accept and after-veto pins at 0 in %0d cycles, bunch counts read",
             $time, w_quiet_cycles - quiet_before);

    // Resume, and see the first crossings come out clean
    w_quiet_to = cycle;
    g_orbit_period = 80;
    if (resume_quiet) begin
      g_quiet_depth++;
      g_quiet = 1;
    end
    start_running();
    if (resume_quiet) wait_crossings(20);
    else traffic(100, "after the resume");
  endtask

  // Per-bunch counters over full orbits

  task automatic read_bunch_ahead(input int ahead);
    int target;
    target = (m_bunch + ahead) % BUNCHES;
    check_reg(a_bunch_count(target));
  endtask

  task automatic test_bunch();
    traffic_defaults();
    g_active_pm = 500;
    g_orbit_period = 60;
    bring_up(EMULATOR_COUNT, 8, 48, 1, 10);
    pause_block(0);
    clear_bunch_counts();
    for (int b = 0; b < 20; b++) check_reg(a_bunch_count(rand_below(BUNCHES)));
    start_running();
    traffic(600, "short orbits");
    for (int period = 1; period <= 3; period++) begin
      g_orbit_period = period;
      g_orbit_jitter = 0;
      traffic(60, $sformatf("orbits of %0d crossings", period));
    end
    g_orbit_period = 8;
    traffic(40, "orbits of 8 crossings");
    pause_block(0);
    for (int b = 0; b < 9; b++) check_reg(a_bunch_count(b));

    // Resume into a strobe in every crossing, so bunch 0 follows a paused bunch 0 and then
    // a running one, then pause and resume on orbits of two
    g_orbit_period = 1;
    start_running();
    traffic(30, "resumed with a strobe in every crossing");
    g_orbit_period = 2;
    traffic(30, "orbits of 2 crossings");
    pause_block(0);
    for (int b = 0; b < 3; b++) check_reg(a_bunch_count(b));
    start_running();
    g_orbit_period = 1;
    traffic(30, "orbits of 1 crossing after a resume");
    pause_block(0);
    for (int b = 0; b < 3; b++) check_reg(a_bunch_count(b));
    g_orbit_period = 8;
    start_running();
    g_orbit_period = 0;
    for (int k = 0; k < 30; k++) begin
      read_bunch_ahead(k % 4);
      check_reg(a_bunch_count(BUNCHES - 1));
      check_reg(a_bunch_count(0));
    end
    $display("[%0t] waiting for the end of the orbit", $time);
    while (m_bunch < BUNCHES - 20) wait_crossings(1);
    for (int k = 0; k < 12; k++) read_bunch_ahead(1);
    $display("[%0t] clear during traffic", $time);
    clear_bunch_counts();
    for (int k = 0; k < 60; k++) read_bunch_ahead(k % 5);
    traffic(1000, "after the clear");

    // Send an early orbit strobe
    begin
      crossing_t c;
      while (m_bunch < 1200 || m_bunch > 1300) wait_crossings(1);
      random_crossing(c);
      c.orbit = 1;
      g_queue.push_back(c);
    end
    traffic(700, "after an early strobe");
    for (int k = 0; k < 30; k++) read_bunch_ahead(k % 3);
    pause_block(0);
    for (int b = 0; b < 60; b++) check_reg(a_bunch_count(b));
    for (int b = BUNCHES - 30; b < BUNCHES; b++) check_reg(a_bunch_count(b));
    for (int k = 0; k < 150; k++) check_reg(a_bunch_count(rand_below(BUNCHES)));
    read_dead_counters();
  endtask

  // History ring

  // Read back the record of a marked crossing. An APB read takes about sixteen crossings,
  // so a test must read its records before the ring comes round to them again.
  task automatic check_marked_record(input int mark, input bit vetoed_ok);
    int index;
    index = m_mark_record[mark];
    if (index < 0 || m_hist_x[index] != m_mark_cross[mark]) begin
      schedule_error($sformatf("record of marked crossing %0d was overwritten before its read", mark));
      return;
    end
    if (!vetoed_ok && m_hist[index][7:1] != 0)
      schedule_error($sformatf("marked crossing %0d was vetoed (record %h), so its after-veto word shows no items", mark, m_hist[index]));
    check_reg(a_history(index));
    if (m_hist_x[index] != m_mark_cross[mark])
      schedule_error($sformatf("record of marked crossing %0d was overwritten during its read", mark));
  endtask

  task automatic clear_marks();
    for (int k = 0; k < MARKS; k++) m_mark_record[k] = -1;
  endtask

  // Wait under quiet traffic until every rule count is 0 and every emulator is empty
  task automatic wait_vetoes_clear();
    int guard;
    bit clear;
    guard = 0;
    clear = 0;
    while (!clear) begin
      clear = emulators_empty();
      for (int r = 0; r < RULES; r++) if (m_count[r] != 0) clear = 0;
      if (!clear) begin
        wait_crossings(1);
        guard++;
        if (guard > 4 * RING) begin
          schedule_error("rule counts and emulators did not empty under quiet traffic");
          return;
        end
      end
    end
  endtask

  // Sixteen neighbouring items a crossing, every item once, then each record read back.
  // The crossings are spaced past the longest emulator readout, so none is vetoed and the
  // after-veto word shows every present item at the pins as well.
  task automatic item_class_pass(input string label, input bit [31:0] priority_word, input bit [31:0] mask_word);
    crossing_t c;
    int spacing;
    $display("[%0t] item classes: %s", $time, label);
    for (int w = 0; w < 16; w++) begin
      write_reg(a_item_priority(w), priority_word);
      write_reg(a_item_mask(w), mask_word);
    end
    g_quiet_depth++;
    g_quiet = 1;
    wait_vetoes_clear();
    spacing = 2;
    for (int e = 0; e < EMULATOR_COUNT; e++)
      if (m_emu_en[e] && m_emu_readout[e] + 2 > spacing) spacing = m_emu_readout[e] + 2;
    clear_marks();
    for (int n = 0; n < 32; n++) begin
      c = empty_crossing();
      if (n < 16) c.beat0[n*16 +: 16] = 16'hFFFF;
      else c.beat1[(n-16)*16 +: 16] = 16'hFFFF;
      c.mark = n;
      g_queue.push_back(c);
      for (int k = 1; k < spacing; k++) g_queue.push_back(empty_crossing());
    end
    while (g_queue.size() > 0) @(negedge core_clk);
    wait_crossings(2);
    for (int n = 0; n < 32; n++) check_marked_record(n, 0);
    g_quiet_depth--;
    if (g_quiet_depth == 0) g_quiet = 0;
  endtask

  task automatic test_history();
    crossing_t c;
    traffic_defaults();
    g_orbit_period = 50;
    bring_up(6, 2, 6, 3, 12);
    check_reg(A_RING_POINTER);
    for (int i = 0; i < 16; i++) check_reg(a_history(rand_below(RING)));

    // Send a known sequence of high, low and both priorities, busy and empty crossings,
    // in three rounds that are each read back before the ring overwrites them
    if (g_items_dirty) rebuild_item_lists();
    for (int round = 0; round < 3; round++) begin
      clear_marks();
      for (int k = 0; k < 40; k++) begin
        int n;
        int item;
        n = round * 40 + k;
        c = empty_crossing();
        if (n % 3 != 2 && g_hp_items.size() > 0) begin
          item = g_hp_items[n % g_hp_items.size()];
          if (item < 256) c.beat0[item] = 1; else c.beat1[item - 256] = 1;
        end
        if (n % 2 == 0 && g_lp_items.size() > 0) begin
          item = g_lp_items[(n * 7) % g_lp_items.size()];
          if (item < 256) c.beat0[item] = 1; else c.beat1[item - 256] = 1;
        end
        if (n % 11 == 5) c.busy = '1;
        c.mark = k;
        g_queue.push_back(c);
      end
      while (g_queue.size() > 0) @(negedge core_clk);
      wait_crossings(2);
      check_reg(A_RING_POINTER);
      for (int k = 0; k < 40; k++) check_marked_record(k, 1);
    end
    item_class_pass("every item high priority", 32'hFFFF_FFFF, 32'h0);
    item_class_pass("every item low priority", 32'h0, 32'h0);
    item_class_pass("every item masked", 32'h0, 32'hFFFF_FFFF);
    write_masks(150, 150);
    for (int i = 0; i < 250; i++) begin
      check_reg(a_history((m_ptr - 200 + i * 3 + RING) % RING));
      if (i % 100 == 99) $display("[%0t] history: %0d records read", $time, i + 1);
    end
    pause_block(0);
    wait_rules_idle();
    check_reg(A_RING_POINTER);
    for (int i = 0; i < 64; i++) check_reg(a_history((m_ptr + i * 16) % RING));
    read_live_registers();
  endtask

  // APB: register classes and refused transfers

  task automatic expect_refused(input bit write, input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb);
    bit [31:0] rdata;
    bit error;
    reg_access(write, addr, data, strb, rdata, error);
    if (!error) fail($sformatf("%s %h strobe %h data %h was not refused", write ? "write" : "read", addr, strb, data));
  endtask

  task automatic test_apb();
    bit [31:0] rdata;
    bit error;
    bit [15:0] unmapped [$];
    traffic_defaults();
    g_orbit_period = 70;
    bring_up(EMULATOR_COUNT, 4, 48, 1, 10);
    clear_bunch_counts();
    traffic(300, "background");

    // Read every readable register once
    check_reg(A_ID);
    check_reg(A_INFO);
    check_reg(A_COMMAND);
    check_reg(A_CTRL);
    read_live_registers();
    check_reg(A_BUSY_MASK_LO);
    check_reg(A_BUSY_MASK_HI);
    for (int r = 0; r < RULES; r++) check_reg(a_rule_cfg(r));
    for (int e = 0; e < EMULATOR_COUNT; e++) begin
      check_reg(a_emu_cfg(e));
      check_reg(a_emu_readout(e));
      check_reg(a_emu_state(e));
    end
    for (int w = 0; w < 16; w++) begin
      check_reg(a_item_mask(w));
      check_reg(a_item_priority(w));
    end
    read_dead_counters();
    for (int i = 0; i < 8; i++) check_reg(a_history(rand_below(RING)));
    for (int i = 0; i < 8; i++) check_reg(a_bunch_count(rand_below(BUNCHES)));
    check_reg(a_bunch_count(BUNCHES - 1));

    // Write every configuration bit both ways and read it back while paused
    pause_block(1);
    for (int w = 0; w < 16; w++) begin
      write_reg(a_item_mask(w), 32'hFFFF_FFFF);
      write_reg(a_item_priority(w), 32'h0);
      check_reg(a_item_mask(w));
      check_reg(a_item_priority(w));
      write_reg(a_item_mask(w), 32'h0);
      write_reg(a_item_priority(w), 32'hFFFF_FFFF);
      check_reg(a_item_mask(w));
      check_reg(a_item_priority(w));
    end
    for (int k = 0; k < 2; k++) begin
      write_reg(A_BUSY_MASK_LO, k ? 32'h0 : 32'hFFFF_FFFF);
      write_reg(A_BUSY_MASK_HI, k ? 32'h0 : 32'h0000_FFFF);
      check_reg(A_BUSY_MASK_LO);
      check_reg(A_BUSY_MASK_HI);
    end
    for (int e = 0; e < EMULATOR_COUNT; e++) begin
      write_reg(a_emu_cfg(e), emu_word(1, 64, 64));
      write_reg(a_emu_readout(e), 12'h800);
      check_reg(a_emu_cfg(e));
      check_reg(a_emu_readout(e));
      write_reg(a_emu_cfg(e), emu_word(0, 63, 63));
      write_reg(a_emu_readout(e), 12'h7FF);
      check_reg(a_emu_cfg(e));
      check_reg(a_emu_readout(e));
    end
    for (int r = 0; r < RULES; r++) begin
      write_reg(a_rule_cfg(r), rule_word(1, 1023, 1024));
      check_reg(a_rule_cfg(r));
      write_reg(a_rule_cfg(r), rule_word(0, 0, 1023));
      check_reg(a_rule_cfg(r));
    end
    write_masks(150, 150);
    write_reg(A_BUSY_MASK_LO, $urandom & $urandom);
    write_emulators(EMULATOR_COUNT, 4, 48, 1, 10, 300);
    write_rules(rule_word(1, 2, 3), rule_word(1, 20, 64), rule_word(1, 150, 1024), rule_word(0, 0, 1));
    start_running();

    // Write masks while running
    for (int w = 0; w < 16; w += 5) begin
      write_reg(a_item_mask(w), $urandom & $urandom);
      check_reg(a_item_mask(w));
    end
    write_reg(A_BUSY_MASK_LO, $urandom);
    check_reg(A_BUSY_MASK_LO);
    traffic(200, "after running writes");

    // Try unmapped and misaligned addresses
    unmapped = '{16'h0030, 16'h003C, 16'h0070, 16'h007C, 16'h009C, 16'h00FC, 16'h01C0,
                 16'h03FC, 16'h0400 + 16'(16 * EMULATOR_COUNT), 16'h0400 + 16'(16 * EMULATOR_COUNT) + 8,
                 16'h0700, 16'h07FC, 16'h0880, 16'h0C00, 16'h0FFC, 16'h2000, 16'h3FFC,
                 16'h4000 + 16'(4 * BUNCHES), 16'h7FFC, 16'h8000, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_refused(0, unmapped[i], 0, 0);
      expect_refused(1, unmapped[i], 32'h1, 4'hF);
    end
    for (int k = 1; k < 4; k++) begin
      expect_refused(0, A_ID + 16'(k), 0, 0);
      expect_refused(0, a_item_mask(3) + 16'(k), 0, 0);
      expect_refused(1, a_item_mask(3) + 16'(k), 32'h0, 4'hF);
      expect_refused(1, A_CTRL + 16'(k), 32'h1, 4'hF);
    end

    // Try partial strobes
    expect_refused(1, a_item_mask(2), 32'h0, 4'b0111);
    expect_refused(1, a_item_mask(2), 32'h0, 4'b0001);
    expect_refused(1, a_item_mask(2), 32'h0, 4'b1000);
    expect_refused(1, a_item_mask(2), 32'h0, 4'b0000);
    expect_refused(1, A_BUSY_MASK_LO, 32'h0, 4'b1110);
    expect_refused(1, A_CTRL, 32'h0, 4'b0001);
    check_reg(a_item_mask(2));
    check_reg(A_CTRL);

    // Write read-only registers
    expect_refused(1, A_ID, 32'h0, 4'hF);
    expect_refused(1, A_STATUS, 32'hFF, 4'hF);
    expect_refused(1, A_INFO, 32'h0, 4'hF);
    expect_refused(1, A_BUNCH_NOW, 32'h0, 4'hF);
    expect_refused(1, A_EVENT_NOW, 32'h0, 4'hF);
    expect_refused(1, A_RING_POINTER, 32'h0, 4'hF);
    expect_refused(1, a_rule_count(1), 32'h0, 4'hF);
    expect_refused(1, A_BUSY_STATE_LO, 32'h0, 4'hF);
    expect_refused(1, A_BUSY_STATE_HI, 32'h0, 4'hF);
    expect_refused(1, a_cause_dead(2), 32'h0, 4'hF);
    expect_refused(1, a_busy_dead(47), 32'h0, 4'hF);
    expect_refused(1, a_emu_state(5), 32'h0, 4'hF);
    expect_refused(1, a_emu_dead(EMULATOR_COUNT - 1), 32'h0, 4'hF);
    expect_refused(1, a_history(17), 32'h0, 4'hF);
    expect_refused(1, a_bunch_count(100), 32'h0, 4'hF);
    check_reg(a_cause_dead(2));
    check_reg(A_ID);

    // Write fields out of range, and rules while running
    expect_refused(1, a_emu_cfg(0), emu_word(1, 0, 0), 4'hF);
    expect_refused(1, a_emu_cfg(0), emu_word(1, 65, 0), 4'hF);
    expect_refused(1, a_emu_cfg(0), emu_word(1, 127, 0), 4'hF);
    expect_refused(1, a_emu_cfg(0), emu_word(1, 8, 65), 4'hF);
    expect_refused(1, a_emu_cfg(0), emu_word(1, 8, 127), 4'hF);
    expect_refused(1, a_emu_readout(0), 32'h0, 4'hF);
    expect_refused(1, a_rule_cfg(0), rule_word(1, 1, 0), 4'hF);
    expect_refused(1, a_rule_cfg(0), rule_word(1, 1, 1025), 4'hF);
    expect_refused(1, a_rule_cfg(0), rule_word(1, 1, 2047), 4'hF);
    expect_refused(1, a_rule_cfg(1), rule_word(1, 1, 10), 4'hF);
    check_reg(a_emu_cfg(0));
    check_reg(a_emu_readout(0));
    for (int r = 0; r < RULES; r++) check_reg(a_rule_cfg(r));

    // Refuse each kind of transfer right after a read that returned data. The core's
    // last answer is then still held, and it must not reach PRDATA with PSLVERR.
    $display("[%0t] refused transfers after reads with data", $time);
    for (int k = 0; k < 13; k++) begin
      check_reg(k % 2 ? A_INFO : A_ID);
      case (k)
        0: expect_refused(0, A_ID + 16'd1, 0, 0);
        1: expect_refused(0, a_item_mask(6) + 16'd2, 0, 0);
        2: expect_refused(1, A_CTRL + 16'd3, 32'h1, 4'hF);
        3: expect_refused(1, a_item_mask(5), 32'h0, 4'b0111);
        4: expect_refused(1, a_item_mask(5), 32'h0, 4'b0000);
        5: expect_refused(0, 16'h0030, 0, 0);
        6: expect_refused(1, 16'h0030, 32'h1, 4'hF);
        7: expect_refused(1, A_STATUS, 32'h1, 4'hF);
        8: expect_refused(1, a_emu_cfg(1), emu_word(1, 65, 0), 4'hF);
        9: expect_refused(0, a_emu_state(EMULATOR_COUNT), 0, 0);
        10: expect_refused(1, a_emu_cfg(EMULATOR_COUNT), emu_word(1, 8, 0), 4'hF);
        11: expect_refused(0, a_bunch_count(BUNCHES), 0, 0);
        default: expect_refused(1, a_rule_cfg(2), rule_word(1, 4, 8), 4'hF);
      endcase
    end
    check_reg(a_emu_cfg(1));
    check_reg(a_rule_cfg(2));

    // Try random addresses
    for (int k = 0; k < 100; k++) begin
      bit [15:0] addr;
      addr = 16'($urandom);
      if (k % 3 == 0) addr[1:0] = 0;
      if (k % 5 == 0) addr[15:12] = 4'h0;
      reg_access(0, addr, 0, 0, rdata, error);
    end
    for (int k = 0; k < 60; k++) begin
      bit [15:0] addr;
      reg_kind_t kind;
      int index;
      addr = 16'($urandom);
      kind = decode(addr, index);
      if (!writable(kind)) reg_access(1, addr, $urandom, 4'hF, rdata, error);
    end

    // Write the field limits while paused, and bits outside the fields
    pause_block(1);
    write_reg(a_emu_cfg(0), emu_word(1, 64, 64));
    write_reg(a_emu_readout(0), 4095);
    write_reg(a_emu_cfg(1), emu_word(1, 1, 0));
    write_reg(a_emu_readout(1), 1);
    write_reg(a_rule_cfg(0), rule_word(1, 1023, 1024));
    write_reg(a_rule_cfg(1), rule_word(1, 0, 1));
    write_reg(A_HOLDOFF, 18'h3FFFF);
    check_reg(a_emu_cfg(0));
    check_reg(a_emu_readout(0));
    check_reg(a_emu_cfg(1));
    check_reg(a_rule_cfg(0));
    check_reg(a_rule_cfg(1));
    check_reg(A_HOLDOFF);
    write_reg(A_HOLDOFF, 0);
    reg_access(1, a_item_priority(1), 32'hA5A5_0F0F, 4'hF, rdata, error);
    reg_access(1, a_emu_cfg(7), 32'h7F00_0085 | emu_word(1, 5, 2), 4'hF, rdata, error);
    check_reg(a_emu_cfg(7));
    reg_access(1, A_BUSY_MASK_HI, 32'hFFFF_FFFF, 4'hF, rdata, error);
    check_reg(A_BUSY_MASK_HI);
    reg_access(1, A_CTRL, 32'h0000_0002, 4'hF, rdata, error);
    check_reg(A_CTRL);
    write_reg(A_COMMAND, 0);
    check_reg(A_COMMAND);
    start_running();
    traffic(400, "after limit writes");

    // Expect every transfer refused while the core is in reset
    assert_core_reset(1);
    wait_cycles(20);
    expect_refused(0, A_ID, 0, 0);
    expect_refused(0, A_INFO, 0, 0);
    expect_refused(0, A_STATUS, 0, 0);
    expect_refused(1, a_item_mask(0), 32'h0, 4'hF);
    expect_refused(1, A_CTRL, 32'h1, 4'hF);
    expect_refused(0, a_bunch_count(3), 0, 0);
    release_core_reset(8);
    check_reg(A_ID);
    check_reg(a_item_mask(0));
    check_reg(A_CTRL);
    $display("[%0t] APB: %0d transfers, %0d refused, longest %0d cycles", $time, apb_transfers, apb_errors_seen, apb_longest);
  endtask

  // Each reset alone in traffic

  // Transfer with the core reset asserted a given time after PSEL, unless the transfer has ended by then
  task automatic transfer_across_core_reset(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                                            input real offset_ns, input real low_ns,
                                            output bit [31:0] rdata, output bit error, output bit hit);
    longint xb;
    longint xe;
    realtime begin_time;
    bit done;
    done = 0;
    hit = 0;
    fork
      begin
        apb_transfer(write, addr, wdata, write ? 4'hF : 4'h0, rdata, error, xb, xe, begin_time);
        done = 1;
      end
      begin
        @(negedge apb_pclk);
        #(offset_ns);
        if (!done) begin
          hit = 1;
          request_core_reset(0, 0);
          #(low_ns);
          core_rst_n = 1;
          core_release_time = $realtime;
        end
      end
    join
  endtask

  // Reset the core at every offset of a read. A read that completes must return the
  // register, whatever the reset did to the core's answer fields meanwhile.
  task automatic core_resets_across_reads();
    bit [31:0] rdata;
    bit [31:0] expected;
    bit error;
    bit hit;
    real length;
    real offset;
    int offsets;
    int refused;
    int answered;
    int k;
    $display("[%0t] core reset at every offset of a read", $time);

    // Time an undisturbed read from PSEL to its end
    begin
      longint xb;
      longint xe;
      realtime begin_time;
      repeat (12) @(negedge apb_pclk);
      apb_transfer(0, A_ID, 32'h0, 4'h0, rdata, error, xb, xe, begin_time);
      length = $realtime - begin_time;
    end

    // Alternate the block ID with a mask word written just before, so that the reads
    // meet both toggle phases and no stale answer passes for the right one
    offset = 0.0;
    offsets = 0;
    refused = 0;
    answered = 0;
    k = 0;
    while (offset < length + 40.0) begin
      bit [15:0] addr;
      if (k % 2 == 1) begin
        expected = $urandom;
        if (expected == 32'hFFFF_FFFF || expected == 32'h0) expected = 32'h5A5A_0F0F;
        write_reg(a_item_mask(3), expected);
        addr = a_item_mask(3);
      end else begin
        expected = BLOCK_ID;
        addr = A_ID;
      end
      transfer_across_core_reset(0, addr, 32'h0, offset, period_ns * (0.5 + ($urandom % 50) / 10.0), rdata, error, hit);
      if (error === 1'b1) begin
        refused++;
        if (rdata !== 32'h0)
          fail($sformatf("read %h with a core reset %0.1f ns after PSEL: PSLVERR with PRDATA %h", addr, offset, rdata));
      end else if (error === 1'b0) begin
        answered++;
        if (rdata !== expected)
          fail($sformatf("read %h with a core reset %0.1f ns after PSEL: completed with %h, expected %h or PSLVERR",
                         addr, offset, rdata, expected));
      end else begin
        fail($sformatf("read %h with a core reset %0.1f ns after PSEL: PSLVERR unknown", addr, offset));
      end
      if (hit) begin
        bit first_error;
        offsets++;
        access_after_core_reset(first_error);
        wait_core_window();
      end
      if (k % 24 == 23)
        $display("[%0t] core reset at %0.1f of %0.1f ns: %0d ended with PSLVERR, %0d with the value", $time,
                 offset, length, refused, answered);
      offset = offset + 2.0 + ($urandom % 31) / 10.0;
      k++;
    end
    $display("[%0t] core resets across reads: %0d resets from PSEL to %0.1f ns, %0d reads ended with PSLVERR, %0d with the value",
             $time, offsets, length, refused, answered);
  endtask

  // Reset the core at every offset of a mask write. The reset clears the configuration,
  // so a write that it meets must leave the word at its reset value whether the write
  // ended with PSLVERR or completed. Any other value is the write carried out after the
  // reset. A write that ends before the reset must hold until a later reset clears it.
  task automatic core_resets_across_writes();
    bit [31:0] rdata;
    bit [31:0] value;
    bit error;
    bit hit;
    real length;
    real offset;
    real low;
    int offsets;
    int refused;
    int completed;
    int k;
    $display("[%0t] core reset at every offset of a mask write", $time);

    // Time an undisturbed write of the reset value
    begin
      longint xb;
      longint xe;
      realtime begin_time;
      wait_core_window();
      apb_transfer(1, a_item_mask(0), MASK_RESET, 4'hF, rdata, error, xb, xe, begin_time);
      length = $realtime - begin_time;
      if (error !== 1'b0) fail("mask write refused before the core resets");
    end

    offset = 0.0;
    offsets = 0;
    refused = 0;
    completed = 0;
    k = 0;
    while (offset < length + 40.0) begin
      int word;
      longint xb;
      longint xe;
      realtime begin_time;
      string outcome;
      word = k % 16;
      value = $urandom;
      if (value == MASK_RESET) value = 32'h3C3C_A5A5;

      // Send a read first in every other write, so the writes meet both toggle phases
      if (k % 2 == 1) begin
        apb_transfer(0, A_ID, 32'h0, 4'h0, rdata, error, xb, xe, begin_time);
        if (error !== 1'b0) fail("read of the block ID refused between the core resets");
      end

      // Alternate resets shorter than two core cycles with longer ones
      if (k % 4 < 2) low = 8.0 + 3.0 * ((k / 4) % 6);
      else low = period_ns * (0.5 + ($urandom % 50) / 10.0);
      transfer_across_core_reset(1, a_item_mask(word), value, offset, low, rdata, error, hit);
      if (error !== 1'b0 && error !== 1'b1) begin
        fail($sformatf("write of ITEM_MASK[%0d] with a core reset %0.1f ns after PSEL: PSLVERR unknown", word, offset));
      end else if (!hit && error) begin
        fail($sformatf("write of ITEM_MASK[%0d] refused with no core reset", word));
      end else if (error && rdata !== 32'h0) begin
        fail($sformatf("write of ITEM_MASK[%0d] with a core reset %0.1f ns after PSEL: PSLVERR with PRDATA %h",
                       word, offset, rdata));
      end
      if (hit && error) refused++;
      if (hit && !error) completed++;
      if (!hit) outcome = "reset after the write";
      else if (error) outcome = "write refused";
      else outcome = "write completed";

      // Read a write that ended first back, then reset the core behind it
      if (!hit) begin
        apb_transfer(0, a_item_mask(word), 32'h0, 4'h0, rdata, error, xb, xe, begin_time);
        if (error !== 1'b0)
          fail($sformatf("read of ITEM_MASK[%0d] refused after a completed write", word));
        else if (rdata !== value)
          fail($sformatf("ITEM_MASK[%0d] %h after a completed write of %h", word, rdata, value));
        request_core_reset(0, 0);
        #(low);
        core_rst_n = 1;
        core_release_time = $realtime;
      end
      offsets++;

      // Read the word in the first cycle after the reset, which may be refused
      apb_transfer(0, a_item_mask(word), 32'h0, 4'h0, rdata, error, xb, xe, begin_time);
      if (error === 1'b1 && rdata !== 32'h0)
        fail($sformatf("read of ITEM_MASK[%0d] in the first cycle after the core reset: PSLVERR with PRDATA %h", word, rdata));
      else if (error === 1'b0 && rdata !== MASK_RESET)
        fail($sformatf("ITEM_MASK[%0d] %h in the first cycle after a core reset %0.1f ns after PSEL of a write of %h, expected %h",
                       word, rdata, offset, value, MASK_RESET));

      // Read it again once the core takes transfers
      wait_core_window();
      apb_transfer(0, a_item_mask(word), 32'h0, 4'h0, rdata, error, xb, xe, begin_time);
      if (error !== 1'b0)
        fail($sformatf("read of ITEM_MASK[%0d] refused %0d APB cycles after the core reset", word, CORE_WINDOW_CYCLES));
      else if (rdata !== MASK_RESET)
        fail($sformatf("ITEM_MASK[%0d] %h after a core reset %0.1f ns after PSEL of a write of %h (%s), expected %h",
                       word, rdata, offset, value, outcome, MASK_RESET));

      if (k % 24 == 23)
        $display("[%0t] core reset at %0.1f of %0.1f ns: %0d writes ended with PSLVERR, %0d completed", $time,
                 offset, length, refused, completed);
      offset = offset + 1.5 + ($urandom % 21) / 10.0;
      k++;
    end
    $display("[%0t] core resets across writes: %0d resets up to %0.1f ns after PSEL, %0d writes ended with PSLVERR, %0d completed",
             $time, offsets, length + 40.0, refused, completed);
  endtask

  // Write with the APB reset asserted a given time after PSEL, unless the write has ended by then
  task automatic write_across_apb_reset(input bit [15:0] addr, input bit [31:0] data, input real offset_ns,
                                        input int low_cycles, output bit completed, output bit error, output bit hit);
    bit stop;
    stop = 0;
    completed = 0;
    error = 0;
    hit = 0;
    fork
      begin
        int cycles;
        @(negedge apb_pclk);
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = 1;
        apb_paddr = addr;
        apb_pwdata = data;
        apb_pstrb = 4'hF;
        cycles = 1;
        while (!completed && !stop && cycles < 64) begin
          @(negedge apb_pclk);
          if (!stop) begin
            apb_penable = 1;
            #1;
            cycles++;
            if (apb_pready === 1'b1) begin
              completed = 1;
              error = apb_pslverr;
            end
          end
        end
        if (completed) begin
          @(posedge apb_pclk);
          #1;
          apb_psel = 0;
          apb_penable = 0;
          apb_pwrite = 0;
        end else if (!stop) begin
          fail($sformatf("APB %h: no PREADY within %0d cycles", addr, cycles));
        end
        apb_transfers++;
      end
      begin
        @(negedge apb_pclk);
        #(offset_ns);
        if (!completed) begin
          hit = 1;
          apb_presetn = 0;
          stop = 1;
          #1;
          apb_psel = 0;
          apb_penable = 0;
          apb_pwrite = 0;
          repeat (low_cycles) @(negedge apb_pclk);
          #3;
          apb_presetn = 1;
        end
      end
    join
  endtask

  // Reset the APB side at every offset of a mask write. The word must hold the old or the
  // new value as a whole, and no other register may change.
  task automatic apb_resets_across_writes();
    bit [31:0] rdata;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit error;
    bit completed;
    bit hit;
    real length;
    real offset;
    int offsets;
    int kept;
    int taken;
    int k;
    $display("[%0t] APB reset at every offset of a mask write", $time);

    // Time an undisturbed write of the value already held
    begin
      longint xb;
      longint xe;
      realtime begin_time;
      apb_transfer(1, a_item_mask(0), m_mask[31:0], 4'hF, rdata, error, xb, xe, begin_time);
      length = $realtime - begin_time;
    end

    offset = 0.0;
    offsets = 0;
    kept = 0;
    taken = 0;
    k = 0;
    while (offset < length + 40.0) begin
      int word;
      longint xb;
      longint xe;
      realtime begin_time;
      word = k % 16;
      old_value = m_mask[32 * word +: 32];
      new_value = old_value ^ ($urandom | 32'h0000_0100);
      write_across_apb_reset(a_item_mask(word), new_value, offset, 1 + rand_below(4), completed, error, hit);

      // Read the word back in the first cycle after the reset
      apb_transfer(0, a_item_mask(word), 32'h0, 4'h0, rdata, error, xb, xe, begin_time);
      if (error !== 1'b0) begin
        fail($sformatf("read of ITEM_MASK[%0d] refused after the APB reset", word));
      end else if (rdata == new_value) begin
        taken++;
        m_mask[32 * word +: 32] = new_value;
        g_items_dirty = 1;
      end else if (rdata == old_value && !completed) begin
        kept++;
      end else begin
        fail($sformatf("ITEM_MASK[%0d] %h after a write of %h over %h with the APB reset %0.1f ns after PSEL%s",
                       word, rdata, new_value, old_value, offset, completed ? " (write completed)" : ""));
      end
      if (hit) offsets++;

      // Read one other register of the configuration
      case (k % 6)
        0: check_reg(a_item_mask((word + 7) % 16));
        1: check_reg(a_item_priority(word));
        2: check_reg(A_BUSY_MASK_LO);
        3: check_reg(a_emu_cfg(k % EMULATOR_COUNT));
        4: check_reg(a_rule_cfg(k % RULES));
        default: check_reg(A_CTRL);
      endcase
      if (k % 24 == 23)
        $display("[%0t] APB reset at %0.1f of %0.1f ns: %0d writes kept the old value, %0d took the new", $time,
                 offset, length, kept, taken);
      offset = offset + 2.0 + ($urandom % 31) / 10.0;
      k++;
    end

    // Read back the whole configuration
    for (int w = 0; w < 16; w++) begin
      check_reg(a_item_mask(w));
      check_reg(a_item_priority(w));
    end
    check_reg(A_BUSY_MASK_LO);
    check_reg(A_BUSY_MASK_HI);
    check_reg(A_CTRL);
    check_reg(A_HOLDOFF);
    for (int r = 0; r < RULES; r++) check_reg(a_rule_cfg(r));
    $display("[%0t] APB resets across writes: %0d resets from PSEL to %0.1f ns, %0d writes kept the old value, %0d took the new",
             $time, offsets, length, kept, taken);
  endtask

  task automatic apb_reset_pulse(input int low_cycles);
    @(negedge apb_pclk);
    #5;
    apb_presetn = 0;
    repeat (low_cycles) @(negedge apb_pclk);
    #3;
    apb_presetn = 1;
  endtask

  task automatic test_resets();
    bit [31:0] rdata;
    bit [31:0] old_mask;
    bit error;
    traffic_defaults();
    g_orbit_period = 90;
    bring_up(EMULATOR_COUNT, 4, 40, 1, 8);
    traffic(800, "before the resets");

    // Reset the APB side while a write is set up but not yet sampled
    $display("[%0t] APB reset before a write is sampled", $time);
    @(posedge apb_pclk);
    #3;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = A_BUSY_MASK_LO;
    apb_pwdata = ~m_busy_mask[31:0];
    apb_pstrb = 4'hF;
    #2;
    apb_presetn = 0;
    #1;
    apb_psel = 0;
    apb_pwrite = 0;
    repeat (6) @(negedge apb_pclk);
    #3;
    apb_presetn = 1;
    check_reg(A_BUSY_MASK_LO);
    traffic(100, "after the first APB reset");

    // Reset the APB side in the access phase of a read
    $display("[%0t] APB reset during a read", $time);
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = A_STATUS;
    apb_pstrb = 0;
    @(negedge apb_pclk);
    apb_penable = 1;
    #5;
    apb_presetn = 0;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    repeat (8) @(negedge apb_pclk);
    #3;
    apb_presetn = 1;
    check_reg(A_EVENT_NOW);
    check_reg(A_ID);

    // Reset the APB side in the access phase of a write. The write may already have
    // reached the core, so the register holds the old or the new value.
    $display("[%0t] APB reset during a write", $time);
    old_mask = m_mask[4*32 +: 32];
    g_quiet_depth++;
    g_quiet = 1;
    wait_crossings(3);
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = a_item_mask(4);
    apb_pwdata = ~old_mask;
    apb_pstrb = 4'hF;
    @(negedge apb_pclk);
    apb_penable = 1;
    #5;
    apb_presetn = 0;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    repeat (5) @(negedge apb_pclk);
    #3;
    apb_presetn = 1;
    reg_access(0, a_item_mask(4), 0, 0, rdata, error);
    if (error) fail("read refused after the APB reset");
    else if (rdata != old_mask && rdata != ~old_mask) fail($sformatf("ITEM_MASK[4] %h after an abandoned write of %h over %h", rdata, ~old_mask, old_mask));
    else if (rdata != old_mask) begin
      $display("[%0t] abandoned write had reached the core before the reset", $time);
      m_mask[4*32 +: 32] = ~old_mask;
      g_items_dirty = 1;
    end
    wait_crossings(2);
    apb_resets_across_writes();
    g_quiet_depth--;
    g_quiet = 0;
    traffic(300, "after the APB resets");

    // Reset the core alone in traffic, with transfers during and right after it
    $display("[%0t] core reset alone", $time);
    expect_refused(1, a_emu_cfg(2), emu_word(1, 0, 0), 4'hF);
    assert_core_reset(1);
    wait_cycles(30);
    expect_refused(0, A_ID, 0, 0);
    expect_refused(1, a_item_mask(1), 32'h0, 4'hF);
    expect_refused(0, A_BUSY_MASK_LO, 0, 0);
    g_mode = 0;
    wait_cycles(3);
    @(negedge apb_pclk);
    #10;
    core_rst_n = 1;
    core_release_time = $realtime;
    reg_access(1, a_item_mask(1), 32'h1234_5678, 4'hF, rdata, error);
    $display("[%0t] write in the first cycle after the core reset: %s", $time, error ? "refused" : "completed");
    check_reg(a_item_mask(1));
    inspect_unlocked();
    write_reg(a_emu_cfg(2), emu_word(1, 5, 3));
    check_reg(a_emu_cfg(2));
    start_crossings();
    repeat (10) @(negedge apb_pclk);
    check_reg(A_CTRL);
    check_reg(A_HOLDOFF);
    check_reg(a_emu_cfg(3));
    check_reg(a_rule_cfg(2));
    check_reg(A_STATUS);
    write_reg(A_HOLDOFF, 0);
    write_masks(150, 150);
    write_emulators(EMULATOR_COUNT, 4, 40, 1, 8, 300);
    wait_rules_idle();
    write_rules(rule_word(1, 2, 3), rule_word(1, 20, 64), rule_word(0, 0, 1), rule_word(1, 300, 1024));
    start_running();
    traffic(600, "after the core reset");

    // Reset the core while a transfer is in progress
    $display("[%0t] core reset during a transfer", $time);
    fork
      begin
        reg_access(0, A_STATUS, 0, 0, rdata, error);
      end
      begin
        @(negedge apb_pclk);
        #15;
        request_core_reset(1, 0);
      end
    join
    wait_cycles(40);
    release_core_reset(8);
    check_reg(A_STATUS);
    core_resets_across_reads();
    core_resets_across_writes();
    start_crossings();

    // Assert both resets together
    $display("[%0t] both resets", $time);
    write_reg(A_HOLDOFF, 0);
    write_masks(150, 150);
    wait_rules_idle();
    start_running();
    traffic(300, "before both resets");
    fork
      assert_core_reset(1);
      apb_reset_pulse(12);
    join
    wait_cycles(30);
    release_core_reset(8);
    check_reg(A_ID);
    check_reg(A_HOLDOFF);
    write_reg(A_HOLDOFF, 0);
    write_masks(150, 150);
    wait_rules_idle();
    start_running();
    traffic(400, "after both resets");

    // Hold every busy line high for a long stretch behind the mask
    write_reg(A_BUSY_MASK_LO, 32'hFFFF_FFFF);
    write_reg(A_BUSY_MASK_HI, 32'h0000_FFFF);
    g_busy_pm = 1000;
    g_busy_length = 4000;
    traffic(600, "every busy line high");
    read_dead_counters();
    g_busy_pm = 20;
    g_busy_length = 12;

    // Reset the APB side alone while deciding
    fork
      apb_reset_pulse(20);
      traffic(60, "APB reset in traffic");
    join
    reg_access(0, A_BUNCH_NOW, 0, 0, rdata, error);
    read_live_registers();
    pause_block(0);
    read_dead_counters();
  endtask

  // Phase lock, orbit strobes, ECR and event numbers

  task automatic test_timing();
    crossing_t c;
    bit [31:0] status;
    traffic_defaults();
    g_orbit_period = 60;
    g_orbit_jitter = 30;
    g_ecr_pm = 10;
    $display("[%0t] power on, phase held back", $time);
    core_rst_n = 0;
    apb_presetn = 0;
    g_mode = 1;
    wait_cycles(4);
    check_from_cycle = cycle + 1;
    repeat (3) @(negedge apb_pclk);
    apb_monitor_on = 1;
    #11;
    apb_presetn = 1;
    release_core_reset(-1);
    check_reg(A_STATUS);
    check_reg(A_HOLDOFF);
    check_reg(A_BUNCH_NOW);
    check_reg(A_RING_POINTER);
    check_reg(A_EVENT_NOW);
    wait_cycles(40);
    start_crossings();
    wait_crossings(30);
    check_reg(A_STATUS);
    check_reg(A_RING_POINTER);
    check_reg(A_BUNCH_NOW);
    check_reg(A_HOLDOFF);
    write_reg(A_HOLDOFF, 0);
    write_masks(150, 250);
    write_emulators(EMULATOR_COUNT, 8, 40, 1, 12, 200);
    wait_rules_idle();
    check_reg(A_STATUS);
    write_rules(rule_word(1, 2, 3), rule_word(0, 0, 1), rule_word(0, 0, 1), rule_word(0, 0, 1));
    start_running();
    g_active_pm = 500;
    traffic(1500, "irregular orbits with ECR");
    read_live_registers();

    // Send strobes in consecutive crossings
    for (int k = 0; k < 3; k++) begin
      random_crossing(c);
      c.orbit = 1;
      g_queue.push_back(c);
    end
    traffic(200, "after back-to-back strobes");

    // Send an ECR in every crossing until the ECR count wraps
    for (int k = 0; k < 300; k++) begin
      random_crossing(c);
      c.ecr = 1;
      g_queue.push_back(c);
    end
    traffic(400, "ECR in every crossing");
    check_reg(A_EVENT_NOW);

    // Break the phase, which the block keeps
    $display("[%0t] phase errors", $time);
    random_crossing(c);
    c.first1 = 1;
    g_queue.push_back(c);
    traffic(40, "item_first high twice");
    check_reg(A_STATUS);
    write_reg(A_COMMAND, CLEAR_PHASE_ERROR);
    check_reg(A_STATUS);
    random_crossing(c);
    c.first0 = 0;
    g_queue.push_back(c);
    traffic(40, "item_first low twice");
    read_status(status);
    if (!status[ST_PHASE_ERROR]) fail("PHASE_ERROR not set by a missing item_first");
    traffic(200, "after the phase errors");

    // Let the bunch ID wrap by itself, then send ECRs while paused
    g_orbit_period = 0;
    traffic(3700, "full orbit without strobes");
    check_reg(A_BUNCH_NOW);
    pause_block(0);
    g_ecr_pm = 50;
    traffic(300, "ECR while paused");
    check_reg(A_EVENT_NOW);
    g_orbit_period = 60;
    start_running();
    traffic(500, "after ECRs while paused");
    check_reg(A_EVENT_NOW);

    // Reset the core, which clears the phase error and unlocks
    core_reset_pulse(40, 1);
    wait_crossings(4);
    check_reg(A_STATUS);
    check_reg(A_EVENT_NOW);
    check_reg(A_BUNCH_NOW);
  endtask

  // Preventive veto of high-priority items

  task automatic read_emulator_high_water(input int e, output int high_water);
    bit [31:0] state;
    read_reg(a_emu_state(e), state);
    high_water = state[14:8];
  endtask

  task automatic test_prevent();
    bit [31:0] data;
    int high_water;
    int threshold;
    traffic_defaults();
    g_busy_pm = 0;
    g_orbit_period = 64;
    g_orbit_jitter = 0;
    g_active_pm = 1000;
    g_items_max = 2;
    g_class = 1;
    threshold = 3;
    power_on();
    check_reg(A_ID);
    write_reg(A_HOLDOFF, 0);
    write_masks(100, 500);
    write_reg(a_emu_readout(0), 20);
    write_reg(a_emu_cfg(0), emu_word(1, 64, threshold));
    wait_rules_idle();
    write_reg(A_COMMAND, CLEAR_DEAD);

    // Hold high-priority accepts at the threshold from the start
    write_reg(A_CTRL, 3);
    check_reg(A_CTRL);
    wait_running(1);
    traffic(300, "high priority, PREVENT_HIGH set");
    read_emulator_high_water(0, high_water);
    if (high_water != threshold)
      fail($sformatf("high-water mark %0d with PREVENT_HIGH set, expected the threshold %0d", high_water, threshold));
    read_reg(a_cause_dead(1), data);
    if (data != 0) fail($sformatf("full cause counted %0d crossings with PREVENT_HIGH set", data));
    read_reg(a_cause_dead(2), data);
    if (data == 0) fail("preventive cause not counted with PREVENT_HIGH set");

    // Mix both priorities and busy lines into dense words
    g_class = 0;
    g_items_max = 3;
    g_dense_pm = 300;
    g_busy_pm = 30;
    traffic(200, "mixed items, PREVENT_HIGH set");
    g_class = 1;
    g_items_max = 2;
    g_dense_pm = 0;
    g_busy_pm = 0;

    // Clear the bit while deciding, and let high-priority accepts fill the buffer past
    // the threshold but not to its depth
    write_reg(A_CTRL, 1);
    check_reg(A_CTRL);
    traffic(40, "high priority, PREVENT_HIGH clear");
    read_emulator_high_water(0, high_water);
    if (high_water <= threshold)
      fail($sformatf("high-water mark %0d with PREVENT_HIGH clear, expected above the threshold %0d", high_water, threshold));
    check_reg(a_cause_dead(1));
    check_reg(a_cause_dead(2));

    // Set it again between the threshold and the depth
    write_reg(A_CTRL, 3);
    traffic(100, "high priority, PREVENT_HIGH set above the threshold");
    check_reg(a_emu_state(0));

    // Reset the APB side alone, which keeps the bit
    fork
      apb_reset_pulse(6);
      traffic(40, "APB reset with PREVENT_HIGH set");
    join
    check_reg(A_CTRL);
    traffic(100, "after the APB reset");
    for (int k = 0; k < 3; k++) check_reg(a_cause_dead(k));
    check_reg(a_emu_dead(0));

    // Pause with the bit kept, then reset the core, which clears it
    write_reg(A_CTRL, 2);
    wait_running(0);
    check_reg(A_CTRL);
    core_reset_pulse(20, 1);
    check_reg(A_CTRL);
    check_reg(A_ID);
  endtask

  // Dead counter of one busy line past its low half

  task automatic test_dead();
    bit [31:0] count;
    traffic_defaults();
    g_active_pm = 0;
    g_dense_pm = 0;
    g_busy_pm = 0;
    g_ecr_pm = 0;
    power_on();
    write_reg(A_HOLDOFF, 0);
    wait_rules_idle();
    start_running();

    // Hold line 43 busy past 65,535 crossings, and line 42 for a short stretch beside it
    g_busy_held[43] = 1;
    g_busy_held[42] = 1;
    traffic(300, "lines 42 and 43 busy");
    g_busy_held[42] = 0;
    traffic(65300, "line 43 busy");
    pause_block(0);
    g_busy_held[43] = 0;

    // Read the counts while paused, where they are exact
    read_reg(a_busy_dead(43), count);
    $display("[%0t] line 43 dead count %h after %0d crossings", $time, count, m_cross);
    if (count[31:16] == 0) fail($sformatf("line 43 counted %0d crossings, which leaves the upper half at 0", count));
    check_reg(a_busy_dead(42));
    check_reg(a_busy_dead(44));

    // Clear while paused, so all three lines read 0
    write_reg(A_COMMAND, CLEAR_DEAD);
    check_reg(a_busy_dead(43));
    check_reg(a_busy_dead(42));
    check_reg(a_busy_dead(44));
  endtask
