// Feeder: clears the tiles, loads the N candidates as columns one a cycle and
// then starts slots 0 to N-2 every SLOT_CYCLES cycles. Every op runs through one
// fetch pipeline (sorted key from pair A, box from the box store, area), so an
// op leaves on the row bus a fixed number of cycles after it is issued. The
// feeder has priority on both memories, so the schedule never slips.
module feeder (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [8:0]  candidates,

    output logic        key_read,
    output logic [7:0]  key_addr,
    input  logic [31:0] key_rdata,

    output logic [1:0]  box_read,
    output logic [7:0]  box_addr,
    input  logic [63:0] box0_rdata,
    input  logic [63:0] box1_rdata,

    output logic [97:0] row,
    output logic        rescore_busy
);

  localparam int SLOT_CYCLES = nms_pkg::SLOT_CYCLES;
  localparam int TIMER_WIDTH = $clog2(SLOT_CYCLES);

  // op schedule
  logic                   loading;
  logic                   slotting;
  logic [8:0]             issue_index;
  logic [TIMER_WIDTH-1:0] slot_timer;
  logic [1:0]             issue_op;
  logic [8:0]             last_slot;

  assign last_slot = candidates - 9'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      slotting <= 1'b0;
      issue_op <= nms_pkg::ROW_IDLE;
    end else if (start) begin
      loading <= candidates != '0;
      issue_op <= nms_pkg::ROW_CLEAR;
      issue_index <= '0;
    end else if (loading) begin
      issue_op <= nms_pkg::ROW_LOAD;
      if (issue_op == nms_pkg::ROW_LOAD) begin
        issue_index <= issue_index + 9'd1;
      end
      if (issue_op == nms_pkg::ROW_LOAD && issue_index == candidates - 9'd1) begin
        loading <= 1'b0;
        if (candidates >= 9'd2) begin
          slotting <= 1'b1;
          issue_op <= nms_pkg::ROW_SLOT;
          issue_index <= '0;
          slot_timer <= '0;
        end else begin
          issue_op <= nms_pkg::ROW_IDLE;
        end
      end
    end else if (slotting) begin
      slot_timer <= slot_timer + TIMER_WIDTH'(1);
      issue_op <= nms_pkg::ROW_IDLE;
      if (slot_timer == TIMER_WIDTH'(SLOT_CYCLES - 1)) begin
        if (issue_index == last_slot) begin
          slotting <= 1'b0;
        end else begin
          issue_op <= nms_pkg::ROW_SLOT;
          issue_index <= issue_index + 9'd1;
        end
      end
    end else begin
      issue_op <= nms_pkg::ROW_IDLE;
    end
  end

  // key read
  assign key_read = issue_op[1];
  assign key_addr = issue_index[7:0];

  logic [1:0] op1;
  logic [7:0] index1;
  logic [1:0] op2;
  logic [7:0] index2;
  logic [3:0] class2;
  logic [8:0] arrival2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op1 <= nms_pkg::ROW_IDLE;
      op2 <= nms_pkg::ROW_IDLE;
    end else begin
      op1 <= issue_op;
      op2 <= op1;
    end
  end

  always_ff @(posedge clk) begin
    index1 <= issue_index[7:0];
    index2 <= index1;
    class2 <= key_rdata[15:12];
    arrival2 <= key_rdata[11:3];
  end

  // box read
  assign box_read = {op2[1] && arrival2[8], op2[1] && !arrival2[8]};
  assign box_addr = arrival2[7:0];

  logic [1:0]  op3;
  logic [7:0]  index3;
  logic [3:0]  class3;
  logic        bank3;
  logic [1:0]  op4;
  logic [7:0]  index4;
  logic [3:0]  class4;
  logic [55:0] box4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op3 <= nms_pkg::ROW_IDLE;
      op4 <= nms_pkg::ROW_IDLE;
    end else begin
      op3 <= op2;
      op4 <= op3;
    end
  end

  logic [63:0] box_rdata;

  assign box_rdata = bank3 ? box1_rdata : box0_rdata;

  always_ff @(posedge clk) begin
    index3 <= index2;
    class3 <= class2;
    bank3 <= arrival2[8];
    index4 <= index3;
    class4 <= class3;
    box4 <= {box_rdata[61:48], box_rdata[45:32], box_rdata[29:16], box_rdata[13:0]};
  end

  // area: differences, four partial products, two sums and the total
  logic [14:0] width4;
  logic [14:0] height4;
  logic [1:0]  op5;
  logic [7:0]  index5;
  logic [3:0]  class5;
  logic [55:0] box5;
  logic [13:0] width5;
  logic [13:0] height5;

  assign width4 = {1'b0, box4[41:28]} - {1'b0, box4[13:0]};
  assign height4 = {1'b0, box4[55:42]} - {1'b0, box4[27:14]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op5 <= nms_pkg::ROW_IDLE;
    end else begin
      op5 <= op4;
    end
  end

  always_ff @(posedge clk) begin
    index5 <= index4;
    class5 <= class4;
    box5 <= box4;
    width5 <= width4[14] ? 14'd0 : width4[13:0];
    height5 <= height4[14] ? 14'd0 : height4[13:0];
  end

  logic [1:0]  op6;
  logic [7:0]  index6;
  logic [3:0]  class6;
  logic [55:0] box6;
  logic [17:0] partial6 [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op6 <= nms_pkg::ROW_IDLE;
    end else begin
      op6 <= op5;
    end
  end

  always_ff @(posedge clk) begin
    index6 <= index5;
    class6 <= class5;
    box6 <= box5;
    partial6[0] <= width5 * height5[3:0];
    partial6[1] <= width5 * height5[7:4];
    partial6[2] <= width5 * height5[11:8];
    partial6[3] <= width5 * {2'b00, height5[13:12]};
  end

  logic [1:0]  op7;
  logic [7:0]  index7;
  logic [3:0]  class7;
  logic [55:0] box7;
  logic [21:0] half7 [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op7 <= nms_pkg::ROW_IDLE;
    end else begin
      op7 <= op6;
    end
  end

  always_ff @(posedge clk) begin
    index7 <= index6;
    class7 <= class6;
    box7 <= box6;
    half7[0] <= {4'd0, partial6[0]} + {partial6[1], 4'd0};
    half7[1] <= {4'd0, partial6[2]} + {partial6[3], 4'd0};
  end

  // row bus register
  logic [27:0] area7;

  assign area7 = {6'd0, half7[0]} + {half7[1][19:0], 8'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row[1:0] <= nms_pkg::ROW_IDLE;
    end else begin
      row[1:0] <= op7;
    end
  end

  always_ff @(posedge clk) begin
    row[97:2] <= {class7, area7, box7, index7};
  end

  // rescore time, from the first cycle of slot 0 to the last of the last slot
  logic [TIMER_WIDTH-1:0] tail;
  logic                   tail_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rescore_busy <= 1'b0;
      tail_active <= 1'b0;
    end else if (op7 == nms_pkg::ROW_SLOT && index7 == 8'd0) begin
      rescore_busy <= 1'b1;
      tail_active <= index7 == last_slot[7:0];
      tail <= '0;
    end else if (op7 == nms_pkg::ROW_SLOT && index7 == last_slot[7:0]) begin
      tail_active <= 1'b1;
      tail <= '0;
    end else if (tail_active) begin
      tail <= tail + TIMER_WIDTH'(1);
      if (tail == TIMER_WIDTH'(SLOT_CYCLES - 1)) begin
        rescore_busy <= 1'b0;
        tail_active <= 1'b0;
      end
    end
  end

endmodule
