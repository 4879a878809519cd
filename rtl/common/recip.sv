// Table-seeded reciprocal with one Newton-Raphson step, after the frcpa-based
// division of "The Computation of Transcendental Functions on the IA-64
// Architecture" (section on reciprocal and division). The divisor is
// normalized in two stages, a 10-bit seed is read on its leading mantissa bits,
// and one Newton step refines it, with both products split over two stages.
// Latency is 7 cycles from d to y and k, and a new divisor is taken every cycle.
module recip #(
    parameter int D_WIDTH = 29  // 16 to 32
) (
    input  logic               clk,
    input  logic [D_WIDTH-1:0] d,
    output logic [18:0]        y,
    output logic [4:0]         k
);

  localparam int LATENCY = 7;

  // stage 1: coarse normalization by 16 and 8
  logic [D_WIDTH-1:0] coarse_step16;
  logic [D_WIDTH-1:0] coarse_step8;
  logic               coarse_zero16;
  logic               coarse_zero8;

  logic [D_WIDTH-1:0] stage1_value;
  logic [1:0]         stage1_shift;

  assign coarse_zero16 = d[D_WIDTH-1-:16] == '0;
  assign coarse_step16 = coarse_zero16 ? d << 16 : d;
  assign coarse_zero8 = coarse_step16[D_WIDTH-1-:8] == '0;
  assign coarse_step8 = coarse_zero8 ? coarse_step16 << 8 : coarse_step16;

  always_ff @(posedge clk) begin
    stage1_value <= coarse_step8;
    stage1_shift <= {coarse_zero16, coarse_zero8};
  end

  // stage 2: fine normalization by 4, 2 and 1
  logic [D_WIDTH-1:0] fine_step4;
  logic [D_WIDTH-1:0] fine_step2;
  logic [D_WIDTH-1:0] fine_step1;
  logic               fine_zero4;
  logic               fine_zero2;
  logic               fine_zero1;
  logic [D_WIDTH+22:0] fine_extended;
  logic [4:0]         fine_shift;

  logic [22:0] stage2_fraction;
  logic [4:0]  stage2_position;

  assign fine_zero4 = stage1_value[D_WIDTH-1-:4] == '0;
  assign fine_step4 = fine_zero4 ? stage1_value << 4 : stage1_value;
  assign fine_zero2 = fine_step4[D_WIDTH-1-:2] == '0;
  assign fine_step2 = fine_zero2 ? fine_step4 << 2 : fine_step4;
  assign fine_zero1 = !fine_step2[D_WIDTH-1];
  assign fine_step1 = fine_zero1 ? fine_step2 << 1 : fine_step2;
  assign fine_shift = {stage1_shift, fine_zero4, fine_zero2, fine_zero1};

  // The 23 bits below the leading one are X without its top bit, which is
  // always set. Divisors narrower than 24 bits are padded with zeros.
  assign fine_extended = {fine_step1, 23'd0};

  always_ff @(posedge clk) begin
    stage2_fraction <= fine_extended[D_WIDTH+21-:23];
    stage2_position <= 5'(D_WIDTH - 1) - fine_shift;
  end

  // stage 3: seed lookup
  logic [9:0] seed_value;

  logic [22:0] stage3_fraction;
  logic [9:0]  stage3_seed;
  logic [4:0]  stage3_position;

  recip_seed u_seed (
      .index(stage2_fraction[22:16]),
      .value(seed_value)
  );

  always_ff @(posedge clk) begin
    stage3_fraction <= stage2_fraction;
    stage3_seed <= seed_value;
    stage3_position <= stage2_position;
  end

  // stage 4: fraction times seed, three partial products
  logic [17:0] stage4_product0;
  logic [17:0] stage4_product1;
  logic [16:0] stage4_product2;
  logic [9:0]  stage4_seed;
  logic [4:0]  stage4_position;

  always_ff @(posedge clk) begin
    stage4_product0 <= stage3_fraction[7:0] * stage3_seed;
    stage4_product1 <= stage3_fraction[15:8] * stage3_seed;
    stage4_product2 <= stage3_fraction[22:16] * stage3_seed;
    stage4_seed <= stage3_seed;
    stage4_position <= stage3_position;
  end

  // stage 5: Newton term
  // With S = X * seed, the step needs t = 2^21 - rnd(S, 13), which always lies
  // within 2^20 +- 4424. We form its offset from 2^20 in one sum as
  // floor((2^33 + 4095 - S) / 2^13), so no second carry chain follows the
  // rounding.
  localparam logic [35:0] NEWTON_BIAS = 36'h2_0000_0FFF;

  logic [35:0] newton_sum;

  logic signed [13:0] stage5_offset;
  logic [9:0]         stage5_seed;
  logic [4:0]         stage5_position;

  assign newton_sum = NEWTON_BIAS
                    - {3'd0, stage4_seed, 23'd0}
                    - {18'd0, stage4_product0}
                    - {10'd0, stage4_product1, 8'd0}
                    - {3'd0, stage4_product2, 16'd0};

  always_ff @(posedge clk) begin
    stage5_offset <= newton_sum[26:13];
    stage5_seed <= stage4_seed;
    stage5_position <= stage4_position;
  end

  // stage 6: seed times offset, two partial products
  logic [16:0]        stage6_product_low;
  logic signed [16:0] stage6_product_high;
  logic [9:0]         stage6_seed;
  logic [4:0]         stage6_position;

  always_ff @(posedge clk) begin
    stage6_product_low <= stage5_seed * stage5_offset[6:0];
    stage6_product_high <= $signed({1'b0, stage5_seed}) * $signed(stage5_offset[13:7]);
    stage6_seed <= stage5_seed;
    stage6_position <= stage5_position;
  end

  // stage 7: y = rnd(seed * (2^20 + offset), 12)
  logic [31:0] result_sum;

  logic [17:0] stage7_value;
  logic [4:0]  stage7_position;

  assign result_sum = {2'd0, stage6_seed, 20'd0}
                    + {{8{stage6_product_high[16]}}, stage6_product_high, 7'd0}
                    + {15'd0, stage6_product_low}
                    + 32'd2048;

  always_ff @(posedge clk) begin
    stage7_value <= result_sum[29:12];
    stage7_position <= stage6_position;
  end

  // y stays below 2^18 for every divisor, so its top bit is zero
  assign y = {1'b0, stage7_value};
  assign k = stage7_position;

endmodule
