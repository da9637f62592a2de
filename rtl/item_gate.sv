// Item gate

module item_gate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         datapath_enable,
  input  logic         even_cycle,
  input  logic         beat_zero_load,
  input  logic         beat_one_load,
  input  logic [255:0] item_data,
  input  logic         pass_high,
  input  logic         pass_low,
  input  logic         accept_decided,
  input  logic         accept_first,
  output logic         hit_high,
  output logic         hit_low,
  output logic [255:0] after_veto_data,
  output logic         after_veto_first,
  output logic         after_veto_accept,
  input  logic         cfg_select,
  input  logic         cfg_write,
  input  logic [6:2]   cfg_address,
  input  logic [31:0]  cfg_write_data,
  output logic         cfg_done,
  output logic [31:0]  cfg_read_data
);

  logic         unit_clk;
  logic         beat_zero_clk;
  logic         beat_one_clk;
  logic         class_zero_clk;
  logic         class_one_clk;
  logic         access_clk;

  logic [511:0] item_mask;
  logic [511:0] item_priority;
  logic [511:0] enable_high;
  logic [511:0] enable_low;

  logic [255:0] beat_zero;
  logic [255:0] beat_one;
  logic [255:0] present_zero_high;
  logic [255:0] present_zero_low;
  logic [255:0] present_one_high;
  logic [255:0] present_one_low;
  logic [255:0] class_zero_high;
  logic [255:0] class_zero_low;
  logic [255:0] class_one_high;
  logic [255:0] class_one_low;
  logic         hit_zero_high;
  logic         hit_zero_low;

  logic         pass_zero_high;
  logic         pass_zero_low;
  logic         pass_one_high;
  logic         pass_one_low;
  logic [255:0] surviving;
  logic [255:0] after_veto_middle;
  logic         accept_delayed;
  logic         first_delayed;

  logic         access_stage;
  logic [31:0]  read_word;
  logic         write_strobe;

  // Clock gates. Every gate in the core is open during reset, so each register is
  // clocked into its reset value even in a simulation that sees no reset edge.
  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (~rst_n | datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_beat_zero_gate (
    .clk         (clk),
    .enable      (~rst_n | (datapath_enable & beat_zero_load)),
    .test_enable (scan_en),
    .gated_clk   (beat_zero_clk)
  );

  clock_gate u_beat_one_gate (
    .clk         (clk),
    .enable      (~rst_n | (datapath_enable & beat_one_load)),
    .test_enable (scan_en),
    .gated_clk   (beat_one_clk)
  );

  clock_gate u_class_zero_gate (
    .clk         (clk),
    .enable      (~rst_n | (datapath_enable & even_cycle)),
    .test_enable (scan_en),
    .gated_clk   (class_zero_clk)
  );

  clock_gate u_class_one_gate (
    .clk         (clk),
    .enable      (~rst_n | (datapath_enable & ~even_cycle)),
    .test_enable (scan_en),
    .gated_clk   (class_one_clk)
  );

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (~rst_n | cfg_select | access_stage | cfg_done),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Beat registers at the pins
  always_ff @(posedge beat_zero_clk) begin
    beat_zero <= item_data;
  end

  always_ff @(posedge beat_one_clk) begin
    beat_one <= item_data;
  end

  // Classify the present items by priority
  assign enable_high = ~item_mask & item_priority;
  assign enable_low = ~item_mask & ~item_priority;
  assign present_zero_high = beat_zero & enable_high[255:0];
  assign present_zero_low = beat_zero & enable_low[255:0];
  assign present_one_high = beat_one & enable_high[511:256];
  assign present_one_low = beat_one & enable_low[511:256];

  // Hold the classified beats for the after-veto word, each beat being classified
  // once, so a mask or priority write never splits a crossing
  always_ff @(posedge class_zero_clk) begin
    class_zero_high <= present_zero_high;
    class_zero_low <= present_zero_low;
  end

  always_ff @(posedge class_one_clk) begin
    class_one_high <= present_one_high;
    class_one_low <= present_one_low;
  end

  always_ff @(posedge class_zero_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_zero_high <= 1'b0;
      hit_zero_low <= 1'b0;
    end else begin
      hit_zero_high <= |present_zero_high;
      hit_zero_low <= |present_zero_low;
    end
  end

  // Reduce beat 1 in the decision cycle, alongside the veto
  assign hit_high = hit_zero_high | (|present_one_high);
  assign hit_low = hit_zero_low | (|present_one_low);

  // Gate beat 0 in the first output cycle and beat 1 in the second
  assign pass_zero_high = pass_high & even_cycle;
  assign pass_zero_low = pass_low & even_cycle;
  assign pass_one_high = pass_high & ~even_cycle;
  assign pass_one_low = pass_low & ~even_cycle;

  assign surviving = (class_zero_high & {256{pass_zero_high}})
                   | (class_zero_low & {256{pass_zero_low}})
                   | (class_one_high & {256{pass_one_high}})
                   | (class_one_low & {256{pass_one_low}});

  // Carry the word across the die to the east edge
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      after_veto_middle <= 256'd0;
      after_veto_data <= 256'd0;
      accept_delayed <= 1'b0;
      after_veto_accept <= 1'b0;
    end else begin
      after_veto_middle <= surviving;
      after_veto_data <= after_veto_middle;
      accept_delayed <= accept_decided;
      after_veto_accept <= accept_delayed;
    end
  end

  // Keep the phase marker on the free clock, because it goes on while paused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delayed <= 1'b0;
      after_veto_first <= 1'b0;
    end else begin
      first_delayed <= accept_first;
      after_veto_first <= first_delayed;
    end
  end

  // Register access
  assign write_strobe = access_stage & cfg_write;
  assign read_word = cfg_address[6] ? item_priority[32 * cfg_address[5:2] +: 32]
                                    : item_mask[32 * cfg_address[5:2] +: 32];

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage <= 1'b0;
      cfg_done <= 1'b0;
      cfg_read_data <= 32'd0;
    end else begin
      access_stage <= cfg_select;
      cfg_done <= access_stage;
      cfg_read_data <= (access_stage && !cfg_write) ? read_word : 32'd0;
    end
  end

  // Mask and priority words, each behind its own write gate
  for (genvar word = 0; word < 16; word++) begin : g_word
    logic        mask_clk;
    logic        priority_clk;
    logic [31:0] mask_word;
    logic [31:0] priority_word;

    clock_gate u_mask_gate (
      .clk         (access_clk),
      .enable      (~rst_n | (write_strobe && !cfg_address[6] && cfg_address[5:2] == 4'(word))),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    clock_gate u_priority_gate (
      .clk         (access_clk),
      .enable      (~rst_n | (write_strobe && cfg_address[6] && cfg_address[5:2] == 4'(word))),
      .test_enable (scan_en),
      .gated_clk   (priority_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_word <= 32'hFFFF_FFFF;
      end else begin
        mask_word <= cfg_write_data;
      end
    end

    always_ff @(posedge priority_clk or negedge rst_n) begin
      if (!rst_n) begin
        priority_word <= 32'd0;
      end else begin
        priority_word <= cfg_write_data;
      end
    end

    assign item_mask[32 * word +: 32] = mask_word;
    assign item_priority[32 * word +: 32] = priority_word;
  end

endmodule
