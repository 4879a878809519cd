// Two-stage synchronizer, one bit
// The stages have no reset: every reset is longer than the two stages, so they
// are flushed from the source's reset value before anything reads them.
module sync_2ff (
    input  logic clk,
    input  logic d,
    output logic q
);

  logic stage1_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    q <= stage1_q;
  end

endmodule
