// Shared timing offsets, widths and codes of the top level
package mkl_top_pkg;

  // ring
  localparam int unsigned RING_POSITIONS = 10;
  localparam int unsigned LAST_HALF_ROUND = 15;

  // Cycles from read_enable to read_data of the column memory: request register, SRAM
  // control register, SRAM, data register. The scheduler decides each load
  // DECISION_LEAD cycles before its job reaches S, so the value must stay within 1 to 5
  // for a decision to see the position's last pass.
  localparam int unsigned COLUMN_READ_LATENCY = 4;

  // Lead of a load's decision over the cycle c in which its job sits in S: the read,
  // the absorb mux (c-4), the absorb register (c-3), the mid-spine stage (c-2) and the
  // tile's port registers (c-1).
  localparam int unsigned DECISION_LEAD = COLUMN_READ_LATENCY + 4;

  // Node children wait in this many entries between the take and the absorb mux. The
  // store stages at most three nodes and needs four cycles after a take to stage one
  // more, so three entries never hold a node back. Should they all be in use, the
  // scheduler starts a leaf instead.
  localparam int unsigned CHILDREN_ENTRIES = 3;

  // widths
  localparam int unsigned LEAF_COUNT_WIDTH = 17;
  localparam int unsigned BLOCK_WIDTH = 8;
  localparam int unsigned LEVEL_WIDTH = 5;
  localparam int unsigned INDEX_WIDTH = 16;
  localparam int unsigned RATE_WIDTH = 512;
  localparam int unsigned DIGEST_WIDTH = 256;

  // what a ring position takes at its load
  typedef enum logic [2:0] {
    LOAD_IDLE       = 3'd0,
    LOAD_PASS       = 3'd1,
    LOAD_NEXT_BLOCK = 3'd2,
    LOAD_LEAF       = 3'd3,
    LOAD_NODE       = 3'd4
  } load_kind_t;

  // capacity word for tiles 8 to 11
  typedef enum logic [1:0] {
    CAPACITY_ZERO = 2'd0,
    CAPACITY_INIT = 2'd1,
    CAPACITY_LEAF = 2'd2,
    CAPACITY_NODE = 2'd3
  } capacity_code_t;

endpackage
