// 32-bit event counter split into two 16-bit halves
module reg_event_counter (
    input  logic        clk,
    input  logic        clear,
    input  logic        enable,
    output logic [31:0] value
);

  logic low_full_q;

  // The carry into the upper half is prepared a cycle early from the lower
  // half's own value, so no path holds more than one 16-bit increment.
  always_ff @(posedge clk) begin
    if (clear) begin
      value <= 32'd0;
      low_full_q <= 1'b0;
    end else if (enable) begin
      value[15:0] <= value[15:0] + 16'd1;
      if (low_full_q) begin
        value[31:16] <= value[31:16] + 16'd1;
      end
      low_full_q <= (value[15:0] == 16'hFFFE);
    end
  end

endmodule
