// Reference model of the admission bank as seen at its ports and registers.
package ab_reference_pkg;

  // SIZES
  localparam int QUEUES = 512;
  localparam int CLASSES = 8;
  localparam int POOL_SLOTS = 32;
  localparam int OCC_RANGE = 1 << 20;
  localparam int AGE = 4;
  localparam int RING = 8;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int OVERSHOOT_CELLS = 7 * 127;
  localparam int TIMEOUT_RESET = 2048;
  localparam int DRAIN_CYCLES = 8;
  localparam int IDLE_MIGRATION_CYCLES = 272;   // start to swap with no events on either lane
  localparam int IDLE_SWAP_CYCLES = 262;        // the same, exactly
  localparam int ROWS = 128;
  localparam int SETTLED_EDGES = 12;            // changes older than this are taken to be in the shadow totals

  // WINDOWS, IN CORE EDGES
  localparam int SETTLE_EDGES = 3;         // the core may still be in reset this long after the release edge
  localparam int WALK_FIRST = 128;         // first and last edge, after the release, at which the walk can end
  localparam int WALK_LAST = 134;
  localparam int SWAP_EARLIEST = 16;       // no swap this soon after the start request
  localparam int LIMIT_SETTLE = 3;         // a new limit is seen by every charge this long after the ack

  // RESULT CODES
  localparam int RESULT_NONE = 0;
  localparam int RESULT_SWAP = 1;
  localparam int RESULT_OVERFLOW = 2;
  localparam int RESULT_TIMEOUT = 3;
  localparam int RESULT_SOFTWARE = 4;

  // SHADOW SET CONTENTS
  localparam int SHADOW_ZERO = 0;
  localparam int SHADOW_FROZEN = 1;
  localparam int SHADOW_UNKNOWN = 2;

  typedef struct packed {
    logic valid;
    logic refund;
    logic [7:0] queue;
    logic [6:0] cells;
  } lane_event_t;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  function automatic string choose(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a run repeats exactly whatever the simulator does to $urandom.
  class ab_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // OPEN EDGE
  // An edge that the specification leaves open within a window. Charges pin it
  // from both sides, and every after charge must agree with the earlier ones.
  class open_edge;
    int lo;
    int hi;

    function new();
      settle();
    endfunction

    function void settle();
      lo = 0;
      hi = 0;
    endfunction

    function void open(int first, int last);
      lo = first;
      hi = last;
    endfunction

    // 0 before the edge, 1 at or after it, 2 not yet known
    function int side(int t);
      if (t < lo)
        return 0;
      if (t >= hi)
        return 1;
      return 2;
    endfunction

    function bit pin(int t, bit later);
      if (later) begin
        if (t < lo)
          return 0;
        if (t < hi)
          hi = t;
      end else begin
        if (t >= hi)
          return 0;
        if (t + 1 > lo)
          lo = t + 1;
      end
      return 1;
    endfunction
  endclass

  // COPY ORDER
  // One lane's copy, stepped at every edge from S + 2 on. Each bank keeps a
  // cursor, a count of copied rows and up to two candidates chosen one edge
  // ahead; the lane keeps a prefer flag.
  class copy_lane;
    int read_at[2][ROWS];                  // edge at which each row was read, NEVER before
    int copied[2];
    int cursor[2];
    int candidates[2][$];
    int prefer;
    int left;
    int last_read;

    function new();
      for (int b = 0; b < 2; b++) begin
        copied[b] = 0;
        cursor[b] = 0;
        candidates[b].delete();
        for (int r = 0; r < ROWS; r++)
          read_at[b][r] = NEVER;
      end
      prefer = 0;
      left = 2 * ROWS;
      last_read = NEVER;
    endfunction

    static function int bank_of(int q);
      return (q ^ (q >> 3)) & 1;
    endfunction

    static function int row_of(int q);
      return (q >> 1) & (ROWS - 1);
    endfunction

    static function int queue_at(int bank, int row);
      return 2 * row + (bank ^ ((row >> 2) & 1));
    endfunction

    function int read_edge(int q);
      return read_at[bank_of(q)][row_of(q)];
    endfunction

    // The search runs from the cursor up to row 127, then from row 0.
    function bit ahead(int bank, int row, int from);
      return row >= from;
    endfunction

    // busy_queue is the queue of the event taken at e - 1, -1 where there is
    // none. Nothing else keeps a row from being read.
    function void step(int e, int busy_queue);
      bit busy[2];
      int pick[2];
      int start[2];
      int chosen;
      if (left == 0)
        return;

      // traffic and ready banks
      for (int b = 0; b < 2; b++) begin
        busy[b] = busy_queue >= 0 && bank_of(busy_queue) == b;
        start[b] = cursor[b];
        pick[b] = -1;
        if (!busy[b] && candidates[b].size() > 0)
          pick[b] = candidates[b][0];
      end

      // read
      chosen = -1;
      if (pick[0] >= 0 && pick[1] >= 0) begin
        if (copied[0] != copied[1])
          chosen = copied[0] < copied[1] ? 0 : 1;
        else
          chosen = prefer;
        prefer = 1 - chosen;
      end else if (pick[0] >= 0)
        chosen = 0;
      else if (pick[1] >= 0)
        chosen = 1;
      if (chosen >= 0) begin
        read_at[chosen][pick[chosen]] = e;
        copied[chosen]++;
        cursor[chosen] = (pick[chosen] + 1) % ROWS;
        left--;
        last_read = e;
      end

      // search, from the cursor left by the edge before
      for (int b = 0; b < 2; b++) begin
        int found[$];
        for (int pass = 0; pass < 2; pass++)
          for (int r = 0; r < ROWS && found.size() < 2; r++) begin
            bit present;
            if (ahead(b, r, start[b]) != (pass == 0) || read_at[b][r] < e)
              continue;
            present = 0;
            foreach (candidates[b][i])
              if (candidates[b][i] == r)
                present = 1;
            if (present && !busy[b])
              continue;
            found.push_back(r);
          end
        candidates[b] = found;
      end
    endfunction
  endclass

  // Runs a copy ahead of time for events given by the edge that takes them,
  // counted from edge S, up to edge last or until both lanes are done.
  function automatic void plan_copy(int events[2][int], output copy_lane lanes[2], input int last);
    for (int lane = 0; lane < 2; lane++)
      lanes[lane] = new();
    for (int e = 2; e <= last && e < 4000 && (lanes[0].left > 0 || lanes[1].left > 0); e++)
      for (int lane = 0; lane < 2; lane++)
        lanes[lane].step(e, events[lane].exists(e - 1) ? events[lane][e - 1] : -1);
  endfunction

  class ab_reference;
    int pools;

    // RECORDS
    int occupancy[QUEUES];
    int minimum[2][CLASSES];
    int shift[2][CLASSES];
    int pool_of[2][CLASSES];
    int active;

    // STAGING PROFILE
    int staging_minimum[CLASSES];
    int staging_shift[CLASSES];
    int staging_pool[CLASSES];

    // POOLS
    longint used[2][POOL_SLOTS];
    longint reserved[2][POOL_SLOTS];
    longint ring[RING][2][POOL_SLOTS];     // used plus reserved after each edge
    longint held_ring[RING][2][POOL_SLOTS];  // reserved after each edge
    bit shared_admit[2][POOL_SLOTS];       // a charge of shift 3 or more took shared cells at this edge
    int limit_before[2][POOL_SLOTS];
    int limit_after[2][POOL_SLOTS];
    open_edge limit_edge[2][POOL_SLOTS];

    // RESET AND WALK
    bit in_reset;
    int reset_edge;
    int release_edge;
    open_edge walk_end;

    // MIGRATION
    bit migrating;
    int start_first;
    int start_last;
    open_edge swap_edge;
    int history_base;
    longint history[$];                    // old set used and reserved per pool after each edge
    int shadow_state;
    longint frozen[$];                     // old set totals for each swap edge still possible
    int swap_lo;
    int swap_hi;
    int verdict_lo;                        // the same before edge S and MIG_CYCLES narrow it
    int verdict_hi;
    int changed[2];                        // occupancy changes per lane in this migration
    int change_edges[2][$];                // take edge of each of those changes
    int change_queues[2][$];               // and its queue

    // COPY ORDER
    bit order_known;
    int order_start;                       // edge S
    copy_lane scans[2];
    lane_event_t recent[RING][2];

    // REGISTERS
    int timeout;
    int result;
    int mig_cycles;
    int errors;
    int errors_maybe;

    // COUNTS
    longint charges;
    longint admits;
    longint walk_drops;
    longint width_drops;
    longint minimum_admits;
    longint refunds;
    longint underflows;
    longint pins;
    int processed;
    int worst_overshoot[POOL_SLOTS];
    int worst_shared_overshoot[POOL_SLOTS];

    // EVERY EVENT A CHANGE
    // Set for a load in which every event must change an occupancy; the
    // first few that do not are reported, the rest only counted.
    bit require_change;
    int unchanged;

    function new();
      pools = 16;
      for (int s = 0; s < 2; s++)
        for (int p = 0; p < POOL_SLOTS; p++)
          limit_edge[s][p] = new();
      walk_end = new();
      swap_edge = new();
      reset_registers();
      reset_events();
      in_reset = 0;
      reset_edge = 0;
      release_edge = 0;
      start_first = 0;
      start_last = 0;
      history_base = 0;
      swap_lo = -1;
      swap_hi = -1;
      verdict_lo = -1;
      verdict_hi = -1;
      charges = 0;
      admits = 0;
      walk_drops = 0;
      width_drops = 0;
      minimum_admits = 0;
      refunds = 0;
      underflows = 0;
      pins = 0;
      require_change = 0;
      unchanged = 0;
      processed = 0;
      clear_overshoot();
    endfunction

    // RESETS
    // Registers that follow the register port are reset when the bench drives the
    // pin. Event state is reset in event order, at the first edge with the pin low.
    function void reset_registers();
      timeout = TIMEOUT_RESET;
      result = RESULT_NONE;
      mig_cycles = 0;
      for (int k = 0; k < CLASSES; k++) begin
        staging_minimum[k] = 0;
        staging_shift[k] = 0;
        staging_pool[k] = 0;
      end
    endfunction

    function void reset_events();
      for (int q = 0; q < QUEUES; q++)
        occupancy[q] = 0;
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < CLASSES; k++) begin
          minimum[s][k] = 0;
          shift[s][k] = 0;
          pool_of[s][k] = 0;
        end
        for (int p = 0; p < POOL_SLOTS; p++) begin
          used[s][p] = 0;
          reserved[s][p] = 0;
          limit_before[s][p] = 0;
          limit_after[s][p] = 0;
          limit_edge[s][p].settle();
          for (int r = 0; r < RING; r++) begin
            ring[r][s][p] = 0;
            held_ring[r][s][p] = 0;
          end
          shared_admit[s][p] = 0;
        end
      end
      active = 0;
      migrating = 0;
      swap_edge.settle();
      history.delete();
      frozen.delete();
      shadow_state = SHADOW_ZERO;
      errors = 0;
      errors_maybe = 0;
      walk_end.open(NEVER, NEVER);
      changed[0] = 0;
      changed[1] = 0;
      change_edges[0].delete();
      change_edges[1].delete();
      change_queues[0].delete();
      change_queues[1].delete();
      order_known = 0;
    endfunction

    function void clear_overshoot();
      for (int p = 0; p < POOL_SLOTS; p++) begin
        worst_overshoot[p] = -NEVER;
        worst_shared_overshoot[p] = -NEVER;
      end
    endfunction

    // RULES
    static function bit judge(int o, int c, int m, int s, longint free);
      longint total = longint'(o) + c;
      if (total >= OCC_RANGE)
        return 0;
      if (total <= m)
        return 1;
      return (total - m) <= ((free << 3) >> s);
    endfunction

    function longint free_space(int set, int p, int t, int limit);
      longint free = longint'(limit) - ring[(t - AGE) & (RING - 1)][set][p];
      return free > 0 ? free : 0;
    endfunction

    function void move_totals(int k, int prior, int later);
      for (int s = 0; s < 2; s++) begin
        int m = minimum[s][k];
        int p = pool_of[s][k];
        int held_before = prior < m ? prior : m;
        int held_after = later < m ? later : m;
        reserved[s][p] += held_after - held_before;
        used[s][p] += (later - prior) - (held_after - held_before);
      end
    endfunction

    function void store_ring(int t);
      for (int s = 0; s < 2; s++)
        for (int p = 0; p < POOL_SLOTS; p++) begin
          ring[t & (RING - 1)][s][p] = used[s][p] + reserved[s][p];
          held_ring[t & (RING - 1)][s][p] = reserved[s][p];
        end
    endfunction

    function bit walk_over(int now);
      return !in_reset && walk_end.hi != NEVER && now > walk_end.hi + 1;
    endfunction

    function bit idle(int now);
      return walk_over(now) && !migrating;
    endfunction

    // EDGE PROCESSING
    // Called once for every rising edge t, in order, when the verdicts of the
    // charges taken at t are at the outputs (the bench samples them five edges
    // after). reset_soon marks a reset pin that falls within four edges, which
    // can cut these verdicts off.
    function void process_edge(int t, lane_event_t event0, lane_event_t event1, bit pin_low,
                               bit reset_soon, bit [1:0] seen_valid, bit [1:0] seen_admit);
      lane_event_t lane_events[2];
      lane_events[0] = event0;
      lane_events[1] = event1;
      processed = t;
      recent[t & (RING - 1)] = lane_events;

      for (int lane = 0; lane < 2; lane++)
        if (!seen_valid[lane] && seen_admit[lane])
          fail($sformatf("edge %0d lane %0d: vd%0d_admit is 1 while vd%0d_valid is 0", t, lane, lane, lane));

      // reset pin low
      if (pin_low) begin
        if (!in_reset) begin
          reset_events();
          in_reset = 1;
          reset_edge = t;
        end
        for (int lane = 0; lane < 2; lane++)
          quiet_lane(t, lane, lane_events[lane], seen_valid[lane], seen_admit[lane]);
        store_ring(t);
        return;
      end

      // first edges after the release
      if (in_reset) begin
        in_reset = 0;
        release_edge = t;
        walk_end.open(t + WALK_FIRST, t + WALK_LAST);
      end
      if (t <= release_edge + SETTLE_EDGES) begin
        for (int lane = 0; lane < 2; lane++)
          quiet_lane(t, lane, lane_events[lane], seen_valid[lane], seen_admit[lane]);
        store_ring(t);
        return;
      end

      for (int lane = 0; lane < 2; lane++)
        judge_lane(t, lane, lane_events[lane], reset_soon, seen_valid[lane], seen_admit[lane]);
      track_shared(t);
      store_ring(t);
      if (migrating && order_known)
        step_copy(t);
      if (migrating) begin
        if (history.size() == 0)
          history_base = t;
        for (int p = 0; p < pools; p++) begin
          history.push_back(used[active][p]);
          history.push_back(reserved[active][p]);
        end
      end
      track_overshoot();
    endfunction

    // A charge near a reset may be lost or dropped, and never admitted.
    function void quiet_lane(int t, int lane, lane_event_t ev, bit seen_valid, bit seen_admit);
      if (seen_valid && !(ev.valid && !ev.refund))
        fail($sformatf("edge %0d lane %0d: verdict without a charge (reset window)", t, lane));
      if (seen_valid && seen_admit)
        fail($sformatf("edge %0d lane %0d: charge admitted while the core is in reset", t, lane));
    endfunction

    function void judge_lane(int t, int lane, lane_event_t ev, bit reset_soon, bit seen_valid, bit seen_admit);
      int queue;
      int k;
      int o;
      int c;
      int count;
      int walk_side;
      int set_side;
      int choice_walk[6];
      int choice_set[6];
      int choice_late[6];
      bit choice_verdict[6];
      bit same;
      bit verdict;

      queue = lane * 256 + int'(ev.queue);
      k = int'(ev.queue[2:0]);
      c = int'(ev.cells);
      o = occupancy[queue];

      if (!ev.valid || ev.refund) begin
        if (seen_valid)
          fail($sformatf("edge %0d lane %0d: verdict without a charge", t, lane));
        if (ev.valid)
          refund(t, lane, queue, k, c);
        return;
      end

      // candidate verdicts over the edges still open
      charges++;
      count = 0;
      walk_side = walk_end.side(t);
      set_side = migrating ? swap_edge.side(t) : 0;
      if (walk_side != 1) begin
        choice_walk[count] = 0;
        choice_set[count] = 0;
        choice_late[count] = 0;
        choice_verdict[count] = 0;
        count++;
      end
      if (walk_side != 0) begin
        for (int new_set = 0; new_set < 2; new_set++) begin
          int set;
          int p;
          int limit_side;
          if (set_side != 2 && new_set != set_side)
            continue;
          set = new_set ? 1 - active : active;
          p = pool_of[set][k];
          limit_side = limit_edge[set][p].side(t);
          for (int late = 0; late < 2; late++) begin
            int limit;
            if (limit_side != 2 && late != limit_side)
              continue;
            limit = late ? limit_after[set][p] : limit_before[set][p];
            choice_walk[count] = 1;
            choice_set[count] = new_set;
            choice_late[count] = late;
            choice_verdict[count] = judge(o, c, minimum[set][k], shift[set][k], free_space(set, p, t, limit));
            count++;
          end
        end
      end

      same = 1;
      for (int i = 1; i < count; i++)
        if (choice_verdict[i] != choice_verdict[0])
          same = 0;

      if (!seen_valid) begin
        if (!reset_soon)
          fail($sformatf("edge %0d lane %0d: no verdict for the charge of %0d cells to queue %0d", t, lane, c, queue));
        verdict = choice_verdict[0];
      end else begin
        verdict = seen_admit;
        if (same && seen_admit != choice_verdict[0])
          fail(describe(t, lane, queue, k, c, seen_admit));
        if (!same)
          pin_choices(t, k, count, walk_side, set_side, choice_walk, choice_set, choice_late, choice_verdict, verdict);
      end

      // counts
      if (require_change && (!verdict || c == 0))
        no_change(t, lane, queue, $sformatf("charge of %0d cells %0s", c, verdict ? "admitted" : "dropped"), o);
      if (walk_side == 0)
        walk_drops++;
      if (verdict) begin
        admits++;
        if (o + c <= minimum[active][k])
          minimum_admits++;
      end else if (walk_side != 0 && longint'(o) + c >= OCC_RANGE) begin
        int p = pool_of[active][k];
        longint shared = longint'(o) + c - minimum[active][k];
        if (shared <= ((free_space(active, p, t, limit_after[active][p]) << 3) >> shift[active][k]))
          width_drops++;
      end

      if (verdict && o + c > minimum[active][k] && shift[active][k] >= 3 && walk_side != 0)
        shared_admit[active][pool_of[active][k]] = 1;
      if (verdict) begin
        move_totals(k, o, o + c);
        occupancy[queue] = o + c;
        if (migrating) begin
          changed[lane]++;
          change_edges[lane].push_back(t);
          change_queues[lane].push_back(queue);
        end
      end
    endfunction

    // Pin each open edge on which every candidate that gives the seen verdict agrees.
    function void pin_choices(int t, int k, int count, int walk_side, int set_side, int choice_walk[6],
                              int choice_set[6], int choice_late[6], bit choice_verdict[6], bit verdict);
      int walk_choice = -1;
      int set_choice = -1;
      int late_choice = -1;
      bit walk_agree = 1;
      bit set_agree = 1;
      bit late_agree = 1;
      int hits = 0;
      for (int i = 0; i < count; i++) begin
        if (choice_verdict[i] != verdict)
          continue;
        hits++;
        if (walk_choice < 0)
          walk_choice = choice_walk[i];
        else if (walk_choice != choice_walk[i])
          walk_agree = 0;
        if (choice_walk[i] == 1) begin
          if (set_choice < 0)
            set_choice = choice_set[i];
          else if (set_choice != choice_set[i])
            set_agree = 0;
          if (late_choice < 0)
            late_choice = choice_late[i];
          else if (late_choice != choice_late[i])
            late_agree = 0;
        end
      end
      if (hits == 0)
        return;
      if (walk_side == 2 && walk_agree) begin
        pins++;
        if (!walk_end.pin(t, walk_choice == 1))
          fail($sformatf("edge %0d: charge judged %s the initialisation walk, against an earlier charge",
                         t, choose(walk_choice == 1, "after", "during")));
      end
      if (walk_agree && walk_choice == 1 && set_agree && set_choice >= 0) begin
        int set = set_choice ? 1 - active : active;
        int p = pool_of[set][k];
        if (set_side == 2) begin
          pins++;
          if (!swap_edge.pin(t, set_choice == 1))
            fail($sformatf("edge %0d: charge judged by the %s set, against an earlier charge judged by the %s set",
                           t, choose(set_choice == 1, "new", "old"), choose(set_choice == 1, "old", "new")));
        end
        if (late_agree && limit_edge[set][p].side(t) == 2) begin
          pins++;
          if (!limit_edge[set][p].pin(t, late_choice == 1))
            fail($sformatf("edge %0d: charge judged by the %s limit of pool %0d, against an earlier charge",
                           t, choose(late_choice == 1, "new", "old"), p));
        end
      end
    endfunction

    function void refund(int t, int lane, int queue, int k, int c);
      int o = occupancy[queue];
      int walk_side = walk_end.side(t);
      int later;
      if (walk_side == 0)
        return;
      if (walk_side == 2) begin
        // before the walk end is pinned, every occupancy is still 0
        if (o != 0)
          fail($sformatf("edge %0d: model holds occupancy %0d in queue %0d before the walk ends", t, o, queue));
        if (c > 0)
          errors_maybe |= 1 << lane;
        return;
      end
      refunds++;
      if (c > o) begin
        errors |= 1 << lane;
        underflows++;
      end
      later = c > o ? 0 : o - c;
      if (require_change && later == o)
        no_change(t, lane, queue, $sformatf("refund of %0d cells", c), o);
      if (later != o) begin
        move_totals(k, o, later);
        occupancy[queue] = later;
        if (migrating) begin
          changed[lane]++;
          change_edges[lane].push_back(t);
          change_queues[lane].push_back(queue);
        end
      end
    endfunction

    function void no_change(int t, int lane, int queue, string what, int o);
      unchanged++;
      if (unchanged <= 5)
        fail($sformatf("edge %0d lane %0d: %0s to queue %0d left its occupancy at %0d", t, lane, what, queue, o));
    endfunction

    function string describe(int t, int lane, int queue, int k, int c, bit seen);
      int p = pool_of[active][k];
      string record;
      record = $sformatf("occupancy %0d, minimum %0d, shift %0d, pool %0d, free %0d, set %0d", occupancy[queue],
                         minimum[active][k], shift[active][k], p, free_space(active, p, t, limit_after[active][p]),
                         active);
      if (walk_end.side(t) == 0)
        record = {record, ", in the walk"};
      return $sformatf("edge %0d lane %0d: charge of %0d cells to queue %0d (class %0d, %s): expected %s, seen %s",
                       t, lane, c, queue, k, record, word(!seen), word(seen));
    endfunction

    static function string word(bit admit);
      string text;
      text = admit ? "admit" : "drop";
      return text;
    endfunction

    // Shared-admission bound. After an edge at which a charge of shift 3 or more took
    // cells above its minimum, the pool's cells above the minimums may exceed the free
    // space that the rule saw (limit less the reserved total four edges back) by at
    // most the seven events that the free space missed.
    function void track_shared(int t);
      for (int p = 0; p < pools; p++) begin
        if (shared_admit[active][p]) begin
          longint excess = used[active][p] - (longint'(limit_after[active][p]) - held_ring[(t - AGE) & (RING - 1)][active][p]);
          if (excess > worst_shared_overshoot[p])
            worst_shared_overshoot[p] = int'(excess);
        end
        shared_admit[0][p] = 0;
        shared_admit[1][p] = 0;
      end
    endfunction

    // Overshoot of all cells over the limit.
    function void track_overshoot();
      for (int p = 0; p < pools; p++) begin
        int over = int'(used[active][p] + reserved[active][p]) - limit_after[active][p];
        if (over > worst_overshoot[p])
          worst_overshoot[p] = over;
      end
    endfunction

    // REGISTER WRITES
    function void limit_write_begin(int set, int p, int value, int first);
      if (limit_edge[set][p].hi == NEVER)
        fail($sformatf("bench: limit of pool %0d set %0d written again while the last write is open", p, set));
      limit_before[set][p] = limit_after[set][p];
      limit_after[set][p] = value;
      limit_edge[set][p].open(first - 1, NEVER);
    endfunction

    function void limit_write_end(int set, int p, int last);
      if (limit_edge[set][p].hi > last + LIMIT_SETTLE)
        limit_edge[set][p].hi = last + LIMIT_SETTLE;
      if (limit_edge[set][p].lo > limit_edge[set][p].hi)
        fail($sformatf("limit of pool %0d set %0d: charges judged by the old limit after the write", p, set));
    endfunction

    function bit staging_write(int k, int value, int now);
      int p = (value >> 24) & 31;
      if (!idle(now) || p >= pools) begin
        errors |= 4;
        return 0;
      end
      staging_minimum[k] = value & 32'hf_ffff;
      staging_shift[k] = (value >> 20) & 15;
      staging_pool[k] = p;
      return 1;
    endfunction

    function int staging_value(int k);
      return (staging_pool[k] << 24) | (staging_shift[k] << 20) | staging_minimum[k];
    endfunction

    function void clear_errors(int value);
      errors &= ~value;
      errors_maybe &= ~value;
    endfunction

    // MIGRATION
    // The start takes effect at an open edge between the request and the ack.
    // Both sets are kept exact from then on, and the charges choose the swap edge.
    function bit start_request(int first);
      int fresh = 1 - active;
      if (!idle(first))
        return 0;
      migrating = 1;
      start_first = first;
      start_last = NEVER;
      for (int k = 0; k < CLASSES; k++) begin
        minimum[fresh][k] = staging_minimum[k];
        shift[fresh][k] = staging_shift[k];
        pool_of[fresh][k] = staging_pool[k];
      end
      for (int p = 0; p < POOL_SLOTS; p++) begin
        used[fresh][p] = record_sum(fresh, p, 0);
        reserved[fresh][p] = record_sum(fresh, p, 1);
        for (int r = 0; r < RING; r++)
          ring[r][fresh][p] = used[fresh][p] + reserved[fresh][p];
      end
      swap_edge.open(first + SWAP_EARLIEST, NEVER);
      history.delete();
      changed[0] = 0;
      changed[1] = 0;
      change_edges[0].delete();
      change_edges[1].delete();
      change_queues[0].delete();
      change_queues[1].delete();
      order_known = 0;
      return 1;
    endfunction

    // COPY ORDER
    // Edge S of a start is edge k + 4 of its transfer. Called once k is known,
    // before the model reaches edge k + 5.
    function void start_window(int first);
      if (!migrating || order_known)
        return;
      if (processed >= first + 1) begin
        fail($sformatf("bench: start edge %0d given after the model passed it", first));
        return;
      end
      order_known = 1;
      order_start = first;
      for (int lane = 0; lane < 2; lane++)
        scans[lane] = new();
    endfunction

    function void step_copy(int t);
      if (t < order_start + 2)
        return;
      for (int lane = 0; lane < 2; lane++) begin
        lane_event_t busy_event = recent[(t - 1) & (RING - 1)][lane];
        scans[lane].step(t, busy_event.valid ? int'(busy_event.queue) : -1);
      end
    endfunction

    // Edge L, the last read of the lane that finishes later; NEVER while rows
    // are left.
    function int last_read();
      if (scans[0].left > 0 || scans[1].left > 0)
        return NEVER;
      return scans[0].last_read > scans[1].last_read ? scans[0].last_read : scans[1].last_read;
    endfunction

    // Changes taken up to an edge that are logged: taken before L, to a queue
    // read at most three edges after the event. A record read at edge e holds
    // every change taken up to e - 4, so the copy point and the log meet
    // without a gap or an overlap.
    function int logged(int lane, int last);
      int count = 0;
      int end_edge = last_read();
      foreach (change_edges[lane][i]) begin
        int t = change_edges[lane][i];
        if (t <= last && t < end_edge && scans[lane].read_edge(change_queues[lane][i]) <= t + 3)
          count++;
      end
      return count;
    endfunction

    // Shadow total of a pool after edge x: the new split of every record read
    // up to edge x - 2. Exact once the lanes have been quiet for SETTLED_EDGES.
    function longint shadow_total(int p, bit held, int x);
      int fresh = 1 - active;
      longint sum = 0;
      for (int lane = 0; lane < 2; lane++)
        for (int q = 0; q < 256; q++) begin
          int k = q & 7;
          int m = minimum[fresh][k];
          int o = occupancy[256 * lane + q];
          if (pool_of[fresh][k] != p || scans[lane].read_edge(q) > x - 2)
            continue;
          sum += held ? (o < m ? o : m) : (o > m ? o - m : 0);
        end
      return sum;
    endfunction

    // No change of this migration to a queue that the new profile puts in pool
    // p was taken at or after edge first.
    function bit pool_quiet(int p, int first);
      for (int lane = 0; lane < 2; lane++)
        foreach (change_edges[lane][i])
          if (change_edges[lane][i] >= first && pool_of[1 - active][change_queues[lane][i] & 7] == p)
            return 0;
      return 1;
    endfunction

    // A read of USED or RESERVED of the shadow set returns the value after edge
    // k + 2 of its transfer.
    function void shadow_read(int p, bit held, longint value, int k, string what);
      longint total;
      if (!migrating || !order_known) begin
        fail($sformatf("bench: %s read with no copy order known", what));
        return;
      end
      total = shadow_total(p, held, k + 2);
      if (total != value)
        fail($sformatf("shadow %s of pool %0d reads %0d after edge S + %0d, expected %0d", choose(held, "RESERVED", "USED"),
                       p, value, k + 2 - order_start, total));
    endfunction

    // Changes that the copy took from the lane: their queue was read four or
    // five edges after them, while their write was still on its way.
    function int copied_in_flight(int lane);
      int count = 0;
      foreach (change_edges[lane][i]) begin
        int distance = scans[lane].read_edge(change_queues[lane][i]) - change_edges[lane][i];
        if (distance == 4 || distance == 5)
          count++;
      end
      return count;
    endfunction

    function string order_summary(int cycles);
      int last = last_read();
      return $sformatf("last read at S + %0d, logged %0d and %0d, copied in flight %0d and %0d",
                       last == NEVER ? -1 : last - order_start, logged(0, order_start + cycles),
                       logged(1, order_start + cycles), copied_in_flight(0), copied_in_flight(1));
    endfunction

    // LOG_HIGH and MIG_CYCLES against the copy order. LOG_HIGH is at most the
    // logged changes, and at least 1 when one was logged before a swap. A swap
    // comes after phase 3 starts at L + 3. With nothing logged the replay has
    // no work, and the swap follows at L + 4 as it does without events.
    function string order_end(int result, int cycles, int log_high[2]);
      int end_edge = order_start + cycles;
      int last = last_read();
      int count[2];
      for (int lane = 0; lane < 2; lane++) begin
        count[lane] = logged(lane, end_edge);
        if (log_high[lane] > count[lane])
          return $sformatf("LOG_HIGH lane %0d is %0d after %0d logged changes", lane, log_high[lane], count[lane]);
        if (result == RESULT_SWAP && count[lane] > 0 && log_high[lane] == 0)
          return $sformatf("LOG_HIGH lane %0d is 0 after %0d logged changes", lane, count[lane]);
      end
      if (result == RESULT_OVERFLOW && count[0] <= 256 && count[1] <= 256)
        return $sformatf("log overflow after %0d and %0d logged changes", count[0], count[1]);
      if (result == RESULT_SWAP && last == NEVER)
        return "swap before every record was read";
      if (result == RESULT_SWAP && cycles < last + 4 - order_start)
        return $sformatf("MIG_CYCLES %0d with the last read at S + %0d", cycles, last - order_start);
      if (result == RESULT_SWAP && count[0] + count[1] == 0 && cycles != last + 4 - order_start)
        return $sformatf("MIG_CYCLES %0d with nothing logged and the last read at S + %0d", cycles,
                         last - order_start);
      return "";
    endfunction

    // Where the verdicts pin the first charge judged by the new set, it must be
    // taken at the edge after S plus MIG_CYCLES. A charge taken at the swap edge
    // itself sees the set held before that edge, so the old set judges it.
    function void check_order(int result, int cycles, int log_high[2]);
      string reason;
      if (!order_known || cycles < 0)
        return;
      if (result == RESULT_SWAP && swap_edge.hi != NEVER &&
          (order_start + cycles + 1 < swap_edge.lo || order_start + cycles + 1 > swap_edge.hi))
        reason = $sformatf("the verdicts place the first charge on the new set at edges %0d to %0d, not at S + MIG_CYCLES + 1 (%0d)",
                           swap_edge.lo, swap_edge.hi, order_start + cycles + 1);
      else
        reason = order_end(result, cycles, log_high);
      if (reason != "")
        fail($sformatf("copy order from edge %0d: %s", order_start, reason));
    endfunction

    // Changes of a lane in this migration taken at or before an edge.
    function int changes_until(int lane, int last);
      int count = 0;
      foreach (change_edges[lane][i])
        if (change_edges[lane][i] <= last)
          count++;
      return count;
    endfunction

    function void start_acked(int last);
      start_last = last;
    endfunction

    // Returns the number of swap edges still possible, 0 on a contradiction.
    // A negative cycle count stands for a MIG_CYCLES that could not be read
    // before the next migration started.
    function int migration_end(int result_seen, int done_edge, int cycles);
      int lo;
      int hi;
      result = result_seen;
      if (cycles >= 0)
        mig_cycles = cycles;
      if (!migrating) begin
        fail("bench: migration end without a start");
        return 0;
      end
      migrating = 0;
      if (result_seen != RESULT_SWAP) begin
        if (swap_edge.hi != NEVER)
          fail($sformatf("migration ended with result %0d, but the charge at edge %0d was judged by the new set",
                         result_seen, swap_edge.hi));
        shadow_state = SHADOW_UNKNOWN;
        swap_edge.settle();
        swap_lo = -1;
        swap_hi = -1;
        verdict_lo = -1;
        verdict_hi = -1;
        return 1;
      end

      // swap edge from the verdicts, the drain and MIG_CYCLES
      lo = swap_edge.lo;
      hi = swap_edge.hi;
      if (hi > done_edge - DRAIN_CYCLES)
        hi = done_edge - DRAIN_CYCLES;
      if (cycles >= 0 && lo < start_first + cycles - 1)
        lo = start_first + cycles - 1;
      if (cycles >= 0 && hi > start_last + cycles + 1)
        hi = start_last + cycles + 1;
      verdict_lo = lo;
      verdict_hi = hi;

      // Where the bench placed edge S, MIG_CYCLES names the swap edge itself,
      // and the first charge on the new set is taken at the edge after it.
      if (order_known && cycles >= 0 && order_start + cycles + 1 >= lo && order_start + cycles + 1 <= hi) begin
        lo = order_start + cycles + 1;
        hi = lo;
      end
      swap_lo = lo;
      swap_hi = hi;
      if (lo > hi) begin
        fail($sformatf("swap edge: verdicts give %0d to %0d, MIG_CYCLES %0d after a start at %0d to %0d gives %0d to %0d, mig_done at %0d",
                       swap_edge.lo, swap_edge.hi, cycles, start_first, start_last, start_first + cycles - 1,
                       start_last + cycles + 1, done_edge));
        lo = swap_edge.lo;
        hi = swap_edge.lo;
      end

      // old set totals for each possible swap edge
      frozen.delete();
      for (int e = lo; e <= hi + DRAIN_CYCLES + 2; e++) begin
        int base = (e - 1 - history_base) * 2 * pools;
        if (base < 0 || base + 2 * pools > history.size())
          continue;
        for (int i = 0; i < 2 * pools; i++)
          frozen.push_back(history[base + i]);
      end
      history.delete();
      active = 1 - active;
      shadow_state = SHADOW_FROZEN;
      swap_edge.settle();
      return hi - lo + 1;
    endfunction

    // TOTALS
    function longint record_sum(int set, int p, bit held);
      longint sum = 0;
      for (int q = 0; q < QUEUES; q++) begin
        int k = q & 7;
        int m = minimum[set][k];
        if (pool_of[set][k] != p)
          continue;
        if (held)
          sum += occupancy[q] < m ? occupancy[q] : m;
        else
          sum += occupancy[q] > m ? occupancy[q] - m : 0;
      end
      return sum;
    endfunction

    function int frozen_candidates();
      return frozen.size() / (2 * pools);
    endfunction

    function longint frozen_total(int candidate, int p, bit held);
      return frozen[candidate * 2 * pools + 2 * p + held];
    endfunction

  endclass

endpackage
