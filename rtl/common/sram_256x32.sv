// Single-port SRAM, 32 bits by 256 words. Read data is valid only in the cycle
// after a read (ce high, we low); the macro gives no data in other cycles.
module sram_256x32 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

  fakeram7_256x32 u_macro (
      .clk    (clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
  );

endmodule
