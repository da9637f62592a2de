// APB bridge

module apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_alive,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_read_data,
  input  logic        acknowledge_error
);

  typedef enum logic [2:0] {
    IDLE,
    SEND,
    WAIT,
    CONFIRM,
    FINISH
  } bridge_state_t;

  bridge_state_t state;
  logic alive;
  logic acknowledged;
  logic [1:0] settle;
  logic settled;
  logic malformed;
  logic load_request;

  // Synchronize the core status and acknowledge
  sync_cell u_alive_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_alive),
    .q     (alive)
  );

  sync_cell u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledged)
  );

  // Wait for the synchronized status after reset
  // The status reads 0 for two edges after an APB reset whatever the core
  // does, so a transfer that begins then waits instead of being refused.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // Refuse what the core is never asked for
  assign malformed = (apb_paddr[1:0] != 2'b00) | (apb_pwrite & (apb_pstrb != 4'b1111));

  // Step the transfer
  // A transfer starts on PSEL alone. PENABLE adds nothing once the request is
  // taken in the first PSEL cycle, and a transfer whose setup phase fell in
  // the reset must still be served.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (malformed | (settled & ~alive)) begin
              state <= FINISH;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (settled) begin
              state <= SEND;
            end
          end
        end
        SEND: begin
          if (~alive) begin
            state <= FINISH;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else begin
            state <= WAIT;
            request_toggle <= ~request_toggle;
          end
        end
        WAIT: begin
          if (~alive) begin
            state <= FINISH;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledged == request_toggle) begin
            state <= CONFIRM;
          end
        end
        // Check the core status once more before answering
        // A core reset clears the acknowledge and the status together, and
        // their synchronizers can disagree for one edge, so a cleared
        // acknowledge must not pass for an answer.
        CONFIRM: begin
          state <= FINISH;
          apb_pready <= 1'b1;
          apb_pslverr <= ~alive | acknowledge_error;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Hold the request at 0 while the core is in reset
      if (~alive) begin
        request_toggle <= 1'b0;
      end
    end
  end

  // Hold the request fields from before the toggle until the next request
  // The fields have no reset and load only once the bridge has settled, never in
  // reset. An APB reset can arrive while the core is taking a request, and a
  // cleared field would then reach the core as part of a mixed request.
  assign load_request = (state == IDLE) & apb_psel & ~malformed & settled & alive;

  always_ff @(posedge apb_pclk) begin
    if (load_request) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr;
      request_write_data <= apb_pwdata;
    end
  end

  // Check that the request fields change only where a request is loaded
  request_fields_held: assert property (@(posedge apb_pclk)
    !$past(load_request) |-> $stable({request_write, request_address, request_write_data}));

  // Take the read data
  // The acknowledge data is stable from before the toggle flips, so it is
  // taken without a synchronizer once the flip has been seen.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
    end else if (apb_pready) begin
      apb_prdata <= 32'd0;
    end else if ((state == CONFIRM) & alive & ~acknowledge_error & ~request_write) begin
      apb_prdata <= acknowledge_read_data;
    end
  end

endmodule
