// One exponential lane of the box decoder. Each cycle it takes one bin of a
// side, from bin 15 down to bin 0, forms 2^-((bmax - bin) * box_k) and
// accumulates the sum and the index-weighted sum of the side. After the side's last bin both sums are held
// for the reciprocal, with done high for one cycle.
module fe_exp_lane (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic        in_last,
    input  logic [3:0]  in_index,
    input  logic [7:0]  in_bin,
    input  logic [7:0]  in_bmax,
    input  logic [16:0] in_box_k,
    input  logic        in_slot,
    input  logic        in_side,

    output logic        active,
    output logic        done,
    output logic [20:0] sum,
    output logic [23:0] weighted,
    output logic        done_slot,
    output logic        done_side
);

  localparam int EXP_LATENCY = 9;
  localparam int DEPTH = EXP_LATENCY + 3;

  // tags beside the data: valid, first, last, slot, side
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       slot;
    logic       side;
  } tag_t;

  logic tags_valid [DEPTH];
  logic tags_first [DEPTH];
  logic tags_last [DEPTH];
  logic tags_slot [DEPTH];
  logic tags_side [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        tags_valid[i] <= 1'b0;
      end
    end else begin
      tags_valid[0] <= in_valid;
      for (int i = 1; i < DEPTH; i++) begin
        tags_valid[i] <= tags_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tags_first[0] <= in_index == 4'd15;
    tags_last[0] <= in_last;
    tags_slot[0] <= in_slot;
    tags_side[0] <= in_side;
    for (int i = 1; i < DEPTH; i++) begin
      tags_first[i] <= tags_first[i-1];
      tags_last[i] <= tags_last[i-1];
      tags_slot[i] <= tags_slot[i-1];
      tags_side[i] <= tags_side[i-1];
    end
  end

  always_comb begin
    active = in_valid;
    for (int i = 0; i < DEPTH; i++) begin
      active = active | tags_valid[i];
    end
  end

  // stage 0: distance below the side's largest bin
  logic [7:0]  stage0_difference;
  logic [16:0] stage0_box_k;

  always_ff @(posedge clk) begin
    stage0_difference <= 8'($signed(in_bmax) - $signed(in_bin));
    stage0_box_k <= in_box_k;
  end

  // stage 1: difference times each half of box_k
  logic [16:0] stage1_low;
  logic [15:0] stage1_high;

  always_ff @(posedge clk) begin
    stage1_low <= stage0_difference * stage0_box_k[8:0];
    stage1_high <= stage0_difference * stage0_box_k[16:9];
  end

  // stage 2: exponent rnd(difference * box_k, 2)
  logic [24:0] scaled;
  logic [22:0] stage2_exponent;

  assign scaled = {8'd0, stage1_low} + {stage1_high, 9'd0} + 25'd2;

  always_ff @(posedge clk) begin
    stage2_exponent <= scaled[24:2];
  end

  // stages 3 to 11: exponential
  logic [16:0] exponential;

  exp2_neg #(
      .A_WIDTH(23)
  ) u_exp2_neg (
      .clk   (clk),
      .a     (stage2_exponent),
      .result(exponential)
  );

  // stage 12: sum and weighted sum
  // Bins arrive from 15 down to 0, so the index-weighted sum is the sum of the
  // running sums before each bin, and it needs no multiply. The first bin of a
  // side follows the last bin of the previous side directly, so the finished
  // sums are copied out as the accumulators restart.
  tag_t        sum_tag;
  logic [20:0] sum_next;
  logic [20:0] accumulator;
  logic [23:0] weighted_next;
  logic [23:0] weighted_accumulator;

  assign sum_tag = {tags_valid[DEPTH-1], tags_first[DEPTH-1], tags_last[DEPTH-1], tags_slot[DEPTH-1], tags_side[DEPTH-1]};
  assign sum_next = (sum_tag.first ? 21'd0 : accumulator) + 21'(exponential);
  assign weighted_next = sum_tag.first ? 24'd0 : weighted_accumulator + 24'(accumulator);

  always_ff @(posedge clk) begin
    if (sum_tag.valid) begin
      accumulator <= sum_next;
      weighted_accumulator <= weighted_next;
    end
    if (sum_tag.valid && sum_tag.last) begin
      sum <= sum_next;
      weighted <= weighted_next;
      done_slot <= sum_tag.slot;
      done_side <= sum_tag.side;
    end
  end

  assign done = sum_tag.valid && sum_tag.last;

endmodule
