// Properties of one fclk edge of mkl_ahb_regs, over two samples of frst_n
module start_edge_check (
  input logic        frst_n_req,
  input logic        frst_n_held,
  input logic        req,
  input logic [10:0] col_beats,
  input logic [4:0]  tree_log
);

  logic        req_next;
  logic [10:0] held_col_beats_next;
  logic [4:0]  held_tree_log_next;
  logic [10:0] held_col_beats_other;
  logic [4:0]  held_tree_log_other;

  // The miter names the copy that req reads gold and the other gate. Every
  // input and register left open here is free and shared by both copies.
  start_edge_pair pair (
    .in_frst_n             (frst_n_req),
    .in_frst_n_held        (frst_n_held),
    .in_start_req_q        (req),
    .in_col_beats_q        (col_beats),
    .in_tree_log_q         (tree_log),
    .gold_start_req_d      (req_next),
    .gate_cfg_col_beats_d  (held_col_beats_next),
    .gate_cfg_tree_log_d   (held_tree_log_next),
    .gold_cfg_col_beats_d  (held_col_beats_other),
    .gold_cfg_tree_log_d   (held_tree_log_other)
  );

  always @* begin
    // a req that rises finds this START's configuration
    if (!req && req_next) begin
      held_current: assert (held_col_beats_next == col_beats && held_tree_log_next == tree_log);
    end

    // held configuration ignores frst_n
    held_unsampled: assert (held_col_beats_next == held_col_beats_other &&
                            held_tree_log_next == held_tree_log_other);

    // req rising while the held copy sees frst_n low, so held_current is not vacuous
    split_edge: cover (!req && req_next && !frst_n_held);
  end

endmodule
