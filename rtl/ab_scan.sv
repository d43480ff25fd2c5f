// Scan engine: copy of the active records and the initialisation walk.
module ab_scan
  import ab_pkg::*;
(
  input  logic clk,                               // migration clock gate output
  input  logic rst,
  input  logic start_copy,                        // one-cycle pulse, clears copied
  input  logic start_init,                        // one-cycle pulse
  input  logic stop_copy,                         // one-cycle pulse at an abort in copy
  input  logic active_set,
  input  profile_t staging [8],

  // LANE USE OF THE ACTIVE READ PORT IN THIS CYCLE
  input  logic lane_rd_valid,
  input  logic lane_rd_bank,

  // LANE CHANGES NOT YET IN THE RECORD MEMORY (S5, THEN COMMIT)
  input  logic [1:0] fw_valid,
  input  logic [QUEUE_W-1:0] fw_queue [2],
  input  logic [OCC_W-1:0] fw_occ [2],

  // ACTIVE READ
  output logic sc_rd_valid,
  output logic sc_rd_bank,
  output logic [ROW_W-1:0] sc_rd_row,
  input  logic [63:0] word_a0,
  input  logic [63:0] word_a1,
  input  logic [63:0] word_b0,
  input  logic [63:0] word_b1,

  // SHADOW WRITE (COPY) OR ACTIVE WRITE (INITIALISATION)
  output logic [1:0] sw_valid,
  output logic sw_set,
  output logic [ROW_W-1:0] sw_row [2],
  output logic [63:0] sw_word [2],

  // NEW SPLIT OF A COPIED RECORD, TO THE SHADOW SET
  output logic sd_valid,
  output logic [POOLS-1:0] sd_onehot,
  output logic [OCC_W-1:0] sd_res,
  output logic [OCC_W-1:0] sd_used,

  // COPIED BIT LOOKUP
  input  logic [QUEUE_W-1:0] cq_queue,
  output logic cq_copied,

  output logic done                               // every record copied or set
);

  typedef enum logic [1:0] {
    SCAN_IDLE = 2'd0,
    SCAN_WALK = 2'd1,
    SCAN_COPY = 2'd2,
    SCAN_DONE = 2'd3
  } scan_mode_t;

  localparam int ROWS = 1 << ROW_W;

  scan_mode_t mode;
  logic [ROW_W-1:0] walk_row;
  logic walk_issuing;                             // rows still to be written
  logic [ROWS-1:0] copied [2];                    // indexed by bank, then row
  logic [ROW_W:0] copied_count [2];               // 0 to 128 a bank
  logic [ROW_W-1:0] cursor [2];                   // where the search starts
  logic prefer_odd;                               // tie-break between banks
  logic rd_pending;
  logic rd_bank;
  logic [ROW_W-1:0] rd_row;

  // COPIED LOOKUP FOR THE LANE
  logic cq_bank;

  assign cq_bank = cq_queue[0] ^ cq_queue[3];
  assign cq_copied = copied[cq_bank][cq_queue[QUEUE_W-1:1]];

  // ROW SEARCH
  // The search runs a cycle ahead of the read and keeps the first two
  // uncopied rows at or after the cursor, wrapping round. It leaves out both
  // present candidates whenever their bank's port is free, which covers the
  // row read at this edge without waiting for the read decision. The first
  // candidate is read. No queue is held off: the lane's changes that the
  // memory does not yet hold are taken with the word (see TRANSFORMED
  // RECORD), so only a bank whose port the lane takes at every edge can keep
  // a row from being copied.
  localparam int SPAN = 2 * ROWS;                 // rows ahead, then rows behind the cursor
  localparam int SPAN_W = ROW_W + 1;

  localparam int FOUND_W = 2 + 2 * SPAN_W;       // {count, first, second}

  function automatic logic [FOUND_W-1:0] first_two(input logic [SPAN-1:0] bits);
    logic [1:0] count [SPAN];                     // set bits found, 0 to 2
    logic [SPAN_W-1:0] first [SPAN];
    logic [SPAN_W-1:0] second [SPAN];
    logic [2:0] sum;
    logic [SPAN_W-1:0] high_first;
    logic [SPAN_W-1:0] high_second;
    for (int i = 0; i < SPAN; i++) begin
      count[i] = {1'b0, bits[i]};
      first[i] = '0;
      second[i] = '0;
    end
    for (int level = 0; level < SPAN_W; level++) begin
      for (int i = 0; i < (SPAN >> (level + 1)); i++) begin
        high_first = first[2 * i + 1] | (SPAN_W'(1) << level);
        high_second = second[2 * i + 1] | (SPAN_W'(1) << level);
        sum = {1'b0, count[2 * i]} + {1'b0, count[2 * i + 1]};
        if (count[2 * i] == 2'd2) begin
          second[i] = second[2 * i];
        end else if (count[2 * i] == 2'd1) begin
          second[i] = high_first;
        end else begin
          second[i] = high_second;
        end
        if (count[2 * i] == 2'd0) begin
          first[i] = high_first;
        end else begin
          first[i] = first[2 * i];
        end
        count[i] = (sum > 3'd2) ? 2'd2 : sum[1:0];
      end
    end
    return {count[0], first[0], second[0]};
  endfunction

  logic copying;
  logic [1:0] candidate_valid [2];
  logic [ROW_W-1:0] candidate_row [2][2];
  logic [ROW_W-1:0] row [2];
  logic [1:0] readable;
  logic [1:0] port_free;
  logic [1:0] issue;
  logic both;
  logic take_odd;

  assign copying = mode == SCAN_COPY && !start_copy && !stop_copy;

  // READ CYCLE
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      row[b] = candidate_row[b][0];
      readable[b] = copying && candidate_valid[b][0];
      port_free[b] = !(lane_rd_valid && lane_rd_bank == 1'(b));
    end
  end

  // SEARCH FOR THE NEXT CYCLE
  logic [ROWS-1:0] open_rows [2];
  logic [ROWS-1:0] ahead [2];
  logic [FOUND_W-1:0] found;
  logic [1:0] found_count [2];
  logic [ROW_W-1:0] found_first [2];
  logic [ROW_W-1:0] found_second [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      open_rows[b] = ~copied[b];
      if (port_free[b]) begin
        if (candidate_valid[b][0]) begin
          open_rows[b][candidate_row[b][0]] = 1'b0;
        end
        if (candidate_valid[b][1]) begin
          open_rows[b][candidate_row[b][1]] = 1'b0;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        ahead[b][r] = ROW_W'(r) >= cursor[b];
      end
      found = first_two({open_rows[b] & ~ahead[b], open_rows[b] & ahead[b]});
      found_count[b] = found[FOUND_W-1 -: 2];
      found_first[b] = found[SPAN_W +: ROW_W];
      found_second[b] = found[0 +: ROW_W];
    end
  end

  // One read a cycle. With both banks free the bank with more rows left goes first.
  always_comb begin
    both = readable[0] && port_free[0] && readable[1] && port_free[1];
    if (copied_count[0] == copied_count[1]) begin
      take_odd = prefer_odd;
    end else begin
      take_odd = copied_count[1] < copied_count[0];
    end
    issue = 2'b00;
    if (both) begin
      issue[1] = take_odd;
      issue[0] = !take_odd;
    end else begin
      issue[0] = readable[0] && port_free[0];
      issue[1] = readable[1] && port_free[1];
    end
  end

  assign sc_rd_valid = issue[0] || issue[1];
  assign sc_rd_bank = issue[1];
  assign sc_rd_row = issue[1] ? row[1] : row[0];

  // MODE AND WALK
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= SCAN_IDLE;
      walk_row <= '0;
      walk_issuing <= 1'b0;
    end else if (start_init && mode == SCAN_IDLE) begin
      mode <= SCAN_WALK;
      walk_row <= '0;
      walk_issuing <= 1'b1;
    end else if (stop_copy) begin
      // An abort stops the copy here, so that no read or write is left in
      // flight when the migration clock stops.
      mode <= SCAN_IDLE;
      walk_issuing <= 1'b0;
    end else if (start_copy) begin
      mode <= SCAN_COPY;
      walk_issuing <= 1'b0;
    end else begin
      if (walk_issuing) begin
        walk_row <= walk_row + 1'b1;
        if (walk_row == ROW_W'(ROWS - 1)) begin
          walk_issuing <= 1'b0;
        end
      end
      // Done follows the edge at which the last write lands.
      if (mode == SCAN_WALK && !walk_issuing) begin
        mode <= SCAN_DONE;
      end
      if (mode == SCAN_COPY && copied_count[0][ROW_W] && copied_count[1][ROW_W] && !rd_pending) begin
        mode <= SCAN_DONE;
      end
    end
  end

  assign done = mode == SCAN_DONE;

  // COPIED BITS AND CURSORS
  always_ff @(posedge clk) begin
    if (rst || start_copy) begin
      for (int b = 0; b < 2; b++) begin
        copied[b] <= '0;
        copied_count[b] <= '0;
        cursor[b] <= '0;
        candidate_valid[b] <= 2'b00;
      end
      prefer_odd <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (issue[b]) begin
          copied[b][row[b]] <= 1'b1;
          copied_count[b] <= copied_count[b] + 1'b1;
          cursor[b] <= row[b] + 1'b1;
        end
        candidate_valid[b][0] <= mode == SCAN_COPY && found_count[b] != 2'd0;
        candidate_valid[b][1] <= mode == SCAN_COPY && found_count[b] == 2'd2;
        candidate_row[b][0] <= found_first[b];
        candidate_row[b][1] <= found_second[b];
      end
      if (both) begin
        prefer_odd <= !take_odd;
      end
    end
  end

  // READ IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst || start_copy || start_init || stop_copy) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= sc_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sc_rd_valid) begin
      rd_bank <= sc_rd_bank;
      rd_row <= sc_rd_row;
    end
  end

  // TRANSFORMED RECORD AND ITS NEW SPLIT
  // A row read at edge k misses the lane's writes that land at edges k and
  // k + 1. Those events are in S5 and in commit of the lane while the word
  // is read out, and the occupancy is taken from the younger that matches.
  // They sampled their copied bit before edge k, so they are not logged, and
  // every event is either wholly in the copy or wholly in the log.
  logic [63:0] word;
  logic [2:0] rd_class;
  logic [QUEUE_W-1:0] rd_queue;
  logic [1:0] take_lane;
  profile_t rd_profile;
  logic [OCC_W-1:0] occupancy;
  logic below_minimum;

  always_comb begin
    if (active_set) begin
      word = rd_bank ? word_b1 : word_b0;
    end else begin
      word = rd_bank ? word_a1 : word_a0;
    end
    rd_class = {rd_row[1:0], rd_bank ^ rd_row[2]};
    rd_queue = {rd_row, rd_bank ^ rd_row[2]};
    rd_profile = staging[rd_class];
    take_lane[0] = fw_valid[0] && fw_queue[0] == rd_queue;
    take_lane[1] = fw_valid[1] && fw_queue[1] == rd_queue && !take_lane[0];
    occupancy = ({OCC_W{take_lane[0]}} & fw_occ[0])
              | ({OCC_W{take_lane[1]}} & fw_occ[1])
              | ({OCC_W{take_lane == 2'b00}} & word[REC_OCC_LSB +: OCC_W]);
    below_minimum = occupancy < rd_profile.minimum;
  end

  always_ff @(posedge clk) begin
    if (rst || start_copy || start_init || stop_copy) begin
      sw_valid <= 2'b00;
      sd_valid <= 1'b0;
    end else if (walk_issuing) begin
      sw_valid <= 2'b11;
      sd_valid <= 1'b0;
    end else begin
      sw_valid[0] <= rd_pending && !rd_bank;
      sw_valid[1] <= rd_pending && rd_bank;
      sd_valid <= rd_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_issuing) begin
      sw_set <= active_set;
      for (int b = 0; b < 2; b++) begin
        sw_row[b] <= walk_row;
        sw_word[b] <= {15'b0, staging[{walk_row[1:0], 1'(b) ^ walk_row[2]}], OCC_W'(0)};
      end
    end else if (rd_pending) begin
      sw_set <= !active_set;
      sw_row[rd_bank] <= rd_row;
      sw_word[rd_bank] <= {15'b0, rd_profile, occupancy};
      sd_onehot <= POOLS'(1) << rd_profile.pool;
      sd_res <= below_minimum ? occupancy : rd_profile.minimum;
      sd_used <= below_minimum ? OCC_W'(0) : occupancy - rd_profile.minimum;
    end
  end

endmodule
