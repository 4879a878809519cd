// Detection post-processor top: front end, stores, sorter, feeder, spine,
// decay and output units, register block, and the row of eight IoU tiles.
module nms_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,

    input  logic [255:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tuser,

    output logic [127:0] m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast,
    output logic         m_axis_tuser,

    input  logic         reg_req,
    output logic         reg_ack,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

  import nms_pkg::*;

  // resets
  logic core_rst_n;
  logic cfg_rst_sync_n;

  reset_sync u_core_reset (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .rst_sync_n(core_rst_n)
  );

  reset_sync u_cfg_reset (
      .clk       (cfg_clk),
      .rst_n     (cfg_rst_n),
      .scan_mode (scan_mode),
      .rst_sync_n(cfg_rst_sync_n)
  );

  // The tiles take the core reset two registers later, so that it crosses the
  // tile row in two cycles instead of one.
  logic tile_reset_stage_n;
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_reset_stage_n <= core_rst_n;
    tile_rst_n <= tile_reset_stage_n;
  end

  // active configuration
  logic        cfg_loaded;
  logic [7:0]  act_score_thresh;
  logic [15:0] act_out_thresh;
  logic [16:0] act_cls_k;
  logic [16:0] act_box_k;
  logic [20:0] act_decay_k;
  logic [31:0] act_strides;

  // front end to stores
  logic        fe_valid;
  logic        fe_ready;
  logic        fe_last;
  logic [63:0] fe_box;
  logic [15:0] fe_score;
  logic [3:0]  fe_class;
  logic [2:0]  fe_camera;
  logic [15:0] fe_frame;
  logic [15:0] fe_out_thresh;
  logic [20:0] fe_decay_k;

  // counter events
  logic ev_anchor;
  logic ev_survivor;
  logic ev_dropped_survivor;
  logic ev_dropped_beat;
  logic ev_frame_done;
  logic ev_detection;
  logic ev_stall;
  logic rescore_busy;

  // tile buses
  logic [TILES-1:0][ROW_WIDTH-1:0]  tile_row;
  logic [TILES-1:0][CMAX_WIDTH-1:0] tile_cmax;
  logic [TILES-1:0][RET_WIDTH-1:0]  tile_ret;
  logic [TILES-1:0][3:0]            tile_scan;

  reg_block u_reg_block (
      .cfg_clk            (cfg_clk),
      .cfg_rst_n          (cfg_rst_sync_n),
      .clk                (clk),
      .rst_n              (core_rst_n),
      .reg_req            (reg_req),
      .reg_we             (reg_we),
      .reg_addr           (reg_addr),
      .reg_wdata          (reg_wdata),
      .reg_ack            (reg_ack),
      .reg_rdata          (reg_rdata),
      .cfg_loaded         (cfg_loaded),
      .act_score_thresh   (act_score_thresh),
      .act_out_thresh     (act_out_thresh),
      .act_cls_k          (act_cls_k),
      .act_box_k          (act_box_k),
      .act_decay_k        (act_decay_k),
      .act_strides        (act_strides),
      .ev_anchor          (ev_anchor),
      .ev_survivor        (ev_survivor),
      .ev_dropped_survivor(ev_dropped_survivor),
      .ev_dropped_beat    (ev_dropped_beat),
      .ev_frame_done      (ev_frame_done),
      .ev_detection       (ev_detection),
      .ev_stall           (ev_stall),
      .rescore_busy       (rescore_busy)
  );

  front_end u_front_end (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .s_axis_tdata       (s_axis_tdata),
      .s_axis_tvalid      (s_axis_tvalid),
      .s_axis_tready      (s_axis_tready),
      .s_axis_tlast       (s_axis_tlast),
      .s_axis_tuser       (s_axis_tuser),
      .cfg_loaded         (cfg_loaded),
      .act_score_thresh   (act_score_thresh),
      .act_out_thresh     (act_out_thresh),
      .act_cls_k          (act_cls_k),
      .act_box_k          (act_box_k),
      .act_decay_k        (act_decay_k),
      .act_strides        (act_strides),
      .fe_valid           (fe_valid),
      .fe_ready           (fe_ready),
      .fe_last            (fe_last),
      .fe_box             (fe_box),
      .fe_score           (fe_score),
      .fe_class           (fe_class),
      .fe_camera          (fe_camera),
      .fe_frame           (fe_frame),
      .fe_out_thresh      (fe_out_thresh),
      .fe_decay_k         (fe_decay_k),
      .ev_anchor          (ev_anchor),
      .ev_survivor        (ev_survivor),
      .ev_dropped_survivor(ev_dropped_survivor),
      .ev_dropped_beat    (ev_dropped_beat)
  );

  back_end u_back_end (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .fe_valid     (fe_valid),
      .fe_ready     (fe_ready),
      .fe_last      (fe_last),
      .fe_box       (fe_box),
      .fe_score     (fe_score),
      .fe_class     (fe_class),
      .fe_camera    (fe_camera),
      .fe_frame     (fe_frame),
      .fe_out_thresh(fe_out_thresh),
      .fe_decay_k   (fe_decay_k),
      .m_axis_tdata (m_axis_tdata),
      .m_axis_tvalid(m_axis_tvalid),
      .m_axis_tready(m_axis_tready),
      .m_axis_tlast (m_axis_tlast),
      .m_axis_tuser (m_axis_tuser),
      .tile_row     (tile_row),
      .tile_cmax    (tile_cmax),
      .tile_ret     (tile_ret),
      .ev_frame_done(ev_frame_done),
      .ev_detection (ev_detection),
      .ev_stall     (ev_stall),
      .rescore_busy (rescore_busy)
  );

  // IoU tiles, west to east; scan chains run through them in order
  iou_tile u_tile0 (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .tile_id    (3'd0),
      .row_op     (tile_row[0][1:0]),
      .row_index  (tile_row[0][9:2]),
      .row_box    (tile_row[0][65:10]),
      .row_area   (tile_row[0][93:66]),
      .row_class  (tile_row[0][97:94]),
      .cmax_valid (tile_cmax[0][0]),
      .cmax_parity(tile_cmax[0][1]),
      .cmax_sq    (tile_cmax[0][17:2]),
      .ret_valid  (tile_ret[0][0]),
      .ret_csq    (tile_ret[0][16:1]),
      .ret_dmax   (tile_ret[0][32:17]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[3:0]),
      .scan_out   (tile_scan[0])
  );
  iou_tile u_tile1 (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .tile_id    (3'd1),
      .row_op     (tile_row[1][1:0]),
      .row_index  (tile_row[1][9:2]),
      .row_box    (tile_row[1][65:10]),
      .row_area   (tile_row[1][93:66]),
      .row_class  (tile_row[1][97:94]),
      .cmax_valid (tile_cmax[1][0]),
      .cmax_parity(tile_cmax[1][1]),
      .cmax_sq    (tile_cmax[1][17:2]),
      .ret_valid  (tile_ret[1][0]),
      .ret_csq    (tile_ret[1][16:1]),
      .ret_dmax   (tile_ret[1][32:17]),
      .scan_en    (scan_en),
      .scan_in    (tile_scan[0]),
      .scan_out   (tile_scan[1])
  );
  iou_tile u_tile2 (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .tile_id    (3'd2),
      .row_op     (tile_row[2][1:0]),
      .row_index  (tile_row[2][9:2]),
      .row_box    (tile_row[2][65:10]),
      .row_area   (tile_row[2][93:66]),
      .row_class  (tile_row[2][97:94]),
      .cmax_valid (tile_cmax[2][0]),
      .cmax_parity(tile_cmax[2][1]),
      .cmax_sq    (tile_cmax[2][17:2]),
      .ret_valid  (tile_ret[2][0]),
      .ret_csq    (tile_ret[2][16:1]),
      .ret_dmax   (tile_ret[2][32:17]),
      .scan_en    (scan_en),
      .scan_in    (tile_scan[1]),
      .scan_out   (tile_scan[2])
  );
  iou_tile u_tile3 (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .tile_id    (3'd3),
      .row_op     (tile_row[3][1:0]),
      .row_index  (tile_row[3][9:2]),
      .row_box    (tile_row[3][65:10]),
      .row_area   (tile_row[3][93:66]),
      .row_class  (tile_row[3][97:94]),
      .cmax_valid (tile_cmax[3][0]),
      .cmax_parity(tile_cmax[3][1]),
      .cmax_sq    (tile_cmax[3][17:2]),
      .ret_valid  (tile_ret[3][0]),
      .ret_csq    (tile_ret[3][16:1]),
      .ret_dmax   (tile_ret[3][32:17]),
      .scan_en    (scan_en),
      .scan_in    (tile_scan[2]),
      .scan_out   (tile_scan[3])
  );
  iou_tile u_tile4 (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .tile_id    (3'd4),
      .row_op     (tile_row[4][1:0]),
      .row_index  (tile_row[4][9:2]),
      .row_box    (tile_row[4][65:10]),
      .row_area   (tile_row[4][93:66]),
      .row_class  (tile_row[4][97:94]),
      .cmax_valid (tile_cmax[4][0]),
      .cmax_parity(tile_cmax[4][1]),
      .cmax_sq    (tile_cmax[4][17:2]),
      .ret_valid  (tile_ret[4][0]),
      .ret_csq    (tile_ret[4][16:1]),
      .ret_dmax   (tile_ret[4][32:17]),
      .scan_en    (scan_en),
      .scan_in    (tile_scan[3]),
      .scan_out   (tile_scan[4])
  );
  iou_tile u_tile5 (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .tile_id    (3'd5),
      .row_op     (tile_row[5][1:0]),
      .row_index  (tile_row[5][9:2]),
      .row_box    (tile_row[5][65:10]),
      .row_area   (tile_row[5][93:66]),
      .row_class  (tile_row[5][97:94]),
      .cmax_valid (tile_cmax[5][0]),
      .cmax_parity(tile_cmax[5][1]),
      .cmax_sq    (tile_cmax[5][17:2]),
      .ret_valid  (tile_ret[5][0]),
      .ret_csq    (tile_ret[5][16:1]),
      .ret_dmax   (tile_ret[5][32:17]),
      .scan_en    (scan_en),
      .scan_in    (tile_scan[4]),
      .scan_out   (tile_scan[5])
  );
  iou_tile u_tile6 (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .tile_id    (3'd6),
      .row_op     (tile_row[6][1:0]),
      .row_index  (tile_row[6][9:2]),
      .row_box    (tile_row[6][65:10]),
      .row_area   (tile_row[6][93:66]),
      .row_class  (tile_row[6][97:94]),
      .cmax_valid (tile_cmax[6][0]),
      .cmax_parity(tile_cmax[6][1]),
      .cmax_sq    (tile_cmax[6][17:2]),
      .ret_valid  (tile_ret[6][0]),
      .ret_csq    (tile_ret[6][16:1]),
      .ret_dmax   (tile_ret[6][32:17]),
      .scan_en    (scan_en),
      .scan_in    (tile_scan[5]),
      .scan_out   (tile_scan[6])
  );
  iou_tile u_tile7 (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .tile_id    (3'd7),
      .row_op     (tile_row[7][1:0]),
      .row_index  (tile_row[7][9:2]),
      .row_box    (tile_row[7][65:10]),
      .row_area   (tile_row[7][93:66]),
      .row_class  (tile_row[7][97:94]),
      .cmax_valid (tile_cmax[7][0]),
      .cmax_parity(tile_cmax[7][1]),
      .cmax_sq    (tile_cmax[7][17:2]),
      .ret_valid  (tile_ret[7][0]),
      .ret_csq    (tile_ret[7][16:1]),
      .ret_dmax   (tile_ret[7][32:17]),
      .scan_en    (scan_en),
      .scan_in    (tile_scan[6]),
      .scan_out   (tile_scan[7])
  );

  // tile chains on scan_out[3:0]; the top's own chains are stitched after placement
  assign scan_out[3:0] = tile_scan[7];
  assign scan_out[7:4] = 4'b0000;

endmodule
