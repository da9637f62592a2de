// Configuration writes against live traffic

  localparam int LIVE_SLOTS = 8;
  localparam int LIVE_VERSIONS = 128;

  // Crossings between their model step and their last output cycle
  bit          l_active;
  int          l_pending;
  bit          l_valid          [LIVE_SLOTS];
  longint      l_first          [LIVE_SLOTS];
  longint      l_cross          [LIVE_SLOTS];
  bit [511:0]  l_items          [LIVE_SLOTS];
  int          l_record         [LIVE_SLOTS];
  int          l_bunch          [LIVE_SLOTS];
  bit          l_predicted      [LIVE_SLOTS];
  bit [1:0]    l_accept_seen    [LIVE_SLOTS];
  bit [1:0]    l_av_accept_seen [LIVE_SLOTS];
  bit [31:0]   l_event_seen     [LIVE_SLOTS];
  bit [511:0]  l_word_seen      [LIVE_SLOTS];
  bit          l_unknown_seen   [LIVE_SLOTS];

  // Versions of each mask word (0 to 15) and priority word (16 to 31), with the last
  // crossing modelled when the write began and when it ended
  bit [31:0]   l_value    [32][LIVE_VERSIONS];
  longint      l_begin    [32][LIVE_VERSIONS];
  longint      l_end      [32][LIVE_VERSIONS];
  int          l_versions [32];
  int          l_lowest   [32];

  int          l_words [2];
  bit [31:0]   l_next_event;
  bit [31:0]   l_last_event;
  longint      l_judged;
  longint      l_accepts;
  longint      l_empty;
  longint      l_fixes;
  longint      l_raced;
  longint      l_raced_new;
  int          l_phase_hits [4];

  task automatic live_init();
    l_active = 0;
    l_stimulus = 0;
    l_pending = 0;
    for (int s = 0; s < LIVE_SLOTS; s++) l_valid[s] = 0;
    l_words[0] = 0;
    l_words[1] = 11;
  endtask

  function automatic bit live_tagging();
    return l_active || l_pending > 0;
  endfunction

  // Keep what the model made of a crossing, to judge its outputs later
  task automatic live_note(input longint first_cycle, input bit [511:0] items, input int record,
                           input bit accepted, input int bunch);
    int s;
    if (!l_active) return;
    s = int'(m_cross % LIVE_SLOTS);
    if (l_valid[s]) schedule_error($sformatf("live crossing %0d still waits for its outputs", l_cross[s]));
    l_valid[s] = 1;
    l_first[s] = first_cycle;
    l_cross[s] = m_cross;
    l_items[s] = items;
    l_record[s] = record;
    l_bunch[s] = bunch;
    l_predicted[s] = accepted;
    l_unknown_seen[s] = 0;
    l_pending++;

    // Hit bits of this record depend on which configuration the crossing met
    if (record >= 0) m_hist_kind[record] = 0;
  endtask

  // Take the outputs of live crossings from the pins, one cycle at a time
  task automatic live_capture();
    if (l_pending == 0) return;
    for (int s = 0; s < LIVE_SLOTS; s++) begin
      if (l_valid[s]) begin
        case (cycle - l_first[s])
          4: begin
            l_accept_seen[s][0] = accept === 1'b1;
            l_event_seen[s] = accept_event;
            if ($isunknown({accept, accept_event})) l_unknown_seen[s] = 1;
          end
          5: begin
            l_accept_seen[s][1] = accept === 1'b1;
            if ($isunknown(accept)) l_unknown_seen[s] = 1;
          end
          6: begin
            l_word_seen[s][255:0] = after_veto_data;
            l_av_accept_seen[s][0] = after_veto_accept === 1'b1;
            if ($isunknown({after_veto_accept, after_veto_data})) l_unknown_seen[s] = 1;
          end
          7: begin
            l_word_seen[s][511:256] = after_veto_data;
            l_av_accept_seen[s][1] = after_veto_accept === 1'b1;
            if ($isunknown({after_veto_accept, after_veto_data})) l_unknown_seen[s] = 1;
            live_judge(s);
            l_valid[s] = 0;
            l_pending--;
          end
          default: ;
        endcase
      end
    end
  endtask

  // Range of versions of one word that crossing n may have met
  task automatic live_range(input int g, input longint n, output int lo, output int hi);
    hi = l_versions[g] - 1;
    while (hi > 0 && n < l_begin[g][hi] + 1) hi--;
    lo = l_lowest[g];
    while (lo < hi && n > l_end[g][lo + 1] + 1) lo++;
    if (lo > hi) lo = hi;
  endtask

  // Compare one item word of the after-veto word with every configuration it may have met
  task automatic live_judge_word(input int s, input int w);
    int mask_lo;
    int mask_hi;
    int prio_lo;
    int prio_hi;
    int mask_used;
    int prio_used;
    bit [31:0] items;
    bit [31:0] seen;
    bit [31:0] first_expected;
    bit differ;
    bit found;
    live_range(w, l_cross[s], mask_lo, mask_hi);
    live_range(16 + w, l_cross[s], prio_lo, prio_hi);
    items = l_items[s][32 * w +: 32];
    seen = l_word_seen[s][32 * w +: 32];
    first_expected = items & ~l_value[w][mask_lo] & l_value[16 + w][prio_lo];
    differ = 0;
    found = 0;
    mask_used = mask_hi;
    prio_used = prio_hi;
    for (int j = mask_lo; j <= mask_hi; j++) begin
      for (int k = prio_lo; k <= prio_hi; k++) begin
        bit [31:0] expected;
        expected = items & ~l_value[w][j] & l_value[16 + w][k];
        if (expected != first_expected) differ = 1;
        if (expected == seen) begin
          found = 1;
          if (j < mask_used) mask_used = j;
          if (k < prio_used) prio_used = k;
        end
      end
    end
    if (!found) begin
      fail($sformatf("crossing %0d word %0d: after-veto bits %h from items %h match no mask %h..%h and priority %h..%h that the writes allow",
                     l_cross[s], w, seen, items, l_value[w][mask_lo], l_value[w][mask_hi],
                     l_value[16 + w][prio_lo], l_value[16 + w][prio_hi]));
      return;
    end

    // Once a crossing has met a newer version, later crossings may not go back
    if (differ) begin
      l_raced++;
      if (mask_used > mask_lo || prio_used > prio_lo) l_raced_new++;
    end
    l_lowest[w] = mask_used;
    l_lowest[16 + w] = prio_used;
  endtask

  task automatic live_judge(input int s);
    bit seen;
    bit [511:0] word;
    int delta;
    seen = l_accept_seen[s][0];
    word = l_word_seen[s];
    l_judged++;
    if (l_unknown_seen[s])
      fail($sformatf("crossing %0d: unknown value on the accept or after-veto pins", l_cross[s]));

    // Check the accept against its own after-veto word
    if (l_accept_seen[s] != {2{seen}} || l_av_accept_seen[s] != {2{seen}})
      fail($sformatf("crossing %0d: accept %b%b but after_veto_accept %b%b", l_cross[s],
                     l_accept_seen[s][0], l_accept_seen[s][1], l_av_accept_seen[s][0], l_av_accept_seen[s][1]));
    if (seen != |word)
      fail($sformatf("crossing %0d: accept %0b with after-veto word %h", l_cross[s], seen, word));
    if ((word & ~l_items[s]) != '0)
      fail($sformatf("crossing %0d: after-veto bits %h for items that were not sent", l_cross[s], word & ~l_items[s]));
    for (int w = 0; w < 16; w++) live_judge_word(s, w);

    // Check that each accept takes the next event number
    if (seen) begin
      if (l_event_seen[s] !== l_next_event)
        fail($sformatf("crossing %0d: event number %h, expected %h", l_cross[s], l_event_seen[s], l_next_event));
      l_last_event = l_event_seen[s];
      l_next_event = {l_event_seen[s][31:24], l_event_seen[s][23:0] + 24'd1};
      l_accepts++;
    end else begin
      if (l_event_seen[s] !== l_last_event)
        fail($sformatf("crossing %0d: event number %h without an accept, expected %h", l_cross[s], l_event_seen[s], l_last_event));
      l_empty++;
    end

    // Correct the model where the write reached this crossing on the other side
    delta = int'(seen) - int'(l_predicted[s]);
    if (delta != 0) begin
      l_fixes++;
      m_since = m_since + 24'(delta);
      m_accepts += delta;
      if (l_record[s] >= 0) begin
        m_hist[l_record[s]][0] = seen;
        m_hist[l_record[s]][8] = seen;
      end
      m_bunch_acc[l_bunch[s]] += delta;
      if (m_bunch_last_x[l_bunch[s]] == l_cross[s]) m_bunch_recent_acc[l_bunch[s]][0] = seen;
    end
  endtask

  // Bring the ring and event state of the model back in line once every live crossing is judged
  task automatic live_resync();
    if (m_since != l_next_event[23:0] || m_ecr != l_next_event[31:24])
      schedule_error($sformatf("model event count %h%h after the live writes, pins give %h", m_ecr, m_since, l_next_event));
    m_event = l_last_event;
    for (int r = 0; r < RULES; r++) begin
      m_count[r] = 0;
      for (int k = 1; k < m_rule_w[r]; k++)
        m_count[r] += int'(m_hist[(m_ptr - k + RING) % RING][0]);
    end
    m_zero_run = 0;
    for (int k = 1; k <= RING && k <= m_records; k++) begin
      if (m_hist[(m_ptr - k + RING) % RING][0]) break;
      m_zero_run++;
    end
    m_ring_stopped = !m_running && m_records >= RING && m_zero_run >= RING;
  endtask

  // One or two items of each written word in every crossing, sometimes one more elsewhere
  task automatic live_crossing(output crossing_t c);
    c = empty_crossing();
    for (int k = 0; k < 2; k++) begin
      int count;
      count = 1 + rand_below(2);
      for (int i = 0; i < count; i++) begin
        int item;
        item = 32 * l_words[k] + ((rand_below(3) == 0) ? 5 : rand_below(32));
        if (item < 256) c.beat0[item] = 1;
        else c.beat1[item - 256] = 1;
      end
    end
    if (rand_below(8) == 0) begin
      int item;
      item = rand_below(512);
      if (item / 32 != l_words[0] && item / 32 != l_words[1]) begin
        if (item < 256) c.beat0[item] = 1;
        else c.beat1[item - 256] = 1;
      end
    end
  endtask

  // Flip priorities and masks of two item words, one in each beat, while every crossing
  // carries items of both. Low-priority items are vetoed and high-priority ones pass, so
  // each write can turn a crossing's accept on or off.
  task automatic live_configuration_writes(input int writes);
    int saved_ecr_pm;
    bit [31:0] rdata;
    bit error;
    $display("[%0t] live writes: %0d mask and priority writes to item words %0d and %0d while deciding",
             $time, writes, l_words[0], l_words[1]);
    if (g_busy_pm != 0 || g_busy_state != '0 || !emulators_empty())
      schedule_error("live writes need veto_hp at 0: no busy line and no emulator event");
    begin
      bit lp_vetoed;
      lp_vetoed = 0;
      for (int r = 0; r < RULES; r++) if (m_rule_en[r] && m_rule_n[r] == 0) lp_vetoed = 1;
      for (int e = 0; e < EMULATOR_COUNT; e++) if (m_emu_en[e]) lp_vetoed = 0;
      if (!lp_vetoed) schedule_error("live writes need a rule with N=0 and no emulator enabled");
    end
    if (!m_running) schedule_error("live writes need a running block");

    // Stop ECRs so that event numbers only count accepts
    saved_ecr_pm = g_ecr_pm;
    g_ecr_pm = 0;
    wait_crossings(4);

    // Start from the written configuration as version 0 of every word
    for (int g = 0; g < 32; g++) begin
      l_value[g][0] = (g < 16) ? m_mask[32 * g +: 32] : m_prio[32 * (g - 16) +: 32];
      l_begin[g][0] = -1000;
      l_end[g][0] = -1000;
      l_versions[g] = 1;
      l_lowest[g] = 0;
    end
    l_next_event = {m_ecr, m_since};
    l_last_event = m_event;
    l_judged = 0;
    l_accepts = 0;
    l_empty = 0;
    l_fixes = 0;
    l_raced = 0;
    l_raced_new = 0;
    for (int p = 0; p < 4; p++) l_phase_hits[p] = 0;
    l_active = 1;
    l_stimulus = 1;
    wait_crossings(4);

    for (int k = 0; k < writes; k++) begin
      int g;
      int v;
      int word;
      bit [31:0] data;
      longint xb;
      longint xe;
      realtime begin_time;
      word = l_words[rand_below(2)];
      g = rand_below(2) ? word : 16 + word;
      v = l_versions[g];
      if (v >= LIVE_VERSIONS) begin
        schedule_error("too many live writes to one word");
        break;
      end
      if (g < 16) data = $urandom & $urandom;
      else data = l_value[g][v - 1] ^ $urandom;
      repeat (rand_below(3)) @(negedge apb_pclk);

      // Enter the version before the transfer, because the core may use it at once
      l_value[g][v] = data;
      l_begin[g][v] = m_cross;
      l_end[g][v] = 64'h3FFF_FFFF_FFFF_FFFF;
      l_versions[g] = v + 1;
      apb_transfer(1, (g < 16) ? a_item_mask(word) : a_item_priority(word), data, 4'hF, rdata, error, xb, xe, begin_time);
      l_end[g][v] = xe;
      if (error !== 1'b0) fail($sformatf("live write %0d to %s %0d refused", k, (g < 16) ? "ITEM_MASK" : "ITEM_PRIORITY", word));
      l_phase_hits[{g_phase, core_clk}]++;
      if (g < 16) m_mask[32 * word +: 32] = data;
      else m_prio[32 * word +: 32] = data;
      g_items_dirty = 1;
      if ((k + 1) % 40 == 0)
        $display("[%0t] live writes: %0d done, %0d crossings judged, %0d accepted, %0d empty, %0d depended on a write (%0d met the new value)",
                 $time, k + 1, l_judged, l_accepts, l_empty, l_raced, l_raced_new);
    end

    // Let the last live crossings leave the pins, then bring the model back in line
    g_quiet_depth++;
    g_quiet = 1;
    l_stimulus = 0;
    wait_crossings(4);
    l_active = 0;
    while (l_pending > 0) @(negedge core_clk);
    live_resync();
    wait_crossings(2);
    g_quiet_depth--;
    if (g_quiet_depth == 0) g_quiet = 0;
    g_ecr_pm = saved_ecr_pm;

    for (int p = 0; p < 4; p++)
      if (l_phase_hits[p] == 0) schedule_error($sformatf("no live write ended in crossing quarter %0d", p));
    $display("[%0t] live writes: %0d crossings judged, %0d accepted, %0d empty, %0d depended on a write (%0d met the new value), %0d model corrections",
             $time, l_judged, l_accepts, l_empty, l_raced, l_raced_new, l_fixes);
    $display("[%0t] live writes: completions by crossing quarter %0d %0d %0d %0d",
             $time, l_phase_hits[0], l_phase_hits[1], l_phase_hits[2], l_phase_hits[3]);
  endtask
