// ============================================================================
// umq_pkg.sv : shared widths, field positions and codes
// ============================================================================
package umq_pkg;

  // Sizes
  localparam int PARTITIONS   = 4;
  localparam int KEY_BITS     = 64;
  localparam int DESC_BITS    = 64;
  localparam int SEQ_BITS     = 16;
  localparam int ENTRY_BITS   = 9;
  localparam int BUCKET_BITS  = 8;
  localparam int SLOT_BITS    = 4;
  localparam int POST_ID_BITS = 16;
  localparam int ADDR_BITS    = 16;

  // Boundary queues
  localparam int PART_INS_DEPTH   = 3;
  localparam int PART_POST_DEPTH  = 3;
  localparam int FREE_QUEUE_DEPTH = 2;
  localparam int TRACK_SLOTS      = 16;

  // Header stream fields
  localparam int HDR_KEY_LSB  = 0;
  localparam int HDR_DESC_LSB = 64;
  localparam int HDR_KIND_LSB = 128;

  // Header kinds
  localparam logic [1:0] KIND_HEADER    = 2'd0;
  localparam logic [1:0] KIND_CFG_WRITE = 2'd1;
  localparam logic [1:0] KIND_CFG_READ  = 2'd2;

  // Post stream fields
  localparam int POST_KEY_LSB  = 0;
  localparam int POST_MASK_LSB = 64;
  localparam int POST_ID_LSB   = 128;

  // Result stream fields
  localparam int RES_DATA_LSB   = 0;
  localparam int RES_ID_LSB     = 64;
  localparam int RES_TYPE_LSB   = 80;
  localparam int RES_ERROR_BIT  = 82;
  localparam int RES_PART_LSB   = 83;
  localparam int RES_WILD_BIT   = 85;

  // Result types
  localparam logic [1:0] RES_MATCH     = 2'd0;
  localparam logic [1:0] RES_CFG_WRITE = 2'd1;
  localparam logic [1:0] RES_CFG_READ  = 2'd2;

  // Partition commands
  localparam logic [1:0] OP_INSERT   = 2'd0;
  localparam logic [1:0] OP_EXACT    = 2'd1;
  localparam logic [1:0] OP_WILD     = 2'd2;
  localparam logic [1:0] OP_RENUMBER = 2'd3;

  // Partition answers
  localparam logic [1:0] ANS_NONE      = 2'd0;
  localparam logic [1:0] ANS_MATCH     = 2'd1;
  localparam logic [1:0] ANS_CANDIDATE = 2'd2;
  localparam logic [1:0] ANS_EITHER    = 2'd3;

  // Configuration registers
  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_CONTROL   = 16'h0001;
  localparam logic [15:0] REG_HASH_SEED = 16'h0002;
  localparam logic [15:0] REG_SEQUENCE  = 16'h0003;
  localparam logic [15:0] REG_OCCUPANCY = 16'h0004;
  localparam logic [15:0] REG_HEADERS   = 16'h0010;
  localparam logic [15:0] REG_POSTS     = 16'h0011;
  localparam logic [15:0] REG_MATCHES   = 16'h0012;
  localparam logic [15:0] REG_MISSES    = 16'h0013;
  localparam logic [15:0] REG_WILDCARDS = 16'h0014;
  localparam logic [15:0] REG_WALKS     = 16'h0015;

  localparam logic [63:0] ID_VALUE = 64'h554d_5100_0001_0000;

endpackage
