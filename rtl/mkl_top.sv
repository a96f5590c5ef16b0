// Transomlight-MKL top level: twelve tiles around the spine, the column memory, the
// digest store and FIFO, the scheduler and the AHB-Lite register file.
module mkl_top
  import mkl_top_pkg::*;
  import mkl_constants_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,

  // column stream
  input  logic         col_valid,
  output logic         col_ready,
  input  logic [127:0] col_data,
  input  logic         col_last,

  // digest stream
  output logic         dig_valid,
  input  logic         dig_ready,
  output logic [255:0] dig_data,
  output logic [4:0]   dig_level,
  output logic [15:0]  dig_index,

  // AHB-Lite
  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // scan
  input  logic         scan_en,
  input  logic [143:0] scan_in,
  output logic [143:0] scan_out
);

  // core reset
  logic core_rst_n;
  logic rst;

  mkl_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  assign rst = !core_rst_n;

  // register file and start handshake
  logic        start_req;
  logic        start_ack;
  logic        col_error_held;
  logic [10:0] fabric_col_beats;
  logic [4:0]  fabric_tree_log;
  logic        tree_start;
  logic        tree_end;
  logic        tree_done;
  logic [10:0] cfg_col_beats;
  logic [4:0]  cfg_tree_log;
  logic        col_error;

  mkl_ahb_regs u_ahb_regs (
    .fclk           (fclk),
    .frst_n         (frst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .core_rst_n     (core_rst_n),
    .start_ack      (start_ack),
    .core_col_error (col_error_held),
    .start_req      (start_req),
    .cfg_col_beats  (fabric_col_beats),
    .cfg_tree_log   (fabric_tree_log)
  );

  mkl_start_core u_start_core (
    .clk                 (clk),
    .rst                 (rst),
    .start_req           (start_req),
    .cfg_col_beats_async (fabric_col_beats),
    .cfg_tree_log_async  (fabric_tree_log),
    .tree_done           (tree_done),
    .col_error           (col_error),
    .start_ack           (start_ack),
    .tree_start          (tree_start),
    .cfg_col_beats       (cfg_col_beats),
    .cfg_tree_log        (cfg_tree_log),
    .col_error_held      (col_error_held)
  );

  // column memory
  logic                        memory_col_ready;
  logic [LEAF_COUNT_WIDTH-1:0] leaves_ready;
  logic                        read_enable;
  logic [LEAF_COUNT_WIDTH-1:0] read_leaf;
  logic [BLOCK_WIDTH-1:0]      read_block;
  logic [RATE_WIDTH-1:0]       read_data;

  // The scheduler takes a leaf's last block from COL_BEATS, so leaf_blocks stays open.
  mkl_col_memory u_col_memory (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tree_start     (tree_start),
    .tree_end       (tree_end),
    .cfg_col_beats  (cfg_col_beats),
    .cfg_tree_log   (cfg_tree_log),
    .col_valid      (col_valid),
    .col_last       (col_last),
    .col_data       (col_data),
    .col_ready      (memory_col_ready),
    .leaves_ready   (leaves_ready),
    .leaf_blocks    (),
    .read_enable    (read_enable),
    .read_leaf      (read_leaf),
    .read_block     (read_block),
    .read_data      (read_data),
    .col_error      (col_error)
  );

  // The synchronizer's output falls with rst_n, so no beat is taken or offered in reset.
  assign col_ready = memory_col_ready && core_rst_n;

  // digest store
  logic                    write_enable;
  logic [LEVEL_WIDTH-1:0]  write_level;
  logic [INDEX_WIDTH-1:0]  write_index;
  logic [DIGEST_WIDTH-1:0] write_digest;
  logic                    node_ready;
  logic [LEVEL_WIDTH-1:0]  node_level;
  logic [INDEX_WIDTH-1:0]  node_index;
  logic [RATE_WIDTH-1:0]   node_children;
  logic                    node_take;
  logic                    store_error;

  mkl_store u_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tree_start    (tree_start),
    .write_enable  (write_enable),
    .write_level   (write_level),
    .write_index   (write_index),
    .write_digest  (write_digest),
    .node_ready    (node_ready),
    .node_level    (node_level),
    .node_index    (node_index),
    .node_children (node_children),
    .node_take     (node_take),
    .store_error   (store_error)
  );

  // digest FIFO
  logic                    can_reserve;
  logic                    reserve;
  logic                    push;
  logic [DIGEST_WIDTH-1:0] push_digest;
  logic [LEVEL_WIDTH-1:0]  push_level;
  logic [INDEX_WIDTH-1:0]  push_index;
  logic                    fifo_dig_valid;
  logic                    popped;

  mkl_dig_fifo u_dig_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .can_reserve (can_reserve),
    .reserve     (reserve),
    .push        (push),
    .push_digest (push_digest),
    .push_level  (push_level),
    .push_index  (push_index),
    .dig_valid   (fifo_dig_valid),
    .dig_ready   (dig_ready),
    .dig_data    (dig_data),
    .dig_level   (dig_level),
    .dig_index   (dig_index),
    .popped      (popped)
  );

  assign dig_valid = fifo_dig_valid && core_rst_n;

  // scheduler
  logic [TILES-1:0][63:0]  sbox;
  logic [TILES-1:0][63:0]  tile_digest;
  logic                    select_block;
  logic                    select_node;
  logic                    keep;
  capacity_code_t          capacity;
  logic                    binv;
  logic                    round_valid;
  logic [3:0]              round_index;
  logic                    gate_enable;

  mkl_sched u_sched (
    .clk           (clk),
    .rst           (rst),
    .tree_start    (tree_start),
    .cfg_col_beats (cfg_col_beats),
    .cfg_tree_log  (cfg_tree_log),
    .tree_end      (tree_end),
    .tree_done     (tree_done),
    .leaves_ready  (leaves_ready),
    .read_enable   (read_enable),
    .read_leaf     (read_leaf),
    .read_block    (read_block),
    .node_ready    (node_ready),
    .node_level    (node_level),
    .node_index    (node_index),
    .node_take     (node_take),
    .write_enable  (write_enable),
    .write_level   (write_level),
    .write_index   (write_index),
    .write_digest  (write_digest),
    .can_reserve   (can_reserve),
    .reserve       (reserve),
    .push          (push),
    .push_digest   (push_digest),
    .push_level    (push_level),
    .push_index    (push_index),
    .popped        (popped),
    .popped_level  (dig_level),
    .popped_index  (dig_index),
    .tile_digest   (tile_digest[3:0]),
    .select_block  (select_block),
    .select_node   (select_node),
    .keep          (keep),
    .capacity      (capacity),
    .binv          (binv),
    .round_valid   (round_valid),
    .round_index   (round_index),
    .gate_enable   (gate_enable)
  );

  // absorb
  logic [RATE_WIDTH-1:0] rate;

  mkl_absorb u_absorb (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_data     (read_data),
    .node_children (node_children),
    .node_take     (node_take),
    .select_block  (select_block),
    .select_node   (select_node),
    .rate          (rate)
  );

  // spine
  logic [TILES-1:0][767:0] bcast;
  logic [TILES-1:0][63:0]  absorb;
  logic [TILES-1:0]        tile_keep;
  logic [TILES-1:0]        tile_binv;
  logic [TILES-1:0]        tile_gate_enable;

  mkl_spine u_spine (
    .clk              (clk),
    .rst              (rst),
    .sbox             (sbox),
    .bcast            (bcast),
    .rate             (rate),
    .keep             (keep),
    .capacity         (capacity),
    .binv             (binv),
    .round_valid      (round_valid),
    .round_index      (round_index),
    .gate_enable      (gate_enable),
    .absorb           (absorb),
    .tile_keep        (tile_keep),
    .tile_binv        (tile_binv),
    .tile_gate_enable (tile_gate_enable)
  );

  // tiles
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic tile_clk;

    mkl_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (tile_gate_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    mkl_tile u_tile (
      .clk        (tile_clk),
      .bcast_in   (bcast[t]),
      .sbox_out   (sbox[t]),
      .absorb_in  (absorb[t]),
      .digest_out (tile_digest[t]),
      .ctl_keep   (tile_keep[t]),
      .ctl_binv   (tile_binv[t]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[8*t +: 8]),
      .scan_out   (scan_out[8*t +: 8])
    );
  end

  // The top's own chains are stitched after placement.
  assign scan_out[143:96] = '0;

  store_never_overwrites : assert property (@(posedge clk) disable iff (rst) !store_error);

endmodule
