// AHB-Lite register file and the fabric side of the start handshake.
// Every transfer is decided in its address phase against the state that the previous
// data phase leaves behind, so hreadyout, hresp and hrdata all come straight from flops.
// An accepted START raises start_req, which drops when the core's acknowledge is seen,
// and the fall of that acknowledge sets DONE. We keep our own copy of the core reset,
// which returns the handshake to idle and holds BUSY while the core cannot answer.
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
  logic core_reset_n;
  logic ack_sync;

  mkl_reset_sync u_core_reset_sync (
    .clk       (fclk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  mkl_sync2 u_ack_sync (
    .clk   (fclk),
    .rst_n (frst_n),
    .d     (start_ack),
    .q     (ack_sync)
  );

  // state
  logic        req;
  logic        ack_previous;
  logic [1:0]  reset_tail;
  logic [1:0]  startup_count;
  logic [10:0] col_beats;
  logic [4:0]  tree_log;
  logic        done;
  logic        aborted;
  logic        cfg_error;
  logic        col_error;
  logic        write_ctrl;
  logic        write_status;
  logic        write_col_beats;
  logic        write_tree_log;
  logic        ready_reg;
  logic        resp_reg;
  logic [31:0] rdata_reg;

  // core reset as seen here
  logic core_in_reset;
  logic core_reset_first;
  logic core_reset_busy;

  assign core_in_reset    = !core_reset_n;
  assign core_reset_first = core_in_reset && !reset_tail[0];
  assign core_reset_busy  = core_in_reset || reset_tail[0] || reset_tail[1];

  // state after the data phase that ends at this edge
  logic        start_write;
  logic [10:0] col_beats_next;
  logic [4:0]  tree_log_next;
  logic [3:0]  status_clear;
  logic        busy;
  logic        handshake_active;
  logic        config_bad;

  assign start_write      = write_ctrl && hwdata[0];
  assign col_beats_next   = write_col_beats ? hwdata[10:0] : col_beats;
  assign tree_log_next    = write_tree_log ? hwdata[4:0] : tree_log;
  assign status_clear     = write_status ? hwdata[4:1] : 4'b0000;
  assign busy             = req || start_write || ack_sync || core_reset_busy || !startup_count[1];
  assign handshake_active = !core_reset_busy && (req || start_write || ack_sync);
  assign config_bad       = (col_beats_next == 11'd0) || col_beats_next[10] || (tree_log_next > 5'd16);

  // address phase
  logic       transfer;
  logic       word_access;
  logic [5:0] word;
  logic       select_ctrl;
  logic       select_status;
  logic       select_col_beats;
  logic       select_tree_log;
  logic       error_size;
  logic       error_busy;
  logic       error_config;
  logic       error_handshake;
  logic       error_any;
  logic       accept_write;
  logic       accept_read;

  assign transfer         = hsel && htrans[1] && hready;
  assign word_access      = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign word             = haddr[7:2];
  assign select_ctrl      = word == WORD_CTRL;
  assign select_status    = word == WORD_STATUS;
  assign select_col_beats = word == WORD_COL_BEATS;
  assign select_tree_log  = word == WORD_TREE_LOG;

  assign error_size      = transfer && !word_access;
  assign error_busy      = transfer && word_access && hwrite && select_ctrl && busy;
  assign error_config    = transfer && word_access && hwrite && select_ctrl && !busy && config_bad;
  assign error_handshake = transfer && word_access && hwrite && (select_col_beats || select_tree_log) && handshake_active;
  assign error_any       = error_size || error_busy || error_config || error_handshake;
  assign accept_write    = transfer && word_access && hwrite && !error_any;
  assign accept_read     = transfer && word_access && !hwrite;

  // status events
  logic ack_fall;
  logic abort_event;
  logic done_next;
  logic aborted_next;
  logic cfg_error_next;
  logic col_error_next;

  assign ack_fall       = ack_previous && !ack_sync;
  assign abort_event    = core_reset_first && (req || start_write || ack_sync);
  assign done_next      = (done && !status_clear[0]) || ack_fall;
  assign aborted_next   = (aborted && !status_clear[1]) || abort_event;
  assign cfg_error_next = (cfg_error && !status_clear[2]) || error_config;
  assign col_error_next = (col_error && !status_clear[3]) || (ack_fall && core_col_error);

  // read data
  logic [31:0] read_word;

  always_comb begin
    case (word)
      WORD_STATUS:    read_word = {27'd0, col_error_next, cfg_error_next, aborted_next, done_next, busy};
      WORD_COL_BEATS: read_word = {21'd0, col_beats_next};
      WORD_TREE_LOG:  read_word = {27'd0, tree_log_next};
      WORD_ID:        read_word = ID_VALUE;
      default:        read_word = 32'd0;
    endcase
  end

  // handshake and registers
  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      req             <= 1'b0;
      ack_previous    <= 1'b0;
      reset_tail      <= 2'b00;
      startup_count   <= 2'd0;
      col_beats       <= 11'd0;
      tree_log        <= 5'd0;
      done            <= 1'b0;
      aborted         <= 1'b0;
      cfg_error       <= 1'b0;
      col_error       <= 1'b0;
      write_ctrl      <= 1'b0;
      write_status    <= 1'b0;
      write_col_beats <= 1'b0;
      write_tree_log  <= 1'b0;
    end else begin
      if (core_in_reset) begin
        req <= 1'b0;
      end else if (start_write) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end

      // An acknowledge that falls during a core reset is not a finished tree.
      ack_previous <= ack_sync && !core_reset_busy;
      reset_tail   <= {reset_tail[0], core_in_reset};
      // The settling cycles are counted, not shifted: a shift register fed
      // with a constant leaves its first stage with frst_n as its only input,
      // an endpoint that timing reports as unconstrained.
      if (!startup_count[1]) begin
        startup_count <= startup_count + 2'd1;
      end

      col_beats <= col_beats_next;
      tree_log  <= tree_log_next;
      done      <= done_next;
      aborted   <= aborted_next;
      cfg_error <= cfg_error_next;
      col_error <= col_error_next;

      write_ctrl      <= accept_write && select_ctrl;
      write_status    <= accept_write && select_status;
      write_col_beats <= accept_write && select_col_beats;
      write_tree_log  <= accept_write && select_tree_log;
    end
  end

  // response
  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      ready_reg <= 1'b1;
      resp_reg  <= 1'b0;
      rdata_reg <= 32'd0;
    end else begin
      if (!ready_reg) begin
        ready_reg <= 1'b1;
        resp_reg  <= 1'b1;
      end else if (error_any) begin
        ready_reg <= 1'b0;
        resp_reg  <= 1'b1;
      end else begin
        ready_reg <= 1'b1;
        resp_reg  <= 1'b0;
      end

      rdata_reg <= accept_read ? read_word : 32'd0;
    end
  end

  // AHB requires hreadyout high in reset, before the first fclk edge clears the flops.
  assign hreadyout = ready_reg || !frst_n;
  assign hresp     = resp_reg;
  assign hrdata    = rdata_reg;

  assign start_req     = req;
  assign cfg_col_beats = col_beats;
  assign cfg_tree_log  = tree_log;

endmodule
