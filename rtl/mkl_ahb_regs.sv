// AHB-Lite register file and the fabric side of the start handshake.
// Each transfer is captured at its address edge and judged in its data phase from those
// flops and the state that the previous data phase left, so every signal from the other
// clock domain reaches the decision through a flop of ours. An accepted START raises
// start_req, which drops when the core's acknowledge is seen, and the fall of that
// acknowledge sets DONE. The handshake and our view of the core live outside frst_n's
// reset, so a fabric reset neither loses nor creates a tree.
module mkl_ahb_regs (
  input  logic        fclk,
  input  logic        frst_n,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_rst_n,
  input  logic        start_ack,
  input  logic        core_col_error,
  output logic        start_req,
  output logic [10:0] cfg_col_beats,
  output logic [4:0]  cfg_tree_log
);

  localparam logic [5:0]  WORD_CTRL      = 6'd0;
  localparam logic [5:0]  WORD_STATUS    = 6'd1;
  localparam logic [5:0]  WORD_COL_BEATS = 6'd2;
  localparam logic [5:0]  WORD_TREE_LOG  = 6'd3;
  localparam logic [5:0]  WORD_ID        = 6'd4;
  localparam logic [31:0] ID_VALUE       = 32'h4D4B_4C01;

  // crossings from the core
  // Our copy of the core reset asserts at once, so that the shortest core reset is seen,
  // and only core_reset_seen samples it. The acknowledge synchronizer has no reset, because
  // frst_n must not lose an acknowledge that is still high.
  logic core_reset_n;
  logic core_reset_seen;
  logic ack_sync;

  mkl_reset_sync u_core_reset_sync (
    .clk       (fclk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  always_ff @(posedge fclk) begin
    core_reset_seen <= !core_reset_n;
  end

  mkl_sync2 #(.CLEARED(1'b0)) u_ack_sync (
    .clk   (fclk),
    .rst_n (1'b1),
    .d     (start_ack),
    .q     (ack_sync)
  );

  // handshake, kept over frst_n
  logic        req;
  logic        ack_previous;
  logic [1:0]  reset_tail;
  logic [10:0] held_col_beats;
  logic [4:0]  held_tree_log;

  // registers
  logic [1:0]  startup_count;
  logic [10:0] col_beats;
  logic [4:0]  tree_log;
  logic        done;
  logic        aborted;
  logic        cfg_error;
  logic        col_error;

  // transfer in its data phase
  logic        read_q;
  logic        write_q;
  logic        size_error_q;
  logic [5:0]  word_q;
  logic        busy_state_q;
  logic        config_bad_q;
  logic        error_second_q;

  // core reset as seen here
  logic core_reset_first;
  logic core_reset_busy;

  assign core_reset_first = core_reset_seen && !reset_tail[0];
  assign core_reset_busy  = core_reset_seen || reset_tail[0] || reset_tail[1];

  // decision of the transfer in its data phase
  // The settling count runs to 3, so that BUSY covers the transfers taken at the first two
  // edges after frst_n rises.
  logic startup_busy;
  logic busy;
  logic handshake_active;
  logic write_ctrl;
  logic write_config;
  logic error_busy;
  logic error_config;
  logic error_handshake;
  logic error_now;
  logic start_write;
  logic start_taken;
  logic write_col_beats;
  logic write_tree_log;
  logic [3:0] status_clear;

  assign startup_busy     = startup_count != 2'd3;
  assign busy             = busy_state_q || core_reset_busy || startup_busy;
  assign handshake_active = busy_state_q && !core_reset_busy && !startup_busy;

  assign write_ctrl      = write_q && (word_q == WORD_CTRL);
  assign write_config    = write_q && ((word_q == WORD_COL_BEATS) || (word_q == WORD_TREE_LOG));
  assign error_busy      = write_ctrl && busy;
  assign error_config    = write_ctrl && !busy && config_bad_q;
  assign error_handshake = write_config && handshake_active;
  assign error_now       = size_error_q || error_busy || error_config || error_handshake;

  // A START is taken only when frst_n is still high at the edge that ends its data phase.
  // The held configuration loads on the write alone and never samples frst_n, so a req
  // that rises as frst_n falls at that edge finds this START's configuration.
  assign start_write     = write_ctrl && !error_now && hwdata[0];
  assign start_taken     = start_write && frst_n;
  assign write_col_beats = write_q && (word_q == WORD_COL_BEATS) && !error_now;
  assign write_tree_log  = write_q && (word_q == WORD_TREE_LOG) && !error_now;
  assign status_clear    = (write_q && (word_q == WORD_STATUS)) ? hwdata[4:1] : 4'b0000;

  // state after the data phase that ends at this edge
  logic [10:0] col_beats_next;
  logic [4:0]  tree_log_next;
  logic        config_bad;
  logic        ack_fall;
  logic        abort_event;
  logic        done_next;
  logic        aborted_next;
  logic        cfg_error_next;
  logic        col_error_next;

  assign col_beats_next = write_col_beats ? hwdata[10:0] : col_beats;
  assign tree_log_next  = write_tree_log ? hwdata[4:0] : tree_log;
  assign config_bad     = (col_beats_next == 11'd0) || col_beats_next[10] || (tree_log_next > 5'd16);

  // An acknowledge that falls while we see the core in reset is not a finished tree, and a
  // core reset that meets the fall of an acknowledge aborts it. A core reset first seen at an
  // edge with frst_n low belongs to both resets and sets no ABORTED, even when the bus has
  // released frst_n by the next edge.
  assign ack_fall       = ack_previous && !ack_sync;
  assign abort_event    = core_reset_first && (startup_count != 2'd0)
                          && (req || start_taken || ack_sync || ack_previous);
  assign done_next      = (done && !status_clear[0]) || (ack_fall && !core_reset_busy);
  assign aborted_next   = (aborted && !status_clear[1]) || abort_event;
  assign cfg_error_next = (cfg_error && !status_clear[2]) || error_config;
  assign col_error_next = (col_error && !status_clear[3]) || (ack_fall && !core_reset_busy && core_col_error);

  // address phase
  logic transfer;
  logic word_access;

  assign transfer    = hsel && htrans[1] && hready;
  assign word_access = (hsize == 3'b010) && (haddr[1:0] == 2'b00);

  // handshake
  always_ff @(posedge fclk) begin
    if (core_reset_seen) begin
      req <= 1'b0;
    end else if (start_taken) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end

    ack_previous <= ack_sync && !core_reset_busy;
    reset_tail   <= {reset_tail[0], core_reset_seen};

    if (start_write) begin
      held_col_beats <= col_beats;
      held_tree_log  <= tree_log;
    end
  end

  // registers and the transfer's capture
  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      startup_count  <= 2'd0;
      col_beats      <= 11'd0;
      tree_log       <= 5'd0;
      done           <= 1'b0;
      aborted        <= 1'b0;
      cfg_error      <= 1'b0;
      col_error      <= 1'b0;
      read_q         <= 1'b0;
      write_q        <= 1'b0;
      size_error_q   <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      if (startup_count != 2'd3) begin
        startup_count <= startup_count + 2'd1;
      end

      col_beats <= col_beats_next;
      tree_log  <= tree_log_next;
      done      <= done_next;
      aborted   <= aborted_next;
      cfg_error <= cfg_error_next;
      col_error <= col_error_next;

      read_q         <= transfer && word_access && !hwrite;
      write_q        <= transfer && word_access && hwrite;
      size_error_q   <= transfer && !word_access;
      error_second_q <= error_now;
    end
  end

  // busy_state_q takes the START without frst_n, like the held configuration, so that a
  // req that rises as frst_n falls always refuses the next START at the following edge.
  always_ff @(posedge fclk) begin
    word_q       <= haddr[7:2];
    busy_state_q <= req || start_write || ack_sync;
    config_bad_q <= config_bad;
  end

  // response
  logic [31:0] read_word;

  always_comb begin
    case (word_q)
      WORD_STATUS:    read_word = {27'd0, col_error, cfg_error, aborted, done, busy};
      WORD_COL_BEATS: read_word = {21'd0, col_beats};
      WORD_TREE_LOG:  read_word = {27'd0, tree_log};
      WORD_ID:        read_word = ID_VALUE;
      default:        read_word = 32'd0;
    endcase
  end

  // AHB requires hreadyout high in reset, before the first fclk edge clears the flops.
  assign hreadyout = !error_now || !frst_n;
  assign hresp     = error_now || error_second_q;
  assign hrdata    = read_q ? read_word : 32'd0;

  assign start_req     = req;
  assign cfg_col_beats = held_col_beats;
  assign cfg_tree_log  = held_tree_log;

endmodule
