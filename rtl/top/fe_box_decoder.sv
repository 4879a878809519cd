// Box decoder, sigmoid and the front end's output register. A survivor spends
// 32 cycles in the two exponential lanes (left then right in lane 0, top then
// bottom in lane 1), and each finished side and the sigmoid pass through the
// shared reciprocal and one quotient pipeline into one of two result slots. A
// survivor starts only when its slot is free, and an end marker waits until
// both slots are empty, so records leave in arrival order.
module fe_box_decoder #(
    parameter int WIDTH = 608
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [1:0]       count,
    input  logic [WIDTH-1:0] head,
    input  logic [WIDTH-1:0] second,
    output logic             pop,

    output logic             fe_valid,
    input  logic             fe_ready,
    output logic             fe_last,
    output logic [63:0]      fe_box,
    output logic [15:0]      fe_score,
    output logic [3:0]       fe_class,
    output logic [2:0]       fe_camera,
    output logic [15:0]      fe_frame,
    output logic [15:0]      fe_out_thresh,
    output logic [20:0]      fe_decay_k,
    output logic             end_accepted
);

  // entry fields
  localparam int BOX_K = 512;
  localparam int CLS_K = 529;
  localparam int STRIDE = 546;
  localparam int ROW = 554;
  localparam int COLUMN = 566;
  localparam int CLASS = 578;
  localparam int LOGIT = 582;
  localparam int LEFT_MAX = 590;
  localparam int TOP_MAX = 598;
  localparam int MARKER = 606;
  localparam int CLOSING = 607;

  // sources of the reciprocal
  localparam logic [1:0] SOURCE_LANE0 = 2'd0;
  localparam logic [1:0] SOURCE_LANE1 = 2'd1;
  localparam logic [1:0] SOURCE_SIGMOID = 2'd2;

  localparam int RECIP_LATENCY = 7;

  // survivor sequencer
  logic       busy;
  logic [4:0] counter;
  logic       last_cycle;
  logic       lane_slot;
  logic       start_slot;
  logic [1:0] slot_busy;
  logic [1:0] slot_done;
  logic       output_free;

  logic             pop_survivor;
  logic             next_present;
  logic [WIDTH-1:0] next_entry;
  logic             start;
  logic             marker_load;

  assign pop_survivor = last_cycle;
  assign next_entry = pop_survivor ? second : head;
  assign next_present = pop_survivor ? count == 2'd2 : !busy && count != 2'd0;
  assign start = next_present && !next_entry[MARKER] && !slot_busy[start_slot];
  assign marker_load = !busy && count != 2'd0 && head[MARKER] && slot_busy == 2'b00 && output_free;
  assign pop = pop_survivor || marker_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      counter <= 5'd0;
      start_slot <= 1'b0;
      lane_slot <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        counter <= 5'd0;
        lane_slot <= start_slot;
        start_slot <= !start_slot;
      end else begin
        if (pop_survivor) begin
          busy <= 1'b0;
        end
        counter <= counter + 5'(busy);
      end
    end
  end

  // last_cycle is busy && counter == 31, decoded a cycle ahead so that pop and
  // start leave a flop. A start never falls on count 30, which is mid-survivor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_cycle <= 1'b0;
    end else begin
      last_cycle <= busy && counter == 5'd30;
    end
  end

  // survivor context
  logic [11:0] context_column;
  logic [11:0] context_row;
  logic [7:0]  context_stride;
  logic        context_slot;
  logic        centre_load;
  logic        centre_write;

  always_ff @(posedge clk) begin
    if (start) begin
      context_column <= next_entry[COLUMN+:12];
      context_row <= next_entry[ROW+:12];
      context_stride <= next_entry[STRIDE+:8];
      context_slot <= start_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_load <= 1'b0;
      centre_write <= 1'b0;
    end else begin
      centre_load <= start;
      centre_write <= centre_load;
    end
  end

  // right and bottom maxima, ready two cycles after the head changes
  logic [7:0] right_max;
  logic [7:0] bottom_max;

  fe_max16 u_right_max (
      .clk     (clk),
      .values  (head[256+:128]),
      .maximum (right_max),
      .position()
  );

  fe_max16 u_bottom_max (
      .clk     (clk),
      .values  (head[384+:128]),
      .maximum (bottom_max),
      .position()
  );

  // exponential lanes
  logic       lane_clock;
  logic       lane_enable;
  logic [1:0] lane_active;
  logic       second_side;
  logic [3:0] bin_index;
  logic [7:0] lane0_bin;
  logic [7:0] lane1_bin;
  logic [7:0] lane0_bmax;
  logic [7:0] lane1_bmax;

  assign lane_enable = lane_active != 2'b00 || !rst_n;

  clock_gate u_lane_gate (
      .clk      (clk),
      .enable   (lane_enable),
      .scan_en  (scan_en),
      .gated_clk(lane_clock)
  );

  // bins from 15 down to 0, the order the lanes' weighted sums expect
  assign second_side = counter[4];
  assign bin_index = ~counter[3:0];
  assign lane0_bin = second_side ? head[256 + 8*bin_index +: 8] : head[8*bin_index +: 8];
  assign lane1_bin = second_side ? head[384 + 8*bin_index +: 8] : head[128 + 8*bin_index +: 8];
  assign lane0_bmax = second_side ? right_max : head[LEFT_MAX+:8];
  assign lane1_bmax = second_side ? bottom_max : head[TOP_MAX+:8];

  logic [1:0]        lane_done;
  logic [1:0][20:0]  lane_sum;
  logic [1:0][23:0]  lane_weighted;
  logic [1:0]        lane_done_slot;
  logic [1:0]        lane_done_side;

  fe_exp_lane u_lane0 (
      .clk      (lane_clock),
      .rst_n    (rst_n),
      .in_valid (busy),
      .in_last  (bin_index == 4'd0),
      .in_index (bin_index),
      .in_bin   (lane0_bin),
      .in_bmax  (lane0_bmax),
      .in_box_k (head[BOX_K+:17]),
      .in_slot  (lane_slot),
      .in_side  (second_side),
      .active   (lane_active[0]),
      .done     (lane_done[0]),
      .sum      (lane_sum[0]),
      .weighted (lane_weighted[0]),
      .done_slot(lane_done_slot[0]),
      .done_side(lane_done_side[0])
  );

  fe_exp_lane u_lane1 (
      .clk      (lane_clock),
      .rst_n    (rst_n),
      .in_valid (busy),
      .in_last  (bin_index == 4'd0),
      .in_index (bin_index),
      .in_bin   (lane1_bin),
      .in_bmax  (lane1_bmax),
      .in_box_k (head[BOX_K+:17]),
      .in_slot  (lane_slot),
      .in_side  (second_side),
      .active   (lane_active[1]),
      .done     (lane_done[1]),
      .sum      (lane_sum[1]),
      .weighted (lane_weighted[1]),
      .done_slot(lane_done_slot[1]),
      .done_side(lane_done_side[1])
  );

  // sigmoid exponential
  logic        sigmoid_ready;
  logic [17:0] sigmoid_denominator;
  logic [16:0] sigmoid_numerator;
  logic        sigmoid_slot;

  fe_sigmoid u_sigmoid (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (start),
      .in_logit   (next_entry[LOGIT+:8]),
      .in_cls_k   (next_entry[CLS_K+:17]),
      .in_slot    (start_slot),
      .ready      (sigmoid_ready),
      .denominator(sigmoid_denominator),
      .numerator  (sigmoid_numerator),
      .slot       (sigmoid_slot)
  );

  // reciprocal requests, lane 0 first
  logic [2:0] request;
  logic [2:0] grant;

  assign grant[0] = request[0];
  assign grant[1] = request[1] && !request[0];
  assign grant[2] = request[2] && request[1:0] == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 3'b000;
    end else begin
      request <= ({sigmoid_ready, lane_done} | request) & ~grant;
    end
  end

  typedef struct packed {
    logic       valid;
    logic [1:0] source;
    logic       side;
    logic       slot;
  } tag_t;

  tag_t        divide_tag;
  logic [20:0] divisor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_tag.valid <= 1'b0;
    end else begin
      divide_tag.valid <= grant != 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (grant[0]) begin
      divisor <= lane_sum[0];
      divide_tag.source <= SOURCE_LANE0;
      divide_tag.side <= lane_done_side[0];
      divide_tag.slot <= lane_done_slot[0];
    end else if (grant[1]) begin
      divisor <= lane_sum[1];
      divide_tag.source <= SOURCE_LANE1;
      divide_tag.side <= lane_done_side[1];
      divide_tag.slot <= lane_done_slot[1];
    end else begin
      divisor <= 21'(sigmoid_denominator);
      divide_tag.source <= SOURCE_SIGMOID;
      divide_tag.side <= 1'b0;
      divide_tag.slot <= sigmoid_slot;
    end
  end

  logic [18:0] reciprocal;
  logic [4:0]  reciprocal_position;

  recip #(
      .D_WIDTH(21)
  ) u_recip (
      .clk(clk),
      .d  (divisor),
      .y  (reciprocal),
      .k  (reciprocal_position)
  );

  logic recip_tag_valid [RECIP_LATENCY];
  logic [1:0] recip_tag_source [RECIP_LATENCY];
  logic recip_tag_side [RECIP_LATENCY];
  logic recip_tag_slot [RECIP_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RECIP_LATENCY; i++) begin
        recip_tag_valid[i] <= 1'b0;
      end
    end else begin
      recip_tag_valid[0] <= divide_tag.valid;
      for (int i = 1; i < RECIP_LATENCY; i++) begin
        recip_tag_valid[i] <= recip_tag_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    recip_tag_source[0] <= divide_tag.source;
    recip_tag_side[0] <= divide_tag.side;
    recip_tag_slot[0] <= divide_tag.slot;
    for (int i = 1; i < RECIP_LATENCY; i++) begin
      recip_tag_source[i] <= recip_tag_source[i-1];
      recip_tag_side[i] <= recip_tag_side[i-1];
      recip_tag_slot[i] <= recip_tag_slot[i-1];
    end
  end

  // quotient stage 0: numerator and shift
  // A distance is rnd(W * Y, k + 10) and the sigmoid rnd(num * Y, k + 2). The
  // lane and sigmoid holding registers do not change before their result
  // returns here, because their next update is at least 16 cycles away.
  tag_t        quotient0_tag;
  logic [23:0] quotient0_numerator;
  logic [17:0] quotient0_reciprocal;
  logic [4:0]  quotient0_shift;
  logic        reciprocal_sigmoid;

  assign reciprocal_sigmoid = recip_tag_source[RECIP_LATENCY-1] == SOURCE_SIGMOID;

  always_ff @(posedge clk) begin
    quotient0_tag <= {recip_tag_valid[RECIP_LATENCY-1], recip_tag_source[RECIP_LATENCY-1], recip_tag_side[RECIP_LATENCY-1], recip_tag_slot[RECIP_LATENCY-1]};
    quotient0_reciprocal <= reciprocal[17:0];
    quotient0_shift <= reciprocal_position + (reciprocal_sigmoid ? 5'd2 : 5'd10);
    case (recip_tag_source[RECIP_LATENCY-1])
      SOURCE_LANE0: quotient0_numerator <= lane_weighted[0];
      SOURCE_LANE1: quotient0_numerator <= lane_weighted[1];
      default:      quotient0_numerator <= 24'(sigmoid_numerator);
    endcase
  end

  // quotient stage 1: six partial products of a numerator byte and half of Y
  tag_t             quotient1_tag;
  logic [2:0][16:0] quotient1_low;
  logic [2:0][16:0] quotient1_high;
  logic [4:0]       quotient1_shift;

  always_ff @(posedge clk) begin
    quotient1_tag <= quotient0_tag;
    for (int b = 0; b < 3; b++) begin
      quotient1_low[b] <= quotient0_numerator[8*b+:8] * quotient0_reciprocal[8:0];
      quotient1_high[b] <= quotient0_numerator[8*b+:8] * quotient0_reciprocal[17:9];
    end
    quotient1_shift <= quotient0_shift;
  end

  // quotient stage 2: byte products
  tag_t             quotient2_tag;
  logic [2:0][25:0] quotient2_product;
  logic [4:0]       quotient2_shift;

  always_ff @(posedge clk) begin
    quotient2_tag <= quotient1_tag;
    for (int b = 0; b < 3; b++) begin
      quotient2_product[b] <= {9'd0, quotient1_low[b]} + {quotient1_high[b], 9'd0};
    end
    quotient2_shift <= quotient1_shift;
  end

  // quotient stage 3: low two byte products with the rounding bit, which lies
  // at bit 29 at most (k + 10 - 1)
  tag_t        quotient3_tag;
  logic [34:0] quotient3_low;
  logic [25:0] quotient3_high;
  logic [4:0]  quotient3_shift;

  always_ff @(posedge clk) begin
    quotient3_tag <= quotient2_tag;
    quotient3_low <= 35'(quotient2_product[0]) + {1'b0, quotient2_product[1], 8'd0}
                   + (35'd1 << (quotient2_shift - 5'd1));
    quotient3_high <= quotient2_product[2];
    quotient3_shift <= quotient2_shift;
  end

  // quotient stage 4: sum
  tag_t        quotient4_tag;
  logic [41:0] quotient4_sum;
  logic [4:0]  quotient4_shift;

  always_ff @(posedge clk) begin
    quotient4_tag <= quotient3_tag;
    quotient4_sum <= 42'(quotient3_low) + {quotient3_high, 16'd0};
    quotient4_shift <= quotient3_shift;
  end

  // quotient stage 5: shift
  logic [41:0] quotient_shifted;
  tag_t        quotient5_tag;
  logic [16:0] quotient5_value;

  assign quotient_shifted = quotient4_sum >> quotient4_shift;

  always_ff @(posedge clk) begin
    quotient5_tag <= quotient4_tag;
    quotient5_value <= quotient_shifted[16:0];
  end

  // result slots
  logic [1:0][7:0]  slot_stride;
  logic [1:0][3:0]  slot_class;
  logic [1:0][21:0] slot_centre_x;
  logic [1:0][21:0] slot_centre_y;
  logic [1:0][15:0] slot_score;
  logic [1:0][13:0] slot_x1;
  logic [1:0][13:0] slot_y1;
  logic [1:0][13:0] slot_x2;
  logic [1:0][13:0] slot_y2;

  // anchor centre (2 col + 1) * stride * 2 in Q.2 pixels, from two partial
  // products by the stride's nibbles
  logic [16:0] centre_x_low;
  logic [16:0] centre_x_high;
  logic [16:0] centre_y_low;
  logic [16:0] centre_y_high;

  always_ff @(posedge clk) begin
    if (centre_load) begin
      centre_x_low <= {context_column, 1'b1} * context_stride[3:0];
      centre_x_high <= {context_column, 1'b1} * context_stride[7:4];
      centre_y_low <= {context_row, 1'b1} * context_stride[3:0];
      centre_y_high <= {context_row, 1'b1} * context_stride[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_stride[start_slot] <= next_entry[STRIDE+:8];
      slot_class[start_slot] <= next_entry[CLASS+:4];
    end
    if (centre_write) begin
      slot_centre_x[context_slot] <= {21'(centre_x_low) + {centre_x_high, 4'd0}, 1'b0};
      slot_centre_y[context_slot] <= {21'(centre_y_low) + {centre_y_high, 4'd0}, 1'b0};
    end
  end

  // pixel stage 6: dist * stride as two partial products by the stride's
  // nibbles, score saturation
  tag_t        pixel6_tag;
  logic [15:0] pixel6_low;
  logic [15:0] pixel6_high;
  logic [7:0]  quotient_stride;

  assign quotient_stride = slot_stride[quotient5_tag.slot];

  always_ff @(posedge clk) begin
    pixel6_tag <= quotient5_tag;
    pixel6_low <= quotient5_value[11:0] * quotient_stride[3:0];
    pixel6_high <= quotient5_value[11:0] * quotient_stride[7:4];
  end

  // pixel stage 7: rnd(dist * stride, 6), centre of the side
  tag_t        pixel7_tag;
  logic [19:0] pixel_scaled;
  logic [13:0] pixel7_distance;
  logic [21:0] pixel7_centre;

  assign pixel_scaled = 20'(pixel6_low) + {pixel6_high, 4'd0} + 20'd32;

  always_ff @(posedge clk) begin
    pixel7_tag <= pixel6_tag;
    pixel7_distance <= pixel_scaled[19:6];
    pixel7_centre <= pixel6_tag.source == SOURCE_LANE0 ? slot_centre_x[pixel6_tag.slot]
                                                       : slot_centre_y[pixel6_tag.slot];
  end

  always_ff @(posedge clk) begin
    if (quotient5_tag.valid && quotient5_tag.source == SOURCE_SIGMOID) begin
      slot_score[quotient5_tag.slot] <= quotient5_value[16] ? 16'hFFFF : quotient5_value[15:0];
    end
  end

  // pixel stage 8: corner from the centre, clamped to Q12.2
  logic [22:0] corner;
  logic [13:0] corner_clamped;

  assign corner = pixel7_tag.side ? {1'b0, pixel7_centre} + 23'(pixel7_distance)
                                  : {1'b0, pixel7_centre} - 23'(pixel7_distance);
  assign corner_clamped = corner[22] ? 14'd0 : corner[21:14] != 8'd0 ? 14'h3FFF : corner[13:0];

  always_ff @(posedge clk) begin
    if (pixel7_tag.valid && pixel7_tag.source == SOURCE_LANE0) begin
      if (pixel7_tag.side) begin
        slot_x2[pixel7_tag.slot] <= corner_clamped;
      end else begin
        slot_x1[pixel7_tag.slot] <= corner_clamped;
      end
    end
    if (pixel7_tag.valid && pixel7_tag.source == SOURCE_LANE1) begin
      if (pixel7_tag.side) begin
        slot_y2[pixel7_tag.slot] <= corner_clamped;
      end else begin
        slot_y1[pixel7_tag.slot] <= corner_clamped;
      end
    end
  end

  // slot state and the output register
  // The bottom side is granted the reciprocal after the right side and long
  // after the sigmoid, so its write completes the slot.
  logic bottom_written;
  logic out_pointer;
  logic move;
  logic out_closing;

  assign bottom_written = pixel7_tag.valid && pixel7_tag.source == SOURCE_LANE1 && pixel7_tag.side;
  assign output_free = !fe_valid || fe_ready;
  assign move = slot_done[out_pointer] && output_free;
  assign end_accepted = fe_valid && fe_ready && fe_last && out_closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      slot_done <= 2'b00;
      out_pointer <= 1'b0;
      fe_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start && start_slot == 1'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (move && out_pointer == 1'(s)) begin
          slot_busy[s] <= 1'b0;
        end
        if (bottom_written && pixel7_tag.slot == 1'(s)) begin
          slot_done[s] <= 1'b1;
        end else if (move && out_pointer == 1'(s)) begin
          slot_done[s] <= 1'b0;
        end
      end
      out_pointer <= out_pointer ^ move;
      if (move || marker_load) begin
        fe_valid <= 1'b1;
      end else if (fe_ready) begin
        fe_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      fe_last <= 1'b0;
      out_closing <= 1'b0;
      fe_box <= {2'b00, slot_y2[out_pointer], 2'b00, slot_x2[out_pointer],
                 2'b00, slot_y1[out_pointer], 2'b00, slot_x1[out_pointer]};
      fe_score <= slot_score[out_pointer];
      fe_class <= slot_class[out_pointer];
    end else if (marker_load) begin
      fe_last <= 1'b1;
      out_closing <= head[CLOSING];
      fe_decay_k <= head[20:0];
      fe_out_thresh <= head[36:21];
      fe_camera <= head[39:37];
      fe_frame <= head[55:40];
    end
  end

endmodule
