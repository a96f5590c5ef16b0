// Job state of one ring position, updated at the edge where the position's S is loaded.
// The flags that the next decision needs (last pass, blocks left) are kept ready here,
// so the decision only selects them.
module mkl_sched_context
  import mkl_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [BLOCK_WIDTH-1:0] last_block,
  input  logic                   load,
  input  load_kind_t             load_kind,
  input  logic [LEVEL_WIDTH-1:0] load_level,
  input  logic [INDEX_WIDTH-1:0] load_index,
  output logic                   busy,
  output logic [LEVEL_WIDTH-1:0] level,
  output logic [INDEX_WIDTH-1:0] index,
  output logic [BLOCK_WIDTH-1:0] next_block,
  output logic                   more_blocks,
  output logic [3:0]             half_round,
  output logic                   last_pass
);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      level       <= '0;
      index       <= '0;
      next_block  <= '0;
      more_blocks <= 1'b0;
      half_round  <= '0;
      last_pass   <= 1'b0;
    end else if (load) begin
      case (load_kind)
        LOAD_PASS: begin
          half_round <= half_round + 4'd1;
          last_pass  <= half_round == 4'(LAST_HALF_ROUND - 1);
        end
        LOAD_NEXT_BLOCK: begin
          next_block  <= next_block + 1'b1;
          more_blocks <= next_block != last_block;
          half_round  <= '0;
          last_pass   <= 1'b0;
        end
        LOAD_LEAF: begin
          busy        <= 1'b1;
          level       <= '0;
          index       <= load_index;
          next_block  <= BLOCK_WIDTH'(1);
          more_blocks <= last_block != '0;
          half_round  <= '0;
          last_pass   <= 1'b0;
        end
        LOAD_NODE: begin
          busy        <= 1'b1;
              level       <= load_level;
          index       <= load_index;
          more_blocks <= 1'b0;
          half_round  <= '0;
          last_pass   <= 1'b0;
        end
        default: begin
          busy        <= 1'b0;
          more_blocks <= 1'b0;
          half_round  <= '0;
          last_pass   <= 1'b0;
        end
      endcase
    end
  end

  // a pass continues only a running job, and a new job only follows a finished one
  pass_needs_job : assert property (@(posedge clk) disable iff (rst)
    load && (load_kind == LOAD_PASS) |-> busy && !last_pass);
  next_block_needs_leaf : assert property (@(posedge clk) disable iff (rst)
    load && (load_kind == LOAD_NEXT_BLOCK) |-> busy && last_pass && more_blocks);
  start_needs_free : assert property (@(posedge clk) disable iff (rst)
    load && ((load_kind == LOAD_LEAF) || (load_kind == LOAD_NODE)) |-> !busy || (last_pass && !more_blocks));
  last_pass_flag : assert property (@(posedge clk) disable iff (rst)
    last_pass == (half_round == 4'(LAST_HALF_ROUND)));

endmodule
