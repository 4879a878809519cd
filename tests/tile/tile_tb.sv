// Eight IoU tiles with a behavioural feeder and spine, returns checked against
// the reference model frame by frame
module tile_tb;

  parameter int IOU_LANES = 2;

  // spine registers between ret_ and cmax_, +spine_delay=N
  localparam int MAX_SPINE_DELAY = 32;
  int    spine_delay = 4;
  string vectors = "tile.vec";

  localparam int TILES = 8;
  localparam int SLOT_CYCLES = 32 / IOU_LANES;
  localparam int CANDIDATES = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // row bus
  logic [1:0]  row_op = 2'd0;
  logic [7:0]  row_index = '0;
  logic [55:0] row_box = '0;
  logic [27:0] row_area = '0;
  logic [3:0]  row_class = '0;

  // returns and cmax^2 broadcast
  logic        ret_valid [TILES];
  logic [15:0] ret_csq [TILES];
  logic [15:0] ret_dmax [TILES];
  logic [3:0]  scan_out [TILES];
  logic        cmax_valid;
  logic        cmax_parity;
  logic [15:0] cmax_sq;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    iou_tile #(.IOU_LANES(IOU_LANES)) u_tile (
        .clk        (clk),
        .rst_n      (rst_n),
        .tile_id    (3'(tile)),
        .row_op     (row_op),
        .row_index  (row_index),
        .row_box    (row_box),
        .row_area   (row_area),
        .row_class  (row_class),
        .cmax_valid (cmax_valid),
        .cmax_parity(cmax_parity),
        .cmax_sq    (cmax_sq),
        .ret_valid  (ret_valid[tile]),
        .ret_csq    (ret_csq[tile]),
        .ret_dmax   (ret_dmax[tile]),
        .scan_en    (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out[tile])
    );
  end

  // spine: OR of the returns, SPINE_DELAY registers, broadcast with parity
  logic        merged_valid;
  logic [15:0] merged_csq;
  logic [15:0] merged_dmax;
  int          merged_drivers;

  always_comb begin
    merged_valid = 1'b0;
    merged_csq = '0;
    merged_dmax = '0;
    merged_drivers = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      merged_valid = merged_valid | ret_valid[tile];
      merged_csq = merged_csq | ret_csq[tile];
      merged_dmax = merged_dmax | ret_dmax[tile];
      merged_drivers += int'(ret_valid[tile]);
    end
  end

  logic        spine_valid [MAX_SPINE_DELAY];
  logic        spine_parity [MAX_SPINE_DELAY];
  logic [15:0] spine_square [MAX_SPINE_DELAY];
  logic        next_parity;
  logic        frame_clear;

  // the k-th return of a frame is candidate k + 1
  always_ff @(posedge clk) begin
    if (frame_clear) begin
      next_parity <= 1'b1;
    end else if (merged_valid) begin
      next_parity <= !next_parity;
    end
    spine_valid[0] <= rst_n && merged_valid;
    spine_parity[0] <= next_parity;
    spine_square[0] <= merged_csq;
    for (int stage = 1; stage < MAX_SPINE_DELAY; stage++) begin
      spine_valid[stage] <= rst_n && spine_valid[stage-1];
      spine_parity[stage] <= spine_parity[stage-1];
      spine_square[stage] <= spine_square[stage-1];
    end
  end

  assign cmax_valid = spine_valid[spine_delay-1];
  assign cmax_parity = spine_parity[spine_delay-1];
  assign cmax_sq = spine_square[spine_delay-1];

  // checker
  logic [15:0] expect_csq [CANDIDATES];
  logic [15:0] expect_dmax [CANDIDATES];
  int          expect_count;
  int          return_count;
  int          errors = 0;
  int          checked = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (merged_drivers > 1) begin
        $display("%0t: %0d tiles return at once", $time, merged_drivers);
        errors++;
      end
      for (int tile = 0; tile < TILES; tile++) begin
        if (!ret_valid[tile] && (ret_csq[tile] != '0 || ret_dmax[tile] != '0)) begin
          $display("%0t: tile %0d drives ret_ data without ret_valid", $time, tile);
          errors++;
        end
      end
      if (merged_valid) begin
        if (return_count >= expect_count) begin
          $display("%0t: unexpected return csq=%h dmax=%h", $time, merged_csq, merged_dmax);
          errors++;
        end else if (merged_csq !== expect_csq[return_count] || merged_dmax !== expect_dmax[return_count]) begin
          if (errors < 20) begin
            $display("%0t: candidate %0d returns csq=%h dmax=%h, model csq=%h dmax=%h", $time,
                     return_count + 1, merged_csq, merged_dmax, expect_csq[return_count],
                     expect_dmax[return_count]);
          end
          errors++;
        end
        return_count++;
        checked++;
      end
    end
  end

  // feeder
  logic [13:0] box_x1 [CANDIDATES];
  logic [13:0] box_y1 [CANDIDATES];
  logic [13:0] box_x2 [CANDIDATES];
  logic [13:0] box_y2 [CANDIDATES];
  logic [27:0] box_area [CANDIDATES];
  logic [3:0]  box_class [CANDIDATES];

  task automatic drive(input logic [1:0] op, input int candidate);
    @(negedge clk);
    row_op = op;
    if (op == nms_pkg::ROW_IDLE) begin
      row_index = 8'($urandom);
      row_box = 56'({$urandom, $urandom});
      row_area = 28'($urandom);
      row_class = 4'($urandom);
    end else begin
      row_index = 8'(candidate);
      row_box = {box_y2[candidate], box_x2[candidate], box_y1[candidate], box_x1[candidate]};
      row_area = box_area[candidate];
      row_class = box_class[candidate];
    end
  endtask

  initial begin
    int    file;
    int    frames;
    int    count;
    int    mode;
    int    frame_errors;
    string tag;
    logic [31:0] field [6];

    if ($value$plusargs("spine_delay=%d", spine_delay) && (spine_delay < 1 || spine_delay > MAX_SPINE_DELAY)) begin
      $fatal(1, "FAIL spine_delay %0d out of range", spine_delay);
    end
    void'($value$plusargs("vectors=%s", vectors));
    frame_clear = 1'b1;
    expect_count = 0;
    return_count = 0;
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", vectors);
    end

    repeat (4) drive(nms_pkg::ROW_IDLE, 0);
    rst_n = 1'b1;
    repeat (2) drive(nms_pkg::ROW_IDLE, 0);

    frames = 0;
    while ($fscanf(file, "%s %d %d\n", tag, count, mode) == 3) begin
      if (tag != "frame" || count < 0 || count > CANDIDATES) begin
        $fatal(1, "FAIL bad frame header in %s", vectors);
      end
      for (int candidate = 0; candidate < count; candidate++) begin
        if ($fscanf(file, "%h %h %h %h %h %h\n", field[0], field[1], field[2], field[3], field[4],
                    field[5]) != 6) begin
          $fatal(1, "FAIL short frame in %s", vectors);
        end
        box_x1[candidate] = field[0][13:0];
        box_y1[candidate] = field[1][13:0];
        box_x2[candidate] = field[2][13:0];
        box_y2[candidate] = field[3][13:0];
        box_area[candidate] = field[4][27:0];
        box_class[candidate] = field[5][3:0];
      end
      for (int slot = 0; slot < count - 1; slot++) begin
        if ($fscanf(file, "%h %h\n", field[0], field[1]) != 2) begin
          $fatal(1, "FAIL short frame in %s", vectors);
        end
        expect_csq[slot] = field[0][15:0];
        expect_dmax[slot] = field[1][15:0];
      end
      frame_errors = errors;

      // clear and load
      drive(nms_pkg::ROW_CLEAR, 0);
      frame_clear = 1'b1;
      return_count = 0;
      expect_count = count > 1 ? count - 1 : 0;
      for (int candidate = 0; candidate < count; candidate++) begin
        drive(nms_pkg::ROW_LOAD, candidate);
        frame_clear = 1'b0;
        if (mode == 1) begin
          repeat ($urandom_range(0, 2)) drive(nms_pkg::ROW_IDLE, 0);
        end
      end
      frame_clear = 1'b0;
      repeat (3) drive(nms_pkg::ROW_IDLE, 0);

      // slots 0 to N-2, one every SLOT_CYCLES unless the feeder stalls;
      // mode 2 resets the tiles for one cycle halfway through instead
      for (int row = 0; row < count - 1; row++) begin
        if (mode == 2 && row == count / 2) begin
          @(negedge clk);
          rst_n = 1'b0;
          @(negedge clk);
          rst_n = 1'b1;
          expect_count = return_count;
          break;
        end
        drive(nms_pkg::ROW_SLOT, row);
        repeat (SLOT_CYCLES - 1) drive(nms_pkg::ROW_IDLE, 0);
        if (mode == 1 && $urandom_range(0, 3) == 0) begin
          repeat ($urandom_range(1, 20)) drive(nms_pkg::ROW_IDLE, 0);
        end
      end
      repeat (SLOT_CYCLES + 40) drive(nms_pkg::ROW_IDLE, 0);

      if (return_count != expect_count) begin
        $display("frame %0d: %0d returns, model %0d", frames, return_count, expect_count);
        errors++;
      end
      $display("frame %0d: %0d candidates, %0d returns, %0d errors", frames, count, return_count,
               errors - frame_errors);
      frames++;
    end
    $fclose(file);

    if (frames == 0) begin
      $fatal(1, "FAIL no frames in %s", vectors);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL iou_tile IOU_LANES=%0d spine_delay=%0d errors=%0d returns=%0d", IOU_LANES, spine_delay,
             errors, checked);
    end
    $display("PASS iou_tile IOU_LANES=%0d spine_delay=%0d frames=%0d returns=%0d", IOU_LANES, spine_delay,
             frames, checked);
    $finish;
  end

endmodule
