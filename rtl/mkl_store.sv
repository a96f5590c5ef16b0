// Digest store: finished digests wait in four single-port 256 x 64 SRAMs at
// address 16*(level mod 16) + (index mod 16), with a valid bit per address.
// A write whose sibling is live puts the parent into the ready queue, and
// queued nodes move in order into three staging entries. Both children are
// read in cycles without a write, which clears their valid bits, and the
// oldest staged node is offered to the scheduler.
module mkl_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tree_start,
  input  logic         write_enable,
  input  logic [4:0]   write_level,
  input  logic [15:0]  write_index,
  input  logic [255:0] write_digest,
  output logic         node_ready,
  output logic [4:0]   node_level,
  output logic [15:0]  node_index,
  output logic [511:0] node_children,
  input  logic         node_take,
  output logic         store_error
);

  // Three staging entries, because two are too few for one-block leaves. Ten
  // jobs finish in a burst and five nodes must start in the next one, while
  // each refill needs two reads that the burst's own writes hold back.
  localparam int unsigned QUEUE_DEPTH = 16;
  localparam int unsigned STAGING_ENTRIES = 3;

  typedef struct packed {
    logic [4:0]  level;
    logic [15:0] index;
  } tag_t;

  typedef struct packed {
    logic [3:0]  row;
    tag_t        tag;
  } node_t;

  // write stage
  logic         stage_valid_q;
  logic [3:0]   stage_level_q;
  logic [4:0]   stage_parent_level_q;
  logic [15:0]  stage_index_q;
  logic [7:0]   stage_address;
  logic         entry_live;
  logic         sibling_live;
  logic         push;
  node_t        push_node;
  logic [255:0] valid_q;
  logic [255:0] valid_set;
  logic [255:0] valid_clear;

  // ready queue, with one-hot pointers
  node_t        queue_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_head_q;
  logic [QUEUE_DEPTH-1:0] queue_tail_q;
  logic [4:0]   queue_count_q;
  logic         queue_nonempty;
  logic         queue_overflow;
  node_t        head_node;

  // child reads
  logic         right_pending_q;
  logic [7:0]   right_address_q;
  tag_t         current_tag_q;
  logic [1:0]   allocated_q;
  logic         read_request;
  logic [7:0]   read_address;
  logic         read_go;
  logic         issue_left;
  logic         issue_right;
  logic         sram_enable;
  logic [7:0]   sram_address;
  logic [255:0] sram_data;

  // data return
  logic         return_valid_q;
  logic         return_right_q;
  tag_t         return_tag_q;
  tag_t         land_tag_q;
  logic [255:0] data_q;

  // staging entries, with one-hot fill and head pointers
  logic [255:0] left_q [STAGING_ENTRIES];
  logic [255:0] right_q [STAGING_ENTRIES];
  tag_t         staged_tag_q [STAGING_ENTRIES];
  logic [STAGING_ENTRIES-1:0] fill_q;
  logic [STAGING_ENTRIES-1:0] fill_next;
  logic [STAGING_ENTRIES-1:0] land_left_q;
  logic [STAGING_ENTRIES-1:0] land_right_q;
  logic [STAGING_ENTRIES-1:0] head_q;
  logic [1:0]   full_count_q;
  logic [255:0] head_left;
  logic [255:0] head_right;
  tag_t         head_tag;
  logic         land_right;
  logic         error_q;

  // sibling lookup, one cycle after the SRAM write
  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    stage_level_q <= write_level[3:0];
    stage_parent_level_q <= write_level + 5'd1;
    stage_index_q <= write_index;
  end

  assign stage_address = {stage_level_q, stage_index_q[3:0]};
  assign entry_live = valid_q[stage_address];
  assign sibling_live = valid_q[stage_address ^ 8'd1];
  assign push = stage_valid_q & sibling_live;

  assign push_node.row = stage_level_q;
  assign push_node.tag.level = stage_parent_level_q;
  assign push_node.tag.index = {1'b0, stage_index_q[15:1]};

  // valid bits
  always_comb begin
    valid_set = '0;
    valid_clear = '0;
    valid_set[stage_address] = stage_valid_q;
    valid_clear[read_address] = read_go;
  end

  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q | valid_set) & ~valid_clear;
    end
  end

  // ready queue
  assign queue_nonempty = queue_count_q != 5'd0;
  assign queue_overflow = push & ~issue_left & (queue_count_q == 5'(QUEUE_DEPTH));

  always_comb begin
    head_node = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_head_q[entry]) begin
        head_node = head_node | queue_q[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      queue_head_q <= QUEUE_DEPTH'(1);
      queue_tail_q <= QUEUE_DEPTH'(1);
      queue_count_q <= '0;
    end else begin
      if (push) begin
        queue_tail_q <= {queue_tail_q[QUEUE_DEPTH-2:0], queue_tail_q[QUEUE_DEPTH-1]};
      end
      if (issue_left) begin
        queue_head_q <= {queue_head_q[QUEUE_DEPTH-2:0], queue_head_q[QUEUE_DEPTH-1]};
      end
      case ({push, issue_left})
        2'b10: queue_count_q <= queue_count_q + 5'd1;
        2'b01: queue_count_q <= queue_count_q - 5'd1;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (push && queue_tail_q[entry]) begin
        queue_q[entry] <= push_node;
      end
    end
  end

  // child reads, left then right, in cycles without a write
  assign read_request = right_pending_q | (queue_nonempty & (allocated_q != 2'(STAGING_ENTRIES)));
  assign read_address = right_pending_q ? right_address_q : {head_node.row, head_node.tag.index[2:0], 1'b0};
  assign read_go = read_request & ~write_enable;
  assign issue_left = read_go & ~right_pending_q;
  assign issue_right = read_go & right_pending_q;

  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      right_pending_q <= 1'b0;
      allocated_q <= '0;
    end else begin
      if (issue_left) begin
        right_pending_q <= 1'b1;
      end else if (issue_right) begin
        right_pending_q <= 1'b0;
      end
      allocated_q <= allocated_q + {1'b0, issue_left} - {1'b0, node_take};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_left) begin
      right_address_q <= {head_node.row, head_node.tag.index[2:0], 1'b1};
      current_tag_q <= head_node.tag;
    end
  end

  // SRAMs
  assign sram_enable = write_enable | read_go;
  assign sram_address = write_enable ? {write_level[3:0], write_index[3:0]} : read_address;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_sram
    mkl_sram_256x64 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .enable(sram_enable),
      .write(write_enable),
      .address(sram_address),
      .write_data(write_digest[64*lane +: 64]),
      .read_data(sram_data[64*lane +: 64])
    );
  end

  // data return
  // The staging enables are decoded a cycle ahead, as one register per entry
  // and side, because each drives 256 enables across the staging area.
  assign land_right = |land_right_q;
  assign fill_next = land_right ? {fill_q[STAGING_ENTRIES-2:0], fill_q[STAGING_ENTRIES-1]} : fill_q;

  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      return_valid_q <= 1'b0;
      land_left_q <= '0;
      land_right_q <= '0;
    end else begin
      return_valid_q <= read_go;
      land_left_q <= fill_next & {STAGING_ENTRIES{return_valid_q & ~return_right_q}};
      land_right_q <= fill_next & {STAGING_ENTRIES{return_valid_q & return_right_q}};
    end
  end

  always_ff @(posedge clk) begin
    return_right_q <= right_pending_q;
    return_tag_q <= right_pending_q ? current_tag_q : head_node.tag;
    land_tag_q <= return_tag_q;
    data_q <= sram_data;
  end

  // staging
  // The entries hold in most cycles, so their clocks are gated by the
  // registered conditions that load them.
  for (genvar entry = 0; entry < STAGING_ENTRIES; entry++) begin : g_staging
    mkl_gated_register #(.WIDTH(256 + $bits(tag_t))) u_left (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (land_left_q[entry]),
      .d           ({land_tag_q, data_q}),
      .q           ({staged_tag_q[entry], left_q[entry]})
    );

    mkl_gated_register #(.WIDTH(256)) u_right (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (land_right_q[entry]),
      .d           (data_q),
      .q           (right_q[entry])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      fill_q <= STAGING_ENTRIES'(1);
      head_q <= STAGING_ENTRIES'(1);
      full_count_q <= '0;
    end else begin
      fill_q <= fill_next;
      if (node_take) begin
        head_q <= {head_q[STAGING_ENTRIES-2:0], head_q[STAGING_ENTRIES-1]};
      end
      full_count_q <= full_count_q + {1'b0, land_right} - {1'b0, node_take};
    end
  end

  // oldest staged node
  always_comb begin
    head_left = '0;
    head_right = '0;
    head_tag = '0;
    for (int entry = 0; entry < STAGING_ENTRIES; entry++) begin
      if (head_q[entry]) begin
        head_left = head_left | left_q[entry];
        head_right = head_right | right_q[entry];
        head_tag = head_tag | staged_tag_q[entry];
      end
    end
  end

  assign node_ready = full_count_q != 2'd0;
  assign node_children = {head_right, head_left};
  assign node_level = head_tag.level;
  assign node_index = head_tag.index;

  // errors
  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      error_q <= 1'b0;
    end else if ((stage_valid_q && entry_live) || queue_overflow) begin
      error_q <= 1'b1;
    end
  end

  assign store_error = error_q;

  write_into_live_entry: assert property (@(posedge clk) disable iff (rst) !(stage_valid_q && entry_live));
  ready_queue_overflow: assert property (@(posedge clk) disable iff (rst) !queue_overflow);
  take_when_ready: assert property (@(posedge clk) disable iff (rst) node_take |-> node_ready);

endmodule
