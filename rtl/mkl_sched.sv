// Level scheduler of the ring.
// Every cycle one ring position reaches its load, and we decide that load DECISION_LEAD
// cycles ahead from the position's context: another pass, the next block of its leaf,
// the oldest ready node, the next written leaf, or nothing. A start reserves a digest
// FIFO entry and issues its block read or node take in the decision cycle; the load kind
// then travels down a short pipeline that steers the absorb word, ctl_keep and the
// capacity word, and updates the context at the load edge. When a job's last pass ends we
// capture its digest from tiles 0 to 3 and push it to the FIFO and, below the root, the store.
module mkl_sched
  import mkl_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // tree
  input  logic                        tree_start,
  input  logic [10:0]                 cfg_col_beats,
  input  logic [4:0]                  cfg_tree_log,
  output logic                        tree_end,
  output logic                        tree_done,

  // column memory
  input  logic [LEAF_COUNT_WIDTH-1:0] leaves_ready,
  output logic                        read_enable,
  output logic [LEAF_COUNT_WIDTH-1:0] read_leaf,
  output logic [BLOCK_WIDTH-1:0]      read_block,

  // digest store
  input  logic                        node_ready,
  input  logic [LEVEL_WIDTH-1:0]      node_level,
  input  logic [INDEX_WIDTH-1:0]      node_index,
  output logic                        node_take,
  output logic                        write_enable,
  output logic [LEVEL_WIDTH-1:0]      write_level,
  output logic [INDEX_WIDTH-1:0]      write_index,
  output logic [DIGEST_WIDTH-1:0]     write_digest,

  // digest FIFO
  input  logic                        can_reserve,
  output logic                        reserve,
  output logic                        push,
  output logic [DIGEST_WIDTH-1:0]     push_digest,
  output logic [LEVEL_WIDTH-1:0]      push_level,
  output logic [INDEX_WIDTH-1:0]      push_index,
  input  logic                        popped,
  input  logic [LEVEL_WIDTH-1:0]      popped_level,
  input  logic [INDEX_WIDTH-1:0]      popped_index,

  // digest_out of tiles 0 to 3
  input  logic [DIGEST_WIDTH-1:0]     tile_digest,

  // absorb select, for the mux in cycle c-4
  output logic                        select_block,
  output logic                        select_node,

  // spine controls, south band copies
  output logic                        keep,
  output capacity_code_t              capacity,
  output logic                        binv,
  output logic                        round_valid,
  output logic [3:0]                  round_index,
  output logic                        gate_enable
);

  localparam int unsigned LEAD = DECISION_LEAD;
  localparam int unsigned ABSORB_STAGE = COLUMN_READ_LATENCY - 1;
  localparam int unsigned LOAD_STAGE = COLUMN_READ_LATENCY + 2;
  localparam int unsigned STAGES = LOAD_STAGE + 1;

  // tree state
  logic                        running;
  logic [BLOCK_WIDTH-1:0]      last_block;
  logic [LEAF_COUNT_WIDTH-1:0] next_leaf;
  logic [LEAF_COUNT_WIDTH-1:0] next_leaf_plus;
  logic                        leaf_ready_now;
  logic                        leaf_ready_after;
  logic                        leaf_started;

  assign last_block = cfg_col_beats[9:2];

  // ring phase
  // load_position is the position whose S is loaded at the end of this cycle, and
  // look_position the one whose load is decided in the next cycle. Each has its own
  // register ring to keep the fanout of the selects down.
  logic [RING_POSITIONS-1:0] load_position;
  logic [RING_POSITIONS-1:0] look_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_position <= RING_POSITIONS'(1);
      look_position <= RING_POSITIONS'(1) << LEAD;
    end else begin
      load_position <= {load_position[RING_POSITIONS-2:0], load_position[RING_POSITIONS-1]};
      look_position <= {look_position[RING_POSITIONS-2:0], look_position[RING_POSITIONS-1]};
    end
  end

  // contexts
  logic [RING_POSITIONS-1:0]                   context_busy;
  logic [RING_POSITIONS-1:0][LEVEL_WIDTH-1:0]  context_level;
  logic [RING_POSITIONS-1:0][INDEX_WIDTH-1:0]  context_index;
  logic [RING_POSITIONS-1:0][BLOCK_WIDTH-1:0]  context_next_block;
  logic [RING_POSITIONS-1:0]                   context_more_blocks;
  logic [RING_POSITIONS-1:0][3:0]              context_half_round;
  logic [RING_POSITIONS-1:0]                   context_last_pass;

  load_kind_t                  stage_kind [STAGES];
  logic                        stage_finish [STAGES];
  logic [LEVEL_WIDTH-1:0]      stage_level [STAGES];
  logic [INDEX_WIDTH-1:0]      stage_index [STAGES];

  for (genvar p = 0; p < RING_POSITIONS; p++) begin : g_context
    mkl_sched_context u_context (
      .clk         (clk),
      .rst         (rst),
      .last_block  (last_block),
      .load        (load_position[p]),
      .load_kind   (stage_kind[LOAD_STAGE]),
      .load_level  (stage_level[LOAD_STAGE]),
      .load_index  (stage_index[LOAD_STAGE]),
      .busy        (context_busy[p]),
      .level       (context_level[p]),
      .index       (context_index[p]),
      .next_block  (context_next_block[p]),
      .more_blocks (context_more_blocks[p]),
      .half_round  (context_half_round[p]),
      .last_pass   (context_last_pass[p])
    );
  end

  // flags of the next decision
  logic [INDEX_WIDTH-1:0] look_index;
  logic [BLOCK_WIDTH-1:0] look_next_block;

  always_comb begin
    look_index      = '0;
    look_next_block = '0;
    for (int p = 0; p < RING_POSITIONS; p++) begin
      look_index      = look_index | ({INDEX_WIDTH{look_position[p]}} & context_index[p]);
      look_next_block = look_next_block | ({BLOCK_WIDTH{look_position[p]}} & context_next_block[p]);
    end
  end

  logic                   flag_busy;
  logic                   flag_last_pass;
  logic                   flag_more_blocks;
  logic [INDEX_WIDTH-1:0] flag_index;
  logic [BLOCK_WIDTH-1:0] flag_next_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_busy        <= 1'b0;
      flag_last_pass   <= 1'b0;
      flag_more_blocks <= 1'b0;
      flag_index       <= '0;
      flag_next_block  <= '0;
    end else begin
      flag_busy        <= |(look_position & context_busy);
      flag_last_pass   <= |(look_position & context_last_pass);
      flag_more_blocks <= |(look_position & context_more_blocks);
      flag_index       <= look_index;
      flag_next_block  <= look_next_block;
    end
  end

  // decision
  logic       continue_pass;
  logic       continue_leaf;
  logic       position_free;
  logic       start_allowed;
  logic       children_free;
  logic       start_node;
  logic       start_leaf;
  logic       leaf_available;
  load_kind_t decision;

  assign leaf_available = leaf_started ? leaf_ready_after : leaf_ready_now;
  assign continue_pass  = flag_busy && !flag_last_pass;
  assign continue_leaf  = flag_busy && flag_last_pass && flag_more_blocks;
  assign position_free  = !flag_busy || (flag_last_pass && !flag_more_blocks);
  assign start_allowed  = running && can_reserve && position_free;
  assign start_node     = start_allowed && node_ready && children_free;
  assign start_leaf     = start_allowed && !(node_ready && children_free) && leaf_available;

  always_comb begin
    if (continue_pass) begin
      decision = LOAD_PASS;
    end else if (continue_leaf) begin
      decision = LOAD_NEXT_BLOCK;
    end else if (start_node) begin
      decision = LOAD_NODE;
    end else if (start_leaf) begin
      decision = LOAD_LEAF;
    end else begin
      decision = LOAD_IDLE;
    end
  end

  assign node_take   = start_node;
  assign reserve     = start_node || start_leaf;
  assign read_enable = continue_leaf || start_leaf;
  assign read_leaf   = continue_leaf ? LEAF_COUNT_WIDTH'(flag_index) : next_leaf;
  assign read_block  = continue_leaf ? flag_next_block : '0;

  // leaf order
  always_ff @(posedge clk) begin
    if (rst) begin
      running          <= 1'b0;
      next_leaf        <= '0;
      next_leaf_plus   <= LEAF_COUNT_WIDTH'(1);
      leaf_ready_now   <= 1'b0;
      leaf_ready_after <= 1'b0;
      leaf_started     <= 1'b0;
    end else if (tree_start) begin
      running          <= 1'b1;
      next_leaf        <= '0;
      next_leaf_plus   <= LEAF_COUNT_WIDTH'(1);
      leaf_ready_now   <= 1'b0;
      leaf_ready_after <= 1'b0;
      leaf_started     <= 1'b0;
    end else begin
      if (tree_done) begin
        running <= 1'b0;
      end
      if (start_leaf) begin
        next_leaf      <= next_leaf_plus;
        next_leaf_plus <= next_leaf_plus + 1'b1;
      end
      leaf_ready_now   <= next_leaf < leaves_ready;
      leaf_ready_after <= next_leaf_plus < leaves_ready;
      leaf_started     <= start_leaf;
    end
  end

  // load pipeline, stage s valid s+1 cycles after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_kind[s]   <= LOAD_IDLE;
        stage_finish[s] <= 1'b0;
      end
    end else begin
      stage_kind[0]   <= decision;
      stage_finish[0] <= flag_busy && flag_last_pass && !flag_more_blocks;
      for (int s = 1; s < STAGES; s++) begin
        stage_kind[s]   <= stage_kind[s-1];
        stage_finish[s] <= stage_finish[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_level[0] <= start_node ? node_level : '0;
    stage_index[0] <= start_node ? node_index : next_leaf[INDEX_WIDTH-1:0];
    for (int s = 1; s < STAGES; s++) begin
      stage_level[s] <= stage_level[s-1];
      stage_index[s] <= stage_index[s-1];
    end
  end

  // absorb select and south band controls
  load_kind_t absorb_kind;

  assign absorb_kind  = stage_kind[ABSORB_STAGE];
  assign select_block = (absorb_kind == LOAD_NEXT_BLOCK) || (absorb_kind == LOAD_LEAF);
  assign select_node  = absorb_kind == LOAD_NODE;

  // children queue of the absorb path, freed in the cycle its head is used
  logic [2:0] children_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      children_used <= '0;
    end else begin
      children_used <= children_used + 3'(start_node) - 3'(select_node);
    end
  end

  assign children_free = (children_used != 3'(CHILDREN_ENTRIES)) || select_node;

  always_ff @(posedge clk) begin
    if (rst) begin
      keep     <= 1'b0;
      capacity <= CAPACITY_ZERO;
    end else begin
      keep <= (absorb_kind == LOAD_PASS) || (absorb_kind == LOAD_NEXT_BLOCK);
      case (absorb_kind)
        LOAD_NEXT_BLOCK: capacity <= CAPACITY_INIT;
        LOAD_LEAF:       capacity <= CAPACITY_LEAF;
        LOAD_NODE:       capacity <= CAPACITY_NODE;
        default:         capacity <= CAPACITY_ZERO;
      endcase
    end
  end

  // position at the load edge
  logic [LEVEL_WIDTH-1:0] load_level;
  logic [INDEX_WIDTH-1:0] load_index;
  logic [3:0]             load_half_round;

  always_comb begin
    load_level      = '0;
    load_index      = '0;
    load_half_round = '0;
    for (int p = 0; p < RING_POSITIONS; p++) begin
      load_level      = load_level | ({LEVEL_WIDTH{load_position[p]}} & context_level[p]);
      load_index      = load_index | ({INDEX_WIDTH{load_position[p]}} & context_index[p]);
      load_half_round = load_half_round | ({4{load_position[p]}} & context_half_round[p]);
    end
  end

  // half-round shadow, stage s valid in cycle c+s of the loaded job
  load_kind_t load_kind;
  logic [3:0] shadow_busy;
  logic [3:0] shadow_half_round [4];

  assign load_kind = stage_kind[LOAD_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_busy <= '0;
      for (int s = 0; s < 4; s++) begin
        shadow_half_round[s] <= '0;
      end
      binv        <= 1'b0;
      round_valid <= 1'b0;
      round_index <= '0;
    end else begin
      shadow_busy[0]       <= load_kind != LOAD_IDLE;
      shadow_half_round[0] <= (load_kind == LOAD_PASS) ? load_half_round + 4'd1 : 4'd0;
      for (int s = 1; s < 4; s++) begin
        shadow_busy[s]       <= shadow_busy[s-1];
        shadow_half_round[s] <= shadow_half_round[s-1];
      end
      binv        <= shadow_busy[2] && !shadow_half_round[2][0];
      round_valid <= shadow_busy[3];
      round_index <= shadow_half_round[3];
    end
  end

  // digest capture
  logic                   finish_valid;
  logic [LEVEL_WIDTH-1:0] finish_level;
  logic [INDEX_WIDTH-1:0] finish_index;
  logic                   push_valid;
  logic                   write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid <= 1'b0;
      push_valid   <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      finish_valid <= stage_finish[LOAD_STAGE];
      push_valid   <= finish_valid;
      write_valid  <= finish_valid && (finish_level != cfg_tree_log);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_finish[LOAD_STAGE]) begin
      finish_level <= load_level;
      finish_index <= load_index;
    end
    if (finish_valid) begin
      push_digest <= tile_digest;
      push_level  <= finish_level;
      push_index  <= finish_index;
    end
  end

  assign push         = push_valid;
  // the root stays out of the store
  assign write_enable = write_valid;
  assign write_level  = push_level;
  assign write_index  = push_index;
  assign write_digest = push_digest;

  // tree end
  logic root_popped;

  assign root_popped = running && popped && (popped_level == cfg_tree_log) && (popped_index == '0);
  assign tree_end    = root_popped;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_done <= 1'b0;
    end else begin
      tree_done <= root_popped;
    end
  end

  // tile clock enable
  logic       start_pending;
  logic [3:0] starts_pending;

  always_comb begin
    start_pending  = 1'b0;
    starts_pending = '0;
    for (int s = 0; s < STAGES; s++) begin
      start_pending  = start_pending | (stage_kind[s] == LOAD_LEAF) | (stage_kind[s] == LOAD_NODE);
      starts_pending = starts_pending + 4'((stage_kind[s] == LOAD_LEAF) || (stage_kind[s] == LOAD_NODE));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= (|context_busy) || start_pending || reserve;
    end
  end

  // reservations held by jobs whose digest is not yet pushed
  logic [5:0] reservations;

  always_ff @(posedge clk) begin
    if (rst) begin
      reservations <= '0;
    end else begin
      reservations <= reservations + 6'(reserve) - 6'(push);
    end
  end

  // A decision must see the position's last pass, so the lead stays within one lap.
  lead_within_pass : assert property (@(posedge clk)
    (COLUMN_READ_LATENCY >= 1) && (LEAD <= RING_POSITIONS - 1));
  reserve_when_free : assert property (@(posedge clk) disable iff (rst) reserve |-> can_reserve);
  take_when_ready : assert property (@(posedge clk) disable iff (rst) node_take |-> node_ready);
  children_within_queue : assert property (@(posedge clk) disable iff (rst)
    children_used <= 3'(CHILDREN_ENTRIES));
  read_written_leaf : assert property (@(posedge clk) disable iff (rst)
    read_enable |-> (read_leaf < leaves_ready) && (read_block <= last_block));
  push_into_reserved : assert property (@(posedge clk) disable iff (rst) push |-> reservations != '0);
  jobs_accounted : assert property (@(posedge clk) disable iff (rst)
    reservations == 6'($countones(context_busy)) + 6'(starts_pending) + 6'(finish_valid) + 6'(push_valid));
  jobs_within_ring : assert property (@(posedge clk) disable iff (rst)
    reservations <= 6'(2 * RING_POSITIONS));
  done_with_empty_ring : assert property (@(posedge clk) disable iff (rst)
    tree_done |-> !(|context_busy) && !start_pending);
  nothing_between_trees : assert property (@(posedge clk) disable iff (rst)
    !running |-> !reserve && !read_enable);

endmodule
