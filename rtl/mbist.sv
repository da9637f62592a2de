// Memory self-test sequencer

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [8:0]  start_mask,
  output logic        test_clk,
  output logic        busy,
  output logic        hold,
  output logic        bunch_open,
  output logic [8:0]  active,
  output logic [15:0] operation,
  input  logic [8:0]  fail_level,
  output logic [31:0] status_word,
  output logic [31:0] fail_word
);

  localparam int RECORDS = 4;
  localparam logic [3:0] FINAL_ELEMENT = 4'd8;
  localparam logic [2:0] MODE_END = 3'd3;
  localparam logic [2:0] TAIL_END = 3'd7;

  logic        unit_clk;

  logic        done;
  logic        testing;
  logic        issuing;
  logic [2:0]  tail;
  logic [8:0]  mask;
  logic        history;

  logic [3:0]  element;
  logic        background;
  logic [9:0]  row;
  logic        slot;
  logic [9:0]  last_row;
  logic        descending;
  logic        row_end;
  logic [3:0]  next_element;
  logic        next_background;
  logic        next_descending;
  logic        sequence_end;

  logic        element_reads;
  logic        element_writes;
  logic        read_polarity;
  logic        write_polarity;
  logic        next_read;
  logic        next_write;
  logic        next_port;
  logic        next_checkerboard;
  logic        next_polarity;

  logic [13:0] record [RECORDS];
  logic [RECORDS-1:0] record_read;
  logic [8:0]  fail_taken;
  logic [8:0]  fail_bits;
  logic [8:0]  rises;
  logic [3:0]  first_macro;
  logic        fail_valid;
  logic [9:0]  fail_row;
  logic [2:0]  fail_element;
  logic        fail_background;
  logic [3:0]  fail_macro;

  // Clock gate, open during reset, on START and until the test has drained
  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (~rst_n | start | busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Clock the stages and the history collars behind this gate, so that the
  // free-running tree ends here and not at the macro rows
  assign test_clk = unit_clk;

  // Hold the function off from the edge that takes START
  assign hold = busy | start;
  assign bunch_open = busy & (mask[6:0] != 7'd0);
  assign active = mask & {9{testing}};

  // Walk the rows of an element, up or down
  assign history = mask[7] | mask[8];
  assign last_row = history ? 10'd1023 : 10'd511;
  assign descending = (element == 4'd3) | (element == 4'd4) | (element == 4'd7);
  assign row_end = descending ? (row == 10'd0) : (row == last_row);

  // Choose the element after this one
  // The solid pass runs elements 0 to 5, then the checkerboard pass repeats them.
  // Elements 6 and 7 on port 1 follow only when a history macro is tested, and the
  // final write of 0 comes last.
  always_comb begin
    next_element = element + 4'd1;
    next_background = background;
    if (element == 4'd5 && !background) begin
      next_element = 4'd0;
      next_background = 1'b1;
    end else if (element == 4'd5 && !history) begin
      next_element = FINAL_ELEMENT;
    end
  end

  assign next_descending = (next_element == 4'd3) | (next_element == 4'd4) | (next_element == 4'd7);
  assign sequence_end = (element == FINAL_ELEMENT) & row_end;

  // Form the operation of the slot
  // Slot 0 of a step reads and slot 1 writes. The port bit marks elements 6 and 7,
  // which read through port 1 and which the bunch macros skip. The final element
  // writes 0 whatever the background, so it goes out as a solid write.
  assign element_reads = (element != 4'd0) & (element != FINAL_ELEMENT);
  assign element_writes = (element != 4'd5);
  assign read_polarity = (element == 4'd2) | (element == 4'd4) | (element == 4'd7);
  assign write_polarity = (element == 4'd1) | (element == 4'd3) | (element == 4'd6);
  assign next_read = issuing & ~slot & element_reads;
  assign next_write = issuing & slot & element_writes;
  assign next_port = (element == 4'd6) | (element == 4'd7);
  assign next_checkerboard = background & (element != FINAL_ELEMENT);
  assign next_polarity = slot ? write_polarity : read_polarity;

  // Step through the sequence
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      testing <= 1'b0;
      issuing <= 1'b0;
      tail <= 3'd0;
      mask <= 9'd0;
      element <= 4'd0;
      background <= 1'b0;
      row <= 10'd0;
      slot <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      testing <= 1'b1;
      issuing <= 1'b1;
      tail <= 3'd0;
      mask <= start_mask;
      element <= 4'd0;
      background <= 1'b0;
      row <= 10'd0;
      slot <= 1'b0;
    end else if (issuing) begin
      slot <= ~slot;
      if (slot && sequence_end) begin
        issuing <= 1'b0;
      end else if (slot && row_end) begin
        element <= next_element;
        background <= next_background;
        row <= next_descending ? last_row : 10'd0;
      end else if (slot && descending) begin
        row <= row - 10'd1;
      end else if (slot) begin
        row <= row + 10'd1;
      end
    end else if (busy) begin
      // Keep the collars selected until the last write has reached its macro, and
      // release the function two edges after the collars hand the macros back
      tail <= tail + 3'd1;
      if (tail == MODE_END) begin
        testing <= 1'b0;
      end
      if (tail == TAIL_END) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Register the operation for the stages
  // The operation sent on START clears the fail bits and compare pipelines of
  // every collar.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= 16'd0;
    end else begin
      operation <= {start, next_read, next_write, next_port, next_checkerboard, next_polarity, row};
    end
  end

  // Keep the steps in flight
  // A failing read reaches the sequencer seven edges after its operation left
  // (eight for a history macro), when its step is the oldest of four records.
  always_ff @(posedge unit_clk) begin
    if (issuing && !slot) begin
      record[0] <= {row, element[2:0], background};
      for (int index = 1; index < RECORDS; index++) begin
        record[index] <= record[index - 1];
      end
    end
  end

  // Take fail levels only while the oldest record is a read
  // Levels left from the last test are ignored until the collars have been cleared.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_read <= '0;
    end else if (start) begin
      record_read <= '0;
    end else if (issuing && !slot) begin
      record_read <= {record_read[RECORDS-2:0], element_reads};
    end
  end

  assign fail_taken = fail_level & {9{record_read[RECORDS-1]}};

  // Name the first failure, the lowest macro of the earliest read
  assign rises = fail_taken & ~fail_bits;

  always_comb begin
    first_macro = 4'd0;
    for (int m = 8; m >= 0; m--) begin
      if (rises[m]) begin
        first_macro = 4'(m);
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_bits <= 9'd0;
      fail_valid <= 1'b0;
      fail_row <= 10'd0;
      fail_element <= 3'd0;
      fail_background <= 1'b0;
      fail_macro <= 4'd0;
    end else if (start) begin
      fail_bits <= 9'd0;
      fail_valid <= 1'b0;
      fail_row <= 10'd0;
      fail_element <= 3'd0;
      fail_background <= 1'b0;
      fail_macro <= 4'd0;
    end else begin
      fail_bits <= fail_bits | fail_taken;
      if (!fail_valid && rises != 9'd0) begin
        fail_valid <= 1'b1;
        fail_row <= record[RECORDS - 1][13:4];
        fail_element <= record[RECORDS - 1][3:1];
        fail_background <= record[RECORDS - 1][0];
        fail_macro <= first_macro;
      end
    end
  end

  // Status and first failure; READY is added by the register bus
  assign status_word = {15'd0, fail_bits, 5'd0, done & (fail_bits == 9'd0), done, busy};
  assign fail_word = {fail_valid, 11'd0, fail_macro, fail_background, fail_element, 2'd0, fail_row};

endmodule
