// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_NS = 5.0;

  // chain lengths and cycle counts, written by chains.py
  `include "chains.svh"

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic history [CHAINS][CYCLES];
  int   errors [CHAINS];
  int   checked [CHAINS];
  int   stage_errors = 0;

`ifdef TOP_LEVEL
  logic scan_mode = 1'b1;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // Functional inputs float, so that shift can depend on none of them.
  nms_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (clk),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  logic rst_n = 1'b1;

  iou_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // pattern source, one 32-bit LFSR per chain
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // stage_qn: QN of every stage listed in the chain files
  `include "stages.svh"

  // QN at position p holds the bit from p edges back, inverted p + 1 times
  task automatic check_stages(input int cycle);
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < chain_length(c); p++) begin
        logic expected;
        expected = history[c][cycle - p] ^ (p % 2 == 0);
        if (stage_qn[chain_start(c) + p] !== expected) begin
          if (stage_errors < 10)
            $display("ERROR chain %0d position %0d holds %b, expected %b", c, p, stage_qn[chain_start(c) + p],
                     expected);
          stage_errors++;
        end
      end
  endtask

  initial begin
    int seed;
    bit failed;
    seed = 1;
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (c << 24);
      errors[c] = 0;
      checked[c] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = step(lfsr[c]);
        history[c][cycle] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
      #HALF_NS clk = 1'b1;
      #HALF_NS clk = 1'b0;

      // bit in at edge t leaves after edge t + length - 1, inverted once per stage
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= chain_length(c) - 1) begin
          logic expected;
          expected = history[c][cycle - chain_length(c) + 1] ^ (chain_length(c) % 2);
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 5)
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            errors[c]++;
          end
        end
      end

      if (cycle == LOADED)
        check_stages(cycle);
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d stages, %0d bits checked at scan_out, %0d wrong", c, chain_length(c), checked[c], errors[c]);
    $display("stages: %0d checked against the chain files after %0d shifts, %0d wrong", STAGES, LOADED + 1,
             stage_errors);
    for (int c = 0; c < CHAINS; c++)
      if (errors[c] != 0 || checked[c] == 0)
        failed = 1;
    if (stage_errors != 0)
      failed = 1;
    if (!failed)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
