// Block-wide sizes
package nms_pkg;

  // IoU lanes per tile, chosen after the first synthesis
  localparam int IOU_LANES = 1;
  localparam int SLOT_CYCLES = 32 / IOU_LANES;

  localparam int CANDIDATES = 256;
  localparam int MAX_SURVIVORS = 512;
  localparam int TILES = 8;
  localparam int TILE_COLUMNS = 32;

  // tile ports, packed as the spine carries them
  localparam int ROW_WIDTH = 98;
  localparam int CMAX_WIDTH = 18;
  localparam int RET_WIDTH = 33;

  localparam logic [1:0] ROW_IDLE = 2'd0;
  localparam logic [1:0] ROW_CLEAR = 2'd1;
  localparam logic [1:0] ROW_LOAD = 2'd2;
  localparam logic [1:0] ROW_SLOT = 2'd3;

endpackage
