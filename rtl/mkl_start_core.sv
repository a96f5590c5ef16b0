// Core side of the start handshake.
// A request that reaches us through the synchronizer while we are idle copies the held
// configuration, pulses tree_start and raises start_ack. The acknowledge stays high for
// the whole tree and falls once tree_done has been seen and the request is low again.
// After a core reset we take a request only once we have seen the request low, so one
// that the fabric raised before the reset and has not yet dropped never starts a tree.
module mkl_start_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_req,
  input  logic [10:0] cfg_col_beats_async,
  input  logic [4:0]  cfg_tree_log_async,
  input  logic        tree_done,
  input  logic        col_error,
  output logic        start_ack,
  output logic        tree_start,
  output logic [10:0] cfg_col_beats,
  output logic [4:0]  cfg_tree_log,
  output logic        col_error_held
);

  // request from the fabric
  // The synchronizer presets to 1 in reset, so that a low there is always a sampled one.
  logic core_reset_n;
  logic req_sync;

  assign core_reset_n = !rst;

  mkl_sync2 #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (start_req),
    .q     (req_sync)
  );

  // handshake
  logic ack;
  logic running;
  logic armed;
  logic take;

  assign take = !ack && armed && req_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack            <= 1'b0;
      running        <= 1'b0;
      armed          <= 1'b0;
      tree_start     <= 1'b0;
      cfg_col_beats  <= 11'd0;
      cfg_tree_log   <= 5'd0;
      col_error_held <= 1'b0;
    end else begin
      tree_start <= take;

      if (!req_sync) begin
        armed <= 1'b1;
      end

      if (take) begin
        ack            <= 1'b1;
        running        <= 1'b1;
        cfg_col_beats  <= cfg_col_beats_async;
        cfg_tree_log   <= cfg_tree_log_async;
        col_error_held <= 1'b0;
      end else if (running) begin
        if (tree_done) begin
          running        <= 1'b0;
          col_error_held <= col_error;
        end
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  assign start_ack = ack;

endmodule
