// Admission bank of one traffic-manager pipe: two event lanes, a shared pool file and hitless migration.
module admission_bank
  import ab_pkg::*;
(
  // LANE 0 EVENTS AND VERDICTS
  input  logic ev0_valid,
  input  logic ev0_refund,
  input  logic [QUEUE_W-1:0] ev0_queue,
  input  logic [CELLS_W-1:0] ev0_cells,
  output logic vd0_valid,
  output logic vd0_admit,

  // CORE CLOCK AND RESET
  input  logic clk_core,
  input  logic rst_core_n,

  // LANE 1 EVENTS AND VERDICTS
  input  logic ev1_valid,
  input  logic ev1_refund,
  input  logic [QUEUE_W-1:0] ev1_queue,
  input  logic [CELLS_W-1:0] ev1_cells,
  output logic vd1_valid,
  output logic vd1_admit,

  // REGISTER PORT
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // MIGRATION STATUS
  output logic mig_busy,
  output logic mig_done,
  output logic mig_abort,

  // REGISTER PORT CLOCK AND RESET
  input  logic clk_cfg,
  input  logic rst_cfg_n,

  // SCAN
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // RESETS
  logic rst_core;
  logic rst_cfg;

  ab_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst(rst_core)
  );

  ab_reset_sync u_cfg_reset (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .rst(rst_cfg)
  );

  // SEQUENCER STATE
  phase_t phase;
  result_t result;
  logic active_set;
  logic init_busy;
  logic copy_logging;
  logic mirror_window;
  logic start_copy;
  logic start_init;
  logic stop_copy;
  logic clear_shadow;
  logic replay_enable;
  logic seq_busy;
  logic init_done;
  logic [15:0] mig_cycles;

  // CONFIGURATION
  profile_t staging [8];
  logic [15:0] timeout;
  logic start_req;
  logic abort_req;
  logic lim_we;
  logic lim_set;
  logic [POOL_ID_W-1:0] lim_pool;
  logic [OCC_W-1:0] lim_value;
  logic pool_rd_set;
  logic [POOL_ID_W-1:0] pool_rd_pool;
  logic [1:0] pool_rd_field;
  logic [31:0] pool_rd_value;

  // PER-LANE SIGNALS
  logic [LANES-1:0] ev_valid;
  logic [LANES-1:0] ev_refund;
  logic [QUEUE_W-1:0] ev_queue [LANES];
  logic [CELLS_W-1:0] ev_cells [LANES];
  logic [LANES-1:0] vd_valid;
  logic [LANES-1:0] vd_admit;

  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] mig_clk;
  logic [POOLS-1:0] dl_onehot [LANES][2];
  logic signed [DELTA_W-1:0] dl_res [LANES][2];
  logic signed [DELTA_W-1:0] dl_used [LANES][2];
  logic fs_set [LANES];
  logic [POOL_ID_W-1:0] fs_pool [LANES];
  logic [OCC_W-1:0] fs_free [LANES];
  logic [LANES-1:0] sd_valid;
  logic [POOLS-1:0] sd_onehot [LANES];
  logic [OCC_W-1:0] sd_res [LANES];
  logic [OCC_W-1:0] sd_used [LANES];
  logic [LANES-1:0] scan_done;
  logic [LANES-1:0] replay_empty;
  logic [LANES-1:0] overflow;
  logic [LANES-1:0] underflow;
  logic [LOG_COUNT_W-1:0] high_water [LANES];

  assign ev_valid = {ev1_valid, ev0_valid};
  assign ev_refund = {ev1_refund, ev0_refund};
  assign ev_queue[0] = ev0_queue;
  assign ev_queue[1] = ev1_queue;
  assign ev_cells[0] = ev0_cells;
  assign ev_cells[1] = ev1_cells;
  assign vd0_valid = vd_valid[0];
  assign vd0_admit = vd_admit[0];
  assign vd1_valid = vd_valid[1];
  assign vd1_admit = vd_admit[1];

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic rd_valid;
    logic rd_set;
    logic rd_bank;
    logic [ROW_W-1:0] rd_row;
    logic [63:0] word_a0;
    logic [63:0] word_a1;
    logic [63:0] word_b0;
    logic [63:0] word_b1;
    logic [QUEUE_W-1:0] cq_queue;
    logic cq_copied;
    logic [1:0] fw_valid;
    logic [QUEUE_W-1:0] fw_queue [2];
    logic [OCC_W-1:0] fw_occ [2];
    logic wo_valid;
    logic wo_set;
    logic wm_valid;
    logic wr_bank;
    logic [ROW_W-1:0] wr_row;
    logic [OCC_W-1:0] wr_occ;
    logic ap_valid;
    logic [QUEUE_W-1:0] ap_queue;
    logic [DELTA_W-1:0] ap_delta;
    logic fr_valid;
    logic [QUEUE_W-1:0] fr_queue;
    logic sc_rd_valid;
    logic sc_rd_bank;
    logic [ROW_W-1:0] sc_rd_row;
    logic [1:0] sw_valid;
    logic sw_set;
    logic [ROW_W-1:0] sw_row [2];
    logic [63:0] sw_word [2];
    logic rp_rd_valid;
    logic rp_rd_bank;
    logic [ROW_W-1:0] rp_rd_row;
    logic rw_valid;
    logic rw_bank;
    logic [ROW_W-1:0] rw_row;
    logic [OCC_W-1:0] rw_occ;
    logic rw_ready;
    logic [LOG_COUNT_W-1:0] pending;

    // The gates stay open in reset so that synchronous resets reach every flip-flop.
    ab_clock_gate u_lane_gate (
      .clk(clk_core),
      .enable(lane_busy[lane] | seq_busy | rst_core),
      .scan_en(scan_en),
      .gclk(lane_clk[lane])
    );

    ab_clock_gate u_mig_gate (
      .clk(clk_core),
      .enable(seq_busy | rst_core),
      .scan_en(scan_en),
      .gclk(mig_clk[lane])
    );

    ab_lane #(
      .LANE(lane)
    ) u_lane (
      .clk_port(clk_core),
      .clk(lane_clk[lane]),
      .rst(rst_core),
      .ev_valid(ev_valid[lane]),
      .ev_refund(ev_refund[lane]),
      .ev_queue(ev_queue[lane]),
      .ev_cells(ev_cells[lane]),
      .vd_valid(vd_valid[lane]),
      .vd_admit(vd_admit[lane]),
      .active_set(active_set),
      .init_busy(init_busy),
      .copy_logging(copy_logging),
      .mirror_window(mirror_window),
      .staging(staging),
      .rd_valid(rd_valid),
      .rd_set(rd_set),
      .rd_bank(rd_bank),
      .rd_row(rd_row),
      .word_a0(word_a0),
      .word_a1(word_a1),
      .word_b0(word_b0),
      .word_b1(word_b1),
      .fs_set(fs_set[lane]),
      .fs_pool(fs_pool[lane]),
      .fs_free(fs_free[lane]),
      .cq_queue(cq_queue),
      .cq_copied(cq_copied),
      .fw_valid(fw_valid),
      .fw_queue(fw_queue),
      .fw_occ(fw_occ),
      .wo_valid(wo_valid),
      .wo_set(wo_set),
      .wm_valid(wm_valid),
      .wr_bank(wr_bank),
      .wr_row(wr_row),
      .wr_occ(wr_occ),
      .ap_valid(ap_valid),
      .ap_queue(ap_queue),
      .ap_delta(ap_delta),
      .fr_valid(fr_valid),
      .fr_queue(fr_queue),
      .dl_onehot(dl_onehot[lane]),
      .dl_res(dl_res[lane]),
      .dl_used(dl_used[lane]),
      .underflow(underflow[lane]),
      .busy(lane_busy[lane])
    );

    ab_record_banks u_banks (
      .clk(lane_clk[lane]),
      .rst(rst_core),
      .active_set(active_set),
      .rd_valid(rd_valid),
      .rd_set(rd_set),
      .rd_bank(rd_bank),
      .rd_row(rd_row),
      .sc_rd_valid(sc_rd_valid),
      .sc_rd_bank(sc_rd_bank),
      .sc_rd_row(sc_rd_row),
      .rp_rd_valid(rp_rd_valid),
      .rp_rd_bank(rp_rd_bank),
      .rp_rd_row(rp_rd_row),
      .wo_valid(wo_valid),
      .wo_set(wo_set),
      .wm_valid(wm_valid),
      .wr_bank(wr_bank),
      .wr_row(wr_row),
      .wr_occ(wr_occ),
      .sw_valid(sw_valid),
      .sw_set(sw_set),
      .sw_row(sw_row),
      .sw_word(sw_word),
      .rw_valid(rw_valid),
      .rw_bank(rw_bank),
      .rw_row(rw_row),
      .rw_occ(rw_occ),
      .rw_ready(rw_ready),
      .word_a0(word_a0),
      .word_a1(word_a1),
      .word_b0(word_b0),
      .word_b1(word_b1)
    );

    ab_scan u_scan (
      .clk(mig_clk[lane]),
      .rst(rst_core),
      .start_copy(start_copy),
      .start_init(start_init),
      .stop_copy(stop_copy),
      .active_set(active_set),
      .staging(staging),
      .lane_rd_valid(rd_valid),
      .lane_rd_bank(rd_bank),
      .fw_valid(fw_valid),
      .fw_queue(fw_queue),
      .fw_occ(fw_occ),
      .sc_rd_valid(sc_rd_valid),
      .sc_rd_bank(sc_rd_bank),
      .sc_rd_row(sc_rd_row),
      .word_a0(word_a0),
      .word_a1(word_a1),
      .word_b0(word_b0),
      .word_b1(word_b1),
      .sw_valid(sw_valid),
      .sw_set(sw_set),
      .sw_row(sw_row),
      .sw_word(sw_word),
      .sd_valid(sd_valid[lane]),
      .sd_onehot(sd_onehot[lane]),
      .sd_res(sd_res[lane]),
      .sd_used(sd_used[lane]),
      .cq_queue(cq_queue),
      .cq_copied(cq_copied),
      .done(scan_done[lane])
    );

    ab_replay u_replay (
      .clk(mig_clk[lane]),
      .rst(rst_core),
      .start_copy(start_copy),
      .replay_enable(replay_enable),
      .active_set(active_set),
      .ap_valid(ap_valid),
      .ap_queue(ap_queue),
      .ap_delta(ap_delta),
      .fr_valid(fr_valid),
      .fr_queue(fr_queue),
      .rp_rd_valid(rp_rd_valid),
      .rp_rd_bank(rp_rd_bank),
      .rp_rd_row(rp_rd_row),
      .word_a0(word_a0),
      .word_a1(word_a1),
      .word_b0(word_b0),
      .word_b1(word_b1),
      .rw_valid(rw_valid),
      .rw_bank(rw_bank),
      .rw_row(rw_row),
      .rw_occ(rw_occ),
      .rw_ready(rw_ready),
      .overflow(overflow[lane]),
      .pending(pending),
      .high_water(high_water[lane]),
      .empty(replay_empty[lane])
    );

  end

  // POOL FILE
  ab_pool_file u_pool_file (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .dl_onehot(dl_onehot),
    .dl_res(dl_res),
    .dl_used(dl_used),
    .active_set(active_set),
    .sd_valid(sd_valid),
    .sd_onehot(sd_onehot),
    .sd_res(sd_res),
    .sd_used(sd_used),
    .clear_shadow(clear_shadow),
    .lim_we(lim_we),
    .lim_set(lim_set),
    .lim_pool(lim_pool),
    .lim_value(lim_value),
    .fs_set(fs_set),
    .fs_pool(fs_pool),
    .fs_free(fs_free),
    .rd_set(pool_rd_set),
    .rd_pool(pool_rd_pool),
    .rd_field(pool_rd_field),
    .rd_value(pool_rd_value)
  );

  // SEQUENCER
  ab_sequencer u_sequencer (
    .clk(clk_core),
    .rst(rst_core),
    .start_req(start_req),
    .abort_req(abort_req),
    .timeout(timeout),
    .scan_done(scan_done),
    .replay_empty(replay_empty),
    .overflow(overflow),
    .phase(phase),
    .active_set(active_set),
    .init_busy(init_busy),
    .copy_logging(copy_logging),
    .mirror_window(mirror_window),
    .start_copy(start_copy),
    .start_init(start_init),
    .stop_copy(stop_copy),
    .clear_shadow(clear_shadow),
    .replay_enable(replay_enable),
    .busy(seq_busy),
    .result(result),
    .init_done(init_done),
    .mig_cycles(mig_cycles)
  );

  // REGISTER PORT, CORE SIDE
  logic req_int;
  logic hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic cfg_ready;
  logic ack_core;
  logic [31:0] rdata_hold;
  logic core_ready;
  logic status_toggle;
  logic [2:0] status_word;

  ab_config u_config (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .req_async(req_int),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .cfg_ready_async(cfg_ready),
    .ack_core(ack_core),
    .rdata_hold(rdata_hold),
    .core_ready(core_ready),
    .status_toggle(status_toggle),
    .status_word(status_word),
    .staging(staging),
    .timeout(timeout),
    .start_req(start_req),
    .abort_req(abort_req),
    .lim_we(lim_we),
    .lim_set(lim_set),
    .lim_pool(lim_pool),
    .lim_value(lim_value),
    .pool_rd_set(pool_rd_set),
    .pool_rd_pool(pool_rd_pool),
    .pool_rd_field(pool_rd_field),
    .pool_rd_value(pool_rd_value),
    .phase(phase),
    .active_set(active_set),
    .busy(seq_busy),
    .init_done(init_done),
    .result(result),
    .mig_cycles(mig_cycles),
    .high_water(high_water),
    .underflow(underflow)
  );

  // REGISTER PORT, CLK_CFG SIDE
  ab_cfg_port u_cfg_port (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .mig_busy(mig_busy),
    .mig_done(mig_done),
    .mig_abort(mig_abort),
    .req_int(req_int),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .cfg_ready(cfg_ready),
    .ack_core_async(ack_core),
    .rdata_hold(rdata_hold),
    .core_ready_async(core_ready),
    .status_toggle_async(status_toggle),
    .status_word(status_word)
  );

  // SCAN CHAINS
  // The chains are stitched into the netlist after placement, which rewires these outputs.
  assign scan_out = 8'b0;

endmodule
