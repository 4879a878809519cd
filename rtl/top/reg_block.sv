// Register block: register port and staging set on cfg_clk, active copy and
// counters on clk. Configuration crosses to the core as a qualified bus behind
// a four-phase load handshake, counters come back as a held snapshot behind a
// request and acknowledge pair, and the core-reset status crosses on its own.
module reg_block (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        cfg_loaded,
    output logic [7:0]  act_score_thresh,
    output logic [15:0] act_out_thresh,
    output logic [16:0] act_cls_k,
    output logic [16:0] act_box_k,
    output logic [20:0] act_decay_k,
    output logic [31:0] act_strides,
    input  logic        ev_anchor,
    input  logic        ev_survivor,
    input  logic        ev_dropped_survivor,
    input  logic        ev_dropped_beat,
    input  logic        ev_frame_done,
    input  logic        ev_detection,
    input  logic        ev_stall,
    input  logic        rescore_busy
);

  // register reset values: STRIDES, SIGMA, BOX_SCALE, CLS_SCALE, OUT_THRESH, SCORE_THRESH
  localparam logic [103:0] RESET_SET = {32'h40201008, 16'h0800, 16'h1000, 16'h1800, 16'h0000, 8'h00};

  logic [103:0] programmed_set;
  logic [103:0] staging_set;
  logic         apply_request;
  logic         apply_busy;
  logic         apply_refused;
  logic         load_req;
  logic         load_ack;
  logic         count_req;
  logic [3:0]   count_select;
  logic         count_ack;
  logic [31:0]  count_snapshot;
  logic         core_reset_q;
  logic         core_reset_sync;

  // core-reset status
  always_ff @(posedge clk) begin
    core_reset_q <= !rst_n;
  end

  sync_2ff u_core_reset_sync (
      .clk(cfg_clk),
      .d  (core_reset_q),
      .q  (core_reset_sync)
  );

  // register domain
  reg_port #(
      .RESET_SET(RESET_SET)
  ) u_port (
      .cfg_clk       (cfg_clk),
      .cfg_rst_n     (cfg_rst_n),
      .reg_req       (reg_req),
      .reg_we        (reg_we),
      .reg_addr      (reg_addr),
      .reg_wdata     (reg_wdata),
      .reg_ack       (reg_ack),
      .reg_rdata     (reg_rdata),
      .programmed_set(programmed_set),
      .apply_request (apply_request),
      .apply_busy    (apply_busy),
      .apply_refused (apply_refused),
      .core_reset    (core_reset_sync),
      .count_req     (count_req),
      .count_select  (count_select),
      .count_ack     (count_ack),
      .count_snapshot(count_snapshot)
  );

  reg_staging #(
      .RESET_SET(RESET_SET)
  ) u_staging (
      .cfg_clk       (cfg_clk),
      .cfg_rst_n     (cfg_rst_n),
      .programmed_set(programmed_set),
      .apply_request (apply_request),
      .core_reset    (core_reset_sync),
      .load_ack      (load_ack),
      .cfg_loaded    (cfg_loaded),
      .staging_set   (staging_set),
      .load_req      (load_req),
      .apply_busy    (apply_busy),
      .apply_refused (apply_refused)
  );

  // core domain
  reg_active #(
      .RESET_SET(RESET_SET)
  ) u_active (
      .clk             (clk),
      .rst_n           (rst_n),
      .load_req        (load_req),
      .staging_set     (staging_set),
      .load_ack        (load_ack),
      .cfg_loaded      (cfg_loaded),
      .act_score_thresh(act_score_thresh),
      .act_out_thresh  (act_out_thresh),
      .act_cls_k       (act_cls_k),
      .act_box_k       (act_box_k),
      .act_decay_k     (act_decay_k),
      .act_strides     (act_strides)
  );

  reg_counters u_counters (
      .clk                (clk),
      .rst_n              (rst_n),
      .ev_anchor          (ev_anchor),
      .ev_survivor        (ev_survivor),
      .ev_dropped_survivor(ev_dropped_survivor),
      .ev_dropped_beat    (ev_dropped_beat),
      .ev_frame_done      (ev_frame_done),
      .ev_detection       (ev_detection),
      .ev_stall           (ev_stall),
      .rescore_busy       (rescore_busy),
      .count_req          (count_req),
      .count_select       (count_select),
      .count_ack          (count_ack),
      .count_snapshot     (count_snapshot)
  );

endmodule
