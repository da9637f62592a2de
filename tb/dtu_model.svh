// Reference model of the block

  // Register kinds
  typedef enum int {
    K_NONE, K_ID, K_CTRL, K_STATUS, K_HOLDOFF, K_COMMAND, K_INFO, K_BUNCH_NOW,
    K_EVENT_NOW, K_RING_POINTER, K_RULE_CFG, K_RULE_COUNT, K_BUSY_MASK_LO,
    K_BUSY_MASK_HI, K_BUSY_STATE_LO, K_BUSY_STATE_HI, K_CAUSE_DEAD, K_BUSY_DEAD,
    K_EMU_CFG, K_EMU_READOUT, K_EMU_STATE, K_EMU_DEAD, K_ITEM_MASK, K_ITEM_PRIORITY,
    K_HISTORY, K_BUNCH_COUNT, K_MBIST_CTRL, K_MBIST_STATUS, K_MBIST_FAIL
  } reg_kind_t;

  // Configuration as written
  bit          m_run;
  bit          m_prevent_high;
  bit [511:0]  m_mask;
  bit [511:0]  m_prio;
  bit [47:0]   m_busy_mask;
  bit          m_emu_en        [EMULATOR_COUNT];
  int          m_emu_depth     [EMULATOR_COUNT];
  int          m_emu_threshold [EMULATOR_COUNT];
  int          m_emu_readout   [EMULATOR_COUNT];
  bit          m_rule_en [RULES];
  int          m_rule_n  [RULES];
  int          m_rule_w  [RULES];

  // Crossing state
  longint      m_cross;
  longint      m_epoch;
  bit          m_locked;
  int          m_xlock;
  int          m_bunch;
  bit [7:0]    m_ecr;
  bit [23:0]   m_since;
  bit [31:0]   m_event;
  int          m_holdoff_lo;
  int          m_holdoff_hi;
  bit          m_run_unsure;
  bit          m_holdoff_unsure;
  int          m_cond1;
  int          m_cond2;
  bit          m_running;
  longint      m_last_running_x;
  bit          m_last_accept;
  bit          m_phase_error;
  int          m_occ       [EMULATOR_COUNT];
  int          m_countdown [EMULATOR_COUNT];
  int          m_high      [EMULATOR_COUNT];

  // History ring, where kind 0 is unknown, 1 written by the sweep and 2 exact
  bit [15:0]   m_hist      [RING];
  bit [15:0]   m_hist_old  [RING];
  byte         m_hist_kind [RING];
  byte         m_hist_oldkind [RING];
  longint      m_hist_x    [RING];
  int          m_ptr;
  int          m_records;
  int          m_zero_run;
  bit          m_ring_stopped;
  int          m_count [RULES];

  // Records of marked crossings, so a test can read back exactly the crossings it sent
  int          m_mark_record [MARKS];
  longint      m_mark_cross  [MARKS];

  // Dead counters of busy lines, causes and emulators, in that order
  bit [31:0]   m_dead [DEAD_COUNTERS];
  bit [31:0]   m_dead_base [32][DEAD_COUNTERS];
  int          m_dead_bases;
  bit [31:0]   m_dead_viable;

  // Per-bunch counts, defined by macro (bunch b in macro b mod 7)
  bit          m_bunch_defined;
  bit [6:0]    m_bunch_macro_defined;
  bit          m_sweep_pending;
  longint      m_sweep_start_cycle;
  int          m_bunch_live      [BUNCHES];
  int          m_bunch_acc       [BUNCHES];
  int          m_bunch_base_live_hi [BUNCHES];
  int          m_bunch_base_acc_hi  [BUNCHES];
  int          m_bunch_base_live_lo [BUNCHES];
  int          m_bunch_base_acc_lo  [BUNCHES];
  bit [2:0]    m_bunch_recent_live [BUNCHES];
  bit [2:0]    m_bunch_recent_acc  [BUNCHES];
  longint      m_bunch_last_x   [BUNCHES];
  longint      m_bunch_beat1_cycle [BUNCHES];

  // Memory self-test, with the core cycles in which START may have been taken and
  // in which the test may end
  bit          m_mb_started;
  bit [8:0]    m_mb_mask;
  bit [8:0]    m_mb_fail;
  bit [31:0]   m_mb_word;
  longint      m_mb_start_lo;
  longint      m_mb_start_hi;
  longint      m_mb_end_lo;
  longint      m_mb_end_hi;
  bit          m_mb_ring_held;
  longint      m_mb_release;
  bit [8:0]    m_mb_predict_fail;
  bit [31:0]   m_mb_predict_word;
  bit [8:0]    m_mb_predict_faulty;

  // Crossings since the ring sweep began, which a test can hold back after the lock
  int          m_xsweep;
  int          m_sweep_slack;

  // Busy values that a paused block may still show as last sampled
  bit [47:0]   m_busy_seen [$];
  bit          m_busy_any;

  // Snapshots after each crossing
  longint      s_cross   [SNAPS];
  bit [31:0]   s_status  [SNAPS];
  bit [31:0]   s_status_free [SNAPS];
  int          s_holdoff_lo [SNAPS];
  int          s_holdoff_hi [SNAPS];
  bit [11:0]   s_bunch   [SNAPS];
  bit [31:0]   s_event   [SNAPS];
  bit [9:0]    s_ptr     [SNAPS];
  bit          s_count_known [SNAPS];
  bit [10:0]   s_count   [SNAPS][RULES];
  bit [47:0]   s_busy    [SNAPS];
  bit          s_running [SNAPS];
  bit [31:0]   s_dead    [SNAPS][DEAD_COUNTERS];
  bit [31:0]   s_emu     [SNAPS][EMULATOR_COUNT];
  byte         s_ready   [SNAPS];

  // Figures and totals
  longint      m_accepts;
  longint      m_low_accepts;
  longint      m_decided;
  int          m_schedule_errors;

  function automatic int tri_and(input int a, input int b);
    if (a == 0 || b == 0) return 0;
    if (a == 1 && b == 1) return 1;
    return 2;
  endfunction

  // Reset values of a core reset
  task automatic model_core_reset();
    m_run = 0;
    m_prevent_high = 0;
    m_mask = '1;
    m_prio = '0;
    m_busy_mask = '0;
    for (int e = 0; e < EMULATOR_COUNT; e++) begin
      m_emu_en[e] = 0;
      m_emu_depth[e] = 1;
      m_emu_threshold[e] = 0;
      m_emu_readout[e] = 1;
      m_occ[e] = 0;
      m_countdown[e] = 0;
      m_high[e] = 0;
    end
    for (int r = 0; r < RULES; r++) begin
      m_rule_en[r] = 0;
      m_rule_n[r] = 0;
      m_rule_w[r] = 1;
      m_count[r] = 0;
    end
    m_locked = 0;
    m_xlock = 0;
    m_bunch = 0;
    m_ecr = 0;
    m_since = 0;
    m_event = 0;
    m_holdoff_lo = HOLDOFF_DEFAULT;
    m_holdoff_hi = HOLDOFF_DEFAULT;
    m_run_unsure = 0;
    m_holdoff_unsure = 0;
    m_cond1 = 0;
    m_cond2 = 0;
    m_running = 0;
    m_last_accept = 0;
    m_phase_error = 0;
    for (int i = 0; i < RING; i++) begin
      m_hist[i] = 0;
      m_hist_old[i] = 0;
      m_hist_kind[i] = 0;
      m_hist_oldkind[i] = 0;
      m_hist_x[i] = -1000;
    end
    m_ptr = 0;
    m_records = 0;
    m_zero_run = 0;
    m_ring_stopped = 0;
    for (int d = 0; d < DEAD_COUNTERS; d++) begin
      m_dead[d] = 0;
      m_dead_base[0][d] = 0;
    end
    m_dead_bases = 1;
    m_dead_viable = 1;
    m_bunch_defined = 0;
    m_bunch_macro_defined = 0;
    m_sweep_pending = 0;
    m_mb_started = 0;
    m_mb_fail = 0;
    m_mb_word = 0;
    m_mb_ring_held = 0;
    m_xsweep = -1;
    m_sweep_slack = 4;
    for (int b = 0; b < BUNCHES; b++) begin
      m_bunch_live[b] = 0;
      m_bunch_acc[b] = 0;
      m_bunch_base_live_hi[b] = 0;
      m_bunch_base_acc_hi[b] = 0;
      m_bunch_base_live_lo[b] = 0;
      m_bunch_base_acc_lo[b] = 0;
      m_bunch_recent_live[b] = 0;
      m_bunch_recent_acc[b] = 0;
      m_bunch_last_x[b] = -1000;
    end
    m_busy_seen.delete();
    m_busy_seen.push_back(48'h0);
    m_busy_any = 0;
    m_cross++;
    m_epoch = m_cross;
    s_busy[int'(m_cross % SNAPS)] = '0;
    take_snapshot();
  endtask

  task automatic model_init();
    m_cross = 0;
    m_last_running_x = -1000;
    m_accepts = 0;
    m_low_accepts = 0;
    m_decided = 0;
    m_schedule_errors = 0;
    for (int b = 0; b < BUNCHES; b++) m_bunch_beat1_cycle[b] = 0;
    model_core_reset();
  endtask

  function automatic bit [31:0] emu_state_word(input int e);
    bit [31:0] word;
    bit full;
    bit threshold;
    full = m_emu_en[e] && m_occ[e] >= m_emu_depth[e];
    threshold = m_emu_en[e] && m_emu_threshold[e] > 0 && m_occ[e] >= m_emu_threshold[e];
    word = 0;
    word[6:0] = m_occ[e];
    word[14:8] = m_high[e];
    word[27:16] = m_countdown[e];
    word[30] = threshold;
    word[31] = full;
    return word;
  endfunction

  function automatic bit emulators_empty();
    for (int e = 0; e < EMULATOR_COUNT; e++)
      if (m_occ[e] != 0) return 0;
    return 1;
  endfunction

  // Rules of one crossing count nothing, so their counts are 0 even before the ring is swept
  function automatic bit short_windows();
    for (int r = 0; r < RULES; r++)
      if (m_rule_w[r] > 1) return 0;
    return 1;
  endfunction

  // Tri-state run condition of the crossing being processed
  function automatic int run_condition(input int xlock);
    int run;
    int holdoff_zero;
    int swept;
    run = m_run_unsure ? 2 : (m_run ? 1 : 0);
    if (m_holdoff_unsure) holdoff_zero = 2;
    else if (m_holdoff_hi == 0) holdoff_zero = 1;
    else if (m_holdoff_lo > 0) holdoff_zero = 0;
    else holdoff_zero = 2;
    if (xlock >= RING + m_sweep_slack) swept = 1;
    else if (xlock <= RING - m_sweep_slack) swept = 0;
    else swept = 2;
    return tri_and(tri_and(run, holdoff_zero), swept);
  endfunction

  task automatic take_snapshot();
    int slot;
    bit [31:0] status;
    bit [31:0] free;
    slot = int'(m_cross % SNAPS);
    s_cross[slot] = m_cross;
    status = 0;
    free = 0;
    status[0] = m_running;
    status[1] = m_locked;
    if (m_holdoff_hi == 0) status[2] = 0;
    else if (m_holdoff_lo > 0) status[2] = 1;
    else free[2] = 1;
    if (m_holdoff_unsure) free[2] = 1;
    if (!m_locked) status[3] = 0;
    else if (m_xsweep >= RING + m_sweep_slack - 1) status[3] = 1;
    else if (m_xsweep <= RING - m_sweep_slack) status[3] = 0;
    else free[3] = 1;
    if (!m_locked || m_records < RING) begin
      status[4] = 0;
      if (!m_locked) free[4] = 1;
    end else begin
      status[4] = m_ring_stopped;
    end

    // A ring held by the self-test is stopped but not swept, and the sweep after it
    // ends within the slack of the test's end
    if (m_locked && m_mb_ring_held && m_records < RING) free[4] = 1;
    if (m_sweep_slack > 4 && m_xsweep > RING - m_sweep_slack && m_xsweep < RING + m_sweep_slack) free[4] = 1;
    status[5] = emulators_empty();
    status[6] = 0;
    if (m_sweep_pending) free[6] = 1;
    status[7] = m_phase_error;
    s_status[slot] = status;
    s_status_free[slot] = free;
    s_holdoff_lo[slot] = m_holdoff_lo;
    s_holdoff_hi[slot] = m_holdoff_hi;
    s_bunch[slot] = m_bunch;
    s_event[slot] = m_event;
    s_ptr[slot] = m_ptr;
    s_count_known[slot] = (m_locked && m_records >= RING) || short_windows();
    for (int r = 0; r < RULES; r++) s_count[slot][r] = m_count[r];
    s_running[slot] = m_running;
    for (int d = 0; d < DEAD_COUNTERS; d++) s_dead[slot][d] = m_dead[d];
    for (int e = 0; e < EMULATOR_COUNT; e++) s_emu[slot][e] = emu_state_word(e);
    s_ready[slot] = byte'(ready_condition(status, free));
  endtask

  // READY without the test itself, as 0, 1 or 2 where either is allowed
  function automatic int ready_condition(input bit [31:0] status, input bit [31:0] free);
    int ready;
    int swept;
    int idle;
    ready = m_run_unsure ? 2 : (m_run ? 0 : 1);
    ready = tri_and(ready, m_running ? 0 : 1);
    ready = tri_and(ready, emulators_empty() ? 1 : 0);
    ready = tri_and(ready, m_sweep_pending ? 2 : 1);
    swept = free[3] ? 2 : int'(status[3]);
    idle = free[4] ? 2 : int'(status[4]);
    if (swept == 0 || idle == 1) return ready;
    if (swept == 1 && idle == 0) return 0;
    return tri_and(ready, 2);
  endfunction

  task automatic schedule_error(input string text);
    m_schedule_errors++;
    fail($sformatf("testbench schedule: %s", text));
  endtask

  // Step, decide, record and count one locked crossing
  task automatic model_crossing(input crossing_t c, input longint first_cycle);
    bit first;
    bit [511:0] items;
    bit [511:0] present;
    bit [511:0] hp_present;
    bit [511:0] lp_present;
    bit [511:0] survive;
    bit hp_any;
    bit lp_any;
    bit busy_cause;
    bit full_cause;
    bit prev_cause;
    bit [3:0] rule_cause;
    bit veto_hp;
    bit veto_lp;
    bit decided;
    bit accepted;
    bit done;
    bit sweeping;
    bit active;
    bit [15:0] record;
    bit full_flag [EMULATOR_COUNT];
    int old_occ;
    int cond_now;
    int next;
    int slot;
    int leaving;
    int record_index;

    m_cross++;
    first = !m_locked;
    if (first) begin
      m_locked = 1;
      m_xlock = 0;
    end else begin
      m_xlock++;
    end
    if (!m_mb_ring_held) m_xsweep++;
    if (!(c.first0 && !c.first1)) m_phase_error = 1;

    // Count the bunch ID and apply an ECR
    if (first || c.orbit) m_bunch = 0;
    else if (m_bunch == BUNCHES - 1) m_bunch = 0;
    else m_bunch = m_bunch + 1;
    if (c.ecr) begin
      m_ecr = m_ecr + 1;
      m_since = 0;
    end
    m_bunch_beat1_cycle[m_bunch] = first_cycle + 1;

    // Count down the hold-off, with one crossing of slack either way
    if (first) begin
      m_holdoff_lo = (m_holdoff_lo > 0) ? m_holdoff_lo - 1 : 0;
      m_holdoff_hi = m_holdoff_hi + 1;
    end
    if (m_holdoff_lo > 0) m_holdoff_lo--;
    if (m_holdoff_hi > 0) m_holdoff_hi--;

    // Step the emulators with the previous accept
    full_cause = 0;
    prev_cause = 0;
    for (int e = 0; e < EMULATOR_COUNT; e++) begin
      if (!m_emu_en[e]) begin
        m_occ[e] = 0;
        m_countdown[e] = 0;
      end else begin
        done = m_occ[e] > 0 && m_countdown[e] == 1;
        old_occ = m_occ[e];
        m_occ[e] = m_occ[e] + int'(m_last_accept) - int'(done);
        if (m_occ[e] == 0) m_countdown[e] = 0;
        else if (old_occ == 0 || done) m_countdown[e] = m_emu_readout[e];
        else m_countdown[e] = m_countdown[e] - 1;
      end
      if (m_occ[e] > m_high[e]) m_high[e] = m_occ[e];
      full_flag[e] = m_emu_en[e] && m_occ[e] >= m_emu_depth[e];
      if (full_flag[e]) full_cause = 1;
      if (m_emu_en[e] && m_emu_threshold[e] > 0 && m_occ[e] >= m_emu_threshold[e]) prev_cause = 1;
    end

    // Form the causes
    busy_cause = |(c.busy & ~m_busy_mask);
    for (int r = 0; r < RULES; r++)
      rule_cause[r] = m_rule_en[r] && (m_count[r] >= m_rule_n[r]);

    // Change the run state at orbit boundaries
    cond_now = run_condition(m_xsweep);
    if (m_bunch == 0) begin
      if (m_running) next = cond_now;
      else next = tri_and(tri_and(cond_now, m_cond1), m_cond2);
      if (next == 2) schedule_error($sformatf("run state undecidable at bunch 0, crossing %0d", m_cross));
      m_running = (next == 1);
    end
    m_cond2 = m_cond1;
    m_cond1 = cond_now;

    // Decide the crossing
    items = {c.beat1, c.beat0};
    present = items & ~m_mask;
    hp_present = present & m_prio;
    lp_present = present & ~m_prio;
    hp_any = |hp_present;
    lp_any = |lp_present;
    veto_hp = busy_cause | full_cause | (m_prevent_high & prev_cause);
    veto_lp = veto_hp | prev_cause | (|rule_cause);
    decided = m_running;
    survive = '0;
    if (decided) begin
      if (!veto_hp) survive = survive | hp_present;
      if (!veto_lp) survive = survive | lp_present;
    end
    accepted = |survive;
    if (accepted) begin
      m_event = {m_ecr, m_since};
      m_since = m_since + 1;
      m_accepts++;
      if (|(survive & ~m_prio)) m_low_accepts++;
    end
    if (decided) begin
      m_decided++;
      m_last_running_x = m_cross;
    end

    // Write the history record and move the rule counts
    record = 0;
    record[0] = accepted;
    record[1] = busy_cause;
    record[2] = full_cause;
    record[3] = prev_cause;
    record[7:4] = rule_cause;
    record[8] = accepted;
    record[9] = hp_any;
    record[10] = lp_any;
    record[11] = (m_bunch == 0);
    record[12] = !decided;
    sweeping = m_records < RING;
    active = (sweeping || decided || m_zero_run < RING) && !m_mb_ring_held;
    record_index = active ? m_ptr : -1;
    if (active) begin
      if (c.mark >= 0) begin
        m_mark_record[c.mark] = m_ptr;
        m_mark_cross[c.mark] = m_cross;
      end
      m_hist_old[m_ptr] = m_hist[m_ptr];
      m_hist_oldkind[m_ptr] = m_hist_kind[m_ptr];
      m_hist[m_ptr] = record;
      m_hist_kind[m_ptr] = sweeping ? 1 : 2;

      // A sweep that a test held may resume a few crossings from the model's
      if (sweeping && m_sweep_slack > 4) m_hist_kind[m_ptr] = 0;
      m_hist_x[m_ptr] = m_cross;
      m_ptr = (m_ptr + 1) % RING;
      m_records++;
      if (accepted) m_zero_run = 0;
      else if (m_zero_run < RING) m_zero_run++;
      for (int r = 0; r < RULES; r++) begin
        if (m_rule_w[r] <= 1) begin
          m_count[r] = 0;
        end else begin
          leaving = (m_ptr - m_rule_w[r] + RING) % RING;
          m_count[r] = m_count[r] + int'(accepted) - int'(m_hist[leaving][0]);
        end
      end
    end
    m_ring_stopped = !m_running && m_records >= RING && m_zero_run >= RING;

    // Count running crossings
    if (decided) begin
      for (int i = 0; i < BUSY_LINES; i++)
        if (c.busy[i]) m_dead[i]++;
      if (busy_cause) m_dead[BUSY_LINES + 0]++;
      if (full_cause) m_dead[BUSY_LINES + 1]++;
      if (prev_cause) m_dead[BUSY_LINES + 2]++;
      for (int r = 0; r < RULES; r++)
        if (rule_cause[r]) m_dead[BUSY_LINES + 3 + r]++;
      for (int e = 0; e < EMULATOR_COUNT; e++)
        if (full_flag[e]) m_dead[BUSY_LINES + 7 + e]++;
      m_bunch_live[m_bunch] += int'(!veto_lp);
      m_bunch_acc[m_bunch] += int'(accepted);
      m_bunch_recent_live[m_bunch] = {m_bunch_recent_live[m_bunch][1:0], !veto_lp};
      m_bunch_recent_acc[m_bunch] = {m_bunch_recent_acc[m_bunch][1:0], accepted};
      m_bunch_last_x[m_bunch] = m_cross;
    end

    // Keep the busy values that a paused block may show
    if (decided) begin
      m_busy_seen.delete();
      m_busy_any = 0;
      for (longint s = m_cross - 4; s < m_cross; s++)
        if (s >= m_epoch) m_busy_seen.push_back(s_busy[int'(s % SNAPS)]);
    end
    slot = int'(m_cross % SNAPS);
    s_busy[slot] = c.busy;
    if (!m_busy_any) begin
      bit seen;
      seen = 0;
      foreach (m_busy_seen[i]) if (m_busy_seen[i] == c.busy) seen = 1;
      if (!seen) begin
        if (m_busy_seen.size() >= 64) m_busy_any = 1;
        else m_busy_seen.push_back(c.busy);
      end
    end

    // Schedule the expected outputs
    set_outputs(first_cycle, decided, accepted, m_bunch[11:0], m_event, survive, c.tag);
    live_note(first_cycle, items, record_index, accepted, m_bunch);

    take_snapshot();
    m_last_accept = accepted;
  endtask
