// Largest of sixteen signed bytes and its position, lowest position on a tie
module fe_max16 #(
    parameter bit OUTPUT_REG = 1'b1
) (
    input  logic         clk,
    input  logic [127:0] values,
    output logic [7:0]   maximum,
    output logic [3:0]   position
);

  // stage 1: sixteen to four
  logic [3:0][7:0] group_max;
  logic [3:0][1:0] group_position;

  logic [3:0][7:0] stage1_max;
  logic [3:0][3:0] stage1_position;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [7:0] pair_max [2];
      logic       pair_low [2];
      for (int p = 0; p < 2; p++) begin
        logic signed [7:0] first;
        logic signed [7:0] second;
        first = values[32*g+16*p +: 8];
        second = values[32*g+16*p+8 +: 8];
        pair_low[p] = first >= second;
        pair_max[p] = pair_low[p] ? first : second;
      end
      if ($signed(pair_max[0]) >= $signed(pair_max[1])) begin
        group_max[g] = pair_max[0];
        group_position[g] = {1'b0, !pair_low[0]};
      end else begin
        group_max[g] = pair_max[1];
        group_position[g] = {1'b1, !pair_low[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      stage1_max[g] <= group_max[g];
      stage1_position[g] <= {2'(g), group_position[g]};
    end
  end

  // stage 2: four to one
  logic [7:0] final_max;
  logic [3:0] final_position;
  logic [7:0] half_max [2];
  logic [3:0] half_position [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if ($signed(stage1_max[2*h]) >= $signed(stage1_max[2*h+1])) begin
        half_max[h] = stage1_max[2*h];
        half_position[h] = stage1_position[2*h];
      end else begin
        half_max[h] = stage1_max[2*h+1];
        half_position[h] = stage1_position[2*h+1];
      end
    end
    if ($signed(half_max[0]) >= $signed(half_max[1])) begin
      final_max = half_max[0];
      final_position = half_position[0];
    end else begin
      final_max = half_max[1];
      final_position = half_position[1];
    end
  end

  if (OUTPUT_REG) begin : g_output_reg
    always_ff @(posedge clk) begin
      maximum <= final_max;
      position <= final_position;
    end
  end else begin : g_output_comb
    assign maximum = final_max;
    assign position = final_position;
  end

endmodule
