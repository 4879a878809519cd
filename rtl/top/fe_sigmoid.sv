// Exponential half of the sigmoid: from the class maximum m it forms
// e = 2^-rnd(|m| * cls_k, 2), the denominator 65536 + e and the numerator,
// and holds them for the shared reciprocal until the next survivor.
module fe_sigmoid (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [7:0]  in_logit,
    input  logic [16:0] in_cls_k,
    input  logic        in_slot,

    output logic        ready,
    output logic [17:0] denominator,
    output logic [16:0] numerator,
    output logic        slot
);

  localparam int EXP_LATENCY = 9;
  localparam int DEPTH = EXP_LATENCY + 4;

  logic [DEPTH-1:0] valid;
  logic             positive [DEPTH];
  logic             tag_slot [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    positive[0] <= !in_logit[7];
    tag_slot[0] <= in_slot;
    for (int i = 1; i < DEPTH; i++) begin
      positive[i] <= positive[i-1];
      tag_slot[i] <= tag_slot[i-1];
    end
  end

  // stage 0: magnitude
  logic [7:0]  stage0_magnitude;
  logic [16:0] stage0_cls_k;

  always_ff @(posedge clk) begin
    stage0_magnitude <= in_logit[7] ? 8'd0 - in_logit : in_logit;
    stage0_cls_k <= in_cls_k;
  end

  // stage 1: each magnitude nibble times each half of cls_k
  logic [12:0] stage1_low_low;
  logic [12:0] stage1_high_low;
  logic [11:0] stage1_low_high;
  logic [11:0] stage1_high_high;

  always_ff @(posedge clk) begin
    stage1_low_low <= stage0_magnitude[3:0] * stage0_cls_k[8:0];
    stage1_high_low <= stage0_magnitude[7:4] * stage0_cls_k[8:0];
    stage1_low_high <= stage0_magnitude[3:0] * stage0_cls_k[16:9];
    stage1_high_high <= stage0_magnitude[7:4] * stage0_cls_k[16:9];
  end

  // stage 2: magnitude times each half of cls_k
  logic [16:0] stage2_low;
  logic [15:0] stage2_high;

  always_ff @(posedge clk) begin
    stage2_low <= 17'(stage1_low_low) + {stage1_high_low, 4'd0};
    stage2_high <= 16'(stage1_low_high) + {stage1_high_high, 4'd0};
  end

  // stage 3: exponent rnd(|m| * cls_k, 2)
  logic [24:0] scaled;
  logic [21:0] stage3_exponent;

  assign scaled = {8'd0, stage2_low} + {stage2_high, 9'd0} + 25'd2;

  always_ff @(posedge clk) begin
    stage3_exponent <= 22'(scaled[24:2]);
  end

  // stages 4 to 12: exponential
  logic [16:0] exponential;

  exp2_neg #(
      .A_WIDTH(22)
  ) u_exp2_neg (
      .clk   (clk),
      .a     (stage3_exponent),
      .result(exponential)
  );

  always_ff @(posedge clk) begin
    if (valid[DEPTH-1]) begin
      denominator <= 18'h10000 + 18'(exponential);
      numerator <= positive[DEPTH-1] ? 17'h10000 : exponential;
      slot <= tag_slot[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= valid[DEPTH-1];
    end
  end

endmodule
