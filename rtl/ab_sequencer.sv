// Migration sequencer: initialisation walk, copy, replay, swap and abort.
module ab_sequencer
  import ab_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start_req,                         // one-cycle pulses from the registers
  input  logic abort_req,
  input  logic [15:0] timeout,
  input  logic [LANES-1:0] scan_done,
  input  logic [LANES-1:0] replay_empty,
  input  logic [LANES-1:0] overflow,

  output phase_t phase,
  output logic active_set,
  output logic init_busy,
  output logic copy_logging,
  output logic mirror_window,
  output logic start_copy,                        // one-cycle pulses
  output logic start_init,
  output logic stop_copy,
  output logic clear_shadow,
  output logic replay_enable,
  output logic busy,                              // phase is not idle
  output result_t result,
  output logic init_done,
  output logic [15:0] mig_cycles
);

  localparam int DRAIN_CYCLES = 8;

  logic [15:0] timeout_held;                      // taken at the start
  logic [15:0] cycles;                            // cycles of this migration so far
  logic [2:0] drain_count;

  // NEXT PHASE
  // The abort causes come first, in the order overflow, timeout, software.
  // In the cycle of the start_copy pulse the scans still show the previous
  // migration's done, so copy cannot end in that cycle.
  phase_t phase_next;
  logic finish;
  logic swap;
  result_t cause;
  logic timed_out;

  // A TIMEOUT of 0 turns the timeout off.
  assign timed_out = timeout_held != '0 && cycles >= timeout_held;

  always_comb begin
    phase_next = phase;
    finish = 1'b0;
    swap = 1'b0;
    cause = result;
    case (phase)
      PHASE_INIT: begin
        if (!start_init && (&scan_done)) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_IDLE: begin
        if (start_req) begin
          phase_next = PHASE_COPY;
        end
      end
      PHASE_COPY, PHASE_REPLAY: begin
        if (|overflow) begin
          finish = 1'b1;
          cause = RESULT_OVERFLOW;
        end else if (timed_out) begin
          finish = 1'b1;
          cause = RESULT_TIMEOUT;
        end else if (abort_req) begin
          finish = 1'b1;
          cause = RESULT_SOFTWARE;
        end else if (phase == PHASE_COPY) begin
          if (!start_copy && (&scan_done)) begin
            phase_next = PHASE_REPLAY;
          end
        end else if (&replay_empty) begin
          finish = 1'b1;
          swap = 1'b1;
          cause = RESULT_SWAP;
        end
      end
      PHASE_DRAIN: begin
        if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
    if (finish) begin
      phase_next = PHASE_DRAIN;
    end
  end

  // PHASE AND PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_INIT;
      start_init <= 1'b1;
      stop_copy <= 1'b0;
      start_copy <= 1'b0;
      active_set <= 1'b0;
      init_done <= 1'b0;
    end else begin
      phase <= phase_next;
      start_init <= 1'b0;
      stop_copy <= phase == PHASE_COPY && finish;
      start_copy <= phase == PHASE_IDLE && phase_next == PHASE_COPY;
      if (swap) begin
        active_set <= !active_set;
      end
      if (phase == PHASE_INIT && phase_next == PHASE_IDLE) begin
        init_done <= 1'b1;
      end
    end
  end

  assign init_busy = phase == PHASE_INIT;
  assign copy_logging = phase == PHASE_COPY && !start_copy;
  assign mirror_window = phase == PHASE_REPLAY;
  // The replay drains the log from the first logging cycle, so that traffic
  // to early copied queues cannot fill it before copy ends.
  assign replay_enable = copy_logging || phase == PHASE_REPLAY;
  assign clear_shadow = start_copy;
  assign busy = phase != PHASE_IDLE;

  // RESULT, TIMEOUT AND CYCLE COUNT
  logic starting;

  assign starting = phase == PHASE_IDLE && phase_next == PHASE_COPY;

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= RESULT_NONE;
      mig_cycles <= '0;
      cycles <= '0;
      timeout_held <= 16'(TIMEOUT_RESET);
      drain_count <= '0;
    end else begin
      if (starting) begin
        result <= RESULT_NONE;
        timeout_held <= timeout;
        cycles <= 16'd1;
      end else if ((phase == PHASE_COPY || phase == PHASE_REPLAY) && cycles != 16'hFFFF) begin
        cycles <= cycles + 1'b1;
      end
      if (finish) begin
        result <= cause;
        mig_cycles <= cycles;
      end
      if (phase == PHASE_DRAIN) begin
        drain_count <= drain_count + 1'b1;
      end else begin
        drain_count <= '0;
      end
    end
  end

endmodule
