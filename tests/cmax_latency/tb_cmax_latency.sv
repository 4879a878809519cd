// cmax loop latency: cycles from a column's last fold in its owner tile to
// its cmax^2 being readable at the fold stage of every tile
`timescale 1ns / 1ps
module tb_cmax_latency;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = !clk;

  logic         fe_valid = 1'b0;
  logic         fe_ready;
  logic         fe_last = 1'b0;
  logic [63:0]  fe_box = '0;
  logic [15:0]  fe_score = '0;
  logic [3:0]   fe_class = '0;
  logic [2:0]   fe_camera = '0;
  logic [15:0]  fe_frame = '0;
  logic [15:0]  fe_out_thresh = '0;
  logic [20:0]  fe_decay_k = 21'd94548;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready = 1'b1;
  logic [7:0][nms_pkg::ROW_WIDTH-1:0]  tile_row;
  logic [7:0][nms_pkg::CMAX_WIDTH-1:0] tile_cmax;
  logic [7:0][nms_pkg::RET_WIDTH-1:0]  tile_ret;
  logic ev_frame_done;
  logic ev_detection;
  logic ev_stall;
  logic rescore_busy;

  back_end u_back_end (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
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
      .m_axis_tlast (m_axis_tlast),
      .m_axis_tuser (m_axis_tuser),
      .m_axis_tready(m_axis_tready),
      .tile_row     (tile_row),
      .tile_cmax    (tile_cmax),
      .tile_ret     (tile_ret),
      .ev_frame_done(ev_frame_done),
      .ev_detection (ev_detection),
      .ev_stall     (ev_stall),
      .rescore_busy (rescore_busy)
  );

  for (genvar tile = 0; tile < 8; tile++) begin : gen_tile
    logic [3:0] scan_out;
    iou_tile u_tile (
        .clk        (clk),
        .rst_n      (rst_n),
        .tile_id    (3'(tile)),
        .row_op     (tile_row[tile][1:0]),
        .row_index  (tile_row[tile][9:2]),
        .row_box    (tile_row[tile][65:10]),
        .row_area   (tile_row[tile][93:66]),
        .row_class  (tile_row[tile][97:94]),
        .cmax_valid (tile_cmax[tile][0]),
        .cmax_parity(tile_cmax[tile][1]),
        .cmax_sq    (tile_cmax[tile][17:2]),
        .ret_valid  (tile_ret[tile][0]),
        .ret_csq    (tile_ret[tile][16:1]),
        .ret_dmax   (tile_ret[tile][32:17]),
        .scan_en    (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out)
    );
  end

  // fold and broadcast events, taken from the tiles
  logic [7:0] last_fold;
  logic [7:0] square_write;

  for (genvar tile = 0; tile < 8; tile++) begin : gen_probe
    assign last_fold[tile] = gen_tile[tile].u_tile.stage_finish[19];
    assign square_write[tile] = gen_tile[tile].u_tile.port_cmax_valid;
  end

  int cycle = 0;

  // one frame of 256 survivors, then its end marker
  localparam int CANDIDATES = 256;
  logic start_feed = 1'b0;
  int sent = 0;

  always @(posedge clk) begin
    automatic logic [13:0] x = 14'($urandom_range(2000));
    automatic logic [13:0] y = 14'($urandom_range(2000));
    automatic int next = sent + int'(fe_valid && fe_ready);
    sent <= next;
    fe_valid <= start_feed && next <= CANDIDATES;
    if (!fe_valid || fe_ready) begin
      fe_last <= next == CANDIDATES;
      fe_box <= {2'b00, y + 14'd300, 2'b00, x + 14'd300, 2'b00, y, 2'b00, x};
      fe_score <= 16'($urandom);
      fe_class <= 4'($urandom_range(1));
    end
  end
  int fold_cycle = -1;
  int folds = 0;
  int writes [8];
  int latency = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (last_fold != 8'd0) begin
      if ($countones(last_fold) != 1) errors <= errors + 1;
      fold_cycle <= cycle;
      folds <= folds + 1;
    end
    for (int tile = 0; tile < 8; tile++) begin
      // the parity register is written at the end of this cycle and read by
      // the fold stage from the next one
      if (square_write[tile]) begin
        writes[tile] <= writes[tile] + 1;
        if (cycle + 1 - fold_cycle > latency) latency <= cycle + 1 - fold_cycle;
      end
    end
  end

  initial begin
    int limit;
    int candidates;
    if (!$value$plusargs("limit=%d", limit)) limit = 10;
    candidates = CANDIDATES;
    for (int tile = 0; tile < 8; tile++) writes[tile] = 0;
    // reset released away from the clock edge, as the synchronizer's flop does
    repeat (30) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    start_feed = 1'b1;
    while (!ev_frame_done && cycle < 100000) @(posedge clk);
    repeat (20) @(posedge clk);
    for (int tile = 0; tile < 8; tile++) begin
      if (writes[tile] != candidates - 1) begin
        $display("ERROR: tile %0d took %0d broadcasts, expected %0d", tile, writes[tile], candidates - 1);
        errors++;
      end
    end
    if (folds != candidates - 1) begin
      $display("ERROR: %0d returned columns, expected %0d", folds, candidates - 1);
      errors++;
    end
    $display("cmax_latency %0d", latency);
    if (errors == 0 && latency <= limit) $display("PASS");
    else $display("FAIL (limit %0d, %0d errors)", limit, errors);
    $finish;
  end

endmodule
