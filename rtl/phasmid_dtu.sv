// Phasmid-DTU top

module phasmid_dtu #(
  parameter int EMULATORS = 34
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] item_data,
  input  logic         item_first,
  input  logic [47:0]  busy_lines,
  input  logic         strobe_orbit,
  input  logic         strobe_ecr,
  output logic         accept,
  output logic         accept_first,
  output logic [11:0]  accept_bunch,
  output logic [31:0]  accept_event,
  output logic [255:0] after_veto_data,
  output logic         after_veto_first,
  output logic         after_veto_accept,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets and APB handshake
  logic         core_reset_n;
  logic         apb_reset_n;
  logic         apb_alive;
  logic         core_alive;
  logic         request_toggle;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_write_data;
  logic         acknowledge_toggle;
  logic [31:0]  acknowledge_read_data;
  logic         acknowledge_error;

  // Register access inside the core
  logic [5:0]   unit_select;
  logic         cfg_write;
  logic [15:0]  cfg_address;
  logic [31:0]  cfg_write_data;
  logic [5:0]   unit_done;
  logic [191:0] unit_read_data;
  logic [5:0]   unit_error;

  // Crossing timing and run control
  logic         locked;
  logic         even_cycle;
  logic         crossing_step;
  logic         beat_zero_load;
  logic         beat_one_load;
  logic [11:0]  crossing_bunch;
  logic         crossing_bunch_zero;
  logic [11:0]  bunch_now;
  logic [17:0]  holdoff_count;
  logic         phase_error;
  logic         running;
  logic         prevent_high;
  logic         run_window;
  logic         datapath_enable;
  logic         holdoff_write;
  logic         clear_dead;
  logic         clear_bunch;
  logic         clear_high_water;
  logic         clear_phase_error;

  // Decision loop
  logic         hit_high;
  logic         hit_low;
  logic         busy_flag;
  logic         full_any;
  logic         threshold_any;
  logic [3:0]   rule_flags;
  logic         accept_now;
  logic         accept_decided;
  logic         accept_recorded;
  logic         pass_high;
  logic         pass_low;
  logic [6:0]   causes;
  logic         hit_high_seen;
  logic         hit_low_seen;
  logic         orbit_seen;

  // Unit status
  logic         emulators_empty;
  logic         ring_busy;
  logic         ring_swept;
  logic         rules_idle;
  logic [9:0]   ring_pointer;
  logic         sweep_busy;

  // Memory self-test
  logic         mbist_start;
  logic         mbist_clk;
  logic         mbist_busy;
  logic         mbist_hold;
  logic         mbist_bunch_open;
  logic [8:0]   mbist_active;
  logic [15:0]  mbist_operation;
  logic [8:0]   mbist_fail_level;
  logic [31:0]  mbist_status;
  logic [31:0]  mbist_fail;
  logic [3:0]   south_active;
  logic [15:0]  south_operation;
  logic [3:0]   south_fail;
  logic [2:0]   north_active;
  logic [15:0]  north_operation;
  logic [2:0]   north_fail;
  logic [1:0]   history_active;
  logic [15:0]  history_operation;
  logic [1:0]   history_fail;
  logic [6:0]   bunch_fail;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // Raise the APB side's alive level two APB cycles after its reset
  sync_cell u_apb_alive (
    .clk   (apb_pclk),
    .rst_n (apb_reset_n),
    .d     (1'b1),
    .q     (apb_alive)
  );

  apb_bridge u_apb_bridge (
    .apb_pclk              (apb_pclk),
    .apb_rst_n             (apb_reset_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (apb_pstrb),
    .apb_pprot             (apb_pprot),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .core_alive            (core_alive),
    .request_toggle        (request_toggle),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .acknowledge_toggle    (acknowledge_toggle),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error)
  );

  register_bus #(
    .EMULATORS (EMULATORS)
  ) u_register_bus (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .request_toggle        (request_toggle),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .apb_alive             (apb_alive),
    .acknowledge_toggle    (acknowledge_toggle),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error),
    .core_alive            (core_alive),
    .unit_select           (unit_select),
    .cfg_write             (cfg_write),
    .cfg_address           (cfg_address),
    .cfg_write_data        (cfg_write_data),
    .unit_done             (unit_done),
    .unit_read_data        (unit_read_data),
    .unit_error            (unit_error),
    .locked                (locked),
    .even_cycle            (even_cycle),
    .crossing_step         (crossing_step),
    .crossing_bunch_zero   (crossing_bunch_zero),
    .holdoff_count         (holdoff_count),
    .phase_error           (phase_error),
    .bunch_now             (bunch_now),
    .accept_event          (accept_event),
    .ring_pointer          (ring_pointer),
    .ring_swept            (ring_swept),
    .ring_busy             (ring_busy),
    .rules_idle            (rules_idle),
    .emulators_empty       (emulators_empty),
    .sweep_busy            (sweep_busy),
    .running               (running),
    .prevent_high          (prevent_high),
    .run_window            (run_window),
    .datapath_enable       (datapath_enable),
    .holdoff_write         (holdoff_write),
    .clear_dead            (clear_dead),
    .clear_bunch           (clear_bunch),
    .clear_high_water      (clear_high_water),
    .clear_phase_error     (clear_phase_error),
    .mbist_busy            (mbist_busy),
    .mbist_status          (mbist_status),
    .mbist_fail            (mbist_fail),
    .mbist_start           (mbist_start)
  );

  mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .start       (mbist_start),
    .test_clk    (mbist_clk),
    .start_mask  (cfg_write_data[8:0]),
    .busy        (mbist_busy),
    .hold        (mbist_hold),
    .bunch_open  (mbist_bunch_open),
    .active      (mbist_active),
    .operation   (mbist_operation),
    .fail_level  (mbist_fail_level),
    .status_word (mbist_status),
    .fail_word   (mbist_fail)
  );

  // Broadcast the self-test to the south and north macro rows and the history macros
  mbist_stage #(
    .MACROS (4)
  ) u_mbist_stage_south (
    .clk           (mbist_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .open          (mbist_busy),
    .active_in     (mbist_active[3:0]),
    .operation_in  (mbist_operation),
    .fail_in       (bunch_fail[3:0]),
    .active_out    (south_active),
    .operation_out (south_operation),
    .fail_out      (south_fail)
  );

  mbist_stage #(
    .MACROS (3)
  ) u_mbist_stage_north (
    .clk           (mbist_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .open          (mbist_busy),
    .active_in     (mbist_active[6:4]),
    .operation_in  (mbist_operation),
    .fail_in       (bunch_fail[6:4]),
    .active_out    (north_active),
    .operation_out (north_operation),
    .fail_out      (north_fail)
  );

  mbist_stage #(
    .MACROS (2)
  ) u_mbist_stage_history (
    .clk           (mbist_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .open          (mbist_busy),
    .active_in     (mbist_active[8:7]),
    .operation_in  (mbist_operation),
    .fail_in       (history_fail),
    .active_out    (history_active),
    .operation_out (history_operation),
    .fail_out      (mbist_fail_level[8:7])
  );

  assign mbist_fail_level[6:0] = {north_fail, south_fail};

  crossing_timing u_crossing_timing (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .item_first          (item_first),
    .strobe_orbit        (strobe_orbit),
    .strobe_ecr          (strobe_ecr),
    .accept_now          (accept_now),
    .accept_decided      (accept_decided),
    .holdoff_write       (holdoff_write),
    .holdoff_write_data  (cfg_write_data[17:0]),
    .clear_phase_error   (clear_phase_error),
    .locked              (locked),
    .even_cycle          (even_cycle),
    .crossing_step       (crossing_step),
    .beat_zero_load      (beat_zero_load),
    .beat_one_load       (beat_one_load),
    .crossing_bunch      (crossing_bunch),
    .crossing_bunch_zero (crossing_bunch_zero),
    .bunch_now           (bunch_now),
    .holdoff_count       (holdoff_count),
    .phase_error         (phase_error),
    .accept_bunch        (accept_bunch),
    .accept_event        (accept_event)
  );

  item_gate u_item_gate (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .datapath_enable   (datapath_enable),
    .even_cycle        (even_cycle),
    .beat_zero_load    (beat_zero_load),
    .beat_one_load     (beat_one_load),
    .item_data         (item_data),
    .pass_high         (pass_high),
    .pass_low          (pass_low),
    .accept_decided    (accept_decided),
    .accept_first      (accept_first),
    .hit_high          (hit_high),
    .hit_low           (hit_low),
    .after_veto_data   (after_veto_data),
    .after_veto_first  (after_veto_first),
    .after_veto_accept (after_veto_accept),
    .cfg_select        (unit_select[4]),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address[6:2]),
    .cfg_write_data    (cfg_write_data),
    .cfg_done          (unit_done[4]),
    .cfg_read_data     (unit_read_data[159:128])
  );

  // Every item gate register takes any value
  assign unit_error[4] = 1'b0;

  decision u_decision (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .datapath_enable (datapath_enable),
    .locked          (locked),
    .even_cycle      (even_cycle),
    .running         (running),
    .prevent_high    (prevent_high),
    .hit_high        (hit_high),
    .hit_low         (hit_low),
    .busy_flag       (busy_flag),
    .full_any        (full_any),
    .threshold_any   (threshold_any),
    .rule_flags      (rule_flags),
    .bunch_now       (bunch_now),
    .accept_now      (accept_now),
    .accept          (accept),
    .accept_first    (accept_first),
    .accept_decided  (accept_decided),
    .accept_recorded (accept_recorded),
    .pass_high       (pass_high),
    .pass_low        (pass_low),
    .causes          (causes),
    .hit_high_seen   (hit_high_seen),
    .hit_low_seen    (hit_low_seen),
    .orbit_seen      (orbit_seen)
  );

  emulator_bank #(
    .EMULATORS (EMULATORS)
  ) u_emulator_bank (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .run_window         (run_window),
    .locked             (locked),
    .even_cycle         (even_cycle),
    .crossing_step      (crossing_step),
    .running            (running),
    .accept_decided     (accept_decided),
    .clear_dead_request (clear_dead),
    .clear_high_water   (clear_high_water),
    .full_any           (full_any),
    .threshold_any      (threshold_any),
    .emulators_empty    (emulators_empty),
    .cfg_select         (unit_select[3]),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address[9:2]),
    .cfg_write_data     (cfg_write_data),
    .cfg_done           (unit_done[3]),
    .cfg_read_data      (unit_read_data[127:96]),
    .cfg_error          (unit_error[3])
  );

  window_rules u_window_rules (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .run_window      (run_window),
    .locked          (locked),
    .even_cycle      (even_cycle),
    .running         (running),
    .accept_recorded (accept_recorded),
    .causes          (causes),
    .hit_high_seen   (hit_high_seen),
    .hit_low_seen    (hit_low_seen),
    .orbit_seen      (orbit_seen),
    .rule_flags      (rule_flags),
    .ring_busy       (ring_busy),
    .ring_swept      (ring_swept),
    .rules_idle      (rules_idle),
    .ring_pointer    (ring_pointer),
    .cfg_select      (unit_select[0]),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address[12:2]),
    .cfg_write_data  (cfg_write_data),
    .cfg_done        (unit_done[0]),
    .cfg_read_data   (unit_read_data[31:0]),
    .cfg_error       (unit_error[0]),
    .test_hold       (mbist_hold),
    .test_clk        (mbist_clk),
    .test_active     (history_active),
    .test_operation  (history_operation),
    .test_fail       (history_fail)
  );

  busy_merge u_busy_merge (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .datapath_enable    (datapath_enable),
    .locked             (locked),
    .even_cycle         (even_cycle),
    .running            (running),
    .busy_lines         (busy_lines),
    .clear_dead_request (clear_dead),
    .busy_flag          (busy_flag),
    .cfg_select         (unit_select[1]),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address[8:2]),
    .cfg_write_data     (cfg_write_data),
    .cfg_done           (unit_done[1]),
    .cfg_read_data      (unit_read_data[63:32]),
    .cfg_error          (unit_error[1])
  );

  cause_counters u_cause_counters (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .even_cycle         (even_cycle),
    .running            (running),
    .causes             (causes),
    .clear_dead_request (clear_dead),
    .cfg_select         (unit_select[2]),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address[4:2]),
    .cfg_done           (unit_done[2]),
    .cfg_read_data      (unit_read_data[95:64]),
    .cfg_error          (unit_error[2])
  );

  bunch_counters u_bunch_counters (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .crossing_start   (crossing_step),
    .crossing_bunch   (crossing_bunch),
    .decision_valid   (accept_first),
    .decision_running (running),
    .decision_live    (pass_low),
    .decision_accept  (accept_decided),
    .clear_request    (clear_bunch),
    .sweep_busy       (sweep_busy),
    .cfg_select       (unit_select[5]),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_write_data   (cfg_write_data),
    .cfg_done         (unit_done[5]),
    .cfg_read_data    (unit_read_data[191:160]),
    .cfg_error        (unit_error[5]),
    .test_hold        (mbist_hold),
    .test_open        (mbist_bunch_open),
    .test_clk         (mbist_clk),
    .test_active      ({north_active, south_active}),
    .south_operation  (south_operation),
    .north_operation  (north_operation),
    .test_fail        (bunch_fail)
  );

endmodule
