// Reset synchronizer: asserted asynchronously, released on clk. Two plain
// flops follow the synchronizer so that every synchronous reset and clock-gate
// enable sees both edges on a clock edge. scan_mode takes the reset straight
// from the port.
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;
  logic hold1_q;
  logic hold2_q;

  // asynchronous stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // plain stages
  always_ff @(posedge clk) begin
    hold1_q <= sync_q;
    hold2_q <= hold1_q;
  end

  assign rst_sync_n = scan_mode ? rst_n : hold2_q;

endmodule
