// APB transfers and register checks

  bit          apb_monitor_on;
  realtime     core_release_time;
  int          core_resets;
  longint      apb_transfers;
  longint      apb_errors_seen;
  int          apb_longest;

  // APB cycles after the core reset rises in which a transfer may still be refused
  localparam int CORE_WINDOW_CYCLES = 16;

  localparam bit [15:0] A_ID            = 16'h0000;
  localparam bit [15:0] A_CTRL          = 16'h0004;
  localparam bit [15:0] A_STATUS        = 16'h0008;
  localparam bit [15:0] A_HOLDOFF       = 16'h000C;
  localparam bit [15:0] A_COMMAND       = 16'h0010;
  localparam bit [15:0] A_INFO          = 16'h0014;
  localparam bit [15:0] A_BUNCH_NOW     = 16'h0018;
  localparam bit [15:0] A_EVENT_NOW     = 16'h001C;
  localparam bit [15:0] A_RING_POINTER  = 16'h0020;
  localparam bit [15:0] A_BUSY_MASK_LO  = 16'h0060;
  localparam bit [15:0] A_BUSY_MASK_HI  = 16'h0064;
  localparam bit [15:0] A_BUSY_STATE_LO = 16'h0068;
  localparam bit [15:0] A_BUSY_STATE_HI = 16'h006C;
  localparam bit [15:0] A_MBIST_CTRL    = 16'h0024;
  localparam bit [15:0] A_MBIST_STATUS  = 16'h0028;
  localparam bit [15:0] A_MBIST_FAIL    = 16'h002C;

  localparam bit [31:0] BLOCK_ID = 32'h5044_5403;
  localparam bit [31:0] MASK_RESET = 32'hFFFF_FFFF;

  localparam bit [31:0] CLEAR_DEAD        = 32'h1;
  localparam bit [31:0] CLEAR_BUNCH       = 32'h2;
  localparam bit [31:0] CLEAR_HIGH_WATER  = 32'h4;
  localparam bit [31:0] CLEAR_PHASE_ERROR = 32'h8;

  localparam int ST_RUNNING = 0;
  localparam int ST_LOCKED = 1;
  localparam int ST_HOLDOFF = 2;
  localparam int ST_RING_SWEPT = 3;
  localparam int ST_RULES_IDLE = 4;
  localparam int ST_EMULATORS_EMPTY = 5;
  localparam int ST_SWEEP_BUSY = 6;
  localparam int ST_PHASE_ERROR = 7;

  localparam int MB_BUSY = 0;
  localparam int MB_DONE = 1;
  localparam int MB_PASS = 2;
  localparam int MB_READY = 3;
  localparam bit [31:0] MB_START = 32'h8000_0000;
  localparam int MB_FULL_CYCLES = 30720;
  localparam int MB_BUNCH_CYCLES = 13312;
  localparam int MB_LATENCY = 16;

  // Core cycles at the start and end of the latest transfer
  longint      t_cycle_begin;
  longint      t_cycle_end;

  function automatic bit [15:0] a_rule_cfg(input int r);     return 16'h0040 + 16'(4 * r); endfunction
  function automatic bit [15:0] a_rule_count(input int r);   return 16'h0050 + 16'(4 * r); endfunction
  function automatic bit [15:0] a_cause_dead(input int k);   return 16'h0080 + 16'(4 * k); endfunction
  function automatic bit [15:0] a_busy_dead(input int i);    return 16'h0100 + 16'(4 * i); endfunction
  function automatic bit [15:0] a_emu_cfg(input int e);      return 16'h0400 + 16'(16 * e); endfunction
  function automatic bit [15:0] a_emu_readout(input int e);  return 16'h0404 + 16'(16 * e); endfunction
  function automatic bit [15:0] a_emu_state(input int e);    return 16'h0408 + 16'(16 * e); endfunction
  function automatic bit [15:0] a_emu_dead(input int e);     return 16'h040C + 16'(16 * e); endfunction
  function automatic bit [15:0] a_item_mask(input int w);    return 16'h0800 + 16'(4 * w); endfunction
  function automatic bit [15:0] a_item_priority(input int w);return 16'h0840 + 16'(4 * w); endfunction
  function automatic bit [15:0] a_history(input int i);      return 16'h1000 + 16'(4 * i); endfunction
  function automatic bit [15:0] a_bunch_count(input int b);  return 16'h4000 + 16'(4 * b); endfunction

  function automatic bit [31:0] rule_word(input bit enable, input int n, input int w);
    bit [31:0] word;
    word = 0;
    word[9:0] = n;
    word[26:16] = w;
    word[31] = enable;
    return word;
  endfunction

  function automatic bit [31:0] emu_word(input bit enable, input int depth, input int threshold);
    bit [31:0] word;
    word = 0;
    word[6:0] = depth;
    word[14:8] = threshold;
    word[31] = enable;
    return word;
  endfunction

  function automatic reg_kind_t decode(input bit [15:0] addr, output int index);
    index = 0;
    if (addr[1:0] != 0) return K_NONE;
    case (addr)
      A_ID:            return K_ID;
      A_CTRL:          return K_CTRL;
      A_STATUS:        return K_STATUS;
      A_HOLDOFF:       return K_HOLDOFF;
      A_COMMAND:       return K_COMMAND;
      A_INFO:          return K_INFO;
      A_BUNCH_NOW:     return K_BUNCH_NOW;
      A_EVENT_NOW:     return K_EVENT_NOW;
      A_RING_POINTER:  return K_RING_POINTER;
      A_BUSY_MASK_LO:  return K_BUSY_MASK_LO;
      A_BUSY_MASK_HI:  return K_BUSY_MASK_HI;
      A_BUSY_STATE_LO: return K_BUSY_STATE_LO;
      A_BUSY_STATE_HI: return K_BUSY_STATE_HI;
      A_MBIST_CTRL:    return K_MBIST_CTRL;
      A_MBIST_STATUS:  return K_MBIST_STATUS;
      A_MBIST_FAIL:    return K_MBIST_FAIL;
      default: ;
    endcase
    if (addr >= 16'h0040 && addr < 16'h0050) begin
      index = (addr - 16'h0040) / 4;
      return K_RULE_CFG;
    end
    if (addr >= 16'h0050 && addr < 16'h0060) begin
      index = (addr - 16'h0050) / 4;
      return K_RULE_COUNT;
    end
    if (addr >= 16'h0080 && addr < 16'h0080 + 4 * 7) begin
      index = (addr - 16'h0080) / 4;
      return K_CAUSE_DEAD;
    end
    if (addr >= 16'h0100 && addr < 16'h0100 + 4 * BUSY_LINES) begin
      index = (addr - 16'h0100) / 4;
      return K_BUSY_DEAD;
    end
    if (addr >= 16'h0400 && addr < 16'h0400 + 16 * EMULATOR_COUNT) begin
      index = (addr - 16'h0400) / 16;
      case (addr[3:2])
        2'd0: return K_EMU_CFG;
        2'd1: return K_EMU_READOUT;
        2'd2: return K_EMU_STATE;
        default: return K_EMU_DEAD;
      endcase
    end
    if (addr >= 16'h0800 && addr < 16'h0840) begin
      index = (addr - 16'h0800) / 4;
      return K_ITEM_MASK;
    end
    if (addr >= 16'h0840 && addr < 16'h0880) begin
      index = (addr - 16'h0840) / 4;
      return K_ITEM_PRIORITY;
    end
    if (addr >= 16'h1000 && addr < 16'h2000) begin
      index = (addr - 16'h1000) / 4;
      return K_HISTORY;
    end
    if (addr >= 16'h4000 && addr < 16'h4000 + 4 * BUNCHES) begin
      index = (addr - 16'h4000) / 4;
      return K_BUNCH_COUNT;
    end
    return K_NONE;
  endfunction

  function automatic bit writable(input reg_kind_t kind);
    case (kind)
      K_CTRL, K_HOLDOFF, K_COMMAND, K_RULE_CFG, K_BUSY_MASK_LO, K_BUSY_MASK_HI,
      K_EMU_CFG, K_EMU_READOUT, K_ITEM_MASK, K_ITEM_PRIORITY, K_MBIST_CTRL: return 1;
      default: return 0;
    endcase
  endfunction

  // Bits outside every field of a writable register
  function automatic bit [31:0] unused_bits(input reg_kind_t kind);
    case (kind)
      K_CTRL:         return 32'hFFFF_FFFC;
      K_HOLDOFF:      return 32'hFFFC_0000;
      K_COMMAND:      return 32'hFFFF_FFF0;
      K_RULE_CFG:     return 32'h7800_FC00;
      K_BUSY_MASK_HI: return 32'hFFFF_0000;
      K_EMU_CFG:      return 32'h7FFF_8080;
      K_EMU_READOUT:  return 32'hFFFF_F000;
      K_MBIST_CTRL:   return 32'h7FFF_FE00;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic longint window_start(input longint xb, input longint xe);
    longint from;
    from = xb - 4;
    if (from < m_epoch) from = m_epoch;
    if (xe - from >= SNAPS - 1) from = xe - SNAPS + 2;
    return from;
  endfunction

  // Self-test running over the core cycles cb to ce, as 0, 1 or 2 where it may start or end
  function automatic int mbist_running(input longint cb, input longint ce);
    if (!m_mb_started) return 0;
    if (ce < m_mb_start_lo || cb > m_mb_end_hi) return 0;
    if (cb > m_mb_start_hi && ce < m_mb_end_lo) return 1;
    return 2;
  endfunction

  // READY over a transfer, as 0, 1 or 2
  function automatic int mbist_ready(input longint xb, input longint xe, input longint cb, input longint ce);
    int running;
    bit zero_seen;
    bit one_seen;
    running = mbist_running(cb, ce);
    if (running == 1) return 0;
    zero_seen = 0;
    one_seen = 0;
    for (longint s = window_start(xb, xe); s <= xe; s++) begin
      int slot;
      slot = int'(s % SNAPS);
      if (s_ready[slot] != 1) zero_seen = 1;
      if (s_ready[slot] != 0) one_seen = 1;
    end
    if (running == 2) zero_seen = 1;
    if (zero_seen && one_seen) return 2;
    return one_seen ? 1 : 0;
  endfunction

  // Expected PSLVERR, as 0 for none, 1 for refused and 2 where either is allowed
  function automatic int expected_error(input bit write, input bit [15:0] addr, input bit [3:0] strb,
                                        input bit [31:0] data, input longint xb, input longint xe,
                                        input longint cb = -1, input longint ce = -1);
    reg_kind_t kind;
    int index;
    int result;
    int idle_seen;
    int busy_seen;
    int running;
    if (cb < 0) begin
      cb = cycle;
      ce = cycle;
    end
    kind = decode(addr, index);
    if (kind == K_NONE) return 1;
    running = mbist_running(cb, ce);
    if (!write) begin
      if (kind == K_HISTORY || kind == K_BUNCH_COUNT) return running;
      return 0;
    end
    if (strb != 4'hF) return 1;
    if (!writable(kind)) return 1;
    result = 0;
    case (kind)
      K_CTRL, K_COMMAND: begin
        if ((kind == K_CTRL && data[0]) || (kind == K_COMMAND && data[1])) begin
          if (running == 1) return 1;
          if (running == 2) result = 2;
        end
      end
      K_MBIST_CTRL: begin
        if (data[31]) begin
          int ready;
          if (data[8:0] == 0) return 1;
          ready = mbist_ready(xb, xe, cb, ce);
          if (ready == 0) return 1;
          if (ready == 2) result = 2;
        end
      end
      K_EMU_CFG: if (data[6:0] < 1 || data[6:0] > 64 || data[14:8] > 64) return 1;
      K_EMU_READOUT: if (data[11:0] == 0) return 1;
      K_RULE_CFG: begin
        if (data[26:16] < 1 || data[26:16] > 1024) return 1;
        idle_seen = 0;
        busy_seen = 0;
        for (longint s = window_start(xb, xe); s <= xe; s++) begin
          int slot;
          slot = int'(s % SNAPS);
          if (s_status_free[slot][ST_RULES_IDLE]) begin
            idle_seen = 1;
            busy_seen = 1;
          end else if (s_status[slot][ST_RULES_IDLE]) idle_seen = 1;
          else busy_seen = 1;
        end
        if (busy_seen && idle_seen) result = 2;
        else if (busy_seen) return 1;
      end
      default: ;
    endcase
    if ((data & unused_bits(kind)) != 0) result = 2;
    return result;
  endfunction

  task automatic apb_transfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                              input bit [3:0] strb, output bit [31:0] rdata, output bit error,
                              output longint xb, output longint xe, output realtime begin_time);
    int cycles;
    bit completed;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom;
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'($urandom);
    xb = m_cross;
    begin_time = $realtime;
    t_cycle_begin = cycle;
    #1;
    if (apb_pready === 1'b1) fail($sformatf("APB %h: PREADY high in the setup phase", addr));
    cycles = 1;
    completed = 0;
    while (!completed && cycles < 64) begin
      @(negedge apb_pclk);
      apb_penable = 1;
      #1;
      cycles++;
      if (apb_pready === 1'b1) completed = 1;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!completed) begin
      fail($sformatf("APB %h: no PREADY within %0d cycles", addr, cycles));
      error = 1'bx;
    end else if (cycles > 16) begin
      fail($sformatf("APB %h: transfer took %0d cycles, more than 16", addr, cycles));
    end
    if (cycles > apb_longest) apb_longest = cycles;
    @(posedge apb_pclk);
    #1;
    xe = m_cross;
    t_cycle_end = cycle;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_transfers++;
    if (error === 1'b1) apb_errors_seen++;
  endtask

  // Hold the items quiet, or the orbit strobes back, around a write whose crossing of effect is free.
  // The model then gives one answer whichever crossing the write reaches.
  task automatic wait_crossings(input int n);
    longint target;
    target = m_cross + n;
    while (m_cross < target) @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic bit crossings_flow();
    return g_mode == 2 && core_rst_n === 1'b1;
  endfunction

  task automatic prepare_write(input reg_kind_t kind, input int index, input bit [31:0] data, output int style);
    style = 0;
    if (!crossings_flow()) return;
    if (kind == K_CTRL || kind == K_HOLDOFF) begin
      style = 1;
      g_hold_strobes++;
      wait_crossings(2);
      if (g_orbit_period == 0)
        while (m_bunch < 3 || m_bunch > BUNCHES - 60) @(negedge core_clk);
      if (kind == K_CTRL) m_run_unsure = 1;
      else m_holdoff_unsure = 1;

      // Send no items while a change of PREVENT_HIGH is in flight, because it reaches
      // the decision in some crossing of the transfer. The crossings on either side are
      // modelled exactly.
      if (kind == K_CTRL && m_running && data[1] != m_prevent_high) begin
        style = 3;
        g_quiet_depth++;
        g_quiet = 1;
      end
    end else if (kind == K_ITEM_MASK || kind == K_ITEM_PRIORITY || kind == K_BUSY_MASK_LO ||
                 kind == K_BUSY_MASK_HI || kind == K_EMU_CFG || kind == K_EMU_READOUT) begin
      if (m_running || !m_ring_stopped) begin
        style = 2;
        g_quiet_depth++;
        g_quiet = 1;
        wait_crossings(3);
        if ((kind == K_EMU_CFG || kind == K_EMU_READOUT) && m_occ[index] != 0)
          schedule_error($sformatf("emulator %0d written while holding events and deciding", index));
      end else if (kind == K_EMU_READOUT && m_occ[index] != 0) begin
        schedule_error($sformatf("emulator %0d readout written while holding events", index));
      end
    end
  endtask

  task automatic finish_write(input int style);
    if (style == 1 || style == 3) begin
      m_run_unsure = 0;
      m_holdoff_unsure = 0;
      g_hold_strobes--;
    end
    if (style == 3) begin
      g_quiet_depth--;
      if (g_quiet_depth == 0) g_quiet = 0;
    end else if (style == 2) begin
      wait_crossings(2);
      g_quiet_depth--;
      if (g_quiet_depth == 0) g_quiet = 0;
    end
  endtask

  task automatic model_write(input reg_kind_t kind, input int index, input bit [31:0] data,
                             input longint xb, input longint xe);
    case (kind)
      K_CTRL: begin
        m_run = data[0];
        m_prevent_high = data[1];
      end
      K_HOLDOFF: begin
        m_holdoff_hi = data[17:0] + 1;
        m_holdoff_lo = int'(data[17:0]) - int'(xe - xb) - 1;
        if (m_holdoff_lo < 0) m_holdoff_lo = 0;
      end
      K_COMMAND: begin
        if (data[0]) begin
          longint from;
          from = window_start(xb, xe);
          m_dead_bases = 0;
          for (longint s = from; s <= xe && m_dead_bases < 32; s++) begin
            for (int d = 0; d < DEAD_COUNTERS; d++)
              m_dead_base[m_dead_bases][d] = s_dead[int'(s % SNAPS)][d];
            m_dead_bases++;
          end
          m_dead_viable = (m_dead_bases >= 32) ? 32'hFFFF_FFFF : ((32'h1 << m_dead_bases) - 1);
        end
        if (data[2]) begin
          for (longint s = window_start(xb, xe); s <= xe; s++)
            for (int e = 0; e < EMULATOR_COUNT; e++)
              if (s_emu[int'(s % SNAPS)][e][6:0] != m_occ[e])
                schedule_error($sformatf("high-water clear while emulator %0d moves", e));
          for (int e = 0; e < EMULATOR_COUNT; e++) m_high[e] = m_occ[e];
        end
        if (data[3]) m_phase_error = 0;
      end
      K_RULE_CFG: begin
        m_rule_n[index] = data[9:0];
        m_rule_w[index] = data[26:16];
        m_rule_en[index] = data[31];
        m_count[index] = 0;
        for (int k = 1; k < m_rule_w[index]; k++)
          m_count[index] += int'(m_hist[(m_ptr - k + RING) % RING][0]);
      end
      K_BUSY_MASK_LO: m_busy_mask[31:0] = data;
      K_BUSY_MASK_HI: m_busy_mask[47:32] = data[15:0];
      K_EMU_CFG: begin
        m_emu_en[index] = data[31];
        m_emu_depth[index] = data[6:0];
        m_emu_threshold[index] = data[14:8];
      end
      K_EMU_READOUT: m_emu_readout[index] = data[11:0];
      K_ITEM_MASK: begin
        m_mask[index*32 +: 32] = data;
        g_items_dirty = 1;
      end
      K_ITEM_PRIORITY: begin
        m_prio[index*32 +: 32] = data;
        g_items_dirty = 1;
      end
      K_MBIST_CTRL: if (data[31]) mbist_model_start(data[8:0]);
      default: ;
    endcase
    s_ready[int'(m_cross % SNAPS)] = byte'(ready_condition(s_status[int'(m_cross % SNAPS)], s_status_free[int'(m_cross % SNAPS)]));
    if (kind != K_COMMAND || data[2]) begin
      int slot;
      slot = int'(m_cross % SNAPS);
      for (int e = 0; e < EMULATOR_COUNT; e++) s_emu[slot][e] = emu_state_word(e);
    end
  endtask

  // Per-bunch bases at the start and end of a clear sweep
  task automatic bunch_sweep_begin(input longint xb);
    for (int b = 0; b < BUNCHES; b++) begin
      m_bunch_base_live_hi[b] = m_bunch_live[b];
      m_bunch_base_acc_hi[b] = m_bunch_acc[b];
      if (m_bunch_last_x[b] >= xb - 4) begin
        m_bunch_base_live_hi[b] -= int'(m_bunch_recent_live[b][0]);
        m_bunch_base_acc_hi[b] -= int'(m_bunch_recent_acc[b][0]);
      end
    end
  endtask

  task automatic bunch_sweep_end();
    for (int b = 0; b < BUNCHES; b++) begin
      m_bunch_base_live_lo[b] = m_bunch_live[b];
      m_bunch_base_acc_lo[b] = m_bunch_acc[b];
    end
    m_bunch_defined = 1;
    m_bunch_macro_defined = '1;
    m_sweep_pending = 0;
    s_ready[int'(m_cross % SNAPS)] = byte'(ready_condition(s_status[int'(m_cross % SNAPS)], s_status_free[int'(m_cross % SNAPS)]));
  endtask

  // Take START into the model. The test leaves every row of its macros at 0, and no
  // access can reach them before it ends, so the end state is entered at once.
  task automatic mbist_model_start(input bit [8:0] mask);
    bit [8:0] clean;
    bit [8:0] faulty;
    longint length;
    m_mb_started = 1;
    m_mb_mask = mask;
    m_mb_fail = m_mb_predict_fail;
    m_mb_word = m_mb_predict_word;
    faulty = mask & m_mb_predict_faulty;
    clean = mask & ~faulty;
    m_mb_predict_fail = 0;
    m_mb_predict_word = 0;
    m_mb_predict_faulty = 0;
    length = (mask[8:7] != 0) ? MB_FULL_CYCLES : MB_BUNCH_CYCLES;
    m_mb_start_lo = t_cycle_begin;
    m_mb_start_hi = t_cycle_end;
    m_mb_end_lo = t_cycle_begin + length;
    m_mb_end_hi = t_cycle_end + length + MB_LATENCY - 1;

    // Hold the ring, and widen the margins of its sweep if the test delays it
    m_mb_ring_held = 1;
    m_mb_release = (m_mb_end_lo + m_mb_end_hi) / 2;
    if (!m_locked || m_records < RING) m_sweep_slack = 16;

    for (int i = 0; i < RING; i++) begin
      if (mask[7]) begin
        m_hist[i][7:0] = 0;
        m_hist_old[i][7:0] = 0;
      end
      if (mask[8]) begin
        m_hist[i][15:8] = 0;
        m_hist_old[i][15:8] = 0;
      end
      if (faulty[8:7] != 0) m_hist_kind[i] = 0;
      else if (clean[8:7] == 2'b11) m_hist_kind[i] = 2;
    end
    for (int b = 0; b < BUNCHES; b++) begin
      if (clean[b % 7]) begin
        m_bunch_base_live_hi[b] = m_bunch_live[b];
        m_bunch_base_acc_hi[b] = m_bunch_acc[b];
        m_bunch_base_live_lo[b] = m_bunch_live[b];
        m_bunch_base_acc_lo[b] = m_bunch_acc[b];
        m_bunch_recent_live[b] = 0;
        m_bunch_recent_acc[b] = 0;
      end
    end
    m_bunch_macro_defined = (m_bunch_macro_defined | clean[6:0]) & ~faulty[6:0];
  endtask

  function automatic bit in_range16(input bit [15:0] value, input int lo, input int hi);
    bit [15:0] offset;
    if (hi < lo) return 0;
    offset = value - 16'(lo);
    return int'(offset) <= hi - lo;
  endfunction

  function automatic int popcount3(input bit [2:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]);
  endfunction

  longint      checked_reads;
  longint      skipped_reads;

  // Self-test status and first failure over a transfer. The status bits follow the
  // test's start and end windows, READY the snapshots once the test has ended.
  function automatic bit mbist_read_ok(input reg_kind_t kind, input bit [31:0] value, input longint xb,
                                       input longint xe, input longint cb, input longint ce,
                                       output bit [31:0] expected, output string what);
    int running;
    bit busy;
    bit done;
    bit ok;
    running = mbist_running(cb, ce);
    expected = 0;
    what = "";
    if (kind == K_MBIST_FAIL) begin
      if (!m_mb_started) return value == 0;
      expected = m_mb_word;
      if (running == 0) return value == m_mb_word;
      return value == m_mb_word || value == 0;
    end

    busy = value[MB_BUSY];
    done = value[MB_DONE];
    ok = (value & 32'hFFFE_00F0) == 0;
    if (!m_mb_started) begin
      ok = ok && !busy && !done && !value[MB_PASS] && value[16:8] == 0;
    end else if (running == 1) begin
      expected = 32'h1;
      ok = ok && busy && !done && !value[MB_PASS] && !value[MB_READY] && (value[16:8] & ~m_mb_fail) == 0;
    end else if (running == 0) begin
      expected = {15'b0, m_mb_fail, 4'b0, 1'b0, m_mb_fail == 0, 1'b1, 1'b0};
      ok = ok && !busy && done && value[MB_PASS] == (m_mb_fail == 0) && value[16:8] == m_mb_fail;
    end else begin
      expected = 32'h1;
      what = " near the start or end of the test";
      ok = ok && (busy != done) && value[MB_PASS] == (done && m_mb_fail == 0);
      if (done) ok = ok && value[16:8] == m_mb_fail;
      else ok = ok && (value[16:8] & ~m_mb_fail) == 0 && !value[MB_READY];
    end

    // Check READY against the snapshots once no test runs
    if (!(m_mb_started && busy)) begin
      bit ready_ok;
      ready_ok = 0;
      for (longint s = window_start(xb, xe); s <= xe; s++) begin
        int slot;
        slot = int'(s % SNAPS);
        if (s_ready[slot] == 2 || s_ready[slot] == int'(value[MB_READY])) ready_ok = 1;
      end
      if (running == 2 && !value[MB_READY]) ready_ok = 1;
      if (!ready_ok) what = {what, " READY"};
      expected[MB_READY] = s_ready[int'(xe % SNAPS)] == 1;
      ok = ok && ready_ok;
    end
    return ok;
  endfunction

  // Compare a read with the model over the snapshots of the transfer
  task automatic check_read(input reg_kind_t kind, input int index, input bit [15:0] addr,
                            input bit [31:0] value, input longint xb, input longint xe,
                            input int live_begin, input int acc_begin);
    longint from;
    bit ok;
    bit [31:0] expected;
    string what;
    from = window_start(xb, xe);
    ok = 0;
    expected = 0;
    what = "";
    case (kind)
      K_ID: begin expected = BLOCK_ID; ok = value == expected; end
      K_CTRL: begin expected = {30'b0, m_prevent_high, m_run}; ok = value == expected; end
      K_COMMAND: begin expected = 0; ok = value == 0; end
      K_INFO: begin
        expected = {8'd0, 8'(BUSY_LINES), 8'(RULES), 8'(EMULATOR_COUNT)};
        ok = value == expected;
      end
      K_RULE_CFG: begin
        expected = rule_word(m_rule_en[index], m_rule_n[index], m_rule_w[index]);
        ok = value == expected;
      end
      K_BUSY_MASK_LO: begin expected = m_busy_mask[31:0]; ok = value == expected; end
      K_BUSY_MASK_HI: begin expected = {16'b0, m_busy_mask[47:32]}; ok = value == expected; end
      K_EMU_CFG: begin
        expected = emu_word(m_emu_en[index], m_emu_depth[index], m_emu_threshold[index]);
        ok = value == expected;
      end
      K_EMU_READOUT: begin expected = m_emu_readout[index]; ok = value == expected; end
      K_ITEM_MASK: begin expected = m_mask[index*32 +: 32]; ok = value == expected; end
      K_ITEM_PRIORITY: begin expected = m_prio[index*32 +: 32]; ok = value == expected; end
      K_STATUS: begin
        ok = value[31:8] == 0;
        for (int b = 0; b < 8; b++) begin
          bit bit_ok;
          bit_ok = 0;
          for (longint s = from; s <= xe; s++) begin
            int slot;
            slot = int'(s % SNAPS);
            if (s_status_free[slot][b] || s_status[slot][b] == value[b]) bit_ok = 1;
          end
          if (!bit_ok) begin
            ok = 0;
            what = {what, $sformatf(" bit %0d", b)};
          end
        end
        expected = s_status[int'(xe % SNAPS)];
      end
      K_HOLDOFF: begin
        ok = 0;
        for (longint s = from; s <= xe; s++) begin
          int slot;
          slot = int'(s % SNAPS);
          if (value[31:18] == 0 && int'(value) >= s_holdoff_lo[slot] && int'(value) <= s_holdoff_hi[slot]) ok = 1;
        end
        expected = s_holdoff_hi[int'(xe % SNAPS)];
        what = $sformatf(" range %0d..%0d", s_holdoff_lo[int'(xe % SNAPS)], s_holdoff_hi[int'(xe % SNAPS)]);
      end
      K_BUNCH_NOW, K_EVENT_NOW, K_RING_POINTER: begin
        for (longint s = from; s <= xe; s++) begin
          int slot;
          slot = int'(s % SNAPS);
          if (kind == K_BUNCH_NOW) expected = s_bunch[slot];
          else if (kind == K_EVENT_NOW) expected = s_event[slot];
          else expected = s_ptr[slot];
          if (value == expected) ok = 1;
        end

        // The pointer is not known while a sweep that a test held runs
        if (kind == K_RING_POINTER && m_sweep_slack > 4 && m_locked && m_xsweep < RING + m_sweep_slack) begin
          ok = 1;
          skipped_reads++;
        end
      end
      K_MBIST_CTRL: begin expected = 0; ok = value == 0; end
      K_MBIST_STATUS, K_MBIST_FAIL: ok = mbist_read_ok(kind, value, xb, xe, t_cycle_begin, t_cycle_end, expected, what);
      K_RULE_COUNT: begin
        bit known;
        known = 1;
        for (longint s = from; s <= xe; s++) begin
          int slot;
          slot = int'(s % SNAPS);
          if (!s_count_known[slot]) known = 0;
          expected = s_count[slot][index];
          if (value == expected) ok = 1;
        end
        if (!known) begin
          ok = 1;
          skipped_reads++;
        end
      end
      K_BUSY_STATE_LO, K_BUSY_STATE_HI: begin
        bit paused_seen;
        paused_seen = 0;
        for (longint s = from; s <= xe; s++) begin
          int slot;
          slot = int'(s % SNAPS);
          expected = (kind == K_BUSY_STATE_LO) ? s_busy[slot][31:0] : {16'b0, s_busy[slot][47:32]};
          if (s >= m_epoch + 1 && value == expected) ok = 1;
          if (!s_running[slot]) paused_seen = 1;
        end
        if (paused_seen || xe <= m_epoch) begin
          if (m_busy_any) ok = 1;
          foreach (m_busy_seen[i]) begin
            expected = (kind == K_BUSY_STATE_LO) ? m_busy_seen[i][31:0] : {16'b0, m_busy_seen[i][47:32]};
            if (value == expected) ok = 1;
          end
        end
      end
      K_CAUSE_DEAD, K_BUSY_DEAD, K_EMU_DEAD: begin
        int d;
        bit [31:0] viable;
        d = (kind == K_BUSY_DEAD) ? index : (kind == K_CAUSE_DEAD) ? BUSY_LINES + index : BUSY_LINES + 7 + index;
        viable = 0;
        for (longint s = from; s <= xe; s++) begin
          int slot;
          slot = int'(s % SNAPS);
          for (int j = 0; j < m_dead_bases; j++) begin
            expected = s_dead[slot][d] - m_dead_base[j][d];
            if (m_dead_viable[j] && value == expected) viable[j] = 1;
          end
        end
        ok = viable != 0;
        if (ok) m_dead_viable = viable;
        expected = m_dead[d] - m_dead_base[0][d];
      end
      K_EMU_STATE: begin
        bit [31:0] fields [5];
        fields[0] = 32'h0000_007F;
        fields[1] = 32'h0000_7F00;
        fields[2] = 32'h0FFF_0000;
        fields[3] = 32'h4000_0000;
        fields[4] = 32'h8000_0000;
        ok = (value & 32'h3000_8080) == 0;
        for (int f = 0; f < 5; f++) begin
          bit field_ok;
          field_ok = 0;
          for (longint s = from; s <= xe; s++)
            if (((value ^ s_emu[int'(s % SNAPS)][index]) & fields[f]) == 0) field_ok = 1;
          if (!field_ok) begin
            ok = 0;
            what = {what, $sformatf(" field %0d", f)};
          end
        end
        expected = s_emu[int'(xe % SNAPS)][index];
      end
      K_HISTORY: begin
        bit [15:0] record;
        record = value[15:0];
        ok = value[31:16] == 0;
        if (ok) begin
          bit new_ok;
          bit old_ok;
          new_ok = (m_hist_kind[index] == 0) || (record == m_hist[index]) ||
                   (m_hist_kind[index] == 1 && record == 0);
          old_ok = 0;
          if (m_hist_x[index] >= from)
            old_ok = (m_hist_oldkind[index] == 0) || (record == m_hist_old[index]) ||
                     (m_hist_oldkind[index] == 1 && record == 0);
          ok = new_ok || old_ok;
          if (m_hist_kind[index] == 0) skipped_reads++;
        end
        expected = m_hist[index];
      end
      K_BUNCH_COUNT: begin
        if (!m_bunch_macro_defined[index % 7] || m_sweep_pending) begin
          ok = 1;
          skipped_reads++;
        end else begin
          int slack_live;
          int slack_acc;
          int lo_live;
          int hi_live;
          int lo_acc;
          int hi_acc;
          slack_live = 0;
          slack_acc = 0;
          if (m_last_running_x >= from - 4) begin
            slack_live = popcount3(m_bunch_recent_live[index]);
            slack_acc = popcount3(m_bunch_recent_acc[index]);
          end
          lo_live = live_begin - slack_live - m_bunch_base_live_lo[index];
          hi_live = m_bunch_live[index] - m_bunch_base_live_hi[index];
          lo_acc = acc_begin - slack_acc - m_bunch_base_acc_lo[index];
          hi_acc = m_bunch_acc[index] - m_bunch_base_acc_hi[index];
          ok = in_range16(value[15:0], lo_live, hi_live) && in_range16(value[31:16], lo_acc, hi_acc);
          expected = {16'(hi_acc), 16'(hi_live)};
          what = $sformatf(" live %0d..%0d accepts %0d..%0d", lo_live, hi_live, lo_acc, hi_acc);
        end
      end
      default: ok = 0;
    endcase
    checked_reads++;
    if (!ok)
      fail($sformatf("read %h (%s %0d): expected %h, seen %h%s (crossings %0d..%0d)",
                     addr, kind.name(), index, expected, value, what, xb, xe));
  endtask

  // Register access with the expected response and its effect on the model
  task automatic reg_access_body(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            input bit [3:0] strb, output bit [31:0] rdata, output bit error);
    reg_kind_t kind;
    int index;
    int style;
    int expectation;
    int live_begin;
    int acc_begin;
    int resets_before;
    bit core_low;
    longint xb;
    longint xe;
    realtime begin_time;
    int saved_live [BUNCHES];
    int saved_acc [BUNCHES];
    bit saved;

    kind = decode(addr, index);
    style = 0;
    saved = 0;
    if (write && expected_error(write, addr, strb, wdata, m_cross, m_cross) != 1) prepare_write(kind, index, wdata, style);
    live_begin = 0;
    acc_begin = 0;
    if (kind == K_BUNCH_COUNT) begin
      live_begin = m_bunch_live[index];
      acc_begin = m_bunch_acc[index];
    end
    if (write && kind == K_COMMAND && wdata[1] && core_rst_n === 1'b1) begin
      saved_live = m_bunch_base_live_hi;
      saved_acc = m_bunch_base_acc_hi;
      saved = 1;
      bunch_sweep_begin(m_cross);
    end
    resets_before = core_resets;
    core_low = core_rst_n !== 1'b1;

    apb_transfer(write, addr, wdata, strb, rdata, error, xb, xe, begin_time);

    expectation = expected_error(write, addr, strb, wdata, xb, xe, t_cycle_begin, t_cycle_end);
    if (core_low) expectation = 1;
    else if (core_resets != resets_before) expectation = 2;
    else if (begin_time - core_release_time <= CORE_WINDOW_CYCLES * 40.0 + 1.0 && expectation == 0) expectation = 2;

    if (error !== 1'b0 && error !== 1'b1) begin
      fail($sformatf("APB %h: PSLVERR unknown", addr));
    end else if (expectation == 0 && error) begin
      fail($sformatf("APB %s %h data %h strobe %h: unexpected PSLVERR", write ? "write" : "read", addr, wdata, strb));
    end else if (expectation == 1 && !error) begin
      fail($sformatf("APB %s %h data %h strobe %h: expected PSLVERR, transfer completed", write ? "write" : "read", addr, wdata, strb));
    end else if (error && rdata !== 32'h0) begin
      fail($sformatf("APB %h: PRDATA %h with PSLVERR, expected 0", addr, rdata));
    end

    // A refused CLEAR_BUNCH leaves the counts as they were
    if (error && saved) begin
      m_bunch_base_live_hi = saved_live;
      m_bunch_base_acc_hi = saved_acc;
    end

    if (!error && core_resets == resets_before) begin
      if (write) begin
        if (kind == K_COMMAND && wdata[1]) begin
          m_sweep_pending = 1;
          m_sweep_start_cycle = cycle;
          take_status_update();
        end
        model_write(kind, index, wdata, xb, xe);
      end else if (!core_low) begin
        check_read(kind, index, addr, rdata, xb, xe, live_begin, acc_begin);
      end
    end
    finish_write(style);
  endtask

  // Perform every access in one process. The simulator expands each task at every call,
  // and the checks behind an access are large.
  bit          request_valid;
  bit          request_write;
  bit [15:0]   request_addr;
  bit [31:0]   request_wdata;
  bit [3:0]    request_strb;
  bit [31:0]   response_rdata;
  bit          response_error;

  initial begin
    request_valid = 0;
    forever begin
      bit [31:0] rdata;
      bit error;
      wait (request_valid);
      reg_access_body(request_write, request_addr, request_wdata, request_strb, rdata, error);
      response_rdata = rdata;
      response_error = error;
      request_valid = 0;
    end
  end

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            input bit [3:0] strb, output bit [31:0] rdata, output bit error);
    wait (!request_valid);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_strb = strb;
    request_valid = 1;
    wait (!request_valid);
    rdata = response_rdata;
    error = response_error;
  endtask

  task automatic take_status_update();
    int slot;
    slot = int'(m_cross % SNAPS);
    s_status_free[slot][ST_SWEEP_BUSY] = 1;
  endtask

  task automatic write_reg(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    reg_access(1, addr, data, 4'hF, rdata, error);
  endtask

  task automatic read_reg(input bit [15:0] addr, output bit [31:0] data);
    bit error;
    reg_access(0, addr, 32'h0, 4'h0, data, error);
  endtask

  task automatic check_reg(input bit [15:0] addr);
    bit [31:0] data;
    read_reg(addr, data);
  endtask

  task automatic read_status(output bit [31:0] status);
    read_reg(A_STATUS, status);
  endtask

  always @(negedge apb_pclk) begin
    #2;
    if (apb_monitor_on) begin
      if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1))
        fail("PREADY high outside the access phase");
      if (apb_presetn === 1'b0 && apb_pready !== 1'b0)
        fail("PREADY not low during the APB reset");
    end
  end
