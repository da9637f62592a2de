// Item stimulus and output checks

  // Generator settings, changed by the tests
  int          g_mode;            // 0 idle, 1 reset noise, 2 crossings
  bit          g_quiet;
  int          g_quiet_depth;
  int          g_active_pm;       // crossings with items, per mille
  int          g_items_max;       // items set in an active crossing
  int          g_dense_pm;        // crossings with a dense random word
  int          g_class;           // 0 any, 1 high priority only, 2 low priority only
  int          g_beat;            // 0 both, 1 beat 0 only, 2 beat 1 only
  int          g_busy_pm;         // busy line toggles, per mille of crossings
  int          g_busy_max;        // highest busy line the generator toggles
  int          g_ecr_pm;
  int          g_orbit_period;    // 0 lets the bunch ID wrap by itself
  int          g_orbit_jitter;
  int          g_hold_strobes;
  bit [47:0]   g_busy_state;
  bit [47:0]   g_busy_held;       // lines held high in every crossing, quiet or not
  int          g_busy_left [BUSY_LINES];
  int          g_busy_length;     // longest busy pulse in crossings
  bit          l_stimulus;        // items for the live configuration writes

  crossing_t   g_queue [$];
  crossing_t   g_current;
  bit          g_phase;
  int          g_since_strobe;
  int          g_target_period;

  // Candidate items for each class, rebuilt when masks or priorities change
  int          g_hp_items [$];
  int          g_lp_items [$];
  bit          g_items_dirty;

  // Expected outputs by core cycle
  bit          e_accept       [16];
  bit          e_accept_first [16];
  bit [11:0]   e_bunch        [16];
  bit [31:0]   e_event        [16];
  bit [255:0]  e_av_data      [16];
  bit          e_av_first     [16];
  bit          e_av_accept    [16];
  int          e_tag_accept   [16];
  int          e_tag_av       [16];
  bit          e_decided      [16];
  bit          e_live         [16];

  longint      cycle;
  longint      check_from_cycle;
  longint      errors;
  longint      output_checks;
  longint      pin_accepts;

  // Cycles in which the accept and after-veto pins must stay at 0
  longint      w_accept_from;
  longint      w_after_veto_from;
  longint      w_quiet_to;
  longint      w_quiet_cycles;

  // Workload figures
  bit          f_measure;
  longint      f_first_decision;
  longint      f_last_decision;
  longint      f_decisions;
  longint      f_last_accept_cycle;
  longint      f_min_spacing;
  longint      f_max_latency;
  longint      f_accepts_seen;

  // Replay data
  bit [563:0]  replay_stimulus [REPLAY_MAX];
  bit [559:0]  replay_expected [REPLAY_MAX];
  longint      replay_compared;

  task automatic fail(input string text);
    int limit;
    limit = 10;
    void'($value$plusargs("max_errors=%d", limit));
    errors++;
    $display("[%0t] ERROR %s", $time, text);
    if (errors >= limit) begin
      $display("[%0t] too many errors, stopping", $time);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int rand_below(input int limit);
    if (limit <= 1) return 0;
    return int'($urandom % limit);
  endfunction

  task automatic rebuild_item_lists();
    g_hp_items.delete();
    g_lp_items.delete();
    for (int i = 0; i < 512; i++) begin
      if (!m_mask[i]) begin
        if (m_prio[i]) g_hp_items.push_back(i);
        else g_lp_items.push_back(i);
      end
    end
    g_items_dirty = 0;
  endtask

  function automatic bit beat_allowed(input int item);
    if (g_beat == 1) return item < 256;
    if (g_beat == 2) return item >= 256;
    return 1;
  endfunction

  task automatic pick_item(output int item);
    int tries;
    item = rand_below(512);
    for (tries = 0; tries < 16; tries++) begin
      if (g_class == 1 && g_hp_items.size() > 0) item = g_hp_items[rand_below(g_hp_items.size())];
      else if (g_class == 2 && g_lp_items.size() > 0) item = g_lp_items[rand_below(g_lp_items.size())];
      else item = rand_below(512);
      if (beat_allowed(item)) return;
    end
  endtask

  function automatic crossing_t empty_crossing();
    crossing_t c;
    c.beat0 = '0;
    c.beat1 = '0;
    c.busy = '0;
    c.orbit = 0;
    c.ecr = 0;
    c.first0 = 1;
    c.first1 = 0;
    c.tag = -1;
    c.mark = -1;
    return c;
  endfunction

  // Predict whether an orbit strobe in the next crossing leaves the run state decidable
  function automatic bit strobe_safe();
    int cond_next;
    int lo;
    int hi;
    int holdoff_zero;
    int swept;
    int run;
    if (g_hold_strobes > 0) return 0;
    if (!m_locked) return 1;
    run = m_run_unsure ? 2 : (m_run ? 1 : 0);
    lo = (m_holdoff_lo > 0) ? m_holdoff_lo - 1 : 0;
    hi = (m_holdoff_hi > 0) ? m_holdoff_hi - 1 : 0;
    if (m_holdoff_unsure) holdoff_zero = 2;
    else if (hi == 0) holdoff_zero = 1;
    else if (lo > 0) holdoff_zero = 0;
    else holdoff_zero = 2;
    if (m_xsweep + 1 >= RING + m_sweep_slack) swept = 1;
    else if (m_xsweep + 1 <= RING - m_sweep_slack) swept = 0;
    else swept = 2;
    cond_next = tri_and(tri_and(run, holdoff_zero), swept);
    if (m_running) return cond_next != 2;
    return tri_and(tri_and(cond_next, m_cond1), m_cond2) != 2;
  endfunction

  task automatic random_crossing(output crossing_t c);
    int count;
    int item;
    c = empty_crossing();
    if (g_items_dirty) rebuild_item_lists();
    if (l_stimulus && !g_quiet) begin
      live_crossing(c);
    end else if (!g_quiet) begin
      if (rand_below(1000) < g_active_pm) begin
        count = 1 + rand_below(g_items_max);
        for (int k = 0; k < count; k++) begin
          pick_item(item);
          if (item < 256) c.beat0[item] = 1;
          else c.beat1[item - 256] = 1;
        end
      end
      if (rand_below(1000) < g_dense_pm) begin
        for (int w = 0; w < 8; w++) begin
          if (g_beat != 2) c.beat0[w*32 +: 32] = c.beat0[w*32 +: 32] | ($urandom & $urandom & $urandom);
          if (g_beat != 1) c.beat1[w*32 +: 32] = c.beat1[w*32 +: 32] | ($urandom & $urandom & $urandom);
        end
      end
      for (int i = 0; i < BUSY_LINES; i++) begin
        if (g_busy_left[i] > 0) begin
          g_busy_left[i]--;
          if (g_busy_left[i] == 0) g_busy_state[i] = 0;
        end
      end
      if (rand_below(1000) < g_busy_pm) begin
        item = rand_below(g_busy_max);
        g_busy_state[item] = 1;
        g_busy_left[item] = 1 + rand_below(g_busy_length);
      end
      c.busy = g_busy_state;
    end
    c.busy = c.busy | g_busy_held;
    c.ecr = rand_below(1000) < g_ecr_pm;
  endtask

  task automatic next_crossing(output crossing_t c);
    if (g_queue.size() > 0) begin
      c = g_queue.pop_front();
      if (c.orbit && !strobe_safe())
        schedule_error($sformatf("directed orbit strobe at crossing %0d leaves the run state undecidable", m_cross + 1));
    end else begin
      random_crossing(c);
      if (g_orbit_period > 0 && g_since_strobe + 1 >= g_target_period && strobe_safe()) c.orbit = 1;
    end
    if (c.orbit) begin
      g_since_strobe = 0;
      g_target_period = g_orbit_period + rand_below(g_orbit_jitter + 1);
    end else begin
      g_since_strobe++;
    end
  endtask

  // Expected outputs of one crossing
  task automatic set_outputs(input longint first_cycle, input bit decided, input bit accepted, input bit [11:0] bunch,
                             input bit [31:0] event_number, input bit [511:0] after_veto, input int tag);
    for (int k = 4; k < 8; k++) begin
      int slot;
      slot = int'((first_cycle + k) % 16);
      if (k < 6) begin
        e_accept[slot] = accepted;
        e_accept_first[slot] = (k == 4);
        e_bunch[slot] = bunch;
        e_event[slot] = event_number;
      end else begin
        e_av_data[slot] = (k == 6) ? after_veto[255:0] : after_veto[511:256];
        e_av_first[slot] = (k == 6);
        e_av_accept[slot] = accepted;
      end
      if (k < 6) e_tag_accept[slot] = tag;
      else e_tag_av[slot] = tag;
      if (k == 4) e_decided[slot] = decided;
      e_live[slot] = live_tagging();
    end
  endtask

  task automatic clear_expected();
    for (int s = 0; s < 16; s++) begin
      e_accept[s] = 0;
      e_accept_first[s] = 0;
      e_bunch[s] = 0;
      e_event[s] = 0;
      e_av_data[s] = '0;
      e_av_first[s] = 0;
      e_av_accept[s] = 0;
      e_tag_accept[s] = -1;
      e_tag_av[s] = -1;
      e_decided[s] = 0;
      e_live[s] = 0;
    end
  endtask

  task automatic compare_replay(input int slot, input int line, input int beat);
    bit [559:0] expected;
    bit ok;
    expected = replay_expected[line];
    ok = 1;
    if (beat < 2) begin
      if (accept !== expected[0] || accept_bunch !== expected[12:1] || accept_event !== expected[44:13])
        ok = 0;
    end else begin
      if (after_veto_accept !== expected[0]) ok = 0;
      if (beat == 2 && after_veto_data !== expected[300:45]) ok = 0;
      if (beat == 3 && after_veto_data !== expected[556:301]) ok = 0;
    end
    replay_compared++;
    if (!ok && beat < 2)
      fail($sformatf("replay line %0d cycle %0d: expected accept %0b bunch %0d event %h, seen accept %b bunch %0d event %h",
                     line, cycle, expected[0], expected[12:1], expected[44:13], accept, accept_bunch, accept_event));
    else if (!ok)
      fail($sformatf("replay line %0d cycle %0d after-veto beat %0d: expected accept %0b data %h, seen accept %b data %h",
                     line, cycle, beat - 2, expected[0], (beat == 3) ? expected[556:301] : expected[300:45],
                     after_veto_accept, after_veto_data));
  endtask

  task automatic check_outputs();
    int slot;
    slot = int'(cycle % 16);
    if (accept === 1'b1 && accept_first === 1'b1) pin_accepts++;
    if (cycle < w_quiet_to) begin
      if (cycle >= w_accept_from && accept !== 1'b0)
        fail($sformatf("cycle %0d: accept %b while paused", cycle, accept));
      if (cycle >= w_after_veto_from && (after_veto_accept !== 1'b0 || after_veto_data !== '0))
        fail($sformatf("cycle %0d: after_veto_accept %b data %h while paused", cycle, after_veto_accept, after_veto_data));
      if (cycle >= w_accept_from) w_quiet_cycles++;
    end
    if (cycle >= check_from_cycle) begin
      output_checks++;
      // A crossing that met a live configuration write is judged on its own
      if (e_live[slot]) begin
        if (accept_first !== e_accept_first[slot] || accept_bunch !== e_bunch[slot])
          fail($sformatf("cycle %0d accept outputs: expected first %0b bunch %0d, seen first %b bunch %0d",
                         cycle, e_accept_first[slot], e_bunch[slot], accept_first, accept_bunch));
        if (after_veto_first !== e_av_first[slot])
          fail($sformatf("cycle %0d after-veto outputs: expected first %0b, seen %b", cycle, e_av_first[slot], after_veto_first));
      end else begin
        if (accept !== e_accept[slot] || accept_first !== e_accept_first[slot] ||
            accept_bunch !== e_bunch[slot] || accept_event !== e_event[slot])
          fail($sformatf("cycle %0d accept outputs: expected accept %0b first %0b bunch %0d event %h, seen accept %b first %b bunch %0d event %h",
                         cycle, e_accept[slot], e_accept_first[slot], e_bunch[slot], e_event[slot],
                         accept, accept_first, accept_bunch, accept_event));
        if (after_veto_data !== e_av_data[slot] || after_veto_first !== e_av_first[slot] ||
            after_veto_accept !== e_av_accept[slot])
          fail($sformatf("cycle %0d after-veto outputs: expected first %0b accept %0b data %h, seen first %b accept %b data %h",
                         cycle, e_av_first[slot], e_av_accept[slot], e_av_data[slot],
                         after_veto_first, after_veto_accept, after_veto_data));
      end
      if (e_tag_accept[slot] >= 0) compare_replay(slot, e_tag_accept[slot], e_accept_first[slot] ? 0 : 1);
      if (e_tag_av[slot] >= 0) compare_replay(slot, e_tag_av[slot], e_av_first[slot] ? 2 : 3);

      // Measure the workload figures at the pins
      if (f_measure && accept_first === 1'b1 && e_accept_first[slot]) begin
        if (e_decided[slot]) begin
          if (f_decisions == 0) f_first_decision = cycle;
          f_last_decision = cycle;
          f_decisions++;
        end
        if (accept === 1'b1 && accept_bunch === e_bunch[slot]) begin
          longint latency;
          latency = cycle - m_bunch_beat1_cycle[accept_bunch];
          if (latency > f_max_latency) f_max_latency = latency;
          if (f_accepts_seen > 0 && cycle - f_last_accept_cycle < f_min_spacing)
            f_min_spacing = cycle - f_last_accept_cycle;
          f_last_accept_cycle = cycle;
          f_accepts_seen++;
        end
      end
    end
    e_accept[slot] = 0;
    e_accept_first[slot] = 0;
    e_bunch[slot] = 0;
    e_event[slot] = 0;
    e_av_data[slot] = '0;
    e_av_first[slot] = 0;
    e_av_accept[slot] = 0;
    e_tag_accept[slot] = -1;
    e_tag_av[slot] = -1;
    e_decided[slot] = 0;
    e_live[slot] = 0;
    live_capture();
  endtask

  // Drive the item side and step the model once per crossing
  task automatic drive_inputs();
    if (g_mode == 2) begin
      if (!g_phase) begin
        next_crossing(g_current);
        item_data = g_current.beat0;
        item_first = g_current.first0;
        busy_lines = g_current.busy;
        strobe_orbit = g_current.orbit;
        strobe_ecr = g_current.ecr;
        g_phase = 1;
      end else begin
        item_data = g_current.beat1;
        item_first = g_current.first1;
        g_phase = 0;
        model_crossing(g_current, cycle - 1);
      end
    end else if (g_mode == 1) begin
      item_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      item_first = !g_phase;
      busy_lines = {$urandom, $urandom};
      strobe_orbit = $urandom % 8 == 0;
      strobe_ecr = $urandom % 8 == 0;
      g_phase = !g_phase;
    end else begin
      item_data = '0;
      item_first = 0;
      busy_lines = '0;
      strobe_orbit = 0;
      strobe_ecr = 0;
      g_phase = 0;
    end
  endtask

  always @(negedge core_clk) begin
    cycle++;
    check_outputs();
    drive_inputs();
  end
