// Shared sizes, field layouts and block-coordinate functions.
package sgw_pkg;

  // FACE PATH
  // Width of the inter-slice response path. A hardened slice takes no parameter
  // override, so the choice lives here.
  parameter int FACE_WIDTH = 64;
  parameter int FACE_BEATS = 1024 / FACE_WIDTH;
  parameter int BEAT_BITS  = 4;

  // SIZES
  parameter int SLICES     = 8;
  parameter int SLOTS      = 12;
  parameter int COORD_BITS = 24;
  parameter int VOXEL_BITS = 16;
  parameter int ROW_BITS   = 128;
  parameter int WIN_BITS   = 352;
  parameter int FILL_BITS  = 256;

  // REQUEST AND RESPONSE FIELDS
  // request: {src[2:0], half, face[2:0], bucket[7:0], coord[23:0]}
  parameter int REQ_BITS  = 39;
  // response meta: {half, face[2:0], kind[1:0], beat[3:0], last}
  parameter int META_BITS = 11;

  typedef enum logic [1:0] {
    RSP_DATA     = 2'd0,
    RSP_ACTIVITY = 2'd1,
    RSP_MISS     = 2'd2
  } rsp_kind_t;

  // FILL HEADER
  parameter logic [1:0] OP_WRITE  = 2'b01;
  parameter logic [1:0] OP_REMOVE = 2'b10;
  parameter int WRITE_BEATS = 35;

  // BANK ROW MAP
  parameter logic [7:0] BITMAP_ROW_BASE = 8'd192;
  parameter logic [7:0] EDGE_ROW_BASE   = 8'd208;

  // Owner slice of a block: the offsets 0, +-1, +-2 and +-3 are distinct modulo 8,
  // so a target and its six neighbors fall in seven different slices.
  function automatic logic [2:0] sgw_owner(input logic [23:0] coord);
    return coord[2:0] + {coord[9:8], 1'b0} + {coord[17:16], 1'b0} + coord[18:16];
  endfunction

  // Table bucket: the low block bits index the bucket directly, and a fold of the
  // upper bits spreads aligned regions over the table.
  function automatic logic [7:0] sgw_bucket(input logic [23:0] coord);
    logic [14:0] upper;
    upper = {coord[23:19], coord[15:11], coord[7:3]};
    return {2'b00, coord[2:0], coord[10:8]} ^ upper[7:0] ^ {1'b0, upper[14:8]};
  endfunction

  // Neighbor block across face code 0..5 (-x, +x, -y, +y, -z, +z), modulo 256 per axis.
  function automatic logic [23:0] sgw_neighbor(input logic [23:0] coord, input logic [2:0] face);
    logic [7:0] bx;
    logic [7:0] by;
    logic [7:0] bz;
    bx = coord[7:0];
    by = coord[15:8];
    bz = coord[23:16];
    case (face)
      3'd0:    bx = bx - 8'd1;
      3'd1:    bx = bx + 8'd1;
      3'd2:    by = by - 8'd1;
      3'd3:    by = by + 8'd1;
      3'd4:    bz = bz - 8'd1;
      default: bz = bz + 8'd1;
    endcase
    return {bz, by, bx};
  endfunction

endpackage
