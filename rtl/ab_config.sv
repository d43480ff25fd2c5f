// Core side of the register port: registers and the status sender.
module ab_config
  import ab_pkg::*;
(
  input  logic clk,                               // free-running core clock
  input  logic rst,
  input  logic scan_en,

  // REQUEST FROM THE CLK_CFG SIDE
  input  logic req_async,                         // to be synchronised here
  input  logic hold_write,                        // stable while the request is up
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  input  logic cfg_ready_async,                   // clk_cfg side out of reset
  output logic ack_core,
  output logic [31:0] rdata_hold,
  output logic core_ready,                        // core out of reset

  // STATUS TO THE CLK_CFG SIDE
  output logic status_toggle,
  output logic [2:0] status_word,                 // {abort, done, busy}

  // REGISTERS
  output profile_t staging [8],
  output logic [15:0] timeout,
  output logic start_req,
  output logic abort_req,
  output logic lim_we,
  output logic lim_set,
  output logic [POOL_ID_W-1:0] lim_pool,
  output logic [OCC_W-1:0] lim_value,
  output logic pool_rd_set,
  output logic [POOL_ID_W-1:0] pool_rd_pool,
  output logic [1:0] pool_rd_field,
  input  logic [31:0] pool_rd_value,

  // SEQUENCER AND LANE STATUS
  input  phase_t phase,
  input  logic active_set,
  input  logic busy,
  input  logic init_done,
  input  result_t result,
  input  logic [15:0] mig_cycles,
  input  logic [LOG_COUNT_W-1:0] high_water [LANES],
  input  logic [LANES-1:0] underflow
);

  localparam int STATUS_HOLD = 32;                // core cycles between flips, over three clk_cfg cycles
  localparam int HOLD_W = 5;                      // counts STATUS_HOLD - 1 down to 0

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,                                 // writes land, pool word registered
    STATE_FINISH,                                 // read word loaded
    STATE_ACK                                     // wait for the request to fall
  } state_t;

  // SYNCHRONISERS
  // The request synchroniser resets to 1, so the seen-low flag only sets on
  // a low that has come through from the clk_cfg side.
  logic req_sync;
  logic cfg_ready_sync;

  ab_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst(rst),
    .d(req_async),
    .q(req_sync)
  );

  ab_sync u_cfg_ready_sync (
    .clk(clk),
    .rst(rst),
    .d(cfg_ready_async),
    .q(cfg_ready_sync)
  );

  // HANDSHAKE
  state_t state;
  logic seen_low;
  logic take;

  assign take = state == STATE_IDLE && req_sync && seen_low && cfg_ready_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      ack_core <= 1'b0;
      seen_low <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (!req_sync) begin
        seen_low <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          state <= STATE_FINISH;
        end
        STATE_FINISH: begin
          state <= STATE_ACK;
          ack_core <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            state <= STATE_IDLE;
            ack_core <= 1'b0;
          end
        end
      endcase
    end
  end

  // REGISTER CLOCK
  // Underflow pulses set ERRORS outside an access, so they open the gate too.
  logic register_clk;

  ab_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | take | state == STATE_ACCESS | state == STATE_FINISH | (|underflow)),
    .scan_en(scan_en),
    .gclk(register_clk)
  );

  // ACCESS CAPTURE
  // The held fields cross from clk_cfg here, qualified by the synchronised
  // request.
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge register_clk) begin
    if (take) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // DECODE
  logic pool_page;
  logic staging_page;
  logic [2:0] staging_index;
  profile_t staging_value;
  logic staging_refused;
  logic write_now;
  logic [2:0] error_set;
  logic [2:0] error_clear;
  logic [2:0] errors;

  assign pool_page = access_addr[15:8] == ADDR_POOL_PAGE;
  assign pool_rd_set = access_addr[7];
  assign pool_rd_pool = access_addr[6:2];
  assign pool_rd_field = access_addr[1:0];

  assign staging_page = access_addr[15:3] == ADDR_STAGING[15:3];
  assign staging_index = access_addr[2:0];
  assign staging_value = access_wdata[POOL_ID_W+SHIFT_W+OCC_W-1:0];
  assign staging_refused = busy || staging_value.pool >= POOL_ID_W'(POOLS);

  assign write_now = state == STATE_ACCESS && access_write;

  assign error_set = {write_now && staging_page && staging_refused, underflow};
  assign error_clear = write_now && access_addr == ADDR_ERRORS ? access_wdata[2:0] : 3'b000;

  // REGISTERS
  always_ff @(posedge register_clk) begin
    if (rst) begin
      for (int k = 0; k < 8; k++) begin
        staging[k] <= '0;
      end
      timeout <= 16'(TIMEOUT_RESET);
      errors <= '0;
      start_req <= 1'b0;
      abort_req <= 1'b0;
      lim_we <= 1'b0;
    end else begin
      start_req <= write_now && access_addr == ADDR_CONTROL && access_wdata[0] && !access_wdata[1];
      abort_req <= write_now && access_addr == ADDR_CONTROL && access_wdata[1];
      lim_we <= write_now && pool_page && pool_rd_field == 2'd0 && pool_rd_pool < POOL_ID_W'(POOLS);
      if (write_now && access_addr == ADDR_TIMEOUT) begin
        timeout <= access_wdata[15:0];
      end
      if (write_now && staging_page && !staging_refused) begin
        staging[staging_index] <= staging_value;
      end
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  assign lim_set = pool_rd_set;
  assign lim_pool = pool_rd_pool;
  assign lim_value = access_wdata[OCC_W-1:0];

  // READ DATA
  logic [31:0] pool_word;
  logic [31:0] local_word;

  always_comb begin
    local_word = '0;
    case (access_addr)
      ADDR_ID: local_word = ID_VALUE;
      ADDR_STATUS: local_word = 32'({busy, result, init_done, active_set, phase});
      ADDR_TIMEOUT: local_word = 32'(timeout);
      ADDR_ERRORS: local_word = 32'(errors);
      ADDR_LOG_HIGH: local_word = {7'b0, high_water[1], 7'b0, high_water[0]};
      ADDR_MIG_CYCLES: local_word = 32'(mig_cycles);
      default: begin
        if (staging_page) begin
          local_word = 32'(staging[staging_index]);
        end
      end
    endcase
  end

  // The pool read mux gets the whole ACCESS cycle, and the word is chosen
  // in FINISH.
  always_ff @(posedge register_clk) begin
    if (state == STATE_ACCESS) begin
      pool_word <= pool_rd_value;
    end
    if (state == STATE_FINISH) begin
      if (access_write) begin
        rdata_hold <= '0;
      end else if (pool_page) begin
        rdata_hold <= pool_word;
      end else begin
        rdata_hold <= local_word;
      end
    end
  end

  // STATUS SENDER
  logic [2:0] current_status;
  logic cfg_ready_seen;
  logic resend;                                   // set at a reset of either side
  logic [HOLD_W-1:0] hold_count;
  logic send;

  // Done and abort wait for the drain to end, so they rise as the phase
  // returns to idle whichever edge the sequencer sets its result at.
  assign current_status[0] = busy;
  assign current_status[1] = !busy && result == RESULT_SWAP;
  assign current_status[2] = !busy && (result == RESULT_OVERFLOW || result == RESULT_TIMEOUT || result == RESULT_SOFTWARE);

  assign send = hold_count == '0 && (resend || current_status != status_word);

  // The word has no reset, so that it changes only together with a flip of
  // the toggle: a reset that finds the toggle at 1 flips it with the word
  // unchanged. The hold count restarts in reset, so that the first send
  // after a reset follows the last flip by STATUS_HOLD cycles or more, and
  // the resend then sends the word of the new state.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_toggle <= 1'b0;
      hold_count <= HOLD_W'(STATUS_HOLD - 1);
      resend <= 1'b1;
      cfg_ready_seen <= 1'b0;
    end else begin
      cfg_ready_seen <= cfg_ready_sync;
      resend <= (resend && !send) || (cfg_ready_sync && !cfg_ready_seen);
      if (send) begin
        status_toggle <= !status_toggle;
        hold_count <= HOLD_W'(STATUS_HOLD - 1);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && send) begin
      status_word <= current_status;
    end
  end

`ifndef SYNTHESIS
  // STATUS WORD CHECK
  // A change of the word without a flip could be loaded by the clk_cfg side
  // while it settles. The check starts at the first reset, since the word
  // has no reset value.
  logic check_armed;
  logic [2:0] word_before;
  logic toggle_before;

  initial check_armed = 1'b0;

  always_ff @(posedge clk) begin
    word_before <= status_word;
    toggle_before <= status_toggle;
    if (rst) begin
      check_armed <= 1'b1;
    end
    if (check_armed) begin
      status_word_with_flip: assert (status_word == word_before || status_toggle != toggle_before);
    end
  end
`endif

endmodule
