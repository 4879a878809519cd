// Back-end testbench: eight tiles, random record gaps and m_axis backpressure,
// every beat compared with the reference
`timescale 1ns / 1ps
module tb_back_end;

  localparam int MAX_RECORDS = 8192;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_FRAMES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = !clk;

  logic         fe_valid;
  logic         fe_ready;
  logic         fe_last;
  logic [63:0]  fe_box;
  logic [15:0]  fe_score;
  logic [3:0]   fe_class;
  logic [2:0]   fe_camera;
  logic [15:0]  fe_frame;
  logic [15:0]  fe_out_thresh;
  logic [20:0]  fe_decay_k;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready;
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

  logic [143:0] records [MAX_RECORDS];
  logic [143:0] expected [MAX_BEATS];
  logic [11:0]  frame_candidates [MAX_FRAMES];
  int record_count;
  int beat_count;
  int frame_count;
  int detection_count;
  int errors = 0;

  // record driver with random gaps
  int record_index = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
    end else if (!fe_valid || fe_ready) begin
      if (fe_valid && fe_ready) record_index <= record_index + 1;
      if (record_index + (fe_valid && fe_ready ? 1 : 0) < record_count && $urandom_range(99) < 70) begin
        automatic logic [143:0] r = records[record_index + (fe_valid && fe_ready ? 1 : 0)];
        fe_valid <= 1'b1;
        fe_last <= r[140];
        fe_box <= r[139:76];
        fe_score <= r[75:60];
        fe_class <= r[59:56];
        fe_camera <= r[55:53];
        fe_frame <= r[52:37];
        fe_out_thresh <= r[36:21];
        fe_decay_k <= r[20:0];
      end else begin
        fe_valid <= 1'b0;
      end
    end
  end

  // backpressure: random, with long stalls now and then
  int stall_left = 0;

  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      m_axis_tready <= 1'b0;
    end else if ($urandom_range(999) == 0) begin
      stall_left <= $urandom_range(3000);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= $urandom_range(99) < 60;
    end
  end

  // beat check and AXI stability
  int beat_index = 0;
  logic         held_valid = 1'b0;
  logic [129:0] held_beat;
  int frames_done = 0;
  int detections = 0;
  int stalls = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != held_beat)) begin
        $display("ERROR: beat changed while stalled");
        errors <= errors + 1;
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        if (beat_index >= beat_count) begin
          $display("ERROR: extra beat %h", m_axis_tdata);
          errors <= errors + 1;
        end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != expected[beat_index][129:0]) begin
          $display("ERROR: beat %0d got %b %b %h expected %b %b %h", beat_index, m_axis_tlast, m_axis_tuser,
                   m_axis_tdata, expected[beat_index][129], expected[beat_index][128],
                   expected[beat_index][127:0]);
          errors <= errors + 1;
        end
        beat_index <= beat_index + 1;
      end
      frames_done <= frames_done + int'(ev_frame_done);
      detections <= detections + int'(ev_detection);
      stalls <= stalls + int'(ev_stall);
    end
  end

  // rescore time per frame
  int busy_cycles = 0;
  int run_frame = 0;
  logic busy_last = 1'b0;
  int max_256 = 0;

  always @(posedge clk) begin
    busy_last <= rescore_busy;
    if (rescore_busy) busy_cycles <= busy_cycles + 1;
    if (rst_n && u_back_end.run_start) run_frame <= run_frame + 1;
    if (busy_last && !rescore_busy) begin
      if (busy_cycles != (int'(frame_candidates[run_frame-1]) - 1) * nms_pkg::SLOT_CYCLES) begin
        $display("ERROR: frame %0d rescore %0d cycles", run_frame - 1, busy_cycles);
        errors <= errors + 1;
      end
      if (frame_candidates[run_frame-1] == 256) begin
        $display("rescore_cycles %0d (frame %0d, 256 candidates)", busy_cycles, run_frame - 1);
        max_256 = busy_cycles;
      end
      busy_cycles <= 0;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    if ($test$plusargs("debug")) begin
      if (u_back_end.sort_start) begin
        automatic int total [4] = '{0, 0, 0, 0};
        for (int d = 0; d < 4; d++) for (int b = 0; b < 16; b++) total[d] += u_back_end.histogram[d][b];
        $display("%0d sort_start kept %0d histogram sums %0d %0d %0d %0d", cycle, u_back_end.kept, total[0], total[1], total[2], total[3]);
      end
      if (u_back_end.sort_done) $display("%0d sort_done", cycle);
      if (u_back_end.run_start) $display("%0d run_start n %0d", cycle, u_back_end.candidates);
      if (u_back_end.release_stores) $display("%0d release", cycle);
      if (u_back_end.dmax_valid) $display("%0d dmax %h", cycle, u_back_end.dmax);
      if (u_back_end.feed_row[1:0] == 3) $display("%0d slot %0d", cycle, u_back_end.feed_row[9:2]);
      if (u_back_end.decay_write) $display("%0d decay write %0d %h", cycle, u_back_end.decay_write_addr, u_back_end.decay_write_data);
    end
  end

  initial begin
    int fd;
    string dir;
    if (!$value$plusargs("cases=%s", dir)) dir = "cases";
    fd = $fopen({dir, "/counts.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL: no cases in %s", dir);
      $finish;
    end
    void'($fscanf(fd, "%d %d %d %d", record_count, beat_count, frame_count, detection_count));
    $fclose(fd);
    $readmemh({dir, "/records.hex"}, records);
    $readmemh({dir, "/expected.hex"}, expected);
    $readmemh({dir, "/candidates.hex"}, frame_candidates);
    // reset released away from the clock edge, as the synchronizer's flop does
    repeat (30) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (beat_index < beat_count && cycle < 400000) begin
      @(posedge clk);
      cycle++;
    end
    repeat (200) @(posedge clk);
    if (frames_done != frame_count) begin
      $display("ERROR: %0d frame-done pulses, %0d frames", frames_done, frame_count);
      errors++;
    end
    if (detections != detection_count) begin
      $display("ERROR: %0d detection pulses, %0d expected", detections, detection_count);
      errors++;
    end
    if (stalls != 0) begin
      $display("ERROR: %0d stall pulses", stalls);
      errors++;
    end
    $display("beats %0d of %0d, frames %0d, cycles %0d", beat_index, beat_count, frames_done, cycle);
    if (errors == 0 && beat_index == beat_count && max_256 != 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
