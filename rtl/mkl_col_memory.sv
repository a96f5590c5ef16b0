// Column memory: two banks of four 256 x 128 SRAMs, one 512-bit block per
// address, filled by the column writer and read a block at a time by the
// reader. At a tree's start the sizes of the leaf layout are derived from L,
// the number of leaf areas per bank by a short serial division, and only then
// does the writer take beats. A beat lands in a capture register beside the
// stream ports and goes on to its bank's write register in the next cycle.
// Each bank's SRAM controls are registered, with a read taking the whole bank
// and a write waiting in its bank's register meanwhile.
module mkl_col_memory (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tree_start,
  input  logic         tree_end,
  input  logic [10:0]  cfg_col_beats,
  input  logic [4:0]   cfg_tree_log,
  input  logic         col_valid,
  input  logic         col_last,
  input  logic [127:0] col_data,
  output logic         col_ready,
  output logic [16:0]  leaves_ready,
  output logic [7:0]   leaf_blocks,
  input  logic         read_enable,
  input  logic [16:0]  read_leaf,
  input  logic [7:0]   read_block,
  output logic [511:0] read_data,
  output logic         col_error
);

  localparam logic [3:0] SETUP_FIRST_STEP = 4'd2;
  localparam logic [3:0] SETUP_LAST_STEP = 4'd10;
  localparam logic [3:0] SETUP_DONE_STEP = 4'd11;

  // tree layout
  logic [9:0]  beats_q;
  logic [16:0] last_column_q;
  logic [8:0]  leaf_blocks_q;
  logic [7:0]  last_block_q;
  logic [9:0]  last_beat_q;
  logic [1:0]  tail_beats_q;
  logic [3:0]  setup_step_q;
  logic [7:0]  remainder_q;
  logic [8:0]  quotient_q;
  logic        setup_done;
  logic [8:0]  partial;
  logic        fits;

  // writer and reader
  logic [127:0]    beat_q;
  logic [1:0]      write_load;
  logic            write_zero;
  logic [1:0]      write_issue;
  logic [1:0][1:0] write_lane;
  logic [1:0][7:0] write_address;
  logic [1:0]      bank_read;
  logic [7:0]      read_address;
  logic            leaf_freed;

  // SRAM controls
  logic [1:0][3:0] enable_q;
  logic [1:0]      write_q;
  logic [7:0]      address_q [2];
  logic [127:0]    write_data_q [2];
  logic [1:0][3:0][127:0] sram_data;

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      beats_q <= '0;
      last_column_q <= '0;
    end else if (tree_start) begin
      beats_q <= cfg_col_beats[9:0];
      for (int bit_index = 0; bit_index < 17; bit_index++) begin
        last_column_q[bit_index] <= 5'(bit_index) < cfg_tree_log;
      end
    end
  end

  always_ff @(posedge clk) begin
    leaf_blocks_q <= {1'b0, beats_q[9:2]} + 9'd1;
    last_block_q <= beats_q[9:2];
    last_beat_q <= beats_q - 10'd1;
    tail_beats_q <= beats_q[1:0];
  end

  // leaf areas per bank, Q = 256 / P
  // Step 1 lets the sizes above settle, steps 2 to 10 take the dividend's
  // bits from bit 8 down, and step 11 starts the writer.
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_step_q <= '0;
    end else if (tree_start) begin
      setup_step_q <= 4'd1;
    end else if (setup_step_q != 4'd0 && setup_step_q != SETUP_DONE_STEP) begin
      setup_step_q <= setup_step_q + 4'd1;
    end else begin
      setup_step_q <= '0;
    end
  end

  assign partial = {remainder_q, setup_step_q == SETUP_FIRST_STEP};
  assign fits = partial >= leaf_blocks_q;
  assign setup_done = setup_step_q == SETUP_DONE_STEP;

  always_ff @(posedge clk) begin
    if (setup_step_q == 4'd1) begin
      remainder_q <= '0;
      quotient_q <= '0;
    end else if (setup_step_q >= SETUP_FIRST_STEP && setup_step_q <= SETUP_LAST_STEP) begin
      remainder_q <= fits ? 8'(partial - leaf_blocks_q) : partial[7:0];
      quotient_q <= {quotient_q[7:0], fits};
    end
  end

  assign leaf_blocks = leaf_blocks_q[7:0];

  mkl_col_writer u_writer (
    .clk(clk),
    .rst(rst),
    .tree_start(tree_start),
    .tree_end(tree_end),
    .setup_done(setup_done),
    .last_beat(last_beat_q),
    .last_column(last_column_q),
    .leaf_blocks(leaf_blocks_q),
    .base_limit(~last_block_q),
    .area_count({quotient_q, 1'b0}),
    .col_valid(col_valid),
    .col_last(col_last),
    .col_ready(col_ready),
    .bank_read(bank_read),
    .leaf_freed(leaf_freed),
    .write_load(write_load),
    .write_zero(write_zero),
    .write_issue(write_issue),
    .write_lane(write_lane),
    .write_address(write_address),
    .leaves_ready(leaves_ready),
    .col_error(col_error)
  );

  mkl_col_reader u_reader (
    .clk(clk),
    .rst(rst),
    .tree_start(tree_start),
    .leaf_blocks(leaf_blocks_q),
    .base_limit(~last_block_q),
    .last_block(last_block_q),
    .tail_beats(tail_beats_q),
    .read_enable(read_enable),
    .read_leaf(read_leaf),
    .read_block(read_block),
    .bank_read(bank_read),
    .read_address(read_address),
    .leaf_freed(leaf_freed),
    .sram_data(sram_data),
    .read_data(read_data)
  );

  // beat capture
  // The register takes col_data in every cycle, not only on a transfer: the
  // writer reads it only in the cycle after a beat is taken, and an enable
  // would put col_valid on all 128 of its flops.
  always_ff @(posedge clk) begin
    beat_q <= col_data;
  end

  // bank controls
  // The writer issues no write to a bank that is read in the same SRAM cycle,
  // so a bank either reads on all four lanes or writes on one.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      write_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        write_q[bank] <= write_issue[bank];
        for (int lane = 0; lane < 4; lane++) begin
          enable_q[bank][lane] <= bank_read[bank] | (write_issue[bank] & (write_lane[bank] == 2'(lane)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      address_q[bank] <= bank_read[bank] ? read_address : write_address[bank];
      if (write_load[bank]) begin
        write_data_q[bank] <= write_zero ? 128'd0 : beat_q;
      end
    end
  end

  // banks
  for (genvar bank = 0; bank < 2; bank++) begin : bank_sram
    for (genvar lane = 0; lane < 4; lane++) begin : lane_sram
      mkl_sram_256x128 u_sram (
        .clk(clk),
        .test_enable(scan_en),
        .enable(enable_q[bank][lane]),
        .write(write_q[bank]),
        .address(address_q[bank]),
        .write_data(write_data_q[bank]),
        .read_data(sram_data[bank][lane])
      );
    end
  end

  read_write_apart: assert property (@(posedge clk) disable iff (rst) (bank_read & write_issue) == 2'b00);

endmodule
