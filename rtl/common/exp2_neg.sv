// Base-2 exponential 2^(-a / 2^14) in Q1.16, after the table-driven method of
// "The Computation of Transcendental Functions on the IA-64 Architecture"
// (section on the exponential). The argument splits into an 8-bit remainder
// for a quadratic polynomial, a 6-bit index into the 2^(j/64) table and a right
// shift. Latency is 9 cycles from a to result, and a new argument is taken
// every cycle.
module exp2_neg #(
    parameter int A_WIDTH = 24
) (
    input  logic               clk,
    input  logic [A_WIDTH-1:0] a,
    output logic [16:0]        result
);

  localparam int LATENCY = 9;

  localparam int WIDE = A_WIDTH > 15 ? A_WIDTH : 15;

  // polynomial fraction rnd(r * C1, 10) + rnd(r * r * C2, 24) for every 8-bit
  // remainder r
  // The remainder has only 256 values, so a constant table replaces the two
  // multiplies and three sums that took three stages.
  localparam int C1 = 45426;
  localparam int C2 = 15743;

  typedef logic [256*14-1:0] fraction_table_t;

  function automatic fraction_table_t fraction_table();
    fraction_table_t values;
    for (int r = 0; r < 256; r++) begin
      values[r*14+:14] = 14'(((r * C1 + 512) >> 10) + ((r * r * C2 + (1 << 23)) >> 24));
    end
    return values;
  endfunction

  localparam fraction_table_t FRACTION = fraction_table();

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

  // stage 2: polynomial fraction and table entry
  logic [16:0] table_value;

  logic [13:0] stage2_fraction;
  logic [16:0] stage2_table;
  logic [4:0]  stage2_shift;
  logic        stage2_zero;

  exp2_table u_table (
      .index(stage1_index),
      .value(table_value)
  );

  always_ff @(posedge clk) begin
    stage2_fraction <= FRACTION[stage1_rest*14+:14];
    stage2_table <= table_value;
    stage2_shift <= stage1_shift;
    stage2_zero <= stage1_zero;
  end

  // stage 3: table entry times fraction as six partial products, each of a
  // table third (5:0, 11:6, 16:12) and a fraction half (6:0, 13:7), so that no
  // stage holds more than a 6x7 product or a 20-bit carry chain
  logic [17:0]      table_wide;
  logic [2:0][12:0] stage3_low;
  logic [2:0][12:0] stage3_high;
  logic [16:0]      stage3_table;
  logic [4:0]       stage3_shift;
  logic             stage3_zero;

  assign table_wide = {1'b0, stage2_table};

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      stage3_low[t] <= table_wide[6*t+:6] * stage2_fraction[6:0];
      stage3_high[t] <= table_wide[6*t+:6] * stage2_fraction[13:7];
    end
    stage3_table <= stage2_table;
    stage3_shift <= stage2_shift;
    stage3_zero <= stage2_zero;
  end

  // stage 4: each table third times the whole fraction
  logic [2:0][19:0] stage4_third;
  logic [16:0]      stage4_table;
  logic [4:0]       stage4_shift;
  logic             stage4_zero;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      stage4_third[t] <= 20'(stage3_low[t]) + {stage3_high[t], 7'd0};
    end
    stage4_table <= stage3_table;
    stage4_shift <= stage3_shift;
    stage4_zero <= stage3_zero;
  end

  // stage 5: low two thirds joined
  logic [25:0] stage5_low;
  logic [18:0] stage5_top;
  logic [16:0] stage5_table;
  logic [4:0]  stage5_shift;
  logic        stage5_zero;

  always_ff @(posedge clk) begin
    stage5_low <= 26'(stage4_third[0]) + {stage4_third[1], 6'd0};
    stage5_top <= stage4_third[2][18:0];
    stage5_table <= stage4_table;
    stage5_shift <= stage4_shift;
    stage5_zero <= stage4_zero;
  end

  // stage 6: product T * fraction
  logic [30:0] stage6_product;
  logic [16:0] stage6_table;
  logic [4:0]  stage6_shift;
  logic        stage6_zero;

  always_ff @(posedge clk) begin
    stage6_product <= 31'(stage5_low) + {stage5_top, 12'd0};
    stage6_table <= stage5_table;
    stage6_shift <= stage5_shift;
    stage6_zero <= stage5_zero;
  end

  // stage 7: mantissa T * (2^20 + fraction), kept as bits 37:19 and 18:0
  // Bits 37:19 wrap like the 38-bit mantissa that they are part of.
  logic [18:0] stage7_upper;
  logic [18:0] stage7_lower;
  logic [4:0]  stage7_shift;
  logic        stage7_zero;

  always_ff @(posedge clk) begin
    stage7_upper <= {stage6_table, 1'b0} + 19'(stage6_product[30:19]);
    stage7_lower <= stage6_product[18:0];
    stage7_shift <= stage6_shift;
    stage7_zero <= stage6_zero;
  end

  // stage 8: rounding bit of the final shift, at bit 19 + s of the mantissa
  logic [37:0] stage8_mantissa;
  logic [4:0]  stage8_shift;
  logic        stage8_zero;

  always_ff @(posedge clk) begin
    stage8_mantissa <= {stage7_upper + (19'd1 << stage7_shift), stage7_lower};
    stage8_shift <= stage7_shift;
    stage8_zero <= stage7_zero;
  end

  // stage 9: shift down by 20 + s
  logic [37:0] shifted;

  assign shifted = stage8_mantissa >> (6'd20 + {1'b0, stage8_shift});

  always_ff @(posedge clk) begin
    result <= stage8_zero ? 17'd0 : shifted[16:0];
  end

endmodule
