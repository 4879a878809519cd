// Simulation model of the fakeram7_256x32 macro: write replaces the word (the kit's
// model ORs it in), read data appears one cycle after the request and is
// unknown in cycles without a request.
module fakeram7_256x32 (
    output reg  [31:0] rd_out,
    input       [7:0]  addr_in,
    input              we_in,
    input       [31:0] wd_in,
    input              clk,
    input              ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
