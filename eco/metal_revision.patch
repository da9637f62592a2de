Metal revision: CTRL.PREVENT_HIGH and ID 0x50445402

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=history",
       "+test=apb",
       "+test=resets",
-      "+test=timing"
+      "+test=timing",
+      "+test=prevent"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/decision.sv b/rtl/decision.sv
--- a/rtl/decision.sv
+++ b/rtl/decision.sv
@@ -8,6 +8,7 @@
   input  logic        locked,
   input  logic        even_cycle,
   input  logic        running,
+  input  logic        prevent_high,
   input  logic        hit_high,
   input  logic        hit_low,
   input  logic        busy_flag,
@@ -44,7 +45,7 @@
   );
 
   // Combine the vetoes
-  assign veto_high = busy_flag | full_any;
+  assign veto_high = busy_flag | full_any | (prevent_high & threshold_any);
   assign veto_low = veto_high | threshold_any | (|rule_flags);
   assign accept_now = decide_cycle & running & ((hit_high & ~veto_high) | (hit_low & ~veto_low));
 
diff -ruN a/rtl/phasmid_dtu.sv b/rtl/phasmid_dtu.sv
--- a/rtl/phasmid_dtu.sv
+++ b/rtl/phasmid_dtu.sv
@@ -69,6 +69,7 @@
   logic [17:0]  holdoff_count;
   logic         phase_error;
   logic         running;
+  logic         prevent_high;
   logic         run_window;
   logic         datapath_enable;
   logic         holdoff_write;
@@ -187,6 +188,7 @@
     .emulators_empty       (emulators_empty),
     .sweep_busy            (sweep_busy),
     .running               (running),
+    .prevent_high          (prevent_high),
     .run_window            (run_window),
     .datapath_enable       (datapath_enable),
     .holdoff_write         (holdoff_write),
@@ -259,6 +261,7 @@
     .locked          (locked),
     .even_cycle      (even_cycle),
     .running         (running),
+    .prevent_high    (prevent_high),
     .hit_high        (hit_high),
     .hit_low         (hit_low),
     .busy_flag       (busy_flag),
diff -ruN a/rtl/register_bus.sv b/rtl/register_bus.sv
--- a/rtl/register_bus.sv
+++ b/rtl/register_bus.sv
@@ -37,6 +37,7 @@
   input  logic         emulators_empty,
   input  logic         sweep_busy,
   output logic         running,
+  output logic         prevent_high,
   output logic         run_window,
   output logic         datapath_enable,
   output logic         holdoff_write,
@@ -46,7 +47,7 @@
   output logic         clear_phase_error
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5044_5401;
+  localparam logic [31:0] BLOCK_ID = 32'h5044_5402;
   localparam int UNITS = 6;
   localparam int WINDOW_UNIT = 0;
   localparam int BUSY_UNIT = 1;
@@ -154,7 +155,7 @@
     local_refused = 1'b0;
     case (cfg_address[5:2])
       4'd0: local_word = BLOCK_ID;
-      4'd1: local_word = {31'd0, ctrl_run};
+      4'd1: local_word = {30'd0, prevent_high, ctrl_run};
       4'd2: local_word = status_word;
       4'd3: local_word = {14'd0, holdoff_count};
       4'd4: local_word = 32'd0;
@@ -280,6 +281,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ctrl_run <= 1'b0;
+      prevent_high <= 1'b0;
       holdoff_write <= 1'b0;
       clear_bunch <= 1'b0;
       clear_high_water <= 1'b0;
@@ -293,6 +295,7 @@
       clear_phase_error <= local_write & (cfg_address[5:2] == 4'd4) & cfg_write_data[3];
       if (local_write && cfg_address[5:2] == 4'd1) begin
         ctrl_run <= cfg_write_data[0];
+        prevent_high <= cfg_write_data[1];
       end
       if (local_write && cfg_address[5:2] == 4'd4 && cfg_write_data[0]) begin
         clear_dead_pending <= 1'b1;
diff -ruN a/tb/dtu_apb.svh b/tb/dtu_apb.svh
--- a/tb/dtu_apb.svh
+++ b/tb/dtu_apb.svh
@@ -24,6 +24,7 @@
   localparam bit [15:0] A_BUSY_STATE_LO = 16'h0068;
   localparam bit [15:0] A_BUSY_STATE_HI = 16'h006C;
 
+  localparam bit [31:0] BLOCK_ID = 32'h5044_5402;
   localparam bit [31:0] MASK_RESET = 32'hFFFF_FFFF;
 
   localparam bit [31:0] CLEAR_DEAD        = 32'h1;
@@ -145,7 +146,7 @@
   // Bits outside every field of a writable register
   function automatic bit [31:0] unused_bits(input reg_kind_t kind);
     case (kind)
-      K_CTRL:         return 32'hFFFF_FFFE;
+      K_CTRL:         return 32'hFFFF_FFFC;
       K_HOLDOFF:      return 32'hFFFC_0000;
       K_COMMAND:      return 32'hFFFF_FFF0;
       K_RULE_CFG:     return 32'h7800_FC00;
@@ -264,7 +265,7 @@
     return g_mode == 2 && core_rst_n === 1'b1;
   endfunction
 
-  task automatic prepare_write(input reg_kind_t kind, input int index, output int style);
+  task automatic prepare_write(input reg_kind_t kind, input int index, input bit [31:0] data, output int style);
     style = 0;
     if (!crossings_flow()) return;
     if (kind == K_CTRL || kind == K_HOLDOFF) begin
@@ -275,6 +276,15 @@
         while (m_bunch < 3 || m_bunch > BUNCHES - 60) @(negedge core_clk);
       if (kind == K_CTRL) m_run_unsure = 1;
       else m_holdoff_unsure = 1;
+
+      // Send no items while a change of PREVENT_HIGH is in flight, because it reaches
+      // the decision in some crossing of the transfer. The crossings on either side are
+      // modelled exactly.
+      if (kind == K_CTRL && m_running && data[1] != m_prevent_high) begin
+        style = 3;
+        g_quiet_depth++;
+        g_quiet = 1;
+      end
     end else if (kind == K_ITEM_MASK || kind == K_ITEM_PRIORITY || kind == K_BUSY_MASK_LO ||
                  kind == K_BUSY_MASK_HI || kind == K_EMU_CFG || kind == K_EMU_READOUT) begin
       if (m_running || !m_ring_stopped) begin
@@ -291,10 +301,14 @@
   endtask
 
   task automatic finish_write(input int style);
-    if (style == 1) begin
+    if (style == 1 || style == 3) begin
       m_run_unsure = 0;
       m_holdoff_unsure = 0;
       g_hold_strobes--;
+    end
+    if (style == 3) begin
+      g_quiet_depth--;
+      if (g_quiet_depth == 0) g_quiet = 0;
     end else if (style == 2) begin
       wait_crossings(2);
       g_quiet_depth--;
@@ -305,7 +319,10 @@
   task automatic model_write(input reg_kind_t kind, input int index, input bit [31:0] data,
                              input longint xb, input longint xe);
     case (kind)
-      K_CTRL: m_run = data[0];
+      K_CTRL: begin
+        m_run = data[0];
+        m_prevent_high = data[1];
+      end
       K_HOLDOFF: begin
         m_holdoff_hi = data[17:0] + 1;
         m_holdoff_lo = int'(data[17:0]) - int'(xe - xb) - 1;
@@ -413,8 +430,8 @@
     expected = 0;
     what = "";
     case (kind)
-      K_ID: begin expected = 32'h5044_5401; ok = value == expected; end
-      K_CTRL: begin expected = {31'b0, m_run}; ok = value == expected; end
+      K_ID: begin expected = BLOCK_ID; ok = value == expected; end
+      K_CTRL: begin expected = {30'b0, m_prevent_high, m_run}; ok = value == expected; end
       K_COMMAND: begin expected = 0; ok = value == 0; end
       K_INFO: begin
         expected = {8'd0, 8'(BUSY_LINES), 8'(RULES), 8'(EMULATOR_COUNT)};
@@ -609,7 +626,7 @@
 
     kind = decode(addr, index);
     style = 0;
-    if (write && expected_error(write, addr, strb, wdata, m_cross, m_cross) != 1) prepare_write(kind, index, style);
+    if (write && expected_error(write, addr, strb, wdata, m_cross, m_cross) != 1) prepare_write(kind, index, wdata, style);
     live_begin = 0;
     acc_begin = 0;
     if (kind == K_BUNCH_COUNT) begin
diff -ruN a/tb/dtu_model.svh b/tb/dtu_model.svh
--- a/tb/dtu_model.svh
+++ b/tb/dtu_model.svh
@@ -11,6 +11,7 @@
 
   // Configuration as written
   bit          m_run;
+  bit          m_prevent_high;
   bit [511:0]  m_mask;
   bit [511:0]  m_prio;
   bit [47:0]   m_busy_mask;
@@ -117,6 +118,7 @@
   // Reset values of a core reset
   task automatic model_core_reset();
     m_run = 0;
+    m_prevent_high = 0;
     m_mask = '1;
     m_prio = '0;
     m_busy_mask = '0;
@@ -393,7 +395,7 @@
     lp_present = present & ~m_prio;
     hp_any = |hp_present;
     lp_any = |lp_present;
-    veto_hp = busy_cause | full_cause;
+    veto_hp = busy_cause | full_cause | (m_prevent_high & prev_cause);
     veto_lp = veto_hp | prev_cause | (|rule_cause);
     decided = m_running;
     survive = '0;
diff -ruN a/tb/dtu_tests.svh b/tb/dtu_tests.svh
--- a/tb/dtu_tests.svh
+++ b/tb/dtu_tests.svh
@@ -1544,7 +1544,7 @@
         write_reg(a_item_mask(3), expected);
         addr = a_item_mask(3);
       end else begin
-        expected = 32'h5044_5401;
+        expected = BLOCK_ID;
         addr = A_ID;
       end
       transfer_across_core_reset(0, addr, 32'h0, offset, period_ns * (0.5 + ($urandom % 50) / 10.0), rdata, error, hit);
@@ -2126,6 +2126,94 @@
     check_reg(A_BUNCH_NOW);
   endtask
 
+  // Preventive veto of high-priority items
+
+  task automatic read_emulator_high_water(input int e, output int high_water);
+    bit [31:0] state;
+    read_reg(a_emu_state(e), state);
+    high_water = state[14:8];
+  endtask
+
+  task automatic test_prevent();
+    bit [31:0] data;
+    int high_water;
+    int threshold;
+    traffic_defaults();
+    g_busy_pm = 0;
+    g_orbit_period = 64;
+    g_orbit_jitter = 0;
+    g_active_pm = 1000;
+    g_items_max = 2;
+    g_class = 1;
+    threshold = 3;
+    power_on();
+    check_reg(A_ID);
+    write_reg(A_HOLDOFF, 0);
+    write_masks(100, 500);
+    write_reg(a_emu_readout(0), 20);
+    write_reg(a_emu_cfg(0), emu_word(1, 64, threshold));
+    wait_rules_idle();
+    write_reg(A_COMMAND, CLEAR_DEAD);
+
+    // Hold high-priority accepts at the threshold from the start
+    write_reg(A_CTRL, 3);
+    check_reg(A_CTRL);
+    wait_running(1);
+    traffic(300, "high priority, PREVENT_HIGH set");
+    read_emulator_high_water(0, high_water);
+    if (high_water != threshold)
+      fail($sformatf("high-water mark %0d with PREVENT_HIGH set, expected the threshold %0d", high_water, threshold));
+    read_reg(a_cause_dead(1), data);
+    if (data != 0) fail($sformatf("full cause counted %0d crossings with PREVENT_HIGH set", data));
+    read_reg(a_cause_dead(2), data);
+    if (data == 0) fail("preventive cause not counted with PREVENT_HIGH set");
+
+    // Mix both priorities and busy lines into dense words
+    g_class = 0;
+    g_items_max = 3;
+    g_dense_pm = 300;
+    g_busy_pm = 30;
+    traffic(200, "mixed items, PREVENT_HIGH set");
+    g_class = 1;
+    g_items_max = 2;
+    g_dense_pm = 0;
+    g_busy_pm = 0;
+
+    // Clear the bit while deciding, and let high-priority accepts fill the buffer past
+    // the threshold but not to its depth
+    write_reg(A_CTRL, 1);
+    check_reg(A_CTRL);
+    traffic(40, "high priority, PREVENT_HIGH clear");
+    read_emulator_high_water(0, high_water);
+    if (high_water <= threshold)
+      fail($sformatf("high-water mark %0d with PREVENT_HIGH clear, expected above the threshold %0d", high_water, threshold));
+    check_reg(a_cause_dead(1));
+    check_reg(a_cause_dead(2));
+
+    // Set it again between the threshold and the depth
+    write_reg(A_CTRL, 3);
+    traffic(100, "high priority, PREVENT_HIGH set above the threshold");
+    check_reg(a_emu_state(0));
+
+    // Reset the APB side alone, which keeps the bit
+    fork
+      apb_reset_pulse(6);
+      traffic(40, "APB reset with PREVENT_HIGH set");
+    join
+    check_reg(A_CTRL);
+    traffic(100, "after the APB reset");
+    for (int k = 0; k < 3; k++) check_reg(a_cause_dead(k));
+    check_reg(a_emu_dead(0));
+
+    // Pause with the bit kept, then reset the core, which clears it
+    write_reg(A_CTRL, 2);
+    wait_running(0);
+    check_reg(A_CTRL);
+    core_reset_pulse(20, 1);
+    check_reg(A_CTRL);
+    check_reg(A_ID);
+  endtask
+
   // Dead counter of one busy line past its low half
 
   task automatic test_dead();
diff -ruN a/tb/phasmid_dtu_tb.sv b/tb/phasmid_dtu_tb.sv
--- a/tb/phasmid_dtu_tb.sv
+++ b/tb/phasmid_dtu_tb.sv
@@ -216,6 +216,7 @@
       "apb":       test_apb();
       "resets":    test_resets();
       "timing":    test_timing();
+      "prevent":   test_prevent();
       "dead":      test_dead();
       default:     fail($sformatf("unknown test %s", test));
     endcase
@@ -246,6 +247,7 @@
       "apb":       limit_us = 700;
       "resets":    limit_us = 1500;
       "timing":    limit_us = 700;
+      "prevent":   limit_us = 120;
       "dead":      limit_us = 3400;
       default:     limit_us = 100;
     endcase
