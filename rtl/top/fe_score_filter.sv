// Score filter on the anchor in assembly: threshold verdict, class maximum
// and class, and the largest left and top bins for the decoder. The verdict is
// registered one cycle after beat 0 is held and the class two cycles after, in
// time for the push that follows beat 2. The top maximum leaves unregistered
// because beat 1 can arrive only two cycles before that push.
module fe_score_filter (
    input  logic         clk,
    input  logic [255:0] beat0,
    input  logic [255:0] beat1,
    input  logic [7:0]   score_thresh,
    output logic         survive,
    output logic [7:0]   best,
    output logic [3:0]   best_class,
    output logic [7:0]   left_max,
    output logic [7:0]   top_max
);

  // verdict: any logit at or above the threshold
  logic [15:0] above;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      above[c] = $signed(beat0[8*c+:8]) >= $signed(score_thresh);
    end
  end

  always_ff @(posedge clk) begin
    survive <= above != 16'd0;
  end

  fe_max16 u_class_max (
      .clk     (clk),
      .values  (beat0[127:0]),
      .maximum (best),
      .position(best_class)
  );

  fe_max16 u_left_max (
      .clk     (clk),
      .values  (beat0[255:128]),
      .maximum (left_max),
      .position()
  );

  fe_max16 #(
      .OUTPUT_REG(1'b0)
  ) u_top_max (
      .clk     (clk),
      .values  (beat1[127:0]),
      .maximum (top_max),
      .position()
  );

endmodule
