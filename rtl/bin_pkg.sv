// Caribou-BIN shared definitions
package bin_pkg;

  // Sizing
  localparam int TRANSFORM_UNITS = 2;
  localparam int LANES = 4;
  localparam int BINS = 64;

  // Export slot
  localparam int SLOT_BITS = 272;
  localparam int HEADER_BITS = 16;
  localparam int PAYLOAD_BITS = 256;

  // Slot header fields
  localparam int HDR_VALID = 0;
  localparam int HDR_TYPE_LSB = 1;
  localparam int HDR_COUNT_LSB = 3;
  localparam int HDR_COUNT_BITS = 6;

  // Packet types
  localparam logic [1:0] PKT_POSITIONS = 2'd0;
  localparam logic [1:0] PKT_BATCH = 2'd1;
  localparam logic [1:0] PKT_INDICES = 2'd2;
  localparam logic [1:0] PKT_CONFIG = 2'd3;

  // Topologies
  localparam logic [1:0] TOPO_LIST = 2'd0;
  localparam logic [1:0] TOPO_STRIP = 2'd1;
  localparam logic [1:0] TOPO_INDEXED = 2'd2;

  // Batch header payload fields
  localparam int BATCH_TOPO_LSB = 0;
  localparam int BATCH_VCOUNT_LSB = 2;
  localparam int BATCH_ICOUNT_LSB = 11;
  localparam int BATCH_BASE_LSB = 20;

  // Configuration payload fields
  localparam int CFG_SCALE_X_LSB = 0;
  localparam int CFG_SCALE_Y_LSB = 16;
  localparam int CFG_OFFSET_X_LSB = 32;
  localparam int CFG_OFFSET_Y_LSB = 48;
  localparam int CFG_BIN_SHIFT_LSB = 64;
  localparam int CFG_CULL_LSB = 67;

  // Configuration after reset
  localparam logic [15:0] RESET_SCALE_X = 16'h1000;
  localparam logic [15:0] RESET_SCALE_Y = 16'hF000;
  localparam logic [15:0] RESET_OFFSET_X = 16'h1000;
  localparam logic [15:0] RESET_OFFSET_Y = 16'h1000;
  localparam logic [2:0] RESET_BIN_SHIFT = 3'd3;
  localparam logic [1:0] RESET_CULL = 2'd0;

  // Vertex record in the position store
  localparam int VERTEX_BITS = 128;
  localparam int VTX_X_LSB = 0;
  localparam int VTX_Y_LSB = 17;
  localparam int VTX_Z_LSB = 34;
  localparam int VTX_CLIP = 66;
  localparam int VTX_BAD = 67;
  localparam int VTX_OUTCODE_LSB = 68;
  localparam int COORD_BITS = 17;

  // Primitive beat from a lane to the top
  localparam int PRIM_BITS = 103;
  localparam int PRIM_HAS = 0;
  localparam int PRIM_LAST = 1;
  localparam int PRIM_INDEX_LSB = 2;
  localparam int PRIM_MINZ_LSB = 26;
  localparam int PRIM_FRONT = 58;
  localparam int PRIM_BX0_LSB = 59;
  localparam int PRIM_BX1_LSB = 62;
  localparam int PRIM_BY0_LSB = 65;
  localparam int PRIM_BY1_LSB = 68;
  localparam int PRIM_BASE_LSB = 71;

  // Primitive table entry
  localparam int ENTRY_INDEX_LSB = 0;
  localparam int ENTRY_MINZ_LSB = 24;
  localparam int ENTRY_FRONT = 56;

  // Bin queue entry
  localparam int QUEUE_INDEX_LSB = 0;
  localparam int QUEUE_END = 7;

  // Refetch word
  localparam int REFETCH_BITS = 272;
  localparam int RSLOT_BITS = 136;
  localparam int RSLOT_VALID = 0;
  localparam int RSLOT_FRONT = 1;
  localparam int RSLOT_BIN_LSB = 2;
  localparam int RSLOT_MINZ_LSB = 8;
  localparam int RSLOT_V0_LSB = 40;
  localparam int RSLOT_V1_LSB = 72;
  localparam int RSLOT_V2_LSB = 104;

  // Minimum z of a triangle that needs clipping
  localparam logic [31:0] CLIP_MINZ = 32'hFF800000;

  // Group and table sizes
  localparam int GROUP_MAX = 32;
  localparam int GROUP_CAP = 16;
  localparam int TABLE_PER_LANE = 128;
  localparam int SEGMENT_ENTRIES = 64;

endpackage
