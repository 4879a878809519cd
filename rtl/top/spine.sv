// Spine: carries the row bus from the feeder to the eight tiles, merges the
// tile returns at the centre and broadcasts each finished column's cmax^2
// back to every tile. The row bus goes to the centre and out again to a
// register on each side, so every tile sees an op in the same cycle. Returns
// are ORed tap by tap towards the centre (only the owner drives one), with a
// register halfway on each side for the two outer tiles. The reset is staged
// through a register at the centre and one per half, like the data.
module spine (
    input  logic                                clk,
    input  logic                                rst_n,

    input  logic [nms_pkg::ROW_WIDTH-1:0]       row,
    output logic [7:0][nms_pkg::ROW_WIDTH-1:0]  tile_row,
    output logic [7:0][nms_pkg::CMAX_WIDTH-1:0] tile_cmax,
    input  logic [7:0][nms_pkg::RET_WIDTH-1:0]  tile_ret,

    output logic                                dmax_valid,
    output logic [15:0]                         dmax
);

  localparam int ROW_WIDTH = nms_pkg::ROW_WIDTH;
  localparam int RET_WIDTH = nms_pkg::RET_WIDTH;

  // reset registers, centre then one per half
  // The tiles take the reset through three registers, one more than the
  // halves, so a tile's last return before its own reset finds the spine in
  // reset and is dropped here. Keep that order if either staging changes.
  logic reset_centre_n;
  logic reset_west_n;
  logic reset_east_n;

  always_ff @(posedge clk) begin
    reset_centre_n <= rst_n;
  end

  // The half registers are kept, because synthesis would otherwise merge the
  // two identical flops into one that has to reach both ends.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_west_n <= reset_centre_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_east_n <= reset_centre_n;
  end

  // row bus: west half, centre, one register per side
  logic [ROW_WIDTH-1:0] row_west_half;
  logic [ROW_WIDTH-1:0] row_centre;
  logic [ROW_WIDTH-1:0] row_west;
  logic [ROW_WIDTH-1:0] row_east;

  always_ff @(posedge clk) begin
    if (!reset_west_n) begin
      row_west_half[1:0] <= nms_pkg::ROW_IDLE;
      row_west[1:0] <= nms_pkg::ROW_IDLE;
    end else begin
      row_west_half[1:0] <= row[1:0];
      row_west[1:0] <= row_centre[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_centre_n) begin
      row_centre[1:0] <= nms_pkg::ROW_IDLE;
    end else begin
      row_centre[1:0] <= row_west_half[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_east_n) begin
      row_east[1:0] <= nms_pkg::ROW_IDLE;
    end else begin
      row_east[1:0] <= row_centre[1:0];
    end
  end

  always_ff @(posedge clk) begin
    row_west_half[ROW_WIDTH-1:2] <= row[ROW_WIDTH-1:2];
    row_centre[ROW_WIDTH-1:2] <= row_west_half[ROW_WIDTH-1:2];
  end

  // The side registers' data bits are kept for the same reason as the reset
  // halves: synthesis had merged them into one register at the centre that
  // drove all eight tiles (run top-13 missed setup by 66.4 ps on it).
  (* keep *)
  always_ff @(posedge clk) begin
    row_west[ROW_WIDTH-1:2] <= row_centre[ROW_WIDTH-1:2];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    row_east[ROW_WIDTH-1:2] <= row_centre[ROW_WIDTH-1:2];
  end

  for (genvar tile = 0; tile < 4; tile++) begin : gen_row_taps
    assign tile_row[tile] = row_west;
    assign tile_row[tile+4] = row_east;
  end

  // returns: OR at each tap, one register halfway on each side
  logic [RET_WIDTH-1:0] return_west_half;
  logic [RET_WIDTH-1:0] return_east_half;
  logic [RET_WIDTH-1:0] return_merge;

  always_ff @(posedge clk) begin
    if (!reset_west_n) begin
      return_west_half <= '0;
    end else begin
      return_west_half <= tile_ret[0] | tile_ret[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_east_n) begin
      return_east_half <= '0;
    end else begin
      return_east_half <= tile_ret[7] | tile_ret[6];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_centre_n) begin
      return_merge <= '0;
    end else begin
      return_merge <= return_west_half | tile_ret[2] | tile_ret[3]
                    | return_east_half | tile_ret[5] | tile_ret[4];
    end
  end

  // Returns arrive in slot order, candidate 1 first, so a toggle gives the
  // parity of the returned candidate. The clear op restarts it.
  logic return_parity;

  always_ff @(posedge clk) begin
    if (!reset_centre_n || row_centre[1:0] == nms_pkg::ROW_CLEAR) begin
      return_parity <= 1'b1;
    end else if (return_merge[0]) begin
      return_parity <= !return_parity;
    end
  end

  // cmax^2 broadcast, one register per side
  logic [nms_pkg::CMAX_WIDTH-1:0] cmax_west;
  logic [nms_pkg::CMAX_WIDTH-1:0] cmax_east;

  always_ff @(posedge clk) begin
    if (!reset_west_n) begin
      cmax_west <= '0;
    end else begin
      cmax_west <= {return_merge[16:1], return_parity, return_merge[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_east_n) begin
      cmax_east <= '0;
    end else begin
      cmax_east <= {return_merge[16:1], return_parity, return_merge[0]};
    end
  end

  for (genvar tile = 0; tile < 4; tile++) begin : gen_cmax_taps
    assign tile_cmax[tile] = cmax_west;
    assign tile_cmax[tile+4] = cmax_east;
  end

  // decay maxima to the decay unit in the west region
  // dmax_valid can stay high for two cycles into a core reset. The decay unit's
  // own reset takes priority over it.
  logic        dmax_west_half_valid;
  logic [15:0] dmax_west_half;

  always_ff @(posedge clk) begin
    if (!reset_west_n) begin
      dmax_west_half_valid <= 1'b0;
      dmax_valid <= 1'b0;
    end else begin
      dmax_west_half_valid <= return_merge[0];
      dmax_valid <= dmax_west_half_valid;
    end
  end

  always_ff @(posedge clk) begin
    dmax_west_half <= return_merge[32:17];
    dmax <= dmax_west_half;
  end

endmodule
