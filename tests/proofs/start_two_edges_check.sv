// Properties of a START that frst_n meets at edge D, over edges D and D+1 of mkl_ahb_regs
module start_two_edges_check (
  input logic        req_before,
  input logic [10:0] col_beats_before,
  input logic [4:0]  tree_log_before,
  input logic        busy_state_sample,
  input logic [10:0] col_beats_sample,
  input logic [4:0]  tree_log_sample,
  input logic [31:0] hwdata_second
);

  logic        req_between;
  logic        req_after;
  logic        write_between;
  logic [5:0]  word_between;
  logic [10:0] held_col_beats_after;
  logic [4:0]  held_tree_log_after;

  // Assumptions, all in the model and none as assume:
  // - every register, our copy of start_ack included, holds any value before D
  // - each flop bit samples frst_n on its own at D, free and independent
  // - frst_n is low at D+1 at every flop
  // - the bus, start_ack, core_col_error and core_rst_n are free at D and at D+1
  // - the core reset synchronizer's output is free at D and at D+1
  // Inputs left open here are free as well.
  start_two_edges_model model (
    .start_req_before      (req_before),
    .col_beats_before      (col_beats_before),
    .tree_log_before       (tree_log_before),
    .busy_state_q_sample   (busy_state_sample),
    .col_beats_sample      (col_beats_sample),
    .tree_log_sample       (tree_log_sample),
    .hwdata_second         (hwdata_second),
    .start_req_between     (req_between),
    .start_req_after       (req_after),
    .write_q_between       (write_between),
    .word_q_between        (word_between),
    .cfg_col_beats_after   (held_col_beats_after),
    .cfg_tree_log_after    (held_tree_log_after)
  );

  always @* begin
    // A req that is low before D and high after D+1 was raised by the START
    // that ended at D, because no START is taken with frst_n low. After D+1 it
    // must find the COL_BEATS and TREE_LOG that the START saw, not values that
    // frst_n cleared at D and a second START loaded at D+1.
    if (!req_before && req_after) begin
      own_start: assert (held_col_beats_after == col_beats_before && held_tree_log_after == tree_log_before);
    end

    // req raised at D, busy_state_q and the configuration seeing frst_n low,
    // and a START to CTRL in its data phase at D+1
    back_to_back: cover (!req_before && req_between && !busy_state_sample && !col_beats_sample[0]
                         && !tree_log_sample[0] && write_between && word_between == 6'd0
                         && hwdata_second[0]);
  end

endmodule
