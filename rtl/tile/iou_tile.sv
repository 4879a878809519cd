// IoU tile: 32 candidate columns in flops and IOU_LANES lanes that fold the IoU
// of the slot's row with every column into the column's cmax and decay
// maximum. In slot r the lanes visit the columns from r + 1 on, so the owner of
// candidate r + 1 folds it first and returns its cmax^2 and decay maximum two
// cycles after that fold. Columns are read and written in banks of
// 32 / IOU_LANES (column index mod IOU_LANES), one bank per lane each cycle.
// The reset is registered at the edge like every other port, so the tile
// leaves reset one cycle after rst_n rises, together with its port registers.
module iou_tile #(
    parameter int IOU_LANES = nms_pkg::IOU_LANES
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  tile_id,

    input  logic [1:0]  row_op,
    input  logic [7:0]  row_index,
    input  logic [55:0] row_box,
    input  logic [27:0] row_area,
    input  logic [3:0]  row_class,

    input  logic        cmax_valid,
    input  logic        cmax_parity,
    input  logic [15:0] cmax_sq,

    output logic        ret_valid,
    output logic [15:0] ret_csq,
    output logic [15:0] ret_dmax,

    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

  localparam int COLUMNS = 32;
  localparam int BANK_COLUMNS = COLUMNS / IOU_LANES;
  localparam int SLOT_CYCLES = COLUMNS / IOU_LANES;
  localparam int COUNT_WIDTH = $clog2(SLOT_CYCLES);
  localparam int LANE_DRAIN = 19;

  assign scan_out = '0;

  // input registers
  logic        port_reset_n;
  logic [1:0]  port_op;
  logic [7:0]  port_index;
  logic [13:0] port_x1;
  logic [13:0] port_y1;
  logic [13:0] port_x2;
  logic [13:0] port_y2;
  logic [27:0] port_area;
  logic [3:0]  port_class;
  logic [2:0]  port_tile;
  logic        port_cmax_valid;
  logic        port_cmax_parity;
  logic [15:0] port_cmax_square;

  always_ff @(posedge clk) begin
    port_reset_n <= rst_n;
    port_op <= rst_n ? row_op : nms_pkg::ROW_IDLE;
    port_index <= row_index;
    port_x1 <= row_box[13:0];
    port_y1 <= row_box[27:14];
    port_x2 <= row_box[41:28];
    port_y2 <= row_box[55:42];
    port_area <= row_area;
    port_class <= row_class;
    port_tile <= tile_id;
    port_cmax_valid <= rst_n && cmax_valid;
    port_cmax_parity <= cmax_parity;
    port_cmax_square <= cmax_sq;
  end

  logic clear_or_reset;
  logic load_here;
  logic slot_start;

  assign clear_or_reset = port_op == nms_pkg::ROW_CLEAR || !port_reset_n;
  assign load_here = port_op == nms_pkg::ROW_LOAD && port_index[7:5] == port_tile;
  assign slot_start = port_op == nms_pkg::ROW_SLOT;

  // row of the current slot
  logic slot_clock;

  logic [13:0] slot_x1;
  logic [13:0] slot_y1;
  logic [13:0] slot_x2;
  logic [13:0] slot_y2;
  logic [27:0] slot_area;
  logic [3:0]  slot_class;
  logic [7:0]  slot_index;

  clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (slot_start || !port_reset_n),
      .scan_en  (scan_en),
      .gated_clk(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_x1 <= port_x1;
    slot_y1 <= port_y1;
    slot_x2 <= port_x2;
    slot_y2 <= port_y2;
    slot_area <= port_area;
    slot_class <= port_class;
    slot_index <= port_index;
  end

  // column store
  logic [13:0] column_x1 [COLUMNS];
  logic [13:0] column_y1 [COLUMNS];
  logic [13:0] column_x2 [COLUMNS];
  logic [13:0] column_y2 [COLUMNS];
  logic [27:0] column_area [COLUMNS];
  logic [3:0]  column_class [COLUMNS];
  logic        column_valid [COLUMNS];
  logic [15:0] column_cmax [COLUMNS];
  logic [15:0] column_dmax [COLUMNS];

  logic [COLUMNS-1:0] stage18_select;
  logic [COLUMNS-1:0] stage20_select;
  logic [15:0]        bank_cmax_write [IOU_LANES];
  logic [15:0]        bank_dmax_write [IOU_LANES];
  logic               bank_cmax_update [IOU_LANES];
  logic               bank_dmax_update [IOU_LANES];

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    localparam int BANK = column % IOU_LANES;

    logic data_clock;
    logic cmax_clock;
    logic dmax_clock;

    clock_gate u_data_gate (
        .clk      (clk),
        .enable   ((load_here && port_index[4:0] == 5'(column)) || clear_or_reset),
        .scan_en  (scan_en),
        .gated_clk(data_clock)
    );

    clock_gate u_cmax_gate (
        .clk      (clk),
        .enable   ((stage20_select[column] && bank_cmax_update[BANK]) || clear_or_reset),
        .scan_en  (scan_en),
        .gated_clk(cmax_clock)
    );

    clock_gate u_dmax_gate (
        .clk      (clk),
        .enable   ((stage20_select[column] && bank_dmax_update[BANK]) || clear_or_reset),
        .scan_en  (scan_en),
        .gated_clk(dmax_clock)
    );

    // clear and reset open every gate without a load, so valid drops
    always_ff @(posedge data_clock) begin
      column_x1[column] <= port_x1;
      column_y1[column] <= port_y1;
      column_x2[column] <= port_x2;
      column_y2[column] <= port_y2;
      column_area[column] <= port_area;
      column_class[column] <= port_class;
      column_valid[column] <= port_reset_n && port_op == nms_pkg::ROW_LOAD;
    end

    always_ff @(posedge cmax_clock) begin
      column_cmax[column] <= bank_cmax_write[BANK];
    end

    always_ff @(posedge dmax_clock) begin
      column_dmax[column] <= bank_dmax_write[BANK];
    end
  end

  // lane clock, open from a slot start until the last visit has drained
  logic                   lane_clock;
  logic [4:0]             lane_drain;
  logic                   issue_active;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      lane_drain <= '0;
    end else if (issue_active) begin
      lane_drain <= 5'(LANE_DRAIN);
    end else if (lane_drain != '0) begin
      lane_drain <= lane_drain - 5'd1;
    end
  end

  clock_gate u_lane_gate (
      .clk      (clk),
      .enable   (slot_start || issue_active || lane_drain != '0 || !port_reset_n),
      .scan_en  (scan_en),
      .gated_clk(lane_clock)
  );

  // issue: lane l visits column r + 1 + c * IOU_LANES + l in cycle c
  logic [COUNT_WIDTH-1:0] issue_count;
  logic                   issue_first;
  logic                   issue_parity;
  logic [COLUMNS-1:0]     issue_select;
  logic [4:0]             issue_index [IOU_LANES];

  logic [COLUMNS-1:0] start_select;

  always_comb begin
    start_select = '0;
    for (int lane = 0; lane < IOU_LANES; lane++) begin
      start_select = start_select | (COLUMNS'(1) << 5'(port_index[4:0] + 5'(lane + 1)));
    end
  end

  always_ff @(posedge lane_clock) begin
    if (!port_reset_n) begin
      issue_active <= 1'b0;
    end else if (slot_start) begin
      issue_active <= 1'b1;
    end else if (issue_count == COUNT_WIDTH'(SLOT_CYCLES - 1)) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (slot_start) begin
      issue_count <= '0;
      issue_first <= 1'b1;
      issue_parity <= port_index[0];
      issue_select <= start_select;
    end else begin
      issue_count <= issue_count + COUNT_WIDTH'(1);
      issue_first <= 1'b0;
      issue_select <= {issue_select[COLUMNS-1-IOU_LANES:0], issue_select[COLUMNS-1-:IOU_LANES]};
    end
  end

  for (genvar lane = 0; lane < IOU_LANES; lane++) begin : gen_issue
    always_ff @(posedge lane_clock) begin
      if (slot_start) begin
        issue_index[lane] <= 5'(port_index[4:0] + 5'(lane + 1));
      end else begin
        issue_index[lane] <= 5'(issue_index[lane] + 5'(IOU_LANES));
      end
    end
  end

  // column read, one bank per lane
  localparam int RECORD_WIDTH = 4 * 14 + 28 + 4 + 1;

  logic [RECORD_WIDTH-1:0] bank_record [IOU_LANES];
  logic [RECORD_WIDTH-1:0] lane_record [IOU_LANES];

  always_comb begin
    for (int bank = 0; bank < IOU_LANES; bank++) begin
      bank_record[bank] = '0;
      for (int entry = 0; entry < BANK_COLUMNS; entry++) begin
        if (issue_select[bank+IOU_LANES*entry]) begin
          bank_record[bank] = bank_record[bank] | {column_x1[bank+IOU_LANES*entry],
                                                   column_y1[bank+IOU_LANES*entry],
                                                   column_x2[bank+IOU_LANES*entry],
                                                   column_y2[bank+IOU_LANES*entry],
                                                   column_area[bank+IOU_LANES*entry],
                                                   column_class[bank+IOU_LANES*entry],
                                                   column_valid[bank+IOU_LANES*entry]};
        end
      end
    end
  end

  // row fields for stage 2, shared by the lanes
  logic [13:0] stage2_row_x1;
  logic [13:0] stage2_row_y1;
  logic [13:0] stage2_row_x2;
  logic [13:0] stage2_row_y2;
  logic [27:0] stage2_row_area;
  logic [14:0] stage2_row_width;
  logic [14:0] stage2_row_height;

  always_ff @(posedge lane_clock) begin
    stage2_row_x1 <= slot_x1;
    stage2_row_y1 <= slot_y1;
    stage2_row_x2 <= slot_x2;
    stage2_row_y2 <= slot_y2;
    stage2_row_area <= slot_area;
  end

  assign stage2_row_width = {1'b0, stage2_row_x2} - {1'b0, stage2_row_x1};
  assign stage2_row_height = {1'b0, stage2_row_y2} - {1'b0, stage2_row_y1};

  // lanes
  logic [15:0] fold_row_square;
  logic [31:0] bank_maxima [IOU_LANES];
  logic [4:0]  stage17_index [IOU_LANES];
  logic [4:0]  stage18_index [IOU_LANES];
  logic [15:0] fold_cmax [IOU_LANES];
  logic [15:0] fold_dmax [IOU_LANES];
  logic [4:0]  stage19_index [IOU_LANES];
  logic [4:0]  stage20_index [IOU_LANES];
  logic        stage20_cmax_update [IOU_LANES];
  logic        stage20_dmax_update [IOU_LANES];
  logic [15:0] stage20_iou [IOU_LANES];
  logic [15:0] stage20_difference [IOU_LANES];

  for (genvar lane = 0; lane < IOU_LANES; lane++) begin : gen_lane
    logic [13:0] read_x1;
    logic [13:0] read_y1;
    logic [13:0] read_x2;
    logic [13:0] read_y2;
    logic [27:0] read_area;
    logic [3:0]  read_class;
    logic        read_valid;
    logic        read_later;
    logic [15:0] read_cmax;
    logic [15:0] read_dmax;

    assign lane_record[lane] = bank_record[int'(issue_index[lane]) % IOU_LANES];
    assign {read_x1, read_y1, read_x2, read_y2, read_area, read_class, read_valid} = lane_record[lane];

    // the column's candidate index is {tile, column}
    assign read_later = {port_tile, issue_index[lane]} > slot_index;
    assign {read_cmax, read_dmax} = bank_maxima[int'(stage18_index[lane]) % IOU_LANES];

    iou_lane u_lane (
        .clk                (lane_clock),
        .rst_n              (port_reset_n),
        .column_x1          (read_x1),
        .column_y1          (read_y1),
        .column_x2          (read_x2),
        .column_y2          (read_y2),
        .column_area        (read_area),
        .column_index       (issue_index[lane]),
        .fold_enable        (issue_active && read_valid && read_later && read_class == slot_class),
        .stage2_row_x1      (stage2_row_x1),
        .stage2_row_y1      (stage2_row_y1),
        .stage2_row_x2      (stage2_row_x2),
        .stage2_row_y2      (stage2_row_y2),
        .stage2_row_width   (stage2_row_width),
        .stage2_row_height  (stage2_row_height),
        .stage2_row_area    (stage2_row_area),
        .read_cmax          (read_cmax),
        .read_dmax          (read_dmax),
        .row_square         (fold_row_square),
        .stage17_index      (stage17_index[lane]),
        .stage18_index      (stage18_index[lane]),
        .fold_cmax          (fold_cmax[lane]),
        .fold_dmax          (fold_dmax[lane]),
        .stage19_index      (stage19_index[lane]),
        .stage20_index      (stage20_index[lane]),
        .stage20_cmax_update(stage20_cmax_update[lane]),
        .stage20_dmax_update(stage20_dmax_update[lane]),
        .stage20_iou        (stage20_iou[lane]),
        .stage20_difference (stage20_difference[lane])
    );
  end

  // slot parity and the owner's first visit travel beside the lanes
  logic stage_parity [2:19];
  logic stage_finish [2:19];
  logic issue_finish;

  assign issue_finish = issue_active && issue_first
                     && {1'b0, port_tile, issue_index[0]} == {1'b0, slot_index} + 9'd1;

  always_ff @(posedge lane_clock) begin
    stage_parity[2] <= issue_parity;
    stage_finish[2] <= port_reset_n && issue_finish;
    for (int stage = 3; stage <= 19; stage++) begin
      stage_parity[stage] <= stage_parity[stage-1];
      stage_finish[stage] <= port_reset_n && stage_finish[stage-1];
    end
  end

  // one-hot columns of the maxima read and of the write-back
  always_ff @(posedge lane_clock) begin
    stage18_select <= '0;
    stage20_select <= '0;
    for (int lane = 0; lane < IOU_LANES; lane++) begin
      stage18_select[stage17_index[lane]] <= 1'b1;
      stage20_select[stage19_index[lane]] <= 1'b1;
    end
  end

  // cmax^2 of the last two rows, by parity
  logic [15:0] row_square [2];

  for (genvar parity = 0; parity < 2; parity++) begin : gen_row_square
    logic square_clock;

    clock_gate u_square_gate (
        .clk      (clk),
        .enable   ((port_cmax_valid && port_cmax_parity == 1'(parity)) || clear_or_reset),
        .scan_en  (scan_en),
        .gated_clk(square_clock)
    );

    always_ff @(posedge square_clock) begin
      row_square[parity] <= clear_or_reset ? 16'd0 : port_cmax_square;
    end
  end

  // fold: maxima read in stage 18, compared in stage 19, written in stage 20
  assign fold_row_square = row_square[stage_parity[19]];

  always_comb begin
    for (int bank = 0; bank < IOU_LANES; bank++) begin
      bank_maxima[bank] = '0;
      for (int entry = 0; entry < BANK_COLUMNS; entry++) begin
        if (stage18_select[bank+IOU_LANES*entry]) begin
          bank_maxima[bank] = bank_maxima[bank] | {column_cmax[bank+IOU_LANES*entry],
                                                   column_dmax[bank+IOU_LANES*entry]};
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < IOU_LANES; bank++) begin
      bank_cmax_write[bank] = '0;
      bank_dmax_write[bank] = '0;
      bank_cmax_update[bank] = 1'b0;
      bank_dmax_update[bank] = 1'b0;
      for (int lane = 0; lane < IOU_LANES; lane++) begin
        if (int'(stage20_index[lane]) % IOU_LANES == bank) begin
          bank_cmax_write[bank] = stage20_iou[lane];
          bank_dmax_write[bank] = stage20_difference[lane];
          bank_cmax_update[bank] = stage20_cmax_update[lane];
          bank_dmax_update[bank] = stage20_dmax_update[lane];
        end
      end
      if (clear_or_reset) begin
        bank_cmax_write[bank] = '0;
        bank_dmax_write[bank] = '0;
      end
    end
  end

  // finished column, squarer and return register
  logic        finish_valid;
  logic [15:0] finish_cmax;
  logic [15:0] finish_dmax;
  logic        square_valid;
  logic [21:0] square_product0;
  logic [21:0] square_product1;
  logic [19:0] square_product2;
  logic [15:0] square_dmax;
  logic [31:0] square_sum;
  logic        return_valid;

  always_ff @(posedge clk) begin
    finish_valid <= port_reset_n && stage_finish[19];
    finish_cmax <= fold_cmax[0];
    finish_dmax <= fold_dmax[0];
  end

  always_ff @(posedge clk) begin
    square_valid <= port_reset_n && finish_valid;
    square_product0 <= finish_cmax * finish_cmax[5:0];
    square_product1 <= finish_cmax * finish_cmax[11:6];
    square_product2 <= finish_cmax * finish_cmax[15:12];
    square_dmax <= finish_dmax;
  end

  assign square_sum = {10'd0, square_product0}
                    + {4'd0, square_product1, 6'd0}
                    + {square_product2, 12'd0}
                    + 32'h0000_8000;

  // The return takes the registered reset only: the reset port has too little
  // of the period left inside the tile. A return that leaves in the first
  // cycle of a reset meets the spine's own reset and is dropped there.
  assign return_valid = port_reset_n && square_valid;

  always_ff @(posedge clk) begin
    ret_valid <= return_valid;
    ret_csq <= return_valid ? square_sum[31:16] : 16'd0;
    ret_dmax <= return_valid ? square_dmax : 16'd0;
  end

endmodule
