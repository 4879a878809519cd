// Decay unit: rescores one candidate per returned column. Candidate 0 is
// copied unchanged before slot 0. For candidate j the exponent
// rnd(dmax * decay_k, 18) and the product rnd(s * f, 16) are formed by two
// serial multipliers, two bits a cycle, which keep up with one column a slot.
// The rescored key {s', class, arrival} is written to pair B at position j,
// and the ready count tells the output unit how far it may read.
module decay_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        run_start,
    input  logic [8:0]  candidates,
    input  logic [20:0] decay_k,

    input  logic        dmax_valid,
    input  logic [15:0] dmax,

    output logic        key_read,
    output logic [7:0]  key_addr,
    input  logic        key_grant,
    input  logic [31:0] key_rdata,

    output logic        write,
    output logic [7:0]  write_addr,
    output logic [31:0] write_data,

    output logic [8:0]  ready
);

  // Set to the stated latency of exp2_neg: the exponent is held while the
  // result is waited for.
  localparam int EXP_CYCLES = 9;

  logic busy;
  logic decay_clock;

  clock_gate u_decay_gate (
      .clk      (clk),
      .enable   (run_start || dmax_valid || busy || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(decay_clock)
  );

  // exponent: dmax * decay_k
  logic        exponent_active;
  logic [2:0]  exponent_step;
  logic [15:0] exponent_multiplier;
  logic [20:0] exponent_high;
  logic [22:0] exponent_sum;
  logic        exponent_round;
  logic [18:0] exponent;
  logic [22:0] decay_k_triple;
  logic [22:0] exponent_addend;

  // The frame's decay_k is held by the store control for the whole run, and
  // the first return comes long after run_start, so the multiple needs no load
  // enable.
  always_ff @(posedge decay_clock) begin
    decay_k_triple <= {2'b00, decay_k} + {1'b0, decay_k, 1'b0};
  end

  // The addend of each step is selected a cycle ahead from the multiplier
  // bits that the step will use, which keeps the selection out of the
  // accumulator loop.
  logic [1:0] exponent_bits;

  assign exponent_bits = dmax_valid ? dmax[1:0] : exponent_multiplier[3:2];

  always_ff @(posedge decay_clock) begin
    if (dmax_valid || exponent_active) begin
      case (exponent_bits)
        2'd0: exponent_addend <= '0;
        2'd1: exponent_addend <= {2'b00, decay_k};
        2'd2: exponent_addend <= {1'b0, decay_k, 1'b0};
        default: exponent_addend <= decay_k_triple;
      endcase
    end
  end

  assign exponent_sum = {2'b00, exponent_high} + exponent_addend;

  always_ff @(posedge decay_clock) begin
    if (!rst_n) begin
      exponent_active <= 1'b0;
      exponent_round <= 1'b0;
    end else begin
      exponent_round <= exponent_active && exponent_step == 3'd7;
      if (dmax_valid) begin
        exponent_active <= 1'b1;
      end else if (exponent_step == 3'd7) begin
        exponent_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge decay_clock) begin
    if (dmax_valid) begin
      exponent_step <= '0;
      exponent_multiplier <= dmax;
      exponent_high <= '0;
    end else if (exponent_active) begin
      exponent_step <= exponent_step + 3'd1;
      exponent_multiplier <= exponent_multiplier >> 2;
      exponent_high <= exponent_sum[22:2];
    end
  end

  always_ff @(posedge decay_clock) begin
    if (exponent_round) begin
      exponent <= exponent_high[20:2] + 19'(exponent_high[1]);
    end
  end

  // decay factor
  logic [16:0] factor_result;
  logic        factor_wait;
  logic [3:0]  factor_count;

  exp2_neg #(
      .A_WIDTH(19)
  ) u_exp2_neg (
      .clk   (decay_clock),
      .a     (exponent),
      .result(factor_result)
  );

  always_ff @(posedge decay_clock) begin
    if (!rst_n) begin
      factor_wait <= 1'b0;
    end else if (exponent_round) begin
      factor_wait <= 1'b1;
    end else if (factor_count == 4'd1) begin
      factor_wait <= 1'b0;
    end
  end

  always_ff @(posedge decay_clock) begin
    if (exponent_round) begin
      factor_count <= 4'(EXP_CYCLES + 1);
    end else if (factor_wait) begin
      factor_count <= factor_count - 4'd1;
    end
  end

  // score read, candidate 0 first
  logic        copy_zero;
  logic        key_arrive;
  logic        factor_take;
  logic [16:0] factor;

  assign factor_take = factor_wait && factor_count == 4'd1;

  always_ff @(posedge decay_clock) begin
    if (!rst_n) begin
      key_read <= 1'b0;
      key_arrive <= 1'b0;
      copy_zero <= 1'b0;
    end else begin
      key_arrive <= key_read && key_grant;
      if (run_start) begin
        key_read <= candidates != '0;
        copy_zero <= 1'b1;
      end else if (factor_take) begin
        key_read <= 1'b1;
        copy_zero <= 1'b0;
      end else if (key_grant) begin
        key_read <= 1'b0;
      end
    end
  end

  assign key_addr = ready[7:0];

  always_ff @(posedge decay_clock) begin
    if (factor_take) begin
      factor <= factor_result;
    end
  end

  // rescored score: s * f
  logic        score_active;
  logic [2:0]  score_step;
  logic [15:0] score_multiplier;
  logic [16:0] score_high;
  logic        score_half;
  logic [18:0] score_sum;
  logic        score_round;
  logic [15:0] key_low;
  logic [18:0] factor_triple;
  logic [18:0] score_addend;

  // ready before the score arrives, at least two cycles after the factor
  always_ff @(posedge decay_clock) begin
    factor_triple <= {2'b00, factor} + {1'b0, factor, 1'b0};
  end

  logic [1:0] score_bits;

  assign score_bits = key_arrive ? key_rdata[17:16] : score_multiplier[3:2];

  always_ff @(posedge decay_clock) begin
    if (key_arrive || score_active) begin
      case (score_bits)
        2'd0: score_addend <= '0;
        2'd1: score_addend <= {2'b00, factor};
        2'd2: score_addend <= {1'b0, factor, 1'b0};
        default: score_addend <= factor_triple;
      endcase
    end
  end

  assign score_sum = {2'b00, score_high} + score_addend;

  always_ff @(posedge decay_clock) begin
    if (!rst_n) begin
      score_active <= 1'b0;
      score_round <= 1'b0;
    end else begin
      score_round <= score_active && score_step == 3'd7;
      if (key_arrive && !copy_zero) begin
        score_active <= 1'b1;
      end else if (score_step == 3'd7) begin
        score_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge decay_clock) begin
    if (key_arrive) begin
      score_step <= '0;
      score_multiplier <= key_rdata[31:16];
      score_high <= '0;
      key_low <= key_rdata[15:0];
    end else if (score_active) begin
      score_step <= score_step + 3'd1;
      score_multiplier <= score_multiplier >> 2;
      score_high <= score_sum[18:2];
      score_half <= score_sum[1];
    end
  end

  // rescored key write, always granted
  always_ff @(posedge decay_clock) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= (key_arrive && copy_zero) || score_round;
    end
  end

  always_ff @(posedge decay_clock) begin
    if (key_arrive && copy_zero) begin
      write_data <= key_rdata;
    end else if (score_round) begin
      write_data <= {score_high[15:0] + 16'(score_half), key_low};
    end
  end

  assign write_addr = ready[7:0];

  always_ff @(posedge decay_clock) begin
    if (!rst_n || run_start) begin
      ready <= '0;
    end else if (write) begin
      ready <= ready + 9'd1;
    end
  end

  assign busy = key_read || key_arrive || exponent_active || exponent_round || factor_wait
             || score_active || score_round || write;

endmodule
