// Shared types and constants of the deblocking cluster
package dbf_pkg;

  // Standards
  localparam logic [2:0] STD_H264 = 3'd0;
  localparam logic [2:0] STD_HEVC = 3'd1;
  localparam logic [2:0] STD_VVC  = 3'd2;
  localparam logic [2:0] STD_VP9  = 3'd3;
  localparam logic [2:0] STD_AV1  = 3'd4;

  // Unit orders
  localparam logic [1:0] ORDER_RASTER = 2'd0;
  localparam logic [1:0] ORDER_ZROW   = 2'd1;
  localparam logic [1:0] ORDER_ZCOL   = 2'd2;

  // Planes
  localparam logic [1:0] PLANE_Y  = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  localparam int SAMPLE_BITS = 10;
  localparam int BLOCK_BITS  = 160;

  // Block position inside a unit region. Rows -2 and -1 are the top band.
  typedef struct packed {
    logic [1:0]       plane;
    logic signed [5:0] row;
    logic [3:0]       col;
  } blk_pos_t;

  // One decision entry in u_vedge or u_hedge
  typedef struct packed {
    logic       spare;
    logic [5:0] qp;
    logic [2:0] len_q;
    logic [2:0] len_p;
    logic [2:0] bs;
  } edge_entry_t;

  // What the slice knows of a unit once its header has arrived
  typedef struct packed {
    logic        set;          // configuration set in use
    logic        stream_start;
    logic [3:0]  tag;
    logic [11:0] unit_x;
    logic [11:0] unit_y;
    logic        has_above;    // a top band comes with the unit
    logic        has_left;     // a held right band is the unit's left band
    logic        has_right;    // the unit's right band is held for a later unit
    logic        has_below;    // the bottom band goes to the line store
    logic        corner_held;  // the top band's corner comes from the held band
    logic [4:0]  cols_y;       // luma block columns inside the picture, 1 to 16
    logic [4:0]  rows_y;       // luma block rows inside the picture, 1 to 16
  } unit_info_t;

endpackage
