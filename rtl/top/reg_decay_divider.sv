// Serial non-restoring divider for decay_k, one quotient bit a cycle
module reg_decay_divider (
    input  logic        clk,
    input  logic        start,
    input  logic        advance,
    input  logic [15:0] sigma,
    output logic [20:0] quotient
);

  logic [15:0] divisor;
  logic [15:0] divisor_q;
  logic [16:0] remainder_q;
  logic [17:0] trial;
  logic        subtract;
  logic [17:0] sum;

  // SG = max(SIGMA, 256), taken into the core at the start so that the steps
  // do not time through the staging set
  assign divisor = (sigma[15:8] == 8'd0) ? 16'h0100 : sigma;

  // floor((2 L2E 4096 + SG) / (2 SG)) equals floor((L2E 4096 + SG/2) / SG).
  // That dividend is below 2^29 and its bits 28:21 are 184 for every SG, which
  // is below the smallest SG, so 21 steps give the whole quotient. The low 21
  // dividend bits shift out of the top of quotient as the quotient bits enter
  // at the bottom.
  //
  // The remainder is kept signed and never restored, so the step is a single
  // add or subtract chosen by a flop. The signs of the partial remainders are
  // the quotient bits of the restoring division.
  assign trial = {remainder_q, quotient[20]};
  assign subtract = !remainder_q[16];
  assign sum = trial + ({18{subtract}} ^ {2'b00, divisor_q}) + {17'd0, subtract};

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder_q <= 17'd184;
      quotient <= 21'h154000 + {6'd0, divisor[15:1]};
    end else if (advance) begin
      remainder_q <= sum[16:0];
      quotient <= {quotient[19:0], !sum[16]};
    end
  end

endmodule
