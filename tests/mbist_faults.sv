// Memory self-test faults and sequence watch
`timescale 1ns/1ps

`define BUNCH_MACRO(n) phasmid_dtu_tb.dut.u_bunch_counters.u_bunch_ram_``n``.u_macro
`define HISTORY_MACRO(n) phasmid_dtu_tb.dut.u_window_rules.u_history_ram_``n``.u_macro

`define WATCH_PORT0(path, macro) \
  always @(negedge path.clk0) port0_edge(macro, path.csb0_reg, path.web0_reg, int'(path.addr0_reg), 32'(path.din0_reg));

`define WATCH_PORT1(path, macro) \
  always @(negedge path.clk1) port1_edge(macro, path.csb1_reg, int'(path.addr1_reg));

module mbist_faults;

  localparam int SLOTS = 4;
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

  typedef struct {
    bit          port;
    bit          write;
    int          row;
    logic [31:0] data;
    longint      offset;
  } operation_t;

  logic        shadow [SLOTS];
  operation_t  expected [9][$];
  int          seen [9];
  bit          watching;
  bit [8:0]    watch_mask;
  bit          base_set;
  longint      base;
  longint      first_cycle;
  longint      last_cycle;
  int          watch_errors;

  initial begin
    phasmid_dtu_tb.x_present = 1;
    watching = 0;
  end

  // Cells and words of the nine macro models

  function automatic logic [31:0] get_word(input int macro, input int row);
    case (macro)
      0: return `BUNCH_MACRO(0).mem[row];
      1: return `BUNCH_MACRO(1).mem[row];
      2: return `BUNCH_MACRO(2).mem[row];
      3: return `BUNCH_MACRO(3).mem[row];
      4: return `BUNCH_MACRO(4).mem[row];
      5: return `BUNCH_MACRO(5).mem[row];
      6: return `BUNCH_MACRO(6).mem[row];
      7: return 32'(`HISTORY_MACRO(0).mem[row]);
      default: return 32'(`HISTORY_MACRO(1).mem[row]);
    endcase
  endfunction

  task automatic set_word(input int macro, input int row, input logic [31:0] word);
    case (macro)
      0: `BUNCH_MACRO(0).mem[row] = word;
      1: `BUNCH_MACRO(1).mem[row] = word;
      2: `BUNCH_MACRO(2).mem[row] = word;
      3: `BUNCH_MACRO(3).mem[row] = word;
      4: `BUNCH_MACRO(4).mem[row] = word;
      5: `BUNCH_MACRO(5).mem[row] = word;
      6: `BUNCH_MACRO(6).mem[row] = word;
      7: `HISTORY_MACRO(0).mem[row] = word[7:0];
      default: `HISTORY_MACRO(1).mem[row] = word[7:0];
    endcase
  endtask

  function automatic logic get_cell(input int macro, input int row, input int index);
    logic [31:0] word;
    word = get_word(macro, row);
    return word[index];
  endfunction

  task automatic set_cell(input int macro, input int row, input int index, input logic value);
    logic [31:0] word;
    word = get_word(macro, row);
    word[index] = value;
    set_word(macro, row, word);
  endtask

  task automatic set_read_data(input int macro, input bit port, input logic [31:0] word);
    case (macro)
      0: `BUNCH_MACRO(0).dout0 = word;
      1: `BUNCH_MACRO(1).dout0 = word;
      2: `BUNCH_MACRO(2).dout0 = word;
      3: `BUNCH_MACRO(3).dout0 = word;
      4: `BUNCH_MACRO(4).dout0 = word;
      5: `BUNCH_MACRO(5).dout0 = word;
      6: `BUNCH_MACRO(6).dout0 = word;
      7: if (port) `HISTORY_MACRO(0).dout1 = word[7:0]; else `HISTORY_MACRO(0).dout0 = word[7:0];
      default: if (port) `HISTORY_MACRO(1).dout1 = word[7:0]; else `HISTORY_MACRO(1).dout0 = word[7:0];
    endcase
  endtask

  function automatic logic [31:0] get_read_data(input int macro, input bit port);
    case (macro)
      7: return port ? 32'(`HISTORY_MACRO(0).dout1) : 32'(`HISTORY_MACRO(0).dout0);
      8: return port ? 32'(`HISTORY_MACRO(1).dout1) : 32'(`HISTORY_MACRO(1).dout0);
      default: return 32'bx;
    endcase
  endfunction

  // Faults

  // Take a new set of faults, with a falling transition fault starting from 0
  always @(phasmid_dtu_tb.x_generation) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (phasmid_dtu_tb.x_class[k] == F_NO_FALL)
        set_cell(phasmid_dtu_tb.x_macro[k], phasmid_dtu_tb.x_row[k], phasmid_dtu_tb.x_bit[k], 1'b0);
      if (phasmid_dtu_tb.x_class[k] != F_NONE)
        shadow[k] = get_cell(phasmid_dtu_tb.x_macro[k], phasmid_dtu_tb.x_row[k], phasmid_dtu_tb.x_bit[k]);
    end
    apply_cells(-1, 1'b1, 1'b1, 0, 32'b0);
  end

  // Correct the cells after an edge of a macro's port 0, or of every macro
  task automatic apply_cells(input int macro, input logic select_n, input logic write_n, input int row, input logic [31:0] data);
    for (int k = 0; k < SLOTS; k++) begin
      int m;
      int r;
      int b;
      logic value;
      m = phasmid_dtu_tb.x_macro[k];
      r = phasmid_dtu_tb.x_row[k];
      b = phasmid_dtu_tb.x_bit[k];
      if (macro >= 0 && m != macro) continue;
      case (phasmid_dtu_tb.x_class[k])
        F_STUCK: set_cell(m, r, b, phasmid_dtu_tb.x_other[k] != 0);
        F_NO_RISE, F_NO_FALL: begin
          value = get_cell(m, r, b);
          if (phasmid_dtu_tb.x_class[k] == F_NO_RISE && shadow[k] === 1'b0 && value === 1'b1) value = 1'b0;
          if (phasmid_dtu_tb.x_class[k] == F_NO_FALL && shadow[k] === 1'b1 && value === 1'b0) value = 1'b1;
          set_cell(m, r, b, value);
          shadow[k] = value;
        end
        F_ALIAS_WRITE: begin
          if (select_n === 1'b0 && write_n === 1'b0 && row == r) set_word(m, phasmid_dtu_tb.x_other[k], data);
        end
        F_COUPLING: begin
          value = get_cell(m, r, b);
          if (shadow[k] === 1'b0 && value === 1'b1)
            set_cell(m, phasmid_dtu_tb.x_other[k], b, ~get_cell(m, phasmid_dtu_tb.x_other[k], b));
          shadow[k] = value;
        end
        default: ;
      endcase
    end
  endtask

  // Sequence of the test at the macro pins

  // Solid data, or the checkerboard of the physical array: ones where address bits 3
  // and 0 differ in a history macro, or bits 2 and 0 in a bunch macro
  function automatic logic [31:0] background(input int macro, input int pass, input int row, input bit one);
    logic [31:0] word;
    bit [9:0] address;
    address = row;
    if (pass == 0) word = 32'h0;
    else if (macro >= 7) word = (address[3] ^ address[0]) ? 32'hFFFF_FFFF : 32'h0;
    else word = (address[2] ^ address[0]) ? 32'hFFFF_FFFF : 32'h0;
    if (one) word = ~word;
    if (macro >= 7) word = {24'b0, word[7:0]};
    return word;
  endfunction

  task automatic add_operation(input int macro, input bit port, input bit write, input int row,
                               input logic [31:0] data, input longint offset);
    operation_t operation;
    operation.port = port;
    operation.write = write;
    operation.row = row;
    operation.data = data;
    operation.offset = offset;
    expected[macro].push_back(operation);
  endtask

  // Build each macro's operations with their cycles from a common base. A bunch macro
  // reads in the first cycle of a step and writes in the second, and a history macro
  // takes each operation one cycle later.
  task automatic build_sequence(input bit [8:0] mask);
    int rows;
    int final_step;
    rows = (mask[8:7] != 0) ? 1024 : 512;
    final_step = 12 * rows + ((mask[8:7] != 0) ? 2 * rows : 0);
    for (int m = 0; m < 9; m++) begin
      int macro_rows;
      int later;
      expected[m].delete();
      seen[m] = 0;
      if (!mask[m]) continue;
      macro_rows = (m < 7) ? 512 : 1024;
      later = (m < 7) ? 0 : 1;
      for (int pass = 0; pass < 2; pass++) begin
        for (int element = 0; element < 6; element++) begin
          for (int k = 0; k < rows; k++) begin
            int row;
            longint step;
            row = (element == 3 || element == 4) ? rows - 1 - k : k;
            step = (pass * 6 + element) * rows + k;
            if (row >= macro_rows) continue;
            if (element > 0)
              add_operation(m, 0, 0, row, 32'b0, 2 * step + later);
            case (element)
              0, 2, 4: add_operation(m, 0, 1, row, background(m, pass, row, 0), 2 * step + 1 + later);
              1, 3: add_operation(m, 0, 1, row, background(m, pass, row, 1), 2 * step + 1 + later);
              default: ;
            endcase
          end
        end
      end
      // Read port 1 and write port 0 upward, then downward, on the checkerboard
      if (m >= 7) begin
        for (int row = 0; row < rows; row++) begin
          add_operation(m, 1, 0, row, 32'b0, 2 * longint'(12 * rows + row) + later);
          add_operation(m, 0, 1, row, background(m, 1, row, 1), 2 * longint'(12 * rows + row) + 1 + later);
        end
        for (int k = 0; k < rows; k++) begin
          add_operation(m, 1, 0, rows - 1 - k, 32'b0, 2 * longint'(13 * rows + k) + later);
          add_operation(m, 0, 1, rows - 1 - k, background(m, 1, rows - 1 - k, 0), 2 * longint'(13 * rows + k) + 1 + later);
        end
      end
      for (int row = 0; row < macro_rows && row < rows; row++)
        add_operation(m, 0, 1, row, 32'b0, 2 * longint'(final_step + row) + 1 + later);
    end
  endtask

  task automatic watch_error(input string text);
    watch_errors++;
    if (watch_errors <= 6) phasmid_dtu_tb.fail({"macro pins: ", text});
  endtask

  task automatic watch_operation(input int macro, input bit port, input bit write, input int row, input logic [31:0] data);
    operation_t operation;
    longint now;
    if (!watching) return;
    now = phasmid_dtu_tb.cycle;

    // Let functional accesses pass before the test's first operation and after its last
    if (watch_mask[macro] && seen[macro] >= expected[macro].size()) return;
    if (!base_set && !(watch_mask[macro] && port == expected[macro][0].port && write == expected[macro][0].write &&
                       row == expected[macro][0].row)) return;
    if (!watch_mask[macro]) begin
      watch_error($sformatf("macro %0d outside the mask %s row %0d on port %0d at cycle %0d",
                            macro, write ? "written" : "read", row, port, now));
      return;
    end
    operation = expected[macro][seen[macro]];
    if (!base_set) begin
      base_set = 1;
      base = now - operation.offset;
      first_cycle = now;
    end
    last_cycle = now;
    if (operation.port != port || operation.write != write || operation.row != row ||
        (write && data !== operation.data) || now != base + operation.offset)
      watch_error($sformatf("macro %0d operation %0d: %s port %0d row %0d data %h at cycle %0d, expected %s port %0d row %0d data %h at cycle %0d",
                            macro, seen[macro], write ? "write" : "read", port, row, data, now - base,
                            operation.write ? "write" : "read", operation.port, operation.row, operation.data,
                            operation.offset));
    seen[macro]++;
  endtask

  always @(posedge phasmid_dtu_tb.x_watch) begin
    watch_mask = phasmid_dtu_tb.x_watch_mask;
    build_sequence(watch_mask);
    base_set = 0;
    watch_errors = 0;
    watching = 1;
  end

  always @(negedge phasmid_dtu_tb.x_watch) begin
    int total;
    watching = 0;
    total = 0;
    for (int m = 0; m < 9; m++) begin
      if (watch_mask[m] && seen[m] != expected[m].size())
        watch_error($sformatf("macro %0d took %0d of its %0d operations", m, seen[m], expected[m].size()));
      total += seen[m];
    end
    $display("[%0t] macro pins: mask %h, %0d operations from cycle %0d to %0d after the common base, %0d errors",
             $time, watch_mask, total, first_cycle - base, last_cycle - base, watch_errors);
    if (watch_errors == 0) phasmid_dtu_tb.x_watch_tests++;
  end

  // Port edges of every macro

  task automatic port0_edge(input int macro, input logic select_n, input logic write_n, input int row, input logic [31:0] data);
    logic [31:0] word;
    #0.5;
    if (select_n === 1'b0) watch_operation(macro, 0, write_n === 1'b0, row, data);
    apply_cells(macro, select_n, write_n, row, data);

    // Replace the read data after the model's own update, 3 ns after the edge
    for (int k = 0; k < SLOTS; k++) begin
      if (phasmid_dtu_tb.x_class[k] == F_ALIAS_READ && phasmid_dtu_tb.x_macro[k] == macro &&
          select_n === 1'b0 && write_n === 1'b1 && row == phasmid_dtu_tb.x_row[k]) begin
        word = get_word(macro, phasmid_dtu_tb.x_other[k]);
        #3.0;
        set_read_data(macro, 0, word);
      end
    end
  endtask

  task automatic port1_edge(input int macro, input logic select_n, input int row);
    logic [31:0] word;
    logic [31:0] other;
    #0.5;
    if (select_n !== 1'b0) return;
    watch_operation(macro, 1, 0, row, 32'b0);
    other = 32'bx;
    for (int k = 0; k < SLOTS; k++)
      if (phasmid_dtu_tb.x_class[k] == F_PORT1_ALIAS && phasmid_dtu_tb.x_macro[k] == macro && row == phasmid_dtu_tb.x_row[k])
        other = get_word(macro, phasmid_dtu_tb.x_other[k]);
    #3.0;
    for (int k = 0; k < SLOTS; k++) begin
      if (phasmid_dtu_tb.x_macro[k] != macro) continue;
      word = get_read_data(macro, 1);
      if (phasmid_dtu_tb.x_class[k] == F_PORT1_ALIAS && row == phasmid_dtu_tb.x_row[k])
        set_read_data(macro, 1, other);
      if (phasmid_dtu_tb.x_class[k] == F_PORT1_STUCK) begin
        word[phasmid_dtu_tb.x_bit[k]] = phasmid_dtu_tb.x_other[k] != 0;
        set_read_data(macro, 1, word);
      end
      if (phasmid_dtu_tb.x_class[k] == F_PORT1_FLIP && row == phasmid_dtu_tb.x_row[k]) begin
        word[phasmid_dtu_tb.x_bit[k]] = ~word[phasmid_dtu_tb.x_bit[k]];
        set_read_data(macro, 1, word);
      end
    end
  endtask

  `WATCH_PORT0(`BUNCH_MACRO(0), 0)
  `WATCH_PORT0(`BUNCH_MACRO(1), 1)
  `WATCH_PORT0(`BUNCH_MACRO(2), 2)
  `WATCH_PORT0(`BUNCH_MACRO(3), 3)
  `WATCH_PORT0(`BUNCH_MACRO(4), 4)
  `WATCH_PORT0(`BUNCH_MACRO(5), 5)
  `WATCH_PORT0(`BUNCH_MACRO(6), 6)
  `WATCH_PORT0(`HISTORY_MACRO(0), 7)
  `WATCH_PORT0(`HISTORY_MACRO(1), 8)
  `WATCH_PORT1(`HISTORY_MACRO(0), 7)
  `WATCH_PORT1(`HISTORY_MACRO(1), 8)

endmodule

bind phasmid_dtu_tb mbist_faults u_mbist_faults ();
