`timescale 1ns/1ps
// Self-checking top-level testbench of the admission bank.
module ab_tb;
  import ab_reference_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0003;
  localparam logic [15:0] ADDR_ERRORS = 16'h0004;
  localparam logic [15:0] ADDR_LOG_HIGH = 16'h0005;
  localparam logic [15:0] ADDR_MIG_CYCLES = 16'h0006;
  localparam logic [15:0] ADDR_STAGING = 16'h0010;
  localparam logic [15:0] ADDR_POOLS = 16'h0100;
  localparam logic [31:0] ID_BASE = 32'h4142_0200;

  localparam int FIELD_LIMIT = 0;
  localparam int FIELD_USED = 1;
  localparam int FIELD_RESERVED = 2;
  localparam int FIELD_FREE = 3;

  // TRAFFIC MODES
  localparam int MODE_OFF = 0;
  localparam int MODE_UNIFORM = 1;
  localparam int MODE_HOT = 2;
  localparam int MODE_ROTATE = 3;
  localparam int MODE_CLASSES = 4;
  localparam int MODE_LIST = 5;
  localparam int MODE_SWEEP = 6;
  localparam int MODE_PATTERN = 7;
  localparam int MODE_FOLLOW = 8;
  localparam int MODE_STEADY = 9;
  localparam int MODE_LOAD = 10;

  // TIMING
  localparam int CORE_RESET_MIN = 35;      // 4 clk_cfg cycles (40 ns) and 8 clk_core cycles, in core cycles
  localparam int CFG_RESET_MIN = 4;
  localparam int ACCESS_PATIENCE = 120;    // clk_cfg cycles before an access counts as lost
  localparam int STATUS_SETTLE = 13;       // clk_cfg cycles for mig_* to be right after a reset pin rises

  // PORTS
  logic clk_core = 0;
  logic rst_core_n = 0;
  logic ev0_valid = 0;
  logic ev0_refund = 0;
  logic [7:0] ev0_queue = 0;
  logic [6:0] ev0_cells = 0;
  logic ev1_valid = 0;
  logic ev1_refund = 0;
  logic [7:0] ev1_queue = 0;
  logic [6:0] ev1_cells = 0;
  wire vd0_valid;
  wire vd0_admit;
  wire vd1_valid;
  wire vd1_admit;
  logic clk_cfg = 0;
  logic rst_cfg_n = 0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [15:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire mig_busy;
  wire mig_done;
  wire mig_abort;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  admission_bank dut (
    .ev0_valid(ev0_valid),
    .ev0_refund(ev0_refund),
    .ev0_queue(ev0_queue),
    .ev0_cells(ev0_cells),
    .vd0_valid(vd0_valid),
    .vd0_admit(vd0_admit),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ev1_valid(ev1_valid),
    .ev1_refund(ev1_refund),
    .ev1_queue(ev1_queue),
    .ev1_cells(ev1_cells),
    .vd1_valid(vd1_valid),
    .vd1_admit(vd1_admit),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .mig_busy(mig_busy),
    .mig_done(mig_done),
    .mig_abort(mig_abort),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  int seed = 1;
  real core_period_ns = 1.176;
  real cfg_offset_ns = 3.0;
  real watchdog_ns = 0.0;
  ab_reference model;
  ab_random random;
  int pools = 16;

  // CLOCKS
  int core_edge = 0;
  int cfg_cycle = 0;

  always @(posedge clk_core)
    core_edge <= core_edge + 1;

  // CORE DRIVER STATE
  int core_reset_left = CORE_RESET_MIN + 5;
  int core_reset_edge = 0;
  int core_release_edge = 0;
  int core_release_cfg = 0;
  lane_event_t history[64][2];
  bit pin_low[64];
  int taken[$];                            // events taken at the ports up to each edge
  int lane_mode[2];
  int hot_queue[2];
  int queue_list[2][$];
  int class_list[2][$];
  int cells_low[2];
  int cells_high[2];
  int refund_above[2];
  int refund_percent[2];
  int sweep_base;
  lane_event_t script[2][$];
  int pending_take[2][$];
  int worst_latency = 0;
  int measure_from = 0;

  // Four queues, each charged at offsets 0, 3 and 4 of a 14-cycle pattern
  localparam int PATTERN_PERIOD = 14;
  localparam int PATTERN_OFFSETS[4] = '{0, 2, 7, 9};
  int pattern_base = 0;
  int pattern_queues[4];
  int pattern_starts[$];                   // take edge of the first charge of each triple

  // Events placed at chosen edges, ahead of the script and the modes
  lane_event_t planned[2][int];

  // One queue just ahead of the copy in one bank, every third cycle
  int follow_base = 0;
  int follow_lead = 0;
  int follow_bank[2];

  // Steady flow on lane 0: three events every steady_period cycles to one
  // queue, or one queue of a rotation at every edge
  int steady_base = 0;
  int steady_from = 0;
  int steady_period = 7;
  int steady_queues[$];
  int steady_level[256];                   // 0 or 2 cells, so each event alternates

  // Full uniform load: a random queue on each lane at every edge, refunds
  // only within what the queue holds, so that every event is a change
  int load_level[2][256];

  // CONFIGURATION DRIVER STATE
  localparam int ACCESS_IDLE = 0;
  localparam int ACCESS_RAISE = 1;
  localparam int ACCESS_WAIT_ACK = 2;
  localparam int ACCESS_WAIT_LOW = 3;
  int cfg_reset_left = CFG_RESET_MIN + 1;
  int cfg_reset_cycle = 0;
  int cfg_release_cycle = 0;
  int access_phase = ACCESS_IDLE;
  bit access_go = 0;
  bit access_immediate = 0;
  bit access_write = 0;
  logic [15:0] access_address = 0;
  logic [31:0] access_data = 0;
  logic [31:0] access_value = 0;
  bit access_finished = 0;
  bit access_aborted = 0;
  int access_request_edge = 0;
  int access_request_cycle = 0;
  int access_ack_edge = 0;
  int access_ack_cycle = 0;
  bit hold_in_reset = 0;
  bit rdata_held = 0;
  logic [31:0] rdata_value = 0;

  // MIGRATION WATCH
  bit status_zero_allowed = 1;
  bit watch_busy = 0;
  bit watch_reset = 0;                     // a reset fell inside the watched migration
  int busy_rise_edge = -1;
  int busy_fall_edge = -1;
  bit start_taken = 0;
  int last_result = 0;
  int last_cycles = 0;
  int last_log_high[2];
  int last_first = 0;
  int last_done = 0;
  int idle_migrations = 0;                 // migrations checked against the length without events

  // FIGURES
  int figure_migration_cycles = -1;
  real figure_sustained = -1.0;

  // CORE DRIVER
  // Inputs change and outputs are sampled at the falling edge of clk_core. The
  // outputs seen after rising edge n are the ones that edge n + 1 samples, so they
  // carry the verdicts of the charges taken at edge n - 4.
  always @(negedge clk_core) begin
    int n;
    lane_event_t next0;
    lane_event_t next1;
    bit soon;
    n = core_edge;

    if (n >= 5) begin
      soon = 0;
      for (int e = n - 3; e <= n; e++)
        soon |= pin_low[e & 63];
      model.process_edge(n - 4, history[(n - 4) & 63][0], history[(n - 4) & 63][1], pin_low[(n - 4) & 63], soon,
                         {vd1_valid, vd0_valid}, {vd1_admit, vd0_admit});
    end
    measure_latency(n + 1);

    // reset pin
    if (core_reset_left > 0) begin
      if (rst_core_n)
        core_reset_edge = n + 1;
      rst_core_n = 0;
      core_reset_left--;
    end else if (!rst_core_n) begin
      rst_core_n = 1;
      core_release_edge = n + 1;
      core_release_cfg = cfg_cycle;
    end
    pin_low[(n + 1) & 63] = !rst_core_n;

    // events
    next0 = next_event(0, n + 1);
    next1 = next_event(1, n + 1);
    ev0_valid = next0.valid;
    ev0_refund = next0.refund;
    ev0_queue = next0.queue;
    ev0_cells = next0.cells;
    ev1_valid = next1.valid;
    ev1_refund = next1.refund;
    ev1_queue = next1.queue;
    ev1_cells = next1.cells;
    history[(n + 1) & 63][0] = next0;
    history[(n + 1) & 63][1] = next1;
    while (taken.size() <= n + 1)
      taken.push_back(taken.size() == 0 ? 0 : taken[taken.size() - 1]);
    taken[n + 1] = (n == 0 ? 0 : taken[n]) + int'(next0.valid) + int'(next1.valid);
    if (rst_core_n && n + 1 > measure_from) begin
      if (next0.valid && !next0.refund)
        pending_take[0].push_back(n + 1);
      if (next1.valid && !next1.refund)
        pending_take[1].push_back(n + 1);
    end
  end

  // Verdicts are matched to charges in order, so that the latency is measured
  // rather than assumed. Measurement restarts after every core reset.
  function automatic void measure_latency(int sample_edge);
    bit [1:0] valid;
    valid = {vd1_valid, vd0_valid};
    if (!rst_core_n || sample_edge <= measure_from) begin
      pending_take[0].delete();
      pending_take[1].delete();
      if (!rst_core_n)
        measure_from = sample_edge + 16;
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (valid[lane] && pending_take[lane].size() > 0) begin
        int latency = sample_edge - pending_take[lane].pop_front();
        if (latency > worst_latency)
          worst_latency = latency;
      end
      while (pending_take[lane].size() > 0 && sample_edge - pending_take[lane][0] > 6) begin
        void'(pending_take[lane].pop_front());
        if (worst_latency < 7)
          worst_latency = 7;
      end
    end
  endfunction

  function automatic lane_event_t next_event(int lane, int at_edge);
    lane_event_t e;
    int q;
    e = '0;
    if (planned[lane].exists(at_edge)) begin
      e = planned[lane][at_edge];
      planned[lane].delete(at_edge);
      return e;
    end
    if (script[lane].size() > 0)
      return script[lane].pop_front();
    case (lane_mode[lane])
      MODE_UNIFORM:
        q = random.range(0, 255);
      MODE_HOT:
        q = hot_queue[lane];
      MODE_ROTATE: begin
        q = queue_list[lane][at_edge % queue_list[lane].size()];
        if (q < 0)
          return e;
      end
      MODE_CLASSES:
        q = (random.range(0, 31) << 3) | class_list[lane][random.range(0, class_list[lane].size() - 1)];
      MODE_LIST:
        q = queue_list[lane][random.range(0, queue_list[lane].size() - 1)];
      MODE_SWEEP:
        q = ((((at_edge - sweep_base) >> 1) + random.range(0, 3)) & 127) << 1 | random.range(0, 1);
      MODE_FOLLOW: begin
        int step;
        int row;
        step = at_edge - follow_base;
        if (step < 0 || step % 3 == 1)
          return e;
        row = step % 3 == 0 ? (2 * (step / 3) + follow_lead) & 127 : 127;   // row 127 takes the refunds
        q = (row << 1) | (follow_bank[lane] ^ ((row >> 2) & 1));
        e.valid = 1;
        e.queue = q[7:0];
        e.refund = step % 3 == 2;
        e.cells = e.refund ? 1 : 7'(random.range(1, 20));
        return e;
      end
      MODE_LOAD: begin
        q = random.range(0, 255);
        e.valid = 1;
        e.queue = q[7:0];
        e.refund = load_level[lane][q] > 0 && random.chance(60);
        e.cells = 7'(random.range(1, e.refund && load_level[lane][q] < 127 ? load_level[lane][q] : 127));
        load_level[lane][q] += e.refund ? -int'(e.cells) : int'(e.cells);
        return e;
      end
      MODE_STEADY: begin
        int slot;
        if (at_edge < steady_from)
          return e;
        slot = ((at_edge - steady_base) % steady_period + steady_period) % steady_period;
        if (steady_queues.size() == 1 && slot >= 3)
          return e;
        q = steady_queues[steady_queues.size() == 1 ? 0 : slot];
        e.valid = 1;
        e.queue = q[7:0];
        e.cells = 2;
        e.refund = steady_level[q] != 0;
        steady_level[q] = 2 - steady_level[q];
        return e;
      end
      MODE_PATTERN: begin
        int slot;
        slot = (at_edge - pattern_base) % PATTERN_PERIOD;
        q = -1;
        for (int j = 0; j < 4; j++) begin
          int first;
          first = PATTERN_OFFSETS[j];
          if (slot == first || slot == (first + 3) % PATTERN_PERIOD || slot == (first + 4) % PATTERN_PERIOD)
            q = pattern_queues[j];
          if (slot == first)
            pattern_starts.push_back(at_edge);
        end
        if (q < 0)
          return e;
      end
      default:
        return e;
    endcase
    e.valid = 1;
    e.queue = q[7:0];
    e.cells = 7'(random.range(cells_low[lane], cells_high[lane]));
    if (model.occupancy[256 * lane + q] > refund_above[lane])
      e.refund = random.chance(75);
    else
      e.refund = random.chance(refund_percent[lane]);
    return e;
  endfunction

  // CONFIGURATION DRIVER
  // The requester lives in the clk_cfg domain, so a clk_cfg reset drops its
  // request. hold_in_reset keeps a request up through the reset instead.
  always @(negedge clk_cfg) begin
    cfg_cycle = cfg_cycle + 1;

    // reset pin
    if (cfg_reset_left > 0) begin
      if (rst_cfg_n)
        cfg_reset_cycle = cfg_cycle;
      rst_cfg_n = 0;
      cfg_reset_left--;
      rdata_held = 0;
      if (access_phase != ACCESS_IDLE && !hold_in_reset) begin
        cfg_req = 0;
        access_aborted = 1;
        access_phase = ACCESS_IDLE;
        access_finished = 1;
      end
    end else if (!rst_cfg_n) begin
      rst_cfg_n = 1;
      cfg_release_cycle = cfg_cycle;
      if (hold_in_reset) begin
        hold_in_reset = 0;
        cfg_req = 0;
        access_aborted = 1;
        access_phase = ACCESS_IDLE;
        access_finished = 1;
      end
    end

    // cfg_ack is 0 while the clk_cfg side is in reset
    if (cfg_ack && cfg_cycle > 2 &&
        ((!rst_cfg_n && cfg_cycle >= cfg_reset_cycle + 3) || (rst_cfg_n && cfg_cycle <= cfg_release_cycle + 1)))
      fail($sformatf("cfg_ack is 1 in clk_cfg cycle %0d while the register port is in reset", cfg_cycle));
    if (rdata_held && cfg_rdata !== rdata_value)
      fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h before the next access", rdata_value, cfg_rdata));
    if (cfg_ack && (access_phase == ACCESS_IDLE || access_phase == ACCESS_RAISE) && rst_cfg_n &&
        cfg_cycle > cfg_release_cycle + 2 && cfg_cycle > 2)
      fail("cfg_ack is 1 with no request");

    case (access_phase)
      ACCESS_IDLE:
        if (access_go && (rst_cfg_n || hold_in_reset)) begin
          access_go = 0;
          access_aborted = 0;
          cfg_write = access_write;
          cfg_addr = access_address;
          cfg_wdata = access_data;
          if (access_immediate || hold_in_reset) begin
            cfg_req = 1;
            rdata_held = 0;
            access_request_edge = core_edge;
            access_request_cycle = cfg_cycle;
            access_phase = ACCESS_WAIT_ACK;
          end else begin
            access_phase = ACCESS_RAISE;
          end
        end
      ACCESS_RAISE: begin
        cfg_req = 1;
        rdata_held = 0;
        access_request_edge = core_edge;
        access_request_cycle = cfg_cycle;
        access_phase = ACCESS_WAIT_ACK;
      end
      ACCESS_WAIT_ACK:
        if (cfg_ack && !hold_in_reset) begin
          access_value = cfg_rdata;
          access_ack_edge = core_edge;
          access_ack_cycle = cfg_cycle;
          rdata_value = cfg_rdata;
          rdata_held = 1;
          if (cfg_write && cfg_rdata !== 0)
            fail($sformatf("cfg_rdata is 0x%08h after a write to 0x%04h", cfg_rdata, cfg_addr));
          cfg_req = 0;
          access_phase = ACCESS_WAIT_LOW;
        end else if (cfg_cycle - access_request_cycle > ACCESS_PATIENCE && !hold_in_reset) begin
          fail($sformatf("no cfg_ack for the access to 0x%04h after %0d clk_cfg cycles", cfg_addr, ACCESS_PATIENCE));
          cfg_req = 0;
          access_aborted = 1;
          access_phase = ACCESS_IDLE;
          access_finished = 1;
        end
      ACCESS_WAIT_LOW:
        if (!cfg_ack) begin
          access_phase = ACCESS_IDLE;
          access_finished = 1;
        end else if (cfg_cycle - access_ack_cycle > ACCESS_PATIENCE) begin
          fail("cfg_ack stays 1 after cfg_req fell");
          access_phase = ACCESS_IDLE;
          access_finished = 1;
        end
      default:
        access_phase = ACCESS_IDLE;
    endcase
  end

  // MIGRATION STATUS MONITOR
  // After a start the outputs show exactly one of busy, done and abort. All
  // three are 0 only after a core reset, before the first migration ends.
  always @(negedge clk_cfg) begin
    bit [2:0] status;
    bit blackout;
    status = {mig_busy, mig_done, mig_abort};
    // The core pin rises between two clk_cfg edges, so its settling time is
    // counted from the clk_cfg edge after it.
    blackout = !rst_cfg_n || cfg_cycle < cfg_release_cycle + STATUS_SETTLE || !rst_core_n ||
               cfg_cycle <= core_release_cfg + STATUS_SETTLE || cfg_cycle < 4;
    if (!blackout && !(status == 3'b100 || status == 3'b010 || status == 3'b001 ||
                       (status == 3'b000 && status_zero_allowed)))
      fail($sformatf("mig_busy, mig_done, mig_abort read %03b", status));
    if (watch_busy && !blackout) begin
      if (mig_busy && busy_rise_edge < 0)
        busy_rise_edge = core_edge;
      if (!mig_busy && busy_rise_edge >= 0 && busy_fall_edge < 0)
        busy_fall_edge = core_edge;
    end
  end

  // ACCESS EDGES
  // Edge c is the clk_cfg edge that first samples cfg_req at 1, and edge k the
  // first clk_core edge after clk_cfg edge c + 1. Times are compared in ps, as
  // edges of the two clocks can fall on one ps.
  bit request_sampled = 0;
  longint request_after_ps = -1;
  int access_k_edge = 0;
  int start_edge = -1;                     // edge S of the last start

  // A product with $realtime is truncated to whole ns by Verilator, so copy it first
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk_cfg) begin
    if (cfg_req && !request_sampled)
      request_after_ps = now_ps() + 10000;
    request_sampled = cfg_req;
  end

  always @(posedge clk_core)
    if (request_after_ps >= 0 && now_ps() > request_after_ps) begin
      request_after_ps = -1;
      access_k_edge = core_edge + 1;
      if (cfg_write && cfg_addr == ADDR_CONTROL && cfg_wdata[1:0] == 2'b01) begin
        start_edge = access_k_edge + 4;
        model.start_window(start_edge);
      end
    end

  // WAITING
  // Rising edges of clk_core up to a time, so that a clk_cfg edge can be
  // placed among the core edges ahead of time.
  function automatic int edge_at(real at_ns);
    return int'($floor(at_ns / core_period_ns + 0.5));
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  // TRAFFIC
  task automatic traffic(int mode0, int mode1);
    @(posedge clk_core);
    lane_mode[0] = mode0;
    lane_mode[1] = mode1;
  endtask

  task automatic shape(int lane, int low, int high, int above, int percent);
    cells_low[lane] = low;
    cells_high[lane] = high;
    refund_above[lane] = above;
    refund_percent[lane] = percent;
  endtask

  task automatic quiesce();
    traffic(MODE_OFF, MODE_OFF);
    wait (script[0].size() == 0 && script[1].size() == 0);
    wait_core(12);
  endtask

  function automatic lane_event_t charge(int q, int cells);
    lane_event_t e;
    e.valid = 1;
    e.refund = 0;
    e.queue = q[7:0];
    e.cells = cells[6:0];
    return e;
  endfunction

  function automatic lane_event_t give_back(int q, int cells);
    lane_event_t e;
    e = charge(q, cells);
    e.refund = 1;
    return e;
  endfunction

  function automatic lane_event_t nothing();
    return '0;
  endfunction

  // Refund every queue of a list down to zero, in whole events.
  task automatic drain_queues(int lane, int queues[$]);
    @(posedge clk_core);
    foreach (queues[i]) begin
      int o;
      o = model.occupancy[256 * lane + queues[i]];
      while (o > 0) begin
        script[lane].push_back(give_back(queues[i], o > 127 ? 127 : o));
        o = o > 127 ? o - 127 : 0;
      end
    end
    wait (script[lane].size() == 0);
  endtask

  // REGISTER ACCESS
  task automatic launch(bit write, logic [15:0] address, logic [31:0] data, bit immediate);
    wait (access_phase == ACCESS_IDLE && !access_go);
    access_write = write;
    access_address = address;
    access_data = data;
    access_immediate = immediate;
    access_finished = 0;
    access_go = 1;
  endtask

  task automatic collect(output logic [31:0] value, output bit completed);
    wait (access_finished);
    access_immediate = 0;
    value = access_value;
    completed = !access_aborted;
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] value,
                        output bit completed);
    @(posedge clk_cfg);
    launch(write, address, data, 0);
    collect(value, completed);
  endtask

  function automatic void write_begin(logic [15:0] address, logic [31:0] data, int first);
    if (address[15:8] == 8'h01 && address[1:0] == 2'(FIELD_LIMIT) && int'(address[6:2]) < pools)
      model.limit_write_begin(int'(address[7]), int'(address[6:2]), int'(data[19:0]), first);
    if (address == ADDR_CONTROL && data[0] && !data[1])
      start_taken = model.start_request(first);
  endfunction

  function automatic void write_end(logic [15:0] address, logic [31:0] data, int last);
    if (address[15:8] == 8'h01 && address[1:0] == 2'(FIELD_LIMIT) && int'(address[6:2]) < pools)
      model.limit_write_end(int'(address[7]), int'(address[6:2]), last);
    if (address == ADDR_CONTROL && data[0] && !data[1] && start_taken)
      model.start_acked(last);
    if (address == ADDR_TIMEOUT)
      model.timeout = int'(data[15:0]);
    if (address == ADDR_ERRORS)
      model.clear_errors(int'(data[2:0]));
    if (address >= ADDR_STAGING && address < ADDR_STAGING + 8)
      void'(model.staging_write(int'(address[2:0]), int'(data), core_edge));
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    bit completed;
    write_begin(address, data, core_edge);
    access(1, address, data, value, completed);
    if (!completed)
      fail($sformatf("write of 0x%08h to 0x%04h did not complete", data, address));
    write_end(address, data, access_ack_edge);
  endtask

  // A write whose request rises in the first clk_cfg cycle in which the driver can act.
  task automatic write_first(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    bit completed;
    write_begin(address, data, core_edge);
    launch(1, address, data, 1);
    collect(value, completed);
    if (!completed)
      fail($sformatf("write of 0x%08h to 0x%04h did not complete", data, address));
    write_end(address, data, access_ack_edge);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit completed;
    access(0, address, 0, value, completed);
    if (!completed)
      fail($sformatf("read of 0x%04h did not complete", address));
  endtask

  function automatic logic [15:0] pool_address(int set, int p, int field);
    return ADDR_POOLS + 16'(128 * set + 4 * p + field);
  endfunction

  task automatic set_limit(int set, int p, int value);
    reg_write(pool_address(set, p, FIELD_LIMIT), value);
  endtask

  task automatic stage(int k, int minimum, int shift, int p);
    reg_write(ADDR_STAGING + 16'(k), (p << 24) | (shift << 20) | minimum);
  endtask

  // Reads a register and compares it with the model where the model knows it.
  task automatic check_register(logic [15:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    bit known;
    reg_read(address, value);
    known = 1;
    expected = 0;
    if (address == ADDR_ID)
      expected = ID_BASE + pools;
    else if (address == ADDR_TIMEOUT)
      expected = model.timeout;
    else if (address == ADDR_MIG_CYCLES)
      expected = model.mig_cycles;
    else if (address == ADDR_ERRORS) begin
      expected = model.errors & ~model.errors_maybe;
      value = value & ~model.errors_maybe;
    end else if (address >= ADDR_STAGING && address < ADDR_STAGING + 8)
      expected = model.staging_value(int'(address[2:0]));
    else if (address[15:8] == 8'h01 && int'(address[6:2]) < pools) begin
      int set = int'(address[7]);
      int p = int'(address[6:2]);
      longint total;
      if (address[1:0] == 2'(FIELD_LIMIT))
        expected = model.limit_after[set][p];
      else if (set == model.active || model.shadow_state == SHADOW_ZERO) begin
        total = set == model.active ? model.used[set][p] + model.reserved[set][p] : 0;
        if (address[1:0] == 2'(FIELD_USED))
          expected = set == model.active ? model.used[set][p] : 0;
        else if (address[1:0] == 2'(FIELD_RESERVED))
          expected = set == model.active ? model.reserved[set][p] : 0;
        else
          expected = model.limit_after[set][p] > total ? model.limit_after[set][p] - total : 0;
      end else
        known = 0;
    end else if (address == ADDR_STATUS || address == ADDR_LOG_HIGH || address == ADDR_CONTROL)
      known = 0;
    if (known && value !== expected)
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // STATUS when the sequencer is idle.
  task automatic check_idle_status();
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[2:0] != 0 || value[8])
      fail($sformatf("STATUS 0x%08h: phase %0d, busy %0d while idle", value, value[2:0], value[8]));
    if (value[3] != model.active[0])
      fail($sformatf("STATUS active set %0d, expected %0d", value[3], model.active));
    if (!value[4])
      fail("STATUS initialisation done is 0 after the walk");
    if (int'(value[7:5]) != model.result)
      fail($sformatf("STATUS result %0d, expected %0d", value[7:5], model.result));
    if (value[31:9] != 0)
      fail($sformatf("STATUS 0x%08h has unlisted bits set", value));
  endtask

  // Pool totals of both sets against the model's sums over records. Lanes must be
  // quiet. The old set keeps the events taken before the swap edge; whether it also
  // takes those of the drain is left open, so any edge up to the end of the drain is accepted.
  task automatic check_pools(bit with_free);
    longint seen_used[POOL_SLOTS];
    longint seen_reserved[POOL_SLOTS];
    logic [31:0] value;
    for (int set = 0; set < 2; set++) begin
      bit frozen;
      if (set != model.active && model.shadow_state == SHADOW_UNKNOWN)
        continue;
      frozen = set != model.active && model.shadow_state == SHADOW_FROZEN;
      for (int p = 0; p < pools; p++) begin
        reg_read(pool_address(set, p, FIELD_USED), value);
        seen_used[p] = value;
        reg_read(pool_address(set, p, FIELD_RESERVED), value);
        seen_reserved[p] = value;
        if (!frozen) begin
          longint want_used;
          longint want_reserved;
          want_used = set == model.active ? model.used[set][p] : 0;
          want_reserved = set == model.active ? model.reserved[set][p] : 0;
          if (set == model.active &&
              (model.record_sum(set, p, 0) != want_used || model.record_sum(set, p, 1) != want_reserved))
            fail($sformatf("model: totals of pool %0d set %0d differ from its sums over records", p, set));
          if (seen_used[p] != want_used || seen_reserved[p] != want_reserved)
            fail($sformatf("pool %0d set %0d: USED %0d RESERVED %0d, expected %0d and %0d", p, set,
                           seen_used[p], seen_reserved[p], want_used, want_reserved));
          if (with_free) begin
            longint free;
            free = longint'(model.limit_after[set][p]) - want_used - want_reserved;
            if (free < 0)
              free = 0;
            reg_read(pool_address(set, p, FIELD_FREE), value);
            if (value != free)
              fail($sformatf("pool %0d set %0d: FREE %0d, expected %0d", p, set, value, free));
          end
        end
      end
      if (frozen) begin
        bit found;
        found = 0;
        for (int c = 0; c < model.frozen_candidates() && !found; c++) begin
          bit all;
          all = 1;
          for (int p = 0; p < pools; p++)
            if (model.frozen_total(c, p, 0) != seen_used[p] || model.frozen_total(c, p, 1) != seen_reserved[p])
              all = 0;
          found = all;
        end
        if (!found) begin
          for (int p = 0; p < pools; p++)
            if (model.frozen_candidates() > 0 &&
                (model.frozen_total(0, p, 0) != seen_used[p] || model.frozen_total(0, p, 1) != seen_reserved[p]))
              fail($sformatf("old set %0d pool %0d after the swap: USED %0d RESERVED %0d, expected %0d and %0d",
                             set, p, seen_used[p], seen_reserved[p], model.frozen_total(0, p, 0),
                             model.frozen_total(0, p, 1)));
          if (model.frozen_candidates() == 0)
            fail("model: no old-set totals kept for the swap edge");
        end
      end
    end
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    @(posedge clk_core);
    core_reset_left = cycles;
    model.reset_registers();
    status_zero_allowed = 1;
    start_taken = 0;
    wait (!rst_core_n);
    wait (rst_core_n);
  endtask

  task automatic cfg_reset(int cycles);
    @(posedge clk_cfg);
    cfg_reset_left = cycles;
    watch_reset = 1;
    wait (!rst_cfg_n);
    wait (rst_cfg_n);
  endtask

  // Waits out the initialisation walk that follows a core reset.
  task automatic wait_walk();
    wait (core_edge > core_release_edge + WALK_LAST + 8);
    check_idle_status();
  endtask

  // MIGRATION
  bit pools_after_migration = 1;           // pause the lanes after each migration and compare both sets
  bit [2:0] status_before;
  int mig_first = 0;

  task automatic migrate_start();
    status_before = {mig_busy, mig_done, mig_abort};
    @(posedge clk_cfg);
    busy_rise_edge = -1;
    busy_fall_edge = -1;
    watch_busy = 1;
    watch_reset = 0;
    mig_first = core_edge;
    reg_write(ADDR_CONTROL, 1);
    if (!start_taken)
      fail("bench: migration started while the model is not idle");
  endtask

  task automatic migrate_wait(output int result);
    logic [31:0] value;
    bit busy_seen;
    int deadline;
    int cycles;

    // wait for the end
    busy_seen = 0;
    deadline = cfg_cycle + (model.timeout + 4000) / 8;
    forever begin
      @(negedge clk_cfg);
      if (mig_busy)
        busy_seen = 1;
      if ((busy_seen || busy_rise_edge >= 0 || {mig_busy, mig_done, mig_abort} != status_before) && !mig_busy &&
          (mig_done || mig_abort) &&
          rst_cfg_n && cfg_cycle >= cfg_release_cycle + STATUS_SETTLE)
        break;
      if (cfg_cycle > deadline) begin
        fail("migration did not end");
        break;
      end
    end
    last_done = core_edge;
    if (busy_rise_edge >= 0 && busy_fall_edge < 0)
      busy_fall_edge = core_edge;
    watch_busy = 0;
    status_zero_allowed = 0;

    reg_read(ADDR_STATUS, value);
    result = int'(value[7:5]);
    if (value[2:0] != 0 || value[8])
      fail($sformatf("STATUS 0x%08h after mig_done or mig_abort", value));
    reg_read(ADDR_MIG_CYCLES, value);
    cycles = int'(value[15:0]);
    reg_read(ADDR_LOG_HIGH, value);
    last_log_high[0] = int'(value[8:0]);
    last_log_high[1] = int'(value[24:16]);
    if (value[15:9] != 0 || value[31:25] != 0)
      fail($sformatf("LOG_HIGH 0x%08h has unlisted bits set", value));
    model.check_order(result, cycles, last_log_high);
    if (model.order_known)
      $display("copy order: %s", model.order_summary(cycles));
    void'(model.migration_end(result, last_done, cycles));

    // outputs against the result
    if (mig_done != (result == RESULT_SWAP) || mig_abort != (result >= RESULT_OVERFLOW && result <= RESULT_SOFTWARE))
      fail($sformatf("result %0d with mig_done %0d and mig_abort %0d", result, mig_done, mig_abort));
    if (result < RESULT_SWAP || result > RESULT_SOFTWARE)
      fail($sformatf("migration result %0d", result));

    // MIG_CYCLES against mig_busy, seen from outside
    if (cycles + DRAIN_CYCLES > last_done - mig_first)
      fail($sformatf("MIG_CYCLES %0d, but mig_done or mig_abort rose %0d core cycles after the start request",
                     cycles, last_done - mig_first));
    if (busy_rise_edge >= 0 && busy_fall_edge >= 0 && cycles > 0 && !watch_reset) begin
      int busy_cycles = busy_fall_edge - busy_rise_edge;
      if (busy_cycles < cycles + DRAIN_CYCLES - 20 || busy_cycles > cycles + DRAIN_CYCLES + 45)
        fail($sformatf("mig_busy high for %0d core cycles, MIG_CYCLES %0d", busy_cycles, cycles));
    end

    // length without events
    if (result == RESULT_SWAP && !watch_reset && taken[last_done] == taken[mig_first - 1]) begin
      idle_migrations++;
      if (cycles != IDLE_SWAP_CYCLES)
        fail($sformatf("MIG_CYCLES %0d for a migration without events, expected %0d", cycles, IDLE_SWAP_CYCLES));
    end

    // log high-water marks
    for (int lane = 0; lane < 2; lane++) begin
      if (last_log_high[lane] > 256 || last_log_high[lane] > model.changed[lane])
        fail($sformatf("LOG_HIGH lane %0d is %0d after %0d occupancy changes", lane, last_log_high[lane],
                       model.changed[lane]));
    end
    if (result == RESULT_OVERFLOW && last_log_high[0] != 256 && last_log_high[1] != 256)
      fail($sformatf("log overflow with LOG_HIGH %0d and %0d", last_log_high[0], last_log_high[1]));

    // The overflowing append finds 256 deltas pending, so it is at least the
    // 257th change of its lane, taken no later than the abort edge.
    if (result == RESULT_OVERFLOW) begin
      int abort_edge;
      int most;
      abort_edge = model.start_last + cycles + 1;
      most = 0;
      for (int lane = 0; lane < 2; lane++)
        if (last_log_high[lane] == 256 && model.changes_until(lane, abort_edge) > most)
          most = model.changes_until(lane, abort_edge);
      if (most <= 256)
        fail($sformatf("log overflow at MIG_CYCLES %0d after only %0d changes of a lane with LOG_HIGH 256",
                       cycles, most));
    end

    last_result = result;
    last_cycles = cycles;
    last_first = mig_first;
    $display("%0t migration: result %0d, MIG_CYCLES %0d, swap edge %0d to %0d, LOG_HIGH %0d %0d, mig_busy %0d cycles",
             $time, result, cycles, model.swap_lo, model.swap_hi, last_log_high[0], last_log_high[1],
             busy_fall_edge - busy_rise_edge);

    // both sets against the model
    if (pools_after_migration) begin
      int modes[2];
      modes[0] = lane_mode[0];
      modes[1] = lane_mode[1];
      quiesce();
      check_pools(0);
      traffic(modes[0], modes[1]);
    end
  endtask

  task automatic migrate(output int result);
    migrate_start();
    migrate_wait(result);
  endtask

  task automatic expect_result(int result, int wanted, string what);
    if (result != wanted)
      fail($sformatf("%s: migration result %0d, expected %0d", what, result, wanted));
  endtask

  // PROFILES
  // Writes a staging profile in which every class differs from its neighbours.
  task automatic stage_mixed(int first_pool, int step, int minimum_scale);
    for (int k = 0; k < CLASSES; k++)
      stage(k, minimum_scale * ((k * 5) % 8), (k * 3) % 6, (first_pool + step * k) % pools);
  endtask

  task automatic limits_all(int set, int value);
    for (int p = 0; p < pools; p++)
      set_limit(set, p, value);
  endtask

  // START-UP
  task automatic start_up();
    logic [31:0] value;
    wait (rst_core_n && rst_cfg_n);
    wait_walk();
    reg_read(ADDR_ID, value);
    if (value[31:8] != ID_BASE[31:8])
      fail($sformatf("ID reads 0x%08h, expected 0x%06h in bits 31:8", value, ID_BASE[31:8]));
    if (value[7:0] < 8 || value[7:0] > 24)
      fail($sformatf("ID reads 0x%08h", value));
    else
      pools = int'(value[7:0]);
    model.pools = pools;
  endtask

  // RANDOM STATE
  // Random traffic and configuration before a reset, since the bench cannot
  // reach the registers behind the ports.
  task automatic scramble(int cycles);
    shape(0, 1, 127, random.range(50, 600), random.range(5, 40));
    shape(1, 1, 127, random.range(50, 600), random.range(5, 40));
    traffic(MODE_UNIFORM, random.chance(50) ? MODE_UNIFORM : MODE_CLASSES);
    for (int i = 0; i < 3; i++)
      set_limit(random.range(0, 1), random.range(0, pools - 1), random.range(0, 20000));
    if (model.idle(core_edge)) begin
      for (int k = 0; k < CLASSES; k++)
        if (random.chance(50))
          stage(k, random.range(0, 200), random.range(0, 7), random.range(0, pools - 1));
      reg_write(ADDR_TIMEOUT, random.range(300, 3000));
    end
    wait_core(cycles);
  endtask

  // TESTS
  // WORKLOAD
  // Full uniform load on both lanes, with one migration in the middle. Every
  // limit is at full scale and every event changes an occupancy: charges are
  // admitted by both profiles, and refunds stay within what the queue holds.
  // No verdict then tells the sets apart, so the swap edge comes from edge S
  // and MIG_CYCLES, and the copy order bounds it from below. The old load
  // (+workload_load=old) kept pool 0 near its limit of 40,000 cells, so most
  // charges were dropped, and it stays as the case that the change check fails.
  task automatic test_workload();
    int result;
    int window_start;
    int window_end;
    string load;
    bit old_load;
    if (!$value$plusargs("workload_load=%s", load))
      load = "full";
    old_load = load == "old";
    if (old_load) begin
      set_limit(0, 0, 40000);
      shape(0, 1, 127, 300, 20);
      shape(1, 1, 127, 300, 20);
    end else begin
      limits_all(0, 20'hfffff);
      for (int lane = 0; lane < 2; lane++)
        for (int q = 0; q < 256; q++)
          load_level[lane][q] = model.occupancy[256 * lane + q];
    end
    traffic(old_load ? MODE_UNIFORM : MODE_LOAD, old_load ? MODE_UNIFORM : MODE_LOAD);
    model.require_change = 1;
    $display("FIGURE load_start_ns %0.1f", $realtime);
    for (int k = 0; k < CLASSES; k++)
      stage(k, 24 * k, k % 4, (8 + k) % pools);
    for (int k = 0; k < CLASSES; k++)
      set_limit(1, (8 + k) % pools, old_load ? 20000 + 3000 * k : 20'hfffff);
    wait_core(200);

    pools_after_migration = 0;
    migrate(result);
    pools_after_migration = 1;
    expect_result(result, RESULT_SWAP, "workload");
    figure_migration_cycles = last_cycles;
    window_start = model.start_last;
    window_end = model.swap_lo;
    if (window_end <= window_start)
      fail($sformatf("swap edge %0d is not after the start ack at %0d", window_end, window_start));
    else
      figure_sustained = real'(taken[window_end - 1] - taken[window_start - 1]) / real'(window_end - window_start);
    $display("FIGURE sustained_events_per_cycle %0.3f", figure_sustained);
    $display("FIGURE migration_cycles %0d", figure_migration_cycles);
    $display("workload: LOG_HIGH %0d and %0d, %0d and %0d changes logged, last read at S + %0d", last_log_high[0],
             last_log_high[1], model.logged(0, model.order_start + last_cycles),
             model.logged(1, model.order_start + last_cycles), model.last_read() - model.order_start);
    if (model.swap_hi != model.swap_lo)
      fail($sformatf("the swap edge was left open over %0d edges", model.swap_hi - model.swap_lo + 1));

    wait_core(500);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    quiesce();
    model.require_change = 0;
    $display("workload: %0d events left an occupancy unchanged", model.unchanged);
    if (model.unchanged > 0)
      fail($sformatf("%0d events of the full load left an occupancy unchanged", model.unchanged));
    check_pools(1);
    check_register(ADDR_ERRORS);
  endtask

  // IDLE
  task automatic test_idle();
    set_limit(0, 0, 30000);
    for (int k = 0; k < CLASSES; k++)
      stage(k, 10 * k, 2, k);
    for (int p = 0; p < 8; p++)
      set_limit(1, p, 5000 + 1000 * p);
    wait_core(20);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_core(2500);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_idle_status();
    check_register(pool_address(0, 0, FIELD_USED));
    check_register(pool_address(0, 0, FIELD_FREE));

    // The first events after the long idle. A limit of 40 cells makes each
    // verdict depend on the occupancy that the lane kept through it.
    set_limit(0, 0, 40);
    @(posedge clk_core);
    for (int lane = 0; lane < 2; lane++) begin
      int q = 17 + 100 * lane;
      script[lane].push_back(charge(q, 60));
      script[lane].push_back(charge(q, 1));
      for (int i = 0; i < 5; i++)
        script[lane].push_back(nothing());
      script[lane].push_back(give_back(q, 30 + 5 * lane));
      for (int i = 0; i < 7; i++)
        script[lane].push_back(nothing());
      script[lane].push_back(charge(q, 50));
      script[lane].push_back(charge(q, 20));
    end
    quiesce();
    check_pools(1);
  endtask

  // FORWARDING
  // Same-queue charges at distances 1 to 6 on both lanes. The queues between
  // them are neighbours with other pools, minimums and shifts, so a record that
  // is read at the edge of its own write shows in verdicts and totals.
  task automatic same_queue_pattern(int lane, int q, int distance);
    int left;
    int right;
    left = (q + 255) & 255;
    right = (q + 1) & 255;
    script[lane].push_back(charge(q, random.range(40, 127)));
    for (int i = 1; i < distance; i++)
      script[lane].push_back(random.chance(70) ? charge(i[0] ? left : right, random.range(1, 127)) : nothing());
    script[lane].push_back(charge(q, random.range(40, 127)));
    for (int i = 1; i < distance; i++)
      script[lane].push_back(random.chance(70) ? charge(i[0] ? right : left, random.range(1, 127)) : nothing());
    script[lane].push_back(random.chance(50) ? give_back(q, random.range(1, 127)) : charge(q, random.range(1, 127)));
    for (int i = 1; i < distance; i++)
      script[lane].push_back(nothing());
    script[lane].push_back(charge(q, random.range(1, 127)));
  endtask

  task automatic test_forwarding();
    int result;
    int queues[2][$];
    for (int k = 0; k < CLASSES; k++)
      stage(k, 30 * ((k * 5) % 8), (k * 3) % 6, k);
    for (int p = 0; p < 8; p++) begin
      set_limit(0, p, 900 + 170 * p);
      set_limit(1, p, 700 + 150 * p);
    end
    migrate(result);
    expect_result(result, RESULT_SWAP, "profile for the forwarding runs");

    for (int round = 0; round < 5; round++) begin
      @(posedge clk_core);
      for (int distance = 1; distance <= 6; distance++)
        for (int lane = 0; lane < 2; lane++) begin
          int q = random.range(0, 255);
          same_queue_pattern(lane, q, distance);
          queues[lane].push_back(q);
          for (int i = 0; i < 3; i++)
            script[lane].push_back(nothing());
        end
      wait (script[0].size() == 0 && script[1].size() == 0);
      quiesce();
      if (round % 2 == 1)
        check_pools(0);
    end

    // Gaps of 7 to 12 idle cycles, in which the lane empties and its clock
    // gate closes before the same queue takes its next event.
    @(posedge clk_core);
    for (int gap = 7; gap <= 12; gap++)
      for (int lane = 0; lane < 2; lane++) begin
        int q = random.range(0, 255);
        queues[lane].push_back(q);
        for (int i = 0; i < 4; i++) begin
          script[lane].push_back(i == 2 ? give_back(q, random.range(1, 127)) : charge(q, random.range(40, 127)));
          for (int j = 0; j < gap; j++)
            script[lane].push_back(nothing());
        end
      end
    wait (script[0].size() == 0 && script[1].size() == 0);
    quiesce();
    check_pools(0);

    // one queue and its neighbours at full rate, at random distances
    for (int lane = 0; lane < 2; lane++) begin
      int q = random.range(8, 247);
      queue_list[lane].delete();
      queue_list[lane].push_back(q);
      queue_list[lane].push_back(q);
      queue_list[lane].push_back(q + 1);
      queue_list[lane].push_back(q - 1);
      queue_list[lane].push_back(q + 8);
      shape(lane, 1, 127, 250, 25);
    end
    traffic(MODE_LIST, MODE_LIST);
    wait_core(600);
    traffic(MODE_HOT, MODE_HOT);
    hot_queue[0] = queue_list[0][0];
    hot_queue[1] = queue_list[1][0];
    wait_core(100);
    quiesce();
    check_pools(1);

    // refund everything and compare again: a wrong occupancy shows in the totals
    for (int lane = 0; lane < 2; lane++) begin
      int all[$];
      for (int q = 0; q < 256; q++)
        if (model.occupancy[256 * lane + q] > 0)
          all.push_back(q);
      drain_queues(lane, all);
    end
    quiesce();
    check_pools(0);
    check_register(ADDR_ERRORS);
  endtask

  // REPLAY
  // Bursts to queues q, r, q during a migration with no other traffic, so the
  // replay writes meet no direct writes; then no traffic to them until the swap.
  bit burst_used[2][256];
  bit bursts_on = 0;

  task automatic burst_pattern(int lane);
    int q;
    int r;
    do q = random.range(0, 255); while (burst_used[lane][q]);
    burst_used[lane][q] = 1;
    do r = random.range(0, 255); while (burst_used[lane][r]);
    burst_used[lane][r] = 1;
    for (int i = 0; i < 3; i++)
      script[lane].push_back(charge(q, random.range(1, 60)));
    for (int i = 0; i < 3; i++)
      script[lane].push_back(charge(r, random.range(1, 60)));
    for (int i = 0; i < 2; i++)
      script[lane].push_back(random.chance(70) ? charge(q, random.range(1, 60)) : give_back(q, random.range(1, 30)));
  endtask

  task automatic drain_everything();
    for (int lane = 0; lane < 2; lane++) begin
      int all[$];
      for (int q = 0; q < 256; q++)
        if (model.occupancy[256 * lane + q] > 0)
          all.push_back(q);
      drain_queues(lane, all);
    end
    quiesce();
  endtask

  localparam int EDGE_ROWS[8] = '{254, 255, 0, 1, 126, 127, 128, 129};   // first, middle and last rows

  // COPY OF QUEUES IN FLIGHT
  // Each lane charges a queue in one bank every third cycle and refunds an
  // empty queue of the same bank two cycles later. The copy can then read
  // that bank only in the cycle after the charge leaves S4, which is the
  // cycle in which a read of the charged row would meet its commit. The
  // charged row moves two rows a step and starts behind the copy, which reads
  // one row a step in that bank until it meets the charged row and is then
  // held to it, so that every other row is met while its charge is in flight.
  task automatic follow_rounds();
    int result;
    int request;
    int latency;
    latency = 0;
    for (int round = -1; round < 4; round++) begin
      quiesce();
      if (round < 0) begin
        // first the start latency, from a swap that class 1 pins
        set_limit(model.active, model.pool_of[model.active][1], 0);
        stage(1, 0, 0, 1);
        set_limit(1 - model.active, 1, 500000);
        for (int lane = 0; lane < 2; lane++) begin
          class_list[lane].delete();
          class_list[lane].push_back(1);
          shape(lane, 1, 127, 1 << 21, 0);
        end
        traffic(MODE_CLASSES, MODE_CLASSES);
      end else begin
        stage_mixed(round, 3, 5);
        for (int p = 0; p < pools; p++)
          set_limit(1 - model.active, p, 500000);
        follow_bank[0] = round & 1;
        follow_bank[1] = 1 - (round & 1);
        follow_lead = -3 - round / 2;
        fork
          begin
            wait (access_phase == ACCESS_WAIT_ACK && access_write && access_address == ADDR_CONTROL);
            follow_base = access_request_edge + latency;
            lane_mode[0] = MODE_FOLLOW;
            lane_mode[1] = MODE_FOLLOW;
          end
        join_none
      end
      migrate_start();
      request = access_request_edge;
      migrate_wait(result);
      expect_result(result, RESULT_SWAP, "copy of queues in flight");
      if (round < 0) begin
        latency = model.swap_lo - last_cycles - request;
        if (model.swap_hi != model.swap_lo || latency < 0)
          fail($sformatf("class 1 left the swap edge open from %0d to %0d", model.swap_lo, model.swap_hi));
      end
    end
    quiesce();
  endtask

  // SHADOW READS
  // A read of USED or RESERVED returns the value after edge k + 2 of its
  // transfer. It is checked once the pool has seen no change for
  // SETTLED_EDGES.
  localparam int READ_LEAD = 32;           // core edges from the call of a read to edge k + 2 of its transfer

  task automatic read_shadow(int p, int field, int at);
    logic [31:0] value;
    int shadow;
    shadow = 1 - model.active;
    while (core_edge < start_edge + at - READ_LEAD)
      @(posedge clk_core);
    reg_read(pool_address(shadow, p, field), value);
    if (!model.pool_quiet(p, access_k_edge - SETTLED_EDGES))
      fail($sformatf("bench: pool %0d changed too close to a read of its shadow totals", p));
    $display("shadow %s of pool %0d reads %0d after edge S + %0d", choose(field == FIELD_USED, "USED", "RESERVED"), p,
             value, access_k_edge + 2 - start_edge);
    model.shadow_read(p, field == FIELD_RESERVED, value, access_k_edge, "shadow total");
  endtask

  // One charge to each queue, of 1 to 127 cells by row and bank
  task automatic fill_by_row(int step, int offset);
    @(posedge clk_core);
    for (int q = 0; q < 256; q++)
      for (int lane = 0; lane < 2; lane++)
        script[lane].push_back(charge(q, 1 + (step * q + offset * (lane + 1)) % 127));
    quiesce();
  endtask

  // COPY ORDER UNDER TRAFFIC
  // The bench runs the copy ahead of time with its own events, which are
  // placed at edges counted from S = k + 4 of the start's transfer.
  lane_event_t placed[2][int];

  task automatic migrate_start_placed();
    start_edge = -1;
    fork
      begin
        wait (start_edge >= 0);
        for (int lane = 0; lane < 2; lane++)
          foreach (placed[lane][offset])
            planned[lane][start_edge + offset] = placed[lane][offset];
      end
    join_none
    migrate_start();
  endtask

  // Edges, counted from S, of the last read and of the read of queue q
  function automatic void plan_placed(int lane, int q, output int last, output int read);
    int events[2][int];
    copy_lane lanes[2];
    for (int l = 0; l < 2; l++)
      foreach (placed[l][offset])
        events[l][offset] = int'(placed[l][offset].queue);
    plan_copy(events, lanes, NEVER);
    last = lanes[0].last_read > lanes[1].last_read ? lanes[0].last_read : lanes[1].last_read;
    read = q >= 0 ? lanes[lane].read_edge(q) : NEVER;
  endfunction

  // Verdicts pin the swap, and so edge S: class 7 is dropped by the active set
  // and admitted by the new one, and lane 1 charges it after the last read.
  task automatic place_pins();
    int last;
    int read;
    plan_placed(0, -1, last, read);
    for (int offset = last + 1; offset <= last + 24; offset++)
      placed[1][offset] = charge(8 * (offset % 32) + 7, 1);
    set_limit(model.active, 0, 0);
    set_limit(1 - model.active, 0, 500000);
  endtask

  // A change taken at edge t before L is logged when its queue is read at
  // t + 3 or earlier. A read at t + 4 or later holds the change, and at t + 4
  // and t + 5 the change is still in the lane. The charge is placed so that
  // its queue is read three edges after it (logged) or four (copied from the
  // lane), or failing that two or five.
  function automatic int place_single(int lane, int q, int near, bit logged);
    int wanted[2];
    wanted[0] = logged ? 3 : 4;
    wanted[1] = logged ? 2 : 5;
    foreach (wanted[w])
      for (int t = near - 9; t <= near + 1; t++) begin
        int last;
        int read;
        placed[lane].delete();
        placed[lane][t] = charge(q, 5 + lane);
        plan_placed(lane, q, last, read);
        placed[lane].delete();
        if (read - t == wanted[w] && (!logged || t < last))
          return t;
      end
    return NEVER;
  endfunction

  localparam int SINGLE_EDGES[4] = '{9, 74, 160, 258};   // records read early, in the first pass, after the wrap, last

  task automatic single_change_rounds();
    int result;
    int events[2][int];
    copy_lane free_run[2];
    plan_copy(events, free_run, NEVER);
    foreach (SINGLE_EDGES[i])
      for (int logged = 1; logged >= 0; logged--) begin
        int chosen[2];
        placed[0].delete();
        placed[1].delete();
        for (int lane = 0; lane < 2; lane++) begin
          int t;
          int q;
          t = NEVER;
          q = -1;
          for (int step = 0; step < 9 && t == NEVER; step++) begin
            int near;
            near = SINGLE_EDGES[i] + (step % 2 ? (step + 1) / 2 : -(step / 2));
            q = -1;
            for (int j = 0; j < 256; j++)
              if (free_run[lane].read_edge(j) == near && (j & 7) != 7)
                q = j;
            if (q >= 0)
              t = place_single(lane, q, near, logged);
          end
          if (t == NEVER)
            fail($sformatf("bench: no edge found for a %s change near the record read at S + %0d",
                           choose(logged, "logged", "unlogged"), SINGLE_EDGES[i]));
          else
            placed[lane][t] = charge(q, 5 + lane);
          chosen[lane] = q;
          $display("lane %0d: queue %0d charged at S + %0d, read at S + %0d, %s", lane, q, t,
                   t == NEVER ? -1 : placed_read(lane, q), choose(logged, "logged", "not logged"));
        end
        place_pins();
        migrate_start_placed();
        migrate_wait(result);
        expect_result(result, RESULT_SWAP, "single changes at known edges of the copy");
        for (int lane = 0; lane < 2; lane++)
          if (last_log_high[lane] != logged)
            fail($sformatf("LOG_HIGH lane %0d is %0d after one change to queue %0d, which is %s", lane,
                           last_log_high[lane], chosen[lane], choose(logged, "logged", "not logged")));

        // the new set holds each change once, whether copied or replayed
        quiesce();
        for (int lane = 0; lane < 2; lane++)
          for (int field = FIELD_USED; field <= FIELD_RESERVED; field++)
            check_register(pool_address(model.active, model.pool_of[model.active][chosen[lane] & 7], field));
      end
  endtask

  function automatic int placed_read(int lane, int q);
    int last;
    int read;
    plan_placed(lane, q, last, read);
    return read;
  endfunction

  // The last record of one lane read while its own charges are in flight:
  // one to three admitted charges to its queue, placed so that they move the
  // end of the copy, the record is read four or five edges after one of them,
  // and none is logged. The record then takes the change from the lane, and
  // MIG_CYCLES must be exactly L + 4.
  function automatic bit in_flight_last(int lane, int q, int free_last, int pattern[$], output int last);
    int read;
    bit near;
    placed[lane].delete();
    foreach (pattern[i])
      placed[lane][pattern[i]] = charge(q, 40);
    plan_placed(lane, q, last, read);
    placed[lane].delete();
    near = 0;
    foreach (pattern[i]) begin
      if (read - pattern[i] <= 3)
        return 0;
      if (read - pattern[i] <= 5)
        near = 1;
    end
    return near && read == last && last != free_last;
  endfunction

  task automatic late_record_rounds();
    int result;
    int events[2][int];
    copy_lane free_run[2];
    plan_copy(events, free_run, NEVER);
    for (int lane = 0; lane < 2; lane++) begin
      int q;
      int last;
      int pattern[$];
      bit found;
      q = -1;
      for (int j = 0; j < 256; j++)
        if (free_run[lane].read_edge(j) == free_run[lane].last_read)
          q = j;
      if ((q & 7) == 7)
        fail("bench: no queue for the last record rounds");
      found = 0;
      placed[0].delete();
      placed[1].delete();
      for (int count = 1; count <= 3 && !found; count++)
        for (int first = free_run[lane].last_read - 12; first <= free_run[lane].last_read - 2 && !found; first++)
          for (int gaps = 0; gaps < (count == 1 ? 1 : count == 2 ? 3 : 9) && !found; gaps++) begin
            pattern.delete();
            pattern.push_back(first);
            if (count >= 2)
              pattern.push_back(first + 1 + gaps % 3);
            if (count == 3)
              pattern.push_back(pattern[1] + 1 + gaps / 3);
            found = in_flight_last(lane, q, free_run[lane].last_read, pattern, last);
          end
      if (!found) begin
        fail("bench: no charges move the last record into their own flight");
        continue;
      end

      foreach (pattern[i])
        placed[lane][pattern[i]] = charge(q, 40);
      place_pins();
      migrate_start_placed();
      migrate_wait(result);
      expect_result(result, RESULT_SWAP, "last record read with its charges in flight");
      $display("lane %0d: last record, queue %0d, charged %0d times from S + %0d, read at S + %0d: MIG_CYCLES %0d",
               lane, q, pattern.size(), pattern[0], last, last_cycles);
      if (model.last_read() != model.order_start + last)
        fail($sformatf("bench: copy planned to end at S + %0d, model ends it at S + %0d", last,
                       model.last_read() - model.order_start));
      if (last_log_high[lane] != 0)
        fail($sformatf("LOG_HIGH lane %0d is %0d with no change logged", lane, last_log_high[lane]));
      quiesce();
      for (int field = FIELD_USED; field <= FIELD_RESERVED; field++)
        check_register(pool_address(model.active, model.pool_of[model.active][q & 7], field));
    end
  endtask

  // Events on both lanes up to S + 60, then none: the order they leave shows
  // in shadow totals read later in the copy, whatever the replay's pace.
  task automatic burst_rounds();
    int result;
    placed[0].delete();
    placed[1].delete();
    for (int offset = -2; offset <= 60; offset++)
      for (int lane = 0; lane < 2; lane++)
        if (random.chance(80))
          placed[lane][offset] = random.chance(25) ? give_back(random.range(0, 255), random.range(1, 20)) :
                                                     charge(random.range(0, 255) & ~7 | random.range(0, 6),
                                                            random.range(1, 20));
    place_pins();
    migrate_start_placed();
    read_shadow(3, FIELD_RESERVED, 80);
    read_shadow(6, FIELD_USED, 165);
    read_shadow(2, FIELD_RESERVED, 250);
    migrate_wait(result);
    expect_result(result, RESULT_SWAP, "burst at the start of the copy");
  endtask

  // Classes 0 to 6 in pools 1 to 7 with minimums that split their occupancy,
  // class 7 in pool 0 for the pins.
  task automatic order_rounds();
    int result;
    for (int k = 0; k < 7; k++)
      stage(k, 15 + 11 * k, k % 4, 1 + k);
    stage(7, 0, 0, 0);
    fill_by_row(61, 29);
    pools_after_migration = 0;
    migrate(result);
    expect_result(result, RESULT_SWAP, "profile for the copy order runs");
    single_change_rounds();
    late_record_rounds();
    burst_rounds();
    pools_after_migration = 1;
    quiesce();
    check_pools(0);
    check_register(ADDR_ERRORS);
  endtask

  task automatic test_replay();
    int result;
    int logged;
    logged = 0;
    for (int set = 0; set < 2; set++)
      limits_all(set, 500000);
    stage_mixed(0, 1, 10);
    migrate(result);
    expect_result(result, RESULT_SWAP, "profile for the replay runs");

    // q, r, q bursts with free write ports
    for (int m = 0; m < 3; m++) begin
      for (int lane = 0; lane < 2; lane++)
        for (int q = 0; q < 256; q++)
          burst_used[lane][q] = 0;
      stage_mixed(m + 3, m + 1, 7 + m);
      migrate_start();
      bursts_on = 1;
      pools_after_migration = 0;
      fork
        while (bursts_on) begin
          @(posedge clk_core);
          if (script[0].size() == 0 && script[1].size() == 0) begin
            int gap = random.range(4, 30);
            for (int lane = 0; lane < 2; lane++) begin
              burst_pattern(lane);
              for (int i = 0; i < gap; i++)
                script[lane].push_back(nothing());
            end
          end
        end
        begin
          migrate_wait(result);
          bursts_on = 0;
        end
      join
      pools_after_migration = 1;
      expect_result(result, RESULT_SWAP, "q, r, q bursts");
      logged += last_log_high[0] + last_log_high[1];
      quiesce();
      check_pools(0);
      drain_everything();
      check_pools(0);
      check_register(ADDR_ERRORS);
    end

    // charges that follow the scan, and traffic to the queues copied last
    stage_mixed(2, 5, 13);
    sweep_base = core_edge;
    queue_list[1].delete();
    for (int i = 0; i < 8; i++)
      queue_list[1].push_back(EDGE_ROWS[i]);
    shape(0, 1, 127, 300, 25);
    shape(1, 1, 127, 300, 25);
    traffic(MODE_SWEEP, MODE_LIST);
    migrate(result);
    expect_result(result, RESULT_SWAP, "scan-following traffic");
    logged += last_log_high[0] + last_log_high[1];

    // a queue every third cycle, which the scan keeps meeting in flight; the other
    // slots stay idle, since at full rate to copied queues the log would fill
    queue_list[0].delete();
    queue_list[0].push_back(77);
    queue_list[0].push_back(-1);
    queue_list[0].push_back(-1);
    stage_mixed(5, 3, 4);
    sweep_base = core_edge;
    traffic(MODE_ROTATE, MODE_UNIFORM);
    migrate(result);
    expect_result(result, RESULT_SWAP, "queue every third cycle");
    logged += last_log_high[0] + last_log_high[1];
    quiesce();
    check_pools(1);
    drain_everything();
    check_pools(0);
    check_register(ADDR_ERRORS);
    if (logged == 0)
      fail("no delta was logged in any migration, so the replay was not exercised");

    follow_rounds();
    check_pools(1);
    drain_everything();
    check_pools(0);
    check_register(ADDR_ERRORS);

    // A copy held open for 1,200 cycles by one hot queue on lane 0, while lane 1
    // charges a random queue in every third cycle. Lane 1's log wraps with the
    // replay draining it, then the hot queue stops and the copy ends. The
    // interface does not fix the replay's pace, so an overflow is accepted.
    reg_write(ADDR_TIMEOUT, 5000);
    stage_mixed(1, 5, 3);
    for (int set = 0; set < 2; set++)
      limits_all(set, 500000);
    hot_queue[0] = 100;
    shape(0, 1, 20, 1 << 21, 0);
    traffic(MODE_HOT, MODE_OFF);
    migrate_start();
    for (int i = 0; i < 400; i++) begin
      script[1].push_back(charge(random.range(0, 255), random.range(1, 20)));
      script[1].push_back(nothing());
      script[1].push_back(nothing());
    end
    wait (script[1].size() == 0);
    lane_mode[0] = MODE_OFF;
    migrate_wait(result);
    if (result != RESULT_SWAP && result != RESULT_OVERFLOW)
      fail($sformatf("copy held open by a hot queue: migration result %0d", result));
    $display("copy held open: lane 1 made %0d changes, %0d of them from 400 cycles after the start", model.changed[1],
             model.changed[1] - model.changes_until(1, model.start_last + 400));
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    quiesce();
    drain_everything();
    check_pools(1);
    check_register(ADDR_ERRORS);

    order_rounds();
  endtask

  // SWAP
  // Class 0 drops under both profiles but would be admitted by a record of one
  // set judged against the other set's free space. Class 1 takes the other verdict
  // in the new set, and lane 1 charges it in nearly every cycle to pin the swap edge.
  localparam int SWAP_CLASSES[7] = '{0, 0, 0, 1, 2, 5, 7};

  task automatic swap_under_load(string what);
    int result;
    class_list[0].delete();
    class_list[1].delete();
    for (int i = 0; i < 7; i++)
      class_list[0].push_back(SWAP_CLASSES[i]);
    class_list[1].push_back(1);
    shape(0, 1, 127, 300, 10);
    shape(1, 1, 127, 1 << 21, 3);
    traffic(MODE_CLASSES, MODE_CLASSES);
    wait_core(150);
    migrate(result);
    expect_result(result, RESULT_SWAP, what);
    if (model.verdict_hi - model.verdict_lo > 4)
      fail($sformatf("%s: the verdicts left the swap edge open over %0d edges", what,
                     model.verdict_hi - model.verdict_lo + 1));
    wait_core(200);
    quiesce();
    check_register(pool_address(model.active, 1, FIELD_FREE));
    check_register(pool_address(model.active, 3, FIELD_FREE));
  endtask

  // S4 AND RETIRE AT ONCE
  // An event whose queue was charged one and four cycles before takes its
  // record from S4, while retire still holds the older charge. With the swap
  // between those two charges, retire carries the old profile and S4 the new
  // one. Class 6 moves between pools 5 and 6 at every swap, and pool 7, which a
  // mix of the two would name, has no room. The other lane charges class 1,
  // admitted only in set A, in nearly every cycle to pin each swap edge.
  task automatic swap_forwarding(int lane);
    int result;
    int straddles;
    int other;
    other = 1 - lane;
    straddles = 0;
    for (int j = 0; j < 4; j++)
      pattern_queues[j] = 8 * (3 * j + 5) + 6;
    for (int set = 0; set < 2; set++) begin
      set_limit(set, 5, 1000000);
      set_limit(set, 6, 1000000);
      set_limit(set, 7, 0);
    end
    set_limit(0, 1, 1000000);
    set_limit(1, 1, 0);
    class_list[other].delete();
    class_list[other].push_back(1);
    shape(other, 1, 127, 1 << 21, 3);
    shape(lane, 1, 127, 1 << 21, 0);
    stage(1, 0, 0, 1);

    pools_after_migration = 0;
    for (int m = 0; m < 10 && straddles < 2; m++) begin
      int old_pool;
      old_pool = model.pool_of[model.active][6];
      stage(6, 0, 0, old_pool == 5 ? 6 : 5);
      pattern_starts.delete();
      pattern_base = core_edge;
      traffic(lane == 0 ? MODE_PATTERN : MODE_CLASSES, lane == 0 ? MODE_CLASSES : MODE_PATTERN);
      migrate(result);
      expect_result(result, RESULT_SWAP, $sformatf("swap with S4 and retire forwarding, lane %0d", lane));
      foreach (pattern_starts[i])
        if (pattern_starts[i] < model.swap_lo && model.swap_hi <= pattern_starts[i] + 3 &&
            (old_pool == 5 || old_pool == 6))
          straddles++;
    end
    pools_after_migration = 1;
    $display("lane %0d: %0d swaps between the first and second charge of a triple", lane, straddles);
    if (straddles == 0)
      fail($sformatf("lane %0d: no swap fell between charges one and four cycles apart", lane));
    quiesce();
    check_pools(1);
  endtask

  task automatic test_swap();
    int result;
    int big = 1000000;
    stage(0, 0, 0, 0);
    stage(1, 0, 0, 2);
    for (int k = 2; k < CLASSES; k++)
      stage(k, 20, 1, 4 + k);
    for (int p = 4; p < pools; p++) begin
      set_limit(0, p, 30000);
      set_limit(1, p, 30000);
    end
    set_limit(1, 0, 0);
    set_limit(1, 1, big);
    set_limit(1, 2, 0);
    set_limit(0, 0, big);
    set_limit(0, 1, 0);
    set_limit(0, 2, 0);
    set_limit(0, 3, big);
    migrate(result);
    expect_result(result, RESULT_SWAP, "profile for the swap runs");

    // set B to set A
    stage(0, 0, 0, 1);
    stage(1, 0, 0, 3);
    swap_under_load("swap from B to A");

    // set A to set B, with class 1 admitted before the swap and dropped after it
    set_limit(1, 1, big);
    set_limit(1, 3, 0);
    stage(0, 0, 0, 2);
    stage(1, 0, 0, 0);
    swap_under_load("swap from A to B");
    check_register(ADDR_ERRORS);

    for (int lane = 0; lane < 2; lane++)
      swap_forwarding(lane);
    check_register(ADDR_ERRORS);
  endtask

  // LIMITS
  task automatic fill_queues(int q0, int q1, int target);
    hot_queue[0] = q0;
    hot_queue[1] = q1;
    shape(0, 127, 127, 1 << 21, 0);
    shape(1, 127, 127, 1 << 21, 0);
    traffic(MODE_HOT, MODE_HOT);
    while (model.occupancy[q0] < target || model.occupancy[256 + q1] < target)
      @(posedge clk_core);
    quiesce();
  endtask

  task automatic test_limits();
    int result;
    int full = OCC_RANGE - 1;
    int width_before;
    stage(0, OCC_RANGE - 300, 0, 0);
    stage(1, 0, 15, 1);
    stage(2, 0, 0, 2);
    stage(3, full, 0, 3);
    stage(4, 0, 3, 4);
    stage(5, 100, 3, 5);
    stage(6, 0, 0, 6);
    stage(7, 100, 7, 7);
    set_limit(1, 0, full);
    set_limit(1, 1, full);
    set_limit(1, 2, 1 << 17);
    set_limit(1, 3, 0);
    set_limit(1, 4, 6000);
    set_limit(1, 5, 6000);
    set_limit(1, 6, full);
    set_limit(1, 7, 3000);
    migrate(result);
    expect_result(result, RESULT_SWAP, "profile for the width runs");

    // occupancy to full scale: queue 8 above a minimum near 2^20, queue 11 under a minimum of 2^20 - 1
    fill_queues(8, 11, OCC_RANGE - 600);
    width_before = model.width_drops;
    for (int i = 0; i < 200; i++) begin
      script[0].push_back(charge(8, random.range(1, 127)));
      script[1].push_back(charge(11, random.range(1, 127)));
    end
    wait (script[0].size() == 0 && script[1].size() == 0);
    quiesce();
    @(posedge clk_core);
    if (model.occupancy[8] < full)
      script[0].push_back(charge(8, full - model.occupancy[8]));
    if (model.occupancy[256 + 11] < full)
      script[1].push_back(charge(11, full - model.occupancy[256 + 11]));
    script[0].push_back(charge(8, 1));
    script[1].push_back(charge(11, 1));
    quiesce();
    if (model.occupancy[8] < OCC_RANGE - 300 || model.occupancy[256 + 11] != full)
      fail($sformatf("occupancies %0d and %0d did not reach full scale", model.occupancy[8], model.occupancy[267]));
    if (model.width_drops == width_before)
      fail("no charge was dropped by the occupancy width alone");
    check_pools(1);

    // shift 15, free space shifted past 20 bits, shift 0 at the largest limit
    for (int i = 0; i < 120; i++) begin
      script[0].push_back(charge(1 + 8 * random.range(0, 3), random.range(20, 127)));
      script[1].push_back(charge(random.chance(50) ? 2 + 8 * random.range(0, 3) : 6 + 8 * random.range(0, 3),
                                 random.range(60, 127)));
    end
    wait (script[0].size() == 0 && script[1].size() == 0);
    quiesce();
    check_pools(1);

    // refund from full scale
    drain_everything();
    check_pools(0);

    // overshoot without minimums: pool 4, shift 3, so each charge may take at most the free space
    model.clear_overshoot();
    class_list[0].delete();
    class_list[1].delete();
    class_list[0].push_back(4);
    class_list[1].push_back(4);
    shape(0, 90, 127, 127, 8);
    shape(1, 90, 127, 127, 8);
    traffic(MODE_CLASSES, MODE_CLASSES);
    wait_core(2500);
    quiesce();
    $display("pool 4: worst overshoot %0d cells over the limit, %0d over the free space seen, bound %0d",
             model.worst_overshoot[4], model.worst_shared_overshoot[4], OVERSHOOT_CELLS);
    if (model.worst_overshoot[4] > OVERSHOOT_CELLS || model.worst_shared_overshoot[4] > OVERSHOOT_CELLS)
      fail($sformatf("pool 4 without minimums exceeded its limit by %0d cells", model.worst_overshoot[4]));
    if (model.worst_overshoot[4] <= 0)
      fail("pool 4 never exceeded its limit, so the free-space age was not exercised");
    check_pools(1);

    // overshoot with minimums: pool 5, minimum 100, shift 3. A few queues fill the
    // shared part first, then many others take their minimums regardless of free space.
    model.clear_overshoot();
    for (int lane = 0; lane < 2; lane++) begin
      queue_list[lane].delete();
      for (int port = 0; port < 8; port++)
        queue_list[lane].push_back(8 * (port + 8 * lane) + 5);
      shape(lane, 90, 127, 1 << 21, 0);
    end
    traffic(MODE_LIST, MODE_LIST);
    wait_core(800);
    class_list[1].delete();
    class_list[1].push_back(5);
    shape(1, 10, 30, 100, 5);
    traffic(MODE_LIST, MODE_CLASSES);
    wait_core(1200);
    quiesce();
    $display("pool 5: worst overshoot %0d cells over the limit, %0d above the minimums over the free space seen",
             model.worst_overshoot[5], model.worst_shared_overshoot[5]);
    if (model.worst_shared_overshoot[5] > OVERSHOOT_CELLS)
      fail($sformatf("pool 5 took %0d cells above its minimums beyond the free space seen",
                     model.worst_shared_overshoot[5]));
    if (model.worst_shared_overshoot[5] <= 0)
      fail("pool 5 never took more than the free space seen, so the free-space age was not exercised");
    if (model.worst_overshoot[5] <= OVERSHOOT_CELLS)
      fail("pool 5 never exceeded its limit by more than the shared bound, so the minimums were not exercised");
    check_pools(1);
    check_register(ADDR_ERRORS);
  endtask

  // STARVATION
  localparam int STARVED_OPEN_CYCLES = 3500;    // past the reset TIMEOUT of 2048

  task automatic test_starve();
    int result;
    logic [31:0] value;
    int rotation[2][7];
    for (int set = 0; set < 2; set++)
      limits_all(set, 200000);
    stage_mixed(1, 3, 9);
    migrate(result);
    expect_result(result, RESULT_SWAP, "profile for the starvation runs");

    // every event on one class: both banks still take traffic
    class_list[0].delete();
    class_list[1].delete();
    class_list[0].push_back(3);
    class_list[1].push_back(6);
    shape(0, 1, 127, 300, 25);
    shape(1, 1, 127, 300, 25);
    stage_mixed(4, 1, 0);
    traffic(MODE_CLASSES, MODE_CLASSES);
    migrate(result);
    expect_result(result, RESULT_SWAP, "one class at full rate");

    // seven queues in rotation, each one every seventh cycle, over both banks. At
    // full rate every change to a copied queue takes a log entry, so the pools are
    // kept small and the charges are mostly dropped: the run is about the scan
    // meeting queues in flight, not about the log.
    rotation[0] = '{3, 8, 17, 34, 50, 77, 120};
    rotation[1] = '{5, 12, 22, 41, 66, 90, 201};
    for (int lane = 0; lane < 2; lane++) begin
      queue_list[lane].delete();
      for (int i = 0; i < 7; i++)
        queue_list[lane].push_back(rotation[lane][i]);
      shape(lane, 1, 127, 1 << 21, 0);
    end
    for (int k = 0; k < CLASSES; k++)
      set_limit(model.active, (4 + k) % pools, 1500);
    for (int alignment = 0; alignment < 3; alignment++) begin
      stage_mixed(6 + alignment, 5, 3);
      while (core_edge % 7 != 2 * alignment)
        @(posedge clk_core);
      traffic(MODE_ROTATE, MODE_ROTATE);
      migrate(result);
      expect_result(result, RESULT_SWAP, $sformatf("seven queues in rotation, alignment %0d", alignment));
    end

    for (int k = 0; k < CLASSES; k++)
      set_limit(model.active, (4 + k) % pools, 200000);
    shape(0, 1, 127, 300, 25);
    shape(1, 1, 127, 300, 25);

    // one queue at full rate starves one bank and ends by timeout
    hot_queue[0] = 9;
    stage_mixed(3, 1, 2);
    traffic(MODE_HOT, MODE_OFF);
    migrate(result);
    expect_result(result, RESULT_TIMEOUT, "one queue at full rate");
    if (last_cycles != model.timeout)
      fail($sformatf("timeout after MIG_CYCLES %0d, TIMEOUT %0d", last_cycles, model.timeout));

    // The same at TIMEOUT 0 stays in copy well past the reset TIMEOUT, until
    // software aborts it.
    reg_write(ADDR_TIMEOUT, 0);
    migrate_start();
    while (core_edge < model.start_last + STARVED_OPEN_CYCLES)
      @(posedge clk_core);
    reg_read(ADDR_STATUS, value);
    if (value[2:0] != 2 || !value[8] || !mig_busy)
      fail($sformatf("STATUS 0x%08h, mig_busy %0d, %0d cycles into a starved copy at TIMEOUT 0", value, mig_busy,
                     STARVED_OPEN_CYCLES));
    reg_write(ADDR_CONTROL, 2);
    migrate_wait(result);
    expect_result(result, RESULT_SOFTWARE, "one queue at full rate, TIMEOUT 0");
    if (last_cycles < STARVED_OPEN_CYCLES)
      fail($sformatf("starved migration at TIMEOUT 0 ended after MIG_CYCLES %0d", last_cycles));

    // the same with the other lane at full load: its log fills during the copy
    reg_write(ADDR_TIMEOUT, 30000);
    traffic(MODE_HOT, MODE_UNIFORM);
    migrate(result);
    expect_result(result, RESULT_OVERFLOW, "log overflow");
    if (last_log_high[1] != 256)
      fail($sformatf("log overflow with LOG_HIGH lane 1 at %0d", last_log_high[1]));
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    quiesce();
    check_pools(1);
    check_register(ADDR_ERRORS);

    // Exactly 256 changes on lane 1, one a cycle, while the hot queue on lane 0
    // holds the copy open. An overflow needs a 257th append, so the migration
    // must end by timeout.
    reg_write(ADDR_TIMEOUT, 1200);
    traffic(MODE_HOT, MODE_OFF);
    migrate_start();
    while (core_edge < model.start_last + 300)
      @(posedge clk_core);
    for (int i = 0; i < 256; i++)
      script[1].push_back(charge((37 * i) & 255, 1));
    wait (script[1].size() == 0);
    migrate_wait(result);
    expect_result(result, RESULT_TIMEOUT, "256 changes on lane 1 during a starved copy");
    if (last_cycles != 1200)
      fail($sformatf("timeout after MIG_CYCLES %0d, TIMEOUT 1200", last_cycles));
    if (model.changed[1] != 256)
      fail($sformatf("bench: lane 1 made %0d changes, not 256", model.changed[1]));
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    quiesce();
    check_pools(1);

    steady_rounds();
  endtask

  // STEADY FLOW
  // Events that never take one bank at every edge must let the copy end,
  // however they meet its reads. From both resets, every class is staged in
  // its own pool with minimum 0xFFFFF, so every charge is admitted, and each
  // queue alternates a charge and a refund of 2 cells, so every event changes
  // its occupancy. The start edge S is predicted from the time of the
  // request, and the pattern runs from S - 20 at a chosen phase.
  localparam int STEADY_QUEUE = 42;                       // class 2, bank 1
  localparam int STEADY_ROTATION[5] = '{42, 58, 74, 50, 66};   // q, two more in bank 1, two in bank 0
  localparam int STEADY_LEAD = 20;
  localparam int STEADY_LONGEST = 275;     // three events to one queue every six or seven cycles

  task automatic steady_setup();
    int result;
    quiesce();
    fork
      cfg_reset(CFG_RESET_MIN);
      begin
        wait (!rst_cfg_n);
        core_reset(CORE_RESET_MIN);
      end
    join
    watch_busy = 0;
    wait_walk();
    for (int q = 0; q < 256; q++)
      steady_level[q] = 0;
    for (int k = 0; k < CLASSES; k++)
      stage(k, 20'hfffff, 0, k);
    for (int set = 0; set < 2; set++)
      limits_all(set, 20'hfffff);
    migrate(result);
    expect_result(result, RESULT_SWAP, "steady flow: profile installed");
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
  endtask

  // Edge k is the first core edge after clk_cfg edge c + 1, 10 ns after edge
  // c. The simulator rounds the half period to whole ps, so the core edges
  // are counted from the last one at the period measured between two.
  longint core_edge_ps = 0;
  longint core_period_ps = 0;

  longint cfg_edge_ps = 0;

  always @(posedge clk_core) begin
    core_period_ps = now_ps() - core_edge_ps;
    core_edge_ps = now_ps();
  end

  always @(posedge clk_cfg)
    cfg_edge_ps = now_ps();

  function automatic int predicted_start(longint request_ps);
    longint after_ps;
    after_ps = request_ps + 5000 + 10000;
    return core_edge + int'((after_ps - core_edge_ps) / core_period_ps) + 1 + 4;
  endfunction

  task automatic steady_case(string name, int period, int phase);
    int result;
    int predicted;
    int last;
    longint request_ps;
    logic [31:0] value;
    bit completed;

    // the request rises at the falling clk_cfg edge after next
    quiesce();
    status_before = {mig_busy, mig_done, mig_abort};
    @(posedge clk_cfg);
    request_ps = now_ps() + 15000;
    predicted = predicted_start(request_ps);
    steady_period = period;
    steady_base = predicted - phase;
    steady_from = predicted - STEADY_LEAD;
    lane_mode[0] = MODE_STEADY;
    @(posedge clk_cfg);
    busy_rise_edge = -1;
    busy_fall_edge = -1;
    watch_busy = 1;
    watch_reset = 0;
    mig_first = core_edge;
    write_begin(ADDR_CONTROL, 1, core_edge);
    launch(1, ADDR_CONTROL, 1, 1);
    collect(value, completed);
    write_end(ADDR_CONTROL, 1, access_ack_edge);
    if (!completed || !start_taken)
      fail($sformatf("steady flow %s: start not taken", name));
    if (start_edge != predicted)
      fail($sformatf("bench: start edge %0d, predicted %0d", start_edge, predicted));

    migrate_wait(result);
    lane_mode[0] = MODE_OFF;
    last = model.last_read();
    $display("steady flow %s, phase %0d: last read at S + %0d, swap at S + %0d at the earliest, %0d changes logged",
             name, phase, last == NEVER ? -1 : last - model.order_start, last == NEVER ? -1 : last + 4 - model.order_start,
             model.logged(0, model.order_start + last_cycles));
    $display("FIGURE steady_%s_phase%0d_cycles %0d", name, phase, last_cycles);
    expect_result(result, RESULT_SWAP, $sformatf("steady flow %s, phase %0d", name, phase));
    if (period != 5 && (last_cycles < IDLE_SWAP_CYCLES || last_cycles > STEADY_LONGEST))
      fail($sformatf("steady flow %s, phase %0d: MIG_CYCLES %0d outside %0d to %0d", name, phase, last_cycles,
                     IDLE_SWAP_CYCLES, STEADY_LONGEST));

    quiesce();
    foreach (steady_queues[i])
      for (int field = FIELD_USED; field <= FIELD_RESERVED; field++)
        check_register(pool_address(model.active, model.pool_of[model.active][steady_queues[i] & 7], field));
  endtask

  task automatic steady_rounds();
    pools_after_migration = 0;
    for (int family = 0; family < 3; family++) begin
      int period;
      string name;
      steady_setup();
      period = family == 0 ? 7 : family == 1 ? 6 : 5;
      name = family == 0 ? "seven" : family == 1 ? "six" : "rotation";
      steady_queues.delete();
      if (family < 2)
        steady_queues.push_back(STEADY_QUEUE);
      else
        foreach (STEADY_ROTATION[i])
          steady_queues.push_back(STEADY_ROTATION[i]);
      for (int phase = 0; phase < period; phase++)
        steady_case(name, period, phase);
    end
    pools_after_migration = 1;
    quiesce();
    check_pools(1);
  endtask

  // DRAIN
  // A start must wait for the drain, so a migration taken after a swap at edge
  // E starts no earlier than E + DRAIN_CYCLES, counting back from its own swap
  // by MIG_CYCLES. One edge is left for where MIG_CYCLES counts from.
  //
  // To aim a second start at the drain, the swap is made to follow a chosen
  // edge. Lane 0 charges queue 34 in every cycle, so the copy of its bank
  // waits while the charges run, then turns to class 3 queues in the other
  // bank, which only the new set admits. The copy of the first bank then
  // ends a fixed number of cycles after the turn, the swap follows, and the
  // verdicts pin it. The first two rounds measure the cycles
  // from a start request to the start and from the turn to the swap; only the
  // second counts, because in the first an older minimum can still admit
  // class 3 and delay the swap. Later rounds place the turn so that the second
  // start arrives a few cycles into the drain.
  localparam int DRAIN_HOT_QUEUE = 34;
  localparam int DRAIN_PIN_QUEUES[4] = '{3, 19, 35, 51};
  localparam int DRAIN_BOTH_BANKS[4] = '{3, 11, 19, 27};

  task automatic drain_rounds();
    int result;
    int latency;
    int settle;
    int aimed;
    int accepted;
    int in_drain;
    latency = -1;
    in_drain = 0;
    settle = -1;
    aimed = 0;
    accepted = 0;
    pools_after_migration = 0;
    shape(0, 1, 127, 1 << 21, 0);
    for (int round = 0; round < 9; round++) begin
      int request;
      int second_request;
      int lead;
      int turn;
      int swap_lo;
      int swap_hi;
      logic [31:0] value;
      bit completed;
      bit second;
      bit taken_now;

      // class 2 is never admitted, class 3 only by the new set
      quiesce();
      for (int set = 0; set < 2; set++)
        set_limit(set, 2, 0);
      set_limit(model.active, 3, 0);
      set_limit(1 - model.active, 3, 100000);
      stage(2, 0, 0, 2);
      stage(3, 0, 0, 3);
      queue_list[0].delete();
      queue_list[0].push_back(DRAIN_HOT_QUEUE);
      traffic(MODE_ROTATE, MODE_OFF);
      migrate_start();
      request = access_request_edge;
      while (core_edge < model.start_last + 450)
        @(posedge clk_core);

      // Second start, raised far enough ahead for the turn that places the
      // swap before it.
      second = round >= 2;
      lead = 4;
      if (second)
        lead += int'($ceil(real'(settle - latency + 20) * core_period_ns / 10.0));
      @(negedge clk_cfg);
      second_request = edge_at($realtime + 10.0 * lead);
      turn = second_request;
      if (second) begin
        turn = second_request + latency - settle - (4 + round % 3);
        fork
          begin
            repeat (lead - 1)
              @(negedge clk_cfg);
            @(posedge clk_cfg);
            launch(1, ADDR_CONTROL, 1, 1);
          end
        join_none
      end
      while (core_edge < turn - 1)
        @(posedge clk_core);
      queue_list[0].delete();
      foreach (DRAIN_PIN_QUEUES[i])
        queue_list[0].push_back(DRAIN_PIN_QUEUES[i]);
      lane_mode[0] = MODE_LIST;
      if (second) begin
        wait (access_phase == ACCESS_WAIT_ACK);
        if (access_request_edge != second_request)
          $display("drain: second start requested at edge %0d, planned for %0d", access_request_edge, second_request);
        second_request = access_request_edge;
      end

      // the lane rests once the verdicts have shown the swap
      while (model.swap_edge.hi == NEVER && core_edge < turn + 3000)
        @(posedge clk_core);
      lane_mode[0] = MODE_OFF;
      swap_lo = model.swap_edge.lo;
      swap_hi = model.swap_edge.hi;

      // a second start that reached the core after the drain runs on
      taken_now = 0;
      if (second) begin
        collect(value, completed);
        if (!completed)
          fail("start aimed at the drain did not complete");
        wait (core_edge >= swap_hi + DRAIN_CYCLES + 12);
        reg_read(ADDR_STATUS, value);
        aimed++;
        taken_now = value[2:0] != 0 || value[8];
        $display("drain: second start at edge %0d, %0d to %0d edges after the swap, %0s", start_edge,
                 start_edge - swap_hi, start_edge - swap_lo, choose(taken_now, "taken", "ignored"));
        if (start_edge > swap_lo && start_edge - swap_hi < DRAIN_CYCLES)
          in_drain++;
      end
      if (taken_now) begin
        // MIG_CYCLES of the first migration is gone, so the second is
        // followed to its own swap, and MIG_CYCLES then gives its start.
        accepted++;
        watch_busy = 0;
        busy_rise_edge = -1;
        busy_fall_edge = -1;
        status_zero_allowed = 0;
        void'(model.migration_end(RESULT_SWAP, core_edge, -1));
        if (!model.start_request(second_request))
          fail("bench: second start while the model is not idle");
        model.start_acked(access_ack_edge);

        // The model counts changes from now, so the events since the request
        // are added to keep LOG_HIGH bounded from above.
        model.changed[0] += taken[core_edge] - taken[second_request];
        status_before = {mig_busy, mig_done, mig_abort};
        mig_first = second_request;
        queue_list[0].delete();
        foreach (DRAIN_BOTH_BANKS[i])
          queue_list[0].push_back(DRAIN_BOTH_BANKS[i]);
        lane_mode[0] = MODE_LIST;
      end
      migrate_wait(result);
      expect_result(result, RESULT_SWAP, "swap after the turn");

      if (!second && model.swap_lo == model.swap_hi) begin
        latency = model.swap_lo - last_cycles - request;
        settle = model.swap_lo - turn;
        $display("drain: start %0d cycles after its request, swap %0d cycles after the turn", latency, settle);
      end
      if (taken_now) begin
        $display("drain: second start taken %0d to %0d cycles after the swap at %0d to %0d",
                 model.swap_lo - last_cycles - swap_hi, model.swap_hi - last_cycles - swap_lo, swap_lo, swap_hi);
        if (model.swap_hi - last_cycles < swap_lo + DRAIN_CYCLES - 1)
          fail($sformatf("a start was taken %0d cycles after the swap, inside the drain of %0d cycles",
                         model.swap_hi - last_cycles - swap_lo, DRAIN_CYCLES));
      end
    end
    pools_after_migration = 1;
    $display("drain: %0d starts aimed at the drain, %0d of them inside it, %0d taken", aimed, in_drain, accepted);
    if (latency < 0)
      fail("drain: the swap was not pinned, so no start could be aimed");
    else if (in_drain == 0)
      fail("drain: no start reached the core inside the drain");
    quiesce();
    check_pools(1);
  endtask

  // SHADOW TOTALS DURING A COPY
  // Every queue holds at least one cell and every class is staged with
  // minimum 1 in pool 1, so RESERVED of pool 1 in the shadow set counts the
  // records copied. Without events each lane's copy adds at most one record
  // a cycle and must be done 272 cycles after the start, so at cycle a after
  // the start each lane has added between a - 16 and a records.
  task automatic shadow_count_migration();
    int result;
    int shadow;
    int previous;
    int reads;
    logic [31:0] value;
    for (int k = 0; k < CLASSES; k++)
      stage(k, 1, 0, 1);
    for (int q = 0; q < QUEUES; q++)
      if (model.occupancy[q] == 0)
        fail($sformatf("bench: queue %0d is empty before the copy that counts records", q));
    shadow = 1 - model.active;
    previous = 0;
    reads = 0;
    migrate_start();
    while (core_edge < model.start_first + IDLE_MIGRATION_CYCLES + 40) begin
      int low;
      int high;
      reg_read(pool_address(shadow, 1, FIELD_RESERVED), value);
      reads++;
      high = 2 * (access_ack_edge - model.start_first);
      low = 2 * (access_request_edge - model.start_last - (IDLE_MIGRATION_CYCLES - 256));
      if (high > 2 * 256)
        high = 2 * 256;
      if (low < 0)
        low = 0;
      if (low > 2 * 256)
        low = 2 * 256;
      $display("shadow RESERVED of pool 1 reads %0d, %0d to %0d edges after the start, bounds %0d to %0d", value,
               access_request_edge - model.start_last, access_ack_edge - model.start_first, low, high);
      if (int'(value) < low || int'(value) > high || int'(value) < previous)
        fail($sformatf("shadow RESERVED of pool 1 reads %0d during a copy without events, bounds %0d to %0d, last read %0d",
                       value, low, high, previous));
      previous = int'(value);
    end
    migrate_wait(result);
    expect_result(result, RESULT_SWAP, "migration of filled queues with the shadow totals read");
    if (reads < 3)
      fail($sformatf("bench: only %0d reads of the shadow totals during the copy", reads));
  endtask

  // SHADOW TOTALS AT KNOWN EDGES
  // Without events the copy reads one record at every edge in the stated
  // order. The queues hold occupancies that differ by row and bank, and the
  // profile puts the classes in pools of their own or in pairs, with minimums
  // that split each occupancy between RESERVED and USED. A shadow total read
  // at a known edge then shows which records have been copied.
  task automatic shadow_order_rounds();
    int result;
    limits_all(model.active, 1 << 19);
    fill_by_row(89, 47);
    pools_after_migration = 0;

    // each class in a pool of its own
    for (int k = 0; k < CLASSES; k++)
      stage(k, 20 + 9 * k, 0, k % pools);
    quiesce();
    migrate_start();
    read_shadow(1 % pools, FIELD_RESERVED, 80);
    read_shadow(2 % pools, FIELD_USED, 165);
    read_shadow(5 % pools, FIELD_RESERVED, 250);
    migrate_wait(result);
    expect_result(result, RESULT_SWAP, "copy without events, shadow totals read");

    // classes in pairs, read at other edges
    for (int k = 0; k < CLASSES; k++)
      stage(k, 60, 0, (4 + k / 2) % pools);
    quiesce();
    migrate_start();
    read_shadow(4 % pools, FIELD_USED, 115);
    read_shadow(6 % pools, FIELD_RESERVED, 200);
    migrate_wait(result);
    expect_result(result, RESULT_SWAP, "copy without events, shadow totals of class pairs read");

    // the length without events, one cycle either side
    reg_write(ADDR_TIMEOUT, IDLE_SWAP_CYCLES - 1);
    migrate(result);
    expect_result(result, RESULT_TIMEOUT, "migration without events, TIMEOUT one below its length");
    if (last_cycles != IDLE_SWAP_CYCLES - 1)
      fail($sformatf("MIG_CYCLES %0d after a timeout of %0d", last_cycles, IDLE_SWAP_CYCLES - 1));
    reg_write(ADDR_TIMEOUT, IDLE_SWAP_CYCLES + 1);
    migrate(result);
    expect_result(result, RESULT_SWAP, "migration without events, TIMEOUT one above its length");
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    pools_after_migration = 1;
    check_pools(0);
  endtask

  // REGISTERS
  localparam logic [15:0] UNUSED_ADDRESSES[8] = '{16'h0007, 16'h000f, 16'h0018, 16'h00ff, 16'h0200, 16'h1000,
                                                   16'h8001, 16'hffff};

  task automatic test_registers();
    int result;
    logic [31:0] value;
    logic [15:0] unused[$];

    // reset values
    check_register(ADDR_ID);
    check_register(ADDR_TIMEOUT);
    check_register(ADDR_ERRORS);
    check_register(ADDR_MIG_CYCLES);
    reg_read(ADDR_LOG_HIGH, value);
    if (value != 0)
      fail($sformatf("LOG_HIGH reads 0x%08h after reset", value));
    reg_read(ADDR_CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL reads 0x%08h", value));
    for (int k = 0; k < CLASSES; k++)
      check_register(ADDR_STAGING + 16'(k));
    for (int set = 0; set < 2; set++)
      for (int p = 0; p < pools; p++)
        for (int field = 0; field < 4; field++)
          check_register(pool_address(set, p, field));

    // unused addresses read 0 and ignore writes
    for (int i = 0; i < 8; i++)
      unused.push_back(UNUSED_ADDRESSES[i]);
    if (pools < 32) begin
      unused.push_back(pool_address(0, pools, FIELD_LIMIT));
      unused.push_back(pool_address(1, 31, FIELD_FREE));
    end
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hffff_ffff);
      reg_read(unused[i], value);
      if (value != 0)
        fail($sformatf("unused address 0x%04h reads 0x%08h", unused[i], value));
    end

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_write(ADDR_LOG_HIGH, 32'hffff_ffff);
    reg_write(ADDR_MIG_CYCLES, 32'hffff_ffff);
    reg_write(pool_address(0, 2, FIELD_USED), 32'h0000_0fff);
    reg_write(pool_address(1, 3, FIELD_RESERVED), 32'h0000_0fff);
    reg_write(pool_address(0, 4, FIELD_FREE), 32'h0000_0fff);
    check_register(ADDR_ID);
    check_idle_status();
    check_register(ADDR_MIG_CYCLES);
    check_register(pool_address(0, 2, FIELD_USED));
    check_register(pool_address(1, 3, FIELD_RESERVED));
    check_register(pool_address(0, 4, FIELD_FREE));

    // field widths
    reg_write(ADDR_TIMEOUT, 32'hdead_1234);
    check_register(ADDR_TIMEOUT);
    reg_write(pool_address(0, 3, FIELD_LIMIT), 32'hffff_ffff);
    check_register(pool_address(0, 3, FIELD_LIMIT));
    wait_core(8);
    check_register(pool_address(0, 3, FIELD_FREE));
    reg_write(ADDR_STAGING + 2, 32'he5f1_2345);
    check_register(ADDR_STAGING + 2);

    // refused staging writes set ERRORS bit 2, which writing 1 clears
    reg_write(ADDR_STAGING + 3, (pools << 24) | 32'h0030_0100);
    reg_write(ADDR_STAGING + 4, 32'h1f00_0000);
    check_register(ADDR_STAGING + 3);
    check_register(ADDR_STAGING + 4);
    check_register(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 0);
    check_register(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 4);
    check_register(ADDR_ERRORS);

    // refund underflow, one bit for each lane
    set_limit(0, 0, 5000);
    script[0].push_back(charge(12, 20));
    script[0].push_back(give_back(12, 25));
    wait_core(10);
    script[1].push_back(give_back(40, 1));
    quiesce();
    check_register(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 1);
    check_register(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 2);
    check_register(ADDR_ERRORS);

    // abort while idle is ignored
    reg_write(ADDR_CONTROL, 2);
    wait_cfg(20);
    if (mig_busy || mig_done || mig_abort)
      fail("abort while idle started something");
    check_idle_status();

    // migration without traffic logs nothing. TIMEOUT is set on both sides of
    // its length: a copy that reads one record a cycle cannot swap within 127
    // cycles, and a migration that swaps within 272 cycles is not cut short by
    // a TIMEOUT of 273.
    for (int k = 0; k < CLASSES; k++)
      stage(k, 0, k, (k + 1) % pools);
    limits_all(1, 100000);
    reg_write(ADDR_TIMEOUT, 127);
    migrate(result);
    expect_result(result, RESULT_TIMEOUT, "migration without traffic, TIMEOUT 127");
    if (last_cycles != 127)
      fail($sformatf("MIG_CYCLES %0d after a timeout of 127", last_cycles));
    reg_write(ADDR_TIMEOUT, IDLE_MIGRATION_CYCLES + 1);
    migrate(result);
    expect_result(result, RESULT_SWAP, "migration without traffic");
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    if (last_log_high[0] != 0 || last_log_high[1] != 0)
      fail($sformatf("LOG_HIGH %0d and %0d after a migration without traffic", last_log_high[0], last_log_high[1]));
    if (last_cycles < 128)
      fail($sformatf("migration without traffic took %0d cycles", last_cycles));
    if (idle_migrations == 0)
      fail("no migration without events was seen");
    check_idle_status();
    check_register(ADDR_MIG_CYCLES);

    // refunds to empty queues and dropped charges (minimum 0, limit 0) change no
    // queue, so they log nothing
    for (int p = 0; p < pools; p++)
      set_limit(model.active, p, 0);
    for (int k = 0; k < CLASSES; k++)
      stage(k, 0, 0, k);
    shape(0, 1, 127, 1 << 21, 0);
    shape(1, 1, 127, 1 << 21, 100);
    for (int lane = 0; lane < 2; lane++) begin
      int all[$];
      for (int q = 0; q < 256; q++)
        if (model.occupancy[256 * lane + q] > 0)
          all.push_back(q);
      drain_queues(lane, all);
    end
    traffic(MODE_UNIFORM, MODE_UNIFORM);
    migrate(result);
    expect_result(result, RESULT_SWAP, "migration with refunds to empty queues");
    if (last_log_high[0] != 0 || last_log_high[1] != 0)
      fail($sformatf("LOG_HIGH %0d and %0d after a migration in which no queue changed", last_log_high[0],
                     last_log_high[1]));
    quiesce();
    reg_write(ADDR_ERRORS, 3);

    // while busy: staging refused, a second start ignored, a new TIMEOUT waits for the next start
    hot_queue[0] = 24;
    shape(0, 1, 127, 200, 30);
    reg_write(ADDR_TIMEOUT, 3000);
    traffic(MODE_HOT, MODE_OFF);
    migrate_start();
    wait_cfg(10);
    reg_read(ADDR_STATUS, value);
    if (value[2:0] != 2 || !value[8])
      fail($sformatf("STATUS 0x%08h during a starved copy", value));
    stage(5, 1, 1, 1);
    check_register(ADDR_STAGING + 5);
    check_register(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 4);
    reg_write(ADDR_CONTROL, 1);
    reg_write(ADDR_TIMEOUT, 500);
    migrate_wait(result);
    expect_result(result, RESULT_TIMEOUT, "starved migration");
    if (last_cycles != 3000)
      fail($sformatf("MIG_CYCLES %0d after a timeout of 3000 written before the start", last_cycles));

    // software abort during the copy, then both bits together
    for (int both = 0; both < 2; both++) begin
      migrate_start();
      wait_cfg(5);
      reg_write(ADDR_CONTROL, both ? 3 : 2);
      migrate_wait(result);
      expect_result(result, RESULT_SOFTWARE, choose(both, "abort with start and abort bits", "software abort"));
      if (last_cycles >= model.timeout)
        fail($sformatf("software abort after MIG_CYCLES %0d", last_cycles));
      check_idle_status();
    end

    // TIMEOUT 0 to a swap
    quiesce();
    reg_write(ADDR_TIMEOUT, 0);
    migrate(result);
    expect_result(result, RESULT_SWAP, "migration without events, TIMEOUT 0");
    if (last_cycles != IDLE_SWAP_CYCLES)
      fail($sformatf("MIG_CYCLES %0d for a migration without events at TIMEOUT 0, expected %0d", last_cycles,
                     IDLE_SWAP_CYCLES));

    // TIMEOUT 0 to a software abort
    traffic(MODE_HOT, MODE_OFF);
    migrate_start();
    while (core_edge < model.start_last + 600)
      @(posedge clk_core);
    reg_write(ADDR_CONTROL, 2);
    migrate_wait(result);
    expect_result(result, RESULT_SOFTWARE, "starved migration at TIMEOUT 0, software abort");
    if (last_cycles < 600)
      fail($sformatf("starved migration at TIMEOUT 0 ended after MIG_CYCLES %0d", last_cycles));

    // TIMEOUT 1 still times out
    quiesce();
    reg_write(ADDR_TIMEOUT, 1);
    migrate(result);
    expect_result(result, RESULT_TIMEOUT, "TIMEOUT 1");
    if (last_cycles != 1)
      fail($sformatf("TIMEOUT 1 ended after MIG_CYCLES %0d", last_cycles));
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    check_idle_status();
    check_pools(1);

    // every record carried over: a distinct occupancy in each queue and a
    // migration without events. The new set has no free space and a minimum
    // of 130, so a charge to 130 cells is admitted and one to 131 dropped.
    // Then each queue is refunded by exactly what the model holds.
    limits_all(model.active, 1 << 19);
    for (int q = 0; q < 256; q++)
      for (int lane = 0; lane < 2; lane++)
        script[lane].push_back(charge(q, 1 + (37 * q + 53 * lane) % 127));
    quiesce();
    shadow_count_migration();
    for (int k = 0; k < CLASSES; k++)
      stage(k, 130, k % 4, (k + 3) % pools);
    limits_all(1 - model.active, 0);
    migrate(result);
    expect_result(result, RESULT_SWAP, "migration of filled queues without traffic");
    check_pools(1);
    @(posedge clk_core);
    for (int q = 0; q < 256; q++)
      for (int lane = 0; lane < 2; lane++) begin
        int room;
        room = 130 - model.occupancy[256 * lane + q];
        if (room + 1 <= 127)
          script[lane].push_back(charge(q, room + 1));
        if (room >= 1 && room <= 127)
          script[lane].push_back(charge(q, room));
      end
    drain_everything();
    check_pools(0);
    check_register(ADDR_ERRORS);

    drain_rounds();

    // every limit of both sets reads back with each bit at 1 and then at 0
    for (int pattern = 0; pattern < 2; pattern++)
      for (int set = 0; set < 2; set++)
        for (int p = 0; p < pools; p++) begin
          logic [19:0] value;
          value = 20'ha5a5a ^ 20'(p << 13) ^ 20'(set << 6);
          if (pattern == 1)
            value = ~value;
          set_limit(set, p, value);
          check_register(pool_address(set, p, FIELD_LIMIT));
        end
    wait_core(8);
    check_pools(1);

    shadow_order_rounds();
  endtask

  // RESET OF CLK_CFG
  // Outcome of a write cut by a reset: the old or the new value, and the new one
  // when its ack was seen before the reset.
  task automatic settle_timeout(int prior, int written, bit done, string what);
    logic [31:0] value;
    reg_read(ADDR_TIMEOUT, value);
    if (value != written && (done || value != prior))
      fail($sformatf("%s: TIMEOUT reads %0d after writing %0d over %0d%s", what, value, written, prior,
                     choose(done, " with the ack seen", "")));
    model.timeout = int'(value);
  endtask

  task automatic cfg_reset_with_read(logic [15:0] address, output logic [31:0] value);
    bit completed;
    fork
      cfg_reset(CFG_RESET_MIN);
      begin
        wait (!rst_cfg_n);
        launch(0, address, 0, 1);
      end
    join
    collect(value, completed);
    if (!completed)
      fail($sformatf("read of 0x%04h in the first cycle after a clk_cfg reset did not complete", address));
  endtask

  task automatic test_reset_cfg();
    int result;
    logic [31:0] value;
    bit completed;

    // sweep over a write and two reads, in traffic
    shape(0, 1, 127, 300, 20);
    shape(1, 1, 127, 300, 20);
    set_limit(0, 0, 30000);
    traffic(MODE_UNIFORM, MODE_UNIFORM);
    for (int operation = 0; operation < 3; operation++) begin
      int outcomes[2] = '{0, 0};
      for (int offset = 0; offset <= 10; offset++) begin
        int prior = model.timeout;
        int written = 1000 + 37 * offset + operation;
        @(posedge clk_cfg);
        if (operation == 0)
          launch(1, ADDR_TIMEOUT, written, 0);
        else
          launch(0, operation == 1 ? ADDR_ID : ADDR_TIMEOUT, 0, 0);
        wait (access_phase == ACCESS_WAIT_ACK);
        wait_cfg(offset);
        fork
          cfg_reset(CFG_RESET_MIN);
          begin
            wait (!rst_cfg_n);
            collect(value, completed);
            launch(0, ADDR_TIMEOUT, 0, 1);
          end
        join
        if (completed && operation == 1 && value != ID_BASE + pools)
          fail($sformatf("ID reads 0x%08h in a transfer cut by a clk_cfg reset", value));
        if (completed && operation == 2 && value != prior)
          fail($sformatf("TIMEOUT reads %0d in a transfer cut by a clk_cfg reset", value));
        begin
          logic [31:0] after;
          bit done;
          collect(after, done);
          if (!done)
            fail("read in the first cycle after a clk_cfg reset did not complete");
          if (operation == 0) begin
            if (after != written && (completed || after != prior))
              fail($sformatf("clk_cfg reset %0d cycles into a write: TIMEOUT reads %0d, written %0d over %0d",
                             offset, after, written, prior));
            model.timeout = int'(after);
          end else if (after != prior)
            fail($sformatf("clk_cfg reset during a read changed TIMEOUT from %0d to %0d", prior, after));
        end
        settle_timeout(model.timeout, model.timeout, 1, "read back after a clk_cfg reset");
        outcomes[completed]++;
      end
      $display("clk_cfg reset sweep over operation %0d: transfer cut %0d, complete before the reset %0d", operation,
               outcomes[0], outcomes[1]);
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail("the clk_cfg reset sweep did not reach both ends of the transfer");
    end

    // a request held through the reset never reaches the core
    begin
      int prior = model.timeout;
      fork
        cfg_reset(CFG_RESET_MIN + 2);
        begin
          wait (!rst_cfg_n);
          wait_cfg(3);
          hold_in_reset = 1;
          launch(1, ADDR_TIMEOUT, 777, 1);
        end
      join
      collect(value, completed);
      settle_timeout(prior, prior, 1, "request held through a clk_cfg reset");
    end

    // starved migrations, so the status toggle is seen at different phases; both
    // lanes run one hot queue each, so neither log can overflow
    hot_queue[0] = 19;
    hot_queue[1] = 44;
    shape(0, 1, 127, 200, 30);
    shape(1, 1, 127, 200, 30);
    for (int m = 0; m < 3; m++) begin
      reg_write(ADDR_TIMEOUT, 2500 + 300 * m);
      traffic(MODE_HOT, MODE_HOT);
      migrate_start();
      for (int r = 0; r < 2 + m; r++) begin
        wait_cfg(random.range(4, 30));
        cfg_reset_with_read(ADDR_STATUS, value);
        if (value[2:0] != 2 || !value[8])
          fail($sformatf("STATUS 0x%08h after a clk_cfg reset during a starved copy", value));
        wait (cfg_cycle >= cfg_release_cycle + STATUS_SETTLE);
        @(negedge clk_cfg);
        if ({mig_busy, mig_done, mig_abort} != 3'b100)
          fail($sformatf("mig_busy, mig_done, mig_abort read %b%b%b after a clk_cfg reset during a migration",
                         mig_busy, mig_done, mig_abort));
      end
      migrate_wait(result);
      expect_result(result, RESULT_TIMEOUT, "starved migration with clk_cfg resets");
      if (last_cycles != model.timeout)
        fail($sformatf("MIG_CYCLES %0d after a clk_cfg reset, TIMEOUT %0d", last_cycles, model.timeout));
    end
    reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);

    // full-load migrations with the reset at different points
    for (int m = 0; m < 3; m++) begin
      int phase;
      stage_mixed(m, 3, 10);
      for (int p = 0; p < pools; p++)
        set_limit(1 - model.active, p, 20000);
      traffic(MODE_UNIFORM, MODE_UNIFORM);
      migrate_start();
      while (core_edge <= model.start_last + 100 + 150 * m)
        @(posedge clk_core);
      cfg_reset_with_read(ADDR_STATUS, value);
      phase = int'(value[2:0]);
      $display("clk_cfg reset %0d cycles after the start ack, phase %0d", core_edge - model.start_last, phase);
      wait (cfg_cycle >= cfg_release_cycle + STATUS_SETTLE);
      @(negedge clk_cfg);
      // the migration may end in the settling time, and then STATUS must show it ended
      if ({mig_busy, mig_done, mig_abort} == 3'b010 || {mig_busy, mig_done, mig_abort} == 3'b001) begin
        reg_read(ADDR_STATUS, value);
        if (value[2:0] != 0)
          fail($sformatf("mig_done or mig_abort after a clk_cfg reset while STATUS reads 0x%08h", value));
      end else if ({mig_busy, mig_done, mig_abort} != 3'b100)
        fail($sformatf("mig_busy, mig_done, mig_abort read %b%b%b after a clk_cfg reset in phase %0d",
                       mig_busy, mig_done, mig_abort, phase));
      migrate_wait(result);
      expect_result(result, RESULT_SWAP, "full-load migration with a clk_cfg reset");
    end

    // from a random state, with a write cut by the reset
    for (int i = 0; i < 3; i++) begin
      int prior;
      int written;
      scramble(random.range(100, 500));
      prior = model.timeout;
      written = random.range(100, 60000);
      launch(1, ADDR_TIMEOUT, written, 0);
      wait (access_phase == ACCESS_WAIT_ACK);
      wait_cfg(random.range(0, 8));
      cfg_reset_with_read(ADDR_TIMEOUT, value);
      completed = !access_aborted;
      if (value != written && value != prior)
        fail($sformatf("TIMEOUT reads %0d after a cut write of %0d over %0d", value, written, prior));
      model.timeout = int'(value);
    end
    quiesce();
    check_pools(0);
    check_register(ADDR_ERRORS);
  endtask

  // RESET OF CLK_CORE
  task automatic check_reset_values();
    check_register(ADDR_TIMEOUT);
    check_register(ADDR_MIG_CYCLES);
    check_register(ADDR_STAGING + 16'(random.range(0, 7)));
    check_register(pool_address(1, random.range(0, pools - 1), FIELD_LIMIT));
  endtask

  // Every queue is in pool 0 of set A after a reset, so an event that the
  // lanes were not given shows in its totals.
  task automatic check_totals_after_reset();
    quiesce();
    for (int field = FIELD_USED; field <= FIELD_RESERVED; field++)
      check_register(pool_address(0, 0, field));
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit completed;
    int result;

    // sweep over a write and a read of TIMEOUT, in traffic
    shape(0, 1, 127, 300, 20);
    shape(1, 1, 127, 300, 20);
    traffic(MODE_UNIFORM, MODE_UNIFORM);
    for (int operation = 0; operation < 2; operation++) begin
      int outcomes[3] = '{0, 0, 0};
      for (int offset = 0; offset <= 90; offset += 3) begin
        int prior = 3000 + offset;
        int written = 5000 + offset;
        bit ack_before;
        bit ack_after;
        reg_write(ADDR_TIMEOUT, prior);
        @(posedge clk_cfg);
        launch(operation == 0, ADDR_TIMEOUT, written, 0);
        wait (access_phase == ACCESS_WAIT_ACK);
        wait (core_edge >= access_request_edge + offset);
        core_reset(CORE_RESET_MIN);
        collect(value, completed);
        if (!completed)
          fail($sformatf("access held through a core reset %0d cycles into it did not complete", offset));
        ack_before = access_ack_edge < core_reset_edge;
        ack_after = access_ack_edge > core_release_edge;
        if (operation == 1 && value != prior && value != TIMEOUT_RESET)
          fail($sformatf("read across a core reset returned %0d", value));
        if (operation == 1 && ((ack_before && value != prior) || (ack_after && value != TIMEOUT_RESET)))
          fail($sformatf("read across a core reset returned %0d with the ack %0s", value,
                         choose(ack_before, "before the reset", "after the release")));
        reg_read(ADDR_TIMEOUT, value);
        if (operation == 0) begin
          if ((value != written && value != TIMEOUT_RESET) || (ack_before && value != TIMEOUT_RESET) ||
              (ack_after && value != written))
            fail($sformatf("core reset %0d cycles into a write: TIMEOUT reads %0d, ack %0s", offset, value,
                           choose(ack_before, "before the reset", choose(ack_after, "after the release", "during the reset"))));
        end else if (value != TIMEOUT_RESET)
          fail($sformatf("TIMEOUT reads %0d after a core reset", value));
        outcomes[ack_before ? 0 : ack_after ? 2 : 1]++;
        model.timeout = int'(value);
        wait_walk();
      end
      $display("core reset sweep over a %0s: ack before the reset %0d, during it %0d, after the release %0d",
               choose(operation == 0, "write", "read"), outcomes[0], outcomes[1], outcomes[2]);
      if (outcomes[0] == 0 || outcomes[2] == 0)
        fail("the core reset sweep did not reach both ends of the transfer");
    end

    // in traffic and in a migration, with an access and events in the first cycle after
    for (int i = 0; i < 4; i++) begin
      int at;
      stage_mixed(i, 1 + i, 6);
      limits_all(1 - model.active, 30000);
      set_limit(model.active, 0, 30000);
      traffic(MODE_UNIFORM, MODE_UNIFORM);
      migrate_start();
      at = random.range(20, 700);
      while (core_edge <= model.start_last + at)
        @(posedge clk_core);
      core_reset(CORE_RESET_MIN + i);
      watch_busy = 0;
      write_first(pool_address(0, 0, FIELD_LIMIT), 30000);
      wait (cfg_cycle >= core_release_cfg + STATUS_SETTLE);
      @(negedge clk_cfg);
      if ({mig_busy, mig_done, mig_abort} != 3'b100)
        fail($sformatf("mig_busy, mig_done, mig_abort read %b%b%b during the walk after a core reset %0d cycles into a migration",
                       mig_busy, mig_done, mig_abort, at));
      reg_read(ADDR_STATUS, value);
      if (value[2:0] != 1 && value[2:0] != 0)
        fail($sformatf("STATUS 0x%08h after a core reset", value));
      wait_walk();
      wait_cfg(STATUS_SETTLE);
      @(negedge clk_cfg);
      if ({mig_busy, mig_done, mig_abort} != 3'b000)
        fail($sformatf("mig_busy, mig_done, mig_abort read %b%b%b after the walk", mig_busy, mig_done, mig_abort));
      check_reset_values();
      check_totals_after_reset();
    end

    // from a random state, cut at random, at the minimum length
    for (int i = 0; i < 4; i++) begin
      scramble(random.range(100, 600));
      if (random.chance(50) && model.idle(core_edge)) begin
        migrate_start();
        wait_core(random.range(10, 400));
      end
      core_reset(CORE_RESET_MIN);
      watch_busy = 0;
      write_first(pool_address(0, 0, FIELD_LIMIT), random.range(1000, 40000));
      wait_walk();
      check_reset_values();
      check_totals_after_reset();
    end

    reset_cut_sweep();
    reset_cut_set_b();
    reset_in_walk();
    status_cut_rounds();

    quiesce();
    check_pools(1);
    check_register(ADDR_ERRORS);
    migrate(result);
    expect_result(result, RESULT_SWAP, "migration after core resets");
  endtask

  // STATUS WORD CUT BY A CORE RESET
  // A migration ends, the core sends done or abort, and the core pin falls 10
  // to 25 ns after the send, before mig_* take the word at the third clk_cfg
  // edge after it. A migration without events swaps at S + 262 and one at
  // TIMEOUT 127 aborts at S + 127, the phase is idle 8 cycles later, and the
  // change is sent one cycle after that. The word sent must show, and stay
  // through the reset until the core sends again 32 core cycles after it
  // leaves reset. A clk_cfg reset before the start adds one resend, so that
  // the later rounds meet the design's status toggle in its other state.
  localparam int STATUS_SEND_LAG = 1;
  localparam int STATUS_RESEND = 32;
  localparam int STATUS_CUT_STEPS[4] = '{9, 14, 20, 12};   // core cycles from the send to the edge before the fall

  task automatic status_cut_rounds();
    foreach (STATUS_CUT_STEPS[round]) begin
      int cycles;
      int send_edge;
      int steps;
      bit timeout;
      longint send_ps;
      longint load_ps;
      longint fall_ps;
      logic [31:0] value;

      core_reset(CORE_RESET_MIN);
      watch_busy = 0;
      wait_walk();
      timeout = round % 2 == 1;
      cycles = timeout ? 127 : IDLE_SWAP_CYCLES;
      if (timeout)
        reg_write(ADDR_TIMEOUT, cycles);
      if (round >= 2) begin
        cfg_reset(CFG_RESET_MIN);
        wait_cfg(STATUS_SETTLE);
      end
      wait_cfg(4);
      migrate_start();
      send_edge = start_edge + cycles + DRAIN_CYCLES + STATUS_SEND_LAG;
      wait (core_edge >= send_edge);
      send_ps = core_edge_ps;
      load_ps = cfg_edge_ps + 30000;

      // the fall, at a falling core edge, before the load and at most 25 ns after the send
      steps = STATUS_CUT_STEPS[round];
      while (steps > 9 && send_ps + steps * core_period_ps + core_period_ps / 2 >= load_ps)
        steps--;
      // A wait on the clock edge sees core_edge before that edge's update.
      while (core_edge < send_edge + steps - 2)
        @(posedge clk_core);
      fork
        core_reset(CORE_RESET_MIN);
        begin
          wait (!rst_core_n);
          fall_ps = now_ps();
          if (mig_done || mig_abort)
            fail("bench: mig_* took the end of the migration before the core reset");
          $display("status: core pin falls %0.3f ns after the send of %0s%0s", real'(fall_ps - send_ps) / 1000.0,
                   choose(timeout, "abort", "done"), choose(round >= 2, ", after an extra resend", ""));
          if (fall_ps - send_ps < 10000 || fall_ps - send_ps > 25000)
            fail($sformatf("bench: core pin falls %0d ps after the status send", fall_ps - send_ps));
        end

        // the word sent before the reset, from its load until the core can send again
        begin
          bit [2:0] wanted;
          int samples;
          bit wrong;
          wanted = timeout ? 3'b001 : 3'b010;
          samples = 0;
          wrong = 0;
          wait (!rst_core_n);
          forever begin
            @(negedge clk_cfg);
            if (rst_core_n && core_edge > core_release_edge + 2 + STATUS_RESEND)
              break;
            if (now_ps() > load_ps) begin
              samples++;
              if ({mig_busy, mig_done, mig_abort} != wanted) begin
                fail($sformatf("mig_busy, mig_done, mig_abort read %b%b%b %0d clk_cfg cycles after the send of %0s across a core reset, expected %03b",
                               mig_busy, mig_done, mig_abort, (now_ps() - send_ps) / 10000, choose(timeout, "abort", "done"),
                               wanted));
                wrong = 1;
                break;
              end
            end
          end
          if (samples < 4 && !wrong)
            fail($sformatf("bench: mig_* sampled only %0d times across the core reset", samples));
        end
      join
      watch_busy = 0;

      // busy in the walk, then none of the three
      wait (cfg_cycle >= core_release_cfg + STATUS_SETTLE);
      @(negedge clk_cfg);
      if ({mig_busy, mig_done, mig_abort} != 3'b100)
        fail($sformatf("mig_busy, mig_done, mig_abort read %b%b%b in the walk after a core reset that cut the status of a %0s",
                       mig_busy, mig_done, mig_abort, choose(timeout, "timeout", "swap")));
      wait_walk();
      wait_cfg(STATUS_SETTLE);
      @(negedge clk_cfg);
      if ({mig_busy, mig_done, mig_abort} != 3'b000)
        fail($sformatf("mig_busy, mig_done, mig_abort read %b%b%b after the walk that followed a cut status of a %0s",
                       mig_busy, mig_done, mig_abort, choose(timeout, "timeout", "swap")));
      reg_read(ADDR_MIG_CYCLES, value);
      if (value != 0)
        fail($sformatf("MIG_CYCLES reads %0d after a core reset", value));
    end
  endtask

  // EVENTS CUT BY A CORE RESET
  // After a core reset every record of set A holds occupancy 0 in pool 0 with
  // minimum 0 and shift 0, and every total is 0. The runs below charge queues
  // up to the reset and then look for any trace of the events that the reset
  // cut: totals read from the first cycle after the release, and the
  // occupancy of each queue charged around the fall of the pin.
  localparam bit CUT_PATTERN[8] = '{1, 1, 0, 1, 0, 0, 0, 1};
  int cut_queues[2][$];

  // Adds the queues of the events taken from 8 edges before the pin fell to 3
  // after, which the reset can find anywhere in the lane.
  task automatic collect_cut();
    for (int lane = 0; lane < 2; lane++) begin
      for (int e = core_reset_edge - 8; e <= core_reset_edge + 3; e++) begin
        lane_event_t ev;
        bit seen;
        ev = history[e & 63][lane];
        seen = 0;
        foreach (cut_queues[lane][i])
          if (cut_queues[lane][i] == int'(ev.queue))
            seen = 1;
        if (ev.valid && !seen)
          cut_queues[lane].push_back(int'(ev.queue));
      end
    end
  endtask

  // Every total of both sets reads 0, the first in the first cycle after the release.
  task automatic check_totals_cleared();
    logic [31:0] value;
    bit completed;
    for (int set = 0; set < 2; set++)
      for (int p = 0; p < pools; p++)
        for (int field = FIELD_USED; field <= FIELD_RESERVED; field++) begin
          if (set == 0 && p == 0 && field == FIELD_USED) begin
            launch(0, pool_address(set, p, field), 0, 1);
            collect(value, completed);
            if (!completed)
              fail("read in the first cycle after a core reset did not complete");
          end else
            reg_read(pool_address(set, p, field), value);
          if (value != 0)
            fail($sformatf("pool %0d set %0d reads %0s %0d after a core reset", p, set,
                           choose(field == FIELD_USED, "USED", "RESERVED"), value));
        end
  endtask

  // With pool 0 of the active set limited to 15 cells, a charge of 120 cells
  // is admitted only from occupancy 0, since 8 x 15 is 120. It is refunded at
  // once, and the lane is empty and its clock gate closed before the next probe.
  task automatic probe_cut(int set);
    longint admits_before;
    int probes;
    set_limit(set, 0, 15);
    wait_core(4);
    admits_before = model.admits;
    probes = cut_queues[0].size() + cut_queues[1].size();
    for (int lane = 0; lane < 2; lane++)
      foreach (cut_queues[lane][i]) begin
        int q = cut_queues[lane][i];
        if (model.occupancy[256 * lane + q] != 0 || model.pool_of[model.active][q & 7] != 0 ||
            model.minimum[model.active][q & 7] != 0 || model.shift[model.active][q & 7] != 0)
          fail($sformatf("bench: queue %0d of lane %0d is not empty in pool 0 for its probe", q, lane));
        script[lane].push_back(charge(q, 120));
        script[lane].push_back(nothing());
        script[lane].push_back(give_back(q, 120));
        repeat (8)
          script[lane].push_back(nothing());
      end
    quiesce();
    if (model.admits - admits_before != probes || probes == 0)
      fail($sformatf("bench: %0d of %0d probes of cut queues admitted", model.admits - admits_before, probes));
    check_pools(0);
  endtask

  // Admitted charges on both lanes in the pattern, with the pin falling at each
  // of its eight offsets, so that the reset meets every mix of valid stages.
  task automatic cut_traffic(int set);
    set_limit(set, 0, 1 << 19);
    for (int lane = 0; lane < 2; lane++) begin
      int q = random.range(0, 255);
      queue_list[lane].delete();
      foreach (CUT_PATTERN[i])
        queue_list[lane].push_back(CUT_PATTERN[i] ? q : -1);
      shape(lane, 1, 60, 1 << 21, 0);
    end
    traffic(MODE_ROTATE, MODE_ROTATE);
    wait_core(40);
  endtask

  task automatic reset_cut_sweep();
    for (int offset = 0; offset < 8; offset++) begin
      cut_traffic(0);
      while ((core_edge + 2) % 8 != offset)
        @(posedge clk_core);
      core_reset(CORE_RESET_MIN);
      lane_mode[0] = MODE_OFF;
      lane_mode[1] = MODE_OFF;
      cut_queues[0].delete();
      cut_queues[1].delete();
      collect_cut();
      check_totals_cleared();
      wait_walk();
      probe_cut(0);
    end
  endtask

  // The same with set B active at the reset, so that a cut commit would write
  // set B. A migration without events then copies set A into set B before the
  // probes read set B.
  task automatic reset_cut_set_b();
    int result;
    for (int k = 0; k < CLASSES; k++)
      stage(k, 0, 0, 0);
    migrate(result);
    expect_result(result, RESULT_SWAP, "migration to set B before a core reset");
    cut_traffic(1);
    core_reset(CORE_RESET_MIN);
    lane_mode[0] = MODE_OFF;
    lane_mode[1] = MODE_OFF;
    cut_queues[0].delete();
    cut_queues[1].delete();
    collect_cut();
    check_totals_cleared();
    wait_walk();
    migrate(result);
    expect_result(result, RESULT_SWAP, "migration without events after a core reset");
    if (model.active != 1)
      fail("bench: set B is not active for the probes");
    probe_cut(1);
  endtask

  // A second core reset while the walk after the first still runs, in
  // traffic. The queues cut by either reset are probed.
  task automatic reset_in_walk();
    set_limit(0, 0, 1 << 19);
    shape(0, 1, 60, 300, 20);
    shape(1, 1, 60, 300, 20);
    traffic(MODE_UNIFORM, MODE_UNIFORM);
    wait_core(200);
    core_reset(CORE_RESET_MIN);
    cut_queues[0].delete();
    cut_queues[1].delete();
    collect_cut();
    wait_core(random.range(10, 100));
    core_reset(CORE_RESET_MIN);
    lane_mode[0] = MODE_OFF;
    lane_mode[1] = MODE_OFF;
    collect_cut();
    fork
      check_totals_cleared();
      begin
        wait (cfg_cycle > core_release_cfg + STATUS_SETTLE);
        @(negedge clk_cfg);
        if ({mig_busy, mig_done, mig_abort} != 3'b100)
          fail($sformatf("mig_busy, mig_done, mig_abort read %b%b%b in the walk after a reset in the walk",
                         mig_busy, mig_done, mig_abort));
      end
    join
    wait_walk();
    probe_cut(0);
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    logic [31:0] value;
    bit completed;
    int result;
    for (int i = 0; i < 5; i++) begin
      scramble(random.range(100, 800));
      if (random.chance(50) && model.idle(core_edge)) begin
        migrate_start();
        wait_core(random.range(10, 400));
      end
      if (random.chance(60)) begin
        @(posedge clk_cfg);
        launch(1, ADDR_TIMEOUT, random.range(100, 9000), 0);
        wait (access_phase == ACCESS_WAIT_ACK);
        wait_cfg(random.range(0, 3));
      end
      // the core pin falls within a core cycle of the clk_cfg pin
      fork
        cfg_reset(CFG_RESET_MIN);
        begin
          wait (!rst_cfg_n);
          core_reset(CORE_RESET_MIN + random.range(0, 3));
        end
        begin
          wait (!rst_cfg_n);
          collect(value, completed);
          launch(0, ADDR_TIMEOUT, 0, 1);
        end
      join
      watch_busy = 0;
      collect(value, completed);
      if (!completed || value != TIMEOUT_RESET)
        fail($sformatf("TIMEOUT reads %0d in the first access after both resets", value));
      model.timeout = TIMEOUT_RESET;
      reg_write(pool_address(0, 0, FIELD_LIMIT), random.range(1000, 40000));
      wait (cfg_cycle >= cfg_release_cycle + STATUS_SETTLE && cfg_cycle >= core_release_cfg + STATUS_SETTLE);
      @(negedge clk_cfg);
      if ({mig_busy, mig_done, mig_abort} != 3'b100 && core_edge < core_release_edge + WALK_FIRST)
        fail($sformatf("mig_busy, mig_done, mig_abort read %b%b%b during the walk after both resets",
                       mig_busy, mig_done, mig_abort));
      wait_walk();
      check_reset_values();
      check_totals_after_reset();
    end
    quiesce();
    check_pools(1);
    stage_mixed(2, 3, 8);
    limits_all(1, 40000);
    traffic(MODE_UNIFORM, MODE_UNIFORM);
    migrate(result);
    expect_result(result, RESULT_SWAP, "migration after both resets");
    quiesce();
    check_pools(1);
  endtask

  // RANDOM
  task automatic test_random();
    int result;
    for (int step = 0; step < 30; step++) begin
      int modes[2];
      for (int lane = 0; lane < 2; lane++) begin
        modes[lane] = random.range(MODE_OFF, MODE_SWEEP);
        hot_queue[lane] = random.range(0, 255);
        queue_list[lane].delete();
        for (int i = 0; i < random.range(3, 9); i++)
          queue_list[lane].push_back(random.range(0, 255));
        class_list[lane].delete();
        for (int i = 0; i < random.range(1, 4); i++)
          class_list[lane].push_back(random.range(0, 7));
        shape(lane, random.range(1, 60), random.range(60, 127), random.range(50, 2000), random.range(0, 50));
      end
      if (modes[0] == MODE_HOT && modes[1] == MODE_HOT)
        modes[1] = MODE_UNIFORM;
      sweep_base = core_edge;
      traffic(modes[0], modes[1]);
      for (int i = 0; i < random.range(1, 4); i++)
        set_limit(random.range(0, 1), random.range(0, pools - 1), random.range(0, 60000));
      if (random.chance(60)) begin
        for (int k = 0; k < CLASSES; k++)
          if (random.chance(60))
            stage(k, random.range(0, 300), random.range(0, 15), random.range(0, pools - 1));
        if (random.chance(20))
          stage(random.range(0, 7), 5, 5, random.range(pools, 31));
        migrate_start();
        if (random.chance(20)) begin
          wait_core(random.range(50, 600));
          set_limit(model.active, random.range(0, pools - 1), random.range(0, 60000));
        end
        if (random.chance(25)) begin
          wait_core(random.range(50, 600));
          reg_write(ADDR_CONTROL, 2);
        end
        migrate_wait(result);
      end else
        wait_core(random.range(200, 1500));
      if (random.chance(40)) begin
        quiesce();
        check_pools(random.chance(30));
        check_register(ADDR_ERRORS);
      end
    end
    quiesce();
    check_pools(1);
  endtask

  // Each run is a branch of its own, which Verilator turns into a separate
  // C++ function. One case statement would put every run into one function
  // that takes the compiler several minutes.
  localparam string TESTS[12] = '{"workload", "idle", "forwarding", "replay", "swap", "limits", "starve",
                                  "registers", "reset_cfg", "reset_core", "reset_both", "random"};

  task automatic run_test();
    bit known;
    known = 0;
    foreach (TESTS[i])
      if (test_name == TESTS[i])
        known = 1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      return;
    end
    fork
      if (test_name == "workload") test_workload();
      if (test_name == "idle") test_idle();
      if (test_name == "forwarding") test_forwarding();
      if (test_name == "replay") test_replay();
      if (test_name == "swap") test_swap();
      if (test_name == "limits") test_limits();
      if (test_name == "starve") test_starve();
      if (test_name == "registers") test_registers();
      if (test_name == "reset_cfg") test_reset_cfg();
      if (test_name == "reset_core") test_reset_core();
      if (test_name == "reset_both") test_reset_both();
      if (test_name == "random") test_random();
    join
  endtask

  // RUN
  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_mode[lane] = MODE_OFF;
      hot_queue[lane] = 0;
      cells_low[lane] = 1;
      cells_high[lane] = 127;
      refund_above[lane] = 400;
      refund_percent[lane] = 20;
      last_log_high[lane] = 0;
    end
    for (int e = 0; e < 64; e++) begin
      pin_low[e] = 1;
      history[e][0] = '0;
      history[e][1] = '0;
    end
    sweep_base = 0;
    failures = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.176;
    model = new();
    random = new(seed);
    cfg_offset_ns = 1.0 + real'(random.range(0, 7999)) / 1000.0 + 0.0137;
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(cfg_offset_ns);
        forever #5.0 clk_cfg = ~clk_cfg;
      end
      begin
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    join_none

    watchdog_ns = 400000.0;
    start_up();
    run_test();
    finish_run();
  end

  function automatic void finish_run();
    $display("counts: charges %0d, admits %0d, walk drops %0d, width drops %0d, refunds %0d, underflows %0d, pins %0d",
             model.charges, model.admits, model.walk_drops, model.width_drops, model.refunds, model.underflows,
             model.pins);
    $display("FIGURE verdict_latency_cycles %0d", worst_latency);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
