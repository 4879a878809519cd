// One IoU lane, from the column read to the fold. It forms the intersection
// and union of the row with one column a cycle, divides through the reciprocal
// and squares the result, 18 stages after the column read. Stage 19 compares
// the IoU and iou^2 - cmax_r^2 with the column's maxima, read in stage 18, and
// stage 20 holds what the tile writes back into the column store.
module iou_lane (
    input  logic        clk,
    input  logic        rst_n,

    // column read in the issue stage
    input  logic [13:0] column_x1,
    input  logic [13:0] column_y1,
    input  logic [13:0] column_x2,
    input  logic [13:0] column_y2,
    input  logic [27:0] column_area,
    input  logic [4:0]  column_index,
    input  logic        fold_enable,

    // row of the slot, stage 2
    input  logic [13:0] stage2_row_x1,
    input  logic [13:0] stage2_row_y1,
    input  logic [13:0] stage2_row_x2,
    input  logic [13:0] stage2_row_y2,
    input  logic [14:0] stage2_row_width,
    input  logic [14:0] stage2_row_height,
    input  logic [27:0] stage2_row_area,

    // column maxima read in stage 18, row cmax^2 in stage 19
    input  logic [15:0] read_cmax,
    input  logic [15:0] read_dmax,
    input  logic [15:0] row_square,

    output logic [4:0]  stage17_index,
    output logic [4:0]  stage18_index,
    output logic [15:0] fold_cmax,
    output logic [15:0] fold_dmax,
    output logic [4:0]  stage19_index,
    output logic [4:0]  stage20_index,
    output logic        stage20_cmax_update,
    output logic        stage20_dmax_update,
    output logic [15:0] stage20_iou,
    output logic [15:0] stage20_difference
);

  // enable and column index travel with every visit
  logic       stage_enable [2:19];
  logic [4:0] stage_index [2:20];

  // stage 2: column read
  logic [13:0] stage2_x1;
  logic [13:0] stage2_y1;
  logic [13:0] stage2_x2;
  logic [13:0] stage2_y2;
  logic [27:0] stage2_area;

  always_ff @(posedge clk) begin
    stage2_x1 <= column_x1;
    stage2_y1 <= column_y1;
    stage2_x2 <= column_x2;
    stage2_y2 <= column_y2;
    stage2_area <= column_area;
  end

  // stage 3: intersection sides
  // Each side is min(x2) - max(x1), zero when negative. All four differences
  // are formed and clamped while the corners are compared, so the select is
  // the last step before the register.
  logic        x2_from_row;
  logic        x1_from_row;
  logic        y2_from_row;
  logic        y1_from_row;
  logic [14:0] width_row_column;
  logic [14:0] width_column_row;
  logic [14:0] width_column;
  logic [14:0] height_row_column;
  logic [14:0] height_column_row;
  logic [14:0] height_column;
  logic [13:0] width_row_clamped;
  logic [13:0] width_row_column_clamped;
  logic [13:0] width_column_row_clamped;
  logic [13:0] width_column_clamped;
  logic [13:0] height_row_clamped;
  logic [13:0] height_row_column_clamped;
  logic [13:0] height_column_row_clamped;
  logic [13:0] height_column_clamped;
  logic [13:0] width;
  logic [13:0] height;

  logic [13:0] stage3_width;
  logic [13:0] stage3_height;
  logic [28:0] stage3_area_sum;

  assign x2_from_row = stage2_row_x2 <= stage2_x2;
  assign x1_from_row = stage2_row_x1 >= stage2_x1;
  assign y2_from_row = stage2_row_y2 <= stage2_y2;
  assign y1_from_row = stage2_row_y1 >= stage2_y1;

  assign width_row_column = {1'b0, stage2_row_x2} - {1'b0, stage2_x1};
  assign width_column_row = {1'b0, stage2_x2} - {1'b0, stage2_row_x1};
  assign width_column = {1'b0, stage2_x2} - {1'b0, stage2_x1};
  assign height_row_column = {1'b0, stage2_row_y2} - {1'b0, stage2_y1};
  assign height_column_row = {1'b0, stage2_y2} - {1'b0, stage2_row_y1};
  assign height_column = {1'b0, stage2_y2} - {1'b0, stage2_y1};

  assign width_row_clamped = stage2_row_width[14] ? 14'd0 : stage2_row_width[13:0];
  assign width_row_column_clamped = width_row_column[14] ? 14'd0 : width_row_column[13:0];
  assign width_column_row_clamped = width_column_row[14] ? 14'd0 : width_column_row[13:0];
  assign width_column_clamped = width_column[14] ? 14'd0 : width_column[13:0];
  assign height_row_clamped = stage2_row_height[14] ? 14'd0 : stage2_row_height[13:0];
  assign height_row_column_clamped = height_row_column[14] ? 14'd0 : height_row_column[13:0];
  assign height_column_row_clamped = height_column_row[14] ? 14'd0 : height_column_row[13:0];
  assign height_column_clamped = height_column[14] ? 14'd0 : height_column[13:0];

  always_comb begin
    case ({x2_from_row, x1_from_row})
      2'b11:   width = width_row_clamped;
      2'b10:   width = width_row_column_clamped;
      2'b01:   width = width_column_row_clamped;
      default: width = width_column_clamped;
    endcase
    case ({y2_from_row, y1_from_row})
      2'b11:   height = height_row_clamped;
      2'b10:   height = height_row_column_clamped;
      2'b01:   height = height_column_row_clamped;
      default: height = height_column_clamped;
    endcase
  end

  always_ff @(posedge clk) begin
    stage3_width <= width;
    stage3_height <= height;
    stage3_area_sum <= {1'b0, stage2_row_area} + {1'b0, stage2_area};
  end

  // stage 4: intersection area, two partial products
  logic [20:0] stage4_product_low;
  logic [20:0] stage4_product_high;
  logic [28:0] stage4_area_sum;
  logic        stage4_overlap;

  always_ff @(posedge clk) begin
    stage4_product_low <= stage3_width * stage3_height[6:0];
    stage4_product_high <= stage3_width * stage3_height[13:7];
    stage4_area_sum <= stage3_area_sum;
    stage4_overlap <= stage3_width != '0 && stage3_height != '0;
  end

  // stage 5: intersection
  logic [27:0] stage5_intersection;
  logic [28:0] stage5_area_sum;

  always_ff @(posedge clk) begin
    stage5_intersection <= 28'(stage4_product_low + {stage4_product_high, 7'd0});
    stage5_area_sum <= stage4_area_sum;
  end

  // stage 6: union
  logic [27:0] stage6_intersection;
  logic [28:0] stage6_union;

  always_ff @(posedge clk) begin
    stage6_intersection <= stage5_intersection;
    stage6_union <= stage5_area_sum - {1'b0, stage5_intersection};
  end

  // reciprocal of the union, 7 cycles
  logic [18:0] union_reciprocal;

  recip #(
      .D_WIDTH(29)
  ) u_recip (
      .clk(clk),
      .d  (stage6_union),
      .y  (union_reciprocal),
      .k  ()
  );

  // stage 7: leading zeros of the union
  // The intersection is shifted by the union's leading zeros, so the quotient
  // rnd(inter * y, k + 2) becomes rnd(aligned * y, 30) with a fixed shift.
  logic [4:0] union_zeros;

  logic [27:0] stage7_intersection;
  logic [4:0]  stage7_shift;

  always_comb begin
    union_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 29; bit_index++) begin
      if (stage6_union[bit_index]) begin
        union_zeros = 5'(28 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage7_intersection <= stage6_intersection;
    stage7_shift <= union_zeros;
  end

  // stages 8 to 13: aligned intersection, waiting for the reciprocal
  logic [28:0] stage_aligned [8:13];

  always_ff @(posedge clk) begin
    stage_aligned[8] <= {1'b0, stage7_intersection} << stage7_shift;
    for (int stage = 9; stage <= 13; stage++) begin
      stage_aligned[stage] <= stage_aligned[stage-1];
    end
  end

  // stage 14: quotient, six partial products of three reciprocal bits
  logic [31:0] stage14_partial0;
  logic [31:0] stage14_partial1;
  logic [31:0] stage14_partial2;
  logic [31:0] stage14_partial3;
  logic [31:0] stage14_partial4;
  logic [31:0] stage14_partial5;

  always_ff @(posedge clk) begin
    stage14_partial0 <= stage_aligned[13] * union_reciprocal[2:0];
    stage14_partial1 <= stage_aligned[13] * union_reciprocal[5:3];
    stage14_partial2 <= stage_aligned[13] * union_reciprocal[8:6];
    stage14_partial3 <= stage_aligned[13] * union_reciprocal[11:9];
    stage14_partial4 <= stage_aligned[13] * union_reciprocal[14:12];
    stage14_partial5 <= stage_aligned[13] * union_reciprocal[17:15];
  end

  // stage 15: partial products paired into three of six bits
  logic [34:0] stage15_product0;
  logic [34:0] stage15_product1;
  logic [34:0] stage15_product2;

  always_ff @(posedge clk) begin
    stage15_product0 <= {3'd0, stage14_partial0} + {stage14_partial1, 3'd0};
    stage15_product1 <= {3'd0, stage14_partial2} + {stage14_partial3, 3'd0};
    stage15_product2 <= {3'd0, stage14_partial4} + {stage14_partial5, 3'd0};
  end

  // stage 16: first two products added
  // Bits below 12 cannot carry into the rounding position once product2 is
  // added, so only the upper bits are kept.
  logic [40:0] quotient_partial;

  logic [40:12] stage16_partial;
  logic [34:0]  stage16_product2;

  assign quotient_partial = {6'd0, stage15_product0} + {stage15_product1, 6'd0};

  always_ff @(posedge clk) begin
    stage16_partial <= quotient_partial[40:12];
    stage16_product2 <= stage15_product2;
  end

  // stage 17: rounded and saturated IoU
  logic [46:12] quotient_sum;

  logic [15:0] stage17_iou;

  assign quotient_sum = {6'd0, stage16_partial} + stage16_product2 + {18'd1, 17'd0};

  always_ff @(posedge clk) begin
    stage17_iou <= quotient_sum[46] ? 16'hFFFF : quotient_sum[45:30];
  end

  // stage 18: square, three partial products
  logic [21:0] stage18_square0;
  logic [21:0] stage18_square1;
  logic [19:0] stage18_square2;
  logic [15:0] stage18_iou;

  always_ff @(posedge clk) begin
    stage18_square0 <= stage17_iou * stage17_iou[5:0];
    stage18_square1 <= stage17_iou * stage17_iou[11:6];
    stage18_square2 <= stage17_iou * stage17_iou[15:12];
    stage18_iou <= stage17_iou;
  end

  // stage 19: rounded square, column maxima
  logic [31:0] square_sum;

  logic [15:0] stage19_square;
  logic [15:0] stage19_iou;
  logic [15:0] stage19_cmax;
  logic [15:0] stage19_dmax;

  assign square_sum = {10'd0, stage18_square0}
                    + {4'd0, stage18_square1, 6'd0}
                    + {stage18_square2, 12'd0}
                    + 32'h0000_8000;

  always_ff @(posedge clk) begin
    stage19_square <= square_sum[31:16];
    stage19_iou <= stage18_iou;
    stage19_cmax <= read_cmax;
    stage19_dmax <= read_dmax;
  end

  // stage 20: fold decisions and write data
  // The maxima are read one stage ahead of the compare and written one stage
  // after it, so a column must not be visited again within 3 cycles. The slot
  // schedule revisits a column 31 cycles later at the earliest with one lane,
  // and 15 cycles later with two.
  logic [16:0] difference;
  logic        cmax_update;
  logic        dmax_update;

  assign difference = {1'b0, stage19_square} - {1'b0, row_square};
  assign cmax_update = stage_enable[19] && stage19_iou > stage19_cmax;
  assign dmax_update = stage_enable[19] && !difference[16] && difference[15:0] > stage19_dmax;
  assign fold_cmax = cmax_update ? stage19_iou : stage19_cmax;
  assign fold_dmax = dmax_update ? difference[15:0] : stage19_dmax;

  always_ff @(posedge clk) begin
    stage20_cmax_update <= rst_n && cmax_update;
    stage20_dmax_update <= rst_n && dmax_update;
    stage20_iou <= stage19_iou;
    stage20_difference <= difference[15:0];
  end

  // visit control, cleared by reset so that no stale fold follows it
  always_ff @(posedge clk) begin
    stage_enable[2] <= rst_n && fold_enable;
    stage_enable[3] <= rst_n && stage_enable[2];
    stage_enable[4] <= rst_n && stage_enable[3];
    stage_enable[5] <= rst_n && stage_enable[4] && stage4_overlap;
    for (int stage = 6; stage <= 19; stage++) begin
      stage_enable[stage] <= rst_n && stage_enable[stage-1];
    end
    stage_index[2] <= column_index;
    for (int stage = 3; stage <= 20; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
    end
  end

  assign stage17_index = stage_index[17];
  assign stage18_index = stage_index[18];
  assign stage19_index = stage_index[19];
  assign stage20_index = stage_index[20];

endmodule
