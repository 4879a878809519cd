`timescale 1ps / 1ps
// Event counter against a 32-bit reference, across the half carry and the wrap
module reg_event_counter_tb;

  logic        clk = 1'b0;
  logic        clear = 1'b1;
  logic        enable = 1'b0;
  logic [31:0] value;
  logic [31:0] expected = 32'd0;
  int          errors = 0;
  int          carries = 0;
  bit          wrapped = 1'b0;
  bit          random_clear = 1'b0;

  reg_event_counter dut (
      .clk   (clk),
      .clear (clear),
      .enable(enable),
      .value (value)
  );

  always #444 clk = !clk;

  always @(posedge clk) begin
    if (clear) begin
      expected <= 32'd0;
    end else if (enable) begin
      expected <= expected + 32'd1;
      if (expected[15:0] == 16'hFFFF) carries++;
      if (expected == 32'hFFFF_FFFF) wrapped = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (value !== expected) begin
      errors++;
      if (errors < 10) $display("ERROR at %0t ps: value %h, expected %h", $time, value, expected);
    end
    enable <= ($urandom_range(9, 0) < 8);
    clear <= random_clear && ($urandom_range(4999, 0) == 0);
  end

  initial begin
    repeat (3) @(posedge clk);
    clear <= 1'b0;
    repeat (300000) @(posedge clk);
    random_clear = 1'b1;
    repeat (50000) @(posedge clk);
    random_clear = 1'b0;

    // Jump close to the wrap by forcing both models, at a point where the
    // lower half is not all ones (so the prepared carry is zero).
    do @(negedge clk); while (value[15:0] == 16'hFFFF || clear);
    force dut.value = 32'hFFFF_FF00;
    force expected = 32'hFFFF_FF00;
    @(posedge clk);
    #1;
    release dut.value;
    release expected;
    repeat (1000) @(posedge clk);
    if (errors == 0 && carries >= 4 && wrapped) begin
      $display("PASS: %0d carries into the upper half and a wrap", carries);
    end else begin
      $display("FAIL: %0d errors, %0d carries, wrap %0d", errors, carries, wrapped);
    end
    $finish;
  end

endmodule
