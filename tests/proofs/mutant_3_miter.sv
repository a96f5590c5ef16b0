// Miter of mkl_sched and its mutant 3, with the lemmas that make it inductive
module mutant_3_miter
  import mkl_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        tree_start,
  input  logic [10:0]                 cfg_col_beats,
  input  logic [4:0]                  cfg_tree_log,
  input  logic [LEAF_COUNT_WIDTH-1:0] leaves_ready,
  input  logic                        node_ready,
  input  logic [LEVEL_WIDTH-1:0]      node_level,
  input  logic [INDEX_WIDTH-1:0]      node_index,
  input  logic                        can_reserve,
  input  logic                        popped,
  input  logic [LEVEL_WIDTH-1:0]      popped_level,
  input  logic [INDEX_WIDTH-1:0]      popped_index,
  input  logic [DIGEST_WIDTH-1:0]     tile_digest,
  output logic                        ports_equal,
  output logic                        registers_equal,
  output logic                        ring_ok,
  output logic                        context_ok
);

  mkl_sched gold (
    .clk, .rst, .tree_start, .cfg_col_beats, .cfg_tree_log, .leaves_ready, .node_ready, .node_level,
    .node_index, .can_reserve, .popped, .popped_level, .popped_index, .tile_digest
  );

  mkl_sched_mutant gate (
    .clk, .rst, .tree_start, .cfg_col_beats, .cfg_tree_log, .leaves_ready, .node_ready, .node_level,
    .node_index, .can_reserve, .popped, .popped_level, .popped_index, .tile_digest
  );

  // outputs
  // The instances' outputs are left open and read by hierarchical name.
  assign ports_equal =
    (gold.tree_done == gate.tree_done) &&
    (gold.read_enable == gate.read_enable) &&
    (gold.read_leaf == gate.read_leaf) &&
    (gold.read_block == gate.read_block) &&
    (gold.node_take == gate.node_take) &&
    (gold.write_enable == gate.write_enable) &&
    (gold.write_level == gate.write_level) &&
    (gold.write_index == gate.write_index) &&
    (gold.write_digest == gate.write_digest) &&
    (gold.reserve == gate.reserve) &&
    (gold.push == gate.push) &&
    (gold.push_digest == gate.push_digest) &&
    (gold.push_level == gate.push_level) &&
    (gold.push_index == gate.push_index) &&
    (gold.select_block == gate.select_block) &&
    (gold.select_node == gate.select_node) &&
    (gold.keep == gate.keep) &&
    (gold.capacity == gate.capacity) &&
    (gold.binv == gate.binv) &&
    (gold.round_valid == gate.round_valid) &&
    (gold.round_index == gate.round_index) &&
    (gold.gate_enable == gate.gate_enable);

  // every register but the mutated one
  logic stages_equal;

  always_comb begin
    stages_equal = 1'b1;
    for (int s = 0; s < COLUMN_READ_LATENCY + 3; s++) begin
      stages_equal &= (gold.stage_kind[s] == gate.stage_kind[s]) &&
                      (gold.stage_finish[s] == gate.stage_finish[s]) &&
                      (gold.stage_level[s] == gate.stage_level[s]) &&
                      (gold.stage_index[s] == gate.stage_index[s]);
    end
    for (int s = 0; s < 4; s++) begin
      stages_equal &= gold.shadow_half_round[s] == gate.shadow_half_round[s];
    end
  end

  assign registers_equal = stages_equal &&
    (gold.load_position == gate.load_position) &&
    (gold.look_position == gate.look_position) &&
    (gold.context_busy == gate.context_busy) &&
    (gold.context_level == gate.context_level) &&
    (gold.context_index == gate.context_index) &&
    (gold.context_next_block == gate.context_next_block) &&
    (gold.context_more_blocks[6:0] == gate.context_more_blocks[6:0]) &&
    (gold.context_more_blocks[9:8] == gate.context_more_blocks[9:8]) &&
    (gold.context_half_round == gate.context_half_round) &&
    (gold.context_last_pass == gate.context_last_pass) &&
    (gold.flag_busy == gate.flag_busy) &&
    (gold.flag_last_pass == gate.flag_last_pass) &&
    (gold.flag_more_blocks == gate.flag_more_blocks) &&
    (gold.flag_index == gate.flag_index) &&
    (gold.flag_next_block == gate.flag_next_block) &&
    (gold.running == gate.running) &&
    (gold.next_leaf == gate.next_leaf) &&
    (gold.next_leaf_plus == gate.next_leaf_plus) &&
    (gold.leaf_ready_now == gate.leaf_ready_now) &&
    (gold.leaf_ready_after == gate.leaf_ready_after) &&
    (gold.leaf_started == gate.leaf_started) &&
    (gold.children_used == gate.children_used) &&
    (gold.shadow_busy == gate.shadow_busy) &&
    (gold.finish_valid == gate.finish_valid) &&
    (gold.push_valid == gate.push_valid) &&
    (gold.write_valid == gate.write_valid) &&
    (gold.finish_level == gate.finish_level) &&
    (gold.finish_index == gate.finish_index) &&
    (gold.reservations == gate.reservations);

  // ring and context 7
  // From reset on, the load ring is one-hot and the look ring runs DECISION_LEAD
  // positions ahead of it. The mutated register toggles in every cycle but the
  // loads that set it, so it differs from the original exactly while the load
  // ring is at an odd position. The flag reads it at position 9, through the
  // inverter, which gives the original value there.
  logic [RING_POSITIONS-1:0] load_ring;
  logic                      odd_position;

  assign load_ring = gold.load_position;
  assign ring_ok = ((load_ring & (load_ring - 1'b1)) == '0) &&
                   (gold.look_position == {load_ring[1:0], load_ring[RING_POSITIONS-1:2]});
  assign odd_position = |(load_ring & 10'b10_1010_1010);
  assign context_ok = (load_ring == '0) ||
                      ((gate.g_context[7].u_context.more_blocks_q ^ gold.context_more_blocks[7]) == odd_position);

endmodule
