// Block reader of the column memory. A request is registered, its address is
// formed from the area base of its leaf pair and sent to the bank's SRAMs in
// the next cycle, and the four beats come back through a register and are
// padded: in the last block, beat L of the column becomes the padding beat and
// later beats read as zero. Leaves start reading in index order and at most
// ten are open at once, so the area bases of the last eight leaf pairs are
// kept in a small table instead of being multiplied out.
module mkl_col_reader (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      tree_start,
  input  logic [8:0]                leaf_blocks,
  input  logic [7:0]                base_limit,
  input  logic [7:0]                last_block,
  input  logic [1:0]                tail_beats,
  input  logic                      read_enable,
  input  logic [16:0]               read_leaf,
  input  logic [7:0]                read_block,
  output logic [1:0]                bank_read,
  output logic [7:0]                read_address,
  output logic                      leaf_freed,
  input  logic [1:0][3:0][127:0]    sram_data,
  output logic [511:0]              read_data
);

  localparam int unsigned PAIRS = 8;

  // request
  logic        request_valid_q;
  logic        request_bank_q;
  logic        request_first_q;
  logic [2:0]  request_pair_q;
  logic [7:0]  request_block_q;

  // area bases
  logic [7:0]  next_base_q;
  logic [7:0]  base_q [PAIRS];
  logic [7:0]  base;
  logic [8:0]  advanced_base;
  logic [7:0]  following_base;

  // lane masks
  logic        last;
  logic [3:0]  keep;
  logic [3:0]  pad;

  // SRAM cycle and data return
  logic        access_valid_q;
  logic        access_last_q;
  logic        access_bank_q;
  logic [3:0]  access_keep_q;
  logic [3:0]  access_pad_q;
  logic        return_bank_q;
  logic [3:0]  return_keep_q;
  logic [3:0]  return_pad_q;
  logic [1:0][3:0][127:0] data_q;
  logic [3:0]  select_low_q;
  logic [3:0]  select_high_q;
  logic [3:0]  pad_q;

  // request register
  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    request_bank_q <= read_leaf[0];
    request_first_q <= ~read_leaf[0] & (read_block == 8'd0);
    request_pair_q <= read_leaf[3:1];
    request_block_q <= read_block;
  end

  assign bank_read[0] = request_valid_q & ~request_bank_q;
  assign bank_read[1] = request_valid_q & request_bank_q;

  // address
  // The first block of an even leaf opens the next area, and every later
  // block of that pair finds its base in the table.
  assign base = request_first_q ? next_base_q : base_q[request_pair_q];
  assign read_address = base + request_block_q;

  assign advanced_base = {1'b0, next_base_q} + leaf_blocks;
  assign following_base = (advanced_base > {1'b0, base_limit}) ? 8'd0 : advanced_base[7:0];

  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      next_base_q <= '0;
    end else if (request_valid_q && request_first_q) begin
      next_base_q <= following_base;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid_q && request_first_q) begin
      base_q[request_pair_q] <= next_base_q;
    end
  end

  // padding of the last block
  assign last = request_block_q == last_block;

  always_comb begin
    keep = 4'b1111;
    pad = 4'b0000;
    if (last) begin
      for (int lane = 0; lane < 4; lane++) begin
        keep[lane] = 2'(lane) < tail_beats;
        pad[lane] = 2'(lane) == tail_beats;
      end
    end
  end

  // SRAM cycle
  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= request_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    access_last_q <= last;
    access_bank_q <= request_bank_q;
    access_keep_q <= keep;
    access_pad_q <= pad;
  end

  assign leaf_freed = access_valid_q & access_last_q;

  // data return
  always_ff @(posedge clk) begin
    return_bank_q <= access_bank_q;
    return_keep_q <= access_keep_q;
    return_pad_q <= access_pad_q;
  end

  always_ff @(posedge clk) begin
    data_q <= sram_data;
    select_low_q <= return_keep_q & {4{~return_bank_q}};
    select_high_q <= return_keep_q & {4{return_bank_q}};
    pad_q <= return_pad_q;
  end

  // padded block
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_data[128*lane +: 128] = (data_q[0][lane] & {128{select_low_q[lane]}})
                                 | (data_q[1][lane] & {128{select_high_q[lane]}})
                                 | {127'd0, pad_q[lane]};
    end
  end

endmodule
