// Serial product rnd(scale * log2(e), 16), one scale bit a cycle
module reg_scale_multiplier (
    input  logic        clk,
    input  logic        start,
    input  logic        advance,
    input  logic [15:0] scale,
    input  logic [3:0]  index,
    output logic [16:0] product
);

  localparam logic [16:0] L2E = 17'd94548;

  logic [17:0] sum;
  logic        scale_bit_q;

  // Shift-right multiplier that keeps only the upper half. Starting from 2^15
  // adds the rounding half, so after the 16 steps the register holds
  // rnd(scale * L2E, 16) directly.
  assign sum = {1'b0, product} + (scale_bit_q ? {1'b0, L2E} : 18'd0);

  // the next scale bit is picked a cycle ahead, off the adder path
  always_ff @(posedge clk) begin
    if (start) begin
      product <= 17'h08000;
      scale_bit_q <= scale[0];
    end else if (advance) begin
      product <= sum[17:1];
      scale_bit_q <= scale[index + 4'd1];
    end
  end

endmodule
