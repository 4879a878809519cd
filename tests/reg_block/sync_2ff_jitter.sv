`timescale 1ps / 1ps
// Synchronizer model for simulation: an input that changed within WINDOW_PS of
// the sampling edge resolves to its old or new value at random, as a
// metastable first stage would.
module sync_2ff (
    input  logic clk,
    input  logic d,
    output logic q
);

  localparam int WINDOW_PS = 150;

  logic stage1_q;
  logic d_delayed;
  int   flipped = 0;

  assign #(WINDOW_PS) d_delayed = d;

  always @(posedge clk) begin
    if ((d !== d_delayed) && ($urandom_range(1, 0) == 1)) begin
      stage1_q <= d_delayed;
      flipped++;
    end else begin
      stage1_q <= d;
    end
    q <= stage1_q;
  end

  final $display("%m: %0d samples resolved to the old value", flipped);

endmodule
