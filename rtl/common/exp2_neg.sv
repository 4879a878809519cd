// Base-2 exponential 2^(-a / 2^14) in Q1.16, after the table-driven method of
// "The Computation of Transcendental Functions on the IA-64 Architecture"
// (section on the exponential). The argument splits into an 8-bit remainder
// for a quadratic polynomial, a 6-bit index into the 2^(j/64) table and a right
// shift. Latency is 7 cycles from a to result, and a new argument is taken
// every cycle.
module exp2_neg #(
    parameter int A_WIDTH = 24
) (
    input  logic               clk,
    input  logic [A_WIDTH-1:0] a,
    output logic [16:0]        result
);

  localparam int LATENCY = 7;

  localparam int WIDE = A_WIDTH > 15 ? A_WIDTH : 15;
  localparam logic [15:0] C1 = 16'd45426;

  // stage 1: split -a into remainder, table index and shift
  // With X = -a, the shift s = -floor(X / 2^14) is ceil(a / 2^14), so it is
  // formed from a directly instead of after the negation.
  logic [WIDE-1:0]   argument;
  logic [13:0]       negated;
  logic [WIDE-14:0]  shift_full;
  logic              shift_over;

  logic [7:0] stage1_rest;
  logic [5:0] stage1_index;
  logic [4:0] stage1_shift;
  logic       stage1_zero;

  assign argument = WIDE'(a);
  assign negated = 14'd0 - argument[13:0];
  assign shift_full = (WIDE-13)'(argument[WIDE-1:14]) + (WIDE-13)'(argument[13:0] != 14'd0);
  assign shift_over = shift_full >= (WIDE-13)'(19);

  always_ff @(posedge clk) begin
    stage1_rest <= negated[7:0];
    stage1_index <= negated[13:8];
    stage1_shift <= shift_over ? 5'd0 : 5'(shift_full);
    stage1_zero <= shift_over;
  end

  // stage 2: linear term and square of the remainder
  logic [23:0] stage2_linear;
  logic [15:0] stage2_square;
  logic [5:0]  stage2_index;
  logic [4:0]  stage2_shift;
  logic        stage2_zero;

  always_ff @(posedge clk) begin
    stage2_linear <= stage1_rest * C1;
    stage2_square <= stage1_rest * stage1_rest;
    stage2_index <= stage1_index;
    stage2_shift <= stage1_shift;
    stage2_zero <= stage1_zero;
  end

  // stage 3: round both terms
  // C2 = 15743 = 2^14 - 2^9 - 2^7 - 1, so the quadratic term is one sum of four
  // shifted copies with the rounding constant added in.
  logic [29:0] quadratic;

  logic [13:0] stage3_linear;
  logic [5:0]  stage3_quadratic;
  logic [5:0]  stage3_index;
  logic [4:0]  stage3_shift;
  logic        stage3_zero;

  assign quadratic = {stage2_square, 14'd0}
                   - {5'd0, stage2_square, 9'd0}
                   - {7'd0, stage2_square, 7'd0}
                   - {14'd0, stage2_square}
                   + 30'h0080_0000;

  always_ff @(posedge clk) begin
    stage3_linear <= 14'((stage2_linear + 24'd512) >> 10);
    stage3_quadratic <= quadratic[29:24];
    stage3_index <= stage2_index;
    stage3_shift <= stage2_shift;
    stage3_zero <= stage2_zero;
  end

  // stage 4: polynomial fraction and table entry
  logic [16:0] table_value;

  logic [13:0] stage4_fraction;
  logic [16:0] stage4_table;
  logic [4:0]  stage4_shift;
  logic        stage4_zero;

  exp2_table u_table (
      .index(stage3_index),
      .value(table_value)
  );

  always_ff @(posedge clk) begin
    stage4_fraction <= stage3_linear + 14'(stage3_quadratic);
    stage4_table <= table_value;
    stage4_shift <= stage3_shift;
    stage4_zero <= stage3_zero;
  end

  // stage 5: table entry times fraction, two partial products
  logic [23:0] stage5_product_low;
  logic [23:0] stage5_product_high;
  logic [16:0] stage5_table;
  logic [4:0]  stage5_shift;
  logic        stage5_zero;

  always_ff @(posedge clk) begin
    stage5_product_low <= stage4_table * stage4_fraction[6:0];
    stage5_product_high <= stage4_table * stage4_fraction[13:7];
    stage5_table <= stage4_table;
    stage5_shift <= stage4_shift;
    stage5_zero <= stage4_zero;
  end

  // stage 6: mantissa T * (2^20 + fraction) plus the rounding bit of the shift
  logic [37:0] round_bit;
  logic [37:0] mantissa;

  logic [37:0] stage6_mantissa;
  logic [4:0]  stage6_shift;
  logic        stage6_zero;

  assign round_bit = 38'd1 << (6'd19 + {1'b0, stage5_shift});
  assign mantissa = {1'b0, stage5_table, 20'd0}
                  + {7'd0, stage5_product_high, 7'd0}
                  + {14'd0, stage5_product_low}
                  + round_bit;

  always_ff @(posedge clk) begin
    stage6_mantissa <= mantissa;
    stage6_shift <= stage5_shift;
    stage6_zero <= stage5_zero;
  end

  // stage 7: shift down by 20 + s
  logic [37:0] shifted;

  assign shifted = stage6_mantissa >> (6'd20 + {1'b0, stage6_shift});

  always_ff @(posedge clk) begin
    result <= stage6_zero ? 17'd0 : shifted[16:0];
  end

endmodule
