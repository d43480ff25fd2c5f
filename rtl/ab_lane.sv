// Lane pipeline: record read, forwarding, threshold verdict and commit.
module ab_lane
  import ab_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk_port,                          // free-running core clock, S1 only
  input  logic clk,                               // lane clock gate output, S2 to retire
  input  logic rst,                               // synchronous, active high

  // EVENT PORT
  input  logic ev_valid,
  input  logic ev_refund,
  input  logic [QUEUE_W-1:0] ev_queue,
  input  logic [CELLS_W-1:0] ev_cells,
  output logic vd_valid,
  output logic vd_admit,

  // SEQUENCER STATE
  input  logic active_set,                        // 0 is set A
  input  logic init_busy,                         // initialisation walk running
  input  logic copy_logging,                      // copy phase, copy not finished
  input  logic mirror_window,                     // copy finished, not swapped
  input  profile_t staging [8],

  // RECORD READ, ISSUED FROM S1
  output logic rd_valid,
  output logic rd_set,
  output logic rd_bank,
  output logic [ROW_W-1:0] rd_row,
  input  logic [63:0] word_a0,                    // set A even bank
  input  logic [63:0] word_a1,
  input  logic [63:0] word_b0,
  input  logic [63:0] word_b1,

  // FREE SPACE, SELECTED IN S3 TO S4
  output logic fs_set,
  output logic [POOL_ID_W-1:0] fs_pool,
  input  logic [OCC_W-1:0] fs_free,

  // COPIED BIT, SAMPLED IN S4 TO S5
  output logic [QUEUE_W-1:0] cq_queue,
  input  logic cq_copied,

  // CHANGES NOT YET IN THE RECORD MEMORY (S5, THEN COMMIT), FOR THE SCAN
  output logic [1:0] fw_valid,
  output logic [QUEUE_W-1:0] fw_queue [2],
  output logic [OCC_W-1:0] fw_occ [2],

  // COMMIT, REGISTERED IN S5, TAKES EFFECT AT THE NEXT EDGE
  output logic wo_valid,                          // own set write, occupancy only
  output logic wo_set,
  output logic wm_valid,                          // direct write to the other set
  output logic wr_bank,
  output logic [ROW_W-1:0] wr_row,
  output logic [OCC_W-1:0] wr_occ,
  output logic ap_valid,                          // log append
  output logic [QUEUE_W-1:0] ap_queue,
  output logic [DELTA_W-1:0] ap_delta,
  output logic fr_valid,                          // fresh bit set
  output logic [QUEUE_W-1:0] fr_queue,
  output logic [POOLS-1:0] dl_onehot [2],         // pool deltas, indexed by set
  output logic signed [DELTA_W-1:0] dl_res [2],
  output logic signed [DELTA_W-1:0] dl_used [2],
  output logic underflow,                         // one-cycle pulse

  output logic busy                               // any valid from S1 to commit
);

  localparam int PROFILE_W = POOL_ID_W + SHIFT_W + OCC_W;

  typedef struct packed {
    logic [DELTA_W-1:0] reserved;
    logic [DELTA_W-1:0] used;
  } split_t;

  typedef struct packed {
    logic [OCC_W-1:0] minimum;
    logic [OCC_W+1:0] lower;                      // m - c, two's complement
    logic [OCC_W:0] upper;                        // m + c
  } bounds_t;

  typedef struct packed {
    logic admit;
    logic underflow;
    logic [OCC_W-1:0] occupancy;
    logic [DELTA_W-1:0] delta;
    split_t own;
    split_t staged;
  } outcome_t;

  // PIPELINE REGISTERS
  logic s1_valid;
  logic s1_refund;
  logic [QUEUE_W-1:0] s1_queue;
  logic [CELLS_W-1:0] s1_cells;
  logic s1_set;
  logic s1_init;
  logic reset_seen;                               // opens the lane clock gate during a reset

  logic s2_valid;
  logic s2_refund;
  logic [QUEUE_W-1:0] s2_queue;
  logic [CELLS_W-1:0] s2_cells;
  logic s2_set;
  logic s2_init;
  logic s2_bank;

  logic s3_valid;
  logic s3_refund;
  logic [QUEUE_W-1:0] s3_queue;
  logic [CELLS_W-1:0] s3_cells;
  logic s3_set;
  logic s3_init;
  record_t s3_word;
  profile_t s3_staging;
  logic s3_take_s4;                               // one-hot source of the record
  logic s3_take_s5;
  logic s3_take_commit;
  logic s3_take_retire;
  logic s3_take_memory;
  logic s3_cross;                                 // that source read the other set

  logic s4_valid;
  logic s4_refund;
  logic [QUEUE_W-1:0] s4_queue;
  logic [CELLS_W-1:0] s4_cells;
  logic s4_set;
  logic s4_init;
  logic [OCC_W-1:0] s4_occupancy;
  profile_t s4_profile;
  logic [POOL_ID_W-1:0] s4_staged_pool;
  bounds_t s4_own_bounds;
  bounds_t s4_staged_bounds;
  logic [(1 << SHIFT_W)-1:0] s4_shift_select;      // one-hot shift code
  logic s4_late;                                  // occupancy comes from S5
  logic [OCC_W-1:0] s4_free;

  logic s5_valid;
  logic [QUEUE_W-1:0] s5_queue;
  logic s5_set;
  logic s5_init;
  logic [OCC_W-1:0] s5_occupancy;
  profile_t s5_profile;

  logic commit_valid;
  logic [QUEUE_W-1:0] commit_queue;
  logic commit_set;
  logic commit_init;
  logic [OCC_W-1:0] commit_occupancy;
  profile_t commit_profile;

  logic [OCC_W-1:0] retire_occupancy;
  profile_t retire_profile;

  // S1, FREE-RUNNING CLOCK
  always_ff @(posedge clk_port) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= ev_valid;
    end
    s1_refund <= ev_refund;
    s1_queue <= ev_queue;
    s1_cells <= ev_cells;
    s1_set <= active_set;
    s1_init <= init_busy;
    reset_seen <= rst;
  end

  // RECORD READ
  assign rd_valid = s1_valid;
  assign rd_set = s1_set;
  assign rd_bank = s1_queue[0] ^ s1_queue[3];
  assign rd_row = s1_queue[7:1];

  // S2
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_refund <= s1_refund;
    s2_queue <= s1_queue;
    s2_cells <= s1_cells;
    s2_set <= s1_set;
    s2_init <= s1_init;
    s2_bank <= rd_bank;
  end

  // FORWARDING SOURCE, YOUNGEST FIRST
  // Matches are taken one cycle early against the stages that the older
  // events will occupy in the S3 to S4 cycle. Events of the initialisation
  // walk hold no valid record and never match.
  logic match_s4;
  logic match_s5;
  logic match_commit;
  logic match_retire;
  logic match_cross;
  record_t read_word;

  assign match_s4 = s3_valid & ~s3_init & (s3_queue == s2_queue);
  assign match_s5 = s4_valid & ~s4_init & (s4_queue == s2_queue);
  assign match_commit = s5_valid & ~s5_init & (s5_queue == s2_queue);
  assign match_retire = commit_valid & ~commit_init & (commit_queue == s2_queue);

  always_comb begin
    if (match_s4) begin
      match_cross = s3_set != s2_set;
    end else if (match_s5) begin
      match_cross = s4_set != s2_set;
    end else if (match_commit) begin
      match_cross = s5_set != s2_set;
    end else begin
      match_cross = match_retire & (commit_set != s2_set);
    end
  end

  // READ WORD SELECT
  always_comb begin
    case ({s2_set, s2_bank})
      2'b00: read_word = word_a0;
      2'b01: read_word = word_a1;
      2'b10: read_word = word_b0;
      default: read_word = word_b1;
    endcase
  end

  // S3
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_refund <= s2_refund;
    s3_queue <= s2_queue;
    s3_cells <= s2_cells;
    s3_set <= s2_set;
    s3_init <= s2_init;
    s3_word <= read_word;
    s3_staging <= staging[s2_queue[2:0]];
    s3_take_s4 <= match_s4;
    s3_take_s5 <= match_s5 & ~match_s4;
    s3_take_commit <= match_commit & ~match_s5 & ~match_s4;
    s3_take_retire <= match_retire & ~match_commit & ~match_s5 & ~match_s4;
    s3_take_memory <= ~(match_retire | match_commit | match_s5 | match_s4);
    s3_cross <= match_cross;
  end

  // FORWARDED RECORD
  // A source that read the other set (a swap lies between the two events)
  // carries the old profile, so the profile is taken from staging instead.
  // With a match in S4 the occupancy is filled in by the late select.
  profile_t source_profile;
  profile_t forward_profile;
  logic [OCC_W-1:0] forward_occupancy;

  assign source_profile = ({PROFILE_W{s3_take_s4}} & s4_profile)
                        | ({PROFILE_W{s3_take_s5}} & s5_profile)
                        | ({PROFILE_W{s3_take_commit}} & commit_profile)
                        | ({PROFILE_W{s3_take_retire}} & retire_profile)
                        | ({PROFILE_W{s3_take_memory}} & s3_word.profile);
  assign forward_profile = s3_cross ? s3_staging : source_profile;
  assign forward_occupancy = ({OCC_W{s3_take_s5}} & s5_occupancy)
                           | ({OCC_W{s3_take_commit}} & commit_occupancy)
                           | ({OCC_W{s3_take_retire}} & retire_occupancy)
                           | ({OCC_W{s3_take_memory}} & s3_word.occupancy);

  // FREE SPACE LOOKUP
  assign fs_set = s3_set;
  assign fs_pool = forward_profile.pool;

  // CHARGE AND REFUND BOUNDS
  // The minimum plus and minus the cell count are formed a cycle ahead, so
  // that every test in the next cycle is a single compare with occupancy.
  function automatic bounds_t bounds(
    input logic [OCC_W-1:0] minimum,
    input logic [CELLS_W-1:0] cells
  );
    bounds_t result;

    result.minimum = minimum;
    result.lower = {2'b00, minimum} - {{(OCC_W + 2 - CELLS_W){1'b0}}, cells};
    result.upper = {1'b0, minimum} + {{(OCC_W + 1 - CELLS_W){1'b0}}, cells};
    return result;
  endfunction

  // S4
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_refund <= s3_refund;
    s4_queue <= s3_queue;
    s4_cells <= s3_cells;
    s4_set <= s3_set;
    s4_init <= s3_init;
    s4_occupancy <= forward_occupancy;
    s4_profile <= forward_profile;
    s4_staged_pool <= s3_staging.pool;
    s4_own_bounds <= bounds(forward_profile.minimum, s3_cells);
    s4_staged_bounds <= bounds(s3_staging.minimum, s3_cells);
    s4_shift_select <= {{((1 << SHIFT_W) - 1){1'b0}}, 1'b1} << forward_profile.shift;
    s4_late <= s3_take_s4;
    s4_free <= fs_free;
  end

  // JUDGEMENT
  // Every case of a split is formed from the operands directly, and the
  // compares only choose between them. Reserved and used deltas stay within
  // one cell count, so eight bits of each operand suffice.
  function automatic split_t charge_split(
    input logic [OCC_W-1:0] current,
    input logic [CELLS_W-1:0] cells,
    input bounds_t bound
  );
    logic [DELTA_W-1:0] count;
    logic [DELTA_W-1:0] occupancy_low;
    logic [DELTA_W-1:0] minimum_low;
    logic below_minimum;
    logic stays_below;
    split_t result;

    count = {1'b0, cells};
    occupancy_low = current[DELTA_W-1:0];
    minimum_low = bound.minimum[DELTA_W-1:0];
    below_minimum = current < bound.minimum;
    stays_below = ~bound.lower[OCC_W+1] & ({1'b0, current} <= bound.lower[OCC_W:0]);

    if (!below_minimum) begin
      result.reserved = '0;
      result.used = count;
    end else if (stays_below) begin
      result.reserved = count;
      result.used = '0;
    end else begin
      result.reserved = minimum_low - occupancy_low;
      result.used = occupancy_low + count - minimum_low;
    end
    return result;
  endfunction

  function automatic split_t refund_split(
    input logic [OCC_W-1:0] current,
    input logic [CELLS_W-1:0] cells,
    input logic overdrawn,
    input bounds_t bound
  );
    logic [DELTA_W-1:0] count;
    logic [DELTA_W-1:0] occupancy_low;
    logic [DELTA_W-1:0] minimum_low;
    logic above_minimum;
    logic stays_above;
    split_t result;

    count = {1'b0, cells};
    occupancy_low = current[DELTA_W-1:0];
    minimum_low = bound.minimum[DELTA_W-1:0];
    above_minimum = current > bound.minimum;
    stays_above = {1'b0, current} >= bound.upper;

    if (!above_minimum) begin
      result.reserved = overdrawn ? -occupancy_low : -count;
      result.used = '0;
    end else if (stays_above) begin
      result.reserved = '0;
      result.used = -count;
    end else begin
      result.reserved = overdrawn ? -minimum_low : occupancy_low - count - minimum_low;
      result.used = minimum_low - occupancy_low;
    end
    return result;
  endfunction

  // The final choice between charge and refund is made of AND-OR terms, so
  // that synthesis cannot merge the adders and move them behind the
  // admission decision.
  function automatic outcome_t judge(
    input logic [OCC_W-1:0] current,
    input logic [CELLS_W-1:0] cells,
    input logic refund,
    input logic init,
    input logic [OCC_W+2:0] threshold,
    input bounds_t own_bound,
    input bounds_t staged_bound
  );
    logic [OCC_W:0] raised;
    logic [OCC_W:0] lowered;                      // borrow in the top bit
    logic [OCC_W+4:0] shared_room;                // (m - c) + threshold - o
    logic overdrawn;
    logic fits;
    logic below_minimum;
    logic within_share;
    logic admit;
    logic take_charge;
    logic take_refund;
    logic keep;
    logic [DELTA_W-1:0] released;
    split_t own_charge;
    split_t own_refund;
    split_t staged_charge;
    split_t staged_refund;
    outcome_t result;

    raised = {1'b0, current} + {{(OCC_W + 1 - CELLS_W){1'b0}}, cells};
    lowered = {1'b0, current} - {{(OCC_W + 1 - CELLS_W){1'b0}}, cells};
    shared_room = {{3{own_bound.lower[OCC_W+1]}}, own_bound.lower} + {2'b00, threshold}
                - {5'b00000, current};
    overdrawn = lowered[OCC_W];

    fits = current <= {{(OCC_W - CELLS_W){1'b1}}, ~cells};
    below_minimum = ~own_bound.lower[OCC_W+1] & ({1'b0, current} <= own_bound.lower[OCC_W:0]);
    within_share = ~shared_room[OCC_W+4];
    admit = ~init & fits & (below_minimum | within_share);

    released = overdrawn ? current[DELTA_W-1:0] : {1'b0, cells};
    own_charge = charge_split(current, cells, own_bound);
    own_refund = refund_split(current, cells, overdrawn, own_bound);
    staged_charge = charge_split(current, cells, staged_bound);
    staged_refund = refund_split(current, cells, overdrawn, staged_bound);

    take_charge = ~refund & admit;
    take_refund = refund;
    keep = ~refund & ~admit;

    result.admit = admit;
    result.underflow = refund & overdrawn;
    result.occupancy = ({OCC_W{take_charge}} & raised[OCC_W-1:0])
                     | ({OCC_W{take_refund & ~overdrawn}} & lowered[OCC_W-1:0])
                     | ({OCC_W{keep}} & current);
    result.delta = ({DELTA_W{take_charge}} & {1'b0, cells})
                 | ({DELTA_W{take_refund}} & -released);
    result.own = ({2 * DELTA_W{take_charge}} & own_charge)
               | ({2 * DELTA_W{take_refund}} & own_refund);
    result.staged = ({2 * DELTA_W{take_charge}} & staged_charge)
                  | ({2 * DELTA_W{take_refund}} & staged_refund);
    return result;
  endfunction

  // FREE-SPACE THRESHOLD
  // The shift code arrives decoded, so the shifter is one AND-OR level on
  // the free space instead of a four-level mux with wide select fanout.
  logic [OCC_W+2:0] threshold;

  always_comb begin
    threshold = '0;
    for (int shift = 0; shift < (1 << SHIFT_W); shift++) begin
      threshold = threshold | ({(OCC_W + 3){s4_shift_select[shift]}} & ({s4_free, 3'b000} >> shift));
    end
  end

  // LATE SELECT
  // Both candidate occupancies are judged in parallel. The event one ahead
  // is registered in S5 at the start of this cycle, so its result never
  // sits on the compare path of this event.
  outcome_t held_outcome;
  outcome_t late_outcome;
  outcome_t outcome;

  assign held_outcome = judge(s4_occupancy, s4_cells, s4_refund, s4_init, threshold,
                              s4_own_bounds, s4_staged_bounds);
  assign late_outcome = judge(s5_occupancy, s4_cells, s4_refund, s4_init, threshold,
                              s4_own_bounds, s4_staged_bounds);
  assign outcome = s4_late ? late_outcome : held_outcome;

  // COMMIT FLAGS
  logic own;
  logic logged;
  logic mirror;
  logic [POOLS-1:0] own_onehot;
  logic [POOLS-1:0] other_onehot;
  split_t own_split;
  split_t other_split;

  assign own = s4_valid & ~s4_init & (s4_refund | outcome.admit);
  assign logged = own & copy_logging & cq_copied;
  assign mirror = own & (mirror_window | (s4_set != active_set));

  assign own_onehot = own ? ({{(POOLS - 1){1'b0}}, 1'b1} << s4_profile.pool) : '0;
  assign other_onehot = (logged | mirror) ? ({{(POOLS - 1){1'b0}}, 1'b1} << s4_staged_pool) : '0;
  assign own_split = own ? outcome.own : '0;
  assign other_split = (logged | mirror) ? outcome.staged : '0;

  assign cq_queue = s4_queue;

  // S5 AND VERDICT
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      vd_valid <= 1'b0;
      vd_admit <= 1'b0;
      wo_valid <= 1'b0;
      wm_valid <= 1'b0;
      ap_valid <= 1'b0;
      fr_valid <= 1'b0;
      underflow <= 1'b0;
      dl_onehot[0] <= '0;
      dl_onehot[1] <= '0;
      dl_res[0] <= '0;
      dl_res[1] <= '0;
      dl_used[0] <= '0;
      dl_used[1] <= '0;
    end else begin
      s5_valid <= s4_valid;
      vd_valid <= s4_valid & ~s4_refund;
      vd_admit <= s4_valid & ~s4_refund & outcome.admit;
      wo_valid <= own;
      wm_valid <= mirror;
      ap_valid <= logged;
      fr_valid <= mirror;
      underflow <= s4_valid & ~s4_init & outcome.underflow;
      dl_onehot[0] <= s4_set ? other_onehot : own_onehot;
      dl_onehot[1] <= s4_set ? own_onehot : other_onehot;
      dl_res[0] <= s4_set ? other_split.reserved : own_split.reserved;
      dl_res[1] <= s4_set ? own_split.reserved : other_split.reserved;
      dl_used[0] <= s4_set ? other_split.used : own_split.used;
      dl_used[1] <= s4_set ? own_split.used : other_split.used;
    end
    s5_queue <= s4_queue;
    s5_set <= s4_set;
    s5_init <= s4_init;
    s5_occupancy <= outcome.occupancy;
    s5_profile <= s4_profile;
    ap_delta <= outcome.delta;
  end

  assign wo_set = s5_set;
  assign wr_bank = s5_queue[0] ^ s5_queue[3];
  assign wr_row = s5_queue[7:1];
  assign wr_occ = s5_occupancy;
  assign ap_queue = s5_queue;
  assign fr_queue = s5_queue;

  // COMMIT AND RETIRE
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= s5_valid;
    end
    commit_queue <= s5_queue;
    commit_set <= s5_set;
    commit_init <= s5_init;
    commit_occupancy <= s5_occupancy;
    commit_profile <= s5_profile;
    retire_occupancy <= commit_occupancy;
    retire_profile <= commit_profile;
  end

  // IN-FLIGHT OCCUPANCIES FOR THE SCAN
  // A record that the scan reads at edge k misses the writes that land at
  // edges k and k + 1, those of the events now in S5 and in commit while
  // its word is read out. Both events sampled their copied bit before edge
  // k and are not logged, so the scan takes their occupancy instead.
  assign fw_valid[0] = s5_valid & ~s5_init;
  assign fw_queue[0] = s5_queue;
  assign fw_occ[0] = s5_occupancy;
  assign fw_valid[1] = commit_valid & ~commit_init;
  assign fw_queue[1] = commit_queue;
  assign fw_occ[1] = commit_occupancy;

  // The gated stages take their synchronous reset only on clock edges, so a
  // reset keeps the gate open. Retire needs no valid of its own because its
  // match is taken from the commit stage a cycle early.
  assign busy = reset_seen | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | commit_valid;

endmodule
